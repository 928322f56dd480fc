#!/usr/bin/env python3
"""Print the design description of the patched copy of the sources, its paths leading into the copy."""

import json
import sys
from pathlib import Path


def main():
    tree = Path(sys.argv[1])
    design = json.loads((tree / "design.json").read_text())
    prefix = tree.as_posix() + "/"

    def inside(names):
        return [prefix + name for name in names]

    design["files"] = inside(design["files"])
    design["inc"] = inside(design["inc"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = inside(bench[key])
    bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases" for entry in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
