#!/usr/bin/env python3
"""Patch of a functional ECO, from the synthesized netlists before and after the change.

The registers that the change assigns are the end points of the patch. Each one's new cone is
taken from the new netlist and cut at registers, clock gates, macros, ports and tie cells. A
register that only the new netlist holds is added by the patch.
"""

import argparse
import re
import sys
from collections import Counter

LEAF_PREFIXES = ("DFF", "SDF", "ICG", "fakeregfile")
CLOCK_PINS = {"CLK", "clk"}


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0][1:]
    return text


def read_netlist(path, assigns=False):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s*|[^()\s])*)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declaration = words[1].strip()
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
            if bus:
                high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{net_name(name)}[{bit}]"] = words[0]
            else:
                for name in declaration.split(","):
                    ports[net_name(name)] = words[0]
            continue
        if words[0] in ("wire", "assign", "module"):
            if words[0] == "assign" and not assigns:
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        head = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not head:
            raise SystemExit(f"{path}: statement not understood: {statement[:120]}")
        cell, name, pins = head.group(1), net_name(head.group(2)), head.group(3)
        connections = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                items = [net_name(item) for item in net.strip("{} \n").split(",")]
                for bit, item in enumerate(reversed(items)):
                    connections[f"{pin}[{bit}]"] = item
            else:
                connections[pin] = net_name(net) if net.strip() else None
        instances[name] = (cell, connections)
    return ports, instances


class Design:
    """A flat netlist with the driver of each net."""

    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (cell, connections) in self.instances.items():
            if cell not in directions:
                raise SystemExit(f"{path}: no LEF for cell {cell}")
            for pin, net in connections.items():
                if net is None:
                    continue
                direction = directions[cell].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = ("inst", name, pin)

    def is_leaf(self, cell):
        return cell.startswith(LEAF_PREFIXES)

    def inputs(self, name):
        cell, connections = self.instances[name]
        return sorted((pin, net) for pin, net in connections.items()
                      if net is not None and self.directions[cell][pin] == "INPUT")

    def key(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net), []
        if driver[0] == "port":
            return ("port", driver[1]), []
        _, name, pin = driver
        cell = self.instances[name][0]
        if cell.startswith("TIEHI"):
            return ("tie", 1), []
        if cell.startswith("TIELO"):
            return ("tie", 0), []
        if self.is_leaf(cell):
            return ("leaf", name, pin), []
        return None, self.inputs(name)

    def end_points(self):
        ends = {}
        for port, direction in self.ports.items():
            if direction == "output":
                ends[("port", port)] = port
        for name, (cell, connections) in self.instances.items():
            if not self.is_leaf(cell):
                continue
            for pin, net in connections.items():
                if net is None or pin in CLOCK_PINS or self.directions[cell][pin] != "INPUT":
                    continue
                ends[(name, pin)] = net
        return ends


def register_name(name):
    """Register name without the cell suffix that synthesis appends, which follows its reset kind"""
    return re.sub(r"\$_\w+_$", "", name)


def bus_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", register_name(name))
    return (match.group(1), int(match.group(2))) if match else (register_name(name), None)


