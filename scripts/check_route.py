#!/usr/bin/env python3
"""Hold a routed level's checks to zero, except what the pending list excuses."""
import argparse
import fnmatch
import sys

# check, the report's keys, the pending key that may excuse it (None: never excused): sign-off's
# slack key of the level, and an own key for the router's markers
RULES = [
    ("unmatched_names", ["unmatched_names"], None),
    ("unconstrained", ["setup_warnings"], None),
    ("placement", ["placement_ok"], None),
    ("supply", ["unconnected_supply", "grid_VDD", "grid_VSS"], None),
    ("unrouted", ["unrouted", "wiring_faults"], None),
    ("router_drc", ["router_drc"], "{design}_router_drc"),
    ("slack", ["setup_slack", "hold_slack"], "{design}:slack"),
]
PASSING = {"placement_ok": 1, "grid_VDD": 1, "grid_VSS": 1}


def read_report(path):
    values = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"FAIL report: line {number} of {path} is not 'key value': {line.strip()}")
            try:
                values[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"FAIL report: line {number} of {path} has no number: {line.strip()}")
    return values


def read_pending(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def read_markers(path):
    """The router's markers as (type, sources, box) records, one per marker."""
    markers = []
    record = []
    with open(path) as report:
        for line in report:
            if line.startswith("violation type") and record:
                markers.append(tuple(record))
                record = []
            record.append(line.strip())
    if record:
        markers.append(tuple(record))
    return markers


def excused(design, excuse, pending):
    return any(fnmatch.fnmatchcase(excuse.format(design=design), key) for key in pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--drc", help="the router's markers behind the report's router_drc")
    parser.add_argument("--drc-baseline", help="markers of the start layout, read the same way, left out")
    args = parser.parse_args()
    values = read_report(args.report)
    pending = read_pending(args.pending)
    if bool(args.drc) != bool(args.drc_baseline):
        sys.exit("FAIL router_drc: --drc and --drc-baseline go together")
    if args.drc:
        markers = read_markers(args.drc)
        if len(markers) != values.get("router_drc"):
            sys.exit(f"FAIL router_drc: {args.drc} has {len(markers)} markers, the report {values.get('router_drc')}")
        baseline = set(read_markers(args.drc_baseline))
        values["router_drc"] = len([marker for marker in markers if marker not in baseline])
        print(f"note router_drc: {len(markers)} markers, of which {len(markers) - values['router_drc']:g} "
              f"are in the start layout's {len(baseline)}")

    failed = False
    for check, keys, excuse in RULES:
        missing = [key for key in keys if key not in values]
        if missing:
            print(f"FAIL {check}: the report has no {', '.join(missing)}")
            failed = True
            continue
        bad = []
        for key in keys:
            value = values[key]
            if key in PASSING:
                if value != PASSING[key]:
                    bad.append(f"{key} {value:g}")
            elif key.endswith("_slack"):
                if value < 0:
                    bad.append(f"{key} {value:g} ns")
            elif value != 0:
                bad.append(f"{key} {value:g}")
        detail = ", ".join(bad) if bad else ", ".join(f"{key} {values[key]:g}" for key in keys)
        if not bad:
            print(f"ok   {check}: {detail}")
        elif excuse and excused(args.design, excuse, pending):
            print(f"open {check}: {detail}, listed as {excuse.format(design=args.design)}")
        else:
            print(f"FAIL {check}: {detail}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
