#!/usr/bin/env python3
"""The slice's LEF abstract and GDS as the chip will place them, held against the die and the interface."""

import argparse
import re
import sys
from pathlib import Path

EDGE_LAYER = {"west": "horizontal", "east": "horizontal", "south": "vertical", "north": "vertical"}
EPSILON = 1e-6


class Abstract:
    def __init__(self, text):
        macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
        if len(macros) != 1:
            raise ValueError(f"{len(macros)} macros; the abstract holds one")
        self.name = macros[0]
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
        if not size:
            raise ValueError("no SIZE")
        self.width, self.height = float(size.group(1)), float(size.group(2))
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
        self.origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        block = re.search(r"^\s*CLASS\s+(\w+)", text, re.M)
        self.kind = block.group(1) if block else None
        self.pins = {}
        for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            use = re.search(r"USE\s+(\w+)", body)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "shapes": shapes(body),
            }
        obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
        self.obstructions = shapes(obstruction.group(1)) if obstruction else []


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            x1, y1, x2, y2 = map(float, words[-4:])
            found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ("POLYGON", "PATH"):
            raise ValueError(f"{words[0]} on {layer} is not read by this check")
    return found


def die_area(text):
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not unit or not area:
        raise ValueError("no UNITS or DIEAREA")
    x1, y1, x2, y2 = (int(value) / int(unit.group(1)) for value in area.groups())
    return x1, y1, x2, y2


def interface_edges(text):
    """Edge of each port from the interface's port table."""
    rows = []
    for line in text[text.index("\nPorts\n"):].splitlines()[3:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     -") and rows:
            rows[-1].append(line[6:].strip())
        elif rows and line.strip() and not line.startswith("     "):
            break
    header = rows[0]
    name_column, edge_column = header.index("name"), header.index("edge")
    return {row[name_column].strip("`"): row[edge_column] for row in rows[1:]}


def netlist_bits(text):
    bits = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text[:200000], re.M):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = (name, direction)
        else:
            bits[name] = (name, direction)
    return bits


def uncovered(box, rectangles):
    """Area of the box that no rectangle covers, and one point of it."""
    x1, y1, x2, y2 = box
    xs = sorted({x1, x2, *(min(max(r[0], x1), x2) for r in rectangles), *(min(max(r[2], x1), x2) for r in rectangles)})
    ys = sorted({y1, y2, *(min(max(r[1], y1), y2) for r in rectangles), *(min(max(r[3], y1), y2) for r in rectangles)})
    area = 0.0
    where = None
    for left, right in zip(xs, xs[1:]):
        if right - left < EPSILON:
            continue
        middle_x = (left + right) / 2
        column = [r for r in rectangles if r[0] <= middle_x <= r[2]]
        for bottom, top in zip(ys, ys[1:]):
            if top - bottom < EPSILON:
                continue
            middle_y = (bottom + top) / 2
            if not any(r[1] <= middle_y <= r[3] for r in column):
                area += (right - left) * (top - bottom)
                where = where or (middle_x, middle_y)
    return area, where


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    edges = []
    if abs(x1) < EPSILON:
        edges.append("west")
    if abs(x2 - width) < EPSILON:
        edges.append("east")
    if abs(y1) < EPSILON:
        edges.append("south")
    if abs(y2 - height) < EPSILON:
        edges.append("north")
    return edges


