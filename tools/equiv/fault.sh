#!/bin/bash
# Equivalence check against a broken netlist

set -uo pipefail

build=$(readlink -f "${BUILD:-build}")
good=$build/equiv/fde_bank
work=$build/equiv/fault

fail() {
    echo "equiv: fault: FAIL, $1"
    exit 1
}

test -f "$good/in/net.v" -a -f "$good/job.yaml" || fail "no proved bank in $good, run make equiv-bank first"
rm -rf "$work"
mkdir -p "$work/in"

# Link the bank's reference and stages, and break one gate of its netlist
cp -al "$good/in/stages" "$work/in/stages"
cp "$good/in/ref.v" "$good/in/ref.v.boxes" "$work/in/"
cp "$good/job.yaml" "$work/"
python3 tools/equiv/break_gate.py "$good/in/net.v" "$work/in/net.v" ${EQUIV_FAULT_GATE:-} || fail "no gate to break"

# Prove, and expect exactly the verdict not equivalent
echo "equiv: fault: eqcheck on the broken bank"
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
grep -E 'difference for|diagnosis: suspect' "$work/eqcheck.out" | head -3 | cut -c1-300
if [ $status -ne 1 ]; then
    fail "eqcheck exit $status on a broken netlist, where 1 (not equivalent) is expected"
fi
echo "equiv: fault: PASS, eqcheck found the broken gate (exit 1)"
