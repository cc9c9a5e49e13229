#!/usr/bin/env python3
"""Signal pins of a layout and its abstract against a pin table, and the table against the pin rules."""

import argparse
import re
import sys
from collections import Counter, namedtuple
from pathlib import Path

# Centre and size in nm
Pin = namedtuple("Pin", "layer x y width height")

# Pin layer of each edge
EDGE_LAYER = {"south": "M5", "north": "M5", "west": "M4", "east": "M4"}
INTERFACE = Path(__file__).resolve().parent.parent / "doc" / "interface.rst"

# Places agree to 1 nm. The table gives them in whole nm, so a half nm either way is the
# same place, and a DEF at 2000 units or more can fall on a half nm.
TOLERANCE = 0.5 + 1e-6

# DEF orientations as turns of a point about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

PIN_NAME = re.compile(r"[A-Za-z_]\w*(\[\d+\])?$")
LAYER_NAME = re.compile(r"[A-Za-z]\w*$")
NUMBER = re.compile(r"-?\d+(\.\d{1,3})?$")


class Failures(list):
    def __call__(self, text):
        print(f"pins FAIL: {text}")
        self.append(text)


def bit_order(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def um(value):
    return f"{value / 1000:.3f}"


def shape_count(ports, shapes):
    if len(ports) != 1:
        return f"{len(ports)} ports, the table gives one shape"
    return f"{len(shapes)} shapes, the table gives one"


# Pin table

def read_table(path, fail):
    pins = {}
    lines = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if (len(words) != 6 or not PIN_NAME.match(words[0]) or not LAYER_NAME.match(words[1])
                or not all(NUMBER.match(word) for word in words[2:])):
            fail(f"{path} line {number} is no pin row: {line.strip()}")
            continue
        name = words[0]
        x, y, width, height = (round(float(word) * 1000) for word in words[2:])
        if width <= 0 or height <= 0:
            fail(f"{name} has no area in {path} (line {number})")
            continue
        if name in pins:
            fail(f"{name} is in {path} twice (lines {lines[name]} and {number})")
            continue
        pins[name] = Pin(words[1], x, y, width, height)
        lines[name] = number
    if not pins:
        fail(f"{path} holds no pin")
    return pins


# DEF

def def_point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError(f"no point at {' '.join(words[index:index + 4])}")
    return int(words[index + 1]), int(words[index + 2])


def read_def_pin(words, scale):
    """Name, and the pin or the reason that it is none; no pin for supply pins."""
    if len(words) < 2 or words[0] != "-":
        raise ValueError(f"PINS entry {' '.join(words[:3])} does not begin with '- name'")
    name = words[1]
    special, use = False, "SIGNAL"
    ports = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"{name}: {words[index]} where a + statement belongs")
        key = words[index + 1]
        index += 2
        if key in ("NET", "DIRECTION"):
            index += 1
        elif key == "SPECIAL":
            special = True
        elif key == "USE":
            use = words[index]
            index += 1
        elif key == "PORT":
            ports.append({"shapes": [], "place": None})
        elif key == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            ports[-1]["shapes"].append((layer, def_point(words, index), def_point(words, index + 4)))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            orientation = words[index + 4]
            if orientation not in ORIENTATIONS:
                raise ValueError(f"{name}: orientation {orientation}")
            ports[-1]["place"] = (def_point(words, index), orientation)
            index += 5
        else:
            raise ValueError(f"{name}: + {key} is not read by this check")

    if special or use in ("POWER", "GROUND"):
        return name, None, None
    shapes = [shape for port in ports for shape in port["shapes"]]
    if len(ports) != 1 or len(shapes) != 1:
        return name, None, shape_count(ports, shapes)
    if not ports[0]["place"]:
        return name, None, "not placed"
    layer, corner, other = shapes[0]
    (x, y), orientation = ports[0]["place"]
    xs, ys = zip(ORIENTATIONS[orientation](*corner), ORIENTATIONS[orientation](*other))
    left, right, bottom, top = x + min(xs), x + max(xs), y + min(ys), y + max(ys)
    return name, Pin(layer, (left + right) / 2 * scale, (bottom + top) / 2 * scale,
                     (right - left) * scale, (top - bottom) * scale), None


