"""Cell sizes from LEF and the outline, rows and cells of a DEF."""

import re
from pathlib import Path

from sta_common import Failure


def read_file(path, what):
    if not path or not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Failure(f"cannot read {what}: '{path}'")
    return Path(path).read_text(errors="replace")


def read_lef(paths):
    """{master: {"width", "height", "class"}} and {site: height} from LEF files."""
    masters, sites = {}, {}
    for path in paths:
        text = read_file(path, "LEF")
        for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", match.group(2), re.M)
            if not size or not kind:
                raise Failure(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": " ".join(kind.group(1).split())}
        for match in re.finditer(r"^[ \t]*SITE[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    """The outline in um, the rows and the cells of a DEF."""
    text = read_file(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.S | re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        raise Failure(f"{path}: DIEAREA has {len(points)} points")
    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        rows.append({"site": match.group(2), "x": int(match.group(3)) / scale, "y": int(match.group(4)) / scale,
                     "columns": int(match.group(5)), "lines": int(match.group(6)),
                     "step_x": int(match.group(7) or 0) / scale, "step_y": int(match.group(8) or 0) / scale})
    cells = []
    body = section(text, "COMPONENTS", path)
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise Failure(f"{path}: unreadable component '{entry[:60]}'")
        cells.append((match.group(1), match.group(2)))
    declared = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if int(declared.group(1)) != len(cells):
        raise Failure(f"{path}: COMPONENTS declares {declared.group(1)} cells and lists {len(cells)}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    return {"design": design.group(1) if design else "", "die": points, "rows": rows, "cells": cells}


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def core_box(layout, sites):
    """The rows' bounding box in um."""
    if not layout["rows"]:
        raise Failure(f"{layout['design']}: no rows")
    boxes = []
    for row in layout["rows"]:
        if row["site"] not in sites:
            raise Failure(f"no LEF site {row['site']}")
        width, height = sites[row["site"]]
        step_x = row["step_x"] or width
        step_y = row["step_y"] or height
        boxes.append((row["x"], row["y"], row["x"] + (row["columns"] - 1) * step_x + width,
                      row["y"] + (row["lines"] - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def cell_areas(layout, masters):
    """Area of each cell as {name: (master, area, kind)}, kind "macro", "filler" or "cell"."""
    found = {}
    for name, master in layout["cells"]:
        if master not in masters:
            raise Failure(f"{layout['design']}: no LEF for {master} of {name}")
        entry = masters[master]
        if entry["class"].startswith("BLOCK"):
            kind = "macro"
        elif entry["class"] == "CORE SPACER":
            kind = "filler"
        else:
            kind = "cell"
        found[name] = (master, entry["width"] * entry["height"], kind)
    return found
