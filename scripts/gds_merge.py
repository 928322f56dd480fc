#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with every cell's layout merged in by name."""
import argparse
import os
import sys

import klayout.db as db


def read_def(def_path, tech_path, map_path, lef_paths):
    tech = db.Technology()
    tech.load(tech_path)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(map_path)
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False
    # cells come empty from the DEF and take their shapes from the GDS libraries only
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def fill_cell(target, name, libraries, pending):
    cell = target.cell(name)
    for library in libraries:
        source = library.cell(name)
        if source is None:
            continue
        for layer in source.layout().layer_indexes():
            info = source.layout().get_info(layer)
            shapes = source.shapes(layer)
            if shapes.is_empty():
                continue
            cell.shapes(target.layer(info)).insert(shapes)
        for instance in source.each_inst():
            child_name = instance.cell.name
            child = target.cell(child_name)
            if child is None:
                child = target.create_cell(child_name)
                pending.append(child_name)
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            cell.insert(array)
        return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries, first match wins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.tech, args.map, args.lef)
    top_cells = list(layout.each_top_cell())
    if len(top_cells) != 1:
        sys.exit(f"FAIL: the DEF gives {len(top_cells)} top cells")
    top = layout.cell(top_cells[0])

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    pending = [layout.cell(index).name for index in top.each_child_cell()]
    pending = [name for name in pending if layout.cell(name).is_empty()]
    missing = []
    filled = set()
    while pending:
        name = pending.pop()
        if name in filled:
            continue
        filled.add(name)
        if not layout.cell(name).is_empty():
            continue
        if not fill_cell(layout, name, libraries, pending):
            missing.append(name)

    # the DEF reader leaves via cells and the top; every other cell must have come from a library
    if missing:
        sys.exit("FAIL: no layout for " + ", ".join(sorted(missing)))
    # no time stamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: top {top.name}, {len(filled)} cells merged from {len(libraries)} libraries")


if __name__ == "__main__":
    main()