def read_def(path):
    """Die corners in nm, signal pins, and the pins that could not be taken."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    start = re.search(r"^\s*PINS\s+(\d+)\s*;", text, re.M)
    end = re.compile(r"^\s*END\s+PINS\b", re.M).search(text, start.end()) if start else None
    for found, what in ((units, "UNITS DISTANCE MICRONS"), (area, "DIEAREA"), (start, "PINS"), (end, "END PINS")):
        if not found:
            raise ValueError(f"no {what}")
    scale = 1000 / int(units.group(1))
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))
    if len(corners) != 2:
        raise ValueError(f"DIEAREA has {len(corners)} points, not the two corners of a rectangle")
    (x1, y1), (x2, y2) = ((int(x) * scale, int(y) * scale) for x, y in corners)
    die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    pins, faults = {}, {}
    entries = 0
    words = text[start.end():end.start()].replace(";", " ; ").split()
    entry = []
    for word in words:
        if word != ";":
            entry.append(word)
            continue
        entries += 1
        try:
            name, pin, fault = read_def_pin(entry, scale)
        except IndexError:
            raise ValueError(f"PINS entry {' '.join(entry[:2])} ends early")
        keep(pins, faults, name, pin, fault, "the PINS section")
        entry = []
    if entry:
        raise ValueError(f"PINS section ends inside {' '.join(entry[:2])}")
    if entries != int(start.group(1)):
        raise ValueError(f"PINS gives {start.group(1)} pins, the section holds {entries}")
    return die, pins, faults


# LEF abstract

LEF_IGNORED = ("DIRECTION", "SHAPE", "CLASS", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "MUSTJOIN", "PROPERTY")


def read_lef_pin(name, body, shift):
    words = body.replace(";", " ; ").split()
    use = "SIGNAL"
    ports = []
    layer = None
    index = 0
    while index < len(words):
        if words[index] == "PORT":
            ports.append([])
            index += 1
            continue
        if words[index] == "END":
            index += 1
            continue
        if ";" not in words[index:]:
            raise ValueError(f"PIN {name}: {words[index]} has no ;")
        stop = words.index(";", index)
        key, values = words[index], [word for word in words[index + 1:stop] if word not in ("(", ")")]
        index = stop + 1
        if key == "USE":
            use = values[0]
        elif key == "LAYER":
            layer = values[0]
        elif key == "RECT":
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4 or not ports or not layer:
                raise ValueError(f"PIN {name}: RECT {' '.join(values)} is not read by this check")
            x1, y1, x2, y2 = (float(value) * 1000 for value in values)
            ports[-1].append((layer, min(x1, x2) + shift[0], min(y1, y2) + shift[1],
                              max(x1, x2) + shift[0], max(y1, y2) + shift[1]))
        elif key in LEF_IGNORED or key.startswith("ANTENNA"):
            pass
        else:
            raise ValueError(f"PIN {name}: {key} is not read by this check")

    if use in ("POWER", "GROUND"):
        return None, None
    shapes = [shape for port in ports for shape in port]
    if len(ports) != 1 or len(shapes) != 1:
        return None, shape_count(ports, shapes)
    layer, left, bottom, right, top = shapes[0]
    return Pin(layer, (left + right) / 2, (bottom + top) / 2, right - left, top - bottom), None


def read_lef(path, die):
    """Signal pins in die coordinates (nm), and the pins that could not be taken."""
    text = Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{len(macros)} macros, an abstract holds one")

    # A placed abstract has its ORIGIN point at the die's lower left corner
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    origin = (float(origin.group(1)) * 1000, float(origin.group(2)) * 1000) if origin else (0.0, 0.0)
    shift = (origin[0] + die[0], origin[1] + die[1])

    starts = re.findall(r"^[ \t]*PIN[ \t]+(\S+)", text, re.M)
    blocks = re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S)
    if len(blocks) != len(starts):
        raise ValueError(f"{len(starts)} PIN statements, of which {len(blocks)} end with END and their name")
    pins, faults = {}, {}
    for name, body in blocks:
        pin, fault = read_lef_pin(name, body, shift)
        keep(pins, faults, name, pin, fault, "the abstract")
    return pins, faults


def keep(pins, faults, name, pin, fault, where):
    """Files a pin read from a layout, or its fault; a name read twice is a fault."""
    if name in pins or name in faults:
        pins.pop(name, None)
        faults[name] = f"twice in {where}"
    elif fault:
        faults[name] = fault
    elif pin:
        pins[name] = pin


# Table against layout

def compare(source, table, pins, faults, fail):
    for name in sorted(faults, key=bit_order):
        fail(f"{name} in the {source}: {faults[name]}")
    for name in sorted(set(table) - set(pins) - set(faults), key=bit_order):
        fail(f"{name} is in the table but no signal pin of the {source}")
    for name in sorted(set(pins) - set(table) - set(faults), key=bit_order):
        fail(f"{name} is a signal pin of the {source} but not in the table")
    for name in sorted(set(table) & set(pins), key=bit_order):
        want, got = table[name], pins[name]
        differences = []
        if abs(got.x - want.x) > TOLERANCE or abs(got.y - want.y) > TOLERANCE:
            differences.append(f"at ({um(got.x)}, {um(got.y)}) um, the table gives ({um(want.x)}, {um(want.y)}) um")
        if abs(got.width - want.width) > TOLERANCE or abs(got.height - want.height) > TOLERANCE:
            differences.append(f"{um(got.width)} x {um(got.height)} um, the table gives "
                               f"{um(want.width)} x {um(want.height)} um")
        if got.layer != want.layer:
            differences.append(f"on {got.layer}, the table gives {want.layer}")
        if differences:
            fail(f"{name} in the {source} " + ", ".join(differences))


# Rules of the table

def interface_ports(path):
    """Width and edge of each port, from the first table under the Ports heading."""
    lines = Path(path).read_text().splitlines()
    heading = next((index for index, line in enumerate(lines[:-1])
                    if line == "Ports" and re.match(r"=+$", lines[index + 1])), None)
    if heading is None:
        raise ValueError(f"{path} has no Ports section")
    start = next((index for index in range(heading, len(lines)) if lines[index].startswith(".. list-table::")), None)
    if start is None:
        raise ValueError(f"{path} has no port table")
    rows = []
    for line in lines[start + 1:]:
        text = line.strip()
        if line and not line.startswith(" "):
            break
        if text.startswith("* -"):
            rows.append([text[3:].strip()])
        elif text.startswith("-") and rows:
            rows[-1].append(text[1:].strip())
        elif text and rows:
            rows[-1][-1] += " " + text
    header = rows[0] if rows else []
    if not {"name", "width", "edge"} <= set(header):
        raise ValueError(f"the port table of {path} has no name, width and edge columns")
    columns = [header.index(column) for column in ("name", "width", "edge")]
    ports = {}
    for row in rows[1:]:
        name, width, edge = (row[column].strip("`") if column < len(row) else "" for column in columns)
        if not re.match(r"\w+$", name) or not width.isdigit() or edge not in EDGE_LAYER:
            raise ValueError(f"port row {' | '.join(row)} of {path} is not read")
        ports[name] = (int(width), edge)
    return ports


def box(pin):
    return (pin.x - pin.width / 2, pin.y - pin.height / 2, pin.x + pin.width / 2, pin.y + pin.height / 2)


def edges_touched(pin, die):
    left, bottom, right, top = box(pin)
    edges = [edge for edge, gap in (("west", left - die[0]), ("east", die[2] - right),
                                    ("south", bottom - die[1]), ("north", die[3] - top)) if abs(gap) <= TOLERANCE]
    inside = (left >= die[0] - TOLERANCE and bottom >= die[1] - TOLERANCE
              and right <= die[2] + TOLERANCE and top <= die[3] + TOLERANCE)
    return edges, inside


def named(names, most=6):
    shown = ", ".join(names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


def check_rules(table, die, ports, fail):
    """Failures are reported through fail; returns the number of buses."""
    expected = {}
    for port, (width, edge) in ports.items():
        for bit in range(width):
            expected[f"{port}[{bit}]" if width > 1 else port] = (port, edge)
    for name in sorted(set(expected) - set(table), key=bit_order):
        fail(f"{name} is missing from the table")
    for name in sorted(set(table) - set(expected), key=bit_order):
        fail(f"{name} of the table is no port of the interface")

    # Edge and layer of each pin
    placed = set()
    for name in sorted(set(table) & set(expected), key=bit_order):
        pin, edge = table[name], expected[name][1]
        touched, inside = edges_touched(pin, die)
        faults = []
        if touched != [edge]:
            faults.append(f"on {' and '.join(touched) + ' edge' if touched else 'no edge'}, not the {edge} edge")
        if not inside:
            faults.append("not inside the die")
        if pin.layer != EDGE_LAYER[edge]:
            faults.append(f"on {pin.layer}, not {EDGE_LAYER[edge]}")
        if faults:
            fail(f"{name} " + ", ".join(faults))
        else:
            placed.add(name)

    # Buses in bit order at one spacing along their edge
    buses = 0
    for port, (width, edge) in ports.items():
        if width < 2:
            continue
        buses += 1
        bits = [f"{port}[{bit}]" for bit in range(width) if f"{port}[{bit}]" in placed]
        along = {name: table[name].x if edge in ("north", "south") else table[name].y for name in bits}
        by_place = sorted(bits, key=lambda name: along[name])
        rank = {name: index for index, name in enumerate(by_place)}
        out_of_order = [name for index, name in enumerate(bits) if rank[name] != index]
        if out_of_order:
            fail(f"{named(out_of_order)} out of bit order on the {edge} edge")
        steps = [(along[second] - along[first], first, second) for first, second in zip(by_place, by_place[1:])]
        if not steps:
            continue
        spacing = Counter(step for step, _, _ in steps).most_common(1)[0][0]
        uneven = [f"{first} to {second} {um(step)} um" for step, first, second in steps if abs(step - spacing) >= 1]
        if spacing <= 0:
            fail(f"{port} bits share one place on the {edge} edge")
        elif uneven:
            fail(f"{port} unevenly spaced on the {edge} edge, most steps {um(spacing)} um but {named(uneven, 4)}")

    # No two pins of one layer touch
    names = sorted(table, key=bit_order)
    for index, name in enumerate(names):
        left, bottom, right, top = box(table[name])
        for other in names[index + 1:]:
            other_left, other_bottom, other_right, other_top = box(table[other])
            if (table[name].layer == table[other].layer and left <= other_right and other_left <= right
                    and bottom <= other_top and other_bottom <= top):
                fail(f"{name} and {other} touch on {table[name].layer}")
    return buses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, help="layout whose signal pins must be the table's")
    parser.add_argument("--lef", type=Path, help="abstract whose signal pins must be the table's (with --def)")
    parser.add_argument("--rules", action="store_true",
                        help="hold the table to the interface's edges, the edges' layers and bus order")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die in um, lower left at 0 0, for --rules without --def")
    parser.add_argument("--interface", type=Path, default=INTERFACE, help="interface document with the port table")
    args = parser.parse_args()
    if args.def_file and args.die:
        parser.error("--die is for --rules without --def, which gives the die")
    if args.lef and not args.def_file:
        parser.error("--lef needs --def, whose die places the abstract")
    if not args.def_file and not (args.rules and args.die):
        parser.error("give --def, or --rules with --die")

    fail = Failures()
    try:
        table = read_table(args.table, fail)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"table not read: {error}")
        print("pins FAIL: 1 problem")
        return 1

    die = None
    if args.die:
        die = (0.0, 0.0, args.die[0] * 1000, args.die[1] * 1000)
    if args.def_file:
        try:
            die, pins, faults = read_def(args.def_file)
            compare("DEF", table, pins, faults, fail)
        except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
            fail(f"DEF {args.def_file} not read: {error}")
    if args.lef and die:
        try:
            pins, faults = read_lef(args.lef, die)
            compare("LEF", table, pins, faults, fail)
        except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
            fail(f"LEF {args.lef} not read: {error}")

    buses = 0
    if args.rules and die:
        try:
            buses = check_rules(table, die, interface_ports(args.interface), fail)
        except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
            fail(f"rules not checked: {error}")

    if fail:
        print(f"pins FAIL: {len(fail)} problem{'s' if len(fail) > 1 else ''}")
        return 1
    sources = [source for source, given in (("DEF", args.def_file), ("LEF", args.lef)) if given]
    summary = f"{len(table)} pins as the table gives them ({' and '.join(sources)})" if sources \
        else f"{len(table)} pins in the table"
    if args.rules:
        summary += f", each on its edge and layer, {buses} buses in bit order at one spacing"
    print(f"pins: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
