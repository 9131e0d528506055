#!/usr/bin/env bash
# Reset X check of the cluster
# Usage: scripts/reset_xcheck.sh OUT FILE...   (the cluster's RTL, or its netlist with the tile's RTL)

set -u

if [ $# -lt 2 ]; then
    echo "FAIL: reset_xcheck needs OUT and the design's files"
    exit 1
fi
out=$1
shift
sources=("$@")

for name in CHECK_SIM LIBERTY; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL: reset_xcheck needs $name in the environment (run it through make)"
        exit 1
    fi
done
for source in "${sources[@]}"; do
    if [ ! -f "$source" ]; then
        echo "FAIL: design file $source does not exist"
        exit 1
    fi
done
mkdir -p "$out"
libraries=()
for library in $LIBERTY; do
    libraries+=(--lib "$library")
done

# Write models of the cells that the design instantiates
echo "reset X check: ${#sources[@]} design files, first ${sources[0]}"
python3 scripts/liberty_cells.py "${libraries[@]}" --physical 'TAPCELL*' --out "$out/cells.v" \
    "${sources[@]}" || exit 1

# Reset from power-up and watch the control outputs
if ! "$CHECK_SIM" "$out/simulation.log" reset_xcheck_tb "$out/cells.v" tb/epc_sram_fault_pkg.sv \
        tb/fakeram_256x128.sv "${sources[@]}" tb/reset_xcheck_tb.sv; then
    echo "FAIL: reset X check, log $out/simulation.log"
    exit 1
fi
echo "PASS: reset X check"
