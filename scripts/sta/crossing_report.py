#!/usr/bin/env python3
"""Worst slack, skew and endpoint count of every crossing between the related clocks, setup and hold at each
corner, register paths apart from port paths, with the enable that each multicycle path of the constraints
names, and the synchronizer, scheme and recovery and removal slack of each asynchronous reset, as a table and
as a run record."""

import json
import re
import textwrap
import tomllib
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


def reset_inputs(path):
    """The asynchronous reset inputs of the design description."""
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise Failure(f"cannot read the reset inputs of {path}: {error}")
    resets = [design.get("reset")] + list(design.get("more_resets") or [])
    return [item["port"] for item in resets if item and not item.get("sync")], design.get("macros", [])


def crossing_entries(path):
    """The [[crossing]] entries of a sign-off configuration and of the files that it includes."""
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read the crossings of {path}: {error}")
    entries = list(data.get("crossing", []))
    included = data.get("include", [])
    for item in [included] if isinstance(included, str) else included:
        entries += crossing_entries(item)
    return entries


def register_name(cell):
    """The RTL name of a register instance, without the suffix that synthesis adds."""
    return re.sub(r"\$.*$", "", cell).replace("/", ".")


def names(cells):
    return ", ".join(register_name(cell) for cell in cells)


def few_names(cells):
    return names(cells) if len(cells) <= 3 else f"{len(cells)} registers ({register_name(cells[0])} and others)"


def main():
    arguments = parser(__doc__)
    add_design_arguments(arguments)
    arguments.add_argument("--sdc", required=True, help="functional constraints")
    arguments.add_argument("--corner", action="append", required=True)
    arguments.add_argument("--clock", action="append", required=True, help="one of the related clocks")
    arguments.add_argument("--max-paths", type=int, default=100000, help="paths counted in one crossing at most")
    arguments.add_argument("--parasitics", default="extracted", help="where the parasitics come from, for the record")
    arguments.add_argument("--rst", required=True, help="run record to write")
    arguments.add_argument("--design", default="design.json", help="design description naming the reset inputs")
    arguments.add_argument("--crossing-config", default="signoff/dbf_top_common.toml",
                           help="sign-off configuration whose [[crossing]] entries give each reset's scheme")
    args = arguments.parse_args()
    resets, macros = reset_inputs(args.design)
    entries = crossing_entries(args.crossing_config)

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
                   STA_ENABLES=" ".join(item["enable"] for item in exceptions if item["enable"]),
                   STA_RESETS=" ".join(resets), STA_MACROS=" ".join(macros))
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

    resets_found = check_resets(args, verdict, entries, trees)
    if resets_found:
        print()
        print(table(["reset", "synchronizer", "clock", "direct clears", "scheme"],
                    [[item["port"], names(item["first"] + item["second"]) or "none", ", ".join(item["clocks"]),
                      len(item["clears"]), item["scheme"]] for item in resets_found["inputs"]]))
        print()
        print(table(["driver", "input", "clock", "cleared clock", "pins"] +
                    [f"{check} {corner}" for check in ("recovery", "removal") for corner in args.corner],
                    clear_rows(args, resets_found)))
        print()
        print(table(["driver", "ram", "pin", "instances", "pins", "clock"] +
                    [f"{check} {corner}" for check in ("setup", "hold") for corner in args.corner],
                    macro_rows(args, resets_found)))
        print()
    write_record(args, rows, exceptions, trees, found, resets_found)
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


def schemes_of(entries, name):
    return [entry for entry in entries if name in entry.get("from", [])]


def synchronizer_fault(item):
    """Why the registers that a reset reaches are no two-register synchronizer, or None."""
    if not item["first"]:
        return "reaches the D pin of no register"
    if len(item["clocks"]) != 1:
        clocks = ", ".join(item["clocks"]) or "no clock"
        return f"reaches {few_names(item['first'])} on {clocks}, not one clock"
    if not item["second"]:
        return f"reaches {few_names(item['first'])}, which drive no register of {item['clocks'][0]}"
    if item["stray"]:
        return (f"reaches {few_names(item['first'])}, which also drive {len(item['stray'])} other pins, "
                f"first {item['stray'][0]}")
    extra = item.get("ports", []) + item.get("macro_pins", []) + item.get("others", [])
    if extra:
        return f"also reaches {len(extra)} pins that are neither D nor clear pins of a register, first {extra[0]}"
    return None


