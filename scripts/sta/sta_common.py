"""Sessions of the timer and the tables that the static timing scripts print."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent


class Failure(Exception):
    pass


class Verdict:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail, quiet=False):
        if not (passed and quiet):
            print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)

    def fail(self, name, detail):
        self.check(name, False, detail)

    def finish(self, title):
        if self.failed:
            print(f"{title}: FAIL ({len(self.failed)} of the checks above)")
            return 1
        print(f"{title}: PASS")
        return 0


def corner_files(values, option):
    """'corner:path' options as {corner: [paths]}."""
    found = {}
    for value in values or []:
        corner, sep, path = value.partition(":")
        if not sep or not path:
            raise Failure(f"{option} {value}: expected CORNER:PATH")
        found.setdefault(corner, []).append(path)
    return found


def add_design_arguments(parser):
    parser.add_argument("--top", default="dbf_top")
    parser.add_argument("--part-master", default="dbf_part")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--liberty", action="append", metavar="CORNER:FILE", required=True,
                        help="a Liberty file of one corner, repeated for every file")
    parser.add_argument("--top-spef", action="append", metavar="CORNER:FILE", required=True)
    parser.add_argument("--part-spef", action="append", metavar="CORNER:FILE", required=True,
                        help="read at every partition instance, or CORNER:INSTANCE=FILE for one instance")
    parser.add_argument("--leaf-fanout", type=int, default=32,
                        help="most clock pins on one net of a built clock tree")
    parser.add_argument("--out", required=True, help="folder for logs, reports and results")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time")
    parser.add_argument("--timer", default=os.environ.get("STA", "sta"))
    parser.add_argument("--timeout", type=int, default=3600)


def design_environment(args, corner):
    libraries = corner_files(args.liberty, "--liberty")
    top_spef = corner_files(args.top_spef, "--top-spef")
    part_spef = corner_files(args.part_spef, "--part-spef")
    for name, table in (("Liberty", libraries), ("top parasitics", top_spef), ("partition parasitics", part_spef)):
        if corner not in table:
            raise Failure(f"no {name} for the {corner} corner")
    part_files = part_spef[corner]
    if len(part_files) > 1 or "=" in part_files[0]:
        pairs = []
        for item in part_files:
            instance, sep, path = item.partition("=")
            if not sep:
                raise Failure(f"--part-spef {corner}:{item}: give INSTANCE=FILE for every instance")
            pairs += [instance, path]
        part_value = " ".join(pairs)
    else:
        part_value = part_files[0]
    return {
        "STA_TOP": args.top,
        "STA_PART_MASTER": args.part_master,
        "STA_TOP_NETLIST": args.top_netlist,
        "STA_PART_NETLIST": args.part_netlist,
        "STA_LIBERTY": " ".join(libraries[corner]),
        "STA_TOP_SPEF": top_spef[corner][0],
        "STA_PART_SPEF": part_value,
        "STA_LEAF_FANOUT": str(args.leaf_fanout),
        "STA_THREADS": str(args.threads),
        "STA_CORNER": corner,
    }


def run_session(args, script, name, environment):
    """Run one session of the timer and return its result, or raise Failure."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / f"{name}.log"
    result = out / f"{name}.json"
    result.unlink(missing_ok=True)
    env = dict(os.environ, **environment, STA_RESULT=str(result))
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([args.timer, "-no_init", "-exit", str(HERE / script)], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: no result after {args.timeout} s (log {log})")
        except FileNotFoundError:
            raise Failure(f"{name}: the timer '{args.timer}' is not installed")
    seconds = time.time() - start
    if status != 0 or not result.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines()
                  if re.match(r"(Error|\[ERROR)", line)]
        if errors:
            detail = errors[-1]
        elif status < 0:
            detail = f"the timer stopped on signal {-status}"
        else:
            detail = f"exit status {status}, no result"
        raise Failure(f"{name}: {detail} (log {log})")
    try:
        data = json.loads(result.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{name}: unreadable result {result}: {error}")
    if data.get("complete") is not True:
        raise Failure(f"{name}: incomplete result {result}")
    data["seconds"] = seconds
    return data


def run_sessions(args, jobs):
    """jobs: list of (script, name, environment). Returns {name: result or Failure}."""
    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {name: pool.submit(run_session, args, script, name, env) for script, name, env in jobs}
        for name, future in futures.items():
            try:
                results[name] = future.result()
            except Failure as error:
                results[name] = error
    return results


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def rst_table(headers, rows, title=None):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def tree_note(result):
    if result["tree_built"]:
        return "clocks propagated"
    return f"no clock tree ({result['tree_net']} drives {result['tree_fanout']} clock pins), clocks ideal"


def main_wrapper(main):
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL {error}")
        sys.exit(1)


def parser(description):
    return argparse.ArgumentParser(description=description)
