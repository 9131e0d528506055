#!/usr/bin/env bash
# Tests of the scan shift and reset X checks

set -u

tile_netlist=${TILE_NETLIST:-build/epc_tile/4_place.v}
work=${SIM_CHECKS_DIR:-build/sim_checks}/cases
passed=0
failed=0

fail() {
    echo "  FAIL $*"
    failed=$((failed + 1))
}

for name in CHECK_SIM LIBERTY; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: test_own_checks needs $name in the environment (run it through make test-own-checks)"
        exit 2
    fi
done
mkdir -p "$work"
libraries=()
for library in $LIBERTY; do
    libraries+=(--lib "$library")
done

# Run a check into a log
run_scan() {
    local log=$1
    shift
    scripts/scan_shift_check.sh scan_shift_tile_tb epc_tile 8 "$work/$(basename "$log" .log)" "$@" > "$log" 2>&1
}

run_reset() {
    local log=$1
    shift
    scripts/reset_xcheck.sh "$work/$(basename "$log" .log)" "$@" > "$log" 2>&1
}

# Expect a check to pass on the real design
expect_pass() {
    local label=$1 kind=$2 log=$work/$1.log status
    shift 2
    echo "real design: $label"
    "run_$kind" "$log" "$@"
    status=$?
    grep -E '^(PASS|FAIL)' "$log" | sed 's/^/  /'
    if [ $status -eq 0 ] && tail -n 1 "$log" | grep -q '^PASS'; then
        passed=$((passed + 1))
    else
        fail "$label: exit $status on the real design, log $log"
    fi
}

# Expect a check to fail on a bad input with the given message
expect_failure() {
    local label=$1 kind=$2 message=$3 log=$work/$1.log status
    shift 3
    "run_$kind" "$log" "$@"
    status=$?
    if [ $status -eq 1 ] && grep -qF -- "$message" "$log"; then
        echo "  fails as expected: $message"
        passed=$((passed + 1))
    else
        grep -E '^(  )?FAIL' "$log" | sed 's/^/  /'
        fail "$label: exit $status, message '$message' not found, log $log"
    fi
}

# Real design
rtl=(rtl/*.sv)
echo "test_own_checks: checks on the real design"
expect_pass scan_tile scan "$tile_netlist"
expect_pass reset_rtl reset "${rtl[@]}"

# Tile netlist with two chains crossed in the middle
echo "test_own_checks: scan case"
name=tile_scan_chains_crossed
echo "case: $name"
if [ ! -f "$tile_netlist" ]; then
    fail "$name: base netlist $tile_netlist does not exist"
elif ! python3 "tests/cases/$name.py" "${libraries[@]}" --input "$tile_netlist" \
        --output "$work/$name.v" > "$work/$name.edit.log" 2>&1; then
    tail -5 "$work/$name.edit.log" | sed 's/^/  /'
    fail "$name: the case script did not write $work/$name.v"
else
    sed 's/^/  /' "$work/$name.edit.log"
    expect_failure "$name" scan "scan_out[0] differs from the stream shifted into scan_in[0]" "$work/$name.v"
fi

# Ring node whose ready register has lost its reset, in a copy of the RTL
echo "test_own_checks: reset case"
name=ring_ready_without_reset
echo "case: $name"
copy=$work/$name/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/epc_ring_node.sv "$copy/"
if ! patch -s -d "$copy" -p2 < "tests/cases/$name.patch" > "$work/$name.edit.log" 2>&1; then
    sed 's/^/  /' "$work/$name.edit.log"
    fail "$name: the patch does not apply to rtl/epc_ring_node.sv"
else
    sources=()
    for source in "${rtl[@]}"; do
        [ "$source" = rtl/epc_ring_node.sv ] && source=$copy/epc_ring_node.sv
        sources+=("$source")
    done
    expect_failure "$name" reset "ring_in_ready is unknown after the resets acted" "${sources[@]}"
fi

if [ $failed -ne 0 ]; then
    echo "FAIL: test_own_checks, $failed of $((passed + failed)) failed"
    exit 1
fi
echo "PASS: test_own_checks, $passed of $passed"
