#!/usr/bin/env python3
"""The block's LEF abstract: every shape inside the outline, supply pins on M9
and no obstruction there."""

import argparse
import re
import sys

from layout import fail_to_run

NAME = "abstract"
SUPPLY_LAYER = "M9"
SIGNAL_PINS = 269 + 363 + 120
# Coordinates in the abstract have three decimals (1 nm)
TOLERANCE = 0.0005


def read_abstract(path, macro):
    """Outline, each pin's direction, use and rectangles by layer, and the obstructions."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    size = None
    pins = {}
    obstructions = []
    inside = False
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise ValueError("line %d: unreadable rectangle: %s" % (number, line.strip()))
            if pin is not None:
                pin["rects"].append((layer, rect))
            elif in_obs:
                obstructions.append((layer, rect))
            else:
                raise ValueError("line %d: rectangle outside a pin or the obstructions" % number)
        elif words[0] in ("POLYGON", "PATH"):
            raise ValueError("line %d: %s shapes are not read by this check" % (number, words[0]))
    if size is None:
        raise ValueError("no MACRO %s with a SIZE in %s" % (macro, path))
    return size, pins, obstructions


def outside(rect, size):
    x1, y1, x2, y2 = rect
    return (x1 < -TOLERANCE or y1 < -TOLERANCE
            or x2 > size[0] + TOLERANCE or y2 > size[1] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_file")
    parser.add_argument("--macro", default="bru")
    parser.add_argument("--signals", type=int, default=SIGNAL_PINS, help="signal pins expected")
    args = parser.parse_args()

    try:
        size, pins, obstructions = read_abstract(args.lef_file, args.macro)
    except (OSError, ValueError) as error:
        fail_to_run(NAME, str(error))

    problems = []
    signals = 0
    supply = 0
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            problems.append("pin %s has no shape" % name)
        for layer, rect in pin["rects"]:
            if outside(rect, size):
                problems.append("pin %s %s %s lies outside the outline" % (name, layer, rect))
        if pin["use"] in ("POWER", "GROUND"):
            supply += 1
            layers = {layer for layer, _ in pin["rects"]}
            if layers != {SUPPLY_LAYER}:
                problems.append("supply pin %s on %s" % (name, ", ".join(sorted(layers))))
        else:
            signals += 1
    for layer, rect in obstructions:
        if outside(rect, size):
            problems.append("obstruction %s %s lies outside the outline" % (layer, rect))
        if layer == SUPPLY_LAYER:
            problems.append("obstruction on %s, where the chip's grid joins the supply pins" % layer)
    if supply != 2:
        problems.append("%d supply pins, wanted VDD and VSS" % supply)
    if signals != args.signals:
        problems.append("%d signal pins, wanted %d" % (signals, args.signals))

    rects = sum(len(pin["rects"]) for pin in pins.values()) + len(obstructions)
    print("abstract %s: outline %.3f x %.3f um, %d signal and %d supply pins, %d rectangles"
          % (args.macro, size[0], size[1], signals, supply, rects))
    for text in problems[:20]:
        print("  " + text)
    if len(problems) > 20:
        print("  ... %d problems in all" % len(problems))
    figure = "%d shapes outside the outline or misplaced" % len(problems)
    print("%s %s: %s" % ("FAIL" if problems else "PASS", NAME, figure))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
