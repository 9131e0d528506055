#!/usr/bin/env bash
# Test of the route stages' stop on router violations

set -u

work=${ROUTER_CHECK_DIR:-build/router_check}/cases
passed=0
failed=0

if [ -z "${PNR:-}" ]; then
    echo "FAIL: test_router_check needs PNR in the environment (run it through make test-router-check)"
    exit 2
fi
mkdir -p "$work"

# Run one case into a log, and judge its exit status and message
run_case() {
    local label=$1 expected=$2 message=$3 report=$4 pending=$5 log=$work/$1.log status
    echo "case: $label"
    REPORT=$report PENDING=$pending $PNR scripts/router_check_case.tcl > "$log" 2>&1
    status=$?
    if [ "$expected" = pass ] && [ $status -eq 0 ] && grep -qF -- "$message" "$log" \
            && grep -qF -- "case: route goes on" "$log"; then
        echo "  passed: $(grep -F -- "$message" "$log" | head -1)"
        passed=$((passed + 1))
    elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -qF -- "$message" "$log" \
            && ! grep -qF -- "case: route goes on" "$log"; then
        echo "  stopped as expected: $(grep -F -- "$message" "$log" | head -1)"
        passed=$((passed + 1))
    else
        echo "  FAIL: expected $expected with '$message', exit $status, log $log"
        failed=$((failed + 1))
    fi
}

# Write the inputs: a clean report and a pending list that holds the cluster's routing back
: > "$work/clean.rpt"
cp signoff/pending "$work/pending_with_routing"
printf '%s\n' "epc_cluster:routing:shorts                  two shorts left by the router" >> "$work/pending_with_routing"

# Judge a clean route, two violations with and without a pending row, and a missing report
run_case clean pass "case: 0 violations" "$work/clean.rpt" signoff/pending
run_case violations_not_listed fail "violations left and no epc_cluster:routing row" \
    tests/cases/router_report_two_shorts.rpt signoff/pending
run_case violations_listed pass "held back by epc_cluster:routing:shorts" \
    tests/cases/router_report_two_shorts.rpt "$work/pending_with_routing"
run_case report_missing fail "the router wrote no report of violations" "$work/missing.rpt" signoff/pending

echo "test_router_check: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
