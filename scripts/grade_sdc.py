#!/usr/bin/env python3
"""Writes a mode's constraints for one speed grade, for the hand-off views.

The committed constraints take the core clock's period from CLK_PERIOD_PS;
the chip's constraints get the period written in instead. Fails when the
constraints do not read the period as expected.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--period-ps", type=int, required=True)
    args = parser.parse_args()

    text = open(args.sdc).read()
    pattern = re.compile(r"# The core clock's period is the speed grade's.*?\nset clk_period \$::env\(CLK_PERIOD_PS\)\n", re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"grade_sdc: {args.sdc} does not read the period from CLK_PERIOD_PS once")
    grade = f"# Core clock period of this speed grade\nset clk_period {args.period_ps}\n"
    with open(args.output, "w") as output:
        output.write(pattern.sub(lambda match: grade, text))


if __name__ == "__main__":
    main()
