#!/usr/bin/env python3
"""Spare cells of a layout stage held to the spare plan of the flow's settings."""

import argparse
import collections
import math
import os
import re
import sys

import layout

NAME = "spares"
RULES = ("clusters", "connections", "flops", "share", "reach", "placement", "kept")
# A flop-less cluster may lie this much nearer an ungated flop than the stub
# limit at which the placement stage judged it, since cells move after that
FLOP_MOVE_ALLOWANCE = 5.0
FLOP_MASTER = re.compile(r"^(SDFH|DFF)")
CORE_CLOCK = "clk"
SCAN_ENABLE = "scan_en"
SETTING = re.compile(r"^[ \t]*set[ \t]+(spare_\w+|bank_master)[ \t]+", re.M)


# Settings

def read_settings(path):
    """Values of the spare_* and bank_master lines, as text; None where a value is not literal."""
    if not os.path.isfile(path):
        raise layout.CheckError("no settings file %s" % path)
    with open(path) as stream:
        text = stream.read()
    values = {}
    for match in SETTING.finditer(text):
        name = match.group(1)
        start = match.end()
        if text.startswith("{", start):
            depth = 0
            end = start
            while end < len(text):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if depth != 0:
                raise layout.CheckError("%s: unclosed brace in the value of %s" % (path, name))
            value = text[start + 1:end]
            end += 1
        else:
            end = start
            while end < len(text) and not text[end].isspace() and text[end] != ";":
                end += 1
            value = text[start:end]
        line_end = text.find("\n", end)
        rest = text[end:line_end if line_end >= 0 else len(text)]
        literal = not re.search(r"[$\[\]\"\\]", value) and re.fullmatch(r"\s*(;\s*#.*)?", rest)
        values[name] = value if literal else None
    return values


class Plan:
    """The spare plan, every value checked for form."""

    def __init__(self, path):
        values = read_settings(path)

        def words(name, group=1):
            if name not in values:
                raise layout.CheckError("%s: no value of %s" % (path, name))
            if values[name] is None:
                raise layout.CheckError("%s: the value of %s is not a literal" % (path, name))
            found = values[name].split()
            if any("{" in word or "}" in word for word in found) or len(found) % group:
                raise layout.CheckError("%s: %s is not a flat list of %d-tuples" % (path, name, group))
            return [found[i:i + group] for i in range(0, len(found), group)]

        def number(name):
            found = words(name)
            try:
                value = float(found[0][0]) if len(found) == 1 else None
            except ValueError:
                value = None
            if value is None or value < 0:
                raise layout.CheckError("%s: %s is not a number: %s" % (path, name, values[name]))
            return value

        def count(text, name):
            if not re.fullmatch(r"\d+", text):
                raise layout.CheckError("%s: count %s in %s is not a whole number" % (path, text, name))
            return int(text)

        prefix = words("spare_prefix")
        if len(prefix) != 1:
            raise layout.CheckError("%s: spare_prefix is not one word" % path)
        self.prefix = prefix[0][0]
        self.kinds = [(kind, master, count(number_text, "spare_kinds"))
                      for kind, master, number_text in words("spare_kinds", 3)]
        self.ties = [tuple(pair) for pair in words("spare_ties", 2)]
        grid = [count(value, "spare_grid") for value, in words("spare_grid")]
        if len(grid) != 2:
            raise layout.CheckError("%s: spare_grid is not columns and rows" % path)
        self.grid = grid
        self.dense = [(unit, count(number_text, "spare_dense_units"), clock, mix)
                      for unit, number_text, clock, mix in words("spare_dense_units", 4)]
        self.rich = {kind: count(number_text, "spare_rich_kinds")
                     for kind, number_text in words("spare_rich_kinds", 2)}
        known = {kind for kind, _, _ in self.kinds}
        if set(self.rich) - known:
            raise layout.CheckError("%s: spare_rich_kinds names kinds that spare_kinds lacks: %s"
                                    % (path, ", ".join(sorted(set(self.rich) - known))))
        for unit, _, _, mix in self.dense:
            if mix not in ("plain", "rich"):
                raise layout.CheckError("%s: %s's mix is %s, not plain or rich" % (path, unit, mix))
        self.reach = number("spare_reach")
        self.channel_reach = number("spare_channel_reach")
        self.share_limit = number("spare_share_limit")
        self.stub_limit = number("spare_stub_limit")
        bank = words("bank_master")
        if len(bank) != 1:
            raise layout.CheckError("%s: bank_master is not one word" % path)
        self.bank_master = bank[0][0]
        if not self.kinds:
            raise layout.CheckError("%s: spare_kinds is empty" % path)
        if "lo" not in dict(self.ties):
            raise layout.CheckError("%s: spare_ties has no lo tie" % path)
        self.clusters = grid[0] * grid[1] + sum(number for _, number, _, _ in self.dense)

    def unit_of(self, index):
        """Unit entry of a cluster, or None for the grid's, which come first."""
        index -= self.grid[0] * self.grid[1]
        for entry in self.dense:
            if 0 <= index < entry[1]:
                return entry
            index -= entry[1]
        return None

    def clock_of(self, tag):
        """Clock of a cluster's spare flop: the core clock on the grid, the
        unit's own clock for the units' clusters, which follow the grid."""
        entry = self.unit_of(int(tag[len(self.prefix) + 1:]))
        return entry[2] if entry else CORE_CLOCK

    def members(self, index):
        """Expected instance name, kind and master of each cell of a cluster."""
        tag = "%sc%02d" % (self.prefix, index)
        entry = self.unit_of(index)
        rich = entry is not None and entry[3] == "rich"
        cells = []
        for kind, master, number in self.kinds:
            if rich:
                number = self.rich.get(kind, number)
            cells.extend(("%s_%s_%d" % (tag, kind, i), kind, master) for i in range(number))
        cells.extend(("%s_tie%s" % (tag, kind), kind, master) for kind, master in self.ties)
        return tag, cells


