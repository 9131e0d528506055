#!/usr/bin/env bash
# SRAM BIST on netlists
# Usage: scripts/bist_netlist.sh OUT NETLIST...   (top netlist first)

set -u

if [ $# -lt 2 ]; then
    echo "FAIL: bist_netlist needs OUT and at least one netlist"
    exit 1
fi
out=$1
shift
netlists=("$@")

for name in CHECK_SIM LIBERTY; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: bist_netlist needs $name in the environment (run it through make)"
        exit 1
    fi
done
for netlist in "${netlists[@]}"; do
    if [ ! -f "$netlist" ]; then
        echo "FAIL: netlist $netlist does not exist"
        exit 1
    fi
done
mkdir -p "$out"
libraries=()
for library in $LIBERTY; do
    libraries+=(--lib "$library")
done

# Write the cell models
echo "bist on netlists: ${netlists[*]}"
python3 scripts/liberty_cells.py "${libraries[@]}" --physical 'TAPCELL*' --physical 'FILLER*' \
    --physical 'DECAP*' --out "$out/cells.v" "${netlists[@]}" || exit 1

# The bench without the RTL: the netlists, the kit's cells and the testbench's SRAM model
sources=(+incdir+tb model/epc_model_pkg.sv tb/epc_tb_gen_pkg.sv tb/epc_sram_fault_pkg.sv
    tb/fakeram_256x128.sv "$out/cells.v" "${netlists[@]}" tb/epc_tb.sv tb/epc_tb_netlist.sv)

# Each run must pass and report what each of its BIST passes found
declare -A expected
expected[bist]="pass 1, 0 macros failed"
expected[bist_stuck]="pass 0, 1 macros failed|pass 1, 0 macros failed"

failed=0
for test in bist bist_stuck; do
    log=$out/$test.log
    echo "bist on netlists: running $test"
    start=$(date +%s)
    if ! "$CHECK_SIM" "$log" epc_tb_netlist "${sources[@]}" "+test=$test"; then
        echo "bist on netlists: $test failed after $(( $(date +%s) - start )) s, log $log"
        failed=$((failed + 1))
        continue
    fi

    # Compare the outcome of every BIST pass, in order
    found=$(grep -o 'pass [01], [0-9]* macros failed' "$log" | paste -sd '|')
    if [ "$found" != "${expected[$test]}" ]; then
        echo "bist on netlists: $test gave '$found', expected '${expected[$test]}', log $log"
        failed=$((failed + 1))
        continue
    fi
    echo "bist on netlists: $test passed in $(( $(date +%s) - start )) s, log $log"
done

if [ $failed -ne 0 ]; then
    echo "FAIL: BIST on netlists, $failed of 2 runs failed"
    exit 1
fi
echo "PASS: BIST on netlists, bist and bist_stuck"
