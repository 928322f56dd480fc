#!/usr/bin/env python3
"""Worst slack, skew and endpoint count of every crossing between the related clocks, setup and hold at each
corner, register paths apart from port paths, with the enable that each multicycle path of the constraints
names, as a table and as a run record."""

import re
import textwrap
from pathlib import Path

from sta_common import (Failure, Verdict, add_design_arguments, design_environment, main_wrapper, parser,
                        rst_table, run_sessions, table)

ENABLE = re.compile(r"\benable\s+([A-Za-z_][\w.$/\[\]:]*[\w\]])")


def commands(path):
    """(line number, command, comment lines above it, comment after it) for every command of an SDC."""
    lines = Path(path).read_text().splitlines()
    found = []
    index = 0
    while index < len(lines):
        first = index
        text = lines[index]
        while text.rstrip().endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text.rstrip()[:-1] + " " + lines[index].strip()
        index += 1
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        above = []
        back = first - 1
        while back >= 0 and lines[back].strip().startswith("#"):
            above.insert(0, lines[back].strip().lstrip("#").strip())
            back -= 1
        after = []
        command, sep, trailing = stripped.partition(";#")
        if sep:
            after.append(trailing.strip())
        if index < len(lines) and lines[index].strip().startswith("#"):
            after.append(lines[index].strip().lstrip("#").strip())
        found.append((first + 1, command.strip(), above, after))
    return found


def multicycles(path):
    rows = []
    for line, command, above, after in commands(path):
        if not command.startswith("set_multicycle_path"):
            continue
        # the comment above wins, since the line after may belong to the next command
        names = [match for comment in above for match in ENABLE.findall(comment)]
        if not names:
            names = [match for comment in after for match in ENABLE.findall(comment)]
        rows.append({"line": line, "command": command, "enable": names[0] if names else None,
                     "comment": " ".join(above if above else after)})
    return rows


def main():
    arguments = parser(__doc__)
    add_design_arguments(arguments)
    arguments.add_argument("--sdc", required=True, help="functional constraints")
    arguments.add_argument("--corner", action="append", required=True)
    arguments.add_argument("--clock", action="append", required=True, help="one of the related clocks")
    arguments.add_argument("--max-paths", type=int, default=100000, help="paths counted in one crossing at most")
    arguments.add_argument("--parasitics", default="extracted", help="where the parasitics come from, for the record")
    arguments.add_argument("--rst", required=True, help="run record to write")
    args = arguments.parse_args()

    verdict = Verdict()
    exceptions = multicycles(args.sdc)
    for item in exceptions:
        verdict.check(f"multicycle at line {item['line']}", item["enable"] is not None,
                      f"enable {item['enable']}" if item["enable"] else
                      "no comment right above or after it names its enable ('enable NAME')")

    jobs = []
    for corner in args.corner:
        env = design_environment(args, corner)
        env.update(STA_MODE="func", STA_SDC=args.sdc, STA_CLOCKS=" ".join(args.clock),
                   STA_MAX_PATHS=str(args.max_paths),
                   STA_ENABLES=" ".join(item["enable"] for item in exceptions if item["enable"]))
        jobs.append(("crossing_report.tcl", f"crossings_{corner}", env))
    results = run_sessions(args, jobs)

    rows = []
    found = {}
    trees = []
    for corner, (_, name, _) in zip(args.corner, jobs):
        result = results[name]
        if isinstance(result, Failure):
            verdict.fail(name, str(result))
            continue
        trees.append(result)
        faults = result["annotation_faults"]
        verdict.check(f"{corner} parasitics", not faults,
                      "every driver annotated" if not faults else f"{len(faults)} drivers, first {faults[0]}")
        for enable in result["enables"]:
            found.setdefault(enable["name"], []).append(enable["found"])
        for group in result["groups"]:
            label = f"{corner} {group['launch']} to {group['capture']} {group['check']}"
            registers, ports = group["registers"], group["ports"]
            rows.append({"launch": group["launch"], "capture": group["capture"], "corner": corner,
                         "check": group["check"], "tree": result["tree_built"], "registers": registers,
                         "ports": ports})
            verdict.check(f"{label} coverage", not group["missed"],
                          "every endpoint is on a register or a port path" if not group["missed"] else
                          f"{len(group['missed'])} missed, first {group['missed'][0]}", quiet=True)
            for kind, paths in (("register", registers), ("port", ports)):
                if paths["endpoints"]:
                    verdict.check(f"{label} {kind} paths", paths["slack"] >= 0,
                                  f"worst slack {paths['slack']:+.3f} ns over {paths['endpoints']} endpoints",
                                  quiet=True)

    print(table(["launch", "capture", "corner", "check", "reg. endpoints", "slack", "skew", "skew range",
                 "port endpoints", "port slack"], [table_row(row) for row in rows]))
    print()
    if trees and not any(row["registers"]["endpoints"] for row in rows):
        verdict.fail("crossings", "no register path crosses between the clocks")
    for result in trees:
        if not result["tree_built"]:
            verdict.fail(f"{result['corner']} skew", f"no clock tree: {result['tree_net']} drives "
                         f"{result['tree_fanout']} clock pins, so the launch-to-capture skew is not measured")
    for item in exceptions:
        if item["enable"] and item["enable"] in found:
            count = min(found[item["enable"]])
            verdict.check(f"enable {item['enable']}", count > 0,
                          "found in the design" if count else "names no net, pin or instance of the design")

    write_record(args, rows, exceptions, trees, found)
    print(f"record in {args.rst}")
    return verdict.finish("crossing report")


