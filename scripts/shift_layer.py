#!/usr/bin/env python3
"""Copies a DEF with the supply wires and supply pins of one layer moved east, as a bad input."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--layer", required=True)
parser.add_argument("--dx", type=float, required=True, help="um")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

text = open(args.source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
shift = round(args.dx * units)
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)((?: -?\d+)?) \)")


def moved(match):
    x = match.group(1)
    return f"( {x if x == '*' else int(x) + shift} {match.group(2)}{match.group(3)} )"


lines = text.split("\n")
section = None
changed = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] in (["SPECIALNETS"], ["PINS"]):
        section = words[0]
    elif words[:2] in (["END", "SPECIALNETS"], ["END", "PINS"]):
        section = None
    elif section == "SPECIALNETS" and re.search(rf"(?:ROUTED|NEW|FIXED|COVER) {args.layer} ", line):
        lines[number] = point.sub(moved, line)
        changed += 1
    elif section == "PINS" and f"LAYER {args.layer} " in line:
        # A pin shape is relative to its placement, so the shape moves by itself.
        lines[number] = re.sub(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                               lambda m: f"( {int(m.group(1)) + shift} {m.group(2)} ) ( {int(m.group(3)) + shift} {m.group(4)} )",
                               line)
        changed += 1
if not changed:
    sys.exit(f"shift_layer: no {args.layer} supply wire or pin in {args.source}")
open(args.target, "w").write("\n".join(lines))
print(f"shift_layer: {changed} {args.layer} lines moved {args.dx} um east in {args.target}")
