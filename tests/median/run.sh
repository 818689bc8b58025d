#!/usr/bin/env bash
# Median unit bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/median
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
passed=0
failed=0

cd "$root"
mkdir -p "$build"

# List the unit, the kit's clock gate model and the bench
if [ ! -f "$cells/sg13g2_stdcell.v" ] || [ ! -f "$cells/sg13g2_udp.v" ]; then
    echo "median: no cell models under $cells"
    exit 1
fi
units=(rtl/bank/fde_median.v)
for file in rtl/bank/fde_median_*.v; do
    [ -f "$file" ] && units+=("$file")
done
{
    echo "+incdir+rtl/bank"
    printf '%s\n' "${units[@]}"
    echo "rtl/common/fde_clock_gate.v"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "tests/median/tb_median.sv"
} > "$build/files.f"
echo "median: unit files ${units[*]}"

# Turn the last maximum of the rank selector into a minimum in a copy, for
# the runs that must fail
mutated=rtl/bank/fde_median_select.v
pattern='assign two\[lane\] = (own_value < other_value) ? other_value : own_value;'
replacement='assign two[lane] = (own_value < other_value) ? own_value : other_value;'
hits=$(grep -c -- "$pattern" "$mutated" 2>/dev/null)
if [ "$hits" != 1 ]; then
    echo "median: the compare to break matches $hits lines of $mutated, expected 1"
    exit 1
fi
copy=$build/$(basename "$mutated" .v)_broken.v
sed "s/$pattern/$replacement/" "$mutated" > "$copy"
if cmp -s "$mutated" "$copy"; then
    echo "median: could not break the compare in $mutated"
    exit 1
fi
sed "s|^$mutated\$|$copy|" "$build/files.f" > "$build/broken.f"
if ! grep -qx "$copy" "$build/broken.f"; then
    echo "median: the broken copy is not in the file list"
    exit 1
fi
echo "median: broken compare in $copy:"
diff "$mutated" "$copy" | sed 's/^/    /'

# run_bench(name, expected, simulator options...), where expected is pass
# or mismatch
run_bench() {
    local name=$1
    local expected=$2
    shift 2
    local log=$build/$name.log
    local start
    local seconds
    local status
    local verdict=other
    echo "median: running $name"
    start=$(date +%s.%N)
    tools/simulate.sh --top tb "$@" > "$log" 2>&1
    status=$?
    seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")
    if [ $status -eq 0 ] && grep -q "^PASS tb_median" "$log" && ! grep -q "FAIL" "$log"; then
        verdict=pass
    elif [ $status -ne 0 ] && grep -q "^FAIL subband" "$log"; then
        verdict=mismatch
    fi
    grep -E "^median: (window|resets|[0-9]+ subbands checked|windows of|power below)|^FAIL|error" "$log" \
        | head -12 | sed 's/^/    /'
    if [ "$verdict" = "$expected" ]; then
        echo "PASS $name ($seconds s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($seconds s, bench gave $verdict, exit $status, expected $expected)"
        failed=$((failed + 1))
    fi
}

for window in 8 16 24 32; do
    run_bench four_state_w$window pass --files "$build/files.f" --seed $window --param WINDOW=$window
done
for window in 8 16 24 32; do
    run_bench random_start_w$window pass --files "$build/files.f" --seed $((window + 1)) \
        --random-start $((window + 2)) --param WINDOW=$window
done
run_bench broken_compare_w32 mismatch --files "$build/broken.f" --seed 3 --param WINDOW=32
run_bench broken_compare_w8 mismatch --files "$build/broken.f" --seed 3 --param WINDOW=8

echo "median: $passed passed, $failed failed"
[ $failed -eq 0 ]
