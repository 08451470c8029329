#!/usr/bin/env python3
"""Classes the worst setup path of every endpoint by where it starts and ends.

Reads paths.tsv from flow/path_classes.tcl and writes a table: for each class
the endpoints, those that miss (slack below 0), the worst slack, the total
negative slack and the worst path's start and end. A pin is put in the unit
of its instance's name (u_union, g_lane[1].u_lane as "lane", the macros as
"bank" and "header regfile", the top level's pipeline control as "control",
ports as "port"). Fails on a line that it cannot read.
"""

import argparse
import collections
import re
import sys


def unit(pin):
    if "/" not in pin:
        return "port"
    inst = pin.rsplit("/", 1)[0]
    if re.match(r"u_box_store\.g_bank\[\d\]\.u_bank\.u_macro$", inst):
        return "bank"
    if inst == "u_header_store.u_regfile.u_macro":
        return "header regfile"
    if inst.startswith("g_lane["):
        return "lane"
    match = re.match(r"(u_[a-z_]+)", inst)
    if match:
        return match.group(1)[2:]
    return "control"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths")
    parser.add_argument("--clock", default="clk", help="only paths captured by this clock")
    args = parser.parse_args()

    classes = collections.defaultdict(list)
    header = None
    with open(args.paths) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line
                continue
            if line.startswith("slack_ps"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"path_classes: {args.paths}:{number}: cannot read: {line}")
            slack, start, end, cells, arrival, start_clock, end_clock = fields
            if end_clock != args.clock:
                continue
            classes[(unit(start), unit(end))].append((float(slack), start, end, int(cells)))
    if not classes:
        sys.exit(f"path_classes: no path captured by {args.clock} in {args.paths}")

    print(header)
    print(f"{'from':<16} {'to':<16} {'ends':>6} {'miss':>6} {'worst':>8} {'TNS':>10}  worst path (cells)")
    rows = sorted(classes.items(), key=lambda item: min(path[0] for path in item[1]))
    for (start_unit, end_unit), paths in rows:
        paths.sort()
        misses = [path for path in paths if path[0] < 0]
        slack, start, end, cells = paths[0]
        print(f"{start_unit:<16} {end_unit:<16} {len(paths):>6} {len(misses):>6} {slack:>8.1f} "
              f"{sum(path[0] for path in misses):>10.1f}  {start} -> {end} ({cells})")


if __name__ == "__main__":
    main()
