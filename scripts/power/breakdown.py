#!/usr/bin/env python3
"""Break sign-off's power of one level into categories, units and register groups."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
CATEGORIES = ["clock", "registers", "logic", "sram", "partitions", "rest"]

# units by instance name, first match wins
UNITS = {
    "dbf_part": [
        (r"u_part_ctrl\.", "part_ctrl"),
        (r"u_delay_acc\.", "delay_acc"),
        (r"u_window_reader\.", "window_reader"),
        (r"g_element\[\d+\]\.u_farrow\.", "farrow"),
        (r"g_element\[\d+\]\.u_cweight\.", "cweight"),
        (r"u_elem_sum\.", "elem_sum"),
        (r"u_part_write\.", "part_write"),
        (r"g_element\[\d+\]\.u_ram\.", "delay_ram"),
        (r"spare_part_g|g_spare_out\[", "spare"),
    ],
    "dbf_top": [
        (r"u_regs\.", "regs"),
        (r"u_steer\.g_traj\[\d+\]\.u_ram\.", "traj_ram"),
        (r"u_steer\.", "steer"),
        (r"u_apb_slave\.", "apb_slave"),
        (r"u_beam_sum\.", "beam_sum"),
        (r"u_beam_out\.", "beam_out"),
        (r"u_clk_rst\.", "clk_rst"),
        (r"u_cnv_in\.", "cnv_in"),
        (r"spare_top_g|g_spare_in\[", "spare"),
    ],
}

# The cosine table has no registers of its own. Its gates are those whose only register input
# is the angle register and that do not merely feed that register back.
TABLES = {"dbf_top": [("trig_table", "u_steer.trig_angle")]}


class Failure(Exception):
    pass


def read_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {what}: {path}")
    if path.stat().st_size == 0:
        raise Failure(f"empty {what}: {path}")
    return path


def signoff_inputs(folder):
    """The files that sign-off's power step read, taken from this folder."""
    script = read_file(folder / "power/power.tcl", "power script").read_text()
    values = {}
    for key in ("here", "libs", "spef", "annotate"):
        match = re.search(rf"^set ::so::{key} (.*)$", script, re.M)
        if not match:
            raise Failure(f"no '::so::{key}' line in {folder / 'power/power.tcl'}")
        values[key] = match.group(1)
    libs = re.fullmatch(r"\[list (.*)\]", values["libs"])
    if not libs:
        raise Failure(f"unparsed Liberty list in {folder / 'power/power.tcl'}: {values['libs']}")
    original = Path(shlex.split(values["here"])[0]).parent

    def local(path):
        path = Path(path)
        return folder / path.relative_to(original) if path.is_relative_to(original) else path

    report = json.loads(read_file(folder / "report.json", "sign-off report").read_text())
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        raise Failure(f"no figures.power_mw in {folder / 'report.json'}")
    return {
        "liberty": [read_file(local(lib), "Liberty") for lib in shlex.split(libs.group(1))],
        "netlist": read_file(folder / "layout/final.v", "netlist"),
        "spef": read_file(local(shlex.split(values["spef"])[0]), "parasitics file"),
        "activity": read_file(local(shlex.split(values["annotate"])[0]), "activity file"),
        "ports": read_file(folder / "power/ports.sdc", "port loads"),
        "power_mw": figure,
    }


