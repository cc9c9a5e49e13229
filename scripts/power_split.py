#!/usr/bin/env python3
"""Power of a sign-off run by unit and by cell class, with the clock network traced in the DEF."""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["internal", "switching", "leakage", "total"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STD_CELL = re.compile(r"^(?P<base>.+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
CLASSES = ["clock tree buffers", "clock gates", "gated flops", "free-running flops", "unclocked flops",
           "hold cells", "spares", "macros", "datapath", "fill and tap"]


class InputError(Exception):
    pass


def fail(messages):
    for message in messages:
        print(f"power split FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def cell_base(cell):
    match = STD_CELL.match(cell)
    return match.group("base") if match else None


def output_pin(pin):
    return pin in OUTPUT_PINS or pin.startswith("rdata_out")


# Inputs

def read_instances(path):
    rows = {}
    errors = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            errors.append(f"{path}:{number}: {len(fields)} fields where {len(COLUMNS)} are needed: {line[:80]!r}")
            continue
        name, cell = fields[0], fields[1]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            errors.append(f"{path}:{number}: a power field is not a number: {line[:80]!r}")
            continue
        if not all(math.isfinite(value) and value >= 0 for value in values):
            errors.append(f"{path}:{number}: a power field is negative or not finite: {line[:80]!r}")
            continue
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
            errors.append(f"{path}:{number}: {name}: total {total:g} W is not internal + switching + leakage "
                          f"({internal + switching + leakage:g} W)")
            continue
        if not name or not cell:
            errors.append(f"{path}:{number}: empty instance or cell name")
            continue
        if name in rows:
            errors.append(f"{path}:{number}: {name} appears twice")
            continue
        rows[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                      "total": total}
    if errors:
        raise InputError(errors)
    return rows


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    figures = {}
    for key, value in report.get("figures", {}).items():
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)):
            figures[key] = float(value)
    for key in ["power_mw", "macro_power_mw"]:
        if key not in figures:
            raise InputError(f"{path}: no figure {key}")
    return report, figures


def macro_allowance(config, root):
    """power.macro_mw of a sign-off configuration and the files it includes"""
    found = {}
    seen = set()

    def visit(path):
        if path in seen:
            return
        seen.add(path)
        try:
            data = tomllib.load(open(path, "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"{path}: {error}")
        for key, value in data.get("power", {}).get("macro_mw", {}).items():
            found[key] = float(value)
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            visit(os.path.join(root, include))

    visit(config)
    return found


def read_activity(path):
    """toggle rate of each pin of the run's activity file, by instance and pin"""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    try:
        for line in open(path):
            match = pattern.match(line)
            if match:
                rates[unescape(match.group(1))] = float(match.group(2))
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    if not rates:
        raise InputError(f"{path}: no activity read")
    return rates


def def_statements(lines, start, section):
    """statements of one DEF section, each as its text up to the first '+' or ';'"""
    statement = None
    for index in range(start, len(lines)):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            if statement is not None:
                yield statement
            return
        if stripped.startswith("- "):
            if statement is not None:
                yield statement
            statement = ""
            collecting = True
        if statement is None or not collecting:
            continue
        cut = len(line)
        for mark in (" + ", ";"):
            position = line.find(mark)
            if position >= 0:
                cut = min(cut, position)
        statement += " " + line[:cut]
        if cut < len(line):
            collecting = False
    raise InputError(f"DEF: no END {section}")


def read_def(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    starts = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
        if match:
            starts[match.group(1)] = (index + 1, int(match.group(2)))
    for section in ("COMPONENTS", "NETS"):
        if section not in starts:
            raise InputError(f"{path}: no {section} section")

    components = {}
    start, count = starts["COMPONENTS"]
    for statement in def_statements(lines, start, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3:
            raise InputError(f"{path}: component statement not understood: {statement[:80]!r}")
        components[unescape(fields[1])] = fields[2]
    if len(components) != count:
        raise InputError(f"{path}: COMPONENTS says {count}, {len(components)} read")

    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = {}
    start, count = starts["NETS"]
    for statement in def_statements(lines, start, "NETS"):
        fields = statement.split(None, 2)
        if len(fields) < 2:
            raise InputError(f"{path}: net statement not understood: {statement[:80]!r}")
        pins = [(unescape(inst), pin) for inst, pin in connection.findall(fields[2] if len(fields) > 2 else "")]
        nets[unescape(fields[1])] = pins
    if len(nets) != count:
        raise InputError(f"{path}: NETS says {count}, {len(nets)} read")
    return components, nets


# Connectivity

class Netlist:
    def __init__(self, components, nets):
        self.cells = components
        self.net_of = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.ports = collections.defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.ports[net].append(pin)
                    continue
                self.net_of[(inst, pin)] = net
                if output_pin(pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for (inst, pin), net in self.net_of.items():
            (self.outputs if output_pin(pin) else self.inputs)[inst].append((pin, net))

    def base(self, inst):
        return cell_base(self.cells.get(inst, "")) or ""

    def is_macro(self, inst):
        cell = self.cells.get(inst, "")
        return cell != "" and cell_base(cell) is None

    def is_flop(self, inst):
        return bool(FLOP.match(self.base(inst)))

    def is_gate(self, inst):
        return self.base(inst).startswith("ICG")


def trace_clocks(netlist, clock_ports):
    """Every cell on the clock nets, from each clock port to the sinks, breadth first"""
    tree = {}
    gates = {}
    sinks = {}
    other = []
    for port in clock_ports:
        roots = [net for net, ports in netlist.ports.items() if port in ports]
        if not roots:
            raise InputError(f"DEF: no net on clock port {port}")
        queue = collections.deque((net, 0, None) for net in roots)
        while queue:
            net, depth, gate = queue.popleft()
            for inst, pin in sorted(netlist.loads.get(net, [])):
                base = netlist.base(inst)
                if netlist.is_gate(inst) and pin == "CLK":
                    if inst in gates:
                        continue
                    gates[inst] = {"clock": port, "depth": depth + 1, "parent": gate}
                    queue.append((netlist.net_of.get((inst, "GCLK")), depth + 1, inst))
                elif BUFFER.match(base) and pin == "A":
                    if inst in tree:
                        continue
                    tree[inst] = {"clock": port, "depth": depth + 1, "gate": gate, "net": net}
                    queue.append((netlist.net_of.get((inst, "Y")), depth + 1, gate))
                elif netlist.is_flop(inst) and pin == "CLK":
                    sinks[inst] = {"clock": port, "gate": gate, "depth": depth}
                elif netlist.is_macro(inst):
                    sinks.setdefault(inst, {"clock": port, "gate": gate, "depth": depth, "pins": []})
                    sinks[inst].setdefault("pins", []).append((pin, gate))
                else:
                    other.append((inst, pin, port))
    return tree, gates, sinks, other


# Units

FLOW_UNITS = [
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^(clkbuf|clknet|CTS|cts)"), "clock tree"),
    (re.compile(r"^macro_launch"), "macro launch"),
    (re.compile(r"^((eco|route|tree)_)?hold"), "hold cells"),
    (re.compile(r"^(rebuffer|load_slew|remap|split|wire|repair|max_cap|max_length)"), "repair"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)"), "fill and tap"),
    (re.compile(r"^_\d+_$"), "unnamed logic"),
]


def unit_of(name):
    match = re.match(r"^(bank\[\d+\]\.port)\.", name)
    if match:
        return match.group(1)
    for pattern, unit in FLOW_UNITS:
        if pattern.match(name):
            return unit
    match = re.match(r"^([A-Za-z][A-Za-z0-9_]*)[.\[$]", name)
    return match.group(1) if match else "other"


FLOW_UNIT_NAMES = {unit for _, unit in FLOW_UNITS} | {"other"}


def attribute_units(netlist, units, skip):
    """Cells without a unit of their own take the unit of the first named cell that their output
    reaches, breadth first, as the specification's cell counts by unit do."""
    named = {inst for inst, unit in units.items() if unit not in FLOW_UNIT_NAMES}
    result = {}
    for inst, unit in units.items():
        if inst in named or inst in skip or unit in ("fill and tap", "spares"):
            result[inst] = unit
            continue
        seen = {inst}
        queue = [inst]
        found = None
        while queue and found is None:
            following = []
            for cell in queue:
                for _, net in sorted(netlist.outputs.get(cell, [])):
                    for load, _ in sorted(netlist.loads.get(net, [])):
                        if load in seen or units.get(load) in (None, "spares", "fill and tap"):
                            continue
                        seen.add(load)
                        if load in named:
                            found = units[load]
                            break
                        following.append(load)
                    if found:
                        break
                if found:
                    break
            queue = following
        result[inst] = found or "output ports"
    return result


# Hold cells by what they feed

def hold_kind(netlist, hold, inst):
    def fed_by_port(cell):
        visited = set()
        while cell in hold and cell not in visited:
            visited.add(cell)
            inputs = [net for pin, net in netlist.inputs.get(cell, [])]
            if not inputs:
                return False
            net = inputs[0]
            if netlist.ports.get(net):
                return True
            driver = netlist.driver.get(net)
            if driver is None:
                return False
            cell = driver[0]
        return bool(re.match(r"^input\d+$", cell))

    from_port = fed_by_port(inst)
    kinds = set()
    front = [inst]
    seen = {inst}
    while front:
        following = []
        for cell in front:
            for _, net in netlist.outputs.get(cell, []):
                if netlist.ports.get(net):
                    kinds.add("output port")
                for load, pin in netlist.loads.get(net, []):
                    if load in hold:
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
                        continue
                    if netlist.is_macro(load):
                        kinds.add("macro input")
                    elif netlist.is_gate(load):
                        kinds.add("scan enable" if pin == "SE" else "clock gate enable")
                    elif pin == "SI":
                        kinds.add("scan hop")
                    elif pin == "SE":
                        kinds.add("scan enable")
                    elif re.match(r"^output\d+$", load):
                        kinds.add("output port")
                    elif from_port:
                        kinds.add("input port")
                    else:
                        kinds.add("register to register")
        front = following
    if not kinds:
        return "no load"
    return sorted(kinds)[0] if len(kinds) == 1 else "mixed: " + ", ".join(sorted(kinds))


# Tables

def milliwatts(row, kind):
    return 1e3 * row[kind]


class Tally:
    def __init__(self):
        self.count = 0
        self.power = dict.fromkeys(KINDS, 0.0)

    def add(self, row):
        self.count += 1
        for kind in KINDS:
            self.power[kind] += milliwatts(row, kind)


def write_table(out, name, title, header, rows, formats, shown=None):
    """the whole table as TSV, and its first rows printed"""
    path = os.path.join(out, f"{name}.tsv")
    with open(path, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(f"{value:.6f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    rows = rows[:shown] if shown else rows
    widths = [max(len(header[i]), *(len(format_cell(row[i], formats[i])) for row in rows)) if rows
              else len(header[i]) for i in range(len(header))]
    print(f"\n{title} ({path})")
    print("  ".join(h.ljust(w) if f == "s" else h.rjust(w) for h, w, f in zip(header, widths, formats)).rstrip())
    for row in rows:
        print("  ".join(format_cell(v, f).ljust(w) if f == "s" else format_cell(v, f).rjust(w)
                        for v, w, f in zip(row, widths, formats)).rstrip())


def format_cell(value, form):
    if form == "s" or isinstance(value, str):
        return str(value)
    if form == "d":
        return f"{value:d}"
    return f"{value:{form}}"


def tally_rows(tallies, total, order=None):
    keys = order or sorted(tallies, key=lambda key: -tallies[key].power["total"])
    rows = []
    for key in keys:
        if key not in tallies:
            continue
        tally = tallies[key]
        rows.append([key, tally.count, tally.power["internal"], tally.power["switching"], tally.power["leakage"],
                     tally.power["total"], 100 * tally.power["total"] / total if total else 0.0])
    return rows


TALLY_HEADER = ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
TALLY_FORMATS = ["s", "d", ".4f", ".4f", ".4f", ".4f", ".1f"]


def register_of(name):
    """register name of a flop: bit indices and the synthesis suffix dropped"""
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", re.sub(r"\[\d+\](?=\[)", "", name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", help="sign-off run folder, for power/instances.tsv and report.json")
    parser.add_argument("--instances", help="power/instances.tsv of the run")
    parser.add_argument("--report", help="report.json of the run")
    parser.add_argument("--activity", help="activity/activity.tcl of the run, for the share of cycles each gate is open")
    parser.add_argument("--def", dest="def_path", required=True, help="final layout's DEF")
    parser.add_argument("--config", help="sign-off configuration, for power.macro_mw")
    parser.add_argument("--root", default=".", help="project root that the configuration's includes start from")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="allowance per instance of a macro, over the configuration's")
    parser.add_argument("--clocks", default="clk,hclk", help="clock ports to trace")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference of the sums, percent")
    parser.add_argument("--gates", type=int, default=20, help="clock gates to print")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    instances_path = args.instances or (args.run and os.path.join(args.run, "power", "instances.tsv"))
    report_path = args.report or (args.run and os.path.join(args.run, "report.json"))
    if not instances_path or not report_path:
        fail(["give --run, or --instances and --report"])

    errors = []
    try:
        rows = read_instances(instances_path)
    except InputError as error:
        fail(error.args[0] if isinstance(error.args[0], list) else [error.args[0]])
    try:
        _, figures = read_report(report_path)
        allowance = macro_allowance(args.config, args.root) if args.config else {}
        for item in args.macro_mw:
            cell, _, value = item.partition("=")
            allowance[cell] = float(value)
        components, nets = read_def(args.def_path)
        activity_path = args.activity or (args.run and os.path.join(args.run, "activity", "activity.tcl"))
        rates = read_activity(activity_path) if activity_path and (args.activity or os.path.exists(activity_path)) \
            else {}
    except (InputError, ValueError) as error:
        fail([str(error.args[0])])

    # Same instances in both
    missing = sorted(set(components) - set(rows))
    extra = sorted(set(rows) - set(components))
    if missing:
        errors.append(f"DEF instances not in instances.tsv ({len(missing)}): {', '.join(missing[:5])}")
    if extra:
        errors.append(f"instances.tsv rows not in the DEF ({len(extra)}): {', '.join(extra[:5])}")
    mismatched = sorted(name for name in set(rows) & set(components) if rows[name]["cell"] != components[name])
    if mismatched:
        errors.append(f"instances with another cell in the DEF ({len(mismatched)}): {', '.join(mismatched[:5])}")

    # Sums against the report
    # Sign-off adds power.macro_mw to each macro instance in its figures, never to instances.tsv.
    macros = [name for name, cell in components.items() if cell_base(cell) is None]
    added_mw = sum(allowance.get(components[name], 0.0) for name in macros)
    sums = {kind: sum(milliwatts(row, kind) for row in rows.values()) for kind in KINDS}
    macro_sum = sum(milliwatts(rows[name], "total") for name in macros if name in rows)
    checks = [("total", sums["total"], figures["power_mw"] - added_mw,
               f"power_mw {figures['power_mw']:.4f} less {added_mw:g} mW for {len(macros)} macros"),
              ("macros", macro_sum, figures["macro_power_mw"] - added_mw,
               f"macro_power_mw {figures['macro_power_mw']:.4f} less {added_mw:g} mW")]
    for kind in ("internal", "switching", "leakage"):
        if f"{kind}_power_mw" in figures:
            checks.append((kind, sums[kind], figures[f"{kind}_power_mw"], f"{kind}_power_mw"))
    for name, measured, expected, source in checks:
        difference = 100 * (measured - expected) / expected if expected else math.inf
        if abs(difference) > args.tolerance:
            errors.append(f"sum of {name} power in instances.tsv is {measured:.4f} mW, {source} gives "
                          f"{expected:.4f} mW ({difference:+.3f}%, more than {args.tolerance:g}%)")
    if errors:
        fail(errors)

    netlist = Netlist(components, nets)
    try:
        tree, gates, sinks, other = trace_clocks(netlist, args.clocks.split(","))
    except InputError as error:
        fail([str(error.args[0])])
    if not tree or not sinks:
        fail(["no clock tree found in the DEF"])

    # Class of each instance
    flops = [name for name in components if netlist.is_flop(name)]
    classes = {}
    for name, cell in components.items():
        base = cell_base(cell)
        if base is None:
            classes[name] = "macros"
        elif name in tree:
            classes[name] = "clock tree buffers"
        elif base.startswith("ICG"):
            classes[name] = "clock gates"
        elif name.startswith("spare_"):
            classes[name] = "spares"
        elif FLOP.match(base):
            sink = sinks.get(name)
            classes[name] = ("unclocked flops" if sink is None else
                             "gated flops" if sink["gate"] else "free-running flops")
        elif base.startswith("HB"):
            classes[name] = "hold cells"
        elif re.match(r"^(FILLER|TAPCELL|DECAP)", base):
            classes[name] = "fill and tap"
        else:
            classes[name] = "datapath"

    units = {name: unit_of(name) for name in components}
    attributed = attribute_units(netlist, units, set(tree) | set(gates))
    total = sums["total"]
    os.makedirs(args.out, exist_ok=True)

    print(f"power split: {len(rows)} instances, {total:.4f} mW in instances.tsv, power_mw "
          f"{figures['power_mw']:.4f} with {added_mw:g} mW of macro allowance")
    clock_network = sum(milliwatts(rows[name], "total") for name in list(tree) + list(gates))
    if "clock_power_mw" in figures:
        print(f"clock tree buffers and gates: {clock_network:.4f} mW, sign-off's clock_power_mw "
              f"{figures['clock_power_mw']:.4f}")
    if other:
        print(f"note: {len(other)} clock loads that are neither buffer, gate, flop nor macro: "
              + ", ".join(f"{inst}/{pin}" for inst, pin, _ in other[:5]))

    # Sign-off's groups, and the logic apart from the macros
    figure_rows = [[key, figures[key]] for key in
                   ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                    "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns",
                    "workload_energy_nj", "bench_cycles_per_event"] if key in figures]
    logic_mw = figures["power_mw"] - figures["macro_power_mw"]
    figure_rows.append(["logic_power_mw", logic_mw])
    if "workload_ns" in figures:
        figure_rows.append(["logic_energy_nj", logic_mw * figures["workload_ns"] * 1e-3])
        if "workload_energy_nj" in figures:
            figure_rows.append(["own_energy_nj",
                                figures["workload_energy_nj"] - added_mw * figures["workload_ns"] * 1e-3])
    write_table(args.out, "figures", "sign-off figures, logic power and energy", ["figure", "value"],
                figure_rows, ["s", ".4f"])

    # By unit, by name and with the unnamed cells attributed
    for table, mapping, title in [("by_unit", units, "by unit (first level of the instance name)"),
                                  ("by_unit_attributed", attributed,
                                   "by unit, unnamed logic and repair cells taken with the first named cell they feed")]:
        tallies = collections.defaultdict(Tally)
        for name, row in rows.items():
            tallies[mapping[name]].add(row)
        write_table(args.out, table, title, TALLY_HEADER, tally_rows(tallies, total), TALLY_FORMATS)

    # By class
    tallies = collections.defaultdict(Tally)
    for name, row in rows.items():
        tallies[classes[name]].add(row)
    write_table(args.out, "by_class", "by cell class", TALLY_HEADER, tally_rows(tallies, total, CLASSES),
                TALLY_FORMATS)

    # Clock gates with what they clock
    under = collections.defaultdict(lambda: {"buffers": 0, "buffer_mw": 0.0, "flops": 0, "flop_mw": 0.0,
                                             "macro_pins": 0, "gates": 0})
    for name, info in tree.items():
        if info["gate"]:
            under[info["gate"]]["buffers"] += 1
            under[info["gate"]]["buffer_mw"] += milliwatts(rows[name], "total")
    for name, info in sinks.items():
        if netlist.is_macro(name):
            for _, gate in info.get("pins", []):
                if gate:
                    under[gate]["macro_pins"] += 1
        elif info["gate"]:
            under[info["gate"]]["flops"] += 1
            under[info["gate"]]["flop_mw"] += milliwatts(rows[name], "total")
    for name, info in gates.items():
        if info["parent"]:
            under[info["parent"]]["gates"] += 1
    gate_rows = []
    for name, info in gates.items():
        group = under[name]
        own = milliwatts(rows[name], "total")
        clock_rate = rates.get(f"{name}.CLK")
        open_pct = 100 * rates.get(f"{name}.GCLK", 0.0) / clock_rate if clock_rate else "-"
        registers = collections.Counter(register_of(flop) for flop, sink in sinks.items()
                                        if sink["gate"] == name and not netlist.is_macro(flop))
        named = [register for register, _ in registers.most_common()]
        gate_rows.append([name, unit_of(name), cell_base(components[name]), info["clock"], info["depth"], open_pct,
                          group["flops"], group["macro_pins"], group["buffers"], own, group["buffer_mw"],
                          group["flop_mw"], own + group["buffer_mw"] + group["flop_mw"],
                          ", ".join(named[:2]) + (f" and {len(named) - 2} more" if len(named) > 2 else "")])
    gate_rows.sort(key=lambda row: -row[-2])
    gate_header = ["gate", "unit", "cell", "clock", "depth", "open_pct", "flops", "macro_pins", "buffers", "gate_mw",
                   "buffers_mw", "flops_mw", "total_mw", "registers"]
    gate_formats = ["s", "s", "s", "s", "d", ".1f", "d", "d", "d", ".4f", ".4f", ".4f", ".4f", "s"]
    write_table(args.out, "clock_gates", f"clock gates, the {args.gates} most costly of {len(gate_rows)} "
                "(gate, tree buffers and flops under it; macro power apart)", gate_header,
                gate_rows, gate_formats, args.gates)

    # Free-running flops, by unit and by register
    by_unit = collections.defaultdict(Tally)
    by_register = collections.defaultdict(Tally)
    for name, info in sinks.items():
        if netlist.is_macro(name) or info["gate"]:
            continue
        label = f"{units[name]} ({info['clock']})"
        by_unit[label].add(rows[name])
        by_register[register_of(name)].add(rows[name])
    free_total = sum(tally.power["total"] for tally in by_unit.values())
    write_table(args.out, "free_flops", f"free-running flops by unit and clock ({free_total:.4f} mW, "
                "spare flops included)", TALLY_HEADER, tally_rows(by_unit, total), TALLY_FORMATS)
    write_table(args.out, "free_registers", "free-running flops by register, the 25 most costly",
                TALLY_HEADER, tally_rows(by_register, total), TALLY_FORMATS, 25)

    # Clock tree buffers by place, size and depth
    places = collections.defaultdict(Tally)
    sizes = collections.defaultdict(Tally)
    depths = collections.defaultdict(Tally)
    buffer_rows = []
    trunk = collections.defaultdict(Tally)
    for name, info in sorted(tree.items(), key=lambda item: (item[1]["clock"], item[1]["depth"], item[0])):
        place = f"under gates ({info['clock']})" if info["gate"] else f"trunk, ungated ({info['clock']})"
        places[place].add(rows[name])
        sizes[cell_base(components[name])].add(rows[name])
        depths[f"{info['clock']} depth {info['depth']:02d}"].add(rows[name])
        loads = collections.Counter()
        for load, pin in netlist.loads.get(netlist.net_of.get((name, "Y")), []):
            loads["buffers" if load in tree else "gates" if load in gates else
                  "flops" if load in sinks and not netlist.is_macro(load) else
                  "macro pins" if netlist.is_macro(load) else "other"] += 1
        if not info["gate"]:
            kinds = [kind for kind in ("buffers", "gates", "flops", "macro pins") if loads[kind]]
            trunk[f"{info['clock']} trunk to " + " and ".join(kinds or ["nothing"])].add(rows[name])
        buffer_rows.append([name, components[name], info["clock"], info["depth"], info["gate"] or "-",
                            loads["buffers"], loads["gates"], loads["flops"], loads["macro pins"],
                            milliwatts(rows[name], "total")])
    write_table(args.out, "tree_places", f"clock tree buffers, ungated trunk and under gates ({len(tree)} buffers)",
                TALLY_HEADER, tally_rows(places, total), TALLY_FORMATS)
    write_table(args.out, "tree_sizes", "clock tree buffers by cell", TALLY_HEADER, tally_rows(sizes, total),
                TALLY_FORMATS)
    write_table(args.out, "tree_depths", "clock tree buffers by depth from the port (buffers and gates counted)",
                TALLY_HEADER, tally_rows(depths, total, sorted(depths)), TALLY_FORMATS)
    write_table(args.out, "tree_trunk", "ungated clock tree buffers by what they drive", TALLY_HEADER,
                tally_rows(trunk, total), TALLY_FORMATS)
    buffer_rows.sort(key=lambda row: -row[-1])
    buffer_header = ["buffer", "cell", "clock", "depth", "gate", "buffers", "gates", "flops", "macro_pins",
                     "total_mw"]
    write_table(args.out, "tree_buffers", "clock tree buffers, the 15 most costly, with their loads",
                buffer_header, buffer_rows, ["s", "s", "s", "d", "s", "d", "d", "d", "d", ".4f"], 15)

    # Hold cells by what they feed
    hold = {name for name, kind in classes.items() if kind == "hold cells"}
    kinds = collections.defaultdict(Tally)
    for name in sorted(hold):
        kinds[f"{hold_kind(netlist, hold, name)}, {units[name]}"].add(rows[name])
    write_table(args.out, "hold_cells", f"hold cells (HB cells outside the tree and the spares) by what they "
                f"feed and by name ({len(hold)} cells)", TALLY_HEADER, tally_rows(kinds, total), TALLY_FORMATS)

    summary = {"instances": len(rows), "instances_mw": total, "power_mw": figures["power_mw"],
               "macro_allowance_mw": added_mw, "macros": len(macros), "clock_network_mw": clock_network,
               "tree_buffers": len(tree), "clock_gates": len(gates), "flops": len(flops),
               "free_flops_mw": free_total, "figures": figures}
    json.dump(summary, open(os.path.join(args.out, "summary.json"), "w"), indent=1)
    print(f"\npower split PASS: {len(rows)} instances, sums within {args.tolerance:g}% of report.json")


if __name__ == "__main__":
    main()