def skew_cells(row):
    paths = row["registers"]
    if not paths["endpoints"]:
        return ["", ""]
    if not row["tree"]:
        return ["ideal clocks", ""]
    return [f"{paths['skew']:+.3f}", f"{paths['skew_min']:+.3f} to {paths['skew_max']:+.3f}"]


def slack_cell(paths):
    return f"{paths['slack']:+.3f}" if paths["endpoints"] else "no path"


def table_row(row):
    return ([row["launch"], row["capture"], row["corner"], row["check"], row["registers"]["endpoints"],
             slack_cell(row["registers"])] + skew_cells(row) +
            [row["ports"]["endpoints"], slack_cell(row["ports"]) if row["ports"]["endpoints"] else ""])


def literal_path(paths):
    if not paths["endpoints"]:
        return ""
    return f"``{paths['startpoint']}`` to ``{paths['endpoint']}``"


def write_record(args, rows, exceptions, trees, found):
    corners = " and ".join(args.corner)
    clocks = ", ".join(args.clock[:-1]) + " and " + args.clock[-1] if len(args.clock) > 1 else args.clock[0]
    text = ["Clock crossings", "===============", "",
            f"Every crossing between {clocks} is timed on the flat design, the partitions inside the top, in "
            f"functional mode with ``{args.sdc}``, one session for each of the {corners} corners. The "
            f"parasitics are {args.parasitics}. This page is written by ``scripts/sta/crossing_report.py`` "
            f"(``make sta-crossings``).", ""]
    ideal = [result for result in trees if not result["tree_built"]]
    if ideal:
        text += [f"The clocks are ideal, because the design has no clock tree yet ({ideal[0]['tree_net']} drives "
                 f"{ideal[0]['tree_fanout']} clock pins), so no skew is given.", ""]
    else:
        text += ["The clocks are propagated. The skew of a path is the capture register's clock latency less the "
                 "launch register's, each midway between its early and late arrival. It is given for the worst "
                 "path of each crossing, and as the range over every endpoint of the crossing.", ""]
    text += ["Each crossing counts its endpoints with the worst path to each. Paths between registers and macros "
             "are given apart from paths that start or end at a port, which have no launch-to-capture skew. A path "
             "that ends at the enable of a clock gate counts as a register path, with its skew taken at the gate's "
             "clock pin.", "",
             "Register paths", "--------------", "",
             rst_table(["Launch", "Capture", "Corner", "Check", "Endpoints", "Worst slack (ns)", "Skew (ns)",
                        "Skew range (ns)", "Worst path"],
                       [[row["launch"], row["capture"], row["corner"], row["check"],
                         str(row["registers"]["endpoints"]), slack_cell(row["registers"])] + skew_cells(row) +
                        [literal_path(row["registers"])] for row in rows]), ""]
    port_rows = [row for row in rows if row["ports"]["endpoints"]]
    text += ["Port paths", "----------", ""]
    if port_rows:
        text += [rst_table(["Launch", "Capture", "Corner", "Check", "Endpoints", "Worst slack (ns)", "Worst path"],
                           [[row["launch"], row["capture"], row["corner"], row["check"],
                             str(row["ports"]["endpoints"]), slack_cell(row["ports"]), literal_path(row["ports"])]
                            for row in port_rows]), ""]
    else:
        text += ["No port path crosses between the clocks.", ""]

    text += ["Multicycle paths", "----------------", ""]
    if not exceptions:
        text += ["The constraints hold no multicycle path.", ""]
    else:
        table_rows = []
        for item in exceptions:
            enable = item["enable"] or "none named"
            state = "in the design" if item["enable"] and min(found.get(item["enable"], [0])) else "not found"
            table_rows.append([str(item["line"]), f"``{item['command']}``", f"``{enable}``" if item["enable"] else enable,
                               state if item["enable"] else "", item["comment"]])
        text += [rst_table(["Line", "Command", "Enable", "Enable found", "Comment"], table_rows), ""]
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(wrap(line) for line in text))


def wrap(line):
    if line.startswith((" ", ".", "=", "-")) or len(line) <= 100:
        return line
    return textwrap.fill(line, 100, break_long_words=False, break_on_hyphens=False)


if __name__ == "__main__":
    main_wrapper(main)