def run_timer(args, inputs, top, out):
    result = out / "instances.tsv"
    log = out / "timer.log"
    result.unlink(missing_ok=True)
    env = dict(os.environ, POWER_THREADS=str(args.threads), POWER_TOP=top,
               POWER_LIBERTY=" ".join(str(lib) for lib in inputs["liberty"]),
               POWER_NETLIST=str(inputs["netlist"]), POWER_SPEF=str(inputs["spef"]),
               POWER_PORTS=str(inputs["ports"]), POWER_ACTIVITY=str(inputs["activity"]),
               POWER_RESULT=str(result))
    with open(log, "w") as handle:
        try:
            status = subprocess.run([args.timer, "-no_init", "-exit", str(HERE / "instance_power.tcl")],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the timer gave no result after {args.timeout} s (log {log})")
        except FileNotFoundError:
            raise Failure(f"the timer '{args.timer}' is not installed")
    if status != 0 or not result.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
        detail = errors[-1] if errors else f"exit status {status}, no result"
        raise Failure(f"the timer failed: {detail} (log {log})")
    return result


def read_instances(path):
    instances = {}
    ports = {}
    current = None
    activity = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "inst" and len(fields) == 8:
                name, cell, kind = fields[1:4]
                internal, switching, leakage, total = (float(value) for value in fields[4:8])
                current = {"cell": cell, "memory": kind == "memory", "mw": total * 1e3, "pins": []}
                instances[name] = current
                continue
            if fields[0] == "pin" and len(fields) == 5 and current is not None:
                current["pins"].append((fields[1], fields[2], fields[3] == "1", fields[4]))
                continue
            if fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
                continue
            if fields[0] == "activity" and len(fields) == 3:
                activity = (int(fields[1]), int(fields[2]))
                continue
            if fields == ["end"]:
                ended = True
                continue
        except ValueError:
            pass
        raise Failure(f"{path}:{number}: unparsed line: {line[:120]}")
    if not ended or activity is None:
        raise Failure(f"{path}: the timer's table is cut short")
    for name, inst in instances.items():
        if inst["mw"] != inst["mw"]:
            raise Failure(f"no power for {name} ({inst['cell']})")
    return instances, ports, activity


def group_name(name):
    base = re.sub(r"\$.*", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def normalized(vector):
    total = sum(vector.values())
    return {unit: weight / total for unit, weight in vector.items()} if total > 0 else {}


def add(target, vector):
    for unit, weight in vector.items():
        target[unit] = target.get(unit, 0.0) + weight


class Design:
    def __init__(self, instances, ports, partition, clock_ports, rules):
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for name, inst in instances.items():
            for pin, direction, clock, net in inst["pins"]:
                if direction == "output":
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin, clock))

        # kinds of cell
        for name, inst in instances.items():
            pins = inst["pins"]
            inputs = [pin for pin in pins if pin[1] != "output"]
            outputs = [pin for pin in pins if pin[1] == "output"]
            clocked = any(pin[2] for pin in inputs)
            if inst["cell"] == partition:
                kind = "partition"
            elif inst["memory"]:
                kind = "memory"
            elif "lgcp" in inst["cell"]:
                kind = "gate"
            elif clocked:
                kind = "register"
            elif not inputs or not outputs:
                kind = "physical"
            elif len(inputs) == 1 and len(outputs) == 1:
                kind = "buffer"
            elif re.search(r"_mux2_", inst["cell"]):
                kind = "mux"
            else:
                kind = "logic"
            inst["kind"] = kind
            inst["inputs"] = inputs
            inst["outputs"] = outputs
            if kind == "partition":
                inst["unit"] = "partitions"
            else:
                inst["unit"] = next((unit for pattern, unit in rules if re.match(pattern, name)), None)

        self.clock_cells = set()
        self.sinks = {}
        self.parents = defaultdict(set)
        seeds = [(name, net) for name, inst in instances.items() if inst["kind"] != "gate"
                 for pin, _, clock, net in inst["inputs"] if clock]
        for port in clock_ports:
            if ports.get(port) != "output":
                raise Failure(f"no output port {port} for a forwarded clock")
            seeds.append((None, port))
        for sink, net in seeds:
            self.trace_clock(sink, net)

    # walk up from one clock pin through buffers, gates and muxes, counting the sink in every cell
    def trace_clock(self, sink, net):
        entry = sink or {self.clock_source(net): 1.0}
        frontier = [(net, None)]
        while frontier:
            net, child = frontier.pop()
            name = self.driver.get(net)
            if name is None or self.instances[name]["kind"] not in ("buffer", "gate", "mux"):
                continue
            inst = self.instances[name]
            if child:
                self.parents[child].add(name)
            self.clock_cells.add(name)
            self.sinks.setdefault(name, []).append(entry)
            for pin, _, _, up in inst["inputs"]:
                if inst["kind"] == "buffer" or (inst["kind"] == "gate" and pin == "CLK") or \
                        (inst["kind"] == "mux" and pin != "S"):
                    frontier.append((up, name))

    # a forwarded clock belongs to the unit of the register that makes it
    def clock_source(self, net):
        name = self.driver.get(net)
        while name is not None and self.instances[name]["unit"] is None and self.instances[name]["kind"] == "buffer":
            name = self.driver.get(self.instances[name]["inputs"][0][3])
        if name is None or self.instances[name]["unit"] is None:
            raise Failure(f"no unit makes the forwarded clock {net}")
        return self.instances[name]["unit"]

    def clock_share(self, name, memo):
        if name not in memo:
            memo[name] = 0.0
            inst = self.instances[name]
            own = inst["mw"] / len(self.sinks[name])
            memo[name] = own + sum(self.clock_share(parent, memo) for parent in self.parents[name])
        return memo[name]


