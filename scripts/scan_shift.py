#!/usr/bin/env python3
"""Scan shift simulation of a netlist: every chain must flush a pattern at its traced length."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

CHAIN_DOMAINS = ["clk"] * 8 + ["hclk"]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# Netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    text = strip_comments(path.read_text())
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, flags=re.S)
    if not match:
        fail(f"{path}: no module {top}")
    body = match.group(1)

    instances = {}
    aliases = {}
    inputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "input":
            inputs.update(re.findall(r"(\\\S+|\w+)\s*(?:,|$)", words[1]))
            continue
        if words[0] in ("output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            target, _, source = words[1].partition("=")
            aliases[net_name(target)] = net_name(source)
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not found:
            continue
        cell, name, connections = found.group(1), net_name(found.group(2)), found.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if net.strip() and "{" not in net:
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
    return instances, aliases, inputs


# Cell models

def kit_modules(model_dir):
    """Module text and output pins of every RVT model, by base name, and the primitives once."""
    modules = {}
    primitives = {}
    # The library files come first, so the flow's own stand-ins in dff.v never replace their models.
    for path in sorted(model_dir.glob("*.v"), key=lambda path: (not path.name.startswith("asap7sc7p5t_"), path.name)):
        text = path.read_text()
        for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(found.group(1), found.group(0))
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            body = found.group(0)
            outputs = set()
            for declaration in re.findall(r"^\s*output\s+([^;]*);", body, flags=re.M):
                outputs.update(word.strip() for word in declaration.split(","))
            modules.setdefault(found.group(1), (body, outputs))
    if not modules:
        fail(f"no cell models in {model_dir}")
    return modules, primitives


def write_cell_models(cells, modules, primitives, path):
    """The kit has RVT models only; the LVT and SLVT cells behave the same, so they get renamed copies."""
    parts = ["`timescale 1ns/10ps"]
    parts.extend(primitives.values())
    for cell in sorted(cells):
        base, flavour = CELL.match(cell).groups()
        body = modules[base][0]
        if flavour != "R":
            body = re.sub(r"^module\s+\w+_ASAP7_75t_R\b", f"module {cell}", body, count=1, flags=re.M)
        parts.append("`celldefine\n" + body + "\n`endcelldefine")
    path.write_text("\n\n".join(parts) + "\n")


# Chain trace

def trace_chains(instances, aliases, inputs, modules, macro_outputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        found = CELL.match(cell)
        if found:
            if found.group(1) not in modules:
                fail(f"no model for cell {cell} ({name})")
            outputs = modules[found.group(1)][1]
        else:
            outputs = macro_outputs.get(cell, set())
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)

    def source(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def clock_root(net):
        """The clock port behind a flop's clock pin, through buffers and clock gates."""
        inverted = False
        for _ in range(100):
            net = source(net)
            if net in ("clk", "hclk"):
                return net, inverted
            if net not in drivers:
                return None, inverted
            name, _ = drivers[net]
            cell, pins = instances[name]
            if BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                net = pins["A"]
                inverted = not inverted
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                return None, inverted
        return None, inverted

    chains = []
    problems = []
    on_chain = set()
    for index, domain in enumerate(CHAIN_DOMAINS):
        flops = []
        inversions = 0
        net = source(f"scan_out[{index}]")
        visited = set()
        error = None
        while True:
            net = source(net)
            if net.startswith("scan_in["):
                if net != f"scan_in[{index}]":
                    error = f"starts at {net}"
                break
            if net.split("[")[0] in inputs:
                error = f"reaches input {net}"
                break
            if net not in drivers:
                error = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            cell, pins = instances[name]
            if name in visited:
                error = f"passes {name} twice"
                break
            visited.add(name)
            if BUFFER.match(cell):
                net = pins.get("A", "")
            elif INVERTER.match(cell):
                net = pins.get("A", "")
                inversions += 1
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            else:
                error = f"reaches {cell} {name} pin {pin}"
                break
        if error:
            problems.append(f"chain {index}: traced from scan_out[{index}], {error}")
            continue
        if not flops:
            problems.append(f"chain {index}: no scan flops")
            continue
        flops.reverse()
        domains = set()
        for name in flops:
            root, inverted = clock_root(instances[name][1].get("CLK", ""))
            if root is None or inverted:
                problems.append(f"chain {index}: {name} is not clocked from a clock port on its rising edge")
            domains.add(root)
        if domains != {domain}:
            problems.append(f"chain {index}: flops on {', '.join(sorted(str(d) for d in domains))}, expected {domain}")
        on_chain.update(flops)
        chains.append((index, len(flops), inversions % 2, domain))

    # Spare flops stay off the chains, and their own check holds them to that.
    off_chain = sorted(name for name, (cell, _) in instances.items()
                       if SCAN_FLOP.match(cell) and name not in on_chain and not name.startswith("spare_"))
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, e.g. {', '.join(off_chain[:3])}")
    return chains, problems


