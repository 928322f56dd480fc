#!/usr/bin/env python3
"""Draw the area of the metal-only ECO: cells in grey, unused spares in blue, used spares in red,
the changed register in orange, and the new wiring by layer."""

import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
WIRE_COLORS = {"Metal1": 0x303030, "Metal2": 0x1060E0, "Metal3": 0x10A040, "Metal4": 0x9020C0}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                components[match.group(1).replace("\\", "")] = (
                    match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
        elif section == "NETS":
            if line.startswith("    - "):
                current = line.split()[1]
                nets[current] = []
            if current is not None:
                nets[current].append(line)
    return units, components, {name: "".join(lines) for name, lines in nets.items()}


def segments(wiring, units):
    found = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", wiring)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
        if len(points) != 2:
            continue
        x0, y0 = int(points[0][0]), int(points[0][1])
        x1 = x0 if points[1][0] == "*" else int(points[1][0])
        y1 = y0 if points[1][1] == "*" else int(points[1][1])
        found.append((layer, x0 / units, y0 / units, x1 / units, y1 / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's DEF")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF, with the new wiring")
    parser.add_argument("--used-spares", required=True)
    parser.add_argument("--register", action="append", default=[], help="changed register, drawn in orange")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=40.0)
    parser.add_argument("--pixels", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, components, _nets = read_def(args.def_path)
    _units, _components, routed = read_def(args.routed)
    used = {line.split("\t")[0] for line in Path(args.used_spares).read_text().splitlines()
            if line and not line.startswith("#")}

    def box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return x, y, x + width, y + height

    marked = [box(name) for name in used] + [box(name) for name in args.register]
    x_low = min(b[0] for b in marked) - args.margin
    y_low = min(b[1] for b in marked) - args.margin
    x_high = max(b[2] for b in marked) + args.margin
    y_high = max(b[3] for b in marked) + args.margin

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(
        ("cell", "spare", "used", "register", *WIRE_COLORS), start=1)}
    for name, (master, _x, _y, _orient) in components.items():
        if name.startswith("FILLER") or master not in sizes:
            continue
        cell = box(name)
        if cell[2] < x_low or cell[0] > x_high or cell[3] < y_low or cell[1] > y_high:
            continue
        if name in used:
            kind = "used"
        elif name in args.register:
            kind = "register"
        elif name.startswith("spare_"):
            kind = "spare"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(*cell))

    # wiring of the nets that the scratch session routed, branches included
    wires = 0
    for name, wiring in routed.items():
        for layer, x0, y0, x1, y1 in segments(wiring, units):
            if layer in WIRE_COLORS:
                half = 0.6
                top.shapes(layers[layer]).insert(db.DBox(min(x0, x1) - half, min(y0, y1) - half,
                                                         max(x0, x1) + half, max(y0, y1) + half))
                wires += 1

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    colors = {"cell": (0xD8D8D8, 0x909090), "spare": (0x90C0F0, 0x3060A0), "used": (0xE02020, 0x800000),
              "register": (0xF0A020, 0x905000)}
    colors.update({layer: (color, color) for layer, color in WIRE_COLORS.items()})
    for kind, index in layers.items():
        fill, frame = colors[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(x_low, y_low, x_high, y_high))
    height = int(args.pixels * (y_high - y_low) / (x_high - x_low))
    view.save_image(args.out, args.pixels, max(height, 300))
    print(f"{len(used)} used spares, {wires} wire pieces in {x_low:.0f} {y_low:.0f} {x_high:.0f} {y_high:.0f} um")


if __name__ == "__main__":
    main()
