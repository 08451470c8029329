#!/usr/bin/env python3
"""Writes the design description of an ECO's patched copy.

The copy keeps the tree's layout under its own folder, so every path of the
project's design.json is moved there, and the testbench is pointed at the
copy's cases with its +cases plusarg.
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("copy", help="the copy's folder, relative to the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    design = json.load(open(args.source))
    moved = lambda paths: [f"{args.copy}/{path}" for path in paths]
    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])
    bench["plusargs"] = [f"{plusargs} +cases={args.copy}/tests/cases" for plusargs in bench["plusargs"]]
    design["model"] = f"{args.copy}/{design['model']}"

    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
