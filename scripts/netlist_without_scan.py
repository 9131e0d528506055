#!/usr/bin/env python3
# Netlist copy without scan connections
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--tie-pin", action="append", default=[], help="MASTER/PIN/WIDTH")
args = parser.parse_args()

text = open(args.netlist).read()
if ");" not in text:
    sys.exit(f"netlist_without_scan: no module header in {args.netlist}")

# Take the ports off the header and declare them as wires
header, body = text.split(");", 1)
for port in args.remove_port:
    header, count = re.subn(rf",\s*{port}\b(?=\s*$)|\b{port}\s*,\s*", "", header)
    if count != 1:
        sys.exit(f"netlist_without_scan: port {port} found {count} times in the header")
    body, count = re.subn(rf"^(\s*)output (\[\d+:\d+\] )?{port};", rf"\1wire \2{port};", body,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"netlist_without_scan: no output declaration of {port}")
print(f"removed ports: {' '.join(args.remove_port) or 'none'}")

# Tie block input pins to zero
for entry in args.tie_pin:
    master, pin, width = entry.split("/")
    pattern = re.compile(rf"(^\s*{master}\s+\S+\s*\((?:(?!\);).)*?)\.{pin}\((\{{.*?\}}|[^()]*?)\)",
                         re.S | re.M)
    body, count = pattern.subn(lambda match: f"{match.group(1)}.{pin}({width}'b0)", body)
    if count == 0:
        sys.exit(f"netlist_without_scan: no {master} instance with pin {pin}")
    print(f"tied {pin} of {count} {master} instances")

open(args.output, "w").write(header + ");" + body)
