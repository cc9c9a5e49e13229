#!/usr/bin/env python3
"""Hand-off constraints and timing views of the slice, held against its flat timing."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TIMER = ["sta", "-no_splash", "-exit"]
TIMING_SCRIPT = Path(__file__).with_name("view_timing.tcl")
CORNERS = {"SS": "slow_libs", "FF": "fast_libs", "TT": "typical_libs"}

# Design description of each speed grade, whose clk target_ns is the compute period
GRADES = {"1000mhz": "design.json", "1200mhz": "design_1200mhz.json"}


def compute_period(design):
    clock = next(clock for clock in json.loads(Path(design).read_text())["clocks"] if clock["port"] == "clk")
    return round(1000 * clock["target_ns"], 3)


# Clocks and scan enable of each sign-off mode in each speed grade. The shift and hclk periods are
# the specification's.
MODES = {}
for grade, design in GRADES.items():
    MODES[f"func_{grade}"] = {"mode": "func", "clk": compute_period(design), "hclk": 2500.0, "scan_en": "0"}
    MODES[f"shift_{grade}"] = {"mode": "shift", "clk": 10000.0, "hclk": 10000.0, "scan_en": "1"}

# What ties a file to this machine: an absolute path, the build folder, the environment, or
# another file read in
MACHINE = [
    (re.compile(r"(?:^|[\s\"'{\[=(])(/[A-Za-z0-9_.-]+(?:/\S*)?)"), "absolute path"),
    (re.compile(r"\bbuild/"), "build folder"),
    (re.compile(r"\$(?:::)?env\b|\$\{?(?:PDK_ROOT|FLOW_HOME|PLATFORM_DIR)\b"), "environment"),
    (re.compile(r"^\s*(?:source|read_\w+|include)\b"), "file read"),
]


def kit_libraries(corner):
    script = f"source flow/settings.tcl; puts [concat ${CORNERS[corner]} $macro_lib]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


def netlist_ports(netlist):
    header = netlist.read_text()[:200000]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        ports.append((direction, width, name, bits))
    return ports


def write_wrapper(ports, path):
    names = [name for _, _, name, _ in ports]
    lines = [f"module mds_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name, _ in ports]
    lines.append(f"  mds slice ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_timer(log, **env):
    try:
        result = subprocess.run(TIMER + [str(TIMING_SCRIPT)], capture_output=True, text=True,
                                env={**os.environ, **{key: str(value) for key, value in env.items()}})
    except OSError as error:
        return 127, f"Error: {error}"
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def read_report(path):
    table = {}
    lines = Path(path).read_text().splitlines() if Path(path).exists() else []
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is missing or cut short")
    for line in lines[:-1]:
        name, check, key, slack = line.split("\t")
        table[(name, check, key)] = float(slack)
    return table


def machine_references(text):
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for pattern, what in MACHINE:
            if pattern.search(line):
                found.append((number, what, line.strip()[:100]))
                break
    return found


# Mode constraints

def check_constraints(args, work):
    failures = 0
    libraries = {corner: kit_libraries(corner) for corner in CORNERS}
    jobs = []
    for sdc in args.sdc:
        mode = re.sub(r"^mds_", "", sdc.stem)
        text = sdc.read_text() if sdc.exists() else ""
        if not text:
            print(f"sdc FAIL: {sdc.name} is missing or empty")
            failures += 1
            continue
        for number, what, line in machine_references(text):
            print(f"sdc FAIL: {sdc.name} line {number}, {what}: {line}")
            failures += 1
        expected = MODES.get(mode)
        if expected is None:
            print(f"sdc FAIL: {sdc.name} names no mode of {', '.join(MODES)}")
            failures += 1
        else:
            for clock in ("clk", "hclk"):
                periods = re.findall(rf"create_clock -name {clock} -period ([\d.]+)", text)
                if [float(period) for period in periods] != [expected[clock]]:
                    print(f"sdc FAIL: {sdc.name} gives {clock} the periods {periods}, not {expected[clock]:g} ps")
                    failures += 1
            cases = re.findall(r"set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", text)
            if cases != [expected["scan_en"]]:
                print(f"sdc FAIL: {sdc.name} holds scan_en at {cases or 'nothing'}, not {expected['scan_en']}")
                failures += 1
        for corner in CORNERS:
            report = work / f"{sdc.stem}_{corner}.tsv"
            jobs.append((sdc, corner, report, dict(
                LIBERTY=" ".join(libraries[corner]), NETLIST=args.netlist, TOP="mds",
                SPEF=args.handoff / f"mds_{corner}.spef", SDC=sdc, REPORT=report)))

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run_timer(work / f"{job[2].stem}.log", **job[3]), jobs))
    for (sdc, corner, report, _), (code, output) in zip(jobs, results):
        complaints = [line for line in output.splitlines()
                      if line.startswith("Error") or (line.startswith("Warning") and sdc.name in line)]
        try:
            table = read_report(report)
        except ValueError as error:
            complaints.append(str(error))
        if code or complaints:
            for line in complaints or [f"the timer exited with {code}"]:
                print(f"sdc FAIL: {sdc.name} at {corner}: {line[:160]}")
            failures += 1
            continue
        print(f"sdc: {sdc.name} read alone at {corner} with the netlist and SPEF: "
              f"setup {table[('worst', 'setup', '-')]:+.1f} ps, hold {table[('worst', 'hold', '-')]:+.1f} ps")
    return failures


# Timing views against the flat slice

def liberty_pins(text):
    cell = re.search(r'cell\s*\(\s*"?mds"?\s*\)', text)
    if not cell:
        raise ValueError("no cell mds")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.end():], re.M))


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}]*);|values\s*\(([^()]*)\)\s*;')


def liberty_arcs(text):
    """First table entry of each arc, keyed by pin, related pin, timing type, side and table."""
    arcs = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(re.sub(r"/\*.*?\*/", " ", text, flags=re.S)):
        group, argument, close, key, value, values = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"'), {}))
        elif close:
            if stack:
                stack.pop()
        elif key and stack:
            stack[-1][2][key] = value.strip().strip('"')
        elif values is not None and len(stack) >= 3 and stack[-2][0] == "timing" and stack[-3][0] == "pin":
            attributes = stack[-2][2]
            first = float(re.search(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", values).group())
            side = "early" if "sdf_cond" in attributes else "late"
            arcs[(stack[-3][1], attributes.get("related_pin", "-"), attributes.get("timing_type", "-"), side,
                  stack[-1][0])] = first
    return arcs


def check_modes(args, corner, view_arcs):
    """Each sign-off mode's own model must hold no arc that the view lacks or times otherwise."""
    failures = 0
    # A mode's arcs do not depend on the compute period, so each mode's model is made once, with
    # the constraints of the faster grade.
    for mode in dict.fromkeys(entry["mode"] for entry in MODES.values()):
        path = args.handoff / "work" / f"mds_{mode}_{corner}.lib"
        sdc = args.handoff / f"mds_{mode}_1200mhz.sdc"
        if not path.exists() or not sdc.exists():
            print(f"views FAIL: {path.name} or {sdc.name} not found")
            failures += 1
            continue
        held = set(re.findall(r"set_case_analysis \S+ \[get_ports \{?([^}\]\s]+)\}?\]", sdc.read_text()))
        arcs = liberty_arcs(path.read_text())
        missing = sorted(key for key in arcs if key not in view_arcs)
        differences = sorted((abs(arcs[key] - view_arcs[key]), key) for key in arcs if key in view_arcs)
        extra = sorted(key for key in view_arcs if key not in arcs)
        unexplained = [key for key in extra if re.sub(r"\[\d+\]$", "", key[0]) not in held]
        largest = differences[-1] if differences else (0.0, None)
        if missing or unexplained or largest[0] > args.tolerance or not arcs:
            for key in (missing + unexplained)[:5]:
                print(f"views FAIL: {corner} arc {' '.join(key)} in only one of {path.name} and the view")
            if largest[0] > args.tolerance:
                print(f"views FAIL: {corner} arc {' '.join(largest[1])} differs by {largest[0]:.2f} ps in {path.name}")
            failures += 1
            continue
        pins = sorted({key[0] for key in extra})
        print(f"views {corner}: the {len(arcs)} arcs of mode {mode}'s own model are in the view, within "
              f"{largest[0]:.2f} ps; the view's {len(extra)} others are of {', '.join(pins) or 'no pin'}, "
              f"which the mode holds constant")
    return failures


