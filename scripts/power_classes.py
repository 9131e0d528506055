#!/usr/bin/env python3
"""Power and cells by class, from the instance table of a sign-off power run."""

import argparse
import re
import sys

# Classes by instance name first, then by cell; the first match wins
NAME_CLASSES = [
    ("hold buffers", r"^hold\d+$"),
    ("clock buffers", r"^(clkbuf|clknet|sram_clock_buffer|scan_clock_|ring_clock_delay)"),
    ("port buffers", r"^(input|output)\d+$"),
    ("repair buffers", r"^(rebuffer|split|wire|load_slew|max_length|max_cap|fanout|buffer|place)\d*"),
]
TILE_REGISTERS = [
    ("flops, instruction registers", r"\.u_lane\.instr\["),
    ("flops, net stores", r"\.u_lane\.(net_store|g_net_group)"),
    ("flops, state stores", r"\.u_lane\.(state_store|g_state_group)"),
]


def classify(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if cell == "epc_tile":
        return "tiles"
    if cell.startswith(("FILLER", "TAP", "DECAP")):
        return "fill and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    for label, pattern in NAME_CLASSES:
        if re.search(pattern, name):
            return label
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        for label, pattern in TILE_REGISTERS:
            if re.search(pattern, name):
                return label
        return "flops, other"
    if cell.startswith(("TIE",)):
        return "ties"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of the same run, whose power_mw the sum must meet")
    parser.add_argument("--extra", action="append", default=[], metavar="LABEL=MW",
                        help="power that the run adds outside the table, as the macros' own figures")
    args = parser.parse_args()

    totals = {}
    rows = 0
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL: power classes: {args.table} has the header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL: power classes: line {number} of {args.table} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                sys.exit(f"FAIL: power classes: line {number} of {args.table} is not numeric")
            entry = totals.setdefault(classify(name, cell), [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += internal * 1e3
            entry[2] += switching * 1e3
            entry[3] += leakage * 1e3
            entry[4] += total * 1e3
            rows += 1
    if rows == 0:
        sys.exit(f"FAIL: power classes: {args.table} holds no instance")

    # Print the table, largest class first
    print(f"{'class':32} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    cells = 0
    total = 0.0
    for label, entry in sorted(totals.items(), key=lambda item: -item[1][4]):
        print(f"{label:32} {entry[0]:8d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.3f} {entry[4]:9.3f}")
        if label not in ("fill and taps", "SRAM macros", "tiles"):
            cells += entry[0]
        total += entry[4]
    for extra in args.extra:
        label, _, value = extra.partition("=")
        try:
            power = float(value)
        except ValueError:
            sys.exit(f"FAIL: power classes: --extra {extra} is not LABEL=MW")
        print(f"{label + ', outside the table':32} {'':8} {'':9} {'':9} {'':8} {power:9.3f}")
        total += power
    print(f"{'total':32} {cells:8d} {'':9} {'':9} {'':8} {total:9.3f}")

    # Hold the sum to the run's own figure
    if args.report:
        import json
        try:
            with open(args.report) as report:
                figure = json.load(report)["figures"].get("power_mw")
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"FAIL: power classes: {args.report} could not be read ({error})")
        if figure is None:
            sys.exit(f"FAIL: power classes: {args.report} has no power_mw")
        if abs(figure - total) > 0.001 * figure:
            sys.exit(f"FAIL: power classes: the classes add up to {total:.3f} mW, the run gives {figure:.3f}")
        print(f"power classes: the sum meets the run's power_mw of {figure:.3f} mW")


if __name__ == "__main__":
    main()
