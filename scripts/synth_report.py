#!/usr/bin/env python3
"""Cell, flop and area figures of a synthesized level, read from its reports."""

import argparse
import pathlib
import re
import sys

KIT_PREFIX = "sg13g2_"
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")


def read_cells(path):
    cells = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match:
            count, area, name = match.groups()
            cells[name] = (int(count), float(area))
    if not cells:
        sys.exit(f"{path}: no cell lines")
    return cells


def read_flops(path):
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "total":
            return int(words[1])
    sys.exit(f"{path}: no total line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=pathlib.Path,
                        help="synthesis output folders, such as build/synth/dbf_part")
    parser.add_argument("--max-cell-area", type=float,
                        help="fail if a level's standard cells, RAMs and blocks left out, exceed this many um2")
    arguments = parser.parse_args()
    over = []

    print(f"{'level':<12}{'cells':>10}{'buffers':>10}{'flops':>10}"
          f"{'cell um2':>14}{'RAM um2':>14}{'RAMs':>6}{'blocks':>8}")
    for folder in arguments.folders:
        cells = read_cells(folder / "cells.rpt")
        flops = read_flops(folder / "flops.rpt")

        standard = {name: value for name, value in cells.items() if name.startswith(KIT_PREFIX)}
        buffers = sum(count for name, (count, _) in standard.items() if BUFFER.match(name))
        logic = sum(count for count, _ in standard.values()) - buffers
        cell_area = sum(area for _, area in standard.values())

        memories = {name: value for name, value in cells.items() if name.startswith("RM_IHPSG13_")}
        ram_count = sum(count for count, _ in memories.values())
        ram_area = sum(area for _, area in memories.values())

        known = set(standard) | set(memories) | {"cells"}
        blocks = sum(count for name, (count, _) in cells.items() if name not in known)

        print(f"{folder.name:<12}{logic:>10}{buffers:>10}{flops:>10}"
              f"{cell_area:>14.0f}{ram_area:>14.0f}{ram_count:>6}{blocks:>8}")
        if arguments.max_cell_area is not None:
            if cell_area > arguments.max_cell_area:
                over.append(f"FAIL area_budget: {folder.name} has {cell_area:.0f} um2 of cells, "
                            f"over the budget of {arguments.max_cell_area:.0f} um2")
            else:
                print(f"PASS area_budget: {folder.name} has {cell_area:.0f} um2 of cells, "
                      f"{arguments.max_cell_area - cell_area:.0f} um2 under the budget of "
                      f"{arguments.max_cell_area:.0f} um2")
    for line in over:
        print(line)
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
