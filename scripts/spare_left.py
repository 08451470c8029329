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
import spares  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+?)(?:_\d+)?$")
UNITS = ["u_regs", "u_arrival", "u_node_writer", "u_ingress"]
RADII = [15.0, 25.0, 40.0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--used", help="the ECO's change report")
    args = parser.parse_args()

    try:
        lef = layout.Lef(layout.kit_lefs())
        design = spares.Design(args.def_file, nets=False)
        used = spares.read_used(args.used) if args.used else set()
        cells = {}
        for name, (master, at, _) in design.components.items():
            if at is not None:
                x0, y0, x1, y1 = spares.outline(design, lef, name)
                cells[name] = (master, (x0 + x1) / 2, (y0 + y1) / 2)
    except (layout.CheckError, OSError) as error:
        sys.exit("spare_left: %s" % error)
    if not cells:
        sys.exit("spare_left: no placed component in %s" % args.def_file)
    missing = sorted(used - set(cells))
    if missing:
        sys.exit("spare_left: the report lists spares that the layout lacks: %s" % ", ".join(missing))

    spare_cells = {}
    for name, (_, x, y) in cells.items():
        match = SPARE.match(name)
        if match and match.group(2) not in ("tielo", "tiehi"):
            spare_cells[name] = (match.group(2), x, y)
    kinds = sorted({kind for kind, _, _ in spare_cells.values()})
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
            for name, (kind, x, y) in spare_cells.items():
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
