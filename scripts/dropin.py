#!/usr/bin/env python3
"""Holds a new layout's abstract and pin map to those of an earlier release.

The chip's floorplan takes a new release of the block unchanged only if the
outline, every signal pin (direction, layer and shape, in R0 and so in MY)
and the power pins are the same. 'extract' writes what the chip sees of an
abstract LEF (size, class, symmetry, and every PIN's direction, use and port
shapes; obstructions left out, since they follow the routing), one line an
item. 'check' compares a LEF with such an extract and a pin map with a
reference pin map, its header line aside, and fails on the first
difference, a missing file or a LEF it cannot read.
"""

import argparse
import sys


def lef_items(path):
    items = []
    macro = None
    pin = None
    in_port = False
    layer = None
    in_obs = False
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = words[1]
                continue
            if in_obs:
                if keyword == "END" and len(words) == 1:
                    in_obs = False
                continue
            if pin is None:
                if keyword == "OBS":
                    in_obs = True
                elif keyword == "PIN":
                    pin = words[1]
                elif keyword in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "FOREIGN"):
                    items.append(f"macro {macro} {' '.join(words)}")
                elif keyword == "END" and words[1:] == [macro]:
                    return items
                else:
                    sys.exit(f"dropin: {path}:{number}: cannot read: {raw.rstrip()}")
                continue
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                items.append(f"pin {pin} {' '.join(words)}")
            elif keyword == "PORT":
                in_port = True
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port:
                items.append(f"pin {pin} {layer} RECT {' '.join(f'{float(word):.4f}' for word in words[1:])}")
            elif keyword == "END" and len(words) == 1 and in_port:
                in_port = False
            elif keyword == "END" and words[1:] == [pin]:
                pin = None
            else:
                sys.exit(f"dropin: {path}:{number}: cannot read: {raw.rstrip()}")
    sys.exit(f"dropin: {path}: no complete MACRO")


def pin_map(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        sys.exit(f"dropin: {path}: no header line")
    return lines[1:]


def compare(name, reference, new):
    if reference == new:
        print(f"dropin: {name}: {len(new)} lines equal")
        return True
    for index in range(max(len(reference), len(new))):
        old = reference[index] if index < len(reference) else "(none)"
        now = new[index] if index < len(new) else "(none)"
        if old != now:
            print(f"dropin: FAIL {name}: line {index + 1} was '{old}', is '{now}'")
            return False
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    extract = commands.add_parser("extract")
    extract.add_argument("lef")
    extract.add_argument("output")
    extract.add_argument("--label", required=True, help="the release and run that the LEF comes from")
    check = commands.add_parser("check")
    check.add_argument("lef")
    check.add_argument("pins")
    check.add_argument("reference_lef", help="an extract written by 'extract'")
    check.add_argument("reference_pins")
    args = parser.parse_args()

    if args.command == "extract":
        items = lef_items(args.lef)
        with open(args.output, "w") as output:
            output.write(f"# abstract of bru as the chip sees it, {args.label}; written by scripts/dropin.py extract\n")
            output.write("\n".join(items) + "\n")
        print(f"dropin: {len(items)} items written to {args.output}")
        return

    try:
        reference_items = open(args.reference_lef).read().splitlines()
    except OSError as error:
        sys.exit(f"dropin: {error}")
    if not reference_items or not reference_items[0].startswith("#"):
        sys.exit(f"dropin: {args.reference_lef}: no header line")
    equal = compare("abstract", reference_items[1:], lef_items(args.lef))
    equal = compare("pin map", pin_map(args.reference_pins), pin_map(args.pins)) and equal
    if not equal:
        sys.exit(1)
    print("dropin: outline, pins and power pins equal to the reference")


if __name__ == "__main__":
    main()
