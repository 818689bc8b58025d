#!/usr/bin/env bash
# Scan shift simulation of one level
set -u

level=$1
out=$2
def=$3
lefs=$4
bank_out=${5:-}
cut=${6:-}
threads=${SCAN_THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
    echo "scan: $level: $1"
    echo "scan: 0 passed, 1 failed"
    exit 1
}

elapsed() {
    echo $(( $(date +%s) - $1 ))
}

for tool in openroad yosys verilator; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done
test -f "$def" || fail "no placed layout $def (make place writes it)"
if [ "$level" = fde_top ]; then
    test -f "$bank_out/placed.v" -a -f "$bank_out/chains.txt" || fail "no bank netlist in $bank_out (run the bank first)"
    bank_out=$(cd "$bank_out" && pwd)
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Write the netlist and trace the chains
start=$(date +%s)
export SCAN_LEFS="$lefs" SCAN_DEF="$def" SCAN_NETLIST="$out/placed.v" SCAN_CHAINS="$out/chains.txt"
if [ "$level" = fde_top ]; then
    export SCAN_BANK_CHAINS="$bank_out/chains.txt"
fi
rm -f "$out/chains.txt"
openroad -exit -no_init -threads "$threads" "$here/chains.tcl" > "$out/chains.log" 2>&1
status=$?
grep '^scan:' "$out/chains.log" | sed "s/^scan:/scan: $level:/"
test $status -eq 0 -a -f "$out/chains.txt" || fail "chain trace failed, see $out/chains.log"
echo "scan: $level: netlist and chains in $(elapsed $start) s"

# Cut one link in a copy for the fault run
# --cut-scan takes the first scan flop from the 100th link of the last chain,
# --cut-plain the first plain flop behind another plain flop from the 100th
# link of the first chain, so that the cut lies inside a run of plain flops.
netlist="$out/placed.v"
if [ -n "$cut" ]; then
    netlist="$out/broken.v"
    case "$cut" in
        --cut-scan)
            chain=$(awk '/^chain/ { index_ = $2 } END { print index_ }' "$out/chains.txt")
            kind=flop
            ;;
        --cut-plain)
            chain=0
            kind=plain
            ;;
        *)
            chain=""
            ;;
    esac
    if [ -n "$chain" ]; then
        cut=$(awk -v chain="$chain" -v kind="$kind" '$1 != chain { next }
            { count++ }
            count >= 100 && $3 == kind && (kind == "flop" || before == "plain") { print $2; exit }
            { before = $3 }' "$out/chains.txt.order" | sed 's/\\//g')
        test -n "$cut" || fail "no $kind link from the 100th of chain $chain to cut"
    fi
    python3 "$here/break_chain.py" "$out/placed.v" "$netlist" --flop "$cut" || fail "no broken netlist"
fi

# Make the cell models from the Liberty
models="$out/liberty_cells.v"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $models" > "$out/models.log" 2>&1 \
    || fail "no cell models, see $out/models.log"

files=("$models" "$here/cells.v")
if [ "$level" = fde_top ]; then
    files+=("$bank_out/placed.v")
fi
files+=("$netlist" "$here/scan_flush.sv" "$here/scan_tb_${level#fde_}.sv")
top=scan_tb_${level#fde_}
lengths=$(awk '/^chain/ { printf "+length%d=%d +invert%d=%d ", $2, $4, $2, $8 }' "$out/chains.txt")

# Count a run's result line, or fail it when the line is missing
result() {
    local log=$1
    local line
    line=$(grep -E '^scan: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "scan: $level: no result in $log"
        return 1
    fi
    grep -E '^scan: chain [0-9]+ (PASS|FAIL)' "$log" | sed "s/^scan:/scan: $level: $2:/"
    echo "$line" | grep -q ', 0 failed$'
}

# Simulate in two states from a random start
start=$(date +%s)
echo "scan: $level: building the two-state simulation"
rm -rf "$out/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-COMBDLY -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique --top-module $top --timescale 1ns/1ps \
    -Mdir "$out/obj" -j "$threads" "${files[@]}" > "$out/verilate.log" 2>&1
if [ $? -ne 0 ]; then
    grep '%Error' "$out/verilate.log" | head -5
    fail "two-state build failed, see $out/verilate.log"
fi
echo "scan: $level: built in $(elapsed $start) s"
start=$(date +%s)
"$out/obj/V$top" $lengths +verilator+rand+reset+2 +verilator+seed+11 > "$out/two_state.log" 2>&1
result "$out/two_state.log" two-state
two_state=$?
echo "scan: $level: two-state run in $(elapsed $start) s"

# Simulate in four states from unknown
start=$(date +%s)
echo "scan: $level: four-state simulation"
printf '%s\n' "${files[@]}" > "$out/files.f"
(cd "$out" && "$root/tools/simulate.sh" --files files.f --top $top $lengths > four_state.log 2>&1)
result "$out/four_state.log" four-state
four_state=$?
echo "scan: $level: four-state run in $(elapsed $start) s"

# A chain passes when it passes in both runs
chains=$(grep -c '^chain' "$out/chains.txt")
failed=$(cat "$out/two_state.log" "$out/four_state.log" | grep -oE '^scan: chain [0-9]+ FAIL' | sort -u | wc -l)
if [ $two_state -ne 0 -o $four_state -ne 0 ] && [ "$failed" -eq 0 ]; then
    failed=$chains
fi
echo "scan: $level: $((chains - failed)) passed, $failed failed"
test "$failed" -eq 0
