#!/usr/bin/env python3
"""Outline of the L at the starting utilization, from the synthesized areas of both levels."""

import argparse
import pathlib
import re
import sys

PART_WIDTH = 1510.0
GAP = 20.0
NORTH_CHANNEL = 60.0
SOUTH_CHANNEL = 60.0
EAST_CHANNEL = 40.0
LIMIT_MM2 = 7.0


def areas(folder):
    cells = 0.0
    rams = 0.0
    seen = False
    for line in (folder / "cells.rpt").read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not match:
            continue
        seen = True
        name = match.group(3)
        if name.startswith("sg13g2_"):
            cells += float(match.group(2))
        elif name.startswith("RM_IHPSG13_"):
            rams += float(match.group(2))
    if not seen:
        sys.exit(f"{folder}: no cell lines in cells.rpt")
    return cells, rams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("part", type=pathlib.Path, help="synthesis folder of dbf_part")
    parser.add_argument("top", type=pathlib.Path, help="synthesis folder of dbf_top")
    parser.add_argument("--utilization", type=float, default=0.62)
    arguments = parser.parse_args()

    part_cells, part_rams = areas(arguments.part)
    top_cells, top_rams = areas(arguments.top)

    # partitions and the top region share one column width
    part_height = (part_cells + part_rams) / arguments.utilization / PART_WIDTH
    top_height = (top_cells + top_rams) / arguments.utilization / PART_WIDTH

    # north band: u_part0, u_part1 and the channel below them, across the die
    width = 3 * PART_WIDTH + 2 * GAP + EAST_CHANNEL
    north = part_height + NORTH_CHANNEL

    # east column: top region, u_part3, u_part2 and the south channel
    east_width = GAP + PART_WIDTH + EAST_CHANNEL
    height = top_height + GAP + part_height + GAP + part_height + SOUTH_CHANNEL
    if height < north:
        sys.exit("east column is shorter than the north band; the plan's L does not apply")
    area_mm2 = (width * north + east_width * (height - north)) / 1e6

    print(f"partition      {PART_WIDTH:.0f} x {part_height:.0f} um")
    print(f"top region     {PART_WIDTH:.0f} x {top_height:.0f} um")
    print(f"die            {width:.0f} x {height:.0f} um, notch {width - east_width:.0f} x {height - north:.0f} um")
    print(f"L area         {area_mm2:.2f} mm2 against {LIMIT_MM2:.1f}")
    return 0 if area_mm2 < LIMIT_MM2 else 1


if __name__ == "__main__":
    sys.exit(main())