class Checks:
    def __init__(self):
        self.failures = 0

    def __call__(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


def check_lef(args, check):
    lef = Abstract(args.lef.read_text())
    die = die_area(args.def_file.read_text())
    edges = interface_edges(args.interface.read_text())
    bits = netlist_bits(args.netlist.read_text())
    layers = {"horizontal": args.horizontal_layer, "vertical": args.vertical_layer}

    # Outline
    die_size = (die[2] - die[0], die[3] - die[1])
    check(lef.name == "mds" and lef.kind == "BLOCK", f"macro {lef.name}, class {lef.kind}")
    check(abs(lef.width - die_size[0]) < EPSILON and abs(lef.height - die_size[1]) < EPSILON
          and lef.origin == (0.0, 0.0) and die[:2] == (0.0, 0.0),
          f"outline {lef.width:g} x {lef.height:g} um at origin {lef.origin[0]:g} {lef.origin[1]:g}, "
          f"die {die_size[0]:g} x {die_size[1]:g} um")

    # Signal pins
    signals = {name: pin for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check(set(signals) == set(bits), f"{len(signals)} signal pins for {len(bits)} port bits of the netlist"
          + (f", missing {sorted(set(bits) - set(signals))[:4]}, extra {sorted(set(signals) - set(bits))[:4]}"
             if set(signals) != set(bits) else ""))
    misplaced = []
    counts = {}
    for name, pin in sorted(signals.items()):
        port, direction = bits.get(name, (re.sub(r"\[\d+\]$", "", name), None))
        wanted = edges.get(port)
        found = sorted({edge for shape in pin["shapes"] for edge in edge_of(shape, lef.width, lef.height)})
        layer_names = sorted({shape[0] for shape in pin["shapes"]})
        expected_layer = layers.get(EDGE_LAYER.get(wanted))
        faults = []
        if wanted not in EDGE_LAYER:
            faults.append(f"the interface gives no edge ({wanted})")
        if found != [wanted]:
            faults.append(f"on {'/'.join(found) or 'no edge'}, not {wanted}")
        if layer_names != [expected_layer]:
            faults.append(f"on {'/'.join(layer_names) or 'no layer'}, not {expected_layer}")
        if direction and pin["direction"] != direction.upper():
            faults.append(f"direction {pin['direction']}, not {direction.upper()}")
        if faults:
            misplaced.append(f"{name} {', '.join(faults)}")
        else:
            counts[wanted] = counts.get(wanted, 0) + 1
    summary = ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in ("south", "north", "west", "east"))
    check(not misplaced, f"signal pins on their edges and layers ({summary})")
    for line in misplaced[:10]:
        print(f"      {line}")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef.pins.get(name)
        if not pin:
            check(False, f"{name} has no pin")
            continue
        straps = sorted(shape for shape in pin["shapes"])
        on_layer = all(shape[0] == args.supply_layer for shape in straps)
        lefts = sorted(shape[1] for shape in straps)
        pitches = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in straps})
        spans = sorted({(round(shape[2], 3), round(shape[4], 3)) for shape in straps})
        check(bool(straps) and on_layer and pin["use"] == use and pin["direction"] == "INOUT",
              f"{name}: {len(straps)} {use.lower()} straps on {'/'.join(sorted({s[0] for s in straps}))}, "
              f"{'/'.join(map(str, widths))} um wide at a pitch of {'/'.join(map(str, pitches)) or '-'} um, "
              f"y {'/'.join(f'{a:g} to {b:g}' for a, b in spans)}")

    # Obstructions
    box = (0.0, 0.0, lef.width, lef.height)
    for layer in args.blocked:
        rectangles = [shape[1:] for shape in lef.obstructions if shape[0] == layer]
        rectangles += [shape[1:] for pin in lef.pins.values() for shape in pin["shapes"] if shape[0] == layer]
        area, where = uncovered(box, rectangles)
        check(area < EPSILON, f"{layer} covered by obstructions and pins"
              + (f": {area:.3f} um2 open, near ({where[0]:.3f}, {where[1]:.3f})" if area >= EPSILON else ""))


def check_gds(args, check):
    import klayout.db as db

    die = die_area(args.def_file.read_text())
    layout = db.Layout()
    layout.read(str(args.gds))
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == ["mds"], f"GDS top cell {', '.join(tops)}")
    if "mds" not in tops:
        return
    top = layout.cell("mds")
    box = top.dbbox()
    check(abs(box.left - die[0]) < 1e-3 and abs(box.bottom - die[1]) < 1e-3 and abs(box.right - die[2]) < 1e-3
          and abs(box.top - die[3]) < 1e-3, f"GDS extent {box.width():g} x {box.height():g} um")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    placed = {name: sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell.name == name)
              for name in empty}
    check(empty == sorted(args.empty_cell),
          "empty cells for the chip's merge: " + (", ".join(f"{name} ({placed[name]} placed)" for name in empty) or "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF, for the die")
    parser.add_argument("--interface", type=Path, required=True, help="interface document with the port table")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--horizontal-layer", required=True, help="layer of the pins on the west and east edges")
    parser.add_argument("--vertical-layer", required=True, help="layer of the pins on the south and north edges")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--blocked", nargs="+", required=True, help="layers that must be covered over the die")
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--empty-cell", nargs="*", default=[], help="cells without layout that the chip supplies")
    args = parser.parse_args()

    check = Checks()
    try:
        check_lef(args, check)
        if args.gds:
            check_gds(args, check)
    except (OSError, ValueError, IndexError, ImportError) as error:
        check(False, f"abstract check could not run: {error}")
    failures = check.failures
    print("abstract: " + (f"FAIL, {failures} fault{'s' if failures > 1 else ''}" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
