#!/usr/bin/env python3
"""Stop the hand-off unless a sign-off run judged this very layout, so that its parasitics fit the netlist."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path, help="report.json of the sign-off run")
    parser.add_argument("--layout", required=True, help="the routed DEF, as the sign-off configuration names it")
    args = parser.parse_args()

    if not args.report.is_file():
        sys.exit(f"FAIL parasitics: {args.report} is missing, so no sign-off run has extracted {args.layout}")
    report = json.loads(args.report.read_text())
    judged = report.get("inputs", {}).get(args.layout)
    if judged is None:
        sys.exit(f"FAIL parasitics: {args.report} lists no input {args.layout}")
    if judged != digest(args.layout):
        sys.exit(f"FAIL parasitics: {args.layout} has changed since the sign-off run of {args.report.parent}; run it again")
    print(f"PASS parasitics: {args.report.parent} extracted {args.layout} as it stands, verdict {report.get('verdict')}")


if __name__ == "__main__":
    main()
