#!/usr/bin/env python3
"""Pin match of the R0 and MY orientations of the block."""

import argparse
import collections
import sys

import layout

NAME = "pin_match"
EXPECTED = {"west": 269, "east": 363, "south": 120, "north": 0}
GROUPS = {"west": ("in_",), "east": ("l1_",)}


def side_of(rect, die):
    x1, y1, x2, y2 = rect
    sides = []
    if x1 == die[0]:
        sides.append("west")
    if x2 == die[2]:
        sides.append("east")
    if y1 == die[1]:
        sides.append("south")
    if y2 == die[3]:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def on_grid(value, grid):
    start, step, count = grid
    offset = value - start
    return offset % step == 0 and 0 <= offset // step < count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        lef = layout.Lef(layout.kit_lefs())
        design = layout.Def(args.def_file)
    except (layout.CheckError, OSError) as error:
        layout.fail_to_run(NAME, error)
    die = design.die
    mirror = lambda x: die[0] + die[2] - x
    problems = []

    def problem(text):
        problems.append(text)
        if len(problems) <= 20:
            print("  " + text)

    # Track grids by layer, across the layer's direction
    grids = {}
    for name, axis, start, count, step in design.tracks:
        direction = lef.layers.get(name, {}).get("direction")
        across = {"HORIZONTAL": "Y", "VERTICAL": "X"}.get(direction)
        if axis == across and name not in grids:
            grids[name] = (start, step, count)

    # Signal pins by side
    sides = collections.defaultdict(list)
    supplies = collections.defaultdict(set)
    for pin in design.pins:
        if not pin["placed"]:
            problem("%s is not placed" % pin["name"])
            continue
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            for layer, rect in pin["shapes"]:
                supplies[pin["net"]].add((layer, rect))
            continue
        pin_sides = {side_of(rect, die) for _, rect in pin["shapes"]}
        if len(pin_sides) != 1 or None in pin_sides:
            problem("%s is on no single edge" % pin["name"])
            continue
        sides[pin_sides.pop()].append(pin)

    counts = {side: len(sides[side]) for side in EXPECTED}
    print("pins: " + ", ".join("%s %d" % (side, counts[side]) for side in EXPECTED)
          + "; supplies: " + ", ".join("%s %d shapes" % (net, len(shapes)) for net, shapes in sorted(supplies.items())))
    for side, expected in EXPECTED.items():
        if counts[side] != expected:
            problem("%d pins on the %s edge, %d expected" % (counts[side], side, expected))
    for side, prefixes in GROUPS.items():
        for pin in sides[side]:
            if not pin["name"].startswith(prefixes):
                problem("%s on the %s edge" % (pin["name"], side))
    for pin in sides["south"]:
        if pin["name"].startswith(GROUPS["west"] + GROUPS["east"]):
            problem("%s on the south edge" % pin["name"])

    # West and east share one set of slots, each a height and a layer
    slot = lambda pin: tuple(sorted((layer, rect[1], rect[3]) for layer, rect in pin["shapes"]))
    east_slots = collections.Counter(slot(pin) for pin in sides["east"])
    for shared, count in east_slots.items():
        if count > 1:
            problem("%d east pins share the slot %s" % (count, shared))
    west_slots = collections.Counter(slot(pin) for pin in sides["west"])
    for pin in sides["west"]:
        if slot(pin) not in east_slots:
            problem("west pin %s at %s has no east slot" % (pin["name"], slot(pin)))
        if west_slots[slot(pin)] > 1:
            problem("west pin %s shares its slot" % pin["name"])
    shared_heights = sum(1 for key in west_slots if key in east_slots)

    # South pins and the supply straps are their own mirror image
    south = collections.Counter((layer, rect) for pin in sides["south"] for layer, rect in pin["shapes"])
    mirrored = collections.Counter((layer, (mirror(rect[2]), rect[1], mirror(rect[0]), rect[3]))
                                   for (layer, rect), count in south.items() for _ in range(count))
    unmatched_south = sum((south - mirrored).values())
    if unmatched_south:
        problem("%d south pin shapes have no mirror partner" % unmatched_south)
    supply_off = 0
    for net, shapes in sorted(supplies.items()):
        flipped = {(layer, (mirror(rect[2]), rect[1], mirror(rect[0]), rect[3])) for layer, rect in shapes}
        if flipped != shapes:
            supply_off += len(flipped - shapes)
            problem("%s straps are not their own mirror image (%d of %d shapes off)"
                    % (net, len(flipped - shapes), len(shapes)))

    # Every signal pin on its layer's tracks, as placed and mirrored
    off_track = {"R0": 0, "MY": 0}
    for side in EXPECTED:
        for pin in sides[side]:
            for layer, rect in pin["shapes"]:
                if layer not in grids:
                    problem("%s: no tracks across %s" % (pin["name"], layer))
                    continue
                horizontal = lef.layers[layer]["direction"] == "HORIZONTAL"
                for orient in ("R0", "MY"):
                    if horizontal:
                        doubled = rect[1] + rect[3]
                    else:
                        x1, x2 = (rect[0], rect[2]) if orient == "R0" else (mirror(rect[2]), mirror(rect[0]))
                        doubled = x1 + x2
                    if doubled % 2 or not on_grid(doubled // 2, grids[layer]):
                        off_track[orient] += 1
                        problem("%s (%s) off the %s tracks in %s at %.4f um"
                                % (pin["name"], side, layer, orient, design.um(doubled) / 2))

    print("tracks across the pin layers: " + ", ".join(
        "%s %.3f/%.3f" % (name, design.um(grids[name][0]), design.um(grids[name][1]))
        for name in sorted(grids) if name in {l for pins in sides.values() for p in pins for l, _ in p["shapes"]}))
    figure = ("west %d, east %d, south %d; %d west slots shared with the east; "
              "%d south shapes unmatched; off track R0 %d, MY %d; %d supply shapes off their mirror image"
              % (counts["west"], counts["east"], counts["south"], shared_heights, unmatched_south,
                 off_track["R0"], off_track["MY"], supply_off))
    if len(problems) > 20:
        print("  ... %d problems in all" % len(problems))
    verdict = "FAIL" if problems else "PASS"
    print("%s %s: %s" % (verdict, NAME, figure))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
