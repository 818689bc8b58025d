#!/usr/bin/env bash
# Backward path unit bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/top_back
frames=${FRAMES:-24}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
passed=0
failed=0

cd "$root"
mkdir -p "$build"

# Write the model's traces, with pulsed tones on both sides of the wrap
# from subband 255 to 0 and across frame boundaries
echo "top_back: model traces, $frames frames"
python3 model/fde_model.py trace --frames "$frames" --seed 7 --window 8 \
    --tone 0.25:1500:2:3:9 --tone 255.0:1200:3:4:10 --tone 128.5:900:1:2:12 \
    --out "$build/trace" > "$build/trace.log" 2>&1 || {
    echo "top_back: model trace failed"
    tail -5 "$build/trace.log"
    exit 1
}

# Corrupt one inverse word for the run that must fail
mkdir -p "$build/trace_bad"
cp "$build"/trace/*.hex "$build/trace_bad/"
python3 -c 'import sys
lines = open(sys.argv[1]).read().split("\n")
lines[900] = "%08x" % (int(lines[900], 16) ^ 0x10000000)
open(sys.argv[1], "w").write("\n".join(lines))' "$build/trace_bad/bank2_bwd.hex"
if cmp -s "$build/trace/bank2_bwd.hex" "$build/trace_bad/bank2_bwd.hex"; then
    echo "top_back: could not corrupt the trace"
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
rtl/common/fde_sync.v
rtl/common/fde_sram_2p.v
rtl/common/fde_cmul.v
rtl/common/fde_twiddle_rom.v
rtl/top/fde_window_rom.v
rtl/top/fde_adc_if.v
rtl/top/fde_crossbar.v
rtl/top/fde_mask.v
rtl/top/fde_radix4_inv.v
rtl/top/fde_synthesis.v
rtl/top/fde_top_ring.v
tests/top_back/bank_loop.sv
tests/top_back/tb_top_back.sv
LIST

cat > "$build/ring_files.f" <<LIST
rtl/common/fde_reset_sync.v
rtl/common/fde_sync.v
rtl/top/fde_top_ring.v
tests/top_back/tb_ring.sv
LIST

# Drop the core side's clearing on a ring reset, for the run that must fail
sed '/if (!ring_alive) begin/,/end else begin/c\            begin' rtl/top/fde_top_ring.v > "$build/ring_no_clear.v"
if cmp -s rtl/top/fde_top_ring.v "$build/ring_no_clear.v"; then
    echo "top_back: could not make the ring mutant"
    exit 1
fi
sed "s#rtl/top/fde_top_ring.v#$build/ring_no_clear.v#" "$build/ring_files.f" > "$build/ring_mutant.f"

# Give CTRL a reset value of 1, as if a ring reset kept the shift bytes
sed "s/ctrl_shift <= 8'd0;/ctrl_shift <= 8'd1;/" rtl/top/fde_top_ring.v > "$build/ring_ctrl_kept.v"
if cmp -s rtl/top/fde_top_ring.v "$build/ring_ctrl_kept.v"; then
    echo "top_back: could not make the CTRL mutant"
    exit 1
fi
sed "s#rtl/top/fde_top_ring.v#$build/ring_ctrl_kept.v#" "$build/ring_files.f" > "$build/ring_ctrl_mutant.f"

# run_bench(name, expected, files, bench, simulator options...)
run_bench() {
    local name=$1
    local expected=$2
    local files=$3
    local bench=$4
    shift 4
    local log=$build/$name.log
    echo "top_back: running $name"
    tools/simulate.sh --files "$files" --top tb "$@" > "$log" 2>&1
    local status=$?
    local verdict=fail
    if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log"; then
        verdict=pass
    fi
    grep -E "outputs due|checks,|FAIL|epochs started" "$log" | head -4 | sed 's/^/    /'
    if [ "$verdict" = "$expected" ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (bench gave $verdict, exit $status, expected $expected)"
        grep -E "^tb|^bank_loop:" "$log" | head -12 | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

run_bench bank_limits pass "$build/files.f" tb_top_back --seed 1 +trace="$build/trace" +frames="$frames"
run_bench short_loop pass "$build/files.f" tb_top_back --seed 2 --param D_FLAG=300 --param D_BWD=280 +trace="$build/trace" +frames="$frames"
run_bench late_forward pass "$build/files.f" tb_top_back --seed 3 --param TAU_F=250 +trace="$build/trace" +frames="$frames"
run_bench random_start pass "$build/files.f" tb_top_back --seed 4 --random-start 4 +trace="$build/trace" +frames="$frames"
run_bench restart_ctrl pass "$build/files.f" tb_top_back --seed 5 +restart_at=4601 +ctrl_at=1500 +ctrl_back_at=400 +trace="$build/trace" +frames="$frames"
run_bench core_reset pass "$build/files.f" tb_top_back --seed 6 +reset_at=3700 +poke_after_reset +trace="$build/trace" +frames="$frames"
run_bench ring_reset pass "$build/files.f" tb_top_back --seed 7 +ring_reset_at=3000 +ctrl_at=1500 +trace="$build/trace" +frames="$frames"
run_bench both_resets pass "$build/files.f" tb_top_back --seed 8 +reset_at=4403 +ring_reset_at=4403 +poke_after_reset +trace="$build/trace" +frames="$frames"
run_bench random_reset pass "$build/files.f" tb_top_back --seed 9 --random-start 9 +reset_at=5111 +trace="$build/trace" +frames="$frames"
run_bench corrupted_trace fail "$build/files.f" tb_top_back --seed 1 +trace="$build/trace_bad" +frames="$frames"
run_bench wrong_bank_latency fail "$build/files.f" tb_top_back --seed 1 --param BANK_D_BWD=180 +trace="$build/trace" +frames="$frames"
run_bench ring_phase_1 pass "$build/ring_files.f" tb_ring --seed 1
run_bench ring_phase_2 pass "$build/ring_files.f" tb_ring --seed 2
run_bench ring_random_start pass "$build/ring_files.f" tb_ring --seed 3 --random-start 3
run_bench ring_without_clear fail "$build/ring_mutant.f" tb_ring --seed 1
run_bench ring_ctrl_kept fail "$build/ring_ctrl_mutant.f" tb_ring --seed 1

echo "top_back: $passed passed, $failed failed"
[ $failed -eq 0 ]