# Kit views

def read_pins(paths):
    """Direction and use of every pin of every macro."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pins[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return pins


def signal_pins(pins, master, direction):
    return [name for name, pin in pins.get(master, {}).items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


# Layout

class Design:
    """Components and, if asked, each net's connections, read in one pass."""

    def __init__(self, path, nets=True):
        if not os.path.isfile(path):
            raise layout.CheckError("no DEF %s" % path)
        self.path = path
        self.dbu = None
        self.components = {}
        self.nets = {}
        seen = set()
        section = None
        pending = []
        net = None
        routing = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                if section is None:
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    if words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES",
                                      "NONDEFAULTRULES", "GROUPS", "REGIONS", "FILLS", "PROPERTYDEFINITIONS",
                                      "COMPONENTMASKSHIFT", "STYLES", "SCANCHAINS"):
                        section = words[0]
                        seen.add(section)
                    continue
                stripped = line.strip()
                if stripped == "END " + section:
                    if pending or net is not None:
                        raise layout.CheckError("%s:%d: %s ends inside a statement" % (path, number, section))
                    section = None
                elif section == "COMPONENTS":
                    pending.extend(stripped.split())
                    if pending and pending[-1] == ";":
                        self._component(pending, number)
                        pending = []
                elif section == "NETS" and nets:
                    if routing:
                        if stripped.endswith(";"):
                            routing = False
                            net = None
                        continue
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] == "-":
                        if net is not None or len(words) < 2:
                            raise layout.CheckError("%s:%d: unparsed net line" % (path, number))
                        net = words[1]
                        self.nets[net] = []
                        words = words[2:]
                    elif net is None:
                        raise layout.CheckError("%s:%d: unparsed net line" % (path, number))
                    connections = self.nets[net]
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            connections.append((words[index + 1], words[index + 2]))
                            index += 4
                        elif word == ";":
                            net = None
                            break
                        elif word == "+":
                            if words[-1] == ";":
                                net = None
                            else:
                                routing = True
                            break
                        else:
                            raise layout.CheckError("%s:%d: unparsed net line: %s" % (path, number, stripped[:80]))
        if section is not None:
            raise layout.CheckError("%s: section %s is not closed" % (path, section))
        if self.dbu is None:
            raise layout.CheckError("%s: no UNITS" % path)
        for needed in ("COMPONENTS", "NETS") if nets else ("COMPONENTS",):
            if needed not in seen:
                raise layout.CheckError("%s: no %s section" % (path, needed))
        self.pin_net = {}
        for name, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = name

    def _component(self, words, number):
        if len(words) < 4 or words[0] != "-":
            raise layout.CheckError("%s: unparsed component ending at line %d" % (self.path, number))
        at = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    at = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    raise layout.CheckError("%s: unparsed placement of %s (line %d)" % (self.path, words[1], number))
        self.components[words[1]] = (words[2], at, orient)

    def um(self, value):
        return value / float(self.dbu)