def attribute(design, tables):
    instances = design.instances
    forward = {False: {}, True: {}}
    backward = {}

    def endpoint(name):
        inst = instances[name]
        return inst["unit"] and inst["kind"] not in ("memory", "partition")

    # loads in registers and named logic first, and in macro and partition pins failing all else
    def reach(name, wide=False):
        memo = forward[wide]
        if name in memo:
            return memo[name]
        memo[name] = {}
        vector = {}
        for _, _, _, net in instances[name]["outputs"]:
            for load, _, clock in design.loads[net]:
                if clock:
                    continue
                if endpoint(load) or (wide and instances[load]["unit"]):
                    add(vector, {instances[load]["unit"]: 1.0})
                elif instances[load]["unit"] is None and load not in design.clock_cells:
                    add(vector, reach(load, wide))
        memo[name] = normalized(vector)
        return memo[name]

    def source(name):
        if name in backward:
            return backward[name]
        backward[name] = {}
        vector = {}
        for _, _, _, net in instances[name]["inputs"]:
            driver = design.driver.get(net)
            if driver is None:
                continue
            if instances[driver]["unit"]:
                add(vector, {instances[driver]["unit"]: 1.0})
            elif driver in design.clock_cells:
                add(vector, clock_vector(driver))
            else:
                add(vector, reach(driver) or source(driver))
        backward[name] = normalized(vector)
        return backward[name]

    # a register without a unit of its own counts with the unit of its data
    def clock_vector(name):
        vector = {}
        for sink in design.sinks[name]:
            if isinstance(sink, dict):
                add(vector, sink)
            elif instances[sink]["unit"]:
                add(vector, {instances[sink]["unit"]: 1.0})
            else:
                add(vector, reach(sink) or source(sink))
        return normalized(vector)

    sys.setrecursionlimit(100000)
    for name, inst in instances.items():
        if name in design.clock_cells:
            inst["vector"] = clock_vector(name)
            method = "clock sinks"
        elif inst["unit"]:
            inst["vector"] = {inst["unit"]: 1.0}
            method = "name"
        elif reach(name):
            inst["vector"] = reach(name)
            method = "fan-out"
        elif source(name):
            inst["vector"] = source(name)
            method = "fan-in"
        else:
            inst["vector"] = reach(name, wide=True)
            method = "macro or partition pins" if inst["vector"] else "none"
        inst["method"] = method

    # diodes and cells with no load take the units of the other loads on their nets
    for name, inst in instances.items():
        if not inst["vector"]:
            vector = {}
            for _, _, _, net in inst["inputs"]:
                for load, _, _ in design.loads[net]:
                    if load != name and instances[load]["method"] != "none":
                        add(vector, instances[load]["vector"])
            inst["vector"] = normalized(vector)
            inst["method"] = "other loads" if inst["vector"] else "none"

    for unit, group in tables:
        before = {}
        after = {}

        def registers(name, memo, pins, step):
            if name not in memo:
                memo[name] = frozenset()
                found = set()
                for _, _, _, net in instances[name][pins]:
                    for other in step(net):
                        if other is None:
                            found.add(None)
                        elif instances[other]["kind"] == "register":
                            found.add(group_name(other))
                        elif instances[other]["unit"] is None and other not in design.clock_cells:
                            found |= registers(other, memo, pins, step)
                        else:
                            found.add(None)
                memo[name] = frozenset(found)
            return memo[name]

        def drivers(net):
            return [design.driver.get(net)]

        def loads(net):
            return [load for load, _, clock in design.loads[net] if not clock]

        for name, inst in instances.items():
            if inst["unit"] is None and name not in design.clock_cells \
                    and registers(name, before, "inputs", drivers) == {group} \
                    and registers(name, after, "outputs", loads) != {group}:
                inst["vector"] = {unit: 1.0}
                inst["method"] = "table inputs"

    how = Counter(inst["method"] for inst in instances.values())
    power = Counter()
    for inst in instances.values():
        power[inst["method"]] += inst["mw"]
    return how, power


