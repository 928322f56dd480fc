#!/usr/bin/env python3
"""List the failing and open items of a sign-off report, a few lines each."""
import json
import sys

report = json.load(open(sys.argv[1]))
limit = int(sys.argv[2]) if len(sys.argv) > 2 else 8
print(report["verdict"])
for name, check in report["checks"].items():
    if check["status"] in ("pass", "n/a"):
        continue
    print(f"== {name} {check['status']}")
    shown = 0
    for item in check.get("items", []):
        if item["status"] in ("pass", "n/a"):
            continue
        print(f"   {item['status']} {item['name']}: {item.get('text', '')[:400]}")
        shown += 1
        if shown >= limit:
            break