def outline(design, lef, name):
    """Box of a placed component in um, turned by its orientation."""
    master, at, orient = design.components[name]
    if lef.macros.get(master, {}).get("size") is None:
        raise layout.CheckError("no LEF size for %s" % master)
    width, height = lef.macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = design.um(at[0]), design.um(at[1])
    return (x, y, x + width, y + height)


def direction(design, pins, connection):
    inst, pin = connection
    if inst == "PIN":
        return "PORT"
    return pins.get(design.components.get(inst, ("",))[0], {}).get(pin, {}).get("direction")


def trace(design, pins, net, through_gates):
    """Follow a net back through buffers and inverters (and clock gates' CLK
    pins if asked) to the port that starts it; (port, None) or (None, reason)."""
    if net is None:
        return None, "the pin is open"
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        connections = design.nets.get(net, [])
        drivers = [item for item in connections if direction(design, pins, item) == "OUTPUT"]
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if not drivers:
            if len(ports) == 1:
                return ports[0], None
            return None, "net %s has no driver" % net
        if len(drivers) > 1:
            return None, "net %s has %d drivers" % (net, len(drivers))
        inst = drivers[0][0]
        master = design.components[inst][0]
        inputs = signal_pins(pins, master, "INPUT")
        if through_gates and master.startswith("ICG") and "CLK" in inputs:
            inputs = ["CLK"]
        if len(inputs) != 1:
            return None, "net %s comes from %s (%s)" % (net, inst, master)
        net = design.pin_net.get((inst, inputs[0]))
    return None, "the trace meets an open pin or a loop"


# Nearest spare of a kind

