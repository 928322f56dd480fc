#!/usr/bin/env python3
"""Trace every scan chain of a stitched netlist and shift patterns through it in the simulator."""

import argparse
import fnmatch
import itertools
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ROOT / "scripts" / "sg13g2_cells.v"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
PERIOD = 40

# Shift mode of each level. Functional clocks of the top are held low, so a root mux that fails
# to select scan_clk stops the chains.
LEVELS = {
    "part": {"module": "dbf_part", "clocks": ["clk_bf", "clk_qtr"], "high": ["rst_n", "scan_en"], "low": []},
    "top": {"module": "dbf_top", "clocks": ["scan_clk"], "high": ["rst_n", "presetn", "scan_en", "scan_mode"],
            "low": ["clk_bf", "pclk"]},
}


class Failure(Exception):
    pass


LINES = []


def report(line):
    LINES.append(line)
    print(line, flush=True)


# structural Verilog
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                           r"|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{}:;,.=#])", re.S)


def verilog_tokens(text):
    items = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise Failure(f"unreadable Verilog near offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastindex:
            items.append((match.group(match.lastindex), match.start(), match.end()))
    if position != len(text):
        raise Failure(f"unreadable Verilog near offset {position}")
    return items


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.start = None
        self.end = None

    def bits(self, name):
        if name not in self.ranges:
            raise Failure(f"{self.name}: {name} is not declared")
        span = self.ranges[name]
        if span is None:
            return [(name, None)]
        high, low = span
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, token):
        self.cell = cell
        self.name = name
        self.token = token
        self.pins = {}
        self.spans = {}


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list(f"{int(digit, 16):04b}") if digit not in "xz?" else [digit] * 4)]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list(f"{int(digit, 8):03b}") if digit not in "xz?" else [digit] * 3)]
    else:
        bits = list(f"{int(digits):b}")
    bits = ["0"] * max(0, width - len(bits)) + bits[-width:]
    return [("'", bit) for bit in bits]


class Reader:
    def __init__(self, items, source, text):
        self.items = items
        self.source = source
        self.text = text
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][0] if index < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise Failure(f"{self.source}: unexpected end of file")
        item = self.items[self.position]
        if expected is not None and item[0] != expected:
            raise Failure(f"{self.source}: expected '{expected}' at offset {item[1]}, found '{item[0]}'")
        self.position += 1
        return item

    def number(self):
        return int(self.take()[0])

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()[0]
        if "'" in token:
            return constant_bits(token)
        name = plain_name(token) if token.startswith("\\") else token
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return module.bits(name)

    def declaration(self, module, kind):
        span = None
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = plain_name(self.take()[0])
            module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def module(self):
        self.take("module")
        module = Module(plain_name(self.take()[0]), self.source)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()[0]
                if token != ",":
                    module.ports.append(plain_name(token))
            self.take(")")
        module.start = self.take(";")[2]
        while True:
            token = self.peek()
            if token == "endmodule":
                module.end = self.items[self.position][1]
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise Failure(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                    module.assigns.append((left, right))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            else:
                self.instance(module)

    def instance(self, module):
        cell = self.take()[0]
        if self.peek() == "#":
            raise Failure(f"{module.name}: parameters of {cell} are not read")
        token = self.take()[0]
        instance = Instance(cell, plain_name(token), token)
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()[0]
            self.take("(")
            start = self.items[self.position][1]
            bits = [] if self.peek() == ")" else self.expression(module)
            end = self.items[self.position][1]
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path, text):
    reader = Reader(verilog_tokens(text), str(path), text)
    modules = {}
    while reader.peek() is not None:
        module = reader.module()
        modules[module.name] = module
    return modules


# cells
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.kind = "logic"
        self.scan_in = None
        self.scan_enable = None
        self.scan_outputs = {}
        self.clock = None
        self.clock_negated = False
        self.data = None
        self.enable = None
        self.enable_high = True
        self.gated_output = None
        self.function = None


