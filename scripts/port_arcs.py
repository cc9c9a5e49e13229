#!/usr/bin/env python3
"""Clock arcs of the slice's stream, candidate, AHB and scan ports in the SS and FF timing views,
held to a table written from an earlier release's views. Outputs that a layout change buffered are
held to bounds of their own."""

import argparse
import bisect
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
CLOCKS = ("clk", "hclk")
# The ports whose clock arcs the chip relies on: the streams, the candidates and the AHB slave
STREAM_PREFIXES = ("cluster_", "muon_", "candidate_")
AHB_PORTS = ("hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp")
# Scan ports are in the tables from release 3.0's on. A table without any (release 2.2's) is held
# to the other ports alone.
SCAN_PORTS = ("scan_en", "scan_in", "scan_out")
# Axes of a table, named by what they are at the slice's pins, whatever the template's order
AXES = {
    "related_pin_transition": "clock_slew",
    "input_net_transition": "clock_slew",  # of a rising_edge arc: the slew at the clock pin
    "constrained_pin_transition": "data_slew",
    "total_output_net_capacitance": "load",
}
AXIS_ORDER = ("clock_slew", "data_slew", "load")
AXIS_UNIT = {"clock_slew": "ps", "data_slew": "ps", "load": "fF"}
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0, "1fs": 0.001}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}


class LibertyError(Exception):
    pass


# ---- Liberty reader ----

class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.simple = {}     # name: value
        self.complex = []    # (name, [arguments])
        self.groups = []

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def values(self, name):
        return [args for key, args in self.complex if key == name]


TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"]+)|(\S)')


def tokens(text, name):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)  # line continuation; keeps lines off by its count only
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        string, punct, word, other = match.groups()
        if other is not None:
            raise LibertyError(f"{name} line {line}: unexpected character {other!r}")
        if string is not None:
            yield ("str", string.replace("\\\n", ""), line)
        elif punct is not None:
            yield (punct, punct, line)
        else:
            yield ("word", word, line)


