#!/usr/bin/env python3
"""Finds a functional ECO's netlist change by comparing two synthesized netlists.

Every timing endpoint (register data pin, clock gate enable, macro input,
output port) of the new netlist is compared with the same endpoint of the old
one by the registers, ports and macro pins that its logic reads. An endpoint
whose set differs, or that is new, is changed, and its logic cone is copied
from the new netlist. The result is a Tcl file for the ECO stage and a plain
report. The equivalence proof of the ECO layout against the changed RTL is
what shows that nothing else changed.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_directions(paths):
    directions = defaultdict(dict)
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
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        current = None
        with open(path) as netlist:
            for line in netlist:
                if current is None:
                    words = line.replace(";", " ").replace(",", " ").split()
                    if words and words[0] in ("input", "output"):
                        ports = self.inputs if words[0] == "input" else self.outputs
                        width = None
                        for word in words[1:]:
                            range_match = re.match(r"\[(\d+):(\d+)\]", word)
                            if range_match:
                                width = (int(range_match.group(1)), int(range_match.group(2)))
                                continue
                            if width:
                                high, low = width
                                for bit in range(min(high, low), max(high, low) + 1):
                                    ports.add(f"{unescape(word)}[{bit}]")
                            else:
                                ports.add(unescape(word))
                        continue
                    match = CELL.match(line)
                    if match and not line.strip().startswith("module"):
                        current = (unescape(match.group(2)), match.group(1), {})
                    continue
                pin = PIN.match(line)
                if pin:
                    net = pin.group(2).strip()
                    if net.startswith("{"):
                        bits = re.findall(r"\\\S+|[^\s,{}]+", net)
                        for index, bit in enumerate(bits):
                            current[2][f"{pin.group(1)}[{len(bits) - 1 - index}]"] = unescape(bit)
                    elif net:
                        current[2][pin.group(1)] = unescape(net)
                    continue
                if line.strip().startswith(");"):
                    name, master, pins = current
                    self.cells[name] = (master, pins)
                    for pin_name, net in pins.items():
                        direction = directions.get(master, {}).get(pin_name)
                        if direction is None:
                            sys.exit(f"find_change: no direction for {master}/{pin_name}")
                        if direction == "OUTPUT":
                            self.driver[net] = (name, pin_name)
                        else:
                            self.loads[net].append((name, pin_name))
                    current = None
        if current is not None:
            sys.exit(f"find_change: {path} ends inside cell {current[0]}")

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_sequential(name):
                continue
            for pin_name, net in pins.items():
                if self.directions[master][pin_name] == "INPUT":
                    found[f"{name}/{pin_name}"] = net
        for port in self.outputs:
            found[f"port:{port}"] = port
        return found

    def leaf_of(self, net):
        """The leaf that drives a net, or None for a logic cell."""
        if net in self.inputs:
            return f"port:{net}"
        if net in ("1'b0", "1'b1") or net.startswith("1'h"):
            return f"const:{net}"
        if net not in self.driver:
            return "undriven"
        name, pin_name = self.driver[net]
        if self.is_sequential(name):
            return f"{name}/{pin_name}"
        return None

    def cone(self, net):
        """Logic cells behind a net and the leaves that they read."""
        cells = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf_of(current)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name, _ = self.driver[current]
            cells.append(name)
            master, pins = self.cells[name]
            for pin_name, input_net in pins.items():
                if self.directions[master][pin_name] != "OUTPUT":
                    stack.append(input_net)
        return cells, leaves


def compare(old, new, scope):
    """Changed endpoints of the new netlist within the scope, and those outside it."""
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    changed = []
    outside = []
    for endpoint, net in sorted(new_endpoints.items()):
        cells, leaves = new.cone(net)
        if endpoint not in old_endpoints:
            changed.append((endpoint, net, cells, leaves, "new"))
            continue
        _, old_leaves = old.cone(old_endpoints[endpoint])
        if leaves == old_leaves:
            continue
        gained = sorted(leaves - old_leaves)
        lost = sorted(old_leaves - leaves)
        why = f"reads {len(gained)} more ({', '.join(gained[:3])}) and {len(lost)} fewer ({', '.join(lost[:3])})"
        if any(endpoint.startswith(prefix + ".") for prefix in scope):
            changed.append((endpoint, net, cells, leaves, why))
        else:
            outside.append((endpoint, why))
    return changed, outside


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance paths whose RTL the change touches; other endpoints are only reported")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    old_registers = {name for name in old.cells if old.is_sequential(name)}
    new_registers = {name for name in new.cells if new.is_sequential(name)}
    removed_registers = sorted(old_registers - new_registers)
    added_registers = sorted(new_registers - old_registers)
    if removed_registers:
        sys.exit(f"find_change: registers removed, which an ECO here cannot do: {removed_registers[:5]}")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("find_change: the ports differ")

    changed, outside = compare(old, new, args.scope)

    # Copied cells and the nets between them
    copied = []
    for _, _, cells, _, _ in changed:
        for name in cells:
            if name not in copied:
                copied.append(name)
    leaves_used = set()
    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Generated by eco/find_change.py from {args.old} and {args.new}\n")
        tcl.write("# added_registers: name master, pins as pin net\n")
        tcl.write("set eco_registers {\n")
        for name in added_registers:
            master, pins = new.cells[name]
            tcl.write(f"    {{{tcl_quote(name)} {master} {{")
            tcl.write(" ".join(f"{pin} {tcl_quote(net)}" for pin, net in sorted(pins.items())))
            tcl.write("}}\n")
        tcl.write("}\n")
        tcl.write("# copied logic cells: name master {pin kind net} ...\n")
        tcl.write("set eco_cells {\n")
        for name in copied:
            master, pins = new.cells[name]
            entries = []
            for pin_name, net in sorted(pins.items()):
                if directions[master][pin_name] == "OUTPUT":
                    entries.append(f"{pin_name} net {tcl_quote(net)}")
                    continue
                leaf = new.leaf_of(net)
                if leaf is None:
                    entries.append(f"{pin_name} net {tcl_quote(net)}")
                else:
                    leaves_used.add(leaf)
                    entries.append(f"{pin_name} leaf {tcl_quote(leaf)}")
            tcl.write(f"    {{{tcl_quote(name)} {master} {{{' '.join(entries)}}}}}\n")
        tcl.write("}\n")
        tcl.write("# changed endpoints: endpoint {kind net}\n")
        tcl.write("set eco_endpoints {\n")
        for endpoint, net, cells, _, _ in changed:
            leaf = new.leaf_of(net)
            kind = "net" if leaf is None else "leaf"
            target = net if leaf is None else leaf
            tcl.write(f"    {{{tcl_quote(endpoint)} {kind} {tcl_quote(target)}}}\n")
        tcl.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"Netlist change from {args.old} to {args.new}\n\n")
        report.write(f"registers: {len(old_registers)} before, {len(new_registers)} after\n")
        report.write(f"added registers ({len(added_registers)}):\n")
        for name in added_registers:
            report.write(f"  {name}\n")
        report.write(f"changed endpoints ({len(changed)}):\n")
        for endpoint, _, cells, leaves, why in changed:
            report.write(f"  {endpoint}: {len(cells)} cells, {len(leaves)} leaves; {why}\n")
        report.write(f"endpoints outside {', '.join(args.scope)} whose leaves differ, left as they are ({len(outside)}):\n")
        for endpoint, why in outside:
            report.write(f"  {endpoint}: {why}\n")
        report.write(f"logic cells copied: {len(copied)}\n")
        report.write(f"leaves read by the copied logic: {len(leaves_used)}\n")
        for leaf in sorted(leaves_used):
            report.write(f"  {leaf}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