class Nearest:
    """Nearest point of a set. Each bucket of the plane keeps the points that
    can be the nearest for some place inside it, so a query looks at few."""

    def __init__(self, points, size=8.0):
        self.points = points
        self.size = size
        self.buckets = {}

    def _candidates(self, key):
        x0, y0 = key[0] * self.size, key[1] * self.size
        x1, y1 = x0 + self.size, y0 + self.size
        bound = min(max((px - x0) ** 2, (px - x1) ** 2) + max((py - y0) ** 2, (py - y1) ** 2)
                    for px, py in self.points)
        found = [(px, py) for px, py in self.points
                 if max(x0 - px, 0.0, px - x1) ** 2 + max(y0 - py, 0.0, py - y1) ** 2 <= bound]
        self.buckets[key] = found
        return found

    def distance(self, x, y):
        key = (int(x // self.size), int(y // self.size))
        candidates = self.buckets.get(key) or self._candidates(key)
        return math.sqrt(min((px - x) ** 2 + (py - y) ** 2 for px, py in candidates))


def read_used(path):
    """The spares that a metal-only ECO's change report lists under registers and logic cells."""
    used = set()
    section = None
    with open(path) as stream:
        for line in stream:
            if not line.startswith(" "):
                section = line.strip().rstrip(":")
                continue
            if section in ("registers", "logic cells"):
                words = line.split()
                if len(words) < 4 or words[2] != "for":
                    raise layout.CheckError("cannot read this line of %s: %s" % (path, line.strip()))
                used.add(words[0])
    if not used:
        raise layout.CheckError("%s lists no spare under registers or logic cells" % path)
    return used


def check_used(design, pins, plan, name, master, tag, inputs, outputs, scan_flop, loads):
    """A spare that the ECO wired in: no input open, and its output drives a load. An input may stay on
    either of its cluster's ties, as an AND4 used as an AND2 keeps two on the high one."""
    misses = []
    ties = {"%s_%s" % (tag, kind) for kind, _ in plan.ties}
    data_inputs = [pin for pin in inputs if not (scan_flop and pin in ("CLK", "SE", "SI"))]
    tied_inputs = 0
    for pin in inputs:
        net = design.pin_net.get((name, pin))
        if net is None:
            misses.append("%s/%s is open, though the ECO uses it" % (name, pin))
        elif net in ties:
            loads[net].add((name, pin))
            tied_inputs += pin in data_inputs
    if data_inputs and tied_inputs == len(data_inputs):
        misses.append("%s is listed as used by the ECO, but every data input is still on a tie" % name)
    for pin in outputs:
        net = design.pin_net.get((name, pin))
        if net is None or not any(direction(design, pins, item) in ("INPUT", "PORT")
                                  for item in design.nets[net]):
            misses.append("%s/%s drives no load, though the ECO uses it" % (name, pin))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="layout stage to check")
    parser.add_argument("--placed", help="placement stage of the same build (default: place.def beside def_file)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--unrouted", action="store_true",
                        help="the layout is not routed yet: the share is printed but not judged, since repair and "
                             "hold cells still add placed cells before routing")
    parser.add_argument("--stitched", action="store_true",
                        help="the scan chains are stitched (scan stage and later): spare flops must be in them")
    parser.add_argument("--used",
                        help="a metal-only ECO's change report: the spares that it lists under registers and logic "
                             "cells are wired into the change, and every other spare must still be tied")
    args = parser.parse_args()
    placed_path = args.placed or os.path.join(os.path.dirname(args.def_file), "place.def")

    try:
        plan = Plan(args.settings)
        lef_paths = layout.kit_lefs()
        lef = layout.Lef(lef_paths)
        pins = read_pins(lef_paths)
        design = Design(args.def_file)
        if os.path.isfile(placed_path) and os.path.samefile(placed_path, args.def_file):
            placed = design
        else:
            placed = Design(placed_path, nets=False)
        for kind, master in [(kind, master) for kind, master, _ in plan.kinds] + plan.ties:
            if master not in lef.macros or master not in pins:
                raise layout.CheckError("%s of %s is not in the kit's LEFs" % (master, kind))
        unknown = sorted({master for master, _, _ in design.components.values() if master not in lef.macros})
        if unknown:
            raise layout.CheckError("masters with no LEF: %s" % ", ".join(unknown[:10]))
        used = read_used(args.used) if args.used else set()
    except (layout.CheckError, OSError) as error:
        layout.fail_to_run(NAME, error)

    # Kinds of component
    spares = {name: entry for name, entry in design.components.items() if name.startswith(plan.prefix)}
    macros = [name for name, (master, _, _) in design.components.items() if lef.is_block(master)]
    cells = [name for name, (master, _, _) in design.components.items()
             if not lef.is_block(master) and not layout.PHYSICAL.match(master)]
    banks = [name for name in macros if design.components[name][0] == plan.bank_master]
    if not banks:
        layout.fail_to_run(NAME, "no %s in %s" % (plan.bank_master, args.def_file))
    if any(design.components[name][1] is None for name in macros):
        layout.fail_to_run(NAME, "a macro is not placed in %s" % args.def_file)
    boxes = {name: outline(design, lef, name) for name in macros}
    band_top = min(boxes[name][1] for name in banks)

    # Chains, stitched once any other scan flop has its SI on a net
    scan_masters = {master for master, master_pins in pins.items() if "SI" in master_pins and "CLK" in master_pins}
    scan_flops = [name for name in cells if design.components[name][0] in scan_masters and name not in spares]
    chained = sum(1 for name in scan_flops if (name, "SI") in design.pin_net)
    if args.stitched and chained == 0:
        layout.fail_to_run(NAME, "--stitched, but none of the %d scan flops outside the spares is in a chain"
                           % len(scan_flops))
    if not args.stitched and chained:
        layout.fail_to_run(NAME, "%d of %d scan flops are in chains: give --stitched for a stage from scan on"
                           % (chained, len(scan_flops)))
    print("%s: %d components, %d nets, %s; placed stage %s"
          % (args.def_file, len(design.components), len(design.nets),
             "chains stitched (%d of %d scan flops)" % (chained, len(scan_flops)) if chained else "no chains yet",
             "the same DEF" if placed is design else placed.path))

    verdicts = {}

    def report(rule, misses, figure):
        for text in misses[:20]:
            print("  " + text)
        if len(misses) > 20:
            print("  ... %d misses in all" % len(misses))
        verdicts[rule] = not misses
        print("%s %s: %s: %s" % ("PASS" if not misses else "FAIL", NAME, rule, figure))

    # Clusters and their cells
    expected = {}
    cluster_of = {}
    for index in range(plan.clusters):
        tag, members = plan.members(index)
        for name, kind, master in members:
            expected[name] = (kind, master)
            cluster_of[name] = tag
    misses = []
    flopless = set()
    for name, (kind, master) in expected.items():
        if name not in spares and kind == "flop":
            # A cluster that no ungated leaf can clock on a short stub has no
            # flop: the flops rule below holds it to that
            flopless.add(cluster_of[name])
        elif name not in spares:
            misses.append("%s (%s) is missing" % (name, master))
        elif spares[name][0] != master:
            misses.append("%s is %s, not %s" % (name, spares[name][0], master))
    for name in spares:
        if name not in expected:
            misses.append("%s (%s) is not in the plan" % (name, spares[name][0]))
    by_kind = collections.Counter(expected[name][0] for name in spares if name in expected)
    clusters_found = {cluster_of[name] for name in spares if name in expected}
    sizes = sorted({len(plan.members(index)[1]) for index in range(plan.clusters)})
    report("clusters", misses,
           "%d of %d clusters (grid %d x %d, %s) of %s cells, %d spare cells: %s"
           % (len(clusters_found), plan.clusters, plan.grid[0], plan.grid[1],
              "%d at %s" % (sum(entry[1] for entry in plan.dense), ", ".join(entry[0] for entry in plan.dense))
              if plan.dense else "no dense units", " or ".join(str(size) for size in sizes), len(spares),
              ", ".join("%s %d" % (kind, by_kind[kind])
                        for kind in [kind for kind, _, _ in plan.kinds] + [kind for kind, _ in plan.ties])))

    # Connections
    misses = []
    tie_kinds = dict(plan.ties)
    loads = collections.defaultdict(set)
    inputs_total = tied = flops_total = flops_good = 0
    used_found = set()
    for name in sorted(used - set(expected)):
        misses.append("%s is listed as used by the ECO but is not a spare of the plan" % name)
    for name, (kind, _) in expected.items():
        if name not in spares:
            continue
        master = spares[name][0]
        tag = cluster_of[name]
        lo_net = tag + "_lo"
        outputs = signal_pins(pins, master, "OUTPUT")
        inputs = signal_pins(pins, master, "INPUT")
        if kind in tie_kinds:
            for pin in outputs:
                net = design.pin_net.get((name, pin))
                if net != "%s_%s" % (tag, kind):
                    misses.append("%s/%s is %s, not on %s_%s"
                                  % (name, pin, "on net " + net if net else "open", tag, kind))
            continue
        scan_flop = master in scan_masters
        flops_total += scan_flop
        before = len(misses)
        if name in used:
            used_found.add(name)
            misses.extend(check_used(design, pins, plan, name, master, tag, inputs, outputs, scan_flop, loads))
            flops_good += scan_flop and len(misses) == before
            continue
        for pin in inputs:
            net = design.pin_net.get((name, pin))
            if scan_flop and pin == "CLK":
                clock = plan.clock_of(tag)
                port, reason = trace(design, pins, net, True)
                if port != clock:
                    misses.append("%s/CLK is not on the %s tree: %s"
                                  % (name, clock, reason or "it starts at port " + port))
            elif scan_flop and pin == "SE":
                port, reason = trace(design, pins, net, False)
                if port != SCAN_ENABLE:
                    misses.append("%s/SE is not on %s: %s"
                                  % (name, SCAN_ENABLE, reason or "it starts at port " + port))
            elif scan_flop and pin == "SI":
                if args.stitched and net is None:
                    misses.append("%s/SI is open in a stitched layout" % name)
                elif args.stitched and not any(direction(design, pins, item) in ("OUTPUT", "PORT")
                                               for item in design.nets[net]):
                    misses.append("%s/SI is on %s, which nothing drives" % (name, net))
                elif not args.stitched and net is not None:
                    misses.append("%s/SI is on %s before the chains are stitched" % (name, net))
            else:
                inputs_total += 1
                if net == lo_net:
                    loads[lo_net].add((name, pin))
                    tied += 1
                else:
                    misses.append("%s/%s is %s, not tied to %s"
                                  % (name, pin, "on net " + net if net else "open", lo_net))
        for pin in outputs:
            net = design.pin_net.get((name, pin))
            if scan_flop and args.stitched:
                if net is None or not any(direction(design, pins, item) in ("INPUT", "PORT")
                                          for item in design.nets[net]):
                    misses.append("%s/%s drives no chain link" % (name, pin))
            elif net is not None:
                misses.append("%s/%s drives net %s" % (name, pin, net))
        flops_good += scan_flop and len(misses) == before
    tie_nets = collections.Counter()
    for tag in sorted(clusters_found):
        for kind, master in plan.ties:
            net = "%s_%s" % (tag, kind)
            if net not in design.nets:
                misses.append("no net %s" % net)
                continue
            outputs = {(tag + "_tie" + kind, pin) for pin in signal_pins(pins, master, "OUTPUT")}
            allowed = outputs | loads[net]
            strays = [item for item in design.nets[net] if item not in allowed]
            for inst, pin in strays:
                misses.append("net %s also reaches %s/%s" % (net, inst, pin))
            tie_nets[kind] += not strays
    figure = ("%d of %d spare inputs on their cluster's lo net, %s, %d of %d flops on %s and %s with SI and output %s"
              % (tied, inputs_total,
                 ", ".join("%d of %d %s nets %s" % (tie_nets[kind], len(clusters_found), kind,
                                                    "with spare loads alone" if kind == "lo" or used
                                                    else "with no load")
                           for kind, _ in plan.ties),
                 flops_good, flops_total, CORE_CLOCK, SCAN_ENABLE,
                 "in the chains" if args.stitched else "open (no chains yet)"))
    if args.used:
        figure += "; %d spares wired into the ECO (%s)" % (len(used_found), os.path.basename(args.used))
    report("connections", misses, figure)

    # Flops only where an ungated leaf can clock them
    misses = []
    port_of_net = {}

    def clock_port(net):
        if net not in port_of_net:
            port_of_net[net] = trace(design, pins, net, False)[0]
        return port_of_net[net]

    ungated = collections.defaultdict(list)
    for name in cells:
        master, at, _ = design.components[name]
        if name in spares or at is None or not FLOP_MASTER.match(master):
            continue
        port = clock_port(design.pin_net.get((name, "CLK")))
        if port is not None:
            box = outline(design, lef, name)
            ungated[port].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    members_of = collections.defaultdict(list)
    for name in spares:
        if name in cluster_of and spares[name][1] is not None:
            members_of[cluster_of[name]].append(name)
    bound = plan.stub_limit - FLOP_MOVE_ALLOWANCE
    nearest_flopless = None
    for tag in sorted(clusters_found):
        if tag not in flopless:
            continue
        if not members_of[tag]:
            misses.append("%s has no placed cell" % tag)
            continue
        boxes_of = [outline(design, lef, name) for name in members_of[tag]]
        cx = (min(box[0] for box in boxes_of) + max(box[2] for box in boxes_of)) / 2
        cy = (min(box[1] for box in boxes_of) + max(box[3] for box in boxes_of)) / 2
        clock = plan.clock_of(tag)
        gap = min((abs(x - cx) + abs(y - cy) for x, y in ungated[clock]), default=float("inf"))
        nearest_flopless = gap if nearest_flopless is None else min(nearest_flopless, gap)
        if gap <= bound:
            misses.append("%s has no flop, but an ungated %s flop lies %.1f um from it (a flop-less cluster "
                          "lies more than %.1f um from every one)" % (tag, clock, gap, bound))
    report("flops", misses,
           "%d of %d clusters hold their flop, %d without (each more than %.1f um from every ungated flop of its "
           "clock: the stub limit %.1f less %.1f um for later moves; nearest %s); ungated flops: %s"
           % (len(clusters_found) - len(flopless & clusters_found), len(clusters_found),
              len(flopless & clusters_found), bound, plan.stub_limit, FLOP_MOVE_ALLOWANCE,
              "none" if nearest_flopless is None else "%.1f um" % nearest_flopless,
              ", ".join("%d on %s" % (len(points), port) for port, points in sorted(ungated.items()))))

    # Share of the placed standard cells
    placed_cells = [name for name in cells if design.components[name][1] is not None]
    placed_spares = [name for name in placed_cells if name in spares]
    share = 100.0 * len(placed_spares) / max(1, len(placed_cells))
    unplaced = len(cells) - len(placed_cells)
    misses = []
    if share > plan.share_limit:
        misses.append("spares are %.2f%% of the placed standard cells" % share)
    if not placed_cells:
        misses.append("no placed standard cell")
    if args.unrouted:
        verdicts["share"] = True
        print("NOTE %s: share: not judged before routing: %d of %d placed standard cells = %.2f%% (limit %.1f%% "
              "of the routed block's)" % (NAME, len(placed_spares), len(placed_cells), share, plan.share_limit))
    else:
        report("share", misses,
           "%d of %d placed standard cells = %.2f%% (limit %.1f%%), spares counted among them and taps, fill, "
           "decaps and macros left out%s" % (len(placed_spares), len(placed_cells), share, plan.share_limit,
                                             ", %d cells unplaced" % unplaced if unplaced else ""))

    # Reach of every kind
    misses = []
    nearest = {}
    for kind, _, _ in plan.kinds:
        points = []
        for name in placed_spares:
            if name in expected and expected[name][0] == kind:
                box = outline(design, lef, name)
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if points:
            nearest[kind] = Nearest(points)
        else:
            misses.append("no placed spare of kind %s" % kind)
    regions = (("south band", plan.reach), ("channels", plan.channel_reach))
    worst = {}
    beyond = collections.Counter()
    region_cells = collections.Counter()
    for name in cells:
        if name in spares:
            continue
        if design.components[name][1] is None:
            misses.append("%s is not placed, its reach is unknown" % name)
            continue
        box = outline(design, lef, name)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        region, limit = regions[0] if y < band_top else regions[1]
        region_cells[region] += 1
        for kind, finder in nearest.items():
            distance = finder.distance(x, y)
            if distance > limit:
                beyond[kind, region] += 1
            if distance > worst.get((kind, region), (-1.0,))[0]:
                worst[kind, region] = (distance, name, x, y)
    print("%-8s %-42s %s" % ("kind", "worst in the south band (limit %.1f um)" % plan.reach,
                              "worst in the channels (limit %.1f um)" % plan.channel_reach))
    for kind in nearest:
        print("%-8s %-42s %s" % (kind, *["%6.1f um  %s" % worst[kind, region][:2] if (kind, region) in worst
                                         else "no cells" for region, _ in regions]))
    for (kind, region), number in sorted(beyond.items()):
        if kind == "flop":
            # Flops stand only where an ungated leaf can clock them (the
            # flops rule), so their reach is shown but not bound
            print("NOTE %s: reach: flop: %d %s cells beyond %.1f um of one, worst %.1f um at %s (%.2f, %.2f), "
                  "not bound" % (NAME, number, region, dict(regions)[region], *worst[kind, region]))
            continue
        misses.append("%s: %d %s cells beyond %.1f um of one, worst %.1f um at %s (%.2f, %.2f)"
                      % (kind, number, region, dict(regions)[region], *worst[kind, region]))
    figure = []
    for region, limit in regions:
        found = [(worst[kind, region], kind) for kind in nearest if (kind, region) in worst and kind != "flop"]
        if found:
            (distance, name, _, _), kind = max(found)
            figure.append("%.1f um in the %s (%s at %s, limit %.1f um, %d cells)"
                          % (distance, region, kind, name, limit, region_cells[region]))
        else:
            figure.append("none in the %s (%d cells)" % (region, region_cells[region]))
    report("reach", misses, "worst " + " and ".join(figure) if nearest else "no placed spare to reach")

    # Placement clear of the macros and below the banks
    misses = []
    top = 0.0
    clearance = float("inf")
    for name, (master, at, _) in spares.items():
        if at is None:
            misses.append("%s is not placed" % name)
            continue
        x0, y0, x1, y1 = outline(design, lef, name)
        top = max(top, y1)
        if y1 > band_top + 1e-6:
            misses.append("%s reaches y = %.3f um, above the banks' lower edge" % (name, y1))
        for macro in macros:
            mx0, my0, mx1, my1 = boxes[macro]
            gap_x = max(mx0 - x1, x0 - mx1, 0.0)
            gap_y = max(my0 - y1, y0 - my1, 0.0)
            if mx0 < x1 and x0 < mx1 and my0 < y1 and y0 < my1:
                misses.append("%s overlaps %s" % (name, macro))
            clearance = min(clearance, math.hypot(gap_x, gap_y))
    if spares:
        figure = ("%d spares, highest top at y = %.2f um, banks' lower edge at %.2f um, "
                  "nearest of %d macros %.2f um away" % (len(spares), top, band_top, len(macros), clearance))
    else:
        figure = "no spares (banks' lower edge at %.2f um)" % band_top
    report("placement", misses, figure)

    # Kept since placement
    misses = []
    placed_spares_then = {name: entry for name, entry in placed.components.items() if name.startswith(plan.prefix)}
    for name, (master, at, orient) in placed_spares_then.items():
        if name not in spares:
            misses.append("%s (%s) was removed" % (name, master))
            continue
        now_master, now_at, now_orient = spares[name]
        if now_master != master:
            misses.append("%s was resized from %s to %s" % (name, master, now_master))
        if now_at != at or now_orient != orient:
            misses.append("%s moved from %s %s to %s %s" % (name, at, orient, now_at, now_orient))
    for name in spares:
        if name not in placed_spares_then:
            misses.append("%s is not in the placed stage" % name)
    figure = "%d spares of the placed stage, %d here" % (len(placed_spares_then), len(spares))
    if placed is design:
        figure += " (the placed stage is the checked DEF)"
    elif not misses:
        figure += ", same masters and places"
    report("kept", misses, figure)

    failed = [rule for rule in RULES if not verdicts[rule]]
    if failed:
        print("FAIL %s: %d of %d rules fail (%s)" % (NAME, len(failed), len(RULES), ", ".join(failed)))
        return 1
    if args.unrouted:
        print("PASS %s: all %d rules hold on %s, the share not judged" % (NAME, len(RULES) - 1,
                                                                       os.path.basename(args.def_file)))
        return 0
    print("PASS %s: all %d rules hold on %s" % (NAME, len(RULES), os.path.basename(args.def_file)))
    return 0


if __name__ == "__main__":
    # A crash is reported as a check that cannot run, never as a verdict
    try:
        sys.exit(main())
    except Exception as error:
        layout.fail_to_run(NAME, "%s: %s" % (type(error).__name__, error))
