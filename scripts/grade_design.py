#!/usr/bin/env python3
"""Writes the design description of a speed grade from design.json.

The grade's description is design.json with the core clock's period and
target changed, so that the sign-off's bench runs at that period. It is
committed, and --check fails when it differs from what this script writes.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--check", action="store_true", help="compare with the output instead of writing it")
    args = parser.parse_args()

    design = json.load(open(args.source))
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.source} has no single clock {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            committed = open(args.output).read()
        except OSError as error:
            sys.exit(f"grade_design: {error}")
        if committed != text:
            sys.exit(f"grade_design: {args.output} differs from {args.source} at {args.period_ns} ns; run make designs")
        print(f"grade_design: {args.output} is current")
        return
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
