#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan rules of the specification."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
NORTH_PORTS = ["clk_bf", "rst_n", "pclk", "presetn", "psel", "penable", "pwrite", "paddr*", "pwdata*",
               "prdata*", "pready", "pslverr"]
EAST_PORTS = ["beam_data*", "beam_index*", "beam_valid", "beam_clk", "scan_clk", "scan_en", "scan_mode", "scan_in*",
              "scan_out*"]
NOTCH_PORTS = ["cnv_data*", "cnv_valid", "cnv_clk"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, rule, passed, detail):
        print(f"{'ok  ' if passed else 'FAIL'} {rule}: {detail}")
        if not passed:
            self.failed += 1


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
        macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                        "block": kind is not None and kind.group(1) == "BLOCK", "pins": pins}


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design = {"die": points, "units": units, "rows": [], "components": {}, "pins": {}, "nets": {}}
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.group(2, 3, 4, 5, 6, 7))
        design["rows"].append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, count_y, step_y))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if match:
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "x": int(place.group(1)) / units if place else None,
                "y": int(place.group(2)) / units if place else None,
                "orient": place.group(3) if place else None}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pin = {"net": match.group(2), "use": use.group(1) if use else "SIGNAL", "layer": None}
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
    return design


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
    report.check("utilization", target - 1.0 <= utilization <= target + 0.05,
                 f"{utilization:.2f}% of the core at the floorplan, before scan, against {target:g}%")


def check_scan(report, design, macros, config, chains):
    twins = dict(pair.split(":") for pair in config["SCAN_PAIRS"].split())
    excluded = config.get("SCAN_EXCLUDE", "").split()
    plain = [name for name, c in design["components"].items() if c["master"] in twins]
    kept = [name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    plain = [name for name in plain if name not in kept]
    scan = {name for name, c in design["components"].items() if c["master"] in twins.values()}
    report.check("scan flops", not plain and scan,
                 f"{len(scan)} scan flops, {len(plain)} plain flops" + (f", such as {plain[0]}" if plain else "")
                 + (f", {len(kept)} kept out of the chains ({', '.join(kept)})" if kept else ""))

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
    lengths = []
    sync = config["SYNC_FIRST_STAGE"]
    for index in range(chains):
        start = port_of.get(f"scan_in[{index}]")
        if start is None:
            report.check("chains", False, f"chain {index} has no scan_in port net")
            continue
        net, length, last, closed = start, 0, None, False
        while True:
            flops, ports = next_link(net)
            if f"scan_out[{index}]" in ports and length:
                closed = True
                break
            flops = [inst for inst in flops if inst not in seen]
            if len(flops) != 1:
                break
            last = flops[0]
            seen.add(last)
            length += 1
            net = output.get(last)
        report.check("chains", closed,
                     f"chain {index}: {length} flops" + ("" if closed else ", not closed at its scan output"))
        lengths.append(length)
        if last is not None:
            report.check("chain ends", not fnmatch.fnmatchcase(last, sync),
                         f"chain {index} ends on {last}")
    # shift time follows the longest chain
    spread = int(config["CHAIN_SPREAD"])
    if lengths:
        report.check("chain balance", max(lengths) - min(lengths) <= spread,
                     f"chains of {min(lengths)} to {max(lengths)} flops, at most {spread} apart")
    missing = scan - seen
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


def check_part(report, design, macros, config, floorplan):
    if floorplan:
        check_utilization(report, floorplan, macros, float(config["CORE_UTILIZATION"]), float(config["ROW_HEIGHT"]))
    rams = sorted(name for name, c in design["components"].items() if c["master"] == config["PART_RAM"])
    die = design["die"]
    width = max(x for x, _ in die) - min(x for x, _ in die)
    middle = (max(y for _, y in die) + min(y for _, y in die)) / 2
    report.check("outline", abs(width - float(config["PART_WIDTH"])) < 0.01,
                 f"partition {width:.2f} um wide against {config['PART_WIDTH']} um")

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--placed", required=True, help="DEF of the placed level")
    parser.add_argument("--floorplan", help="DEF at the floorplan, before scan replacement")
    parser.add_argument("--part-lef", help="abstract of the partition, for the top")
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    macros = {}
    read_lef(config["SC_LEF"], macros)
    for ram in (config["PART_RAM"], config["TOP_RAM"]):
        read_lef(f"{config['SRAM_DIR']}/lef/{ram}.lef", macros)
    if arguments.part_lef:
        read_lef(arguments.part_lef, macros)

    report = Report()
    design = read_def(arguments.placed)
    if arguments.level == "part":
        floorplan = read_def(arguments.floorplan) if arguments.floorplan else None
        check_part(report, design, macros, config, floorplan)
    else:
        check_top(report, design, macros, config)
    print(f"{report.failed} rules broken" if report.failed else "floorplan rules met")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
