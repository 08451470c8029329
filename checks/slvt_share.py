#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF."""

import argparse
import collections
import re
import sys

import layout

NAME = "slvt_share"
LIMIT = 32.0
VT = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        design = layout.Def(args.def_file)
    except (layout.CheckError, OSError) as error:
        layout.fail_to_run(NAME, error)

    # Taps, fill and decaps carry no logic and are left out of both counts
    counts = collections.Counter()
    physical = 0
    unknown = []
    for component in design.components:
        master = component["master"]
        if master.startswith(("fakeram", "fakeregfile")):
            continue
        if layout.PHYSICAL.match(master):
            physical += 1
            continue
        match = VT.search(master)
        if not match:
            unknown.append(master)
            continue
        counts[match.group(1)] += 1
    if unknown:
        layout.fail_to_run(NAME, "cells of no known Vt: %s" % ", ".join(sorted(set(unknown))[:10]))
    total = sum(counts.values())
    if total == 0:
        layout.fail_to_run(NAME, "no standard cells in %s" % args.def_file)

    share = 100.0 * counts["SL"] / total
    print("cells by Vt: " + ", ".join("%s %d" % (vt, counts[vt]) for vt in ("L", "R", "SL", "SRAM") if counts[vt])
          + "; %d taps, fill and decaps left out" % physical)
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print("%s %s: %.1f%% SLVT (%d of %d cells, limit %.0f%%)" % (verdict, NAME, share, counts["SL"], total, LIMIT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
