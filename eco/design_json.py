#!/usr/bin/env python3
"""Print the design description of a patched copy of the sources, with its paths leading into it."""

import json
import sys
from pathlib import Path


def main():
    tree = Path(sys.argv[1])
    design = json.loads((tree / "design.json").read_text())
    prefix = tree.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    # the bench finds its cases in the copy
    bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases" for entry in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
