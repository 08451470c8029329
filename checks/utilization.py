#!/usr/bin/env python3
"""Utilization of the core: the placed block and the starting figure from synthesis."""

import argparse
import sys

import layout

NAME = "utilization"
TARGET = 56.0
# The outline is rounded to 8.64 um steps, which moves the starting figure by
# up to about 1.4 points, and later syntheses move it a little more.
BAND = 2.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("synth_netlist")
    args = parser.parse_args()

    try:
        lef = layout.Lef(layout.kit_lefs())
        design = layout.Def(args.def_file)
        synthesized = layout.verilog_instances(args.synth_netlist)
    except (layout.CheckError, OSError) as error:
        layout.fail_to_run(NAME, error)

    # The core is the rows' extent
    if not design.rows:
        layout.fail_to_run(NAME, "no rows in %s" % args.def_file)
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for row in design.rows:
        x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        if row[2] not in lef.sites:
            layout.fail_to_run(NAME, "no LEF site %s" % row[2])
        height = round(lef.sites[row[2]][1] * design.dbu)
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high, y_high = max(x_high, x + count * step), max(y_high, y + height)
    core = design.um(x_high - x_low) * design.um(y_high - y_low)

    # Placed cells, taps and macros; fill and decaps are left out
    cells = taps = macros = 0.0
    unplaced = 0
    try:
        for component in design.components:
            master = component["master"]
            if layout.FILL.match(master):
                continue
            if component["at"] is None:
                unplaced += 1
            area = lef.area(master)
            if lef.is_block(master):
                macros += area
            elif master.startswith("TAPCELL"):
                taps += area
            else:
                cells += area
        synth_cells = synth_macros = 0.0
        for master, _ in synthesized:
            if lef.is_block(master):
                synth_macros += lef.area(master)
            elif master in lef.macros:
                synth_cells += lef.area(master)
            else:
                raise layout.CheckError("netlist cell %s has no LEF" % master)
    except layout.CheckError as error:
        layout.fail_to_run(NAME, error)

    placed = 100.0 * (cells + taps + macros) / core
    start = 100.0 * (synth_cells + synth_macros) / core
    print("core %.2f x %.2f um = %.0f um2" % (design.um(x_high - x_low), design.um(y_high - y_low), core))
    print("placed: cells %.0f + taps %.0f + macros %.0f um2 = %.1f%% of the core (fill and decaps left out)"
          % (cells, taps, macros, placed))
    print("starting: synthesized cells %.0f + macros %.0f um2 = %.1f%% of the core" % (synth_cells, synth_macros, start))

    problems = []
    if unplaced:
        problems.append("%d cells unplaced" % unplaced)
    if synth_macros == 0 or macros == 0:
        problems.append("no macros found")
    if abs(start - TARGET) > BAND:
        problems.append("starting utilization %.1f%% is outside %.0f +- %.1f%%" % (start, TARGET, BAND))
    if placed > 100.0:
        problems.append("placed utilization above 100%")
    verdict = "FAIL" if problems else "PASS"
    print("%s %s: placed %.1f%%, starting %.1f%% (target %.0f +- %.1f%%)%s"
          % (verdict, NAME, placed, start, TARGET, BAND, "; " + "; ".join(problems) if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
