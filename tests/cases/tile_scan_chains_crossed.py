#!/usr/bin/env python3
"""Tile netlist with chains 0 and 1 crossed halfway"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import liberty_cells  # noqa: E402
import scan_chains  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Find the middle flop of chains 0 and 1
modules = scan_chains.read_netlist(arguments.input, {})
walker = scan_chains.Walker(modules, liberty_cells.read_libraries(arguments.lib))
first = walker.walk("epc_tile", "scan_out[0]")["own_flops"]
second = walker.walk("epc_tile", "scan_out[1]")["own_flops"]
names = (first[len(first) // 2], second[len(second) // 2])

# Swap their scan inputs, so each chain runs on in the other
with open(arguments.input) as handle:
    text = handle.read()
blocks = []
for name in names:
    match = re.search(r"^ \w+ " + re.escape(name) + r"\s+\(.*?\);", text, re.S | re.M)
    if not match:
        sys.exit(f"cannot find instance {name}")
    blocks.append(match)
connections = [re.search(r"\.SI\(([^)]*)\)", match.group(0)) for match in blocks]
edited = text
for match, connection, other in zip(blocks, connections, connections[::-1]):
    block = match.group(0)
    new_block = block.replace(connection.group(0), f".SI({other.group(1)})")
    edited = edited.replace(block, new_block)
with open(arguments.output, "w") as handle:
    handle.write(edited)
print(f"crossed the scan inputs of {names[0]} (chain 0) and {names[1]} (chain 1)")