def check_resets(args, verdict, entries, trees):
    """Judge each reset input and the registers that clear from it; the structure is the first corner's."""
    if not trees:
        return None
    structure = trees[0]
    inputs = []
    for item in structure["reset_inputs"]:
        port = item["port"]
        if not item["found"]:
            verdict.fail(f"reset {port} synchronizer", "the design has no such input port")
            continue
        fault = synchronizer_fault(item)
        verdict.check(f"reset {port} synchronizer", fault is None,
                      fault or f"{names(item['first'])} and {names(item['second'])} on {item['clocks'][0]}")
        listed = schemes_of(entries, port)
        first = {register_name(cell) for cell in item["first"]}
        named = [entry for entry in listed if "to" not in entry or first <= set(entry["to"])]
        if not listed:
            verdict.fail(f"reset {port} scheme", f"no [[crossing]] entry of {args.crossing_config} has it in 'from'")
        else:
            verdict.check(f"reset {port} scheme", bool(named),
                          f"{', '.join(entry['scheme'] for entry in listed)}" if named else
                          f"the entry names {', '.join(listed[0]['to'])}, the netlist's first register is "
                          f"{names(item['first'])}")
        inputs.append(dict(item, scheme=", ".join(entry["scheme"] for entry in listed) or "none"))

    drivers = []
    for item in structure["reset_drivers"]:
        name = register_name(item["register"])
        listed = schemes_of(entries, name)
        for crossing in item["crossings"]:
            fault = synchronizer_fault(crossing)
            target = names(crossing["first"])
            verdict.check(f"reset {name} to {target}", fault is None and bool(listed),
                          fault or (f"{', '.join(entry['scheme'] for entry in listed)}, into {target} and "
                                    f"{names(crossing['second'])} on {crossing['clocks'][0]}" if listed else
                                    f"no [[crossing]] entry of {args.crossing_config} has {name} in 'from'"))
        drivers.append(dict(item, name=name, scheme=", ".join(entry["scheme"] for entry in listed) or "none",
                            corners={}))

    for result in trees:
        corner = result["corner"]
        if len(result["reset_drivers"]) != len(drivers):
            verdict.fail(f"{corner} resets", "the corners find different reset drivers")
            continue
        loose = result["loose_clears"]
        verdict.check(f"{corner} clear pins", not loose,
                      "every clear pin that is not tied has a timed path from a reset driver" if not loose else
                      f"{len(loose)} clear pins that are not tied have no timed path from a reset driver, "
                      f"first {loose[0]}")
        for driver, item in zip(drivers, result["reset_drivers"]):
            driver["corners"][corner] = item
            for check in ("recovery", "removal"):
                groups = item["by_clock"]
                open_pins = sum(group[f"{check}_unconstrained"] for group in groups)
                timed = [group for group in groups if group.get(check) is not None]
                label = f"{corner} {driver['name']} {check}"
                if open_pins or not timed:
                    verdict.fail(label, f"{open_pins} of {item['clears']} clear pins have no {check} check")
                    continue
                worst = min(timed, key=lambda group: group[check])
                verdict.check(label, worst[check] >= 0,
                              f"worst slack {worst[check]:+.3f} ns over {item['clears']} clear pins, at "
                              f"{worst[f'{check}_pin']}")
    return {"inputs": inputs, "drivers": drivers, "loose": structure["loose_clears"]}


def slack_text(value):
    return "no check" if value is None else f"{value:+.3f}"


def clear_rows(args, resets):
    rows = []
    for driver in resets["drivers"]:
        for group in driver["by_clock"]:
            cells = [driver["name"], driver["origin"], ", ".join(driver["clocks"]), group["clock"],
                     str(group["pins"])]
            for check in ("recovery", "removal"):
                for corner in args.corner:
                    groups = {item["clock"]: item for item in driver["corners"].get(corner, {}).get("by_clock", [])}
                    cells.append(slack_text(groups.get(group["clock"], {}).get(check)))
            rows.append(cells)
    return rows


