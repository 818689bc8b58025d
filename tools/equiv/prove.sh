#!/bin/bash
# Equivalence of one level

set -uo pipefail

level=$1
stage=$2
threads=$3
shift 3
sources=("$@")

# Use real paths, because eqcheck refuses a path through a symbolic link
build=$(readlink -f "${BUILD:-build}")
flow=$build/flow/$level
work=$build/equiv/$level
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=(--lib "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      --lib "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
      --lib "$sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
start=$SECONDS

fail() {
    echo "equiv: $level: FAIL, $1"
    exit 1
}

step() {
    echo "equiv: $level: $1 ($((SECONDS - start)) s)"
}

# Check the flow's outputs
test -f "$flow/$stage.odb" || fail "no $flow/$stage.odb, run the flow first"
test -f "$flow/synth.v" || fail "no $flow/synth.v, run the flow first"
rm -rf "$work"
mkdir -p "$work/in" "$work/ref" "$work/synth"

# Synthesize again with stages
# The bank's stages guide the search. The top's stages would hold the bank's
# chain inputs, which the job drops, so eqcheck could not read them.
if [ "$level" = fde_bank ]; then
    step "synthesis with stages"
    gatesyn tools/equiv/stages.tcl "$work/in/stages" "$level" "$work/synth" "$threads" "${sources[@]}" \
        > "$work/synth/stages.log" 2>&1 || { tail -20 "$work/synth/stages.log"; fail "synthesis with stages"; }
    if cmp -s "$work/synth/synth.v" "$flow/synth.v"; then
        step "stages match the flow's synthesis"
    else
        step "stages differ from the flow's synthesis, the RTL or script changed after the flow ran"
    fi
fi

# Write the reference without the scan outputs
step "reference"
blackbox=()
test "$level" = fde_top && blackbox=(--blackbox fde_bank)
gatesyn ref --top "$level" "${libs[@]}" -I rtl/bank "${blackbox[@]}" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "${sources[@]}" \
    > "$work/ref/ref.log" 2>&1 || { tail -20 "$work/ref/ref.log"; fail "reference"; }
grep -q '^stop' "$work/ref/findings.txt" && fail "the reference was stopped, see $work/ref/findings.txt"
if [ "$level" = fde_top ]; then
    python3 tools/equiv/drop_box_pin.py fde_bank scan_in "$work/ref/ref.v" "$work/ref/ref.v.boxes" \
        "$work/in/ref.v" "$work/in/ref.v.boxes" | sed "s/^equiv:/equiv: $level:/" \
        || fail "reference without the bank's chain inputs"
else
    cp "$work/ref/ref.v" "$work/ref/ref.v.boxes" "$work/in/"
fi

# Write the netlist of the placed design
step "netlist of $stage"
EQUIV_DB=$flow/$stage.odb EQUIV_OUT=$work laypnr -exit -no_init -threads "$threads" tools/equiv/netlist.tcl \
    > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; fail "netlist"; }
grep '^equiv:' "$work/netlist.log" | sed "s/^equiv:/equiv: $level:/"
if [ "$level" = fde_top ]; then
    grep -q 'took 8 chain inputs off fde_bank' "$work/netlist.log" || fail "the netlist copy still holds the bank's chain inputs"
fi

# Fill in the job
sed -e "s|@PLATFORM@|$platform|g" -e "s|@SRAM@|$sram|g" -e "s|@THREADS@|$threads|g" \
    "tools/equiv/$level.yaml" > "$work/job.yaml"

# Prove
step "eqcheck"
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1)
test -n "$verdict" || verdict="no verdict, see $work/eqcheck.out"
if [ $status -ne 0 ]; then
    grep -E 'difference for|diagnosis: suspect|not decided' "$work/eqcheck.out" | head -5 | cut -c1-300
    fail "eqcheck exit $status, $(echo "$verdict" | cut -c1-120), $((SECONDS - start)) s"
fi
echo "equiv: $level: PASS, $stage equals the RTL in functional mode, $((SECONDS - start)) s"
