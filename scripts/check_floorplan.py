#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan, scan and spare-cell rules of the specification."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter
from pathlib import Path

import numpy

ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
NORTH_PORTS = ["clk_bf", "rst_n", "pclk", "presetn", "psel", "penable", "pwrite", "paddr*", "pwdata*",
               "prdata*", "pready", "pslverr"]
EAST_PORTS = ["beam_data*", "beam_index*", "beam_valid", "beam_clk", "scan_clk", "scan_en", "scan_mode", "scan_in*",
              "scan_out*"]
NOTCH_PORTS = ["cnv_data*", "cnv_valid", "cnv_clk"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# spare group mix: type, master, count
SPARE_MIX = {"sdfrbpq": ("sg13g2_sdfrbpq_1", 2), "nand2": ("sg13g2_nand2_2", 2), "nor2": ("sg13g2_nor2_2", 2),
             "inv": ("sg13g2_inv_2", 1), "buf": ("sg13g2_buf_2", 1), "mux2": ("sg13g2_mux2_1", 1),
             "xor2": ("sg13g2_xor2_1", 1), "a21oi": ("sg13g2_a21oi_1", 1), "o21ai": ("sg13g2_o21ai_1", 1),
             "tielo": ("sg13g2_tielo", 2), "tiehi": ("sg13g2_tiehi", 2)}
# tie value of every tied input of a spare cell
SPARE_TIES = {"sdfrbpq": {"D": "lo", "RESET_B": "hi"}, "nand2": {"A": "lo", "B": "lo"}, "nor2": {"A": "hi", "B": "hi"},
              "inv": {"A": "lo"}, "buf": {"A": "lo"}, "mux2": {"A0": "lo", "A1": "lo", "S": "lo"},
              "xor2": {"A": "lo", "B": "lo"}, "a21oi": {"A1": "lo", "A2": "lo", "B1": "hi"},
              "o21ai": {"A1": "hi", "A2": "hi", "B1": "hi"}}
TIE_OUTPUTS = {"sg13g2_tielo": ("L_LO", "lo"), "sg13g2_tiehi": ("L_HI", "hi")}
TIE_LOADS = 8
PORT_TIE_DISTANCE = 20.0
NEAREST_REGISTERS = 8
TREE_SHARE = 2
REVISION_BITS = 8
USED_SPARES_SHOWN = 3


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, rule, passed, detail):
        print(f"{'ok  ' if passed else 'FAIL'} {rule}: {detail}")
        if not passed:
            self.failed += 1

    def state(self, rule, detail):
        print(f"note {rule}: {detail}")


def read_revision(path):
    """REVISION localparam of regs.sv, from the file or the RTL folder that holds it."""
    path = Path(path)
    if path.is_dir():
        path = path / "regs.sv"
    if not path.is_file():
        sys.exit(f"no regs.sv at {path}, so the revision is unknown")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(r"\blocalparam\b[^;=]*\bREVISION\s*=\s*(?:(\d+)?'([hHdDbBoO]))?([0-9a-fA-F_]+)\s*;", text)
    if not match:
        sys.exit(f"{path} sets no REVISION localparam")
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[(match.group(2) or "d").lower()]
    shown = os.path.relpath(path)
    return int(match.group(3).replace("_", ""), base), shown if not shown.startswith("..") else str(path)


def read_ties(text):
    """Tied inputs of a used spare, '-' or a comma list of PIN=0 and PIN=1, as {pin: 'lo' or 'hi'}."""
    ties = {}
    for item in ([] if text.strip() == "-" else text.split(",")):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*([01])\s*", item)
        if not match or match.group(1) in ties:
            return None
        ties[match.group(1)] = "hi" if match.group(2) == "1" else "lo"
    return ties


def read_used_spares(path):
    """Entries of the ECO's list of used spares, in order, and the faults of its format."""
    entries, faults = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields[:3]):
            faults.append(f"line {number} of {path} has {len(fields)} tab-separated fields, not cell, type, "
                          "tied inputs and use")
            continue
        cell, kind, tied = (field.strip() for field in fields[:3])
        ties = read_ties(tied)
        if ties is None:
            faults.append(f"line {number} of {path} gives the tied inputs '{tied}', not '-' or PIN=0 and PIN=1 "
                          "once each")
            continue
        entries.append({"cell": cell, "type": kind, "ties": ties, "where": f"line {number}"})
    return entries, faults


def read_config(path):
    values = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
              "PDK_ROOT": os.environ.get("PDK_ROOT", "/opt/pdk")}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    for name, value in values.items():
        for _ in range(4):
            value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), value)
        values[name] = value
    return values


def read_lef(path, macros):
    text = Path(path).read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if rect:
                pins[pin.group(1)] = (rect.group(1), *map(float, rect.group(2, 3, 4, 5)),
                                      use.group(1) if use else "SIGNAL")
        # directions and first shapes of all pins, bus bits included
        directions, shapes = {}, {}
        current = None
        for line in body.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                current = words[1]
                directions[current] = "INPUT"
            elif current and words[:1] == ["END"] and words[1:2] == [current]:
                current = None
            elif current and words[:1] == ["DIRECTION"]:
                directions[current] = words[1].rstrip(";")
            elif current and words[:1] == ["RECT"] and current not in shapes and len(words) >= 5:
                shapes[current] = tuple(float(value) for value in words[1:5])
        macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                        "block": kind is not None and kind.group(1) == "BLOCK", "pins": pins,
                        "directions": directions, "shapes": shapes}


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design = {"die": points, "units": units, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "regions": []}
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.group(2, 3, 4, 5, 6, 7))
        design["rows"].append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, count_y, step_y))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if match:
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None,
                "orient": place.group(4) if place else None,
                "status": place.group(1) if place else None}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        pin = {"net": match.group(2), "use": use.group(1) if use else "SIGNAL", "layer": None,
               "direction": direction.group(1) if direction else "INPUT"}
        if shape and place:
            x, y = int(place.group(1)), int(place.group(2))
            pin["layer"] = shape.group(1)
            pin["box"] = ((x + int(shape.group(2))) / units, (y + int(shape.group(3))) / units,
                          (x + int(shape.group(4))) / units, (y + int(shape.group(5))) / units)
        design["pins"].setdefault(match.group(1), pin)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            head = entry.split("+")[0]
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    # hard placement blockages and the regions of fenced logic
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        if re.match(r"\s*-\s+PLACEMENT\b", entry) and not re.search(r"\+\s+(SOFT|PARTIAL)\b", entry):
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append(tuple(int(value) / units for value in box))
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["regions"].append((match.group(1), tuple(int(value) / units for value in box)))
    design["special"] = read_special(text, units)
    return design


