#!/usr/bin/env python3
"""Power of a sign-off run by kind of cell, threshold flavour and unit."""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import spares

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + \
    ["lef/fakeram7_256x256.lef", "lef/fakeregfile_128x64.lef"]
TOLERANCE_MW = 0.01
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Names that the layout stages give the cells they add. Synthesis names its
# own cells _N_ or after their register ($ inside), and hierarchy puts a dot
# in a name.
HOLD = re.compile(r"^hold\d+$")
PORT = re.compile(r"^(input\d+|output\d+|scan_in_buffer_\d+|scan_out_buffer_\d+|scan_out_gate_\d+)$")
REPAIR = re.compile(r"^(rebuffer|load_slew)\d+$")
REMAP = re.compile(r"^remap\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf_|macro_clock_)")
SYNTHESIS = re.compile(r"^_\d+_$|\$")

KINDS = [
    ("macro", "SRAM macros (table)"),
    ("clock_tree", "clock tree buffers"),
    ("clock_gate", "clock gates (ICG)"),
    ("flop_gated", "flops, gated clock"),
    ("flop_ungated", "flops, ungated clock"),
    ("hold", "hold cells"),
    ("repair", "repair buffers"),
    ("remap", "logic remapped by repair"),
    ("port", "port buffers and scan-out gates"),
    ("spare", "spare cells"),
    ("logic", "other logic"),
    ("physical", "fill, decap and taps"),
]


class BreakdownError(Exception):
    pass


