#!/usr/bin/env python3
"""Copies a flat gate netlist, turning the named output ports of its top module into wires."""

import re
import sys


def strip(text, ports):
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, found = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        if not found:
            sys.exit(f"no output port {port} in the netlist")
        header = re.compile(r"(module\s+\S+\s*\()([^)]*)\)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[:match.start()] + match.group(1) + kept + ")" + text[match.end():]
    return text


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as copy:
        copy.write(strip(text, ports))


if __name__ == "__main__":
    main()