def parse_liberty(text, name):
    """The library group, with every group, simple and complex attribute below it."""
    stream = list(tokens(text, name))
    stream.append(("end", "", stream[-1][2] if stream else 1))
    index = 0

    def peek(offset=0):
        return stream[min(index + offset, len(stream) - 1)]

    def expect(kind):
        nonlocal index
        token = peek()
        if token[0] != kind:
            raise LibertyError(f"{name} line {token[2]}: expected {kind!r}, found {token[1]!r}")
        index += 1
        return token

    def statement(parent):
        nonlocal index
        key = peek()
        if key[0] not in ("word", "str"):
            raise LibertyError(f"{name} line {key[2]}: expected an attribute or group, found {key[1]!r}")
        index += 1
        if peek()[0] == ":":
            index += 1
            parts = []
            while peek()[0] in ("word", "str") and peek()[2] == key[2]:
                parts.append(peek()[1])
                index += 1
            if not parts:
                raise LibertyError(f"{name} line {key[2]}: attribute {key[1]} has no value")
            if peek()[0] == ";":
                index += 1
            parent.simple[key[1]] = " ".join(parts)
            return
        if peek()[0] != "(":
            raise LibertyError(f"{name} line {key[2]}: {key[1]!r} is neither an attribute nor a group")
        index += 1
        args = []
        while peek()[0] != ")":
            token = peek()
            if token[0] in ("word", "str"):
                args.append(token[1])
            elif token[0] not in (",", ":"):
                raise LibertyError(f"{name} line {token[2]}: unexpected {token[1]!r} in {key[1]}(...)")
            index += 1
        index += 1
        if peek()[0] == "{":
            index += 1
            group = Group(key[1], args, key[2])
            while peek()[0] != "}":
                if peek()[0] == "end":
                    raise LibertyError(f"{name}: group {key[1]}({', '.join(args)}) of line {key[2]} is not closed")
                if peek()[0] == ";":
                    index += 1
                    continue
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            if peek()[0] == ";":
                index += 1
            parent.complex.append((key[1], args))

    top = Group("file", [], 1)
    while peek()[0] != "end":
        statement(top)
    libraries = top.sub("library")
    if len(libraries) != 1:
        raise LibertyError(f"{name}: {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(strings, what):
    try:
        return [float(value) for text in strings for value in text.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{what}: values that are not numbers") from None


class Library:
    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        self.digest = hashlib.sha256(text.encode()).hexdigest()[:16]
        self.library = parse_liberty(text, self.path.name)
        unit = self.library.simple.get("time_unit", "1ns").replace(" ", "").lower()
        if unit not in TIME_UNITS:
            raise LibertyError(f"{self.path.name}: time_unit {unit} not known")
        self.time = TIME_UNITS[unit]
        load = self.library.values("capacitive_load_unit")
        scale, cap_unit = (load[0] if load else ["1", "pf"])[:2]
        if cap_unit.lower() not in CAP_UNITS:
            raise LibertyError(f"{self.path.name}: capacitive_load_unit {cap_unit} not known")
        self.cap = float(scale) * CAP_UNITS[cap_unit.lower()]
        self.templates = {group.args[0]: group for group in self.library.sub("lu_table_template") if group.args}
        self.buses = {group.args[0]: group for group in self.library.sub("type") if group.args}
        cells = [cell for cell in self.library.sub("cell") if cell.args == ["mds"]]
        if len(cells) != 1:
            raise LibertyError(f"{self.path.name}: {len(cells)} cells mds, not one")
        self.cell = cells[0]
        self.pins = {}  # bit name: list of timing groups
        self.directions = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                for pin in group.args:
                    self.add_pin(pin, group.groups, direction=group.simple.get("direction"))
            elif group.kind in ("bus", "bundle"):
                self.add_bus(group)

    def add_pin(self, pin, groups, inherited=(), direction=None):
        if pin in self.pins:
            raise LibertyError(f"{self.path.name}: pin {pin} given twice")
        self.pins[pin] = list(inherited) + [group for group in groups if group.kind == "timing"]
        self.directions[pin] = direction

    def bus_bits(self, bus):
        """The bit names of a bus, from its bus_type."""
        kind = bus.simple.get("bus_type")
        declared = self.buses.get(kind)
        if declared is None:
            raise LibertyError(f"{self.path.name}: bus {bus.args[0]} of line {bus.line} has no type {kind}")
        first, last = int(declared.simple["bit_from"]), int(declared.simple["bit_to"])
        step = 1 if last >= first else -1
        return [f"{bus.args[0]}[{bit}]" for bit in range(first, last + step, step)]

    def add_bus(self, bus):
        name = bus.args[0]
        bits = self.bus_bits(bus)
        inherited = [group for group in bus.groups if group.kind == "timing"]
        direction = bus.simple.get("direction")
        named = set()
        for group in bus.sub("pin"):
            for argument in group.args:
                # pin("haddr[3]"), pin(3), pin("haddr[7:4]") or pin(7:4) name bits of the bus
                match = re.fullmatch(rf"(?:{re.escape(name)})?\[?(\d+)(?::(\d+))?\]?", argument.strip())
                if not match:
                    raise LibertyError(f"{self.path.name}: pin {argument} of line {group.line} is no bit of bus {name}")
                high = int(match.group(1))
                low = int(match.group(2)) if match.group(2) is not None else high
                for bit in range(min(high, low), max(high, low) + 1):
                    pin = f"{name}[{bit}]"
                    if pin not in bits:
                        raise LibertyError(f"{self.path.name}: {pin} lies outside bus {name}")
                    self.add_pin(pin, group.groups, inherited, group.simple.get("direction", direction))
                    named.add(pin)
        for pin in bits:
            if pin not in named:  # a bit without its own pin group takes the bus's arcs
                self.add_pin(pin, [], inherited, direction)

    def table(self, group, what):
        """A table as its axes, each with its indices, and its values in row-major order."""
        template = self.templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise LibertyError(f"{what}: template {group.args[0]} is not defined")
        axes = []
        for number in (1, 2, 3):
            variable = template.simple.get(f"variable_{number}") if template else None
            if variable is None:
                continue
            if variable not in AXES:
                raise LibertyError(f"{what}: axis {variable} not known")
            own = group.values(f"index_{number}") or template.values(f"index_{number}")
            if not own:
                raise LibertyError(f"{what}: no index_{number}")
            scale = self.cap if AXES[variable] == "load" else self.time
            axes.append((AXES[variable], [value * scale for value in numbers(own[0], what)]))
        values = group.values("values")
        if len(values) != 1:
            raise LibertyError(f"{what}: {len(values)} values attributes, not one")
        values = [value * self.time for value in numbers(values[0], what)]
        size = 1
        for _, index in axes:
            size *= len(index)
        if len(values) != size:
            raise LibertyError(f"{what}: {len(values)} values for a table of {size}")
        if any(index != sorted(index) for _, index in axes):
            raise LibertyError(f"{what}: indices not ascending")
        return Table(axes, values).canonical()

    def clock_arcs(self, corner, selected):
        """Every clock arc of the selected pins, keyed by corner, pin, related pin, kind, side and table."""
        arcs = {}
        for pin, groups in self.pins.items():
            if not selected(pin):
                continue
            for group in groups:
                related = group.simple.get("related_pin", "").split()
                clocks = [clock for clock in related if clock in CLOCKS]
                if not clocks:
                    continue
                kind = group.simple.get("timing_type", "combinational")
                for table in group.groups:
                    if table.kind not in TABLES:
                        continue
                    # The writer puts the early delays in the groups with an sdf_cond (its header says
                    # so). A constraint is early or late by its kind.
                    if "sdf_cond" in group.simple:
                        side = "early"
                    else:
                        side = "late" if table.kind.startswith("cell_") else "-"
                    for clock in clocks:
                        key = (corner, pin, clock, kind, side, table.kind)
                        what = f"{self.path.name} line {table.line}, {pin} {clock} {kind} {table.kind}"
                        if key in arcs:
                            raise LibertyError(f"{what}: a second group of the same arc")
                        arcs[key] = self.table(table, what)
        return arcs


# ---- Tables ----

class Table:
    def __init__(self, axes, values):
        self.axes = axes        # [(axis name, [indices])]
        self.values = values    # row-major

    def canonical(self):
        """The same table with its axes in AXIS_ORDER."""
        order = sorted(range(len(self.axes)), key=lambda number: AXIS_ORDER.index(self.axes[number][0]))
        if order == list(range(len(self.axes))):
            return self
        axes = [self.axes[number] for number in order]
        values = [self.at_grid([point[order.index(number)] for number in range(len(order))])
                  for point in grid([len(index) for _, index in axes])]
        return Table(axes, values)

    def at_grid(self, position):
        offset = 0
        for (_, index), place in zip(self.axes, position):
            offset = offset * len(index) + place
        return self.values[offset]

    def points(self):
        """Every index point of the table, as {axis: value}."""
        return [{name: index[place] for (name, index), place in zip(self.axes, position)}
                for position in grid([len(index) for _, index in self.axes])]

    def at(self, point):
        """The table's value at a point, interpolated and beyond its ends extrapolated linearly, as a
        timer reads it. An axis that the point lacks is read at its first index."""
        corners = [((), 1.0)]
        for name, index in self.axes:
            value = point.get(name, index[0])
            if len(index) == 1:
                steps = [(0, 1.0)]
            else:
                upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
                fraction = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
                steps = [(upper - 1, 1.0 - fraction), (upper, fraction)]
            corners = [(position + (place,), weight * share) for position, weight in corners for place, share in steps]
        return sum(weight * self.at_grid(position) for position, weight in corners)

    def encode(self):
        axes = ";".join(f"{name}={','.join(f'{value:.10g}' for value in index)}" for name, index in self.axes) or "scalar"
        return axes, ",".join(f"{value:.10g}" for value in self.values)

    @classmethod
    def decode(cls, axes, values):
        parsed = []
        if axes != "scalar":
            for part in axes.split(";"):
                name, index = part.split("=")
                if name not in AXIS_ORDER:
                    raise ValueError(f"axis {name} not known")
                parsed.append((name, [float(value) for value in index.split(",")]))
        table = cls(parsed, [float(value) for value in values.split(",")])
        size = 1
        for _, index in parsed:
            size *= len(index)
        if len(table.values) != size:
            raise ValueError(f"{len(table.values)} values for a table of {size}")
        return table


def grid(sizes):
    positions = [()]
    for size in sizes:
        positions = [position + (place,) for position in positions for place in range(size)]
    return positions


def difference(reference, view):
    """Largest difference of the view from the reference at the index points of both tables, and
    the point where it is."""
    largest = (-1.0, None)
    for point in reference.points() + view.points():
        gap = abs(view.at(point) - reference.at(point))
        if gap > largest[0]:
            largest = (gap, point)
    return largest


def describe(point):
    return ", ".join(f"{name.replace('_', ' ')} {value:g} {AXIS_UNIT[name]}" for name, value in point.items()) or "scalar"


# ---- Ports ----

def port(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def port_order(pin):
    return port(pin), int((re.findall(r"\[(\d+)\]$", pin) or ["-1"])[0])


def selected(pin):
    base = port(pin)
    return base.startswith(STREAM_PREFIXES) or base in AHB_PORTS or base in SCAN_PORTS


def read_views(directory):
    """The clock arcs and selected pins of the views of both corners, or a list of failures."""
    arcs, pins, failures, libraries = {}, {}, [], {}
    for corner in CORNERS:
        path = Path(directory) / f"mds_{corner}.lib"
        if not path.is_file():
            failures.append(f"{path} is missing")
            continue
        try:
            library = Library(path)
            arcs.update(library.clock_arcs(corner, selected))
        except (LibertyError, KeyError, ValueError, IndexError) as error:
            failures.append(f"cannot parse {path}: {error}")
            continue
        libraries[corner] = library
        pins[corner] = sorted(pin for pin in library.pins if selected(pin))
    return arcs, pins, libraries, failures


HEADER = """\
# Clock arcs of the ports of mds (streams, candidates, AHB, scan) at SS and FF.
# Generated by scripts/port_arcs.py; do not edit, write it again.
# From the views {views} ({note}).
# {digests}
# Regenerate: python3 scripts/port_arcs.py --write {table} --views {views} --note "{note}"
# Check a layout's views: python3 scripts/port_arcs.py --check {table} --views DIR [--tolerance 10] [--changed FILE --early-reference TABLE]
# Reference point: every table is kept whole, and the check reads both tables at the index points of each (interpolating as a timer does), because the slews and loads at a slice are the chip's own, anywhere in the tables, and one point would hide a changed slope.
# Columns: corner, pin, related pin, arc kind, side of a delay (early: the writer's groups with an sdf_cond), table, axes (ps, fF), values (ps).
# A pin without a clock arc stands as: corner, pin, -, none, -, -, -, -.
"""


def write(args):
    arcs, pins, libraries, failures = read_views(args.views)
    if failures:
        for failure in failures:
            print(f"port arcs FAIL: {failure}")
        return 1
    lines = [HEADER.format(
        views=args.views, note=args.note or "no note given", table=args.write,
        digests=", ".join(f"{library.path.name} sha256 {library.digest}" for library in libraries.values()))]
    for corner in CORNERS:
        with_arcs = {key[1] for key in arcs if key[0] == corner}
        for pin in pins[corner]:
            if pin not in with_arcs:
                lines.append(f"{corner} {pin} - none - - - -\n")
        for key in sorted(key for key in arcs if key[0] == corner):
            axes, values = arcs[key].encode()
            lines.append(" ".join(key) + f" {axes} {values}\n")
    Path(args.write).write_text("".join(lines))
    print(f"port arcs: wrote {len(arcs)} arcs of {len({pin for corner in pins.values() for pin in corner})} pins "
          f"to {args.write}")
    return 0


def read_table(path):
    arcs, pins = {}, {corner: set() for corner in CORNERS}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8 or fields[0] not in CORNERS:
            raise ValueError(f"{path} line {number}: not a line of the table")
        corner, pin, clock, kind, side, table, axes, values = fields
        pins[corner].add(pin)
        if kind == "none":
            continue
        key = (corner, pin, clock, kind, side, table)
        if key in arcs:
            raise ValueError(f"{path} line {number}: arc given twice")
        try:
            arcs[key] = Table.decode(axes, values)
        except ValueError as error:
            raise ValueError(f"{path} line {number}: {error}") from None
    return arcs, pins


def read_changed(path):
    """The port names of a changed-pin list, one a line, with '#' comments."""
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if len(fields) > 1:
            raise ValueError(f"{path} line {number}: more than one name")
        if fields and fields[0] not in names:
            names.append(fields[0])
    return names


# ---- Changed outputs ----

def delay_arcs(arcs, corner, pin, sides):
    """The delay arcs of a pin at a corner, keyed by clock, kind and table, of the first of the sides
    that has any."""
    for side in sides:
        found = {(key[2], key[3], key[5]): (side, table) for key, table in arcs.items()
                 if key[:2] == (corner, pin) and key[4] == side and key[5].startswith("cell_")}
        if found:
            return found
    return {}


def loaded_points(tables, load):
    """The index points of the tables at loads above the given one, and each of them moved to it."""
    points = []
    for table in tables:
        for point in table.points():
            for value in (load, point["load"]):
                moved = dict(point, load=value)
                if value >= load and moved not in points:
                    points.append(moved)
    return points


def has_load(*tables):
    return all("load" in dict(table.axes) for table in tables)


def changed_output(pin, arcs, reference, second, args):
    """Failures of a changed output, and its margins, against the late, early and slope bounds."""
    failures, margins = [], []

    # late arcs at SS: nowhere later than the table's
    view, table = delay_arcs(arcs, "SS", pin, ("late",)), delay_arcs(reference, "SS", pin, ("late",))
    if not view:
        failures.append("no late arc at SS in the views")
    closest = None  # (later, arc, point)
    for arc in sorted(view.keys() | table.keys()):
        name = f"SS {arc[0]} {arc[1]} late {arc[2]}"
        if arc not in table:
            failures.append(f"{name} not in the table")
        elif arc not in view:
            failures.append(f"{name} missing from the views")
        elif not has_load(view[arc][1], table[arc][1]):
            failures.append(f"{name} has no load axis")
        else:
            for point in loaded_points([view[arc][1], table[arc][1]], args.load):
                later = view[arc][1].at(point) - table[arc][1].at(point)
                if closest is None or later > closest[0]:
                    closest = (later, name, point)
    if closest and round(closest[0], 3) > 0:
        failures.append(f"{closest[1]} {closest[0]:.2f} ps later than the table at {describe(closest[2])}")
    elif closest:
        margins.append(f"SS late {closest[0] + 0.0:+.2f} ps to the table at worst ({closest[1]} at {describe(closest[2])})")

    # early arcs at FF: no more than the tolerance earlier than the earlier of the two tables
    view = delay_arcs(arcs, "FF", pin, ("early", "late"))
    table = delay_arcs(reference, "FF", pin, ("early", "late"))
    other = delay_arcs(second, "FF", pin, ("early", "late"))
    if not view:
        failures.append("no delay arc at FF in the views")
    closest, bounds = None, set()  # (earlier, arc, point)
    for arc in sorted(view.keys() | table.keys()):
        side = (view.get(arc) or table.get(arc))[0]
        name = f"FF {arc[0]} {arc[1]} {side} {arc[2]}"
        if arc not in table:
            failures.append(f"{name} not in the table")
        elif arc not in view:
            failures.append(f"{name} missing from the views")
        elif not has_load(view[arc][1], table[arc][1], *([other[arc][1]] if arc in other else [])):
            failures.append(f"{name} has no load axis")
        else:
            limits = [table[arc][1]] + ([other[arc][1]] if arc in other else [])
            bounds.add(len(limits))
            for point in loaded_points([view[arc][1], table[arc][1]], args.load):
                earlier = min(limit.at(point) for limit in limits) - view[arc][1].at(point)
                if closest is None or earlier > closest[0]:
                    closest = (earlier, name, point)
    source = {frozenset({1}): "the table", frozenset({2}): "the earlier of both tables"}.get(
        frozenset(bounds), "the earlier of one or both tables")
    if closest and round(closest[0], 3) > args.tolerance:
        failures.append(f"{closest[1]} {closest[0]:.2f} ps earlier than {source} at {describe(closest[2])}")
    elif closest:
        margins.append(f"FF early {-closest[0] + 0.0:+.2f} ps to {source} at worst ({closest[1]} at {describe(closest[2])})")

    # drive slope at SS: the late arc from the specified load to the table's largest
    steepest = None  # (slope, arc, point)
    for arc, (side, delays) in sorted(delay_arcs(arcs, "SS", pin, ("late",)).items()):
        name = f"SS {arc[0]} {arc[1]} late {arc[2]}"
        if not has_load(delays):
            continue  # failed above
        largest = dict(delays.axes)["load"][-1]
        if largest <= args.load:
            failures.append(f"{name} ends at {largest:g} fF, no slope above {args.load:g} fF")
            continue
        for point in delays.points():
            if point["load"] == largest:
                slope = (delays.at(point) - delays.at(dict(point, load=args.load))) / (largest - args.load)
                if steepest is None or slope > steepest[0]:
                    steepest = (slope, name, point)
    if steepest and round(steepest[0], 2) > args.drive_slope:  # 0.01 ps in the views is 0.001 ps/fF here
        failures.append(f"{steepest[1]} {steepest[0]:.2f} ps/fF from {args.load:g} fF at {describe(steepest[2])}")
    elif steepest:
        margins.append(f"SS slope {steepest[0]:.2f} ps/fF at most ({steepest[1]} at {describe(steepest[2])})")
    return failures, margins


def check(args):
    try:
        reference, reference_pins = read_table(args.check)
        second = read_table(args.early_reference)[0] if args.early_reference else {}
        named = read_changed(args.changed) if args.changed else []
    except (OSError, ValueError) as error:
        print(f"port arcs FAIL: cannot read the table or the changed pins: {error}")
        return 1
    all_arcs, all_pins, libraries, failures = read_views(args.views)
    for failure in failures:
        print(f"port arcs FAIL: {failure}")
    corners = [corner for corner in CORNERS if corner in all_pins]

    # changed pins: a bus name stands for its bits
    changed = {}  # pin: [failures]
    every = set().union(*(library.pins for library in libraries.values()))
    for name in named:
        bits = [pin for pin in every if pin == name or (port(pin) == name and pin != name)]
        if not bits:
            changed[name] = ["no pin of the views"]
        for pin in bits:
            changed[pin] = []
            directions = {library.directions.get(pin, "no pin") or "no direction" for library in libraries.values()}
            if directions != {"output"}:
                changed[pin].append(f"not an output ({', '.join(sorted(directions))})")
            elif not any(key[1] == pin for key in all_arcs):
                changed[pin].append("no clock arc in the views")

    # the unchanged pins, without the scan ports if the table holds none
    scan = any(port(pin) in SCAN_PORTS for names in reference_pins.values() for pin in names)

    def kept(pin):
        return pin not in changed and (scan or port(pin) not in SCAN_PORTS)

    arcs = {key: table for key, table in all_arcs.items() if kept(key[1])}
    pins = {corner: [pin for pin in names if kept(pin)] for corner, names in all_pins.items()}
    unchanged_reference = {key: table for key, table in reference.items() if key[1] not in changed}
    reference_pins = {corner: {pin for pin in names if pin not in changed} for corner, names in reference_pins.items()}

    problems = {}   # pin: [failures]
    for corner in CORNERS:
        if corner not in corners:
            for pin in sorted(reference_pins[corner]):
                problems.setdefault(pin, []).append(f"{corner} view not read")
    largest = {}    # pin: (difference, arc, point)
    compared = {}   # pin: arcs compared
    for corner in corners:
        for pin in sorted(reference_pins[corner] - set(pins[corner])):
            problems.setdefault(pin, []).append(f"{corner} pin missing from the views")
        for pin in sorted(set(pins[corner]) - reference_pins[corner]):
            problems.setdefault(pin, []).append(f"{corner} pin not in the table")
    for key in sorted(unchanged_reference.keys() | arcs.keys()):
        corner, pin = key[:2]
        if corner not in corners:
            continue
        arc = " ".join((corner,) + key[2:])
        if key not in arcs:
            problems.setdefault(pin, []).append(f"{arc} missing from the views")
        elif key not in unchanged_reference:
            problems.setdefault(pin, []).append(f"{arc} not in the table")
        else:
            gap, point = difference(unchanged_reference[key], arcs[key])
            compared[pin] = compared.get(pin, 0) + 1
            if gap > largest.get(pin, (-1.0,))[0]:
                largest[pin] = (gap, arc, point)

    everyone = sorted(set().union(*reference_pins.values(), *(set(names) for names in pins.values())), key=port_order)
    within = 0
    outputs = 0
    for pin in sorted(set(everyone) | changed.keys(), key=port_order):
        if pin in changed:
            bad, margins = changed[pin], []
            if not bad:
                bad, margins = changed_output(pin, all_arcs, reference, second, args)
            if bad:
                print(f"FAIL  {pin}  changed: {'; '.join(bad)}")
            else:
                print(f"pass  {pin}  changed: {'; '.join(margins)}")
                outputs += 1
            continue
        gap, arc, point = largest.get(pin, (0.0, None, None))
        if not arc:
            where = "no clock arc in the table or the views"
        elif gap < 0.005:
            where = f"{compared[pin]} arcs, equal at every index point"
        else:
            where = f"{arc} at {describe(point)} ({compared[pin]} arcs)"
        if problems.get(pin):
            compared_too = f"; of the arcs in both, {gap:.2f} ps  {where}" if arc else ""
            print(f"FAIL  {pin}  {'; '.join(problems[pin])}{compared_too}")
        elif round(gap, 3) > args.tolerance:  # the views give 0.01 ps
            print(f"FAIL  {pin}  {gap:.2f} ps  {where}")
        else:
            print(f"pass  {pin}  {gap:.2f} ps  {where}")
            within += 1
    passed = within == len(everyone) and outputs == len(changed) and not failures and everyone
    verdict = f"port arcs {'PASS' if passed else 'FAIL'}: {within} of {len(everyone)} pins within {args.tolerance:g} ps"
    if changed:
        verdict += f", {outputs} of {len(changed)} changed outputs within their bounds"
    print(verdict)
    return 0 if passed else 1


# ---- Summary for the integration notes ----

GROUPS = (
    ("stream inputs", lambda pin: pin.startswith(("cluster_valid", "cluster_data", "muon_valid", "muon_data"))),
    ("stream outputs", lambda pin: pin.startswith(("cluster_ready", "muon_ready"))),
    ("candidate input", lambda pin: pin.startswith("candidate_ready")),
    ("candidate outputs", lambda pin: pin.startswith(("candidate_valid", "candidate_data"))),
    ("AHB inputs", lambda pin: re.sub(r"\[\d+\]$", "", pin) in ("hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready")),
    ("AHB outputs", lambda pin: re.sub(r"\[\d+\]$", "", pin) in ("hreadyout", "hrdata", "hresp")),
)


def summary(args):
    arcs, pins, libraries, failures = read_views(args.views)
    if failures:
        for failure in failures:
            print(f"port arcs FAIL: {failure}")
        return 1
    point = {"clock_slew": args.slew, "data_slew": args.slew, "load": args.load}
    print(f"At clock and data slews of {args.slew:g} ps and a load of {args.load:g} fF (interpolated):")
    for corner, library in libraries.items():
        for clock in CLOCKS:
            tree = {}
            for group in library.pins.get(clock, []):
                kind = group.simple.get("timing_type", "")
                if kind.endswith("clock_tree_path"):
                    for table in group.groups:
                        if table.kind in ("cell_rise", "cell_fall"):
                            tree[(kind, table.kind)] = library.table(table, f"{clock} {kind}").at(point)
            if tree:
                print(f"{corner} {clock} insertion delay: rise {tree.get(('min_clock_tree_path', 'cell_rise'), 0):.1f} to "
                      f"{tree.get(('max_clock_tree_path', 'cell_rise'), 0):.1f} ps, fall "
                      f"{tree.get(('min_clock_tree_path', 'cell_fall'), 0):.1f} to "
                      f"{tree.get(('max_clock_tree_path', 'cell_fall'), 0):.1f} ps")
            else:
                print(f"{corner} {clock}: no clock tree path in the view")
    for corner in libraries:
        for name, member in GROUPS:
            kinds = {}
            for key, table in arcs.items():
                if key[0] == corner and member(key[1]):
                    label = f"{key[3]} {key[2]}" + (f" {key[4]}" if key[3] == "rising_edge" else "")
                    kinds.setdefault(label, []).append((table.at(point), key[1]))
            bits = sum(1 for pin in pins[corner] if member(pin))
            for label, values in sorted(kinds.items()):
                low, high = min(values), max(values)
                print(f"{corner} {name} ({bits} bits): {label} {low[0]:.1f} ({low[1]}) to {high[0]:.1f} ({high[1]}) ps, "
                      f"{len({pin for _, pin in values})} bits with the arc")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="TABLE", help="write the clock arcs of the views into TABLE")
    mode.add_argument("--check", metavar="TABLE", help="compare the views with TABLE")
    mode.add_argument("--summary", action="store_true", help="print insertion delays and arc ranges")
    parser.add_argument("--views", required=True, type=Path, help="folder of mds_SS.lib and mds_FF.lib")
    parser.add_argument("--note", help="release, commit and run of the views, for the table's header")
    parser.add_argument("--tolerance", type=float, default=10.0,
                        help="largest difference allowed, and how much earlier a changed output may be, ps")
    parser.add_argument("--changed", metavar="FILE", help="check: ports that the layout change touched, one a line")
    parser.add_argument("--early-reference", metavar="TABLE",
                        help="check: a second table whose early arcs also bound the changed outputs")
    parser.add_argument("--drive-slope", type=float, default=2.6,
                        help="check: steepest late arc of a changed output at SS above the load, ps/fF")
    parser.add_argument("--slew", type=float, default=0.0, help="summary: clock and data slew, ps")
    parser.add_argument("--load", type=float, default=10.0,
                        help="summary: output load; check: the changed outputs' load and up, fF")
    args = parser.parse_args()
    if args.write:
        return write(args)
    if args.check:
        return check(args)
    return summary(args)


if __name__ == "__main__":
    sys.exit(main())
