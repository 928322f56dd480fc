#!/usr/bin/env python3
"""Find the logic that a new synthesis adds to a placed netlist, and write it as an ECO patch.

Registers, macros and ports pair by name. Every net of both netlists is simulated on the same
random values of those, and a net of the new netlist that has the value of a placed net is taken
from the layout. Gates are copied only where no placed net carries their function. A pair of tie
cells named u_high and u_low whose loads moved from one to the other is a tie move, applied to the
placed netlist before the comparison.
"""

import argparse
import hashlib
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_cells import expression, parse_liberty  # noqa: E402

PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
# a match on values alone needs this many of each value, else it is proved over the support
BALANCE = 24
SUPPORT_LIMIT = 18
MAX_FANOUT = 8


# cell library
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.storage = False


def read_library(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(Path(path).read_text())
        for library in root.find("library"):
            for group in library.find("cell"):
                cell = Cell(group.args[0])
                cell.storage = bool(group.find("ff") or group.find("latch") or group.find("statetable")
                                    or group.attr("clock_gating_integrated_cell"))
                for pin in group.find("pin") + group.find("bus"):
                    direction = pin.attr("direction")
                    cell.direction[pin.args[0]] = direction
                    if direction == "output" and pin.attr("function") and not cell.storage:
                        text = expression(pin.attr("function"))
                        text = text.replace("1'b0", "0").replace("1'b1", "MASK").replace("!", "~")
                        cell.functions[pin.args[0]] = compile(text, cell.name, "eval")
                    if pin.kind == "bus":
                        for inner in pin.find("pin"):
                            cell.direction[inner.args[0]] = direction
                cells[cell.name] = cell
    return cells


# netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.ranges = {}
        self.insts = {}
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        items = TOKEN.findall(text)
        index = 0
        while index < len(items):
            word = items[index]
            if word in ("module", "endmodule"):
                while index < len(items) and items[index] != ";" and word == "module":
                    index += 1
                index += 1
                continue
            end = items.index(";", index)
            statement = items[index:end]
            index = end + 1
            if word in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif word == "assign":
                raise ValueError("assign statements are not read: " + " ".join(statement))
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = net_name(token)
            if width:
                self.ranges[name] = width
            if kind != "wire":
                bits = self.expand(name) if width else [name]
                for bit in bits:
                    self.ports[bit] = kind

    def expand(self, name):
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def operand(self, tokens):
        """Bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                for bit in reversed(range(int(size))):
                    bits.append(f"const{(number >> bit) & 1}")
                position += 1
                continue
            name = net_name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[" and not token.startswith("\\"):
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            elif name in self.ranges and not token.startswith("\\"):
                bits.extend(self.expand(name))
                position += 1
            else:
                bits.append(name)
                position += 1
        return bits

    def instance(self, statement):
        cell = statement[0]
        name = net_name(statement[1])
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                cursor = start
                while True:
                    if statement[cursor] == "(":
                        depth += 1
                    elif statement[cursor] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    cursor += 1
                bits = self.operand(statement[start:cursor])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                position = cursor + 1
            else:
                position += 1
        self.insts[name] = (cell, pins)


TIE_PAIR = re.compile(r"(.+)\.u_(high|low)$")


def tie_moves(placed, new):
    """Pairs of tie cells whose loads hang on the other cell in the new netlist."""
    def driving(netlist):
        loads = {}
        for inst, (cell, pins) in netlist.insts.items():
            for pin, net in pins.items():
                loads.setdefault(net, 0)
                loads[net] += 1
        found = {}
        for inst, (cell, pins) in netlist.insts.items():
            match = TIE_PAIR.fullmatch(inst)
            if match and cell in ("sg13g2_tiehi", "sg13g2_tielo"):
                net = next(iter(pins.values()), None)
                if net is not None and loads.get(net, 0) > 1:
                    found[match.group(1)] = match.group(2)
        return found

    placed_side = driving(placed)
    new_side = driving(new)
    moves = []
    for prefix, side in sorted(placed_side.items()):
        if new_side.get(prefix, side) != side:
            moves.append({"from": f"{prefix}.u_{side}", "to": f"{prefix}.u_{new_side[prefix]}"})
    return moves


def apply_tie_move(netlist, move):
    old_cell, old_pins = netlist.insts[move["from"]]
    new_cell, new_pins = netlist.insts[move["to"]]
    old_net = next(iter(old_pins.values()))
    new_net = next(iter(new_pins.values()))
    for inst, (cell, pins) in netlist.insts.items():
        if inst == move["from"]:
            continue
        for pin, net in list(pins.items()):
            if net == old_net:
                pins[pin] = new_net


def base_pin(pin):
    return pin.split("[")[0]


def register_name(inst):
    return inst.split("$")[0]


def seeded(key, constants):
    if key in constants:
        return MASK if constants[key] else 0
    digest = hashlib.sha256(key.encode()).digest()
    return random.Random(digest).getrandbits(PATTERNS)


class Design:
    """Drivers, loads and simulated values of one netlist."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.sources = {}
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.sources[port] = "port:" + port
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for inst, (cell_name, pins) in netlist.insts.items():
            if not pins:
                continue
            cell = cells.get(cell_name)
            if cell is None:
                raise ValueError(f"{inst}: no Liberty for {cell_name}")
            for pin, net in pins.items():
                direction = cell.direction.get(pin, cell.direction.get(base_pin(pin)))
                if direction is None:
                    raise ValueError(f"{inst}: {cell_name} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (inst, pin)
                    if cell.storage or pin not in cell.functions:
                        self.sources[net] = "state:" + register_name(inst) + "/" + base_pin(pin) + pin[len(base_pin(pin)):]
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.constants = constants
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in ("const0", "const1"):
                self.values[top] = MASK if top == "const1" else 0
                stack.pop()
                continue
            if top in self.sources:
                key = self.sources[top]
                self.values[top] = seeded(key, self.constants)
                stack.pop()
                continue
            if top not in self.driver:
                raise ValueError(f"net {top} has no driver")
            inst, pin = self.driver[top]
            cell_name, pins = self.netlist.insts[inst]
            cell = self.cells[cell_name]
            inputs = [p for p, d in cell.direction.items() if d == "input" and p in pins]
            missing = [pins[p] for p in inputs if pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[pins[p]] for p in inputs}
            scope["MASK"] = MASK
            self.values[top] = eval(cell.functions[pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def cone_inputs(self, net, limit):
        """Sources in the fan-in of a net, or None past the limit."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if top in ("const0", "const1"):
                continue
            if top in self.sources:
                found.add(self.sources[top])
                if len(found) > limit:
                    return None
                continue
            inst, pin = self.driver[top]
            cell_name, pins = self.netlist.insts[inst]
            cell = self.cells[cell_name]
            stack.extend(pins[p] for p, d in cell.direction.items() if d == "input" and p in pins)
        return found

    def evaluate_over(self, net, assignment):
        memo = {}

        def walk(top):
            if top in memo:
                return memo[top]
            if top in ("const0", "const1"):
                result = ALL if top == "const1" else 0
            elif top in self.sources:
                result = assignment.get(self.sources[top], 0)
            else:
                inst, pin = self.driver[top]
                cell_name, pins = self.netlist.insts[inst]
                cell = self.cells[cell_name]
                scope = {p: walk(pins[p]) for p, d in cell.direction.items() if d == "input" and p in pins}
                scope["MASK"] = ALL
                result = eval(cell.functions[pin], {}, scope) & ALL
            memo[top] = result
            return result

        ALL = (1 << (1 << len(assignment))) - 1 if assignment else 1
        return walk(net)


def exhaustive(variables):
    count = len(variables)
    size = 1 << count
    assignment = {}
    for position, variable in enumerate(sorted(variables)):
        block = 1 << position
        pattern = 0
        for start in range(0, size, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        assignment[variable] = pattern
    return assignment


def tcl_value(value):
    """A Tcl word for a JSON value: dicts and lists as braced lists, names braced as they are."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(k)} {tcl_value(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return "{" + str(value) + "}"


def balanced(value):
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) >= BALANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or 1, held in both")
    parser.add_argument("--scan-master", action="append", default=[], help="FLOP=SCANFLOP")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the patch again as a Tcl dict, for the layout's scripts")
    parser.add_argument("--mux-repair", action="store_true",
                        help="keep a changed register's old next state behind a mux where that is smaller")
    args = parser.parse_args()

    cells = read_library(args.liberty)
    constants = {}
    for entry in args.constant:
        port, level = entry.split("=")
        constants["port:" + port] = int(level)
    scan_master = dict(entry.split("=") for entry in args.scan_master)

    placed_netlist = Netlist(args.placed)
    new_netlist = Netlist(args.new)
    moves = tie_moves(placed_netlist, new_netlist)
    for move in moves:
        apply_tie_move(placed_netlist, move)
    placed = Design(placed_netlist, cells, constants)
    new = Design(new_netlist, cells, constants)

    # placed nets by value, drivers' outputs only
    by_value = {}
    for net in list(placed.driver) + list(placed.sources):
        if net in placed.netlist.ports and net not in placed.sources:
            continue
        by_value.setdefault(placed.value(net), []).append(net)
    source_net = {key: net for net, key in placed.sources.items()}

    # registers of the new netlist, paired with the placed ones by name
    placed_registers = {}
    for inst, (cell_name, pins) in placed.netlist.insts.items():
        if cells[cell_name].storage and {"CLK", "D", "Q"} <= set(pins):
            placed_registers[register_name(inst)] = inst
    new_registers = {}
    for inst, (cell_name, pins) in new.netlist.insts.items():
        if cells[cell_name].storage and {"CLK", "D", "Q"} <= set(pins):
            new_registers[register_name(inst)] = inst

    added_registers = sorted(name for name in new_registers if name not in placed_registers)

    # Nets that read a new register are new logic, however rarely their value differs: an address
    # decode can hide a changed read path from any number of random patterns.
    dependent = set()
    frontier = [new.netlist.insts[new_registers[name]][1]["Q"] for name in added_registers]
    while frontier:
        net = frontier.pop()
        if net in dependent:
            continue
        dependent.add(net)
        for inst, pin in new.loads.get(net, []):
            if inst == "port":
                continue
            cell_name, pins = new.netlist.insts[inst]
            cell = cells[cell_name]
            if cell.storage:
                continue
            frontier.extend(pins[p] for p, d in cell.direction.items() if d == "output" and p in pins)

    changed = []
    for name, inst in sorted(new_registers.items()):
        if name not in placed_registers:
            continue
        new_pins = new.netlist.insts[inst][1]
        old_pins = placed.netlist.insts[placed_registers[name]][1]
        if new_pins["D"] in dependent or new.value(new_pins["D"]) != placed.value(old_pins["D"]):
            changed.append(name)
    # lockup latches and spare flops come with the layout, not with synthesis
    removed = sorted(name for name in placed_registers if name not in new_registers
                     and not name.startswith(("scan_lockup", "spare_")))

    report = {"added_registers": added_registers, "changed_registers": changed,
              "registers_without_pair": removed, "tie_moves": moves}
    print(json.dumps(report, indent=2))
    if removed:
        print("placed registers that the new netlist lacks; the patch would leave them dangling")
        sys.exit(1)

    # copy what the placed netlist lacks, from the changed registers' inputs back
    mapping = {}
    patch_cells = []
    patch_nets = []
    proved = []

    def fanout(net):
        return len(placed.loads.get(net, []))

    def find_placed(net):
        if net in dependent:
            return None
        key = new.sources.get(net)
        if key is not None:
            if key in source_net:
                return source_net[key]
            return None
        value = new.value(net)
        candidates = by_value.get(value, [])
        if not candidates:
            return None
        candidates = sorted(candidates, key=lambda c: (fanout(c) >= MAX_FANOUT, c.startswith("net"), c))
        if balanced(value):
            return candidates[0]
        support = new.cone_inputs(net, SUPPORT_LIMIT)
        if support is None:
            return None
        for candidate in candidates:
            if placed.cone_inputs(candidate, SUPPORT_LIMIT) != support:
                continue
            assignment = exhaustive(support)
            if new.evaluate_over(net, assignment) == placed.evaluate_over(candidate, assignment):
                proved.append([net, candidate, len(support)])
                return candidate
        return None

    def map_net(net):
        if net in mapping:
            return mapping[net]
        if net in ("const0", "const1"):
            return net
        found = find_placed(net)
        if found is not None:
            mapping[net] = found
            return found
        inst, pin = new.driver[net]
        cell_name, pins = new.netlist.insts[inst]
        name = "eco_net_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
        mapping[net] = name
        patch_nets.append(name)
        if register_name(inst) in new_registers and cells[cell_name].storage:
            return name
        connections = {}
        for cell_pin, cell_net in sorted(pins.items()):
            if cells[cell_name].direction[cell_pin] == "output":
                connections[cell_pin] = mapping.get(cell_net, name if cell_net == net else None)
            else:
                connections[cell_pin] = map_net(cell_net)
        patch_cells.append({"name": "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", inst).strip("_"),
                            "master": cell_name, "pins": connections, "kind": "logic"})
        return name

    # new registers first, so that their outputs have names
    for name in added_registers:
        inst = new_registers[name]
        cell_name, pins = new.netlist.insts[inst]
        q_net = pins["Q"]
        mapping[q_net] = "eco_net_" + re.sub(r"[^A-Za-z0-9_]", "_", q_net).strip("_")
        patch_nets.append(mapping[q_net])

    registers = []
    for name in added_registers:
        inst = new_registers[name]
        cell_name, pins = new.netlist.insts[inst]
        connections = {"Q": mapping[pins["Q"]], "D": map_net(pins["D"])}
        if "RESET_B" in pins:
            connections["RESET_B"] = map_net(pins["RESET_B"])
        # the clock joins a leaf of a placed register on the same clock, chosen by the layout
        siblings = [register_name(other) for other, (other_cell, other_pins) in new.netlist.insts.items()
                    if cells[other_cell].storage and other_pins.get("CLK") == pins["CLK"]
                    and register_name(other) in placed_registers]
        registers.append({"name": inst, "register": name, "master": scan_master.get(cell_name, cell_name),
                          "pins": connections, "kind": "register",
                          "clock_siblings": sorted(placed_registers[s] for s in siblings)})

    # Gates that copying a net's cone would add, nets of the layout and shared gates counted once.
    def copy_cost(net, seen):
        if net in seen or net in mapping or net in ("const0", "const1") or find_placed(net) is not None:
            return 0
        seen.add(net)
        inst, pin = new.driver[net]
        cell_name, pins = new.netlist.insts[inst]
        if cells[cell_name].storage:
            return 0
        return 1 + sum(copy_cost(pins[p], seen) for p, d in cells[cell_name].direction.items()
                       if d == "input" and p in pins)

    def cone_nets(net, limit=2000):
        found = []
        stack = [net]
        while stack and len(found) < limit:
            top = stack.pop()
            if top in found or top in ("const0", "const1") or top in new.sources:
                continue
            found.append(top)
            inst, pin = new.driver[top]
            cell_name, pins = new.netlist.insts[inst]
            stack.extend(pins[p] for p, d in cells[cell_name].direction.items() if d == "input" and p in pins)
        return found

    # A changed register can keep its old next state behind a mux: new = select ? value : old, where
    # the select covers every pattern on which the two differ and the value equals the new next
    # state wherever the select is on. Both are taken from the new cone where that copies fewer
    # gates than the whole cone.
    def mux_repair(name):
        new_d = new.netlist.insts[new_registers[name]][1]["D"]
        old_d = placed.netlist.insts[placed_registers[name]][1]["D"]
        new_value = new.value(new_d)
        diff = new_value ^ placed.value(old_d)
        whole = copy_cost(new_d, set())
        nets = cone_nets(new_d)
        best = None
        for select in nets:
            select_value = new.value(select)
            for polarity, on in ((1, select_value), (0, ~select_value & MASK)):
                if diff & ~on & MASK or on == MASK:
                    continue
                for value_net in nets:
                    if value_net == new_d or (new.value(value_net) ^ new_value) & on:
                        continue
                    seen = set()
                    cost = copy_cost(select, seen) + copy_cost(value_net, seen) + 1
                    if best is None or cost < best[0]:
                        best = (cost, select, polarity, value_net)
        if best is None or best[0] >= whole:
            return None
        cost, select, polarity, value_net = best
        select_net = map_net(select)
        value_name = map_net(value_net)
        output = "eco_net_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_") + "_next"
        patch_nets.append(output)
        pins = {"S": select_net, "A1": value_name if polarity else old_d, "A0": old_d if polarity else value_name,
                "X": output}
        patch_cells.append({"name": "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_") + "_next",
                            "master": "sg13g2_mux2_1", "pins": pins, "kind": "logic"})
        report.setdefault("mux_repairs", []).append(
            {"register": name, "select": select, "polarity": polarity, "value": value_net, "gates": cost,
             "gates_of_whole_cone": whole})
        return output

    rewired = []
    for name in changed:
        inst = new_registers[name]
        pins = new.netlist.insts[inst][1]
        net = mux_repair(name) if args.mux_repair else None
        rewired.append({"inst": placed_registers[name], "pin": "D", "net": net or map_net(pins["D"])})

    # loads that the new nets gain on placed nets
    touched = sorted({net for cell in patch_cells + registers for net in cell["pins"].values()
                      if net and not net.startswith("eco_net_") and net not in ("const0", "const1")}
                     | {entry["net"] for entry in rewired if not entry["net"].startswith("eco_net_")})
    # copies of a placed net that carry its value, buffered or not, for the layout to choose from
    equivalents = {}
    for net in touched:
        value = placed.value(net)
        copies = by_value.get(value, [net]) if balanced(value) else [net]
        equivalents[net] = sorted(set(copies) | {net})
    report.update({"equivalents": equivalents})
    report.update({"cells": patch_cells + registers, "nets": patch_nets, "rewired": rewired,
                   "placed_nets_used": touched, "proved_by_support": proved})
    Path(args.out).write_text(json.dumps(report, indent=1) + "\n")
    if args.tcl:
        Path(args.tcl).write_text(tcl_value(report)[1:-1] + "\n")
    print(f"patch: {len(patch_cells)} gates, {len(registers)} registers, {len(rewired)} rewired pins, "
          f"{len(patch_nets)} new nets, {len(touched)} placed nets gain loads, {len(moves)} tie moves")


if __name__ == "__main__":
    main()
