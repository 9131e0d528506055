#!/usr/bin/env python3
"""Cell functions from Liberty"""

import argparse
import fnmatch
import functools
import gzip
import itertools
import re
import sys

GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")

# Flops update this long after their clock edge, so that a flop behind a clock gate or a
# clock mux, whose edge comes a few zero-delay steps later, still samples the old data
CLOCK_TO_Q_NS = 0.010


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.registers = []
        self.statetables = []

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]

    def internals(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "internal"]

    def output_expression(self, pin):
        text = self.pins[pin].get("function") or self.pins[pin].get("state_function")
        return parse_function(text) if text else None


def unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.strip()


def open_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def read_liberty(path, cells=None):
    """Read cells, pins and state groups; timing and power groups are skipped"""
    cells = {} if cells is None else cells
    text = open_text(path).replace("\\\n", " ")
    stack = []
    cell = None
    target = None
    for line in text.splitlines():
        position = 0
        while position < len(line):
            rest = line[position:]
            if not rest.strip():
                break
            if rest.lstrip().startswith("/*"):
                end = line.find("*/", position)
                position = len(line) if end < 0 else end + 2
                continue
            match = GROUP.match(rest)
            if match:
                kind, arguments = match.group(1), match.group(2)
                stack.append(kind)
                depth = len(stack)
                if depth == 2 and kind == "cell":
                    cell = Cell(unquote(arguments))
                    cells[cell.name] = cell
                    target = None
                elif depth == 3 and cell and kind == "pin":
                    target = cell.pins.setdefault(unquote(arguments), {})
                elif depth == 3 and cell and kind in ("ff", "latch"):
                    names = [unquote(name) for name in arguments.split(",")]
                    target = {"kind": kind, "state": names[0], "inverse": names[1]}
                    cell.registers.append(target)
                elif depth == 3 and cell and kind == "statetable":
                    names = [unquote(name).split() for name in arguments.split(",")]
                    target = {"inputs": names[0], "outputs": names[1]}
                    cell.statetables.append(target)
                position += match.end()
                continue
            stripped = rest.lstrip()
            if stripped.startswith("}"):
                if len(stack) == 3:
                    target = None
                if len(stack) == 2:
                    cell = None
                stack.pop()
                position += len(rest) - len(stripped) + 1
                continue
            match = ATTRIBUTE.match(rest)
            if match:
                if target is not None and len(stack) == 3:
                    target[match.group(1)] = unquote(match.group(2))
                position += match.end()
                continue
            # Simple statements such as define (...); carry nothing needed here
            end = rest.find(";")
            position = len(line) if end < 0 else position + end + 1
    return cells


def read_libraries(paths):
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    return cells


# Liberty functions: ! and ' negate, ^ binds tighter than AND (* & or a space), then OR (+ |)
def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function '{text}'")
    return tokens


def parse_function(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            node = ("not", parse_unary())
        elif token == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", take())
        else:
            raise ValueError(f"cannot read function '{text}' at '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


@functools.lru_cache(maxsize=None)
def follower(cell, pin):
    """The input a one-input buffer or inverter passes to pin, with 1 if it inverts"""
    node = cell.output_expression(pin)
    if node is None or cell.registers or cell.statetables:
        return None
    names = variables(node)
    if len(names) != 1:
        return None
    name = names.pop()
    if evaluate(node, {name: 0}) == evaluate(node, {name: 1}):
        return None
    return name, evaluate(node, {name: 0})


@functools.lru_cache(maxsize=None)
def scan_path(cell, pin, scan_in="SI", scan_enable="SE"):
    """Inversion from the scan input to pin of a scan flop, or None if pin does not follow it"""
    if len(cell.registers) != 1 or cell.registers[0]["kind"] != "ff" or scan_in not in cell.pins:
        return None
    register = cell.registers[0]
    node = cell.output_expression(pin)
    if node is None or variables(node) - {register["state"], register["inverse"]}:
        return None
    next_state = parse_function(register["next_state"])
    others = sorted(variables(next_state) - {scan_in, scan_enable})
    inversions = set()
    for scan_value in (0, 1):
        for combination in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, combination))
            values[scan_in] = scan_value
            values[scan_enable] = 1
            state = evaluate(next_state, values)
            output = evaluate(node, {register["state"]: state, register["inverse"]: 1 - state})
            inversions.add(output ^ scan_value)
    if len(inversions) != 1:
        return None
    return inversions.pop()


