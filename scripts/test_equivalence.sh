#!/usr/bin/env bash
# Tests of the equivalence check

set -u

netlist=${CLUSTER_NETLIST:-build/epc_cluster/1_synth.v}
work=${EQ_CASES:-build/eq_cases}
passed=0
failed=0

fail() {
    echo "  FAIL $*"
    failed=$((failed + 1))
}

if [ -z "${MAKE:-}" ]; then
    echo "FAIL: test_equivalence needs MAKE in the environment (run it through make test-equivalence)"
    exit 2
fi
if [ ! -f "$netlist" ]; then
    echo "FAIL: test_equivalence: base netlist $netlist does not exist"
    exit 1
fi
mkdir -p "$work"

# Run the check on a netlist in the work folder; print its verdict line
run_case() {
    local name=$1
    $MAKE --no-print-directory equivalence-case EQ_CASE="$name" > "$work/$name.log" 2>&1
    status=$?
    verdict=$(cat "$work/$name/verdict.txt" 2> /dev/null || echo "no verdict")
    echo "  $verdict"
}

# Unchanged copy, which must pass the same way as the netlist itself
echo "test_equivalence: unchanged copy of $netlist"
name=unchanged
rm -rf "${work:?}/$name" "$work/$name.v"
cp "$netlist" "$work/$name.v"
run_case "$name"
if [ $status -eq 0 ] && [[ $verdict == equivalent,* ]]; then
    passed=$((passed + 1))
else
    fail "$name: make exited $status, log $work/$name.log"
fi

# One gate changed, which must be found different, not left undecided
echo "test_equivalence: gate case"
name=cluster_gate_changed
echo "case: $name"
rm -rf "${work:?}/$name" "$work/$name.v"
if ! python3 "tests/cases/$name.py" "$netlist" "$work/$name.v" > "$work/$name.edit.log" 2>&1; then
    tail -5 "$work/$name.edit.log" | sed 's/^/  /'
    fail "$name: the case script did not write $work/$name.v"
else
    sed 's/^/  /' "$work/$name.edit.log"
    run_case "$name"
    if [ $status -ne 0 ] && [[ $verdict == different,* ]]; then
        echo "  fails as expected"
        passed=$((passed + 1))
    else
        fail "$name: make exited $status with verdict '$verdict', log $work/$name.log"
    fi
fi

if [ $failed -ne 0 ]; then
    echo "FAIL: test_equivalence, $failed of $((passed + failed)) failed"
    exit 1
fi
echo "PASS: test_equivalence, $passed of $passed"
