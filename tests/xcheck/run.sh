#!/usr/bin/env bash
# Four-state reset check of the RTL
#
# Usage: tests/xcheck/run.sh OUT MODEL...
# XCHECK_ROOT selects the tree that holds design.json and the RTL, and
# XCHECK_RANDOM=N runs fde_top in two states from random start N.
set -u

out=$1
shift
models=("$@")

here=$(cd "$(dirname "$0")" && pwd)
root=${XCHECK_ROOT:-$(cd "$here/../.." && pwd)}
seed=${XCHECK_SEED:-1}
cycles=${XCHECK_CYCLES:-20000}
limit=${XCHECK_TIMEOUT:-120}
threads=${XCHECK_THREADS:-2}
random=${XCHECK_RANDOM:-}

fail() {
    echo "xcheck: $1"
    echo "xcheck: FAIL, not run"
    exit 1
}

# Check the tools and inputs
for tool in poppy python3 timeout; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done
test -f "$root/design.json" || fail "no design.json in $root"
[ ${#models[@]} -gt 0 ] || fail "no SRAM and cell models given"
rtl=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json has no file list"
inc=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["inc"]))') \
    || fail "design.json has no include list"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# List the sources
list="$out/files.f"
echo "+define+FUNCTIONAL" > "$list"
for dir in $inc; do
    test -d "$root/$dir" || fail "no include folder $root/$dir"
    echo "+incdir+$root/$dir" >> "$list"
done
for file in "${models[@]}"; do
    test -f "$file" || fail "no model $file"
    echo "$file" >> "$list"
done
for file in $rtl; do
    test -f "$root/$file" || fail "no source $root/$file"
    echo "$root/$file" >> "$list"
done
echo "$here/xcheck_sram.sv" >> "$list"
echo "$here/xcheck_gate.sv" >> "$list"
echo "$here/xcheck_tb.sv" >> "$list"
echo "xcheck: $(grep -c . "$list") entries in $list, RTL from $root"

# Compile and run
options=()
if [ -n "$random" ]; then
    options=("--two-state=random:$random" --two-state-module fde_top +random_start)
    echo "xcheck: fde_top in two states from random start $random"
fi
log="$out/sim.log"
start=$(date +%s)
echo "xcheck: seed $seed, $cycles cycles, time-out $limit s"
timeout "$limit" poppy sim -f "$list" --top xcheck_tb --seed "$seed" --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads" "${options[@]}" +cycles="$cycles" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "xcheck: exit $status after $(( $(date +%s) - start )) s"

# Judge the run, which passes only with a PASS verdict and exit 0
[ $status -ne 124 ] || fail "timed out after $limit s"
verdict=$(grep -E '^xcheck: (PASS|FAIL), [0-9]+ cycles' "$log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $log"
errors=$(grep -c '^ERROR' "$log")
if [ $status -eq 0 ] && [ "${verdict#xcheck: PASS}" != "$verdict" ]; then
    echo "xcheck: run PASS"
    exit 0
fi
echo "xcheck: run FAIL, simulator exit $status, $errors errors reported"
exit 1
