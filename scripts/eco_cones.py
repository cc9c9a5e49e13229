#!/usr/bin/env python3
"""Functional ECO: the changed registers' next-state cones, from the routed netlist of the
base layout (old) and the netlist synthesized from the patched RTL (new).

Registers are matched by name, with the mapping suffix ($_SDFF_PP0_ and the like) left off;
cell and net names of the two netlists are unrelated. The script writes a Tcl file for the
layout's ECO stage with:

- eco_remove: the old cells whose every output reaches only the changed registers' D pins,
  directly or through other such cells (the old next-state logic, with its buffers and
  hold cells);
- eco_cell: each cell of the new cones, with its pins on new nets (eco_net_N) or on the
  base layout's nets where the cone starts: a register's output (same register and pin),
  or an input port (the net behind its port buffer, which the base layout's loads use);
- eco_d: each changed register's D pin and the net that now drives it.

A new cell whose inputs all lie on the base layout's nets is not added where the base layout
has a cell of the same function on those nets; its output is that cell's.

It stops (exit 1) on anything it cannot map: a register that is not in both netlists, an
output pin of another polarity, an unknown cell, a net with two drivers or none."""

import argparse
import re
from collections import defaultdict

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return SUFFIX.sub("", instance)


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}  # instance -> master
        self.pins = {}  # instance -> {pin: net}
        self.drivers = {}  # net -> (instance, pin) or ("PORT", port)
        self.loads = defaultdict(list)  # net -> [(instance, pin)] or ("PORT", port)
        self.inputs, self.outputs = set(), set()
        text = open(path).read()
        module = text[text.index("module"):text.index("endmodule")]
        header_end = module.index(";")
        body = module[header_end + 1:]
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\s", body, re.M):
            raise SystemExit(f"eco cones: {path} has assign statements, which this script does not read")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "inout", "//", "/*")):
                continue
            match = re.match(r"^([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco cones: unread statement in {path}: {statement[:120]}")
            master, instance, connections = match.groups()
            instance = plain(instance)
            if master not in directions:
                raise SystemExit(f"eco cones: {master} of {instance} is in no LEF")
            self.cells[instance] = master
            self.pins[instance] = {}
            for pin, net in CONNECTION.findall(connections + " "):
                net = plain(net)
                if not net:
                    continue
                if net.startswith(("1'b", "1'h")):
                    raise SystemExit(f"eco cones: {instance}/{pin} is tied to a constant ({net})")
                self.pins[instance][pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco cones: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"eco cones: {net} has two drivers in {path}")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in self.inputs:
            self.drivers.setdefault(port, ("PORT", port))
        for port in self.outputs:
            self.loads[port].append(("PORT", port))
        self.registers = {}
        for instance, master in self.cells.items():
            if re.match(r"(SDF|DFF|DHL|DLL)", master):
                self.registers[register_name(instance)] = instance

    def driver(self, net):
        if net not in self.drivers:
            raise SystemExit(f"eco cones: net {net} has no driver")
        return self.drivers[net]