def macro_groups(args, driver):
    """RAM inputs that the clears of a driver reach, by master, pin and clock, with the worst slack at each
    corner of the paths through the clears."""
    groups = {}
    for corner in args.corner:
        for pin, master, clocks, setup, hold in driver["corners"].get(corner, {}).get("macro_paths", []):
            instance, _, port = pin.rpartition("/")
            key = (master, re.sub(r"\[\d+\]$", "", port), ", ".join(clocks) or "none")
            group = groups.setdefault(key, {"pins": set(), "instances": set(), "setup": {}, "hold": {}})
            group["pins"].add(pin)
            group["instances"].add(instance)
            for check, value in (("setup", setup), ("hold", hold)):
                if value is not None:
                    group[check][corner] = min(value, group[check].get(corner, value))
    return groups


def macro_rows(args, resets):
    rows = []
    for driver in resets["drivers"]:
        for (master, port, clock), group in sorted(macro_groups(args, driver).items()):
            rows.append([driver["name"], master, port, str(len(group["instances"])), str(len(group["pins"])), clock] +
                        [slack_text(group[check].get(corner)) for check in ("setup", "hold") for corner in args.corner])
    return rows


def worst(driver, check):
    """The worst slack of a check over every clock and corner, with its corner."""
    found = [(group[check], corner) for corner, item in driver["corners"].items()
             for group in item["by_clock"] if group.get(check) is not None]
    return min(found) if found else (None, None)


def listing(items):
    items = list(items)
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else "".join(items)


def reset_story(args, resets):
    """The scheme as the figures show it, one paragraph for each reset input."""
    paragraphs = []
    for item in resets["inputs"]:
        port = item["port"]
        text = []
        if item["clears"]:
            text.append(f"{port} reaches {len(item['clears'])} clear pins directly, so it asserts without a clock.")
        else:
            text.append(f"{port} reaches no clear pin directly.")
        fault = synchronizer_fault(item)
        if fault:
            text.append(f"It {fault}, so it has no two-register synchronizer.")
        else:
            clock = item["clocks"][0]
            text.append(f"It is sampled by {names(item['first'])} and {names(item['second'])} on {clock}"
                        + (f", so it asserts and releases in step with {clock}." if not item["clears"] else "."))
        for driver in [driver for driver in resets["drivers"] if driver["origin"] == port]:
            clocks = listing(group["clock"] for group in driver["by_clock"])
            source = ("the synchronizer's output" if not driver["feeder"] else
                      f"which takes {register_name(driver['feeder'])} on the next {listing(driver['clocks'])} edge")
            recovery, recovery_corner = worst(driver, "recovery")
            removal, removal_corner = worst(driver, "removal")
            text.append(f"{driver['name']}, {source}, drives {driver['clears']} clear pins of registers on {clocks}.")
            if recovery is not None and removal is not None:
                text.append(f"Its worst recovery slack is {recovery:+.3f} ns at the {recovery_corner} corner and its "
                            f"worst removal slack {removal:+.3f} ns at the {removal_corner} corner.")
            cleared = {group["clock"] for group in driver["by_clock"]}
            for crossing in driver["crossings"]:
                target = names(crossing["first"])
                clocks = listing(crossing["clocks"]) or "no clock"
                if synchronizer_fault(crossing):
                    text.append(f"It also reaches {target} on {clocks}, which is no two-register synchronizer.")
                elif cleared & set(crossing["clocks"]):
                    text.append(f"It reaches the D pin of {target} on {clocks}, the first register of a "
                                f"two-register synchronizer.")
                else:
                    text.append(f"It reaches {clocks} only at the D pin of {target}, the first register of a "
                                f"two-register synchronizer.")
            if driver["ports"]:
                text.append(f"It also drives the output{'s' if len(driver['ports']) > 1 else ''} "
                            f"{listing(driver['ports'])}.")
            groups = macro_groups(args, driver)
            if groups:
                by_clock = {}
                for (master, pin, clock), group in sorted(groups.items()):
                    by_clock.setdefault(clock, {}).setdefault(master, []).append((pin, group))
                parts = []
                for clock, masters in sorted(by_clock.items()):
                    for master, pins in masters.items():
                        count = len(set().union(*(group["instances"] for _, group in pins)))
                        parts.append(f"{listing(pin for pin, _ in pins)} of the {count} {master} on {clock}")
                total = sum(len(group["pins"]) for group in groups.values())
                text.append(f"The registers that it clears drive {total} RAM input pins: {listing(parts)}.")
                setup = [(value, corner) for group in groups.values() for corner, value in group["setup"].items()]
                hold = [(value, corner) for group in groups.values() for corner, value in group["hold"].items()]
                if setup and hold:
                    text.append(f"Timed through the clears from the edge that launches {driver['name']}, with the "
                                f"next edge of each RAM clock as the capture, the worst setup slack at these pins is "
                                f"{min(setup)[0]:+.3f} ns at the {min(setup)[1]} corner and the worst hold slack "
                                f"{min(hold)[0]:+.3f} ns at the {min(hold)[1]} corner.")
        paragraphs += [" ".join(text), ""]
    if resets["loose"]:
        paragraphs += [f"{len(resets['loose'])} clear pins that are not tied have no timed path from these "
                       f"registers, the first being ``{resets['loose'][0]}``.", ""]
    else:
        paragraphs += ["Every clear pin that is not tied has a timed path from one of these registers.", ""]
    return paragraphs