def read_cells(liberty_paths):
    cells = {}
    for path in liberty_paths:
        macro = "sg13g2_stdcell" not in path.name
        for group in liberty_cells.library_cells(path):
            cell = Cell(group.args[0])
            for pin in group.find("pin"):
                direction = pin.attr("direction")
                if direction == "input":
                    cell.inputs.append(pin.args[0])
                elif direction in ("output", "inout"):
                    cell.outputs.append(pin.args[0])
            for bus in group.find("bus"):
                direction = bus.attr("direction") or next((pin.attr("direction") for pin in bus.find("pin")), None)
                (cell.inputs if direction == "input" else cell.outputs).append(bus.args[0])
            if macro:
                cell.kind = "macro"
            else:
                classify(cell, group)
            cells[cell.name] = cell
    return cells


def classify(cell, group):
    functions = {pin.args[0]: pin.attr("function") for pin in group.find("pin") if pin.attr("direction") == "output"}
    if group.find("ff"):
        ff = group.find("ff")[0]
        clocked = liberty_cells.expression(ff.attr("clocked_on"))
        cell.clock = clocked.lstrip("!")
        cell.clock_negated = clocked.startswith("!")
        tests = group.find("test_cell")
        cell.kind = "scan_flop" if tests else "flop"
        state, state_n = ff.args
        for pin, function in functions.items():
            if function == state:
                cell.scan_outputs[pin] = 0
            elif function == state_n:
                cell.scan_outputs[pin] = 1
        for test in tests:
            for pin in test.find("pin"):
                kind = pin.attr("signal_type")
                if kind == "test_scan_in":
                    cell.scan_in = pin.args[0]
                elif kind == "test_scan_enable":
                    cell.scan_enable = pin.args[0]
    elif group.find("latch"):
        latch = group.find("latch")[0]
        cell.kind = "latch"
        cell.data = liberty_cells.expression(latch.attr("data_in"))
        enable = liberty_cells.expression(latch.attr("enable"))
        cell.enable = enable.lstrip("!")
        cell.enable_high = not enable.startswith("!")
        state, state_n = latch.args
        for pin, function in functions.items():
            cell.scan_outputs[pin] = 0 if function == state else 1
    elif group.attr("clock_gating_integrated_cell"):
        cell.kind = "clock_gate"
        for pin in group.find("pin"):
            if pin.attr("clock_gate_clock_pin") == "true":
                cell.clock = pin.args[0]
            if pin.attr("clock_gate_out_pin") == "true":
                cell.gated_output = pin.args[0]
    elif len(functions) == 1 and None not in functions.values():
        pin = next(pin for pin in group.find("pin") if pin.args[0] in functions)
        function = liberty_cells.expression(functions[pin.args[0]])
        if not pin.attr("three_state"):
            text = function.replace("1'b0", "0").replace("1'b1", "1").replace("!", "~")
            cell.function = compile(text, cell.name, "eval")
        if len(cell.inputs) == 1 and function == cell.inputs[0]:
            cell.kind = "buffer"
        elif len(cell.inputs) == 1 and function == "!" + cell.inputs[0]:
            cell.kind = "inverter"
        elif not cell.inputs:
            cell.kind = "tie"


def evaluate(cell, values):
    return eval(cell.function, {}, values) & 1