def read_directions(lefs):
    directions = defaultdict(dict)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--registers", required=True, help="regular expression of the changed registers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--removed", help="sign-off include that lists the removed cells under [frozen] except")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    pattern = re.compile(arguments.registers)

    changed = sorted(name for name in new.registers if pattern.fullmatch(name))
    if not changed:
        raise SystemExit("eco cones: no register matches " + arguments.registers)
    missing = [name for name in changed if name not in old.registers]
    missing += [name for name in old.registers if pattern.fullmatch(name) and name not in new.registers]
    if missing:
        raise SystemExit("eco cones: changed registers not in both netlists: " + " ".join(missing[:5]))

    # old cone: cells whose outputs reach only the changed registers' D pins or other such
    # cells, to a fixed point
    d_pins = {(old.registers[name], "D") for name in changed}
    d_nets = {old.pins[old.registers[name]]["D"] for name in changed}
    register_cells = set(old.registers.values())
    dead = set()
    grown = True
    while grown:
        grown = False
        nets = d_nets | {net for instance in dead for pin, net in old.pins[instance].items()
                         if directions[old.cells[instance]][pin] != "OUTPUT"}
        for net in sorted(nets):
            source = old.drivers.get(net)
            if not source or source[0] == "PORT" or source[0] in dead or source[0] in register_cells:
                continue
            instance = source[0]
            master = old.cells[instance]
            if master.startswith(("ICG", "TIE")) or "fakeregfile" in master:
                continue
            outputs = [n for pin, n in old.pins[instance].items() if directions[master][pin] == "OUTPUT"]
            loads = [load for n in outputs for load in old.loads[n]]
            if loads and all(load in d_pins or load[0] in dead for load in loads):
                dead.add(instance)
                grown = True

    # new cone: back from the changed registers' D pins to register outputs and input ports
    new_register_cells = set(new.registers.values())
    cone, boundary = set(), {}
    stack = [new.pins[new.registers[name]]["D"] for name in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        instance, pin = new.driver(net)
        if instance == "PORT":
            boundary[net] = port_net(old, pin, directions)
            continue
        if instance in new_register_cells:
            old_instance = old.registers.get(register_name(instance))
            if old_instance is None:
                raise SystemExit(f"eco cones: register {register_name(instance)} is not in the base layout")
            old_net = old.pins[old_instance].get(pin)
            if old_net is None:
                raise SystemExit(f"eco cones: {old_instance} has no pin {pin} (polarity differs)")
            boundary[net] = old_net
            continue
        master = new.cells[instance]
        if master.startswith("ICG") or "fakeregfile" in master:
            raise SystemExit(f"eco cones: the cone reaches {master} {instance}")
        cone.add(instance)
        stack.extend(n for p, n in new.pins[instance].items() if directions[master][p] != "OUTPUT")

    # A new cell whose inputs are all on the base layout's nets, and for which the base layout
    # has a cell of the same function on the same nets, is not added: its output is that cell's
    # output. This takes the inverters behind the registers' QN pins, and the write decodes of the
    # old cones, which then stay instead of being removed and added again.
    reused = reuse(old, new, cone, boundary, directions)
    cone -= set(reused)
    dead -= set(reused.values())

    names = {}
    with open(arguments.out, "w") as out:
        out.write("# generated by scripts/eco_cones.py from\n")
        out.write(f"#   old {arguments.old}\n#   new {arguments.new}\n")
        out.write(f"# registers {len(changed)}, removed cells {len(dead)}, added cells {len(cone)}, "
                  f"cells of the base layout reused {len(reused)}, "
                  f"boundary nets {len(set(boundary.values()))}\n")
        for instance, old_instance in sorted(reused.items()):
            out.write(f"# reused {old_instance} for {instance}\n")
        for instance in sorted(dead):
            out.write(f"eco_remove {{{instance}}}\n")

        def net_name(net):
            if net in boundary:
                return "old", boundary[net]
            if net not in names:
                names[net] = f"{arguments.prefix}net_{len(names)}"
            return "new", names[net]

        for index, instance in enumerate(sorted(cone)):
            master = new.cells[instance]
            pins = []
            for pin, net in sorted(new.pins[instance].items()):
                kind, name = net_name(net)
                pins.append(f"{pin} {kind} {{{name}}}")
            out.write(f"eco_cell {arguments.prefix}cell_{index} {master} {{{' '.join(pins)}}} ;# {instance}\n")
        for name in changed:
            kind, net = net_name(new.pins[new.registers[name]]["D"])
            out.write(f"eco_d {{{old.registers[name]}}} {kind} {{{net}}}\n")
    if arguments.removed:
        write_removed(arguments.removed, old, changed, dead, directions)
    print(f"eco cones: {len(changed)} registers, {len(dead)} old cells removed, {len(cone)} new cells, "
          f"{len(reused)} cells of the base layout reused, "
          f"{len(set(boundary.values()))} nets of the base layout where the new cones start")


def write_removed(path, old, changed, dead, directions):
    """The removed cells, grouped by the counter whose D pins they reached."""
    groups = defaultdict(list)
    reaches = {}
    for name in changed:
        counter = name.split("[")[0].split(".")[-1]
        stack = [old.pins[old.registers[name]]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            source = old.drivers.get(net)
            if not source or source[0] not in dead or source[0] in seen:
                continue
            seen.add(source[0])
            reaches.setdefault(source[0], set()).add(counter)
            master = old.cells[source[0]]
            stack.extend(n for pin, n in old.pins[source[0]].items() if directions[master][pin] != "OUTPUT")
    for instance in dead:
        counters = sorted(reaches.get(instance, ()))
        groups[counters[0] if len(counters) == 1 else "shared"].append(instance)
    with open(path, "w") as out:
        out.write("# generated by scripts/eco_cones.py (make eco-cones); do not edit\n")
        out.write("# Cells of release 1.1 that the counter ECO removes: the old next-state logic of each counter\n")
        out.write("# (incrementer, write clear, enable), with its repair buffers and hold cells, and the cells\n")
        out.write("# that fed more than one counter's D pins (shared).\n")
        out.write("[frozen]\n")
        out.write(f"reason = \"the next-state logic of the counters {', '.join(sorted(set(n.split('[')[0].split('.')[-1] for n in changed)))} "
                  f"is replaced by the patched RTL's ({len(dead)} cells)\"\n")
        out.write("except = [\n")
        for group in sorted(groups):
            out.write(f"    # {group}: {len(groups[group])} cells\n")
            names = sorted(groups[group])
            for start in range(0, len(names), 8):
                out.write("    " + " ".join(f"\"{name}\"," for name in names[start:start + 8]) + "\n")
        out.write("]\n")


def function(master):
    """A cell's logic function: its name without drive strength and threshold flavour."""
    match = re.match(r"([A-Z]+[0-9]*?)x[0-9p]+(f|DC)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def reuse(old, new, cone, boundary, directions):
    """Map new cells onto old cells of the same function on the same input nets; the map grows
    until it stops (a reused cell's output may feed another reusable cell). An old cell of the
    removed cones that is reused stays: its inputs are then on kept nets too."""
    index = {}
    for instance, master in old.cells.items():
        if master.startswith(("HB", "ICG", "TIE", "SDF", "DFF")):
            continue
        outputs = [pin for pin in old.pins[instance] if directions[master].get(pin) == "OUTPUT"]
        if len(outputs) != 1:
            continue
        inputs = tuple(sorted((pin, net) for pin, net in old.pins[instance].items() if pin not in outputs))
        index.setdefault((function(master), inputs), (instance, old.pins[instance][outputs[0]]))
    reused = {}
    grown = True
    while grown:
        grown = False
        for instance in sorted(cone - set(reused)):
            master = new.cells[instance]
            outputs = [pin for pin in new.pins[instance] if directions[master][pin] == "OUTPUT"]
            if len(outputs) != 1 or master.startswith("HB"):
                continue
            inputs = [(pin, net) for pin, net in new.pins[instance].items() if pin not in outputs]
            if not all(net in boundary for _, net in inputs):
                continue
            key = (function(master), tuple(sorted((pin, boundary[net]) for pin, net in inputs)))
            if key in index:
                old_instance, old_net = index[key]
                reused[instance] = old_instance
                boundary[new.pins[instance][outputs[0]]] = old_net
                grown = True
    return reused


def port_net(old, port, directions):
    """The base layout's net for an input port: behind its port buffer when it has one."""
    loads = old.loads.get(port, [])
    buffers = [(instance, pin) for instance, pin in loads
               if instance != "PORT" and old.cells[instance].startswith("BUF")]
    if len(loads) == 1 and len(buffers) == 1:
        instance = buffers[0][0]
        return [net for p, net in old.pins[instance].items() if directions[old.cells[instance]][p] == "OUTPUT"][0]
    if loads:
        raise SystemExit(f"eco cones: input port {port} has {len(loads)} loads in the base layout, not one buffer")
    raise SystemExit(f"eco cones: input port {port} is unused in the base layout")


if __name__ == "__main__":
    main()
