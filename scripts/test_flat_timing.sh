#!/usr/bin/env bash
# Tests of the flat timing check

set -u

work=${FLAT_DIR:-build/flat_timing/cases}
passed=0
failed=0

fail() {
    echo "  FAIL $*"
    failed=$((failed + 1))
}

for name in PNR PLATFORM_DIR LIBS_SS MACRO_LIBS TOP BLOCK BLOCK_NETLIST BLOCK_SPEF; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: test_flat_timing needs $name in the environment (run it through make test-flat-timing)"
        exit 2
    fi
done
mkdir -p "$work"

# Time the cluster in functional mode at the slow corner with the given constraints
run_flat() {
    FLAT_DIR=$work/$1 MODES="func=$2" CORNERS=SS scripts/flat_timing.sh > "$work/$1.log" 2>&1
}

# Real design. An unrouted top has had no hold repair at its own registers, so only a routed
# top must pass; before that its verdict is shown.
echo "test_flat_timing: real design, func SS"
run_flat real constraints/epc_cluster.sdc
status=$?
grep -E '^flat_timing: (routed|unrouted)|^ +(PASS|FAIL)' "$work/real.log" | sed 's/^ */  /'
if [ -n "${TOP_SPEF:-}" ]; then
    if [ $status -eq 0 ] && tail -n 1 "$work/real.log" | grep -q '^PASS: flat_timing'; then
        passed=$((passed + 1))
    else
        fail "real design: exit $status on the routed top, log $work/real.log"
    fi
else
    echo "  unrouted top: verdict shown, not required to pass"
fi

# Core clock made shorter in a copy of the functional constraints
name=cluster_core_clock_at_700ps
echo "case: $name"
sdc=$work/$name.sdc
sed -f "tests/cases/$name.sed" constraints/epc_cluster.sdc > "$sdc"
if cmp -s "$sdc" constraints/epc_cluster.sdc; then
    fail "$name: the case left constraints/epc_cluster.sdc unchanged"
else
    run_flat "$name" "$sdc"
    status=$?
    message="flat_timing func SS: setup slack -"
    if [ $status -eq 1 ] && grep -qF -- "$message" "$work/$name.log"; then
        grep -F -- "$message" "$work/$name.log" | sed 's/^ */  fails as expected: /'
        passed=$((passed + 1))
    else
        grep -E '^ *(PASS|FAIL)' "$work/$name.log" | sed 's/^ */  /'
        fail "$name: exit $status, message '$message' not found, log $work/$name.log"
    fi
fi

# The buffer in front of one tile's clock pin made slow, in a copy of the functional constraints.
# The clock tree's limits of the slow corner come from the caller (MAX_SKEW_SS); without a tree at
# the top the skew is not judged, so the case needs the routed top.
name=cluster_tile_clock_slowed
echo "case: $name"
if [ -z "${TOP_SPEF:-}" ] || [ -z "${MAX_SKEW_SS:-}" ]; then
    fail "$name: needs the routed top (TOP_SPEF) and the skew limit MAX_SKEW_SS"
else
    sdc=$work/$name.sdc
    cat constraints/epc_cluster.sdc "tests/cases/$name.tcl" > "$sdc"
    run_flat "$name" "$sdc"
    status=$?
    if [ $status -eq 1 ] && grep -E "FAIL: flat_timing func SS: .*skew [0-9.]+ ps is over" "$work/$name.log" > /dev/null; then
        grep -oE "FAIL: flat_timing func SS: .*" "$work/$name.log" | sed 's/^/  fails as expected: /'
        passed=$((passed + 1))
    else
        grep -E '^ *(PASS|FAIL)' "$work/$name.log" | sed 's/^ */  /'
        fail "$name: exit $status, no skew failure found, log $work/$name.log"
    fi
fi

if [ $failed -ne 0 ]; then
    echo "FAIL: test_flat_timing, $failed of $((passed + failed)) failed"
    exit 1
fi
echo "PASS: test_flat_timing, $passed of $passed"
