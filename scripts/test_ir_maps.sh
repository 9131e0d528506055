#!/usr/bin/env bash
# Tests of the IR map check

set -u

supply=${IR_SUPPLY:-0.7}
tile=${IR_TILE:-build/signoff_ir_tile/ir}
work=${IR_DIR:-build/ir_maps/cases}
passed=0
failed=0

fail() {
    echo "  FAIL $*"
    failed=$((failed + 1))
}

mkdir -p "$work"

# Run the check on the given levels into a log
run_ir() {
    local label=$1
    shift
    python3 scripts/ir_maps.py --supply "$supply" --out "$work/$label" "$@" > "$work/$label.log" 2>&1
}

# Real tile alone
echo "test_ir_maps: real tile ($tile)"
if [ ! -f "$tile/VDD.voltage.csv" ]; then
    fail "tile: $tile holds no IR results"
else
    run_ir tile --level tile "$tile" signoff/epc_tile.limits.toml
    status=$?
    grep -E '^(PASS|FAIL)' "$work/tile.log" | sed 's/^/  /'
    if [ $status -eq 0 ] && tail -n 1 "$work/tile.log" | grep -q '^PASS'; then
        passed=$((passed + 1))
    else
        fail "tile: exit $status on the real tile, log $work/tile.log"
    fi
fi

# Real tile under a cluster whose drop at peak is 2.5% of the supply
name=ir_cluster_over_budget
echo "case: $name"
run_ir "$name" --level tile "$tile" signoff/epc_tile.limits.toml \
    --level cluster "tests/cases/$name" signoff/epc_cluster.limits.toml
status=$?
message="VDD: the levels' drops add up to"
if [ $status -eq 1 ] && grep -qF -- "FAIL: ir_maps: $message" "$work/$name.log"; then
    grep -F -- "$message" "$work/$name.log" | sed 's/^/  fails as expected: /'
    passed=$((passed + 1))
else
    grep -E '^(PASS|FAIL)' "$work/$name.log" | sed 's/^/  /'
    fail "$name: exit $status, message '$message' not found, log $work/$name.log"
fi

# A level whose results are missing
name=ir_cluster_missing
echo "case: $name"
run_ir "$name" --level tile "$tile" signoff/epc_tile.limits.toml \
    --level cluster "$work/$name.absent" signoff/epc_cluster.limits.toml
status=$?
message="cluster: no voltage results in"
if [ $status -eq 1 ] && grep -qF -- "FAIL: ir_maps: $message" "$work/$name.log"; then
    grep -F -- "$message" "$work/$name.log" | sed 's/^/  fails as expected: /'
    passed=$((passed + 1))
else
    grep -E '^(PASS|FAIL)' "$work/$name.log" | sed 's/^/  /'
    fail "$name: exit $status, message '$message' not found, log $work/$name.log"
fi

if [ $failed -ne 0 ]; then
    echo "FAIL: test_ir_maps, $failed of $((passed + failed)) failed"
    exit 1
fi
echo "PASS: test_ir_maps, $passed of $passed"
