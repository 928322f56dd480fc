#!/usr/bin/env python3
"""Plan an ECO patch on the routed layout: where each new cell goes, which copy of a buffered net,
which clock leaf and reset copy feeds it, and where each new flop joins a scan chain.

Writes a plan that the layout script reads line by line (net, cell and rewire lines).
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
import scan_shift  # noqa: E402

MAX_FANOUT = 8


def read_def_locations(path):
    """Lower-left corner of each placed component, in microns."""
    locations = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--placed", required=True, help="netlist of the routed top")
    parser.add_argument("--part", required=True, help="netlist of the partition, for the chains")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = json.loads(Path(args.patch).read_text())
    netlist = eco_patch.Netlist(args.placed)
    locations = read_def_locations(args.def_path)

    driver_of = {}
    loads_of = {}
    for inst, (cell, pins) in netlist.insts.items():
        for pin, net in pins.items():
            if pin in ("Y", "X", "Q", "Q_N", "GCLK") or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                driver_of[net] = inst
            else:
                loads_of.setdefault(net, []).append((inst, pin))
    for port, kind in netlist.ports.items():
        if kind == "input":
            driver_of[port] = None

    cells = patch["cells"]
    new_cells = {cell["name"]: cell for cell in cells}
    new_driver = {}
    new_loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in ("Y", "X", "Q"):
                new_driver[net] = cell["name"]
            else:
                new_loads.setdefault(net, []).append(cell["name"])
    for entry in patch["rewired"]:
        new_loads.setdefault(entry["net"], []).append(entry["inst"])

    # place each new cell at the mean of its drivers and loads, the new ones as estimated
    position = {}

    def anchors(cell):
        points = []
        for pin, net in cell["pins"].items():
            if pin in ("RESET_B", "CLK", "SCE", "SCD"):
                continue
            if pin in ("Y", "X", "Q"):
                for load in new_loads.get(net, []):
                    points.append(position.get(load) or locations.get(load))
            elif net in new_driver:
                points.append(position.get(new_driver[net]))
            elif driver_of.get(net) is not None:
                points.append(locations.get(driver_of[net]))
        return [point for point in points if point is not None]

    for _ in range(30):
        for cell in cells:
            points = anchors(cell)
            if points:
                position[cell["name"]] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))
    missing = [cell["name"] for cell in cells if cell["name"] not in position]
    if missing:
        raise SystemExit(f"no anchor for {', '.join(missing)}")

    added_loads = {}

    def headroom(net):
        return MAX_FANOUT - len(loads_of.get(net, [])) - added_loads.get(net, 0)

    def nearest(candidates, point, what):
        scored = sorted(candidates, key=lambda net: (headroom(net) <= 0,
                                                     distance(locations.get(driver_of.get(net), point), point)
                                                     if driver_of.get(net) else 0.0, net))
        if not scored:
            raise SystemExit(f"no net for {what}")
        chosen = scored[0]
        if headroom(chosen) <= 0:
            chosen = split(chosen, point, what)
        added_loads[chosen] = added_loads.get(chosen, 0) + 1
        return chosen

    # A net at its fanout limit hands its load nearest the new cell to a buffer, which also
    # drives the new cell, so that no placed cell moves or changes size.
    splits = []

    def split(net, point, what):
        movable = [(inst, pin) for inst, pin in loads_of.get(net, [])
                   if inst != "port" and pin not in ("CLK", "SCD", "SCE") and inst in locations]
        if not movable:
            raise SystemExit(f"{net} for {what} is at its fanout limit and has no load to hand over")
        inst, pin = min(movable, key=lambda load: (distance(locations[load[0]], point), load))
        name = f"eco_split_{len(splits)}"
        output = f"eco_net_split_{len(splits)}"
        splits.append(name)
        buffer = {"name": name, "master": "sg13g2_buf_1", "kind": "logic", "pins": {"A": net, "X": output}}
        cells.append(buffer)
        patch["nets"].append(output)
        here = locations[inst]
        position[name] = ((here[0] + point[0]) / 2, (here[1] + point[1]) / 2)
        loads_of[net] = [load for load in loads_of[net] if load != (inst, pin)]
        loads_of[output] = [(inst, pin)]
        driver_of[output] = None
        added_loads[net] = added_loads.get(net, 0) + 1
        patch["rewired"].append({"inst": inst, "pin": pin, "net": output})
        print(f"note: {net} is at its fanout limit; {name} takes over {inst}/{pin} for {what}")
        return output

    # data and reset inputs from the nearest copy with room
    equivalents = patch.get("equivalents", {})
    for cell in list(cells):
        point = position[cell["name"]]
        for pin, net in list(cell["pins"].items()):
            if pin in ("Y", "X", "Q") or net is None or net.startswith("eco_net_"):
                continue
            cell["pins"][pin] = nearest(equivalents.get(net, [net]), point, f"{cell['name']}/{pin}")
    for entry in patch["rewired"]:
        if not entry["net"].startswith("eco_net_"):
            added_loads[entry["net"]] = added_loads.get(entry["net"], 0) + 1

    # chains of the routed top, and each flop's chain and clock leaf
    liberty = [scan_shift.CELL_LIBERTY] + sorted(scan_shift.SRAM_LIBERTY.glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))
    texts = {path: Path(path).read_text() for path in (args.placed, args.part)}
    design = scan_shift.load("top", texts, scan_shift.read_cells(liberty))
    config = scan_shift.read_config(scan_shift.ROOT / "flow" / "config.mk")
    chains, _loose = scan_shift.trace_design(design, config["SYNC_FIRST_STAGE"])
    chain_of = {}
    chain_length = {}
    for chain in chains:
        names = [design.leaves[number][0] for number in chain.flops]
        if any("/" in name for name in names):
            continue
        chain_length[chain.index] = len(names)
        for name in names:
            chain_of[name] = chain.index
    added_to_chain = {index: 0 for index in chain_length}
    print("top chains before: " + ", ".join(f"{index}: {length}" for index, length in sorted(chain_length.items())))

    flops_on_leaf = {}
    for inst, (cell, pins) in netlist.insts.items():
        if "SCD" in pins and inst in chain_of:
            flops_on_leaf.setdefault(pins["CLK"], []).append(inst)

    rewired = list(patch["rewired"])
    scan_input = {}
    scan_enable_nets = sorted({pins["SCE"] for _inst, (_cell, pins) in netlist.insts.items() if "SCE" in pins})
    for cell in cells:
        if cell["kind"] != "register":
            continue
        point = position[cell["name"]]
        leaves = sorted({netlist.insts[sibling][1]["CLK"] for sibling in cell["clock_siblings"]})
        leaves = [leaf for leaf in leaves if leaf in flops_on_leaf]

        # a leaf with room near the cell, and a flop on it whose chain has taken the fewest
        def leaf_score(leaf):
            driver = driver_of.get(leaf)
            near = distance(locations.get(driver, point), point) if driver else 1e9
            fewest = min(added_to_chain[chain_of[flop]] for flop in flops_on_leaf[leaf])
            return (headroom(leaf) <= 0, fewest, near)

        leaf = min(leaves, key=leaf_score)
        if headroom(leaf) <= 0:
            raise SystemExit(f"no clock leaf with room for {cell['name']}")
        added_loads[leaf] = added_loads.get(leaf, 0) + 1
        follower = min(flops_on_leaf[leaf], key=lambda flop: (added_to_chain[chain_of[flop]],
                                                              distance(locations[flop], point), flop))
        chain = chain_of[follower]
        added_to_chain[chain] += 1
        cell["pins"]["CLK"] = leaf
        cell["pins"]["SCD"] = scan_input.get(follower, netlist.insts[follower][1]["SCD"])
        scan_input[follower] = cell["pins"]["Q"]
        cell["pins"]["SCE"] = nearest(scan_enable_nets, point, f"{cell['name']}/SCE")
        rewired.append({"inst": follower, "pin": "SCD", "net": cell["pins"]["Q"]})
        cell["chain"] = chain
        cell["follower"] = follower
    print("top chains after: " + ", ".join(f"{index}: {chain_length[index] + added_to_chain[index]}"
                                           for index in sorted(chain_length)))

    lines = [f"net {net}" for net in patch["nets"]]
    for cell in cells:
        x, y = position[cell["name"]]
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()) if net)
        lines.append(f"cell {{{cell['name']}}} {cell['master']} {x:.3f} {y:.3f} {{{pins}}}")
    for entry in rewired:
        lines.append(f"rewire {{{entry['inst']}}} {entry['pin']} {{{entry['net']}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    over = sorted(net for net in added_loads if headroom(net) < 0)
    print(f"plan: {len(cells)} cells, {len(rewired)} rewired pins; nets over the fanout limit: {over or 'none'}")
    for cell in cells:
        if cell["kind"] == "register":
            print(f"  {cell['name']}: chain {cell['chain']} before {cell['follower']}, clock {cell['pins']['CLK']}")


if __name__ == "__main__":
    main()
