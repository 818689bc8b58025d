#!/usr/bin/env bash
# Forward path unit bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/top_front
frames=${FRAMES:-10}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
passed=0
failed=0

cd "$root"
mkdir -p "$build"

# Write the model's traces
echo "top_front: model traces, $frames frames"
python3 model/fde_model.py trace --frames "$frames" --seed 5 --noise 300 --tone 37.25:1500:3:5:2 --out "$build/trace" > "$build/trace.log" 2>&1 || {
    echo "top_front: model trace failed"
    tail -5 "$build/trace.log"
    exit 1
}

# Corrupt one analysis output for the run that must fail
mkdir -p "$build/trace_bad"
cp "$build"/trace/*.hex "$build/trace_bad/"
python3 -c 'import sys
lines = open(sys.argv[1]).read().split("\n")
lines[700] = "%08x" % (int(lines[700], 16) ^ 1)
open(sys.argv[1], "w").write("\n".join(lines))' "$build/trace_bad/u.hex"
if cmp -s "$build/trace/u.hex" "$build/trace_bad/u.hex"; then
    echo "top_front: could not corrupt the trace"
    exit 1
fi

cat > "$build/files.f" <<LIST
+define+FUNCTIONAL
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/common/fde_clock_gate.v
rtl/common/fde_reset_sync.v
rtl/common/fde_sram_2p.v
rtl/common/fde_cmul.v
rtl/common/fde_twiddle_rom.v
rtl/top/fde_window_rom.v
rtl/top/fde_adc_if.v
rtl/top/fde_analysis.v
rtl/top/fde_radix4_fwd.v
rtl/top/fde_crossbar.v
tests/top_front/fde_bank_emulator.sv
tests/top_front/tb_top_front.sv
LIST

# List the whole top for the wiring bench
sed '/tb_top_front.sv/d' "$build/files.f" > "$build/wiring.f"
cat >> "$build/wiring.f" <<LIST
rtl/common/fde_clock_mux.v
rtl/common/fde_sync.v
rtl/top/fde_mask.v
rtl/top/fde_radix4_inv.v
rtl/top/fde_synthesis.v
rtl/top/fde_top_ring.v
rtl/top/fde_top.v
tests/top_front/tb_top_wiring.sv
LIST

echo "top_front: model traces for the wiring bench, 16 frames"
python3 model/fde_model.py trace --frames 16 --seed 6 --window 8 --noise 300 --tone 37.25:3000:2:3:9 --out "$build/trace_wiring" > "$build/trace_wiring.log" 2>&1 || {
    echo "top_front: model trace failed"
    tail -5 "$build/trace_wiring.log"
    exit 1
}

# run_bench(name, expected, trace, simulator options...)
run_bench() {
    local name=$1
    local expected=$2
    local trace=$3
    shift 3
    local log=$build/$name.log
    echo "top_front: running $name"
    tools/simulate.sh "$@" +trace="$trace" > "$log" 2>&1
    local status=$?
    local verdict=fail
    if [ $status -eq 0 ] && grep -q "^PASS tb_top_" "$log"; then
        verdict=pass
    fi
    grep -E "frames checked|checked|^FAIL|^bank[0-9]:" "$log" | head -8 | sed 's/^/    /'
    if [ "$verdict" = "$expected" ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (bench gave $verdict, exit $status, expected $expected)"
        failed=$((failed + 1))
    fi
}

front=(--files "$build/files.f" --top tb +frames="$frames")
wiring=(--files "$build/wiring.f" --top tb +frames=16 +d_flag=266 +d_bwd=276)

run_bench four_state pass "$build/trace" "${front[@]}" --seed 1
run_bench random_start_11 pass "$build/trace" "${front[@]}" --seed 11 --random-start 11
run_bench random_start_12 pass "$build/trace" "${front[@]}" --seed 12 --random-start 12
run_bench corrupted_trace fail "$build/trace_bad" "${front[@]}" --seed 1
run_bench top_wiring pass "$build/trace_wiring" "${wiring[@]}" --seed 2
run_bench top_wiring_random_start pass "$build/trace_wiring" "${wiring[@]}" --seed 3 --random-start 3

echo "top_front: $passed passed, $failed failed"
[ $failed -eq 0 ]
