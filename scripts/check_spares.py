#!/usr/bin/env python3
"""Spare cell groups of a placed or routed DEF against the specification's tables."""

import argparse
import re
import sys
from collections import defaultdict

# Rows at the north and south edges of the core, under the pins, hold no group
# (specification, Spare cells).
EDGE_ROWS = 2
# A group is one cluster, and sits among its unit's registers.
GROUP_RADIUS_UM = 10.0
UNIT_DISTANCE_UM = 10.0

SPARE_NAME = re.compile(r"^spare_(?P<unit>[a-z_0-9]+?)_(?P<group>\d+)_(?P<kind>[a-z0-9]+)$")


# Specification tables

def list_tables(path):
    """Each list-table of an reStructuredText file, by title, as rows of cell texts."""
    tables = {}
    lines = open(path, encoding="utf-8").read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            text = lines[index].strip()
            if text.startswith("* - "):
                rows.append([text[4:]])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:])
            index += 1
        tables[match.group(1).strip()] = rows
    return tables


def plain(text):
    return text.replace("``", "").replace(",", "").strip()


def read_plan(spec):
    tables = list_tables(spec)
    for title in ("Spare groups by region", "Cells of a spare group"):
        if title not in tables:
            sys.exit(f"spares FAIL: the specification has no table '{title}'")
    regions = {}
    for row in tables["Spare groups by region"][1:]:
        if len(row) < 4:
            sys.exit(f"spares FAIL: unreadable row of 'Spare groups by region': {row}")
        regions[plain(row[0])] = {"instance": plain(row[1]), "groups": int(plain(row[2])),
                                  "clock": plain(row[3])}
    kinds = {}
    for row in tables["Cells of a spare group"][1:]:
        if len(row) < 3 or plain(row[2]) not in ("every group", "bank port channels"):
            sys.exit(f"spares FAIL: unreadable row of 'Cells of a spare group': {row}")
        kinds[plain(row[0])] = (plain(row[1]), plain(row[2]) == "bank port channels")
    if "tie" not in kinds or "flop" not in kinds:
        sys.exit("spares FAIL: the specification's group has no tie or no flop")
    return regions, kinds


# Layout