# flat connectivity
class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.keys = {}
        self.parent = []
        self.leaves = []
        self.top = modules[top]
        self.flatten(self.top, "")
        self.index()
        self.held = {}
        self.values = {}
        self.transfers = {}

    def net(self, key):
        if key[1] == "'":
            key = ("", "'" + key[2], None)
        number = self.keys.get(key)
        if number is None:
            number = len(self.parent)
            self.keys[key] = number
            self.parent.append(number)
        return number

    def find(self, number):
        while self.parent[number] != number:
            self.parent[number] = self.parent[self.parent[number]]
            number = self.parent[number]
        return number

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bit_net(self, scope, bit):
        return self.net((scope, bit[0], bit[1]))

    def flatten(self, module, scope):
        for left, right in module.assigns:
            for target, value in zip(left, right):
                self.union(self.bit_net(scope, target), self.bit_net(scope, value))
        for instance in module.instances:
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                child_scope = f"{scope}{instance.name}/"
                for pin, bits in instance.pins.items():
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        raise Failure(f"{scope}{instance.name}: {len(bits)} bits on port {pin} of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        self.union(self.bit_net(child_scope, port_bit), self.bit_net(scope, bit))
                self.flatten(child, child_scope)
                continue
            if instance.cell not in self.cells:
                raise Failure(f"{scope}{instance.name}: no model for cell {instance.cell}")
            pins = {pin: [self.bit_net(scope, bit) for bit in bits] for pin, bits in instance.pins.items()}
            self.leaves.append((scope + instance.name, self.cells[instance.cell], pins, module, instance))

    def index(self):
        self.drivers = {}
        self.sinks = {}
        for number, (name, cell, pins, _module, _instance) in enumerate(self.leaves):
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    root = self.find(net)
                    if pin in cell.outputs:
                        self.drivers[root] = (number, pin)
                    else:
                        self.sinks.setdefault(root, []).append((number, pin))
        self.ports = {}
        for name in self.top.ports:
            for bit in self.top.bits(name):
                root = self.find(self.bit_net("", bit))
                label = name if bit[1] is None else f"{name}[{bit[1]}]"
                self.ports[label] = root
                if self.top.directions[name] == "input":
                    self.drivers[root] = ("port", label)
                else:
                    self.sinks.setdefault(root, []).append(("port", label))
        for value in "01":
            root = self.find(self.net(("", "'" + value, None)))
            self.drivers[root] = ("constant", value)

    def pin_net(self, number, pin):
        nets = self.leaves[number][2].get(pin)
        return self.find(nets[0]) if nets else None

    # values in shift mode, from the held ports and tie cells through combinational cells
    def shift_value(self, net, depth=0):
        if net is None:
            return None
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        driver = self.drivers.get(net)
        value = None
        if driver is None or depth > 64:
            pass
        elif driver[0] == "port":
            value = self.held.get(driver[1])
        elif driver[0] == "constant":
            value = int(driver[1])
        else:
            cell = self.leaves[driver[0]][1]
            if cell.function is not None:
                inputs = {pin: self.shift_value(self.pin_net(driver[0], pin), depth + 1) for pin in cell.inputs}
                value = self.constant_output(cell, inputs)
        self.values[net] = value
        return value

    @staticmethod
    def constant_output(cell, inputs):
        unknown = [pin for pin, value in inputs.items() if value is None]
        if len(unknown) > 4:
            return None
        results = set()
        for guess in itertools.product((0, 1), repeat=len(unknown)):
            values = dict(inputs)
            values.update(zip(unknown, guess))
            results.add(evaluate(cell, values))
        return results.pop() if len(results) == 1 else None

    # A gate whose other inputs are fixed in shift mode passes its input on, as a buffer (0) or
    # an inverter (1). Scan outputs gated by scan_mode pass that way.
    def transfer(self, number, pin):
        key = (number, pin)
        if key in self.transfers:
            return self.transfers[key]
        cell = self.leaves[number][1]
        sides = {other: self.shift_value(self.pin_net(number, other)) for other in cell.inputs if other != pin}
        unknown = [other for other, value in sides.items() if value is None]
        result = None
        if len(unknown) <= 4:
            kinds = set()
            for guess in itertools.product((0, 1), repeat=len(unknown)):
                values = dict(sides)
                values.update(zip(unknown, guess))
                low = evaluate(cell, {**values, pin: 0})
                high = evaluate(cell, {**values, pin: 1})
                kinds.add(None if low == high else low)
            if len(kinds) == 1:
                result = kinds.pop()
        self.transfers[key] = result
        return result


# chain tracing
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.links = []
        self.problems = []
        self.end = None

    @property
    def length(self):
        return len(self.flops)


def clock_root(design, net, cache):
    seen = []
    parity = 0
    while True:
        if net in cache:
            root, rest = cache[net]
            parity ^= rest
            break
        seen.append((net, parity))
        driver = design.drivers.get(net)
        if driver is None:
            root = "undriven"
            break
        kind, pin = driver
        if kind == "port":
            root = pin
            break
        if kind == "constant":
            root = f"constant {pin}"
            break
        name, cell, _pins, _module, _instance = design.leaves[kind]
        if cell.kind in ("buffer", "inverter"):
            parity ^= cell.kind == "inverter"
            net = design.pin_net(kind, cell.inputs[0])
        elif cell.kind == "clock_gate" and pin == cell.gated_output:
            net = design.pin_net(kind, cell.clock)
        else:
            root = f"{name}/{pin}"
            break
        if net is None:
            root = "undriven"
            break
    for seen_net, seen_parity in seen:
        cache[seen_net] = (root, parity ^ seen_parity)
    return root, parity


def scan_sinks(design, net, parity):
    found = []
    stack = [(net, parity)]
    visited = set()
    while stack:
        net, parity = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for number, pin in design.sinks.get(net, []):
            if number == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, parity))
                continue
            cell = design.leaves[number][1]
            if cell.kind in ("buffer", "inverter"):
                output = design.pin_net(number, cell.outputs[0])
                if output is not None:
                    stack.append((output, parity ^ (cell.kind == "inverter")))
            elif cell.kind in ("logic", "tie") and cell.function is not None:
                flip = design.transfer(number, pin)
                output = design.pin_net(number, cell.outputs[0])
                if flip is not None and output is not None:
                    stack.append((output, parity ^ flip))
            elif cell.kind == "scan_flop" and pin == cell.scan_in:
                found.append(("flop", number, parity))
            elif cell.kind == "latch" and pin == cell.data:
                found.append(("latch", number, parity))
    return found


