#!/usr/bin/env python3
"""Share of SLVT standard cells in a flat netlist or a DEF, against the specification's limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def def_cells(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), flags=re.M)


def netlist_cells(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules; a flat netlist has one")
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent of cells")
    args = parser.parse_args()

    path = Path(args.design)
    try:
        text = path.read_text()
        cells = def_cells(text) if path.suffix == ".def" else netlist_cells(text)
    except (OSError, ValueError) as error:
        print(f"slvt FAIL: {path}: {error}")
        return 1

    counts = Counter()
    physical = 0
    for cell in cells:
        match = CELL.match(cell)
        if not match:
            continue
        if PHYSICAL.match(cell):
            physical += 1
            continue
        counts[FLAVOURS[match.group(2)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt FAIL: {path}: no standard cells found")
        return 1

    share = 100.0 * counts["SLVT"] / total
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"slvt {verdict}: SLVT {counts['SLVT']} of {total} cells ({share:.1f}%, limit {args.limit:g}%), "
          f"LVT {counts['LVT']}, RVT {counts['RVT']}; {physical} tap, filler and decap cells not counted")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
