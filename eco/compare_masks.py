#!/usr/bin/env python3
"""List the GDS layers whose shapes differ between two releases of a layout.

Shapes are compared as drawn, cell by cell: the top cell's own shapes on each layer, the top cell's
instances, and every other cell's shapes and instances under its name. A layer differs when any
shape of it is added or removed in any cell.
"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb


def layer_names(map_path):
    names = {}
    for line in Path(map_path).read_text().splitlines():
        words = line.split()
        if len(words) < 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = words[:4]
        if not (number.isdigit() and datatype.isdigit()):
            continue
        key = (int(number), int(datatype))
        label = name if purpose.startswith("NET") or purpose == "PIN" and name.startswith(("Via", "TopVia")) else f"{name} {purpose}"
        names.setdefault(key, label)
    return names


def shapes_by_layer(layout, cell):
    found = defaultdict(set)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[(info.layer, info.datatype)].add(str(shape))
    return found


def instances(cell):
    found = defaultdict(set)
    for instance in cell.each_inst():
        found[instance.cell.name].add(f"{instance.cplx_trans} {instance.na} {instance.nb} {instance.a} {instance.b}")
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    keys = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--map", required=True, help="the kit's stream map, for layer names")
    args = parser.parse_args()

    names = layer_names(args.map)
    before = kdb.Layout()
    before.read(args.before)
    after = kdb.Layout()
    after.read(args.after)
    top_before = before.top_cell()
    top_after = after.top_cell()
    if top_before.name != top_after.name:
        print(f"FAIL top cells differ: {top_before.name} and {top_after.name}")
        return 1

    counts = defaultdict(lambda: [0, 0, 0, 0])
    cells_before = {cell.name: cell for cell in before.each_cell()}
    cells_after = {cell.name: cell for cell in after.each_cell()}
    changed_cells = []
    for name in sorted(set(cells_before) | set(cells_after)):
        if name not in cells_before or name not in cells_after:
            changed_cells.append(f"{name}: only in {'the second' if name in cells_after else 'the first'} layout")
            continue
        old = shapes_by_layer(before, cells_before[name])
        new = shapes_by_layer(after, cells_after[name])
        for key in set(old) | set(new):
            entry = counts[key]
            entry[0] += len(old.get(key, ()))
            entry[1] += len(new.get(key, ()))
            entry[2] += len(new.get(key, set()) - old.get(key, set()))
            entry[3] += len(old.get(key, set()) - new.get(key, set()))
        # a placed via or cell that comes or goes changes every layer that it draws
        old_instances = instances(cells_before[name])
        new_instances = instances(cells_after[name])
        for child in sorted(set(old_instances) | set(new_instances)):
            added = len(new_instances.get(child, set()) - old_instances.get(child, set()))
            removed = len(old_instances.get(child, set()) - new_instances.get(child, set()))
            if not added and not removed:
                continue
            changed_cells.append(f"{name}: {child} placed {added} more, {removed} fewer")
            source = after if child in cells_after else before
            for key in cell_layers(source, child):
                counts[key][2] += added
                counts[key][3] += removed

    print("shapes drawn in cells, and shapes or placed vias and cells added and removed")
    print(f"{'layer':<24}{'GDS':>8}{'before':>10}{'after':>10}{'added':>8}{'removed':>9}  mask")
    differing = []
    for key in sorted(counts):
        shapes_old, shapes_new, added, removed = counts[key]
        label = names.get(key, "")
        state = "new" if added or removed else "same"
        if state == "new":
            differing.append(label or f"{key[0]}/{key[1]}")
        print(f"{label:<24}{key[0]:>4}/{key[1]:<3}{shapes_old:>10}{shapes_new:>10}{added:>8}{removed:>9}  {state}")
    for line in changed_cells:
        print("cell", line)
    print(f"layers that differ: {' '.join(differing) if differing else 'none'}")
    print(f"cell changes: {len(changed_cells)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
