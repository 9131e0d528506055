#!/usr/bin/env python3
# Netlist with one gate changed
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", default="AND2x2_ASAP7_75t_L")
parser.add_argument("--into", default="OR2x2_ASAP7_75t_L")
args = parser.parse_args()

text = open(args.netlist).read()

# Change the first instance of the cell, keeping its name and pins
pattern = re.compile(rf"^(\s*){re.escape(args.cell)}(\s+(\S+)\s*\()", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"cluster_gate_changed: no {args.cell} in {args.netlist}")
text = text[:match.start()] + f"{match.group(1)}{args.into}{match.group(2)}" + text[match.end():]
print(f"instance {match.group(3)}: {args.cell} changed into {args.into}")

open(args.output, "w").write(text)
