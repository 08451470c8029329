#!/usr/bin/env python3
"""Spares left near the units where late changes are most likely.

Reads a layout's DEF and, for a metal-only ECO's layout, its change report,
and counts for each unit the free spares of each kind whose centre lies
within 15, 25 and 40 um of the median of the unit's cells. A spare is free
unless the report lists it under registers or logic cells.
"""

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import layout  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+?)(?:_\d+)?$")
UNITS = ["u_regs", "u_arrival", "u_node_writer", "u_ingress"]
RADII = [15.0, 25.0, 40.0]


def read_used(path):
    used = {}
    section = None
    for line in open(path):
        if not line.startswith(" "):
            section = line.strip().rstrip(":")
        elif section in ("registers", "logic cells"):
            words = line.split()
            if len(words) < 4 or words[2] != "for":
                sys.exit("spare_left: cannot read this line of %s: %s" % (path, line.strip()))
            used[words[0]] = " ".join(words[3:])
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--used", help="the ECO's change report")
    args = parser.parse_args()

    lef = layout.Lef(layout.kit_lefs())
    units = 1000.0
    cells = {}
    in_components = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line) if in_components else None
        if match:
            name, master, x, y = match.groups()
            width, height = lef.macros[master]["size"] if master in lef.macros else (0.0, 0.0)
            cells[name.replace("\\", "")] = (master, float(x) / units + width / 2, float(y) / units + height / 2)
    if not cells:
        sys.exit("spare_left: no placed component in %s" % args.def_file)
    used = read_used(args.used) if args.used else {}
    missing = sorted(set(used) - set(cells))
    if missing:
        sys.exit("spare_left: the report lists spares that the layout lacks: %s" % ", ".join(missing))

    spares = {}
    for name, (_, x, y) in cells.items():
        match = SPARE.match(name)
        if match and match.group(2) not in ("tielo", "tiehi"):
            spares[name] = (match.group(2), x, y)
    kinds = sorted({kind for kind, _, _ in spares.values()})
    print("# free spares by kind within %s um of each unit's median cell, %s%s"
          % (", ".join("%g" % radius for radius in RADII), os.path.basename(args.def_file),
             ", %d spares in use (%s)" % (len(used), os.path.basename(args.used)) if args.used else ""))
    print("unit\tmedian_x_um\tmedian_y_um\tradius_um\tclusters\t" + "\t".join(kinds) + "\tused_within")
    for unit in UNITS:
        points = [(x, y) for name, (_, x, y) in cells.items() if name.startswith(unit + ".")]
        if not points:
            sys.exit("spare_left: no cell of %s" % unit)
        mx = statistics.median(x for x, _ in points)
        my = statistics.median(y for _, y in points)
        for radius in RADII:
            free = collections.Counter()
            clusters = set()
            used_near = 0
            for name, (kind, x, y) in spares.items():
                if ((x - mx) ** 2 + (y - my) ** 2) ** 0.5 > radius:
                    continue
                clusters.add(name.split("_")[1])
                if name in used:
                    used_near += 1
                else:
                    free[kind] += 1
            print("%s\t%.1f\t%.1f\t%g\t%d\t%s\t%d" % (unit, mx, my, radius, len(clusters),
                                                      "\t".join(str(free[kind]) for kind in kinds), used_near))
    return 0


if __name__ == "__main__":
    sys.exit(main())
