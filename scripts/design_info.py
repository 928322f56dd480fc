#!/usr/bin/env python3
"""Prints one field of a design description as words for make: files, macros, clocks or resets."""

import json
import sys


def main():
    path, field = sys.argv[1:]
    with open(path) as source:
        design = json.load(source)
    if field == "clocks":
        words = [clock["port"] for clock in design["clocks"]]
    elif field == "resets":
        words = [reset["port"] for reset in [design["reset"], *design.get("more_resets", [])]]
    else:
        words = design[field]
    print(" ".join(words))


if __name__ == "__main__":
    main()