def read_lef_pins(paths):
    """Pin directions and sizes of each macro in the LEF files."""
    pins, sizes = {}, {}
    for path in paths:
        master = pin = None
        for line in open(path, encoding="utf-8"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif words[0] == "USE" and master and pin:
                pins[master][pin + ":use"] = words[1]
    return pins, sizes


def read_def(path):
    text = open(path, encoding="utf-8").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(4)) / units, int(match.group(5)) / units,
                                match.group(6))
    nets = {}
    pin_net = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in re.split(r";\s*\n", section):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        body = match.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[name] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    rows = [(int(y) / units, int(x) / units, int(x) / units + int(count) * int(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if section:
        for name, x1, y1, x2, y2 in re.findall(r"-\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)",
                                                section.group(1)):
            regions[name] = tuple(int(value) / units for value in (x1, y1, x2, y2))
    return components, nets, pin_net, rows, regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", help="write the groups by region to this file")
    parser.add_argument("--taken", help="spares that a metal-only change took, one a line, name first")
    args = parser.parse_args()

    regions, kinds = read_plan(args.spec)
    pins, sizes = read_lef_pins(args.lef)
    components, nets, pin_net, rows, def_regions = read_def(args.def_file)
    problems = []

    # Spares taken by a change are checked for their new connections instead of their ties
    taken = set()
    if args.taken:
        for line in open(args.taken, encoding="utf-8"):
            if line.strip() and not line.startswith("#"):
                taken.add(line.split()[0])
        for name in sorted(taken - set(components)):
            problems.append(f"{name}: listed as taken, but not in the layout")

    # Groups by name
    groups = defaultdict(dict)
    for name, (master, x, y, orient) in components.items():
        match = SPARE_NAME.match(name)
        if name.startswith("spare_") and not match:
            problems.append(f"{name}: not named spare_<unit>_<group>_<kind>")
        elif match:
            groups[(match["unit"], int(match["group"]))][match["kind"]] = name
    for unit, _ in groups:
        if unit not in regions:
            problems.append(f"spares of {unit}, a region that the specification does not list")

    row_ys = sorted({row[0] for row in rows})
    allowed_ys = set(row_ys[EDGE_ROWS:len(row_ys) - EDGE_ROWS])

    def size(name):
        return sizes.get(components[name][0], (0.0, 0.0))

    def centre(name):
        master, x, y, orient = components[name]
        width, height = size(name)
        return x + width / 2, y + height / 2

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return "PIN", pin
            master = components.get(inst, ("?",))[0]
            if pins.get(master, {}).get(pin) == "OUTPUT":
                return inst, pin
        return None, None

    def clock_root(net):
        """Port at the root of a clock net, the gate on the way if any, and the inversions."""
        inversions = 0
        for _ in range(64):
            inst, pin = driver(net)
            if inst is None:
                return None, None, inversions
            if inst == "PIN":
                return pin, None, inversions
            master = components[inst][0]
            if master.startswith("ICG"):
                return None, inst, inversions
            inputs = [p for p, d in pins.get(master, {}).items() if d == "INPUT" and not p.endswith(":use")]
            if len(inputs) != 1:
                return None, inst, inversions
            if master.startswith("INV"):
                inversions += 1
            net = pin_net.get((inst, inputs[0]))
        return None, None, inversions

    # Unit registers, for the check that a group sits among them
    # the instance is the first part of a register's name, or the first two in a bank
    registers = defaultdict(list)
    sequential = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL)")
    for name, (master, x, y, orient) in components.items():
        if sequential.match(master) and not name.startswith("spare_"):
            parts = name.split(".")
            instance = ".".join(parts[:2]) if "[" in parts[0] else parts[0]
            registers[instance].append(centre(name))

    listing = []
    counts = {}
    for region, plan in regions.items():
        found = sorted(group for unit, group in groups if unit == region)
        counts[region] = len(found)
        if len(found) != plan["groups"]:
            problems.append(f"{region}: {len(found)} groups, the specification gives {plan['groups']}")
        in_channel = region.startswith("bank_port_")
        wanted = {kind: cell for kind, (cell, channel_only) in kinds.items() if in_channel or not channel_only}
        unit_registers = registers.get(plan["instance"], [])
        if not unit_registers:
            problems.append(f"{region}: no registers of {plan['instance']} in the layout")
        for group in found:
            members = groups[(region, group)]
            label = f"spare_{region}_{group}"
            missing = sorted(set(wanted) - set(members))
            extra = sorted(set(members) - set(wanted))
            if missing or extra:
                problems.append(f"{label}: kinds missing {missing}, not planned {extra}")
            for kind, name in members.items():
                if kind in wanted and components[name][0] != wanted[kind]:
                    problems.append(f"{name}: {components[name][0]}, the specification gives {wanted[kind]}")

            # Place
            points = [centre(name) for name in members.values()]
            middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            for name, point in zip(members.values(), points):
                if abs(point[0] - middle[0]) > GROUP_RADIUS_UM or abs(point[1] - middle[1]) > GROUP_RADIUS_UM:
                    problems.append(f"{name}: {point[0]:.1f}, {point[1]:.1f} um, away from its group")
                master, x, y, orient = components[name]
                width = size(name)[0]
                if not any(abs(y - row_y) < 1e-6 and x >= x1 - 1e-6 and x + width <= x2 + 1e-6
                           for row_y, x1, x2 in rows):
                    problems.append(f"{name}: not on a row (inside a macro halo or off the core)")
                elif y not in allowed_ys:
                    problems.append(f"{name}: on one of the {EDGE_ROWS} rows at the core's north or south edge")
                for other, box in def_regions.items():
                    inside = box[0] <= x and x + width <= box[2] and box[1] <= y <= box[3]
                    if in_channel and other == region and not inside:
                        problems.append(f"{name}: outside its channel {region}")
                    elif other != region and inside:
                        problems.append(f"{name}: inside the channel {other}")
            if unit_registers:
                nearest = min(abs(x - middle[0]) + abs(y - middle[1]) for x, y in unit_registers)
                if nearest > UNIT_DISTANCE_UM:
                    problems.append(f"{label}: {nearest:.1f} um from the nearest register of {plan['instance']}")

            # Ties, open outputs and the clock
            tie = members.get("tie")
            tie_net = pin_net.get((tie, "L")) if tie else None
            if tie and not tie_net:
                problems.append(f"{tie}: output not connected")
            tied_pins = set()
            for kind, name in members.items():
                master = components[name][0]
                for pin, direction in pins.get(master, {}).items():
                    if pin.endswith(":use") or pins[master].get(pin + ":use") in ("POWER", "GROUND"):
                        continue
                    net = pin_net.get((name, pin))
                    if kind == "tie":
                        continue
                    if name in taken and pin != "CLK":
                        if direction == "OUTPUT" and not (net and len(nets[net]) > 1):
                            problems.append(f"{name}/{pin}: listed as taken, but its output is open")
                        elif direction != "OUTPUT" and (net is None or net == tie_net):
                            problems.append(f"{name}/{pin}: listed as taken, but {'open' if net is None else 'tied'}")
                        continue
                    if direction == "OUTPUT":
                        if net and len(nets[net]) > 1:
                            problems.append(f"{name}/{pin}: output connected to {net}")
                    elif pin == "CLK":
                        root, gate, inversions = clock_root(net) if net else (None, None, 0)
                        if root != plan["clock"] or gate or inversions % 2:
                            where = f"behind {gate}" if gate else f"from {root}" if root else "from no port"
                            problems.append(f"{name}/CLK: {where}, {inversions} inversions, "
                                            f"the specification gives an ungated {plan['clock']}")
                    elif net is None or net != tie_net:
                        problems.append(f"{name}/{pin}: not tied to its group's tie cell ({net or 'open'})")
                    else:
                        tied_pins.add((name, pin))
            if tie_net:
                others = [f"{inst}/{pin}" for inst, pin in nets[tie_net]
                          if (inst, pin) != (tie, "L") and (inst, pin) not in tied_pins]
                if others:
                    problems.append(f"{tie}: drives {', '.join(others[:3])} outside its group")
            used = sum(1 for name in members.values() if name in taken)
            listing.append(f"{region:16s} {label:26s} {middle[0]:7.1f} {middle[1]:6.1f}  {len(members)} cells, "
                           f"{used} taken, flop on {plan['clock']}")

    cells = sum(len(members) for members in groups.values())
    flops = sum(1 for members in groups.values() if "flop" in members)
    if args.list:
        with open(args.list, "w", encoding="utf-8") as out:
            out.write(f"# Spare cell groups of {args.def_file}, written by scripts/check_spares.py\n")
            out.write("# region           group                      x (um) y (um)\n")
            out.write("\n".join(listing) + "\n")
    for problem in problems[:40]:
        print(f"spares FAIL: {problem}")
    if len(problems) > 40:
        print(f"spares FAIL: {len(problems) - 40} more")
    summary = ", ".join(f"{region} {count}" for region, count in counts.items())
    verdict = "FAIL" if problems else "pass"
    print(f"spares: {cells} cells in {len(groups)} groups ({summary}), {flops} spare flops, "
          f"{len(taken)} taken: {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