def describe(design, element):
    kind, item = element[0], element[1]
    return item if kind == "port" else design.leaves[item][0]


def trace_chain(design, index, in_port, out_port):
    chain = Chain(index)
    starts = [(design.ports[in_port], 0)]
    previous = in_port
    latches = []
    visited = set()
    while True:
        found = []
        for net, flip in starts:
            if net is not None:
                found += scan_sinks(design, net, flip)
        if not found:
            chain.problems.append(f"breaks after {previous}, which reaches no scan input")
            return chain
        if len(found) > 1:
            names = ", ".join(describe(design, sink) for sink in found[:3])
            chain.problems.append(f"forks after {previous} into {names}")
            return chain
        kind, item, parity = found[0]
        if parity:
            chain.problems.append(f"inverts between {previous} and {describe(design, found[0])}")
        if kind == "port":
            chain.end = item
            if item != out_port:
                chain.problems.append(f"crosses to {item} after {previous}")
            chain.links.append(latches)
            return chain
        if item in visited:
            chain.problems.append(f"loops back to {design.leaves[item][0]}")
            return chain
        visited.add(item)
        cell = design.leaves[item][1]
        if kind == "latch":
            latches.append(item)
        else:
            chain.flops.append(item)
            chain.links.append(latches)
            latches = []
        previous = design.leaves[item][0]
        starts = [(design.pin_net(item, pin), flip) for pin, flip in cell.scan_outputs.items()]


def check_clocks(design, chain, cache):
    domains = []
    for number in chain.flops:
        cell = design.leaves[number][1]
        root, parity = clock_root(design, design.pin_net(number, cell.clock), cache)
        domains.append((root, parity ^ cell.clock_negated))
    for position in range(1, len(domains)):
        if domains[position] == domains[position - 1]:
            continue
        launch_root, launch_edge = domains[position - 1]
        guarded = False
        for latch in chain.links[position]:
            cell = design.leaves[latch][1]
            root, parity = clock_root(design, design.pin_net(latch, cell.enable), cache)
            # the latch must be closed while the launching clock rests after its edge
            open_level = parity ^ int(cell.enable_high)
            if root == launch_root and open_level == launch_edge:
                guarded = True
        if not guarded:
            name = design.leaves[chain.flops[position]][0]
            chain.problems.append(f"mixes clocks {edge_name(domains[position - 1])} and "
                                  f"{edge_name(domains[position])} at {name} without a lockup latch")
            break
    return sorted(set(edge_name(domain) for domain in domains))


def edge_name(domain):
    root, falling = domain
    return f"{root} falling" if falling else root


