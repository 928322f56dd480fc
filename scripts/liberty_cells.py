#!/usr/bin/env python3
"""Write zero-delay Verilog models of a Liberty library's cells, or empty stubs of its macros."""

import argparse
import re
import sys
from pathlib import Path


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    if token.startswith('"'):
        return re.sub(r"\\\n", "", token[1:-1])
    return token


def parse_liberty(text):
    root = Group("root", [])
    stack = [root]
    stream = list(tokens(text))
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        index += 1
        if stream[index] == ":":
            stack[-1].attrs[name] = unquote(stream[index + 1])
            index += 2
            if index < len(stream) and stream[index] == ";":
                index += 1
            continue
        if stream[index] != "(":
            raise ValueError(f"unexpected '{stream[index]}' after '{name}'")
        args = []
        index += 1
        while stream[index] != ")":
            if stream[index] != ",":
                args.append(unquote(stream[index]))
            index += 1
        index += 1
        if index < len(stream) and stream[index] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attrs.setdefault(name, args)
            if index < len(stream) and stream[index] == ";":
                index += 1
    return root


# Liberty boolean functions
EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9\[\]]*|[01]|[!'()*&+|^])")


def expression(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    parser = ExpressionParser(items)
    result = parser.parse_or()
    if parser.position != len(items):
        raise ValueError(f"cannot read function '{text}'")
    return result


class ExpressionParser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return "!" + self.parse_unary()
        item = self.take()
        if item == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif item in ("0", "1"):
            result = "1'b" + item
        elif item is None or not re.match(r"[A-Za-z_]", item):
            raise ValueError(f"unexpected '{item}'")
        else:
            result = item
        while self.peek() == "'":
            self.take()
            result = "!" + result
        return result


# cell models
def storage_outputs(kind_group, name_true, name_false, assign_lines):
    clear = kind_group.attr("clear")
    preset = kind_group.attr("preset")
    if clear and preset:
        both = {"L": "1'b0", "H": "1'b1", "N": name_true, "T": "!" + name_true, "X": "1'bx"}
        var1 = both[kind_group.attr("clear_preset_var1", "L")]
        var2 = both[kind_group.attr("clear_preset_var2", "L")]
        assign_lines.append(f"  assign {name_false} = (({expression(clear)}) & ({expression(preset)})) ? "
                            f"{var2} : !{name_true};")
        return var1
    assign_lines.append(f"  assign {name_false} = !{name_true};")
    return None


def ff_lines(group):
    state, state_n = group.args
    clear = group.attr("clear")
    preset = group.attr("preset")
    lines = [f"  reg {state};", f"  wire {state_n};", f"  wire clocked = {expression(group.attr('clocked_on'))};"]
    events = ["posedge clocked"]
    if clear:
        lines.append(f"  wire clear = {expression(clear)};")
        events.append("posedge clear")
    if preset:
        lines.append(f"  wire preset = {expression(preset)};")
        events.append("posedge preset")
    both = storage_outputs(group, state, state_n, lines)
    lines.append(f"  always @({' or '.join(events)}) begin")
    branch = "if"
    if clear and preset:
        lines.append(f"    if (clear && preset) {state} <= {both};")
        branch = "else if"
    if clear:
        lines.append(f"    {branch} (clear) {state} <= 1'b0;")
        branch = "else if"
    if preset:
        lines.append(f"    {branch} (preset) {state} <= 1'b1;")
        branch = "else if"
    next_state = expression(group.attr("next_state"))
    lines.append(f"    else {state} <= {next_state};" if branch != "if" else f"    {state} <= {next_state};")
    lines.append("  end")
    return lines


def latch_lines(group):
    state, state_n = group.args
    clear = group.attr("clear")
    preset = group.attr("preset")
    lines = [f"  reg {state};", f"  wire {state_n};"]
    both = storage_outputs(group, state, state_n, lines)
    lines.append("  always_latch begin")
    branch = "if"
    if clear and preset:
        lines.append(f"    if (({expression(clear)}) && ({expression(preset)})) {state} = {both};")
        branch = "else if"
    if clear:
        lines.append(f"    {branch} ({expression(clear)}) {state} = 1'b0;")
        branch = "else if"
    if preset:
        lines.append(f"    {branch} ({expression(preset)}) {state} = 1'b1;")
        branch = "else if"
    lines.append(f"    {branch} ({expression(group.attr('enable'))}) {state} = {expression(group.attr('data_in'))};")
    lines.append("  end")
    return lines


def statetable_lines(group):
    inputs = group.args[0].split()
    nodes = group.args[1].split()
    if len(nodes) != 1:
        raise ValueError("a statetable with more than one node")
    node = nodes[0]
    levels = {"L": "!{}", "H": "{}", "-": None}
    lines = [f"  reg {node};", "  always_latch begin"]
    branch = "if"
    for row in group.attr("table").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
            raise ValueError(f"cannot read statetable row '{row.strip()}'")
        terms = []
        for name, level in zip(inputs, fields[0]):
            if level not in levels:
                raise ValueError(f"statetable level '{level}' is not modelled")
            if levels[level]:
                terms.append(levels[level].format(name))
        for level in fields[1]:
            if level not in levels:
                raise ValueError(f"statetable level '{level}' is not modelled")
            if levels[level]:
                terms.append(levels[level].format(node))
        result = fields[2][0]
        if result in ("N", "-"):
            continue
        if result not in ("L", "H"):
            raise ValueError(f"statetable result '{result}' is not modelled")
        condition = " && ".join(terms) if terms else "1'b1"
        lines.append(f"    {branch} ({condition}) {node} = 1'b{'1' if result == 'H' else '0'};")
        branch = "else if"
    lines.append("  end")
    return lines


def cell_model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.find("pin") if pin.attr("direction") != "internal"]
    if cell.find("bus"):
        raise ValueError(f"{name}: buses are not modelled")
    ports = []
    body = []
    for pin in pins:
        direction = {"input": "input", "output": "output", "inout": "inout"}[pin.attr("direction")]
        ports.append(f"{direction} {pin.args[0]}")
    for group in cell.find("ff"):
        body += ff_lines(group)
    for group in cell.find("latch"):
        body += latch_lines(group)
    for group in cell.find("statetable"):
        body += statetable_lines(group)
    for pin in pins:
        function = pin.attr("function") or pin.attr("state_function")
        if pin.attr("direction") != "output" or function is None:
            continue
        value = expression(function)
        if pin.attr("three_state"):
            value = f"({expression(pin.attr('three_state'))}) ? 1'bz : {value}"
        body.append(f"  assign {pin.args[0]} = {value};")
    lines = [f"module {name} ({', '.join(ports)});"] if ports else [f"module {name};"]
    return lines + body + ["endmodule", ""]


def macro_stub(cell):
    name = cell.args[0]
    ports = []
    for pin in cell.find("pin"):
        if pin.attr("direction") in ("input", "output", "inout"):
            ports.append(f"{pin.attr('direction')} {pin.args[0]}")
    for bus in cell.find("bus"):
        direction = bus.attr("direction") or next((pin.attr("direction") for pin in bus.find("pin")), None)
        bus_type = bus.attr("bus_type")
        first, last = bus_range(cell, bus_type)
        ports.append(f"{direction} [{first}:{last}] {bus.args[0]}")
    lines = [f"module {name} ({', '.join(ports)});"]
    for port in ports:
        direction, *rest = port.split()
        if direction == "output":
            lines.append(f"  assign {rest[-1]} = '0;")
    return lines + ["endmodule", ""]


def bus_range(cell, bus_type):
    node = cell
    while node is not None:
        for group in node.find("type"):
            if group.args[0] == bus_type:
                return int(group.attr("bit_from")), int(group.attr("bit_to"))
        node = getattr(node, "parent", None)
    raise ValueError(f"bus type {bus_type} not found")


def library_cells(path):
    root = parse_liberty(Path(path).read_text())
    libraries = root.find("library")
    if not libraries:
        raise ValueError(f"{path} holds no library")
    for cell in libraries[0].find("cell"):
        cell.parent = libraries[0]
        libraries[0].parent = None
        yield cell


def cell_models(path):
    lines = [f"// generated by scripts/liberty_cells.py from {Path(path).name}; do not edit", ""]
    for cell in library_cells(path):
        lines += cell_model(cell)
    return "\n".join(lines)


def macro_stubs(paths):
    lines = ["// generated by scripts/liberty_cells.py, macro pins only", ""]
    for path in paths:
        for cell in library_cells(path):
            lines += macro_stub(cell)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+", help="Liberty files")
    parser.add_argument("--stubs", action="store_true", help="write macro stubs with pins only")
    parser.add_argument("-o", "--output", help="Verilog file to write, standard output by default")
    args = parser.parse_args()
    try:
        if args.stubs:
            text = macro_stubs(args.liberty)
        else:
            if len(args.liberty) != 1:
                parser.error("cell models come from exactly one Liberty file")
            text = cell_models(args.liberty[0])
    except (OSError, ValueError) as error:
        print(f"liberty_cells: {error}", file=sys.stderr)
        return 1
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
