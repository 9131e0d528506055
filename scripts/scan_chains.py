#!/usr/bin/env python3
"""Scan chain walker"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_cells  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def read_netlist(path, modules):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("/*", "//"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}' (token {position})")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def read_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def read_bits(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(read_bits(module))
                if take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, 16 if base == "h" else 10))[2:]
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [f"1'b{digit.lower()}" for digit in digits]
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.port_bits(token)

    while position < len(tokens):
        take("module")
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(token)
            take(")")
        take(";")
        while peek() != "endmodule":
            token = take()
            if token in DECLARATIONS:
                bounds = read_range() if peek() == "[" else None
                while True:
                    name = take()
                    if bounds:
                        module.ranges[name] = bounds
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                raise NetlistError(f"{path}: module {module.name} has an assign statement, which is not read")
            instance = Instance(token, take())
            if instance.name == "#":
                raise NetlistError(f"{path}: parameter override on {token} is not read")
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                instance.pins[pin] = [] if peek() == ")" else read_bits(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append(instance)
        take("endmodule")
    return modules


class Walker:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.walks = {}

    def output_pins(self, master):
        if master in self.cells:
            return [pin for pin in self.cells[master].outputs()]
        if master in self.modules:
            module = self.modules[master]
            return [port for port in module.ports if module.directions.get(port) == "output"]
        return []

    def pin_bits(self, master, pin):
        if master in self.modules:
            return self.modules[master].port_bits(pin)
        return [pin]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            for pin in self.output_pins(instance.master):
                bits = instance.pins.get(pin, [])
                inner = self.pin_bits(instance.master, pin)
                if bits and len(bits) != len(inner):
                    raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, "
                                       f"{instance.master} has {len(inner)}")
                for net, inner_bit in zip(bits, inner):
                    if net in drivers:
                        raise NetlistError(f"{module.name}: net {net} has several drivers")
                    drivers[net] = (instance, pin, inner_bit)
        self.drivers[module.name] = drivers
        return drivers

    def input_bits(self, module):
        bits = set()
        for port in module.ports:
            if module.directions.get(port) == "input":
                bits.update(module.port_bits(port))
        return bits

    def walk(self, module_name, output_bit):
        """Walk back from an output port bit to an input port bit through buffers and scan flops"""
        key = (module_name, output_bit)
        if key in self.walks:
            return self.walks[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        inputs = self.input_bits(module)
        net = output_bit
        flops = 0
        inversions = 0
        own_flops = []
        segments = []
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{module_name}: the path back from {output_bit} loops at {net}")
            seen.add(net)
            if net in inputs:
                break
            if net.startswith("1'b"):
                raise NetlistError(f"{module_name}: the path back from {output_bit} ends at a constant {net}")
            if net not in drivers:
                raise NetlistError(f"{module_name}: the path back from {output_bit} reaches net {net}, "
                                   f"which no cell drives")
            instance, pin, inner_bit = drivers[net]
            if instance.master in self.modules:
                inner = self.walk(instance.master, inner_bit)
                flops += inner["flops"]
                inversions += inner["inversions"]
                segments.append((instance.name, inner["start"], inner_bit, inner["flops"]))
                net = self.connection(module, instance, inner["start"])
                continue
            cell = self.cells.get(instance.master)
            if cell is None:
                raise NetlistError(f"{module_name}: net {net} is driven by {instance.name}, "
                                   f"a {instance.master} with no model")
            passed = liberty_cells.follower(cell, pin)
            if passed:
                input_pin, inverted = passed
                inversions += inverted
                net = self.connection(module, instance, input_pin)
                continue
            inverted = liberty_cells.scan_path(cell, pin)
            if inverted is None:
                raise NetlistError(f"{module_name}: net {net} is driven by {instance.name}/{pin}, "
                                   f"a {instance.master}, which passes no scan data")
            flops += 1
            inversions += inverted
            own_flops.append(instance.name)
            net = self.connection(module, instance, "SI")
        result = {"flops": flops, "inversions": inversions, "start": net, "segments": segments[::-1],
                  "own_flops": own_flops[::-1]}
        self.walks[key] = result
        return result

    def connection(self, module, instance, inner_bit):
        match = re.fullmatch(r"(.*)\[(\d+)\]", inner_bit)
        if instance.master in self.modules and match and match.group(1) in self.modules[instance.master].ranges:
            port, index = match.group(1), int(match.group(2))
            bits = self.modules[instance.master].port_bits(port)
            position = bits.index(f"{port}[{index}]")
        else:
            port, position = inner_bit, 0
        bits = instance.pins.get(port)
        if not bits:
            raise NetlistError(f"{module.name}: {instance.name}.{port} is not connected")
        return bits[position]


def main():
    parser = argparse.ArgumentParser(description="Find the length and inversions of each scan chain")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeatable)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in/scan_out pairs")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("netlists", nargs="+", help="top netlist first, then the blocks it instantiates")
    arguments = parser.parse_args()

    try:
        cells = liberty_cells.read_libraries(arguments.lib)
        modules = {}
        for path in arguments.netlists:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise NetlistError(f"module {arguments.top} is not in the netlists")
        walker = Walker(modules, cells)
        rows = []
        for index in range(arguments.chains):
            rows.append(walker.walk(arguments.top, f"scan_out[{index}]"))
    except (OSError, ValueError, NetlistError) as error:
        print(f"FAIL: scan chains: {error}")
        return 1

    # Report each chain
    print(f"{'chain':>5}  {'flops':>5}  {'inversions':>10}  {'parity':>6}  from          path")
    crossed = 0
    for index, row in enumerate(rows):
        path = " + ".join([f"top {row['flops'] - sum(segment[3] for segment in row['segments'])}"] +
                          [f"{name} {start}..{end} {count}" for name, start, end, count in row["segments"]]) \
            if row["segments"] else "own flops"
        parity = "odd" if row["inversions"] % 2 else "even"
        print(f"{index:>5}  {row['flops']:>5}  {row['inversions']:>10}  {parity:>6}  {row['start']:<12}  {path}")
        if row["start"] != f"scan_in[{index}]":
            crossed += 1
            print(f"  note: scan_out[{index}] is fed from {row['start']}, not scan_in[{index}]")
    lengths = [row["flops"] for row in rows]
    for name, module in modules.items():
        walked = set()
        for (module_name, _), row in walker.walks.items():
            if module_name == name:
                walked.update(row["own_flops"])
        capable = sum(1 for instance in module.instances if instance.master in cells
                      and any(liberty_cells.scan_path(cells[instance.master], pin) is not None
                              for pin in cells[instance.master].outputs()))
        if capable:
            print(f"module {name}: {len(walked)} of {capable} scan flops lie on the chains")
    print(f"scan chains: {len(rows)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    if crossed:
        print(f"scan chains: {crossed} outputs are fed from another chain's input")

    with open(arguments.out, "w") as out:
        out.write(f"{len(rows)}\n")
        for index, row in enumerate(rows):
            out.write(f"{index} {row['flops']} {row['inversions'] % 2}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