def read_special(text, units):
    """Wires and vias of each supply net: wires as (layer, shape, box), vias as (lower layer, upper
    layer, x, y)."""
    via_layers = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        metals = sorted({layer for layer in re.findall(r"\+\s+RECT\s+(\S+)", entry) if layer in LAYERS},
                        key=LAYERS.index)
        if layers:
            via_layers[match.group(1)] = (layers.group(1), layers.group(2))
        elif metals:
            via_layers[match.group(1)] = (metals[0], metals[-1])

    special = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = special.setdefault(tokens[1], {"wires": [], "vias": []})
        index = 2
        while index < len(tokens):
            starts = tokens[index] == "NEW" or (tokens[index] in ("ROUTED", "FIXED", "COVER")
                                                and tokens[index - 1] == "+")
            if not starts or index + 2 >= len(tokens):
                index += 1
                continue
            layer, width = tokens[index + 1], int(tokens[index + 2]) / units
            index += 3
            shape, points = None, []
            while index < len(tokens) and tokens[index] != "NEW":
                word = tokens[index]
                if word == "+" and index + 2 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if tokens[index + 1] == "SHAPE":
                        shape = tokens[index + 2]
                    index += 3
                elif word == "+":
                    break
                elif word == "(":
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1:index + 3]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / units,
                                   last[1] if y == "*" else int(y) / units))
                    index = close + 1
                elif word == "DO":
                    index += 7
                else:
                    # a via of the kit's technology is not listed in the DEF, and goes up from the wire's layer
                    above = LAYERS[LAYERS.index(layer) + 1] if layer in LAYERS[:-1] else None
                    if points:
                        net["vias"].append((*via_layers.get(word, (layer, above)), *points[-1]))
                    index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2
                if y0 == y1:
                    net["wires"].append((layer, shape, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
                elif x0 == x1:
                    net["wires"].append((layer, shape, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
    return special


def area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def box_of(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, macros):
    """Edge of the placed instance that holds its signal pins: 'south' or 'north'."""
    pins = [pin for pin in macros[component["master"]]["pins"].values() if pin[5] == "SIGNAL"]
    low = sum(1 for pin in pins if pin[2] < macros[component["master"]]["height"] / 2)
    bottom = low > len(pins) / 2
    flipped = component["orient"] in ("FS", "S")
    return "south" if bottom != flipped else "north"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def check_utilization(report, design, macros, target, row_height):
    cells = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"]
                for c in design["components"].values() if c["master"] in macros)
    lx = min(row[0] for row in design["rows"])
    ly = min(row[1] for row in design["rows"])
    ux = max(row[2] for row in design["rows"])
    uy = max(row[1] for row in design["rows"]) + row_height
    utilization = 100 * cells / ((ux - lx) * (uy - ly))
    # the outline is frozen, so a smaller netlist leaves the core below the starting utilization
    report.check("utilization", utilization <= target + 0.05,
                 f"{utilization:.2f}% of the core at the floorplan, before scan, at most {target:g}%")


def scan_flops(design, config):
    """Scan flops that belong in a chain, and plain flops with those kept out of the chains."""
    twins = dict(pair.split(":") for pair in config["SCAN_PAIRS"].split())
    excluded = config.get("SCAN_EXCLUDE", "").split()
    plain = [name for name, c in design["components"].items() if c["master"] in twins]
    kept = [name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    plain = [name for name in plain if name not in kept]
    scan = {name for name, c in design["components"].items() if c["master"] in twins.values()}
    return scan, plain, kept


def trace_chains(design, config, chains):
    """Each chain as (flops in order, closed at its scan output, reason it stops)."""
    scan, _, _ = scan_flops(design, config)

    # Follow each chain from its scan input, through any buffers that repairs put on the links, the
    # lockup latches between clock trees, and the scan-mode gate in front of a scan output.
    lockup = config["LOCKUP_LATCH"]

    def passes(inst):
        master = design["components"].get(inst, {}).get("master", "")
        return (master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")) or master == lockup
                or inst.startswith("scan_out_gate_"))

    loads = {}
    output = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if pin in ("Q", "X", "Y") and (inst in scan or passes(inst)):
                output[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_of.setdefault(pin, net)

    def next_link(net):
        """Scan flops and the scan output reached from a net through buffers and inverters."""
        flops, ports, stack, visited = [], [], [net], set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            ports += [pin for inst, pin in design["nets"].get(current, []) if inst == "PIN"]
            for inst, pin in loads.get(current, []):
                if pin == "SCD" and inst in scan:
                    flops.append(inst)
                elif pin in ("A", "D") and passes(inst) and inst in output:
                    stack.append(output[inst])
        return flops, ports

    seen = set()
    traced = []
    for index in range(chains):
        start = port_of.get(f"scan_in[{index}]")
        if start is None:
            traced.append(([], False, "no scan_in port net"))
            continue
        net, order, closed = start, [], False
        while True:
            flops, ports = next_link(net)
            if f"scan_out[{index}]" in ports and order:
                closed = True
                break
            flops = [inst for inst in flops if inst not in seen]
            if len(flops) != 1:
                break
            seen.add(flops[0])
            order.append(flops[0])
            net = output.get(flops[0])
        traced.append((order, closed, "" if closed else "not closed at its scan output"))
    return traced


def check_scan(report, design, macros, config, chains):
    scan, plain, kept = scan_flops(design, config)
    report.check("scan flops", not plain and scan,
                 f"{len(scan)} scan flops, {len(plain)} plain flops" + (f", such as {plain[0]}" if plain else "")
                 + (f", {len(kept)} kept out of the chains ({', '.join(kept)})" if kept else ""))

    traced = trace_chains(design, config, chains)
    sync = config["SYNC_FIRST_STAGE"]
    lengths = []
    for index, (order, closed, reason) in enumerate(traced):
        if not order and reason == "no scan_in port net":
            report.check("chains", False, f"chain {index} has no scan_in port net")
            continue
        report.check("chains", closed, f"chain {index}: {len(order)} flops" + ("" if closed else f", {reason}"))
        lengths.append(len(order))
        if order:
            report.check("chain ends", not fnmatch.fnmatchcase(order[-1], sync), f"chain {index} ends on {order[-1]}")
    # shift time follows the longest chain
    spread = int(config["CHAIN_SPREAD"])
    if lengths:
        report.check("chain balance", max(lengths) - min(lengths) <= spread,
                     f"chains of {min(lengths)} to {max(lengths)} flops, at most {spread} apart")
    missing = scan - {inst for order, _, _ in traced for inst in order}
    report.check("chains", not missing, f"{len(missing)} scan flops outside every chain"
                 + (f", such as {sorted(missing)[0]}" if missing else ""))


def check_keepouts(report, design, macros, blocks, halo_x, halo_y):
    boxes = [(name, box_of(design["components"][name], macros)) for name in blocks]
    inside = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["block"] or component["x"] is None:
            continue
        x0, y0, x1, y1 = box_of(component, macros)
        for block, (bx0, by0, bx1, by1) in boxes:
            if x1 > bx0 - halo_x + 1e-3 and x0 < bx1 + halo_x - 1e-3 and y1 > by0 - halo_y + 1e-3 and y0 < by1 + halo_y - 1e-3:
                inside.append((name, block))
                break
    report.check("keep-outs", not inside, f"{len(inside)} cells within {halo_x:g} x {halo_y:g} um of a block"
                 + (f", such as {inside[0][0]} at {inside[0][1]}" if inside else ""))


def check_layers(report, design, config, level):
    top = config[f"{level.upper()}_MAX_ROUTING_LAYER"]
    supply = config[f"{level.upper()}_SUPPLY_LAYER"]
    wanted = {"part": ("Metal5", "TopMetal1"), "top": ("TopMetal1", "TopMetal2")}[level]
    report.check("routing layers", (top, supply) == wanted,
                 f"signals up to {top}, supply pins on {supply}, against {wanted[0]} and {wanted[1]}")
    high = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and pin["layer"]
            and LAYERS.index(pin["layer"]) > LAYERS.index(wanted[0])]
    report.check("routing layers", not high, f"{len(high)} signal pins above {wanted[0]}")
    supplies = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    wrong = [name for name in supplies if design["pins"][name]["layer"] not in (None, wanted[1])]
    report.check("supply pins", supplies and not wrong, f"{len(supplies)} supply pins on {wanted[1]}")


def merged_straps(boxes):
    """Horizontal wires of one layer joined end to end into straps."""
    straps = []
    for box in sorted(boxes, key=lambda box: (box[1], box[3], box[0])):
        last = straps[-1] if straps else None
        if last and abs(last[1] - box[1]) < 1e-3 and abs(last[3] - box[3]) < 1e-3 and box[0] <= last[2] + 1e-3:
            straps[-1] = (last[0], last[1], max(last[2], box[2]), last[3])
        else:
            straps.append(box)
    return straps


def check_grid(report, design, macros, config, rams, row_height):
    pitch = float(config["PART_METAL5_STRAP_PITCH"])
    reach = float(config["PART_STRAP_PITCH"])
    halo_x, halo_y = float(config["PART_RAM_HALO_X"]), float(config["PART_RAM_HALO_Y"])
    keepouts = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
                for x0, y0, x1, y1 in (box_of(design["components"][name], macros) for name in rams)]
    core_lx = min(row[0] for row in design["rows"])
    core_ux = max(row[2] for row in design["rows"])
    core_ly = min(row[1] for row in design["rows"])
    core_uy = max(row[1] for row in design["rows"]) + row_height

    # the logic band between the RAM rows, or up to the core edge where a row is missing
    middle = (min(y for _, y in design["die"]) + max(y for _, y in design["die"])) / 2
    boxes = [box_of(design["components"][name], macros) for name in rams]
    band_low = max([box[3] for box in boxes if (box[1] + box[3]) / 2 < middle], default=core_ly)
    band_high = min([box[1] for box in boxes if (box[1] + box[3]) / 2 >= middle], default=core_uy)

    for name in ("VDD", "VSS"):
        wiring = design["special"].get(name, {"wires": [], "vias": []})
        wires, vias = wiring["wires"], wiring["vias"]
        rails = [box for layer, shape, box in wires if layer == "Metal1" and shape == "FOLLOWPIN"]
        rail_vias = [via for via in vias if via[0] == "Metal1"]
        report.check("power grid", bool(rails and rail_vias),
                     f"{name} has {len(rails)} Metal1 rails with {len(rail_vias)} vias up from them")
        upper = [box for layer, shape, box in wires
                 if layer == "TopMetal1" and shape == "STRIPE" and box[3] - box[1] > box[2] - box[0]]
        report.check("power grid", bool(upper), f"{name} has {len(upper)} TopMetal1 straps")

        # Metal5 straps clear of every RAM and its halo, joined to TopMetal1 and spread over the band
        straps = merged_straps([box for layer, shape, box in wires
                                if layer == "Metal5" and shape == "STRIPE" and box[2] - box[0] > box[3] - box[1]])
        clear = [box for box in straps if not any(box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0
                                                  for x0, y0, x1, y1 in keepouts)]
        joined = [box for box in clear if any(lower == "Metal5" and upper_layer == "TopMetal1"
                                              and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                                              for lower, upper_layer, x, y in vias)]
        band = sorted((box for box in clear if band_low < (box[1] + box[3]) / 2 < band_high),
                      key=lambda box: box[1])
        levels = [band_low] + [(box[1] + box[3]) / 2 for box in band] + [band_high]
        gap = max(high - low for low, high in zip(levels, levels[1:]))
        short = [box for box in band if box[0] > core_lx + reach + 1e-3 or box[2] < core_ux - reach - 1e-3]
        faults = []
        if not clear:
            faults.append("no Metal5 strap stands clear of the RAMs")
        if len(joined) < len(clear):
            faults.append(f"{len(clear) - len(joined)} of them without a via to TopMetal1")
        if gap > pitch + 1e-3:
            faults.append(f"a gap of {gap:.2f} um between Metal5 straps in the logic band, over the pitch of "
                          f"{pitch:g} um")
        if short:
            faults.append(f"the strap at y {(short[0][1] + short[0][3]) / 2:.2f} um spans only "
                          f"{short[0][0]:.2f} to {short[0][2]:.2f} um, more than {reach:g} um inside a core edge")
        report.check("power grid", not faults,
                     f"{name} has {len(clear)} Metal5 straps clear of the RAMs, {len(band)} of them across the "
                     f"logic band from {band_low:.2f} to {band_high:.2f} um at most {gap:.2f} um apart"
                     + fault_text(faults))


def check_part(report, design, macros, config, floorplan):
    if floorplan:
        check_utilization(report, floorplan, macros, float(config["CORE_UTILIZATION"]), float(config["ROW_HEIGHT"]))
    rams = sorted(name for name, c in design["components"].items() if c["master"] == config["PART_RAM"])
    die = design["die"]
    width = max(x for x, _ in die) - min(x for x, _ in die)
    height = max(y for _, y in die) - min(y for _, y in die)
    middle = (max(y for _, y in die) + min(y for _, y in die)) / 2
    report.check("outline", abs(width - float(config["PART_WIDTH"])) < 0.01
                 and abs(height - float(config["PART_HEIGHT"])) < 0.01,
                 f"partition {width:.2f} x {height:.2f} um against the frozen "
                 f"{config['PART_WIDTH']} x {config['PART_HEIGHT']} um")

    for name in rams:
        component = design["components"][name]
        x0, y0, x1, y1 = box_of(component, macros)
        facing = pin_edge(component, macros)
        wanted = "north" if (y0 + y1) / 2 < middle else "south"
        report.check("macro orientation", facing == wanted,
                     f"{name} {ORIENTS.get(component['orient'], component['orient'])}, pins face {facing}")
    check_keepouts(report, design, macros, rams, float(config["PART_RAM_HALO_X"]), float(config["PART_RAM_HALO_Y"]))

    south = sorted((box_of(design["components"][name], macros) for name in rams), key=lambda box: (box[1], box[0]))[:2]
    window = (min(south[0][2], south[1][2]), max(south[0][0], south[1][0]))
    report.check("port window", window[1] - window[0] >= float(config["PORT_WINDOW_MIN"]),
                 f"{window[1] - window[0]:.2f} um between the RAMs of the port edge's row")
    die_ly = min(y for _, y in die)
    placed = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        x0, y0, x1, y1 = pin.get("box", (None,) * 4)
        good = x0 is not None and y0 <= die_ly + 1e-3 and x0 >= window[0] and x1 <= window[1]
        report.check("pin sides", good, f"{name} " + ("in the port window" if good else
                     f"outside the port window {window[0]:.2f} to {window[1]:.2f} on the south edge"))
        if x0 is not None:
            placed.append(((x0 + x1) / 2, name))
    order = [name for _, name in sorted(placed)]
    if "clk_bf" in order and "clk_qtr" in order:
        report.check("clock pins", abs(order.index("clk_bf") - order.index("clk_qtr")) == 1,
                     "clk_bf and clk_qtr on adjacent pins")
    check_layers(report, design, config, "part")
    check_grid(report, design, macros, config, rams, float(config["ROW_HEIGHT"]))
    check_scan(report, design, macros, config, int(config["PART_CHAINS"]))


def check_top(report, design, macros, config):
    die = design["die"]
    l_area = area(die) / 1e6
    report.check("L area", l_area < float(config["MAX_L_AREA"]),
                 f"{l_area:.3f} mm2 against {config['MAX_L_AREA']} mm2")
    die_lx, die_ly = min(x for x, _ in die), min(y for _, y in die)
    die_ux, die_uy = max(x for x, _ in die), max(y for _, y in die)
    inner = [(x, y) for x, y in die if die_lx < x < die_ux and die_ly < y < die_uy]
    report.check("outline", len(die) == 6 and len(inner) == 1, f"{len(die)} corners, notch corner {inner}")
    if len(inner) != 1:
        return
    notch_x, notch_y = inner[0]

    parts = sorted(name for name, c in design["components"].items() if c["master"] == config["PART_MASTER"])
    rams = sorted(name for name, c in design["components"].items() if c["master"] == config["TOP_RAM"])
    report.check("partitions", len(parts) == 4, f"{len(parts)} instances of {config['PART_MASTER']}")
    boxes = {name: box_of(design["components"][name], macros) for name in parts + rams}

    def space_in_front(name, side):
        x0, y0, x1, y1 = boxes[name]
        limit = die_uy if side == "north" else die_ly
        if side == "south" and x0 < notch_x - 1e-3 and y0 >= notch_y - 1e-3:
            limit = notch_y
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other == name or ox1 <= x0 or ox0 >= x1:
                continue
            if side == "north" and oy0 >= y1 - 1e-3:
                limit = min(limit, oy0)
            if side == "south" and oy1 <= y0 + 1e-3:
                limit = max(limit, oy1)
        return limit - y1 if side == "north" else y0 - limit

    for name in parts:
        component = design["components"][name]
        side = pin_edge(component, macros)
        room = space_in_front(name, side)
        report.check("macro orientation", component["orient"] in ORIENTS and room >= float(config["PART_GAP"]) - 0.01,
                     f"{name} {ORIENTS.get(component['orient'], component['orient'])}, port edge {side} "
                     f"with {room:.2f} um in front of it")
    for name in rams:
        component = design["components"][name]
        side = pin_edge(component, macros)
        room = space_in_front(name, side)
        report.check("macro orientation", room >= float(config["TOP_RAM_BAND"]) - 0.01,
                     f"{name} {ORIENTS.get(component['orient'], component['orient'])}, pins {side} "
                     f"with {room:.2f} um of logic band")

    for index, first in enumerate(parts):
        for second in parts[index + 1:]:
            ax0, ay0, ax1, ay1 = boxes[first]
            bx0, by0, bx1, by1 = boxes[second]
            if min(ay1, by1) > max(ay0, by0):
                gap = max(bx0 - ax1, ax0 - bx1)
                between = (min(ax1, bx1), max(ay0, by0), max(ax0, bx0), min(ay1, by1))
            elif min(ax1, bx1) > max(ax0, bx0):
                gap = max(by0 - ay1, ay0 - by1)
                between = (max(ax0, bx0), min(ay1, by1), min(ax1, bx1), max(ay0, by0))
            else:
                continue
            # Only neighbours count: no third partition stands in the space between them, and no
            # trajectory RAM, which marks the top region rather than a channel.
            if any(other not in (first, second) and boxes[other][0] < between[2] and boxes[other][2] > between[0]
                   and boxes[other][1] < between[3] and boxes[other][3] > between[1] for other in parts + rams):
                continue
            report.check("channels", gap <= float(config["MAX_CHANNEL"]) + 0.01,
                         f"{first} to {second}: {gap:.2f} um")
    check_keepouts(report, design, macros, parts + rams, float(config["PART_HALO"]) - 0.01,
                   float(config["PART_HALO"]) - 0.01)

    notch = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        if "box" not in pin:
            report.check("pin sides", False, f"{name} is not placed")
            continue
        x0, y0, x1, y1 = pin["box"]
        if matches(name, NORTH_PORTS):
            report.check("pin sides", y1 >= die_uy - 1e-3, f"{name} on the north edge")
        elif matches(name, EAST_PORTS):
            report.check("pin sides", x1 >= die_ux - 1e-3, f"{name} on the east edge")
        elif matches(name, NOTCH_PORTS):
            on_north = abs(y0 - notch_y) < 1e-3 and x1 <= notch_x
            on_east = abs(x0 - notch_x) < 1e-3 and y1 <= notch_y
            report.check("pin sides", on_north or on_east, f"{name} on the notch's inner edges")
            along = (x0 + x1) / 2 if on_north else notch_x + (y0 + y1) / 2
            notch.append((along, name))
        else:
            report.check("pin sides", False, f"{name} has no edge in the floorplan rules")
    data = [bit_index(name) for _, name in sorted(notch) if name.startswith("cnv_data")]
    report.check("pin order", data == sorted(data), "converter pins follow the element data along the notch")
    check_layers(report, design, config, "top")
    check_scan(report, design, macros, config, int(config["TOP_CHAINS"]))


def fault_text(faults):
    return f"; {len(faults)} fault{'s' if len(faults) > 1 else ''}, such as {faults[0]}" if faults else ""


def plain_name(name):
    return name.replace("\\", "")


def center(component, macros):
    x0, y0, x1, y1 = box_of(component, macros)
    return (x0 + x1) / 2, (y0 + y1) / 2


def connections(design, macros):
    """Net of each cell pin, and the drivers and loads of each net."""
    pin_net, drivers, loads = {}, {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port = design["pins"].get(pin, {})
                driving = port.get("direction", "INPUT") == "INPUT"
            else:
                pin_net[(inst, pin)] = net
                master = macros.get(design["components"].get(inst, {}).get("master"), {})
                driving = master.get("directions", {}).get(pin) == "OUTPUT"
            (drivers if driving else loads).setdefault(net, []).append((inst, pin))
    return pin_net, drivers, loads


def spare_groups(design, level):
    """Spare cells by group as {group: {(type, index): name}}, and spare names of no group."""
    groups, strays = {}, []
    pattern = re.compile(rf"(spare_{level}_g\d{{3}})_([a-z0-9]+)_(\d+)$")
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = pattern.match(name)
        if match and match.group(2) in SPARE_MIX:
            groups.setdefault(match.group(1), {})[(match.group(2), int(match.group(3)))] = name
        else:
            strays.append(name)
    return groups, strays


def check_spare_groups(report, design, macros, level, row_height):
    groups, strays = spare_groups(design, level)
    wanted = {(kind, index) for kind, (_, count) in SPARE_MIX.items() for index in range(count)}
    faults = [f"{name} belongs to no group of the level" for name in sorted(strays)]
    heights = Counter()
    for group, cells in sorted(groups.items()):
        missing = sorted(wanted - set(cells))
        extra = sorted(set(cells) - wanted)
        if missing or extra:
            faults.append(f"{group} lacks {', '.join(f'{k}_{i}' for k, i in missing) or 'nothing'}"
                          f" and has {', '.join(f'{k}_{i}' for k, i in extra) or 'nothing'} beyond the mix")
        for (kind, _), name in sorted(cells.items()):
            component = design["components"][name]
            if component["master"] != SPARE_MIX[kind][0]:
                faults.append(f"{name} is a {component['master']}, not a {SPARE_MIX[kind][0]}")
            elif component["status"] != "FIXED":
                faults.append(f"{name} is {component['status'] or 'unplaced'}, not FIXED")
        placed = [design["components"][name] for name in cells.values() if design["components"][name]["x"] is not None
                  and design["components"][name]["master"] in macros]
        if placed:
            rows = sorted({round(c["y"], 3) for c in placed})
            heights[len(rows)] += 1
            boxes = [box_of(c, macros) for c in placed]
            span = max(box[2] for box in boxes) - min(box[0] for box in boxes)
            width = sum(box[2] - box[0] for box in boxes)
            # A group may take any shape, but on adjacent rows and no wider than its cells side by side.
            gaps = [upper - lower for lower, upper in zip(rows, rows[1:])]
            if any(abs(gap - row_height) > 1e-3 for gap in gaps) or span > width + 1e-3:
                faults.append(f"{group} is not together on adjacent rows ({len(rows)} rows, {span:.2f} um wide)")
    counts = Counter(kind for cells in groups.values() for kind, _ in cells)
    report.check("spare groups", groups and not faults,
                 f"{len(groups)} groups"
                 + "".join(f", {count} on {rows} rows" for rows, count in sorted(heights.items()))
                 + "; cells: " + ", ".join(f"{counts[kind]} {kind}" for kind in SPARE_MIX)
                 + fault_text(faults))
    return groups


def functional_cells(design, macros):
    return [name for name, c in design["components"].items()
            if not name.startswith("spare_") and c["x"] is not None
            and c["master"] in macros and not macros[c["master"]]["block"]
            and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap"))]


def nearest_distances(cells, points):
    nearest = numpy.empty(len(cells))
    for first in range(0, len(cells), 4096):
        block = cells[first:first + 4096]
        distance = (numpy.abs(block[:, None, 0] - points[None, :, 0])
                    + numpy.abs(block[:, None, 1] - points[None, :, 1]))
        nearest[first:first + 4096] = distance.min(axis=1)
    return nearest


def check_spare_reach(report, design, macros, groups, limit, label):
    """Manhattan distance, centre to centre, from every functional cell to the nearest spare of each type."""
    functional = functional_cells(design, macros)
    if not functional:
        report.check("spare reach", False, f"{label} layout has no functional cell")
        return
    cells = numpy.array([center(design["components"][name], macros) for name in functional])
    for kind in SPARE_MIX:
        placed = [center(design["components"][name], macros) for cells_of in groups.values()
                  for (cell_kind, _), name in cells_of.items()
                  if cell_kind == kind and design["components"][name]["x"] is not None]
        if not placed:
            report.check("spare reach", False, f"{label} layout has no placed {kind} spare")
            continue
        nearest = nearest_distances(cells, numpy.array(placed))
        worst = int(nearest.argmax())
        far = int((nearest > limit).sum())
        report.check("spare reach", far == 0,
                     f"{label}, {kind} within {nearest[worst]:.1f} um of all {len(cells)} functional cells "
                     f"(worst {functional[worst]}), limit {limit:g} um"
                     + (f", {far} beyond it" if far else ""))


def state_unused_reach(report, design, macros, groups, used, limit):
    """Reach of the spares that a change left unused, by type, with the used spares that thinned each type."""
    functional = functional_cells(design, macros)
    cells = numpy.array([center(design["components"][name], macros) for name in functional])
    for kind in SPARE_MIX:
        names = sorted(name for cells_of in groups.values() for (cell_kind, _), name in cells_of.items()
                       if cell_kind == kind and design["components"][name]["x"] is not None)
        free = [name for name in names if name not in used]
        taken = [name for name in names if name in used]
        if not free or not len(cells):
            report.check("spare reach", False, f"no unused {kind} spare is left")
            continue
        nearest = nearest_distances(cells, numpy.array([center(design["components"][name], macros)
                                                        for name in free]))
        worst = int(nearest.argmax())
        wx, wy = cells[worst]
        detail = (f"{kind} within {nearest[worst]:.1f} um of all {len(cells)} functional cells, "
                  f"over {len(free)} unused of {len(names)} (worst {functional[worst]} at {wx:.1f} {wy:.1f})")
        beyond = nearest > limit
        if beyond.any():
            x0, y0 = cells[beyond].min(axis=0)
            x1, y1 = cells[beyond].max(axis=0)
            detail += (f"; {int(beyond.sum())} cells beyond {limit:g} um, in x {x0:.1f} to {x1:.1f} and "
                       f"y {y0:.1f} to {y1:.1f} um")
            reasons = sorted((abs(x - wx) + abs(y - wy), name) for name in taken
                             for x, y in [center(design["components"][name], macros)])
            if reasons:
                detail += (f", because the change uses the {kind} spares nearest to the worst cell: "
                           + ", ".join(f"{name} ({distance:.1f} um)" for distance, name in reasons[:USED_SPARES_SHOWN]))
            else:
                detail += f", although no {kind} spare is used"
        elif taken:
            detail += f", {len(taken)} used"
        report.state("unused spare reach", detail)


def check_spare_keepouts(report, design, macros, groups, blocks, halo_x, halo_y, row_height):
    boxes = [(name, box_of(design["components"][name], macros)) for name in blocks]
    rows = {}
    for x0, y0, x1, _, _ in design["rows"]:
        rows.setdefault(round(y0, 3), []).append((x0, x1))
    faults = []
    for cells in groups.values():
        for name in sorted(cells.values()):
            component = design["components"][name]
            if component["x"] is None or component["master"] not in macros:
                continue
            x0, y0, x1, y1 = box_of(component, macros)
            for block, (bx0, by0, bx1, by1) in boxes:
                if x1 > bx0 - halo_x + 1e-3 and x0 < bx1 + halo_x - 1e-3 and y1 > by0 - halo_y + 1e-3 \
                        and y0 < by1 + halo_y - 1e-3:
                    faults.append(f"{name} within the halo of {block}")
            for bx0, by0, bx1, by1 in design["blockages"]:
                if x1 > bx0 + 1e-3 and x0 < bx1 - 1e-3 and y1 > by0 + 1e-3 and y0 < by1 - 1e-3:
                    faults.append(f"{name} in the placement blockage at {bx0:.2f} {by0:.2f}")
            for region, (rx0, ry0, rx1, ry1) in design["regions"]:
                if x1 > rx0 + 1e-3 and x0 < rx1 - 1e-3 and y1 > ry0 + 1e-3 and y0 < ry1 - 1e-3:
                    faults.append(f"{name} in the region {region}")
            spans = rows.get(round(y0, 3), [])
            if abs(y1 - y0 - row_height) > 1e-3 or not any(rx0 - 1e-3 <= x0 and x1 <= rx1 + 1e-3 for rx0, rx1 in spans):
                faults.append(f"{name} at {x0:.2f} {y0:.2f} stands on no core row")
    count = sum(len(cells) for cells in groups.values())
    report.check("spare keep-outs", not faults,
                 f"{count} spare cells, {len(faults)} in a halo, blockage or region or off the core rows"
                 + (f", such as {faults[0]}" if faults else ""))


def check_spare_ties(report, design, macros, groups, pin_net, drivers, loads, used):
    faults, tied, outputs = [], 0, 0
    sizes = []
    for group, cells in sorted(groups.items()):
        members = set(cells.values())
        ties = {}
        for (kind, _), name in cells.items():
            master = design["components"][name]["master"]
            if master in TIE_OUTPUTS:
                pin, value = TIE_OUTPUTS[master]
                net = pin_net.get((name, pin))
                if net is not None:
                    ties[net] = value
        for net in ties:
            terms = drivers.get(net, []) + loads.get(net, [])
            sizes.append(len(loads.get(net, [])))
            if len(drivers.get(net, [])) != 1:
                faults.append(f"{net} has {len(drivers.get(net, []))} drivers")
            if len(loads.get(net, [])) > TIE_LOADS:
                faults.append(f"{net} has {len(loads[net])} loads, more than {TIE_LOADS}")
            strangers = [f"{inst}/{pin}" for inst, pin in terms if inst not in members]
            if strangers:
                faults.append(f"{net} reaches {strangers[0]}, outside {group}")
        for (kind, _), name in sorted(cells.items()):
            if kind not in SPARE_TIES or name in used:
                continue
            master = macros.get(design["components"][name]["master"], {})
            for pin, direction in master.get("directions", {}).items():
                if direction == "INPUT" and (kind != "sdfrbpq" or pin in SPARE_TIES[kind]):
                    value = SPARE_TIES[kind].get(pin)
                    net = pin_net.get((name, pin))
                    if value is None or ties.get(net) != value:
                        faults.append(f"{name}/{pin} on {net or 'no net'}, not on a tie{value or ''} net of {group}")
                    tied += 1
                elif direction == "OUTPUT" and kind != "sdfrbpq":
                    net = pin_net.get((name, pin))
                    if net is not None and loads.get(net):
                        faults.append(f"{name}/{pin} drives {net}")
                    outputs += 1
    report.check("spare ties", groups and not faults,
                 (f"{len(used)} used spare{'s' if len(used) > 1 else ''} aside, " if used else "")
                 + f"{tied} inputs on tie cells of their own group, {outputs} gate outputs open, "
                 f"tie nets of {min(sizes, default=0)} to {max(sizes, default=0)} loads, at most {TIE_LOADS}"
                 + fault_text(faults))


def check_used_spares(report, design, macros, groups, entries, list_faults, pin_net, drivers, loads):
    """Spares that a change wires into its logic: each drives a load, and each input is on a new signal
    or on a tie net of its own group at the value that the list gives."""
    group_of = {name: group for group, cells in groups.items() for name in cells.values()}
    kind_of = {master: kind for kind, (master, _) in SPARE_MIX.items()}
    tie_nets = {}
    for name, component in design["components"].items():
        if component["master"] in TIE_OUTPUTS:
            pin, value = TIE_OUTPUTS[component["master"]]
            net = pin_net.get((name, pin))
            if net is not None:
                tie_nets[net] = (group_of.get(name), value)
    bit = {"lo": 0, "hi": 1}

    faults = list(list_faults)
    if not entries:
        faults.append("the list names no spare")
    counts, seen = Counter(), set()
    for entry in entries:
        name, kind = entry["cell"], entry["type"]
        if name in seen:
            faults.append(f"{name} is listed twice")
            continue
        seen.add(name)
        component = design["components"].get(name)
        if component is None:
            faults.append(f"{name} ({entry['where']}) is not in the layout")
            continue
        if name not in group_of:
            faults.append(f"{name} ({entry['where']}) belongs to no spare group of the level")
            continue
        if kind_of.get(component["master"]) != kind:
            faults.append(f"{name} is listed as {kind}, but it is a {component['master']}")
            continue
        if kind == "sdfrbpq":
            faults.append(f"{name} is a spare flop, and no flop or scan link changes in this release")
            continue
        if kind not in SPARE_TIES:
            faults.append(f"{name} is a tie cell, which keeps driving its group's tie net")
            continue
        counts[kind] += 1

        group = group_of[name]
        directions = macros.get(component["master"], {}).get("directions", {})
        found, wiring = [], []
        for pin in sorted(set(entry["ties"]) - {pin for pin, way in directions.items() if way == "INPUT"}):
            found.append(f"the list ties {pin}, which is no input of {component['master']}")
        for pin, direction in sorted(directions.items()):
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                sinks = loads.get(net, []) if net is not None else []
                sources = drivers.get(net, []) if net is not None else []
                if not sinks:
                    found.append(f"output {pin} is open")
                elif len(sources) != 1:
                    found.append(f"output {pin} is on {net}, which has {len(sources)} drivers")
                else:
                    wiring.insert(0, f"drives {plain_name(net)} ({len(sinks)} load{'s' if len(sinks) > 1 else ''})")
                continue
            if direction != "INPUT":
                continue
            wanted = entry["ties"].get(pin)
            if net is None or not drivers.get(net):
                found.append(f"{pin} is floating")
                continue
            if net in tie_nets:
                owner, value = tie_nets[net]
                if owner != group:
                    found.append(f"{pin} is on the tie net {plain_name(net)} of "
                                 + (f"{owner}, not of its own group {group}" if owner else
                                    "no spare group"))
                elif wanted is None:
                    found.append(f"{pin} is on its group's tie net {net}, but the list takes it as a signal")
                elif wanted != value:
                    found.append(f"{pin} is on {net} at {bit[value]}, but the list holds it at {bit[wanted]}")
                else:
                    wiring.append(f"{pin} on {net} at {bit[value]}")
            elif wanted is not None:
                found.append(f"{pin} is on the signal {plain_name(net)}, but the list holds it at {bit[wanted]}")
            else:
                wiring.append(f"{pin} on {plain_name(net)}")
        report.check("used spares", not found, f"{name} ({kind}) "
                     + ("; ".join(found) if found else ", ".join(wiring)))
    report.check("used spares", not faults,
                 f"{sum(counts.values())} of {len(entries)} listed spares wired as listed: "
                 + (", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "none")
                 + fault_text(faults))


def clock_root(design, net, pin_net, drivers):
    """Source of a clock net, back through buffers, inverters and clock gates: a port or a cell pin."""
    for _ in range(200):
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return f"{net} (driven {len(sources)} times)"
        inst, pin = sources[0]
        if inst == "PIN":
            return pin
        master = design["components"][inst]["master"]
        if inst.startswith("u_clk_rst."):
            return f"{inst}/{pin}"
        if master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")) and (inst, "A") in pin_net:
            net = pin_net[(inst, "A")]
        elif pin == "GCLK" and (inst, "CLK") in pin_net:
            net = pin_net[(inst, "CLK")]
        else:
            return f"{inst}/{pin}"
    return f"{net} (loop)"


def check_spare_clocks(report, design, macros, config, groups, pin_net, drivers):
    scan, _, _ = scan_flops(design, config)
    spares = sorted(name for cells in groups.values() for (kind, _), name in cells.items() if kind == "sdfrbpq")
    functional = sorted(name for name in scan if not name.startswith("spare_")
                        and design["components"][name]["x"] is not None)
    if not spares or not functional:
        report.check("spare clocks", False, f"{len(spares)} spare flops, {len(functional)} functional scan flops")
        return
    points = numpy.array([center(design["components"][name], macros) for name in functional])
    # A spare flop takes the tree of most of the registers nearest to it at global placement, and
    # again after detailed placement where its tree lost them. Later steps move registers by a few
    # um, so at the border of two trees it passes while its tree clocks at least TREE_SHARE of its
    # NEAREST_REGISTERS nearest registers.
    trees = {}
    for name in functional:
        net = pin_net.get((name, "CLK"))
        if net not in trees:
            trees[net] = clock_root(design, net, pin_net, drivers)
    faults, roots, pairs = [], Counter(), Counter()
    for name in spares:
        x, y = center(design["components"][name], macros)
        distance = numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)
        nearest = numpy.argsort(distance, kind="stable")[:NEAREST_REGISTERS]
        around = Counter(trees[pin_net.get((functional[index], "CLK"))] for index in nearest)
        own = clock_root(design, pin_net.get((name, "CLK")), pin_net, drivers)
        wanted = around.most_common(1)[0][0]
        roots[own] += 1
        if around[own] < TREE_SHARE:
            faults.append(f"{name} on {own}, {around[own]} of its {len(nearest)} nearest registers on it, "
                          f"{around[wanted]} on {wanted}")
            pairs[(own, wanted)] += 1
    report.check("spare clocks", not faults,
                 f"{len(spares)} spare flops on the tree of at least {TREE_SHARE} of their {NEAREST_REGISTERS} "
                 "nearest registers: "
                 + ", ".join(f"{count} on {root}" for root, count in sorted(roots.items()))
                 + (f"; {len(faults)} on another tree than their nearest register ("
                    + ", ".join(f"{count} on {own} beside {wanted}" for (own, wanted), count in pairs.most_common())
                    + f"), such as {faults[0]}" if faults else ""))


def check_spare_chains(report, design, config, groups, chains, pin_net, drivers):
    spares = {name for cells in groups.values() for (kind, _), name in cells.items() if kind == "sdfrbpq"}
    traced = trace_chains(design, config, chains)
    counts = [sum(1 for inst in order if inst in spares) for order, _, _ in traced]
    chained = {inst for order, _, _ in traced for inst in order}
    outside = sorted(spares - chained)
    report.check("spare chains", spares and not outside,
                 f"{len(spares) - len(outside)} of {len(spares)} spare flops in chains of "
                 + ", ".join(f"{len(order)} ({count} spare)" for (order, _, _), count in zip(traced, counts))
                 + (f", such as {outside[0]} outside them" if outside else ""))

    # scan enable, through its tree of buffers and inverter pairs
    wrong = []
    for name in sorted(spares):
        net, inverted = pin_net.get((name, "SCE")), False
        while net is not None:
            sources = drivers.get(net, [])
            if len(sources) != 1 or sources[0][0] == "PIN":
                break
            master = design["components"][sources[0][0]]["master"]
            if not master.startswith(("sg13g2_buf", "sg13g2_inv")):
                break
            inverted ^= master.startswith("sg13g2_inv")
            net = pin_net.get((sources[0][0], "A"))
        source = drivers.get(net, [("", "")])[0] if net is not None else ("", "")
        if source != ("PIN", "scan_en") or inverted:
            wrong.append(name)
    report.check("spare chains", spares and not wrong,
                 f"{len(spares) - len(wrong)} of {len(spares)} spare flops enabled from scan_en"
                 + (f", such as {wrong[0]} not" if wrong else ""))


def port_tie_faults(design, macros, net, term, wanted, point, drivers, loads):
    """Faults of a reserved port's tie (the named tielo alone on the net, near the pin) and its distance."""
    label = term[1] if term[0] == "PIN" else f"{term[0]}/{term[1]}"
    sources = drivers.get(net, []) if net else []
    if len(sources) != 1 or sources[0][0] == "PIN":
        return [f"{label} has {len(sources)} drivers, where {wanted} alone should drive it"], 0.0
    inst = sources[0][0]
    component = design["components"][inst]
    faults = []
    if plain_name(inst) != wanted or component["master"] != "sg13g2_tielo":
        faults.append(f"{label} driven by {inst} ({component['master']}), not by {wanted}")
    others = [other for other in loads.get(net, []) if other != term]
    if others:
        faults.append(f"the tie of {label} also drives {others[0][0]}/{others[0][1]}")
    distance = 0.0
    if component["x"] is not None:
        x, y = center(component, macros)
        distance = abs(x - point[0]) + abs(y - point[1])
        if distance > PORT_TIE_DISTANCE:
            faults.append(f"{inst} {distance:.1f} um from {label}")
    return faults, distance


def check_reserved_ports(report, design, macros, config, level, pin_net, drivers, loads):
    faults, ties, distances = [], [], [0.0]
    if level == "part":
        outputs = sorted((name for name in design["pins"] if name.startswith("spare_out[")), key=bit_index)
        inputs = sorted((name for name in design["pins"] if name.startswith("spare_in[")), key=bit_index)
        for name in outputs:
            pin = design["pins"][name]
            x0, y0, x1, y1 = pin.get("box", (0, 0, 0, 0))
            point = ((x0 + x1) / 2, (y0 + y1) / 2)
            wanted = f"g_spare_out[{bit_index(name)}].u_tie.g_low.u_cell"
            found, distance = port_tie_faults(design, macros, pin["net"], ("PIN", name), wanted, point, drivers, loads)
            faults += found
            distances.append(distance)
            sources = drivers.get(pin["net"], [])
            if sources:
                ties.append(sources[0][0])
        for name in inputs:
            net = design["pins"][name]["net"]
            readers = [term for term in loads.get(net, []) + drivers.get(net, []) if term[0] != "PIN"]
            if readers:
                faults.append(f"{name} is read by {readers[0][0]}")
        detail = (f"{len(outputs)} spare_out each on a tie cell of its own, at most {max(distances):.1f} um from "
                  f"the pin (limit {PORT_TIE_DISTANCE:g} um), {len(inputs)} spare_in unread")
    else:
        parts = sorted(name for name, c in design["components"].items() if c["master"] == config["PART_MASTER"])
        count_in = count_out = 0
        for part in parts:
            component = design["components"][part]
            master = macros.get(component["master"], {})
            index = re.search(r"(\d+)$", part)
            index = index.group(1) if index else "?"
            for pin in sorted(master.get("directions", {}), key=bit_index):
                net = pin_net.get((part, pin))
                if pin.startswith("spare_in["):
                    count_in += 1
                    shape = master["shapes"].get(pin)
                    point = pin_point(component, master, shape) if shape else (0, 0)
                    wanted = f"g_spare_in[{index}].g_bit[{bit_index(pin)}].u_tie.g_low.u_cell"
                    found, distance = port_tie_faults(design, macros, net, (part, pin), wanted, point, drivers, loads)
                    faults += found
                    distances.append(distance)
                    if drivers.get(net):
                        ties.append(drivers[net][0][0])
                elif pin.startswith("spare_out["):
                    count_out += 1
                    others = [term for term in loads.get(net, []) + drivers.get(net, []) if term != (part, pin)]
                    if others:
                        faults.append(f"{part}/{pin} reaches {others[0][0]}/{others[0][1]}")
        if not count_in or not count_out:
            faults.append(f"{len(parts)} partitions with {count_in} spare_in and {count_out} spare_out pins")
        detail = (f"{count_in} spare_in pins of {len(parts)} partitions each on a tie cell of its own, at most "
                  f"{max(distances):.1f} um from the pin (limit {PORT_TIE_DISTANCE:g} um), "
                  f"{count_out} spare_out pins open")
    shared = [name for name, count in Counter(ties).items() if count > 1]
    if shared:
        faults.append(f"{shared[0]} ties more than one port")
    if not ties:
        faults.append("no reserved port is tied")
    report.check("reserved ports", not faults, detail + fault_text(faults))


def pin_point(component, master, shape):
    """Centre of a LEF pin shape on a placed instance."""
    x, y = (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2
    width, height = master["width"], master["height"]
    if component["orient"] in ("S", "FN"):
        x = width - x
    if component["orient"] in ("S", "FS"):
        y = height - y
    return component["x"] + x, component["y"] + y


def check_revision(report, design, macros, pin_net, loads, revision):
    expected, source = revision
    bits = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_regs\.g_revision\[(\d+)\]\.u_bit\.u_(high|low)", plain_name(name))
        if match:
            bits.setdefault(int(match.group(1)), {})[match.group(2)] = name
    faults, reach = [], 0.0
    if expected >> REVISION_BITS:
        faults.append(f"{source} sets a revision of more than {REVISION_BITS} bits")
    for bit in range(REVISION_BITS):
        pair = bits.get(bit, {})
        if set(pair) != {"high", "low"}:
            faults.append(f"bit {bit} has {', '.join(sorted(pair)) or 'no'} tie cells")
            continue
        high, low = (design["components"][pair[side]] for side in ("high", "low"))
        if high["master"] != "sg13g2_tiehi" or low["master"] != "sg13g2_tielo":
            faults.append(f"bit {bit} tie cells are {high['master']} and {low['master']}")
            continue
        if high["x"] is None or low["x"] is None:
            faults.append(f"bit {bit} tie cells are not placed")
            continue
        hx0, hy0, hx1, _ = box_of(high, macros)
        lx0, ly0, lx1, _ = box_of(low, macros)
        if abs(hy0 - ly0) > 1e-3 or (abs(hx1 - lx0) > 1e-3 and abs(lx1 - hx0) > 1e-3):
            faults.append(f"bit {bit} tie cells do not abut in one row")
        value = "high" if expected >> bit & 1 else "low"
        for side in ("high", "low"):
            name = pair[side]
            pin = TIE_OUTPUTS[design["components"][name]["master"]][0]
            readers = loads.get(pin_net.get((name, pin)), [])
            if side == value and not readers:
                faults.append(f"bit {bit} is {value}, but nothing reads {name}")
            if side == value and readers and readers[0][0] in design["components"]:
                x, y = center(design["components"][name], macros)
                rx, ry = center(design["components"][readers[0][0]], macros)
                reach = max(reach, abs(x - rx) + abs(y - ry))
            if side != value and readers:
                faults.append(f"bit {bit} is {value}, but {name} drives {readers[0][0]}")
    report.check("revision ties", not faults,
                 f"{len(bits)} revision bits of {REVISION_BITS}, value 0x{expected:02x} as {source} sets it, "
                 "each pair abutting, "
                 f"read at most {reach:.1f} um from the driving tie"
                 + fault_text(faults))


def check_spares(report, designs, macros, config, level, chains, reach_limit, revision, used_spares):
    design = designs[-1][1]
    row_height = float(config["ROW_HEIGHT"])
    groups = check_spare_groups(report, design, macros, level, row_height)

    # After a change the groups' placement still has to reach every cell, and the reach of the spares
    # left unused is stated by type, because a change uses up the spares nearest its logic.
    for label_of, design_of in designs:
        if used_spares is not None:
            label_of += ", used spares included"
        check_spare_reach(report, design_of, macros, spare_groups(design_of, level)[0], reach_limit, label_of)
    used = set()
    if used_spares is not None:
        gates = {SPARE_MIX[kind][0] for kind in SPARE_TIES if kind != "sdfrbpq"}
        used = {entry["cell"] for entry in used_spares[0]
                if design["components"].get(entry["cell"], {}).get("master") in gates}
        state_unused_reach(report, design, macros, groups, used, reach_limit)
    if level == "part":
        blocks = sorted(name for name, c in design["components"].items() if c["master"] == config["PART_RAM"])
        halo_x, halo_y = float(config["PART_RAM_HALO_X"]), float(config["PART_RAM_HALO_Y"])
    else:
        blocks = sorted(name for name, c in design["components"].items()
                        if c["master"] in (config["PART_MASTER"], config["TOP_RAM"]))
        halo_x = halo_y = float(config["PART_HALO"]) - 0.01
    check_spare_keepouts(report, design, macros, groups, blocks, halo_x, halo_y, row_height)
    pin_net, drivers, loads = connections(design, macros)
    if used_spares is not None:
        check_used_spares(report, design, macros, groups, *used_spares, pin_net, drivers, loads)
    check_spare_ties(report, design, macros, groups, pin_net, drivers, loads, used)
    check_spare_clocks(report, design, macros, config, groups, pin_net, drivers)
    check_spare_chains(report, design, config, groups, chains, pin_net, drivers)
    check_reserved_ports(report, design, macros, config, level, pin_net, drivers, loads)
    if level == "top":
        check_revision(report, design, macros, pin_net, loads, revision)


def read_edits(path, design, used_spares):
    """Lines of a case, with its names resolved, after applying its edits of the list of used spares.

    A case may name {used TYPE}, the first listed spare of that type, and {own NET} or {foreign NET},
    the tie net NET (lo0, hi0, lo1, hi1) of the group of the line's cell or of the nearest other group.
    List edits: unlist CELL, list CELL TYPE TIES (added, or replacing the cell's entry)."""
    entries = used_spares[0] if used_spares is not None else None

    def used(match):
        if entries is None:
            sys.exit(f"{path}: {match.group(0)} needs the list of used spares")
        for entry in entries:
            if entry["type"] == match.group(1):
                return entry["cell"]
        sys.exit(f"{path}: the list has no used {match.group(1)}")

    centres = {}
    for name, component in design["components"].items():
        match = re.match(r"(spare_[a-z]+_g\d{3})_", name)
        if match and component["x"] is not None:
            centres.setdefault(match.group(1), []).append((component["x"], component["y"]))
    centres = {group: numpy.mean(points, axis=0) for group, points in centres.items()}

    def tie_net(cell, which, suffix):
        match = re.match(r"(spare_[a-z]+_g\d{3})_", cell)
        if not match or match.group(1) not in centres:
            sys.exit(f"{path}: {cell} belongs to no spare group")
        group = match.group(1)
        if which == "foreign":
            x, y = centres[group]
            group = min((abs(cx - x) + abs(cy - y), other) for other, (cx, cy) in centres.items()
                        if other != group)[1]
        return f"{group}_{suffix}"

    lines = []
    for line in Path(path).read_text().splitlines():
        if not line.split() or line.split()[0].startswith("#"):
            continue
        line = re.sub(r"\{used (\w+)\}", used, line)
        words = line.split()
        if len(words) > 1:
            line = re.sub(r"\{(own|foreign) (\w+)\}", lambda m: tie_net(words[1], m.group(1), m.group(2)), line)
        verb, args = words[0], line.split()[1:]
        if verb in ("unlist", "list"):
            if entries is None:
                sys.exit(f"{path}: '{line}' needs the list of used spares")
            index = next((i for i, entry in enumerate(entries) if entry["cell"] == args[0]), None) if args else None
            if verb == "unlist" and len(args) == 1 and index is not None:
                del entries[index]
            elif verb == "list" and len(args) == 3 and read_ties(args[2]) is not None:
                entry = {"cell": args[0], "type": args[1], "ties": read_ties(args[2]), "where": "a case edit"}
                if index is None:
                    entries.append(entry)
                else:
                    entries[index] = entry
            else:
                sys.exit(f"{path}: cannot apply the list edit '{line}'")
        else:
            lines.append(line)
    return lines


def apply_edits(design, path, lines):
    """Layout edits of a case, applied in memory: remove PATTERN, move CELL X Y, connect CELL PIN NET,
    disconnect CELL PIN, bypass CELL IN OUT, transfer CELL PIN OTHER OTHER_PIN (every load of the net on
    CELL/PIN moves to the net on OTHER/OTHER_PIN)."""
    units = design["units"]

    def cell(name):
        if name not in design["components"]:
            sys.exit(f"{path}: no cell {name} in the layout")
        return design["components"][name]

    def detach(inst, pin):
        for net, terms in design["nets"].items():
            if (inst, pin) in terms:
                terms.remove((inst, pin))
                return net
        return None

    def net_of(inst, pin):
        return next((net for net, terms in design["nets"].items() if (inst, pin) in terms), None)

    for line in lines:
        words = line.split()
        verb, args = words[0], words[1:]
        if verb == "remove" and len(args) == 1:
            names = [name for name in design["components"] if fnmatch.fnmatchcase(name, args[0])]
            if not names:
                sys.exit(f"{path}: no cell matches {args[0]}")
            for name in names:
                del design["components"][name]
            gone = set(names)
            for net, terms in design["nets"].items():
                terms[:] = [term for term in terms if term[0] not in gone]
        elif verb == "move" and len(args) == 3:
            component = cell(args[0])
            component["x"] = round(float(args[1]) * units) / units
            component["y"] = round(float(args[2]) * units) / units
        elif verb == "connect" and len(args) == 3:
            cell(args[0])
            if args[2] not in design["nets"]:
                sys.exit(f"{path}: no net {args[2]} in the layout")
            detach(args[0], args[1])
            design["nets"][args[2]].append((args[0], args[1]))
        elif verb == "disconnect" and len(args) == 2:
            cell(args[0])
            if detach(args[0], args[1]) is None:
                sys.exit(f"{path}: {args[0]}/{args[1]} is on no net")
        elif verb == "bypass" and len(args) == 3:
            cell(args[0])
            source, sink = detach(args[0], args[1]), detach(args[0], args[2])
            if source is None or sink is None:
                sys.exit(f"{path}: {args[0]} has no net on {args[1]} or {args[2]}")
            design["nets"][source] += design["nets"][sink]
            design["nets"][sink] = []
        elif verb == "transfer" and len(args) == 4:
            cell(args[0])
            cell(args[2])
            source = net_of(args[0], args[1])
            if source is None:
                sys.exit(f"{path}: {args[0]}/{args[1]} is on no net")
            target = net_of(args[2], args[3])
            if target is None:
                target = f"{plain_name(args[2])}_{args[3]}_case"
                design["nets"][target] = [(args[2], args[3])]
            moved = [term for term in design["nets"][source] if term != (args[0], args[1])]
            design["nets"][source] = [(args[0], args[1])]
            design["nets"][target] += moved
        else:
            sys.exit(f"{path}: cannot read the edit '{line}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--placed", help="DEF of the placed level")
    parser.add_argument("--routed", help="DEF of the routed level, for the spare rules")
    parser.add_argument("--floorplan", help="DEF at the floorplan, before scan replacement")
    parser.add_argument("--part-lef", help="abstract of the partition, for the top")
    parser.add_argument("--edit", help="a case of edits, applied to every layout in memory")
    parser.add_argument("--reach-limit", type=float,
                        help="largest distance to a spare of each type in um (SPARE_REACH_LIMIT, else 150)")
    parser.add_argument("--rtl", default=str(Path(__file__).resolve().parent.parent / "rtl"),
                        help="RTL folder of the layout, or its regs.sv, for the revision (the checkout's rtl/)")
    parser.add_argument("--used-spares",
                        help="list of the spares that a metal-only change uses (cell, type, tied inputs, use)")
    arguments = parser.parse_args()
    if not arguments.placed and not arguments.routed:
        parser.error("a placed or a routed DEF is needed")
    if arguments.used_spares and not arguments.routed:
        parser.error("the used spares are checked on a routed DEF")

    config = read_config(arguments.config)
    macros = {}
    read_lef(config["SC_LEF"], macros)
    for ram in (config["PART_RAM"], config["TOP_RAM"]):
        read_lef(f"{config['SRAM_DIR']}/lef/{ram}.lef", macros)
    if arguments.part_lef:
        read_lef(arguments.part_lef, macros)

    revision = read_revision(arguments.rtl) if arguments.level == "top" else None
    used_spares = read_used_spares(arguments.used_spares) if arguments.used_spares else None

    # the placed layout for the floorplan rules, the routed one for the spares, and the reach on each
    designs = []
    for label, path in (("placed", arguments.placed), ("routed", arguments.routed)):
        if path:
            designs.append((label, read_def(path)))
    if arguments.edit:
        lines = read_edits(arguments.edit, designs[-1][1], used_spares)
        for _, design in designs:
            apply_edits(design, arguments.edit, lines)
    design = designs[0][1]
    reach_limit = arguments.reach_limit or float(config.get("SPARE_REACH_LIMIT", 150))

    report = Report()
    if arguments.level == "part":
        floorplan = read_def(arguments.floorplan) if arguments.floorplan else None
        check_part(report, design, macros, config, floorplan)
    else:
        check_top(report, design, macros, config)
    chains = int(config["PART_CHAINS" if arguments.level == "part" else "TOP_CHAINS"])
    check_spares(report, designs, macros, config, arguments.level, chains, reach_limit, revision, used_spares)
    print(f"{report.failed} rules broken" if report.failed else "floorplan rules met")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