def statetable_rows(table):
    rows = []
    for row in table["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3:
            raise ValueError(f"cannot read statetable row '{row.strip()}'")
        rows.append(fields)
    return rows


def write_model(cell, out):
    ports = cell.inputs() + cell.outputs()
    out.write(f"module {cell.name} ({', '.join(ports)});\n")
    for pin in cell.inputs():
        out.write(f"    input {pin};\n")
    for pin in cell.outputs():
        out.write(f"    output {pin};\n")

    # State elements
    for register in cell.registers:
        if register["kind"] != "ff":
            raise ValueError(f"{cell.name}: latch groups are not modelled")
        state, inverse = register["state"], register["inverse"]
        out.write(f"    reg {state}, {inverse};\n")
        clock = verilog(parse_function(register["clocked_on"]))
        next_state = verilog(parse_function(register["next_state"]))
        out.write(f"    wire clocked_on = {clock};\n")
        out.write(f"    wire next_state = {next_state};\n")
        events = ["posedge clocked_on"]
        clear = register.get("clear")
        preset = register.get("preset")
        if clear:
            out.write(f"    wire clear = {verilog(parse_function(clear))};\n")
            events.append("posedge clear")
        if preset:
            out.write(f"    wire preset = {verilog(parse_function(preset))};\n")
            events.append("posedge preset")
        out.write(f"    always @({' or '.join(events)}) begin\n")
        keyword = "if"
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
            first = both[register.get("clear_preset_var1", "X")]
            second = both[register.get("clear_preset_var2", "X")]
            out.write(f"        if (clear && preset) begin {state} <= {first}; {inverse} <= {second}; end\n")
            keyword = "else if"
        if clear:
            out.write(f"        {keyword} (clear) begin {state} <= 1'b0; {inverse} <= 1'b1; end\n")
            keyword = "else if"
        if preset:
            out.write(f"        {keyword} (preset) begin {state} <= 1'b1; {inverse} <= 1'b0; end\n")
        if keyword == "else if":
            out.write("        else begin\n")
        out.write(f"            {state} <= #({CLOCK_TO_Q_NS}) next_state;\n")
        out.write(f"            {inverse} <= #({CLOCK_TO_Q_NS}) ~next_state;\n")
        out.write("        end\n    end\n" if keyword == "else if" else "    end\n")

    for table in cell.statetables:
        if len(table["outputs"]) != 1:
            raise ValueError(f"{cell.name}: statetable with several outputs")
        node = table["outputs"][0]
        out.write(f"    reg {node};\n")
        out.write("    always @* begin\n")
        keyword = "if"
        held = False
        for inputs, current, following in statetable_rows(table):
            terms = []
            for name, level in zip(table["inputs"], inputs):
                if level in ("L", "H"):
                    terms.append(f"{name} === 1'b{int(level == 'H')}")
                elif level != "-":
                    raise ValueError(f"{cell.name}: statetable level '{level}' is not modelled")
            if current != ["-"]:
                raise ValueError(f"{cell.name}: statetable rows that read the state are not modelled")
            condition = " && ".join(terms) or "1'b1"
            value = following[0]
            if value in ("L", "H"):
                out.write(f"        {keyword} ({condition}) {node} = 1'b{int(value == 'H')};\n")
            elif value == "N":
                out.write(f"        {keyword} ({condition}) begin end\n")
                held = True
            else:
                out.write(f"        {keyword} ({condition}) {node} = 1'bx;\n")
            keyword = "else if"
        out.write(f"        else {node} = 1'bx;\n" if keyword == "else if" else "")
        out.write("    end\n")
        if not held:
            raise ValueError(f"{cell.name}: statetable without a holding row")

    # Outputs
    for pin in cell.outputs():
        node = cell.output_expression(pin)
        if node is not None:
            out.write(f"    assign {pin} = {verilog(node)};\n")
    out.write("endmodule\n\n")


def referenced_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(IDENTIFIER.findall(handle.read()))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells that sources use")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeatable)")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("--physical", action="append", default=[],
                        help="pattern of cells without logic, such as taps, modelled as empty modules")
    parser.add_argument("sources", nargs="+", help="netlists or RTL that instantiate cells")
    arguments = parser.parse_args()

    try:
        cells = read_libraries(arguments.lib)
        names = referenced_names(arguments.sources)
        used = sorted(names & cells.keys())
        physical = sorted(name for name in names - cells.keys()
                          if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.physical))
        if not used:
            raise ValueError("the sources use no cell of the libraries")
        with open(arguments.out, "w") as out:
            out.write("// Cell models from Liberty functions\n`timescale 1ns/1ps\n\n")
            for name in used:
                write_model(cells[name], out)
            for name in physical:
                out.write(f"module {name};\nendmodule\n\n")
    except (OSError, ValueError) as error:
        print(f"FAIL: cell models: {error}")
        return 1
    print(f"cell models: {len(used)} cells from {len(arguments.lib)} libraries, "
          f"{len(physical)} without logic, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
