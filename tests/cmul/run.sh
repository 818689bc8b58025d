#!/usr/bin/env bash
# Twiddle multiplier unit bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/cmul
passed=0
failed=0

cd "$root"
mkdir -p "$build"

cat > "$build/files.f" <<LIST
rtl/common/fde_cmul.v
rtl/common/fde_twiddle_rom.v
tests/cmul/tb_cmul.sv
LIST

# Change the rounding constant in a copy for the run that must fail
sed "s/33'sd8192/33'sd8191/g" rtl/common/fde_cmul.v > "$build/fde_cmul_rounding.v"
if cmp -s rtl/common/fde_cmul.v "$build/fde_cmul_rounding.v"; then
    echo "cmul: could not change the rounding constant"
    exit 1
fi
sed "s|^rtl/common/fde_cmul.v$|$build/fde_cmul_rounding.v|" "$build/files.f" > "$build/rounding.f"

# run_bench(name, expected, simulator options...)
run_bench() {
    local name=$1
    local expected=$2
    shift 2
    local log=$build/$name.log
    echo "cmul: running $name"
    tools/simulate.sh --top tb "$@" > "$log" 2>&1
    local status=$?
    local verdict=fail
    if [ $status -eq 0 ] && grep -q "^PASS tb_cmul" "$log" && ! grep -q "FAIL" "$log"; then
        verdict=pass
    fi
    grep -E "^cmul:|^FAIL" "$log" | head -9 | sed 's/^/    /'
    if [ "$verdict" = "$expected" ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (bench gave $verdict, exit $status, expected $expected)"
        failed=$((failed + 1))
    fi
}

run_bench four_state pass --files "$build/files.f" --seed 1
run_bench random_start pass --files "$build/files.f" --seed 2 --random-start 2
run_bench wrong_rounding fail --files "$build/rounding.f" --seed 1

echo "cmul: $passed passed, $failed failed"
[ $failed -eq 0 ]
