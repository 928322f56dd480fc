#!/usr/bin/env python3
"""The L's area from the top's die outline, and the partition's utilization at the floorplan and placed."""

from layout import cell_areas, core_box, polygon_area, read_def, read_lef
from sta_common import Failure, Verdict, main_wrapper, parser, table


def cell_area(layout, masters):
    cells = cell_areas(layout, masters)
    logic = sum(area for _, area, kind in cells.values() if kind == "cell")
    macros = sum(area for _, area, kind in cells.values() if kind == "macro")
    return logic, macros


def main():
    arguments = parser(__doc__)
    arguments.add_argument("--top-def", required=True, help="the top's placed DEF")
    arguments.add_argument("--part-floorplan-def", required=True, help="the partition's DEF at the floorplan, before scan")
    arguments.add_argument("--part-def", required=True, help="the partition's placed DEF")
    arguments.add_argument("--lef", action="append", required=True)
    arguments.add_argument("--part-master", default="dbf_part")
    arguments.add_argument("--core-margin", type=float, nargs=2, required=True, metavar=("X", "Y"),
                           help="the partition's core margin inside its die, in um")
    arguments.add_argument("--max-area", type=float, required=True, help="largest L in mm2")
    arguments.add_argument("--utilization", type=float, required=True, help="starting utilization in percent")
    arguments.add_argument("--outline", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                           help="the partition's die frozen at RTL freeze, in um")
    args = arguments.parse_args()

    masters, sites = read_lef(args.lef)
    verdict = Verdict()

    top = read_def(args.top_def)
    if len(top["die"]) < 6:
        verdict.fail("L outline", f"{args.top_def}: the die is a rectangle of {len(top['die'])} corners, not an L")
    area = polygon_area(top["die"]) / 1e6
    xs = [x for x, _ in top["die"]]
    ys = [y for _, y in top["die"]]
    instances = [name for name, master in top["cells"] if master == args.part_master]
    print(f"top {top['design']}: L of {area:.4f} mm2 in a box of {max(xs) - min(xs):.2f} x {max(ys) - min(ys):.2f} um, "
          f"{len(top['die'])} corners, {len(instances)} instances of {args.part_master} ({' '.join(instances)})")
    verdict.check("L area", area < args.max_area, f"{area:.4f} mm2 against {args.max_area:g} mm2")
    if not instances:
        verdict.fail("partitions", f"the top holds no instance of {args.part_master}")

    # the core as the floorplan sets it, the die less its margins
    layouts = {"floorplan": read_def(args.part_floorplan_def), "placed": read_def(args.part_def)}
    margin_x, margin_y = args.core_margin
    boxes = {}
    for stage, layout in layouts.items():
        if layout["design"] != args.part_master:
            raise Failure(f"the {stage} DEF is {layout['design']}, not {args.part_master}")
        xs = [x for x, _ in layout["die"]]
        ys = [y for _, y in layout["die"]]
        boxes[stage] = (min(xs) + margin_x, min(ys) + margin_y, max(xs) - margin_x, max(ys) - margin_y)
        die = (max(xs) - min(xs), max(ys) - min(ys))
        verdict.check(f"outline, {stage}", all(abs(side - frozen) < 0.01 for side, frozen in zip(die, args.outline)),
                      f"{die[0]:.2f} x {die[1]:.2f} um against the frozen {args.outline[0]:g} x {args.outline[1]:g} um")
    if boxes["floorplan"] != boxes["placed"]:
        raise Failure(f"the placed core {boxes['placed']} differs from the floorplan's {boxes['floorplan']}")
    left, bottom, right, top_edge = boxes["floorplan"]
    width, height = right - left, top_edge - bottom
    core = width * height
    rows = core_box(layouts["floorplan"], sites)
    if rows != boxes["floorplan"]:
        print(f"note: the rows cover {rows[2] - rows[0]:.2f} x {rows[3] - rows[1]:.2f} um of the "
              f"{width:.2f} x {height:.2f} um core")

    rows = []
    figures = {}
    for stage, layout in layouts.items():
        logic, macros = cell_area(layout, masters)
        figures[stage] = 100 * (logic + macros) / core
        rows.append([stage, f"{logic:.0f}", f"{macros:.0f}", f"{figures[stage]:.2f}"])
    print(f"partition core {width:.2f} x {height:.2f} um, {core:.0f} um2")
    print(table(["partition", "cells (um2)", "macros (um2)", "utilization (%)"], rows))

    # The outline is frozen, so the netlist must fit it at the target, and a smaller one leaves the
    # core below it.
    start = figures["floorplan"]
    verdict.check("starting utilization", start <= args.utilization,
                  f"{start:.2f}% at the floorplan in the frozen outline, at most {args.utilization:g}%")
    print(f"placed utilization {figures['placed']:.2f}%, reported only")
    return verdict.finish("area and utilization")


if __name__ == "__main__":
    main_wrapper(main)