def view_sdc(path, model):
    # The budgets count from each clock's edge at the slice's clock pin on both sides, because
    # the model has no register for a reference pin. The model keeps the derates, which its
    # clock-to-output arcs do not carry, and loses those of the macro inside.
    lines = []
    for line in path.read_text().splitlines():
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        if model and (line.startswith("current_design") or "fakeregfile_128x64" in line):
            continue
        lines.append(line)
    return "\n".join(lines) + "\n"


def compare(flat, model, tolerance):
    rows = []
    keys = {key for key in flat.keys() | model.keys() if key[0] != "worst"}
    for key in sorted(keys):
        name, check, clock = key
        if clock == "bound":
            rows.append((key, flat.get(key), model.get(key), None, "bound"))
            continue
        if key not in flat or key not in model:
            rows.append((key, flat.get(key), model.get(key), None, "FAIL"))
            continue
        difference = model[key] - flat[key]
        rows.append((key, flat[key], model[key], difference, "FAIL" if abs(difference) > tolerance else "pass"))
    return rows


def check_timing(args, work):
    failures = 0
    ports = netlist_ports(args.netlist)
    bits = {bit: direction for direction, _, _, port_bits in ports for bit in port_bits}
    wrapper = work / "wrapper.v"
    write_wrapper(ports, wrapper)

    jobs = []
    views = {}
    for liberty in args.liberty:
        corner = re.search(rf"_({'|'.join(CORNERS)})\.lib$", liberty.name)
        if not corner:
            print(f"views FAIL: {liberty.name} names no corner")
            failures += 1
            continue
        corner = corner.group(1)
        views[corner] = liberty
        try:
            pins = liberty_pins(liberty.read_text())
        except (OSError, ValueError) as error:
            print(f"views FAIL: {liberty.name}: {error}")
            failures += 1
            continue
        if pins != set(bits):
            print(f"views FAIL: {liberty.name} lacks {sorted(set(bits) - pins)[:5]} and adds {sorted(pins - set(bits))[:5]}")
            failures += 1
        else:
            print(f"views: {liberty.name} has a pin for each of the {len(bits)} port bits")

        source = args.handoff / "work" / f"mds_views_{corner}.sdc"
        text = source.read_text() if source.exists() else ""
        if not text or re.search(r"^\s*set_driving_cell\b", text, re.M) or "set_case_analysis" in text:
            print(f"views FAIL: {source.name} is missing, or has drivers or case analysis")
            failures += 1
            continue
        for side in ("flat", "model"):
            (work / f"{side}_{corner}.sdc").write_text(view_sdc(source, side == "model"))
        jobs.append((corner, "model", dict(
            LIBERTY=liberty, NETLIST=wrapper, TOP="mds_wrapper", SDC=work / f"model_{corner}.sdc",
            REPORT=work / f"model_{corner}.tsv", PORTS=1)))
        if args.flat_from:
            (work / f"flat_{corner}.tsv").write_bytes((args.flat_from / f"flat_{corner}.tsv").read_bytes())
        else:
            jobs.append((corner, "flat", dict(
                LIBERTY=" ".join(kit_libraries(corner)), NETLIST=args.netlist, TOP="mds",
                SPEF=args.handoff / f"mds_{corner}.spef", SDC=work / f"flat_{corner}.sdc",
                REPORT=work / f"flat_{corner}.tsv", PORTS=1)))

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run_timer(work / f"{job[1]}_{job[0]}.log", **job[2]), jobs))
    for (corner, side, _), (code, output) in zip(jobs, results):
        errors = [line for line in output.splitlines() if line.startswith("Error")]
        if code or errors:
            print(f"views FAIL: {side} timing at {corner}: {(errors or [f'exit {code}'])[0][:160]}")
            failures += 1

    for corner in [corner for corner in CORNERS if corner in {job[0] for job in jobs}]:
        try:
            flat = read_report(work / f"flat_{corner}.tsv")
            model = read_report(work / f"model_{corner}.tsv")
        except ValueError as error:
            print(f"views FAIL: {error}")
            failures += 1
            continue
        rows = compare(flat, model, args.tolerance)
        failures += report_corner(corner, rows, bits, args.tolerance, work)
        failures += check_modes(args, corner, liberty_arcs(views[corner].read_text()))
    return failures