def trace_design(design, sync_pattern):
    inputs = sorted((port for port in design.ports if port.startswith("scan_in[")),
                    key=lambda port: int(port[8:-1]))
    if not inputs:
        raise Failure(f"{design.top.name} has no scan_in port")
    chains = []
    owner = {}
    cache = {}
    for port in inputs:
        index = int(port[8:-1])
        out_port = f"scan_out[{index}]"
        if out_port not in design.ports:
            raise Failure(f"{design.top.name} has {port} but no {out_port}")
        chain = trace_chain(design, index, port, out_port)
        for number in chain.flops:
            if number in owner:
                chain.problems.append(f"shares {design.leaves[number][0]} with chain {owner[number]}")
                break
            owner[number] = index
        chain.clocks = check_clocks(design, chain, cache) if chain.flops else []
        if chain.flops and fnmatch.fnmatchcase(design.leaves[chain.flops[-1]][0], sync_pattern):
            chain.problems.append(f"ends on the first stage of a synchronizer, {design.leaves[chain.flops[-1]][0]}")
        chains.append(chain)
    loose = [number for number, leaf in enumerate(design.leaves)
             if leaf[1].kind in ("scan_flop", "flop") and number not in owner]
    return chains, loose


# simulation
def bench_text(level, design, chains, cycles, stimulus_path, response_path):
    settings = LEVELS[level]
    module = design.top
    width = len(chains)
    lines = ["module scan_bench;", f"  logic shift_clock = 1'b0;", f"  logic [{width - 1}:0] stimulus [{cycles}];",
             f"  logic [{width - 1}:0] chain_in = '0;", f"  wire [{width - 1}:0] chain_out;", "  integer response;"]
    random_inputs = []
    connections = []
    for name in module.ports:
        bits = module.bits(name)
        direction = module.directions[name]
        if name == "scan_in":
            connections.append(f".{name}(chain_in)")
        elif name == "scan_out":
            connections.append(f".{name}(chain_out)")
        elif name in settings["clocks"]:
            connections.append(f".{name}(shift_clock)")
        elif name in settings["high"]:
            connections.append(f".{name}(1'b1)")
        elif name in settings["low"]:
            connections.append(f".{name}(1'b0)")
        elif direction == "input":
            lines.append(f"  logic [{len(bits) - 1}:0] input_{name} = '0;")
            random_inputs.append((name, len(bits)))
            connections.append(f".{name}(input_{name})")
        else:
            connections.append(f".{name}()")
    missing = [name for group in ("clocks", "high", "low") for name in settings[group] if name not in module.ports]
    if missing or "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise Failure(f"{module.name} lacks the shift-mode ports {', '.join(missing or ['scan_in/scan_out'])}")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemh(\"{stimulus_path}\", stimulus);")
    lines.append(f"    response = $fopen(\"{response_path}\", \"w\");")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      chain_in = stimulus[cycle];")
    for name, size in random_inputs:
        words = (size + 31) // 32
        lines.append(f"      input_{name} = {size}'({{{', '.join(['$urandom'] * words)}}});")
    lines.append(f"      #{PERIOD // 2 - 1};")
    lines.append("      $fwrite(response, \"%b\\n\", chain_out);")
    lines.append("      #1 shift_clock = 1'b1;")
    lines.append(f"      #{PERIOD // 2} shift_clock = 1'b0;")
    lines.append("    end")
    lines.append("    $fclose(response);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def patterns(chains, longest, seed):
    walk = longest + 32
    noise = longest + 64
    cycles = walk + noise + longest + 8
    sequences = []
    for chain in chains:
        generator = random.Random(seed * 1000 + chain.index)
        sequence = [0] * cycles
        sequence[1 + chain.index] = 1
        for cycle in range(walk, walk + noise):
            sequence[cycle] = generator.getrandbits(1)
        sequences.append(sequence)
    return sequences, cycles, walk + noise


def simulate(level, design, chains, netlists, work, simulator, threads, seed):
    longest = max(chain.length for chain in chains)
    sequences, cycles, active = patterns(chains, longest, seed)
    stimulus_path = work / "stimulus.hex"
    response_path = work / "response.txt"
    digits = (len(chains) + 3) // 4
    with stimulus_path.open("w") as handle:
        for cycle in range(cycles):
            word = sum(sequences[position][cycle] << chain.index for position, chain in enumerate(chains))
            handle.write(f"{word:0{digits}x}\n")
    bench = work / "scan_bench.sv"
    bench.write_text(bench_text(level, design, chains, cycles, stimulus_path, response_path))

    macros = sorted(SRAM_LIBERTY.glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))
    used = {leaf[1].name for leaf in design.leaves if leaf[1].kind == "macro"}
    stubs = work / "macro_stubs.v"
    stubs.write_text(liberty_cells.macro_stubs([path for path in macros if path.name.split("_typ")[0] in used]))

    files = work / "files.f"
    files.write_text("\n".join(str(item) for item in [bench, CELL_MODELS, stubs] + list(netlists)) + "\n")
    log = work / "simulation.log"
    response_path.unlink(missing_ok=True)
    command = [simulator, str(files), "scan_bench", str(seed), str(threads)]
    started = time.time()
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        raise Failure(f"cannot run {simulator}: {error.strerror}")
    seconds = time.time() - started
    if result.returncode:
        tail = log.read_text().splitlines()[-15:]
        raise Failure(f"the simulation ended with status {result.returncode}:\n" + "\n".join(tail))
    lines = response_path.read_text().split() if response_path.exists() else []
    width = len(chains)
    if len(lines) != cycles or not all(re.fullmatch(rf"[01xXzZ]{{{width}}}", line) for line in lines):
        raise Failure(f"the bench wrote {len(lines)} readable cycles of {cycles}")
    # an unknown or floating bit is None and matches no expected value
    outputs = {chain.index: [int(line[width - 1 - chain.index]) if line[width - 1 - chain.index] in "01" else None
                             for line in lines] for chain in chains}
    inputs = {chain.index: sequences[position] for position, chain in enumerate(chains)}
    for chain in chains:
        if chain.end == f"scan_out[{chain.index}]":
            compare(chain, outputs[chain.index], inputs, active)
    return seconds, cycles