def reset_section(args, resets):
    text = ["Resets", "------", "",
            f"Each asynchronous reset input of ``{args.design}`` is followed through the timing graph. The "
            "registers whose D pin it reaches, and the registers of the same clock that their output alone "
            "reaches, form its synchronizer. From the synchronizer's output on, through the registers of its clock "
            "that take it, every register whose output reaches a clear pin drives the reset. A clear pin is any "
            "asynchronous set or clear pin of a register, and recovery and removal are the checks at those pins. "
            "A driver's path through the clear-to-output arcs of the registers it clears is timed to the RAM inputs "
            "that they drive, for reference, and is not judged. The scheme is that of the ``[[crossing]]`` entry "
            f"of ``{args.crossing_config}`` which names the input or driver.", ""]
    if resets is None:
        return text + ["No session gave a result, so the resets are not reported.", ""]
    text += ["Reset inputs", "~~~~~~~~~~~~", "",
             rst_table(["Input", "Synchronizer", "Clock", "Clear pins reached directly", "Scheme"],
                       [[item["port"], names(item["first"] + item["second"]) or "none",
                         ", ".join(item["clocks"]) or "none", str(len(item["clears"])), item["scheme"]]
                        for item in resets["inputs"]]), "",
             "Clear pins", "~~~~~~~~~~", "",
             rst_table(["Driver", "Input", "Clock", "Cleared clock", "Pins"] +
                       [f"{check} {corner} (ns)" for check in ("Recovery", "Removal") for corner in args.corner],
                       clear_rows(args, resets)), ""]
    crossings = [[driver["name"], ", ".join(driver["clocks"]), names(crossing["first"] + crossing["second"]),
                  ", ".join(crossing["clocks"]), driver["scheme"]]
                 for driver in resets["drivers"] for crossing in driver["crossings"]]
    if crossings:
        text += ["Reset crossings", "~~~~~~~~~~~~~~~", "",
                 rst_table(["Driver", "Clock", "Synchronizer", "Its clock", "Scheme"], crossings), ""]
    rows = macro_rows(args, resets)
    if rows:
        text += ["RAM inputs behind the clears", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~", "",
                 rst_table(["Driver", "RAM", "Pin", "Instances", "Pins", "Clock"] +
                           [f"{check} {corner} (ns)" for check in ("Setup", "Hold") for corner in args.corner],
                           rows), ""]
    return text + ["Scheme", "~~~~~~", ""] + reset_story(args, resets)


def write_record(args, rows, exceptions, trees, found, resets):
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
    text += reset_section(args, resets)
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(wrap(line) for line in text))


def wrap(line):
    if line.startswith((" ", ".", "=", "-")) or len(line) <= 100:
        return line
    return textwrap.fill(line, 100, break_long_words=False, break_on_hyphens=False)


if __name__ == "__main__":
    main_wrapper(main)