def report_corner(corner, rows, bits, tolerance, work):
    failed = [row for row in rows if row[4] == "FAIL"]
    compared = [row for row in rows if row[3] is not None]
    bounds = sorted({row[0][0] for row in rows if row[4] == "bound"})
    clocks = {clock for _, _, clock in (row[0] for row in rows)}
    untimed = sorted(set(bits) - {row[0][0] for row in rows} - clocks)
    with open(work / f"compare_{corner}.tsv", "w") as table:
        table.write("port\tcheck\tclock\tflat_ps\tmodel_ps\tdifference_ps\tstatus\n")
        for (name, check, clock), flat, model, difference, status in rows:
            cells = ["-" if value is None else f"{value:.2f}" for value in (flat, model, difference)]
            table.write("\t".join([name, check, clock, *cells, status]) + "\n")

    groups = {}
    for (name, check, clock), _, _, difference, _ in compared:
        group = groups.setdefault(re.sub(r"\[\d+\]$", "", name), {"bits": set(), "setup": [], "hold": []})
        group["bits"].add(name)
        group[check].append((abs(difference), difference))
    print(f"views {corner}: the model against the flat slice, {len(compared)} port checks, tolerance {tolerance:g} ps")
    print("  largest slack difference, model less flat, by port")
    print(f"  {'port':<16} {'bits':>4}  {'setup':>9}  {'hold':>9}")
    for port, group in sorted(groups.items()):
        cells = [f"{max(group[check])[1]:+.2f} ps" if group[check] else "-" for check in ("setup", "hold")]
        print(f"  {port:<16} {len(group['bits']):>4}  {cells[0]:>9}  {cells[1]:>9}")
    if bounds:
        print(f"  bounded by set_max_delay inside the slice, not compared: {', '.join(bounds)}")
    if untimed:
        print(f"  no path on either side: {len(untimed)} bits ({', '.join(untimed[:3])}{' ...' if len(untimed) > 3 else ''})")
    for (name, check, clock), flat, model, difference, _ in failed:
        if difference is None:
            print(f"views FAIL: {corner} {name} {check} {clock}: a path on one side only (flat {flat}, model {model})")
        else:
            print(f"views FAIL: {corner} {name} {check} {clock}: flat {flat:+.2f} ps, model {model:+.2f} ps, "
                  f"differs by {difference:+.2f} ps")
    return len(failed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("part", choices=["sdc", "timing"])
    parser.add_argument("--handoff", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--work", type=Path, required=True, help="folder for the timer's files")
    parser.add_argument("--sdc", type=Path, nargs="*", help="mode constraints (default: the hand-off's)")
    parser.add_argument("--liberty", type=Path, nargs="*", help="timing views (default: the hand-off's)")
    parser.add_argument("--flat-from", type=Path, help="take the flat timing from this earlier work folder")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest slack difference, ps")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    args.netlist = args.handoff / "mds.v"
    args.sdc = args.sdc or [args.handoff / f"mds_{mode}.sdc" for mode in MODES]
    args.liberty = args.liberty or [args.handoff / f"mds_{corner}.lib" for corner in CORNERS]
    args.work.mkdir(parents=True, exist_ok=True)
    if not args.netlist.exists():
        print(f"{args.part} FAIL: {args.netlist} not found")
        return 1

    failures = (check_constraints if args.part == "sdc" else check_timing)(args, args.work)
    print(f"{args.part}: " + (f"FAIL, {failures} fault{'s' if failures > 1 else ''}" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
