#!/usr/bin/env python3
"""Draw the area of an ECO: placed cells in grey, the cells that the ECO added in red."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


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


def read_components(path):
    units = 1000.0
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                found[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                               match.group(5))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=15.0)
    parser.add_argument("--pixels", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    after = read_components(args.def_path)
    before = read_components(args.start)
    added = {name for name in after if name not in before and not name.startswith("FILLER")}
    if not added:
        raise SystemExit("the ECO added no cell")

    def box(name):
        master, x, y, orient = after[name]
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return x, y, x + width, y + height

    boxes = [box(name) for name in added]
    x_low = min(b[0] for b in boxes) - args.margin
    y_low = min(b[1] for b in boxes) - args.margin
    x_high = max(b[2] for b in boxes) + args.margin
    y_high = max(b[3] for b in boxes) + args.margin

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    placed = layout.layer(1, 0)
    new = layout.layer(2, 0)
    for name, (master, x, y, _orient) in after.items():
        if name.startswith("FILLER") or master not in sizes:
            continue
        cell = box(name)
        if cell[2] < x_low or cell[0] > x_high or cell[3] < y_low or cell[1] > y_high:
            continue
        shape = db.DBox(*cell)
        top.shapes(new if name in added else placed).insert(shape)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for layer, fill, frame in ((placed, 0xC8C8C8, 0x707070), (new, 0xE02020, 0x800000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(x_low, y_low, x_high, y_high))
    height = int(args.pixels * (y_high - y_low) / (x_high - x_low))
    view.save_image(args.out, args.pixels, max(height, 200))
    print(f"{len(added)} added cells in {x_low:.0f} {y_low:.0f} {x_high:.0f} {y_high:.0f} um")


if __name__ == "__main__":
    main()