def compare(chain, output, inputs, active):
    expected = inputs[chain.index]
    length = chain.length
    for cycle in range(length, active + length):
        if output[cycle] != expected[cycle - length]:
            cause = "it is unknown there" if output[cycle] is None else diagnose(chain, output, inputs, active)
            chain.problems.append(f"scan_out[{chain.index}] differs from scan_in[{chain.index}] delayed by "
                                  f"{length} at cycle {cycle}; {cause}")
            return


def diagnose(chain, output, inputs, active):
    longest = len(output) - active
    for delay in range(0, min(longest + 32, len(output))):
        for source, sequence in inputs.items():
            for flip in (0, 1):
                window = range(max(delay, active // 2), min(active + delay, len(output)))
                if window and all(output[cycle] == sequence[cycle - delay] ^ flip for cycle in window):
                    what = f"scan_in[{source}]" + (" inverted" if flip else "")
                    return f"it carries {what} delayed by {delay}"
    return "it matches no scan input at any delay"


# cases
def read_case(path):
    level = None
    expected = []
    edits = []
    netlist = Path(path).suffix == ".v"
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        comment = re.match(r"(?://|#)\s*(level|breaks):\s*(.*)", line)
        if comment and comment.group(1) == "level":
            level = comment.group(2).strip()
        elif comment:
            expected.append(comment.group(2).strip())
        elif line and not line.startswith("#") and not netlist:
            edits.append(line.split())
    if level not in LEVELS or not expected or not (edits or netlist):
        raise Failure(f"{path}: a case needs a level, what it breaks, and edits unless it is a netlist")
    return level, expected, edits


def apply_edits(design, chains, edits, texts):
    by_index = {chain.index: chain for chain in chains}
    changes = {}
    additions = {}

    def flop(chain_text, position_text):
        chain = by_index.get(int(chain_text))
        position = int(position_text)
        if chain is None or position >= chain.length:
            raise Failure(f"the case names flop {position_text} of chain {chain_text}, which does not exist")
        return design.leaves[chain.flops[position]]

    def span_text(leaf, pin):
        start, end = leaf[4].spans[pin]
        return texts[leaf[3].source][start:end]

    def change(leaf, pin, value):
        changes.setdefault(leaf[3].source, []).append((leaf[4].spans[pin], value))

    for number, edit in enumerate(edits):
        verb, args = edit[0], edit[1:]
        if verb == "swap" and len(args) == 4:
            first, second = flop(*args[:2]), flop(*args[2:])
            if first[3] is not second[3]:
                raise Failure("a swap must stay inside one module")
            pin_first, pin_second = first[1].scan_in, second[1].scan_in
            text_first, text_second = span_text(first, pin_first), span_text(second, pin_second)
            change(first, pin_first, text_second)
            change(second, pin_second, text_first)
        elif verb == "open" and len(args) == 2:
            leaf = flop(*args)
            change(leaf, leaf[1].scan_in, "1'b0")
        elif verb == "hold" and len(args) == 2:
            leaf = flop(*args)
            # A held enable is a fault only where the functional data differs from the scan data:
            # a flop whose D takes the net of its scan input shifts the same either way.
            scan_net = span_text(leaf, leaf[1].scan_in).strip()
            others = [pin for pin in leaf[1].inputs if pin in leaf[4].spans
                      and pin not in (leaf[1].clock, leaf[1].scan_in, leaf[1].scan_enable)]
            same = [pin for pin in others if span_text(leaf, pin).strip() == scan_net]
            if same:
                raise Failure(f"the case holds the scan enable of flop {args[1]} of chain {args[0]}, whose "
                              f"{same[0]} takes the net of its scan input, so no shift can see it: name another flop")
            change(leaf, leaf[1].scan_enable, "1'b0")
        elif verb == "invert" and len(args) == 2:
            leaf = flop(*args)
            wire = f"scan_case_{number}"
            change(leaf, leaf[1].scan_in, wire)
            additions.setdefault(leaf[3].source, []).append((leaf[3].start, f"\n wire {wire};"))
            additions.setdefault(leaf[3].source, []).append(
                (leaf[3].end, f" sg13g2_inv_1 {wire}_inv (.A({span_text(leaf, leaf[1].scan_in)}), .Y({wire}));\n"))
        elif verb == "clock" and len(args) == 2:
            chain = by_index.get(int(args[0]))
            leaf = flop(*args)
            cache = {}
            own = clock_root(design, design.pin_net(chain.flops[int(args[1])], leaf[1].clock), cache)[0]
            other = next((design.leaves[item] for each in chains for item in each.flops
                          if design.leaves[item][3] is leaf[3]
                          and clock_root(design, design.pin_net(item, design.leaves[item][1].clock), cache)[0] != own),
                         None)
            if other is None:
                raise Failure(f"no register of {leaf[3].name} has a clock other than {own}")
            change(leaf, leaf[1].clock, span_text(other, other[1].clock))
        else:
            raise Failure(f"unknown edit '{' '.join(edit)}'")

    edited = {}
    for source, text in texts.items():
        pieces = sorted(changes.get(source, []) + [((at, at), value) for at, value in additions.get(source, [])],
                        key=lambda item: item[0][0], reverse=True)
        for (start, end), value in pieces:
            text = text[:start] + value + text[end:]
        edited[source] = text
    return edited


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(level, texts, cells):
    modules = {}
    for source, text in texts.items():
        modules.update(read_netlist(source, text))
    top = LEVELS[level]["module"]
    if top not in modules:
        raise Failure(f"no netlist defines {top}")
    design = Design(modules, cells, top)
    settings = LEVELS[level]
    design.held = {**{port: 1 for port in settings["high"]}, **{port: 0 for port in settings["low"]}}
    return design


def run(args):
    level = args.level
    edits = []
    if args.case:
        case_level, _expected, edits = read_case(args.case)
        if case_level != level:
            raise Failure(f"{args.case} is a case of level {case_level}")
        if Path(args.case).suffix == ".v" and Path(args.case).resolve() not in [Path(n).resolve() for n in args.netlists]:
            raise Failure(f"the netlist case {args.case} must be one of the netlists")
    if not args.simulator:
        raise Failure("no simulator given, by --simulator or SCAN_SIM")
    work = Path(args.build) / level
    work.mkdir(parents=True, exist_ok=True)

    fresh = liberty_cells.cell_models(CELL_LIBERTY)
    if not CELL_MODELS.exists() or CELL_MODELS.read_text() != fresh:
        raise Failure(f"{CELL_MODELS.relative_to(ROOT)} does not match {CELL_LIBERTY.name}; "
                      f"regenerate it with scripts/liberty_cells.py")
    cells = read_cells([CELL_LIBERTY] + sorted(SRAM_LIBERTY.glob("RM_IHPSG13_*_typ_1p20V_25C.lib")))
    config = read_config(ROOT / "flow" / "config.mk")
    sync_pattern = config.get("SYNC_FIRST_STAGE")
    if not sync_pattern:
        raise Failure("flow/config.mk gives no SYNC_FIRST_STAGE")
    excluded = config.get("SCAN_EXCLUDE", "").split()

    started = time.time()
    texts = {}
    for path in args.netlists:
        try:
            texts[str(path)] = Path(path).read_text()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
    design = load(level, texts, cells)
    chains, loose = trace_design(design, sync_pattern)
    netlists = [Path(path).resolve() for path in args.netlists]
    if edits:
        texts = apply_edits(design, chains, edits, texts)
        netlists = []
        for number, (source, text) in enumerate(texts.items()):
            path = work / f"case_{number}_{Path(source).name}"
            path.write_text(text)
            netlists.append(path)
        design = load(level, texts, cells)
        chains, loose = trace_design(design, sync_pattern)
    traced = time.time() - started

    report(f"scan shift {level}: {len(design.leaves)} cells, {len(chains)} chains, "
           f"{sum(chain.length for chain in chains)} flops on them, traced in {traced:.1f} s")
    for chain in chains:
        first = design.leaves[chain.flops[0]][0] if chain.flops else "none"
        last = design.leaves[chain.flops[-1]][0] if chain.flops else "none"
        report(f"  chain {chain.index}: clock {', '.join(chain.clocks) or 'none'}, first {first}, last {last}")
    if any(chain.end == f"scan_out[{chain.index}]" for chain in chains):
        seconds, cycles = simulate(level, design, chains, netlists, work, args.simulator, args.threads, args.seed)
        report(f"  shifted {cycles} cycles of scan_clk, build and run {seconds:.1f} s")

    failed = False
    for chain in chains:
        verdict = "PASS" if not chain.problems else "FAIL: " + "; ".join(chain.problems)
        failed |= bool(chain.problems)
        report(f"chain {level} {chain.index}: {chain.length} flops, {verdict}")
    kept = [number for number in loose
            if any(fnmatch.fnmatchcase(design.leaves[number][0], pattern) for pattern in excluded)]
    loose = [number for number in loose if number not in kept]
    if kept:
        names = ", ".join(design.leaves[number][0] for number in kept)
        report(f"  kept out of the chains by the flow's SCAN_EXCLUDE: {names}")
    if loose:
        names = ", ".join(design.leaves[number][0] for number in loose[:3])
        report(f"FAIL: {len(loose)} registers are on no chain, among them {names}")
        failed = True
    lengths = [chain.length for chain in chains if chain.flops]
    if lengths:
        report(f"  chain lengths {min(lengths)} to {max(lengths)}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS), help="level of the netlist")
    parser.add_argument("netlists", nargs="+", help="stitched netlists; the top needs the partition's too")
    parser.add_argument("--build", default="build/scan", help="work folder")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM"),
                        help="command that compiles and runs a file list as SIMULATOR FILES.f TOP SEED THREADS "
                        "(default $SCAN_SIM, which make sets)")
    parser.add_argument("--threads", type=int, default=2, help="simulator threads")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns and of the other inputs")
    parser.add_argument("--case", help="a case from tests/cases/scan_*, edits or a netlist; the run must then "
                        "fail as the case names")
    args = parser.parse_args()
    try:
        failed = run(args)
    except Failure as error:
        failed = True
        report(f"FAIL: {error}")
    if not args.case:
        report(f"scan shift {args.level}: {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0

    # a case must fail, and fail for the reason that it names
    case = Path(args.case).name
    _level, expected, _edits = read_case(args.case)
    failures = [line for line in LINES if "FAIL" in line]
    missing = [text for text in expected if not any(text in line for line in failures)]
    if not failed or missing:
        report(f"case {case}: not failed as it should, {', '.join(missing or expected)} not reported")
        return 1
    report(f"case {case}: fails as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