def category(inst, clock_cells, name):
    if name in clock_cells:
        return "clock"
    return {"register": "registers", "memory": "sram", "partition": "partitions", "physical": "rest",
            "gate": "clock"}.get(inst["kind"], "logic")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder of one level")
    parser.add_argument("--part", type=Path, help="the partition's breakdown (breakdown.json), for the top")
    parser.add_argument("--clock-port", action="append", default=[], help="output port of a forwarded clock")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--timer", default=os.environ.get("STA", "sta"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent of sign-off's power_mw")
    parser.add_argument("--group", action="append", default=[], help="register groups to list, as a regular expression")
    args = parser.parse_args()
    start = time.time()

    folder = args.signoff
    if not folder.is_dir():
        raise Failure(f"no sign-off folder {folder}")
    out = args.out or Path("build/power") / folder.name
    out.mkdir(parents=True, exist_ok=True)
    inputs = signoff_inputs(folder)
    top = re.search(r"^module\s+(\S+)\s*\(", inputs["netlist"].read_text(), re.M)
    if not top:
        raise Failure(f"no module in {inputs['netlist']}")
    top = top.group(1)
    if top not in UNITS:
        raise Failure(f"no units are defined for {top}")

    part = None
    if args.part:
        part = json.loads(read_file(args.part, "partition breakdown").read_text())
        if part.get("passed") is not True or not isinstance(part.get("total_mw"), float):
            raise Failure(f"the partition's breakdown {args.part} did not pass")
    instances, ports, activity = read_instances(run_timer(args, inputs, top, out))
    partitions = [name for name, inst in instances.items() if part and inst["cell"] == part["design"]]
    black_boxes = [name for name, inst in instances.items() if inst["cell"] in UNITS and inst["cell"] != top]
    if len(black_boxes) != len(partitions):
        raise Failure(f"{len(black_boxes)} partition instances ({' '.join(black_boxes)}), "
                      "give the partition's breakdown with --part")
    for name in partitions:
        instances[name]["mw"] = part["total_mw"]

    design = Design(instances, ports, part["design"] if part else None, args.clock_port, UNITS[top])
    how, how_power = attribute(design, TABLES.get(top, []))

    # category by unit
    units = [unit for _, unit in UNITS[top]] + [unit for unit, _ in TABLES.get(top, [])]
    units += ["partitions"] if partitions else []
    matrix = {cat: {unit: 0.0 for unit in units + ["none"]} for cat in CATEGORIES}
    unattributed = []
    for name, inst in instances.items():
        cat = category(inst, design.clock_cells, name)
        inst["category"] = cat
        if not inst["vector"]:
            matrix[cat]["none"] += inst["mw"]
            unattributed.append((name, inst["cell"], inst["mw"]))
            continue
        for unit, weight in inst["vector"].items():
            matrix[cat][unit] += inst["mw"] * weight
    total = sum(inst["mw"] for inst in instances.values())

    # register groups with the clock network's share of each sink
    memo = {}
    groups = defaultdict(lambda: {"count": 0, "register_mw": 0.0, "clock_mw": 0.0})
    for name, inst in instances.items():
        if inst["kind"] != "register":
            continue
        group = groups[group_name(name)]
        group["count"] += 1
        group["register_mw"] += inst["mw"]
        for _, _, clock, net in inst["inputs"]:
            if clock and design.driver.get(net) in design.clock_cells:
                group["clock_mw"] += design.clock_share(design.driver[net], memo)
    for group in groups.values():
        group["total_mw"] = group["register_mw"] + group["clock_mw"]

    deviation = 100.0 * (total - inputs["power_mw"]) / inputs["power_mw"]
    passed = abs(deviation) <= args.tolerance
    result = {
        "design": top,
        "signoff": str(folder),
        "signoff_power_mw": inputs["power_mw"],
        "total_mw": total,
        "deviation_pct": deviation,
        "passed": passed,
        "partition_mw": part["total_mw"] if part else None,
        "partitions": partitions,
        "instances": len(instances),
        "activity_pins": {"set": activity[0], "unset": activity[1]},
        "categories": {cat: sum(matrix[cat].values()) for cat in CATEGORIES},
        "units": {unit: sum(matrix[cat][unit] for cat in CATEGORIES) for unit in units + ["none"]},
        "matrix_mw": matrix,
        "attribution": {method: {"cells": how[method], "mw": how_power[method]} for method in how},
        "unattributed": [{"instance": name, "cell": cell, "mw": mw} for name, cell, mw in unattributed],
        "register_groups": dict(sorted(groups.items(), key=lambda item: -item[1]["total_mw"])),
        "seconds": time.time() - start,
    }
    (out / "breakdown.json").write_text(json.dumps(result, indent=1) + "\n")
    (out / "breakdown.rst").write_text(rst(result, units))
    print(summary(result, units))
    if args.group:
        chosen = {name: group for name, group in result["register_groups"].items()
                  if any(re.search(pattern, name) for pattern in args.group)}
        print("\n" + plain(*group_rows({"register_groups": chosen}, len(chosen))))

    if not passed:
        raise Failure(f"the breakdown's {total:.3f} mW differs from sign-off's power_mw "
                      f"{inputs['power_mw']:.3f} mW by {deviation:+.2f} % (limit {args.tolerance} %)")
    print(f"PASS {top}: {total:.3f} mW against sign-off's {inputs['power_mw']:.3f} mW ({deviation:+.3f} %)")
    return 0