# Simulation

def run(command, timeout):
    """Output and exit code; the whole process group goes at the time-out."""
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        fail(f"simulator did not start: {error}")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"simulation ran past {timeout:g} s")
    return output, process.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/flow/5_place.v")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR", ""),
                        help="simulator command that compiles and runs the given files at once")
    parser.add_argument("--top", default="mds")
    parser.add_argument("--bench", default="tb/scan/scan_shift_tb.sv")
    parser.add_argument("--macro-model", default="rtl/models/fakeregfile_128x64.sv")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--pattern", type=int, default=0, help="bits per chain; default the longest chain plus 64")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    work = Path(args.work)
    if not args.simulator:
        fail("no simulator command given")
    for path in (netlist, Path(args.bench), Path(args.macro_model)):
        if not path.is_file():
            fail(f"{path} not found")

    # Structure
    modules, primitives = kit_modules(Path(args.flow_home) / "platforms/asap7/verilog/stdcell")
    macro_text = strip_comments(Path(args.macro_model).read_text())
    macro_outputs = {}
    for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", macro_text, flags=re.S):
        macro_outputs[found.group(1)] = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^]]*\])?\s*(\w+)",
                                                       found.group(2)))
    instances, aliases, inputs = read_netlist(netlist, args.top)
    chains, problems = trace_chains(instances, aliases, inputs, modules, macro_outputs)
    if problems:
        fail("netlist trace: " + "; ".join(problems))

    # Models of the cells in use
    work.mkdir(parents=True, exist_ok=True)
    cells = {cell for cell, _ in instances.values() if CELL.match(cell)}
    cell_models = work / "cells.v"
    write_cell_models(cells, modules, primitives, cell_models)

    pattern = args.pattern or max(length for _, length, _, _ in chains) + 64
    plusargs = [f"+pattern={pattern}", f"+seed={args.seed}"]
    for index, length, parity, domain in chains:
        plusargs += [f"+length_{index}={length}", f"+parity_{index}={parity}",
                     f"+domain_{index}={1 if domain == 'hclk' else 0}"]
    command = shlex.split(args.simulator) + [str(cell_models), args.macro_model, str(netlist), args.bench] + plusargs
    log = work / "scan_shift.log"
    (work / "scan_shift.cmd").write_text(shlex.join(command) + "\n")
    output, returncode = run(command, args.timeout)
    log.write_text(output)

    # Verdict
    lines = output.splitlines()
    passed = {int(found.group(1)): int(found.group(3))
              for found in (re.match(r"chain (\d+) pass: (\d+) bits after (\d+) cycles$", line) for line in lines)
              if found and int(found.group(2)) == pattern}
    details = [line for line in lines if re.match(r"chain \d+ fail|SCAN FAIL", line)]
    failures = []
    stuck = [f"{index} ({length} flops on {domain})" for index, length, _, domain in chains
             if passed.get(index) != length]
    if stuck and not passed:
        failures.append(f"none of the {len(chains)} chains flushed")
    elif stuck:
        failures.append(f"chain {', '.join(stuck)} did not flush")
    if returncode != 0:
        failures.append(f"simulator exit {returncode}")
    if "SCAN PASS" not in lines:
        failures.append("no SCAN PASS")
    summary = ", ".join(f"{index}:{length}{'i' if parity else ''}" for index, length, parity, _ in chains)
    if failures:
        for line in details[:20] or lines[-10:]:
            print(f"  {line}")
        fail("; ".join(failures) + f" (log {log})")
    print(f"scan shift pass: {len(chains)} chains flush {pattern} bits, lengths {summary} (i: inverted)")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan shift FAIL: {error}")
        sys.exit(1)
