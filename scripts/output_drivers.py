#!/usr/bin/env python3
"""Drivers of the output ports of a layout, and the rule for them."""

import argparse
import re
import sys

from check_spares import read_def, read_lef_pins

# A port's driver stands within this distance of the row nearest to its pin, counted from the
# driver's centre to the pin (Manhattan). The wire of 10 um adds about 2 fF, a fifth of the
# specification's output load. Where a macro stands between a pin of the west edge and the rows,
# the nearest row is that much further in.
NEXT_TO_PIN_UM = 10.0
ROW_HEIGHT_UM = 0.27
# Smallest drive of a port's buffer (BUFx2)
MIN_DRIVE = 2.0


def describe(master):
    """Kind, drive and flavour of a kit cell, from its name."""
    match = re.match(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>SL|L|R)$", master)
    if not match:
        return master, None, ""
    base = match["base"]
    drive = None
    size = re.search(r"x(p?)(\d+)f?$", base)
    if size:
        drive = float("0." + size[2]) if size[1] else float(size[2])
    if re.match(r"^HB\d", base):
        drive = None
    return base, drive, match["flavour"]


def kind_of(base):
    if re.match(r"^BUFx", base):
        return "buffer"
    if re.match(r"^INVx", base):
        return "inverter"
    if re.match(r"^HB\d", base):
        return "hold cell"
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", base):
        return "flop"
    if re.match(r"^TIE", base):
        return "tie cell"
    return "logic gate"


def read_pins(path):
    """Output ports and the placed point of each pin shape, in um."""
    text = open(path, encoding="utf-8").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"output drivers FAIL: {path} has no PINS section")
    ports = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match or "DIRECTION OUTPUT" not in entry:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not placed:
            sys.exit(f"output drivers FAIL: output pin {match[1]} is not placed")
        ports[match[1].replace("\\", "")] = (match[2].replace("\\", ""), int(placed[1]) / units, int(placed[2]) / units)
    return ports


def read_netlist_drivers(path, outputs, lef_pins):
    """Driver of each output port's net in the Verilog netlist, as instance and pin."""
    text = open(path, encoding="utf-8").read()
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    drivers = {}
    for inst_master, inst, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        if inst_master not in lef_pins:
            continue
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\?[^\s()]+(?:\s*\[\d+\])?)\s*\)", body):
            net = re.sub(r"\s+", "", net.replace("\\", ""))
            if lef_pins[inst_master].get(pin) == "OUTPUT" and net in outputs:
                drivers.setdefault(net, []).append((inst.replace("\\", ""), pin))
    for target, source in assigns:
        if target in outputs:
            drivers.setdefault(target, []).append(("assign", source))
    return drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", help="write the table of drivers to this file")
    args = parser.parse_args()

    lef_pins, sizes = read_lef_pins(args.lef)
    components, nets, pin_net, rows, regions = read_def(args.def_file)
    ports = read_pins(args.def_file)
    if not ports:
        sys.exit("output drivers FAIL: the layout has no output port")
    netlist_drivers = read_netlist_drivers(args.netlist, set(ports), lef_pins)
    problems = []
    lines = []

    def driver_of(net_name):
        found = []
        for inst, pin in nets.get(net_name, []):
            if inst == "PIN":
                continue
            if inst not in components:
                problems.append(f"{net_name}: {inst} is on the net but not among the components")
                continue
            master = components[inst][0]
            if master not in lef_pins:
                problems.append(f"{net_name}: {inst} is a {master}, which no LEF file gives")
                continue
            if lef_pins[master].get(pin) == "OUTPUT":
                found.append((inst, pin))
        return found

    def centre(inst):
        master, x, y, orient = components[inst]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    for port in sorted(ports, key=lambda name: [int(part) if part.isdigit() else part
                                                  for part in re.split(r"(\d+)", name)]):
        net_name, pin_x, pin_y = ports[port]
        drivers = driver_of(net_name)
        if len(drivers) != 1:
            problems.append(f"{port}: {len(drivers)} drivers in the DEF, not one")
            continue
        inst, pin = drivers[0]
        listed = netlist_drivers.get(port, [])
        if listed != [(inst, pin)]:
            problems.append(f"{port}: driven by {listed} in the netlist and by {inst}/{pin} in the DEF")
        master = components[inst][0]
        base, drive, flavour = describe(master)
        kind = kind_of(base)
        x, y = centre(inst)
        distance = abs(x - pin_x) + abs(y - pin_y)
        reach = min(max(left - pin_x, 0.0, pin_x - right) + max(bottom - pin_y, 0.0, pin_y - bottom - ROW_HEIGHT_UM)
                    for bottom, left, right in rows)

        # The stage ahead of the driver
        inputs = [(p, pin_net.get((inst, p))) for p, direction in lef_pins[master].items()
                  if direction == "INPUT" and not p.endswith(":use")]
        ahead = []
        for input_pin, input_net in inputs:
            if input_net is None:
                continue
            for source, source_pin in driver_of(input_net):
                ahead.append(f"{source} ({components[source][0].split('_ASAP7')[0]})")
        loads = len([1 for load, _ in nets.get(net_name, []) if load != "PIN"]) - 1
        drive_text = "-" if drive is None else f"{drive:g}"
        lines.append(f"{port:22s} {inst:30s} {base:10s} {kind:10s} {drive_text:>5s} {flavour:3s} "
                     f"{distance:7.2f} {reach:6.2f} {loads:3d}  {', '.join(ahead) or '-'}")

        # The rule
        # An inverter of that drive passes too, since a change may resize an existing inverting
        # driver. It may not add one, which equivalence and the scan flush would show.
        if kind not in ("buffer", "inverter"):
            problems.append(f"{port}: driven by {inst}, a {kind} ({base}), not a buffer")
        elif drive is None or drive < MIN_DRIVE:
            problems.append(f"{port}: driven by {inst}, a {base} below BUFx2 drive")
        if distance > reach + NEXT_TO_PIN_UM:
            problems.append(f"{port}: driver {inst} stands {distance:.2f} um from its pin, more than "
                            f"{NEXT_TO_PIN_UM:g} um beyond the nearest row ({reach:.2f} um)")

    header = (f"{'port':22s} {'driver':30s} {'cell':10s} {'kind':10s} {'drive':>5s} {'vt':3s} "
              f"{'dist_um':>7s} {'row_um':>6s} {'ld':>3s}  ahead")
    table = "\n".join([header] + lines)
    print(table)
    if args.table:
        with open(args.table, "w", encoding="utf-8") as file:
            file.write(f"# Drivers of the output ports of {args.def_file}, written by scripts/output_drivers.py\n")
            file.write(table + "\n")
    for problem in problems:
        print(f"output drivers FAIL: {problem}")
    if problems:
        print(f"output drivers FAIL: {len(problems)} problems on {len(ports)} output ports")
        return 1
    print(f"output drivers PASS: {len(ports)} output ports, each on a buffer of at least BUFx2 next to its pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