def function(cell):
    match = re.match(r"(.+?)x\d+(?:p\d+)?f?_ASAP7_75t_(?:L|R|SL)$", cell)
    return match.group(1) if match else cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ends", nargs="+", required=True, help="registers that the change assigns")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="patch, as Tcl lists")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    old = Design(arguments.old, directions)
    new = Design(arguments.new, directions)
    _, layout_instances = read_netlist(arguments.layout, assigns=True)

    # Clock of a new register
    # A new register takes the clock net of the nearest bit of its own bus that the old netlist
    # and the layout hold on the same clock, which is also where it joins the scan chains.
    def neighbour(name, connections):
        bus, bit = bus_bit(name)
        candidates = []
        for other, (cell, other_connections) in new.instances.items():
            other_bus, other_bit = bus_bit(other)
            if other_bus != bus or other_bit is None or other == name or not cell.startswith("DFF"):
                continue
            if other not in old.instances or other not in layout_instances:
                continue
            if other_connections.get("CLK") != connections.get("CLK"):
                continue
            candidates.append((abs(other_bit - bit), other_bit, other))
        if bit is None or not candidates:
            raise SystemExit(f"new register {name} has no register of its bus on clock {connections.get('CLK')}")
        return min(candidates)[2]

    # End points of the change
    # Synthesis restructures logic far from the change too, so the end points are the
    # registers that the patch assigns, and the sign-off equivalence check proves the rest.
    old_ends = old.end_points()
    new_ends = new.end_points()
    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in arguments.ends]
    changed = sorted(end for end in new_ends if any(pattern.match(end[0]) for pattern in patterns))
    for pattern, text in zip(patterns, arguments.ends):
        if not any(pattern.match(end[0]) for end in changed):
            raise SystemExit(f"no end point matches {text}")

    # Registers of the new netlist by their layout names
    # A register whose suffix changed with its reset kind (pslverr_q's synchronous reset became
    # logic, say) keeps the name that it has in the layout. A register that the old netlist lacks
    # under either name is a new register.
    old_by_register = {}
    for name, (cell, _) in old.instances.items():
        if old.is_leaf(cell):
            old_by_register.setdefault(register_name(name), []).append(name)

    def layout_name(name):
        if name in old.instances:
            return name
        matches = old_by_register.get(register_name(name), [])
        if len(matches) > 1:
            raise SystemExit(f"register {name} matches {len(matches)} registers of the old netlist")
        return matches[0] if matches else None

    new_registers = {}
    for end in changed:
        name = layout_name(end[0])
        if name is None:
            cell, connections = new.instances[end[0]]
            if not cell.startswith("DFF"):
                raise SystemExit(f"end point {end} is not in the old netlist, and is no flip-flop")
            new_registers[end[0]] = (cell, neighbour(end[0], connections))
            continue
        if (name, end[1]) not in old_ends:
            raise SystemExit(f"end point {end} is not in the old netlist")
        if name not in layout_instances:
            raise SystemExit(f"end point {name} is not in the layout")

    # New cones, cut at leaves
    patch_nets = {}
    cells = []
    stack = [new_ends[end] for end in changed]
    while stack:
        net = stack.pop()
        if net in patch_nets:
            continue
        key, inputs = new.key(net)
        if key is not None:
            if key[0] == "undriven":
                raise SystemExit(f"net {net} of a changed cone has no driver")
            if key[0] == "leaf" and key[1] not in new_registers:
                name = layout_name(key[1])
                if name is None or name not in layout_instances:
                    raise SystemExit(f"register {key[1]} of a changed cone is not in the layout")
                key = ("leaf", name, key[2])
            patch_nets[net] = key
            continue
        _, name, pin = new.driver[net]
        patch_nets[net] = ("new",)
        cells.append(name)
        for input_pin, input_net in inputs:
            stack.append(input_net)

    # Patch as Tcl lists
    prefix = arguments.prefix
    names = {}
    for net in sorted(patch_nets):
        names[net] = f"{prefix}_net_{len(names)}"
    cell_names = {name: f"{prefix}_{index}" for index, name in enumerate(sorted(set(cells)))}
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Written by scripts/eco/cone_patch.py\n")
        tcl.write("set patch_nets {\n")
        for net in sorted(patch_nets):
            tcl.write(f"  {{{names[net]} {' '.join(str(word) for word in patch_nets[net])}}}\n")
        tcl.write("}\nset patch_cells {\n")
        for name in sorted(cell_names):
            tcl.write(f"  {{{cell_names[name]} {new.instances[name][0]}}}\n")
        tcl.write("}\nset patch_pins {\n")
        for name in sorted(cell_names):
            for pin, net in sorted(new.instances[name][1].items()):
                # An output that no changed cone reads stays open
                output = directions[new.instances[name][0]][pin] == "OUTPUT"
                if net is None or (output and patch_nets.get(net) != ("new",)):
                    continue
                tcl.write(f"  {{{cell_names[name]} {pin} {names[net]}}}\n")
        tcl.write("}\nset patch_registers {\n")
        for name, (cell, clock_from) in sorted(new_registers.items()):
            tcl.write(f"  {{{{{name}}} {cell} {{{clock_from}}}}}\n")
        tcl.write("}\nset patch_ends {\n")
        for end in changed:
            name = end[0] if end[0] in new_registers else layout_name(end[0])
            tcl.write(f"  {{{{{name}}} {end[1]} {names[new_ends[end]]}}}\n")
        tcl.write("}\n")

    # Report
    by_cell = Counter(function(new.instances[name][0]) for name in cell_names)
    with open(arguments.report, "w") as report:
        report.write(f"changed end points: {len(changed)}\n")
        groups = Counter(re.sub(r"\[\d+\]", "[*]", end[0] if end[0] != "port" else end[1]) for end in changed)
        for group, count in sorted(groups.items()):
            report.write(f"  {count:5d}  {group}\n")
        renamed = sorted((end[0], layout_name(end[0])) for end in changed
                         if end[0] not in new_registers and layout_name(end[0]) != end[0])
        for name, layout in renamed:
            report.write(f"  {name} is {layout} in the layout\n")
        report.write(f"cells of the new cones: {len(cell_names)}\n")
        for function_name, count in by_cell.most_common():
            report.write(f"  {count:5d}  {function_name}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        for name, (cell, clock_from) in sorted(new_registers.items()):
            report.write(f"  {name}  {cell}, clock and scan chain of {clock_from}\n")
    sys.stdout.write(open(arguments.report).read())


if __name__ == "__main__":
    main()
