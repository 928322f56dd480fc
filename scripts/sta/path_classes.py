#!/usr/bin/env python3
"""Timing by path class: setup at the slow corner and hold at the fast one, in func and shift.

Each endpoint whose worst path has less than --slack-max ns of slack is put in one class by the
ends and clocks of that path, and each class gets its violating endpoints, worst slack and total
negative slack. The partition is timed alone (--alone) with its own constraints, or both levels
flat with the top's. The script reports; it fails only when a session fails, a report line cannot
be read, or the classes do not add up to the timer's count of violating endpoints.
"""

import csv
import json
import re
import sys
from pathlib import Path

from sta_common import (Failure, corner_files, main_wrapper, parser, rst_table, run_sessions, table)

CORE_CLOCKS = {"clk_bf", "clk_half", "clk_qtr"}

# classes in the order of the record
CLASSES = [
    "delay RAM read", "Farrow", "complex weight", "element sum", "partition ports", "beam_sum and beam_out",
    "regs and steer", "related-clock crossings", "pclk crossings", "scan shift", "other",
]

UNITS = [
    (re.compile(r"(^|[./])u_farrow\."), "Farrow"),
    (re.compile(r"(^|[./])u_cweight\."), "complex weight"),
    (re.compile(r"(^|[./])u_elem_sum\."), "element sum"),
    (re.compile(r"^(u_beam_sum|u_beam_out)\.|^beam_"), "beam_sum and beam_out"),
    (re.compile(r"^(u_regs|u_steer)\."), "regs and steer"),
]
PARTITION = re.compile(r"^(u_part\d+)/")
DELAY_RAM = re.compile(r"(^|[./])u_ram\.u_macro/")


def base_clock(name):
    """A clock's family: generated copies carry the master's name as prefix."""
    for clock in ("clk_bf", "clk_half", "clk_qtr", "pclk", "scan_clk"):
        if name == clock or name.startswith(clock + "_"):
            return clock
    return name


def classify(row, mode, alone):
    if mode == "shift":
        return "scan shift"
    launch, capture = base_clock(row["launch"]), base_clock(row["capture"])
    if launch and capture and launch != capture:
        if "pclk" in (launch, capture):
            return "pclk crossings"
        if launch in CORE_CLOCKS and capture in CORE_CLOCKS:
            return "related-clock crossings"
    start, end = row["startpoint"], row["endpoint"]
    if row["start_kind"] == "ram" and DELAY_RAM.search(start):
        return "delay RAM read"
    start_part = PARTITION.match(start)
    end_part = PARTITION.match(end)
    if alone:
        if row["start_kind"] == "port" or row["end_kind"] == "port":
            return "partition ports"
    elif (start_part or end_part) and (not start_part or not end_part
                                       or start_part.group(1) != end_part.group(1)):
        # a path between a partition and the top, or from one partition to another
        inside = end_part or start_part
        outside_end = end if not end_part else start
        for pattern, name in UNITS[3:]:
            if pattern.search(outside_end):
                return name
        return "partition ports" if inside else "other"
    local_end = PARTITION.sub("", end)
    for pattern, name in UNITS:
        if pattern.search(local_end):
            return name
    return "other"


def summarise(rows):
    summary = {name: {"count": 0, "violations": 0, "wns": None, "tns": 0.0, "worst": None} for name in CLASSES}
    for row in rows:
        entry = summary[row["class"]]
        slack = row["slack"]
        entry["count"] += 1
        if entry["wns"] is None or slack < entry["wns"]:
            entry["wns"] = slack
            entry["worst"] = f"{row['startpoint']} -> {row['endpoint']}"
        if slack < 0:
            entry["violations"] += 1
            entry["tns"] += slack
    return summary


