#!/usr/bin/env python3
"""The highest clk_bf frequency at which a routed layout closes setup at the slow corner.

The clk_bf period is bisected between --low and --high. At each trial period the level's func
constraints are written by constraints/generate.py with every figure derived as for a speed
grade (uncertainty 3% of each period, clk_half and clk_qtr at two and four periods, the budgets
that follow the period), and the partition alone or both levels flat are timed at the slow corner
with sign-off's extraction. Setup closes when no endpoint, recovery included, has negative slack.
The script prints each trial, the highest frequency that closes and the worst path there. It
fails when a session fails, when --high does not close or when --low closes (the answer would lie
outside the range).
"""

import csv
import sys
from decimal import Decimal
from pathlib import Path

from sta_common import Failure, corner_files, main_wrapper, parser, run_sessions

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "constraints"))
import generate  # noqa: E402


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
    arguments.add_argument("--template", help="the level whose constraint template to use (default: the level)")
    arguments.add_argument("--corner", default="slow")
    arguments.add_argument("--low", default="5.5", help="a clk_bf period in ns that must fail")
    arguments.add_argument("--high", default="6.666", help="a clk_bf period in ns that must close")
    arguments.add_argument("--step", default="0.005", help="resolution of the period in ns")
    arguments.add_argument("--leaf-fanout", type=int, default=32)
    arguments.add_argument("--out", required=True)
    arguments.add_argument("--threads", type=int, default=4)
    arguments.add_argument("--jobs", type=int, default=1)
    arguments.add_argument("--timer", default="sta")
    arguments.add_argument("--timeout", type=int, default=3600)
    args = arguments.parse_args()
    if not args.alone and (not args.top_netlist or not args.top_spef):
        raise Failure("flat timing needs --top-netlist and --top-spef")
    level = args.part_master if args.alone else args.top

    libraries = corner_files(args.liberty, "--liberty")
    part_spef = corner_files(args.part_spef, "--part-spef")
    top_spef = corner_files(args.top_spef, "--top-spef")
    corner = args.corner
    if corner not in libraries or corner not in part_spef or (not args.alone and corner not in top_spef):
        raise Failure(f"Liberty or parasitics are missing for the {corner} corner")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tried = {}

    def trial(period):
        key = format(period, "f")
        if key in tried:
            return tried[key]
        folder = out / f"period_{key}"
        folder.mkdir(parents=True, exist_ok=True)
        sdc = folder / f"{level}_func.sdc"
        sdc.write_text(generate.trial_sdc(key, args.template or level))
        env = {
            "STA_ALONE": "1" if args.alone else "0",
            "STA_TOP": args.top, "STA_PART_MASTER": args.part_master,
            "STA_TOP_NETLIST": args.top_netlist or "", "STA_PART_NETLIST": args.part_netlist,
            "STA_LIBERTY": " ".join(libraries[corner]),
            "STA_TOP_SPEF": (top_spef.get(corner) or [""])[0], "STA_PART_SPEF": part_spef[corner][0],
            "STA_LEAF_FANOUT": str(args.leaf_fanout), "STA_THREADS": str(args.threads),
            "STA_CORNER": corner, "STA_MODE": "func", "STA_SDC": str(sdc),
            "STA_SLACK_MAX": "0.05",
            "STA_ENDPOINTS": str(folder / "endpoints.tsv"),
            "STA_REPORT": str(folder / "paths.rpt"),
        }
        session = argparse_namespace(args, folder)
        result = run_sessions(session, [("path_classes.tcl", f"trial", env)])["trial"]
        if isinstance(result, Failure):
            raise Failure(f"period {key} ns: {result}")
        if result["annotation_faults"]:
            raise Failure(f"period {key} ns: drivers without parasitics, first {result['annotation_faults'][0]}")
        worst = None
        with open(folder / "endpoints.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["check"] != "setup":
                    continue
                slack = float(row["slack"])
                if worst is None or slack < worst[0]:
                    worst = (slack, f"{row['startpoint']} ({row['launch'] or '-'}) -> "
                                    f"{row['endpoint']} ({row['capture'] or '-'})")
        wns = float(result["setup_wns"])
        closes = wns >= 0 and result["setup_violations"] == 0
        tried[key] = (closes, wns, worst)
        print(f"  {key} ns ({1000 / float(period):.2f} MHz): WNS {wns:+.3f} ns, "
              f"{result['setup_violations']} violating endpoints, {'closes' if closes else 'fails'}", flush=True)
        return tried[key]

    low, high, step = Decimal(args.low), Decimal(args.high), Decimal(args.step)
    print(f"{level} at the {corner} corner, clk_bf period between {low} and {high} ns")
    if not trial(high)[0]:
        raise Failure(f"setup does not close at {high} ns, the top of the range")
    if trial(low)[0]:
        raise Failure(f"setup closes at {low} ns, the bottom of the range: widen it")
    while high - low > step:
        middle = ((low + high) / 2).quantize(step)
        if middle in (low, high):
            break
        if trial(middle)[0]:
            high = middle
        else:
            low = middle
    closes, wns, worst = tried[format(high, "f")]
    print(f"{level}: closes setup at {high} ns, {1000 / float(high):.2f} MHz (WNS {wns:+.3f} ns); "
          f"fails at {low} ns")
    print(f"{level}: worst path at {high} ns: {worst[1] if worst else 'none within 0.05 ns'}"
          f"{f' ({worst[0]:+.3f} ns)' if worst else ''}")
    (out / "fmax.txt").write_text(f"{level} {high} {1000 / float(high):.2f} {wns:+.4f} "
                                  f"{worst[1] if worst else '-'}\n")
    return 0


def argparse_namespace(args, folder):
    """The session settings of one trial, with its own folder."""
    class Session:
        pass
    session = Session()
    session.out, session.timer, session.timeout, session.jobs = str(folder), args.timer, args.timeout, 1
    return session


if __name__ == "__main__":
    main_wrapper(main)
