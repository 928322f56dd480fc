#!/usr/bin/env python3
"""Splice the ECO's routed nets and branches into the bound DEF.

Every net that the ECO does not touch keeps release 1.2's text, byte for byte, and so do the
components and special nets. A net that was routed again takes the scratch session's wiring, and a
tapped net keeps its own wiring with its branches appended. New wiring may use only Metal1 to
Metal4 and Via1 to Via3.
"""

import argparse
import re
import sys
from pathlib import Path

ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}
ALLOWED_VIA = re.compile(r"Via[123]_")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text[start.end():], re.M)
    return start.start(), start.end() + end.end()


def entries(text, name):
    start, end = section(text, name)
    body = text[start:end]
    items = {}
    for block in re.split(r"\n    - ", body)[1:]:
        block = block.rsplit("\nEND ", 1)[0]
        items[block.split()[0]] = "    - " + block
    return items


def connections(entry):
    head = entry.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def routing(entry):
    """The wiring of a net entry, without its leading + ROUTED and its closing semicolon."""
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", entry, re.S)
    return match.group(1) if match else ""


def wiring_layers(wiring):
    layers = set()
    vias = set()
    for statement in re.split(r"\bNEW\b", wiring):
        words = statement.split()
        if not words:
            continue
        layers.add(words[0])
        vias.update(word for word in words if word.startswith(("Via", "TopVia")))
    return layers, vias


def without_overlaps(wiring, joined):
    """Branch wiring less the plain wires that lie on the joined segment, which it already has."""
    layer, x0, y0, x1, y1 = joined.split()
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    kept = []
    for statement in re.split(r"\s*\bNEW\b\s*", wiring.strip()):
        words = statement.split()
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
        plain = len(points) == 2 and not any(word.startswith(("Via", "RECT")) for word in words[1:])
        if plain and words[0] == layer:
            first = (int(points[0][0]), int(points[0][1]))
            second = tuple(int(value) if value != "*" else first[index] for index, value in enumerate(points[1]))
            if all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in (first, second)):
                continue
        kept.append(statement)
    return "\n      NEW ".join(kept)


def read_table(path, columns):
    rows = []
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            rows.append(line.split("\t")[:columns])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.2's routed DEF")
    parser.add_argument("--bound", required=True, help="the DEF with the spares bound, before routing")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF")
    parser.add_argument("--nets", required=True, help="the touched nets and their roles")
    parser.add_argument("--branches", required=True, help="the branches of tapped nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_text = Path(args.start).read_text()
    bound_text = Path(args.bound).read_text()
    routed_text = Path(args.routed).read_text()
    faults = []

    # the layout's other sections stay as they are
    for name in ("COMPONENTS", "SPECIALNETS"):
        begin, end = section(start_text, name)
        bound_begin, bound_end = section(bound_text, name)
        if start_text[begin:end] != bound_text[bound_begin:bound_end]:
            faults.append(f"{name} differ between the start and the bound DEF")

    roles = {name: role for name, role, *_ in read_table(args.nets, 2)}
    branches = read_table(args.branches, 3)
    start_nets = entries(start_text, "NETS")
    bound_nets = entries(bound_text, "NETS")
    routed_nets = entries(routed_text, "NETS")

    for name, entry in bound_nets.items():
        if name not in roles and start_nets.get(name) != entry:
            faults.append(f"{name} is not touched but differs from the start layout")

    spliced = dict(bound_nets)
    new_wiring = {}
    for name, role in roles.items():
        if role != "route":
            continue
        entry = routed_nets.get(name)
        if entry is None:
            faults.append(f"{name} is missing from the routed DEF")
            continue
        if connections(entry) != connections(bound_nets[name]):
            faults.append(f"{name} has other pins in the routed DEF")
        spliced[name] = entry
        new_wiring[name] = routing(entry)

    for branch, tapped, joined in branches:
        entry = routed_nets.get(branch)
        if entry is None or not routing(entry):
            faults.append(f"branch {branch} of {tapped} is not routed")
            continue
        if roles.get(tapped) != "tap":
            faults.append(f"branch {branch} joins {tapped}, which is not a tapped net")
            continue
        wiring = without_overlaps(routing(entry), joined)
        new_wiring.setdefault(tapped, "")
        new_wiring[tapped] += " NEW " + wiring
        body = spliced[tapped].rstrip()
        if not body.endswith(";"):
            faults.append(f"{tapped} has no closing semicolon")
            continue
        if "+ ROUTED" not in body:
            faults.append(f"{tapped} is tapped but has no wiring")
            continue
        spliced[tapped] = body[:-1].rstrip() + "\n      NEW " + wiring.replace("\n", "\n") + " ;"

    for name, wiring in sorted(new_wiring.items()):
        layers, vias = wiring_layers(wiring)
        high = sorted(layers - ALLOWED_LAYERS) + sorted(via for via in vias if not ALLOWED_VIA.match(via))
        if high:
            faults.append(f"{name}: new wiring on {' '.join(high)}")

    for name, role in sorted(roles.items()):
        if role == "tap" and not routing(spliced[name]).startswith(routing(start_nets[name]).strip()):
            faults.append(f"{name}: the tapped net's own wiring changed")

    begin, end = section(bound_text, "NETS")
    header = re.match(r"NETS \d+ ;", bound_text[begin:end]).group(0)
    body = "\n".join(spliced[name] for name in bound_nets)
    out_text = bound_text[:begin] + header + "\n" + body + "\nEND NETS" + bound_text[end:]
    Path(args.out).write_text(out_text)

    routed = sum(1 for role in roles.values() if role == "route")
    tapped = sum(1 for role in roles.values() if role == "tap")
    print(f"nets routed again or new: {routed}, tapped: {tapped}, branches: {len(branches)}")
    for name, wiring in sorted(new_wiring.items()):
        layers, vias = wiring_layers(wiring)
        print(f"{name}\t{roles[name]}\t{' '.join(sorted(layers | vias))}")
    for fault in faults:
        print("FAIL", fault)
    print("splice " + ("FAIL" if faults else "PASS") + f": {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
