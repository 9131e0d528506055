#!/usr/bin/env bash
# Test of the scan clock buffer script's guard

set -u

input=${CLUSTER_DB:-build/epc_cluster/4_place.odb}
work=${SCAN_CLOCK_DIR:-build/scan_clock}/cases
passed=0
failed=0

if [ -z "${PNR:-}" ]; then
    echo "FAIL: test_scan_clock needs PNR in the environment (run it through make test-scan-clock)"
    exit 2
fi
if [ ! -f "$input" ]; then
    echo "FAIL: test_scan_clock: $input does not exist"
    exit 1
fi
mkdir -p "$work"

# Run one case into a log, and judge its exit status and message
run_case() {
    local label=$1 expected=$2 message=$3 log=$work/$1.log status
    echo "case: $label"
    CASE=$label INPUT=$input $PNR scripts/scan_clock_case.tcl > "$log" 2>&1
    status=$?
    if [ "$expected" = pass ]; then
        if [ $status -eq 0 ] && grep -qF -- "$message" "$log"; then
            echo "  passed: $(grep -F -- "$message" "$log" | head -1)"
            passed=$((passed + 1))
        else
            echo "  FAIL $label: exit $status, no '$message' in $log"
            failed=$((failed + 1))
        fi
    else
        if [ $status -ne 0 ] && grep -qF -- "$message" "$log"; then
            echo "  failed as expected: $(grep -F -- "$message" "$log" | head -1)"
            passed=$((passed + 1))
        else
            echo "  FAIL $label: exit $status, the guard did not stop it with '$message' ($log)"
            failed=$((failed + 1))
        fi
    fi
}

# Check the real design first, then a mux whose scan input lies off the port net
run_case unchanged pass "clock buffers from the scan_clk port to the two clock muxes"
run_case mux_off_port fail "u_core_clock_mux.u_mux/B1 is not on the scan_clk port net"

echo "test_scan_clock: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "FAIL: test_scan_clock"
    exit 1
fi
echo "PASS: test_scan_clock"
