#!/usr/bin/env python3
"""Threshold mix check"""

import argparse
import re
import sys
from collections import Counter

KIT_CELL = "_ASAP7_75t_"
SLVT_CELL = "_ASAP7_75t_SL"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    pattern = re.compile(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule\b", re.S | re.M)
    for match in pattern.finditer(text):
        name, body = match.group(1), match.group(2)
        header, _, body = body.partition(";")
        counts = Counter()
        for statement in body.split(";"):
            tokens = statement.split()
            if not tokens or tokens[0] in KEYWORDS:
                continue
            rest = statement.strip()[len(tokens[0]):].lstrip()
            if rest.startswith("#"):
                depth = 0
                for index, char in enumerate(rest):
                    depth += char == "("
                    depth -= char == ")"
                    if char == ")" and depth == 0:
                        rest = rest[index + 1:].lstrip()
                        break
            if not re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", rest):
                raise ValueError(f"module {name}: cannot read statement '{statement.strip()[:80]}'")
            counts[tokens[0]] += 1
        modules[name] = counts
    if not modules:
        raise ValueError("no module found")
    return modules


def flatten(modules, top):
    total = Counter()
    for master, count in modules[top].items():
        if master in modules:
            for inner, inner_count in flatten(modules, master).items():
                total[inner] += count * inner_count
        else:
            total[master] += count
    return total


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    counts = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(counts.values()) != int(section.group(1)):
        raise ValueError(f"read {sum(counts.values())} components, the section gives {section.group(1)}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of a netlist or DEF")
    parser.add_argument("--share", type=float, required=True, help="highest SLVT share, as a fraction")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("design", help="Verilog netlist or DEF")
    arguments = parser.parse_args()

    print(f"check_vt: {arguments.design}")
    try:
        with open(arguments.design) as handle:
            text = handle.read()
        if arguments.design.endswith(".def"):
            masters = def_masters(text)
        else:
            modules = verilog_masters(text)
            used = {master for counts in modules.values() for master in counts}
            tops = [arguments.top] if arguments.top else [name for name in modules if name not in used]
            if len(tops) != 1 or tops[0] not in modules:
                raise ValueError(f"top module unclear: {', '.join(tops) or 'none'}")
            print(f"  top module {tops[0]}, {len(modules)} modules")
            masters = flatten(modules, tops[0])
    except (OSError, ValueError) as error:
        print(f"FAIL: check_vt could not read the design: {error}")
        return 2

    cells = Counter()
    physical = 0
    other = Counter()
    for master, count in masters.items():
        if KIT_CELL not in master:
            other[master] += count
        elif master.startswith(PHYSICAL):
            physical += count
        else:
            cells[master] += count
    total = sum(cells.values())
    slvt = sum(count for master, count in cells.items() if SLVT_CELL in master)
    for master, count in sorted(other.items()):
        print(f"  {count} {master} not counted (not a kit cell)")
    print(f"  {physical} taps, fill and decap cells not counted")
    if total == 0:
        print("FAIL: check_vt found no kit cells")
        return 1
    share = slvt / total
    print(f"  {total} cells, {slvt} SLVT: {100 * share:.2f}%, limit {100 * arguments.share:.0f}%")
    if share > arguments.share:
        print(f"FAIL: check_vt SLVT share {100 * share:.2f}% is over {100 * arguments.share:.0f}%")
        return 1
    print("PASS: check_vt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