def mw(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def table_rows(result, units):
    used = units + (["none"] if result["unattributed"] else [])
    rows = []
    for unit in used:
        rows.append([unit] + [mw(result["matrix_mw"][cat][unit]) for cat in CATEGORIES] + [mw(result["units"][unit])])
    rows.append(["total"] + [mw(result["categories"][cat]) for cat in CATEGORIES] + [mw(result["total_mw"])])
    return ["unit"] + CATEGORIES + ["total"], rows


def group_rows(result, count=20):
    rows = []
    for name, group in list(result["register_groups"].items())[:count]:
        rows.append([name, str(group["count"]), mw(group["register_mw"]), mw(group["clock_mw"]), mw(group["total_mw"])])
    return ["register group", "count", "registers mW", "clock share mW", "total mW"], rows


def plain(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines)


def rst_table(title, headers, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def attribution_note(result):
    methods = result["attribution"]
    parts = [f"{methods[m]['cells']} cells ({methods[m]['mw']:.3f} mW) by {m}" for m in sorted(methods)]
    linked = [m for m in methods if m not in ("name", "none")]
    cells = sum(methods[m]["cells"] for m in linked)
    power = sum(methods[m]["mw"] for m in linked)
    return f"{', '.join(parts)}; {cells} cells and {power:.3f} mW by connectivity"


def rst(result, units):
    title = f"Power of {result['design']}"
    lines = [title, "=" * len(title), "",
             f"The breakdown gives {result['total_mw']:.3f} mW against sign-off's power_mw of "
             f"{result['signoff_power_mw']:.3f} mW ({result['deviation_pct']:+.3f} %). Instances were attributed "
             f"as follows: {attribution_note(result)}.", ""]
    lines.append(rst_table("Power by unit and category (mW)", *table_rows(result, units)))
    lines.append(rst_table("Register groups by power", *group_rows(result)))
    return "\n".join(lines)


def summary(result, units):
    lines = [plain(*table_rows(result, units)), "", "attribution: " + attribution_note(result)]
    lines.append(f"unattributed: {len(result['unattributed'])} cells")
    lines += [f"  {item['instance']} {item['cell']} {item['mw']:.6f} mW" for item in result["unattributed"]]
    lines += ["", plain(*group_rows(result))]
    return "\n".join(lines)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {error}")
        sys.exit(1)