def main():
    arguments = parser(__doc__)
    arguments.add_argument("--alone", action="store_true", help="time the partition alone")
    arguments.add_argument("--top", default="dbf_top")
    arguments.add_argument("--part-master", default="dbf_part")
    arguments.add_argument("--top-netlist")
    arguments.add_argument("--part-netlist", required=True)
    arguments.add_argument("--liberty", action="append", metavar="CORNER:FILE", required=True)
    arguments.add_argument("--top-spef", action="append", metavar="CORNER:FILE", default=[])
    arguments.add_argument("--part-spef", action="append", metavar="CORNER:FILE", required=True)
    arguments.add_argument("--mode", action="append", required=True, metavar="NAME:SDC")
    arguments.add_argument("--setup-corner", default="slow")
    arguments.add_argument("--hold-corner", default="fast")
    arguments.add_argument("--slack-max", type=float, default=0.5,
                           help="list endpoints with less slack than this, in ns")
    arguments.add_argument("--leaf-fanout", type=int, default=32)
    arguments.add_argument("--out", required=True)
    arguments.add_argument("--threads", type=int, default=4)
    arguments.add_argument("--jobs", type=int, default=2)
    arguments.add_argument("--timer", default="sta")
    arguments.add_argument("--timeout", type=int, default=3600)
    arguments.add_argument("--rst", help="write the table as reStructuredText here too")
    arguments.add_argument("--title", default="", help="the table's title in --rst")
    args = arguments.parse_args()
    if not args.alone and (not args.top_netlist or not args.top_spef):
        raise Failure("flat timing needs --top-netlist and --top-spef")

    libraries = corner_files(args.liberty, "--liberty")
    part_spef = corner_files(args.part_spef, "--part-spef")
    top_spef = corner_files(args.top_spef, "--top-spef")
    jobs = []
    for item in args.mode:
        mode, sep, sdc = item.partition(":")
        if not sep or not sdc:
            raise Failure(f"--mode {item}: expected NAME:SDC")
        for corner in sorted({args.setup_corner, args.hold_corner}):
            for table_name, found in (("Liberty", libraries), ("partition parasitics", part_spef)) + \
                    ((("top parasitics", top_spef),) if not args.alone else ()):
                if corner not in found:
                    raise Failure(f"no {table_name} for the {corner} corner")
            name = f"{mode}_{corner}"
            env = {
                "STA_ALONE": "1" if args.alone else "0",
                "STA_TOP": args.top, "STA_PART_MASTER": args.part_master,
                "STA_TOP_NETLIST": args.top_netlist or "", "STA_PART_NETLIST": args.part_netlist,
                "STA_LIBERTY": " ".join(libraries[corner]),
                "STA_TOP_SPEF": (top_spef.get(corner) or [""])[0], "STA_PART_SPEF": part_spef[corner][0],
                "STA_LEAF_FANOUT": str(args.leaf_fanout), "STA_THREADS": str(args.threads),
                "STA_CORNER": corner, "STA_MODE": mode, "STA_SDC": sdc,
                "STA_SLACK_MAX": str(args.slack_max),
                "STA_ENDPOINTS": f"{args.out}/{name}_endpoints.tsv",
                "STA_REPORT": f"{args.out}/{name}_paths.rpt",
            }
            jobs.append(("path_classes.tcl", name, env, mode, corner))
    results = run_sessions(args, [job[:3] for job in jobs])

    failed = [f"{name}: {results[name]}" for _, name, *_ in jobs if isinstance(results[name], Failure)]
    if failed:
        raise Failure("; ".join(failed))

    classified = {}
    for _, name, env, mode, corner in jobs:
        result = results[name]
        if result["annotation_faults"]:
            raise Failure(f"{name}: {len(result['annotation_faults'])} drivers without parasitics, "
                          f"first {result['annotation_faults'][0]}")
        with open(env["STA_ENDPOINTS"]) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for row in reader:
                try:
                    row["slack"] = float(row["slack"])
                except (TypeError, ValueError):
                    raise Failure(f"{env['STA_ENDPOINTS']}: unreadable slack in {row}")
                check = row["check"]
                wanted = args.setup_corner if check == "setup" else args.hold_corner
                if check not in ("setup", "hold"):
                    raise Failure(f"{env['STA_ENDPOINTS']}: unknown check {check}")
                if corner != wanted:
                    continue
                row["class"] = classify(row, mode, args.alone)
                classified.setdefault((mode, check), []).append(row)
        # the session's own totals must match what the classes add up to
        for check, key in (("setup", "setup"), ("hold", "hold")):
            wanted = args.setup_corner if check == "setup" else args.hold_corner
            if corner != wanted:
                continue
            rows = classified.get((mode, check), [])
            violations = sum(1 for row in rows if row["slack"] < 0)
            if violations != result[f"{key}_violations"]:
                raise Failure(f"{name}: {violations} violating endpoints listed, but the timer counts "
                              f"{result[f'{key}_violations']}")

    headers = ["class", "mode", "setup viol.", "setup WNS", "setup TNS", "hold viol.", "hold WNS", "hold TNS",
               "worst setup path"]
    rows = []
    record = {}
    for mode in [item.partition(":")[0] for item in args.mode]:
        setup = summarise(classified.get((mode, "setup"), []))
        hold = summarise(classified.get((mode, "hold"), []))
        for name in CLASSES:
            s, h = setup[name], hold[name]
            if not s["count"] and not h["count"]:
                continue
            fmt = lambda value: "-" if value is None else f"{value:+.3f}"
            rows.append([name, mode, s["violations"], fmt(s["wns"]), f"{s['tns']:+.3f}", h["violations"],
                         fmt(h["wns"]), f"{h['tns']:+.3f}", s["worst"] or "-"])
            record[f"{mode}/{name}"] = {"setup": s, "hold": h}
    print(f"endpoints with less than {args.slack_max:+.2f} ns of slack, setup at {args.setup_corner}, "
          f"hold at {args.hold_corner}; a class with none is left out")
    print(table(headers, rows))
    Path(args.out, "classes.json").write_text(json.dumps(record, indent=1))
    if args.rst:
        Path(args.rst).write_text(rst_table(headers[:-1], [row[:-1] for row in rows], args.title) + "\n")
    return 0


if __name__ == "__main__":
    main_wrapper(main)
