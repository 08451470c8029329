#!/usr/bin/env python3
"""Scan chain wire of a routed layout, read from its DEF.

Each scan flop's SI pin is traced back through buffers, delay cells and
inverters to the flop (or port) that drives it. For each such link the
script gives the Manhattan distance between the two flops' origins, and
for the routed wire: nets that carry the link alone (their loads are SI pins
or cells on the way to one) count in full as chain wire; nets that also
carry functional loads (a flop's QN with its logic and the next SI) are
counted apart, since the share of their wire that the chain takes is not
known.

    chain_wire.py FINAL.def [FINAL.def ...]
"""

import re
import sys

BUFFER = re.compile(r"^(BUF|HB|INV)")
OUTPUT_PINS = {"Y", "QN", "Q"}


class DefError(Exception):
    pass


def read_def(path):
    components = {}
    nets = {}
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise DefError("%s: no UNITS DISTANCE MICRONS" % path)
    units = float(match.group(1))
    comp_block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    net_block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not comp_block or not net_block:
        raise DefError("%s: no COMPONENTS or NETS section" % path)
    for statement in comp_block.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise DefError("%s: unparsed component statement: %s" % (path, statement.strip()[:80]))
        name, master = words[1], words[2]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            raise DefError("%s: component %s is not placed" % (path, name))
        components[name] = (master, int(place.group(1)), int(place.group(2)))
    for statement in net_block.group(1).split(";"):
        body = statement.strip()
        if not body:
            continue
        if not body.startswith("- "):
            raise DefError("%s: unparsed net statement: %s" % (path, body[:80]))
        head, _, routing = body.partition("+ ROUTED")
        name = head.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = (pins, wire_length(routing, path, name) / units if routing else 0.0)
    return components, nets, units


def wire_length(routing, path, net):
    """Sum of the wire segments of a ROUTED statement, in DEF units."""
    total = 0
    for segment in re.split(r"\bNEW\b", routing):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        previous = None
        for x_text, y_text in points:
            try:
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
            except (TypeError, ValueError):
                raise DefError("%s: net %s: unparsed point (%s %s)" % (path, net, x_text, y_text))
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total


def measure(path):
    components, nets, units = read_def(path)
    net_of = {}
    driver_of = {}
    for name, (pins, _) in nets.items():
        for comp, pin in pins:
            net_of[(comp, pin)] = name
            if comp == "PIN" or pin in OUTPUT_PINS:
                if comp != "PIN" or name not in driver_of:
                    driver_of[name] = (comp, pin)
    links = 0
    manhattan = 0.0
    dedicated_nets = set()
    shared_nets = set()
    from_ports = 0
    for comp, (master, x, y) in components.items():
        if not master.startswith("SDFH"):
            continue
        net = net_of.get((comp, "SI"))
        if net is None:
            raise DefError("%s: %s has no SI net" % (path, comp))
        on_way = [net]
        way_cells = set()
        source = driver_of.get(net)
        for _ in range(64):
            if source is None:
                raise DefError("%s: net %s has no driver" % (path, on_way[-1]))
            inst, pin = source
            if inst == "PIN" or not BUFFER.match(components[inst][0]):
                break
            way_cells.add(inst)
            upstream = net_of.get((inst, "A"))
            on_way.append(upstream)
            source = driver_of.get(upstream)
        else:
            raise DefError("%s: %s: no flop or port within 64 cells up its SI" % (path, comp))
        inst, pin = source
        links += 1
        if inst == "PIN":
            from_ports += 1
        else:
            _, sx, sy = components[inst]
            manhattan += (abs(sx - x) + abs(sy - y)) / units
        for name in on_way:
            loads = [(c, p) for c, p in nets[name][0] if (c, p) != driver_of.get(name)]
            scan_only = all(p == "SI" or c in way_cells for c, p in loads)
            (dedicated_nets if scan_only else shared_nets).add(name)
    shared_nets -= dedicated_nets
    dedicated = sum(nets[name][1] for name in dedicated_nets)
    shared = sum(nets[name][1] for name in shared_nets)
    total = sum(length for _, length in nets.values())
    return {
        "links": links, "from_ports": from_ports, "manhattan_um": manhattan,
        "dedicated_nets": len(dedicated_nets), "dedicated_um": dedicated,
        "shared_nets": len(shared_nets), "shared_um": shared, "all_signal_um": total,
    }


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            figures = measure(path)
        except (OSError, DefError) as error:
            print("chain_wire: cannot measure: %s" % error)
            status = 2
            continue
        print("%s: %d links (%d from ports); flop to flop %.0f um (Manhattan, origins); routed wire of "
              "scan-only nets %.0f um over %d nets; nets shared with logic %d (%.0f um, share unknown); "
              "all routed signal wire %.0f um"
              % (path, figures["links"], figures["from_ports"], figures["manhattan_um"], figures["dedicated_um"],
                 figures["dedicated_nets"], figures["shared_nets"], figures["shared_um"],
                 figures["all_signal_um"]))
    return status


if __name__ == "__main__":
    sys.exit(main())
