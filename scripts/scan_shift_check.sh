#!/usr/bin/env bash
# Scan shift check
# Usage: scripts/scan_shift_check.sh BENCH TOP CHAINS OUT NETLIST...   (top netlist first)

set -u

if [ $# -lt 5 ]; then
    echo "FAIL: scan_shift_check needs BENCH TOP CHAINS OUT and at least one netlist"
    exit 1
fi
bench=$1
top=$2
chains=$3
out=$4
shift 4
netlists=("$@")

for name in CHECK_SIM LIBERTY; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: scan_shift_check needs $name in the environment (run it through make)"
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

# Walk the chains
echo "scan shift check: $top, $chains chains in ${netlists[*]}"
python3 scripts/scan_chains.py "${libraries[@]}" --top "$top" --chains "$chains" \
    --out "$out/chains.txt" "${netlists[@]}" > "$out/chains.log" 2>&1
status=$?
cat "$out/chains.log"
if [ $status -ne 0 ]; then
    echo "FAIL: scan shift check: the chains of $top could not be walked"
    exit 1
fi

# Write the cell models
python3 scripts/liberty_cells.py "${libraries[@]}" --physical 'TAPCELL*' --physical 'FILLER*' \
    --physical 'DECAP*' --out "$out/cells.v" "${netlists[@]}" || exit 1

# Shift through every chain
echo "scan shift check: simulating $bench"
if ! "$CHECK_SIM" "$out/simulation.log" "$bench" "$out/cells.v" "${netlists[@]}" \
        tb/epc_sram_fault_pkg.sv tb/fakeram_256x128.sv tb/scan_shift_tb.sv "+chains=$out/chains.txt"; then
    echo "FAIL: scan shift check of $top, log $out/simulation.log"
    exit 1
fi
echo "PASS: scan shift check of $top"
