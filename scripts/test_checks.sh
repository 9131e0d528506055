#!/usr/bin/env bash
# Tests of the floorplan and threshold checks

set -u

tile=${TILE_DB:-build/epc_tile/4_place.odb}
cluster=${CLUSTER_DB:-build/epc_cluster/4_place.odb}
tile_netlist=${TILE_NETLIST:-build/epc_tile/4_place.v}
cluster_netlist=${CLUSTER_NETLIST:-build/epc_cluster/4_place.v}
work=${CHECKS_DIR:-build/checks}/cases
passed=0
failed=0

fail() {
    echo "  FAIL $*"
    failed=$((failed + 1))
}

for name in PNR LIBS_SLOW SLVT_SHARE; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: test_checks needs $name in the environment (run it through make test-checks)"
        exit 2
    fi
done
mkdir -p "$work"

# Run a check into a log; print its verdict line
run_floorplan() {
    INPUT=$1 LIBS_SLOW="$LIBS_SLOW" $PNR scripts/check_floorplan.tcl > "$2" 2>&1
}

run_vt() {
    python3 scripts/check_vt.py --share "$SLVT_SHARE" "$1" > "$2" 2>&1
}

# Expect a check to pass on the real design
expect_pass() {
    local label=$1 kind=$2 input=$3 log=$work/$1.log status
    echo "real design: $label ($input)"
    if [ ! -f "$input" ]; then
        fail "$label: $input does not exist"
        return
    fi
    "run_$kind" "$input" "$log"
    status=$?
    grep -E '^(PASS|FAIL)' "$log" | sed 's/^/  /'
    if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
        passed=$((passed + 1))
    else
        grep '^  FAIL' "$log" | sed 's/^/  /'
        fail "$label: exit $status on the real design, log $log"
    fi
}

# Expect a check to fail on a bad input with the given message
expect_failure() {
    local label=$1 kind=$2 input=$3 message=$4 log=$work/$1.log status
    "run_$kind" "$input" "$log"
    status=$?
    if [ $status -eq 1 ] && grep -qF -- "$message" "$log"; then
        echo "  fails as expected: $message"
        passed=$((passed + 1))
    else
        grep -E '^(  )?FAIL' "$log" | sed 's/^/  /'
        fail "$label: exit $status, message '$message' not found, log $log"
    fi
}

# Make a bad database from a real one with a case script, then check it
floorplan_case() {
    local name=$1 base=$2 message=$3 output=$work/$1.odb
    echo "case: $name"
    if [ ! -f "$base" ]; then
        fail "$name: base design $base does not exist"
        return
    fi
    rm -f "$output"
    if ! INPUT=$base OUTPUT=$output $PNR "tests/cases/$name.tcl" > "$work/$name.edit.log" 2>&1 \
        || [ ! -f "$output" ]; then
        tail -5 "$work/$name.edit.log" | sed 's/^/  /'
        fail "$name: the case script did not write $output"
        return
    fi
    expect_failure "$name" floorplan "$output" "$message"
}

echo "test_checks: checks on the real placed design"
expect_pass floorplan_tile floorplan "$tile"
expect_pass floorplan_cluster floorplan "$cluster"
expect_pass vt_tile vt "$tile_netlist"
expect_pass vt_cluster vt "$cluster_netlist"

echo "test_checks: tile cases"
floorplan_case tile_utilization_over_band "$tile" "lies outside 60% to 68%"
floorplan_case tile_core_stretched "$tile" "is more than 2% from 2 : 1"
floorplan_case tile_instruction_pin_on_east_edge "$tile" \
    "instruction ports are not on the north edge: instr_word[700] (east)"
floorplan_case tile_lanes_swapped "$tile" "lane pairs out of order from west to east: lane 0 reaches"
floorplan_case tile_exchange_pin_on_north_edge "$tile" "other ports are not on the east edge: xchg_out[5] (north)"
floorplan_case tile_pin_on_m7 "$tile" "signal pins lie above M6: instr_word[3] (M7)"
floorplan_case tile_routing_layers_to_m8 "$tile" "signal routing layers reach level 8, above M6"
floorplan_case tile_scan_connection_dropped "$tile" "reaching no scan input or scan output"
floorplan_case tile_scan_outputs_crossed "$tile" "chain 0 runs from scan_in[0] to scan_out[1]"

echo "test_checks: cluster cases"
floorplan_case cluster_tile_rotated "$cluster" "u_tile_2 is placed R0, the floorplan plans MX"
floorplan_case cluster_channel_widened "$cluster" "channel between u_tile_0 and u_tile_1 is"
floorplan_case cluster_sram_rotated "$cluster" "SRAMs are rotated or flipped upside down"
floorplan_case cluster_sram_out_of_row "$cluster" "bank 5 is not two rows"
floorplan_case cluster_sram_pin_gap_open "$cluster" "SRAMs keep less than 4 um free on their pin side"
floorplan_case cluster_link_pin_on_south_edge "$cluster" "link ports are not on the north edge: link_in_valid (south)"
floorplan_case cluster_pin_on_m9 "$cluster" "signal pins lie above M7: link_out_ready (M9)"
floorplan_case cluster_scan_chains_crossed_at_tile "$cluster" \
    "chain 0 enters u_tile_0/scan_in[1], not u_tile_0/scan_in[0]"
floorplan_case cluster_scan_segment_bypassed "$cluster" "chain 9 enters u_tile_1 with no top flop in front"

echo "test_checks: threshold case"
echo "case: slvt_heavy_netlist"
expect_failure slvt_heavy_netlist vt tests/cases/slvt_heavy_netlist.v "SLVT share 40.00% is over 32%"

if [ $failed -ne 0 ]; then
    echo "FAIL: test_checks, $failed of $((passed + failed)) failed"
    exit 1
fi
echo "PASS: test_checks, $passed of $passed"