def lef_outputs(paths):
    """Output pins of every cell and macro, from the LEF views, buses by name."""
    for path in paths:
        if not os.path.isfile(path):
            raise BreakdownError("no LEF %s" % path)
    outputs = {}
    for macro, pins in spares.read_pins(paths).items():
        outputs[macro] = {re.sub(r"\[\d+\]$", "", name) for name, pin in pins.items() if pin["direction"] == "OUTPUT"}
    return outputs


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Instances of a flat netlist with their masters and pin nets, the
    driver of each net, and the ports."""

    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise BreakdownError("no netlist %s" % path)
        with open(path) as stream:
            text = stream.read()
        start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
        if not start:
            raise BreakdownError("no module %s in %s" % (top, path))
        tokens = TOKEN.findall(text, start.end())
        self.masters = {}
        self.pins = {}
        self.ports = set()
        self.aliases = {}
        index = tokens.index(";") + 1
        while True:
            if index >= len(tokens):
                raise BreakdownError("module %s of %s has no end" % (top, path))
            word = tokens[index]
            if word == "endmodule":
                break
            end = tokens.index(";", index)
            statement = tokens[index:end]
            index = end + 1
            if word in ("input", "output", "inout"):
                self.ports.update(plain(t) for t in statement[1:] if t not in ",[]:" and not t.isdigit())
            elif word == "assign":
                left, right = self._expression(statement[1:statement.index("=")]), \
                    self._expression(statement[statement.index("=") + 1:])
                self.aliases[left[0]] = right[0]
            elif word not in ("wire", "reg", "supply0", "supply1"):
                self._instance(statement, path)
        if not self.masters:
            raise BreakdownError("no instances in module %s of %s" % (top, path))

    @staticmethod
    def _expression(tokens):
        """Net names of a connection: one net, a bit of a bus or a concatenation."""
        names = []
        current = ""
        for token in tokens:
            if token in "{},":
                if current:
                    names.append(current)
                current = ""
            else:
                current += plain(token)
        if current:
            names.append(current)
        return names

    def _instance(self, statement, path):
        if len(statement) < 3 or statement[2] != "(":
            raise BreakdownError("%s: unparsed statement starting %s" % (path, " ".join(statement[:4])))
        master, name = statement[0], plain(statement[1])
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise BreakdownError("%s: unparsed connection of %s" % (path, name))
            pin = statement[index + 1]
            depth = 0
            stop = index + 2
            while True:
                if statement[stop] == "(":
                    depth += 1
                elif statement[stop] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                stop += 1
            pins[pin] = self._expression(statement[index + 3:stop])
            index = stop + 1
        self.masters[name] = master
        self.pins[name] = pins

    def link(self, outputs):
        """Drivers and loads of every net."""
        self.outputs = outputs
        self.driver = {}
        self.loads = {}
        for name, master in self.masters.items():
            if master not in outputs:
                raise BreakdownError("no LEF view of %s (instance %s)" % (master, name))
            for pin, nets in self.pins[name].items():
                for net in nets:
                    if pin in outputs[master]:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def input_nets(self, name):
        master = self.masters[name]
        return [nets[0] for pin, nets in sorted(self.pins[name].items())
                if pin not in self.outputs[master] and nets]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 8:
            net = self.aliases[net]
            seen += 1
        return net


def clock_network(netlist, clock_ports):
    """Clock nets reached from the clock ports through buffers, inverters and
    clock gates, each marked with whether a gate lies above it."""
    behind_gate = {}
    frontier = [(port, False) for port in clock_ports]
    while frontier:
        net, gated = frontier.pop()
        if net in behind_gate:
            continue
        behind_gate[net] = gated
        for name, pin in netlist.loads.get(net, []):
            master = netlist.masters[name]
            if CLOCK_GATE.match(master) and pin == "CLK":
                frontier += [(nets[0], True) for p, nets in netlist.pins[name].items() if p == "GCLK" and nets]
            elif re.match(r"^(BUF|INV)", master) and pin == "A":
                frontier += [(nets[0], gated) for p, nets in netlist.pins[name].items() if p == "Y" and nets]
    return behind_gate


def flow_added(name):
    return any(pattern.match(name) for pattern in (HOLD, PORT, REPAIR, REMAP, CLOCK_TREE))


def classify(netlist, clock_ports, spare_prefix):
    """Kind of every instance, and for clock buffers whether a gate lies above."""
    clock_nets = clock_network(netlist, clock_ports)
    kinds = {}
    below_gate = set()
    for name, master in netlist.masters.items():
        output_nets = [nets[0] for pin, nets in netlist.pins[name].items()
                       if pin in netlist.outputs[master] and nets]
        if master.startswith("fake"):
            kind = "macro"
        elif PHYSICAL.match(master):
            kind = "physical"
        elif name.startswith(spare_prefix):
            kind = "spare"
        elif CLOCK_GATE.match(master):
            kind = "clock_gate"
        elif BUFFER.match(master) and output_nets and output_nets[0] in clock_nets:
            kind = "clock_tree"
            if clock_nets[output_nets[0]]:
                below_gate.add(name)
        elif SEQUENTIAL.match(master):
            clock = netlist.pins[name].get("CLK")
            if not clock or netlist.resolve(clock[0]) not in clock_nets:
                raise BreakdownError("the clock pin of flop %s is not on a clock net" % name)
            kind = "flop_gated" if clock_nets[netlist.resolve(clock[0])] else "flop_ungated"
        elif HOLD.match(name):
            kind = "hold"
        elif PORT.match(name):
            kind = "port"
        elif REPAIR.match(name):
            kind = "repair"
        elif REMAP.match(name):
            kind = "remap"
        else:
            kind = "logic"
        if kind not in ("macro", "physical", "spare") and "." not in name and not flow_added(name) \
                and not SYNTHESIS.search(name):
            raise BreakdownError("instance %s (%s) has a name of no known origin" % (name, master))
        kinds[name] = kind
    return kinds, below_gate


def top_unit(name):
    """The top-level hierarchy instance of a name, g_lane[0] of g_lane[0].u_lane.x."""
    match = re.match(r"^([^.]+)\.", name)
    return match.group(1) if match else None


def units(netlist, kinds):
    """Unit of every instance. Cells that the layout stages added have flat
    names, so each counts for the unit of the cell that drives its first
    input, followed back through other such cells; a chain that starts at a
    port counts for the top level."""
    found = {}

    def unit_of(name, depth=0):
        if name in found:
            return found[name]
        unit = top_unit(name)
        if unit is None:
            if kinds[name] == "physical":
                unit = "(fill, decap and taps)"
            elif kinds[name] == "spare":
                unit = "(spare cells)"
            elif not flow_added(name):
                unit = "bru (top module)"
            else:
                unit = "(ports and clock root)"
                inputs = netlist.input_nets(name)
                driver = netlist.driver.get(netlist.resolve(inputs[0])) if inputs else None
                if driver and depth < 200:
                    unit = unit_of(driver[0], depth + 1)
        found[name] = unit
        return unit

    for name in netlist.masters:
        unit_of(name)
    return found


def config_macro_mw(path):
    """The fixed power of each macro master from a sign-off configuration and
    the files that it includes."""
    figures = {}
    pending = [path]
    while pending:
        current = pending.pop()
        if not os.path.isfile(current):
            raise BreakdownError("no configuration %s" % current)
        with open(current, "rb") as stream:
            data = tomllib.load(stream)
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
        figures.update(data.get("power", {}).get("macro_mw", {}))
    return figures


def read_table(path):
    if not os.path.isfile(path):
        raise BreakdownError("no instance table %s" % path)
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError("%s: no column %s" % (path, ", ".join(missing)))
        where = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                raise BreakdownError("%s:%d: unparsed line" % (path, number))
            name, cell = fields[where[0]], fields[where[1]]
            try:
                values = [float(fields[i]) * 1e3 for i in where[2:]]
            except ValueError:
                raise BreakdownError("%s:%d: unparsed line" % (path, number))
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise BreakdownError("%s:%d: internal, switching and leakage do not add up" % (path, number))
            if name in rows:
                raise BreakdownError("%s:%d: %s stands twice" % (path, number, name))
            rows[name] = (cell, values)
    if not rows:
        raise BreakdownError("%s holds no instance" % path)
    return rows


def read_report(path):
    if not os.path.isfile(path):
        raise BreakdownError("no report %s" % path)
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError("%s: no figure %s" % (path, ", ".join(missing)))
    return report.get("name", ""), figures


def table(title, rows, total, details=()):
    """A table whose rows add up to the total; details follow the row they
    split, indented, and are not added."""
    lines = ["", title, "  %-44s %8s %9s %7s" % ("", "cells", "mW", "share")]
    for label, count, value in rows:
        lines.append("  %-44s %8s %9.3f %6.1f%%" % (label, "" if count is None else "{:,}".format(count),
                                                      value, 100.0 * value / total))
        for detail_label, detail_count, detail_value in dict(details).get(label, []):
            lines.append("    %-42s %8s %9.3f" % (detail_label, "{:,}".format(detail_count), detail_value))
    lines.append("  %-44s %8s %9.3f" % ("sum", "", sum(row[2] for row in rows)))
    return lines


def check_sum(label, value, expected, problems, sums):
    sums.append(label)
    if abs(value - expected) > TOLERANCE_MW:
        problems.append("%s: %.3f mW against the report's %.3f mW" % (label, value, expected))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="output folder of a sign-off power run")
    parser.add_argument("netlist", help="final netlist of the layout that was signed off")
    parser.add_argument("--config", help="sign-off configuration of the run, for the macros' fixed figures "
                        "(default: signoff/NAME.toml after the report's name)")
    parser.add_argument("--title", default="")
    parser.add_argument("--top", default="bru")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--platform", default=PLATFORM)
    args = parser.parse_args()

    try:
        name, figures = read_report(os.path.join(args.signoff_out, "report.json"))
        config = args.config or os.path.join("signoff", "%s.toml" % name)
        rows = read_table(os.path.join(args.signoff_out, "power", "instances.tsv"))
        fixed = config_macro_mw(config)
        netlist = Netlist(args.netlist, args.top)
        netlist.link(lef_outputs([os.path.join(args.platform, path) for path in KIT_LEFS]))
        for port in args.clocks:
            if port not in netlist.ports:
                raise BreakdownError("the netlist has no clock port %s" % port)
        kinds, below_gate = classify(netlist, args.clocks, args.spare_prefix)
        unit_names = units(netlist, kinds)
    except (BreakdownError, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print("FAIL power_breakdown: %s" % error)
        return 2

    # The table and the netlist must name the same cells
    problems = []
    in_table = set(rows)
    in_netlist = set(netlist.masters)
    for label, names in (("in the table but not the netlist", in_table - in_netlist),
                         ("in the netlist but not the table", in_netlist - in_table)):
        if names:
            problems.append("%d instances %s, such as %s" % (len(names), label, sorted(names)[0]))
    other_master = [name for name in in_table & in_netlist if rows[name][0] != netlist.masters[name]]
    if other_master:
        problems.append("%d instances of another master than the netlist's, such as %s"
                        % (len(other_master), other_master[0]))
    macros = sorted(name for name in in_netlist if kinds[name] == "macro")
    unpriced = sorted({netlist.masters[name] for name in macros} - set(fixed))
    if unpriced:
        problems.append("no fixed power in %s for %s" % (config, ", ".join(unpriced)))
    if problems:
        for text in problems:
            print("  " + text)
        print("FAIL power_breakdown: the table does not fit the netlist")
        return 1
    fixed_mw = sum(fixed[netlist.masters[name]] for name in macros)

    internal = sum(values[0] for _, values in rows.values())
    switching = sum(values[1] for _, values in rows.values())
    leakage = sum(values[2] for _, values in rows.values())
    table_mw = sum(values[3] for _, values in rows.values())
    total = figures["power_mw"]
    sums = []
    out = []
    if args.title:
        out += [args.title]
    out.append("Power of %s, %.3f mW, from the sign-off output %s (%s)"
               % (args.netlist, total, args.signoff_out, config))

    # Totals as the report gives them
    out += table("By component", [
        ("internal", None, figures["internal_power_mw"]),
        ("switching", None, figures["switching_power_mw"]),
        ("leakage", None, figures["leakage_power_mw"]),
        ("macros' fixed figures (configuration)", len(macros), fixed_mw)], total)
    components = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    check_sum("internal, switching and leakage of the table", internal + switching + leakage, components,
              problems, sums)
    check_sum("components and fixed macro figures", internal + switching + leakage + fixed_mw, total, problems, sums)
    groups = [("clock", None, figures["clock_power_mw"]), ("sequential", None, figures["sequential_power_mw"]),
              ("combinational", None, figures["combinational_power_mw"]),
              ("macro (table and fixed figures)", None, figures["macro_power_mw"])]
    out += table("By group", groups, total)
    check_sum("groups", sum(row[2] for row in groups), total, problems, sums)
    macro_table = sum(rows[name][1][3] for name in macros)
    check_sum("macro group", macro_table + fixed_mw, figures["macro_power_mw"], problems, sums)

    # By kind
    by_kind = {kind: [0, 0.0] for kind, _ in KINDS}
    for name, (_, values) in rows.items():
        by_kind[kinds[name]][0] += 1
        by_kind[kinds[name]][1] += values[3]
    kind_rows = [("SRAM macros, table", len(macros), by_kind["macro"][1]),
                 ("SRAM macros, fixed figures", len(macros), fixed_mw)]
    kind_rows += [(label, by_kind[kind][0], by_kind[kind][1]) for kind, label in KINDS[1:]]
    below = [name for name in below_gate if name in rows]
    ungated = {}
    for name, (_, values) in rows.items():
        if kinds[name] == "flop_ungated":
            entry = ungated.setdefault(unit_names[name], [0, 0.0])
            entry[0] += 1
            entry[1] += values[3]
    details = [
        ("SRAM macros, table", [(name, 1, rows[name][1][3]) for name in macros]),
        ("clock tree buffers", [("below a clock gate", len(below), sum(rows[name][1][3] for name in below))]),
        ("flops, ungated clock", [("in %s" % unit, count, value) for unit, (count, value)
                                  in sorted(ungated.items(), key=lambda item: -item[1][0])[:3]]),
    ]
    out += table("By kind", kind_rows, total, details)
    check_sum("kinds", sum(row[2] for row in kind_rows), total, problems, sums)

    # By threshold flavour
    flavours = {"SLVT": [0, 0.0], "LVT": [0, 0.0], "RVT": [0, 0.0]}
    for name, (cell, values) in rows.items():
        if kinds[name] in ("macro", "physical"):
            continue
        match = VT.search(cell)
        if not match:
            problems.append("no threshold flavour in the name of %s (%s)" % (cell, name))
            continue
        flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]
        flavours[flavour][0] += 1
        flavours[flavour][1] += values[3]
    flavour_rows = [("%s standard cells" % label, count, value) for label, (count, value) in flavours.items()]
    flavour_rows.append(("SRAM macros, table and fixed figures", len(macros), by_kind["macro"][1] + fixed_mw))
    flavour_rows.append(("fill, decap and taps", by_kind["physical"][0], by_kind["physical"][1]))
    out += table("By threshold flavour", flavour_rows, total)
    check_sum("flavours", sum(row[2] for row in flavour_rows), total, problems, sums)

    # By unit
    by_unit = {}
    for name, (_, values) in rows.items():
        entry = by_unit.setdefault(unit_names[name], [0, 0.0])
        entry[0] += 1
        entry[1] += values[3]
    unit_rows = [(unit, count, value) for unit, (count, value) in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    unit_rows.append(("SRAM macros, fixed figures", len(macros), fixed_mw))
    out += table("By unit (cells that the layout added count for the unit that drives them)", unit_rows, total)
    check_sum("units", sum(row[2] for row in unit_rows), total, problems, sums)

    print("\n".join(out))
    print()
    for text in problems:
        print("  " + text)
    verdict = "FAIL" if problems else "PASS"
    off = len([text for text in problems if " mW against " in text])
    print("%s power_breakdown: %.3f mW from the instance table and %.3f mW of fixed macro figures, against the "
          "report's %.3f mW; %d of %d sums off by more than %.2f mW, %d other problems"
          % (verdict, table_mw, fixed_mw, total, off, len(sums), TOLERANCE_MW, len(problems) - off))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
