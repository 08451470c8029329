#!/usr/bin/env python3
"""Signal routing held to M1 to M7, in the flow's settings and in the routed DEF."""

import argparse
import glob
import os
import re
import subprocess
import sys

import layout

NAME = "routing_layers"
TOP = 7
KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SKIP_WORDS = {"(", ")", "*", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "+", "-",
              "USE", "SIGNAL", "CLOCK", "SCAN", "RESET", "TIEOFF", "ANALOG", "SOURCE", "DIST", "NETLIST",
              "TEST", "TIMING", "USER", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "BALANCED", "STEINER",
              "TRUNK", "WIREDLOGIC", "ESTCAP", "PROPERTY", "SUBNET", "XTALK", "FIXEDBUMP", "FREQUENCY",
              "ORIGINAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW", "DO", "BY", "STEP"}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def settings_layers(settings):
    script = "source {%s}\nputs $signal_layers\nputs $clock_layers\n" % settings
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise layout.CheckError("cannot read %s: %s" % (settings, result.stderr.strip()))
    return result.stdout.split()


def flow_limits(flow_dir):
    """Literal top routing layers given to the router in the flow's scripts."""
    found = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                for match in re.finditer(r"-(?:top|max)_routing_layer\s+(\S+)", line):
                    found.append(("%s:%d" % (os.path.basename(path), number), match.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--flow", default="flow")
    args = parser.parse_args()

    problems = []

    # Settings
    try:
        ranges = settings_layers(args.settings)
    except layout.CheckError as error:
        layout.fail_to_run(NAME, error)
    for text in ranges:
        ends = [layer_number(part) for part in text.split("-")]
        if None in ends or max(ends) > TOP:
            problems.append("settings route on %s" % text)
    limits = flow_limits(args.flow)
    for where, layer in limits:
        if not layer.startswith("$") and (layer_number(layer) is None or layer_number(layer) > TOP):
            problems.append("%s routes up to %s" % (where, layer))
    print("settings: signal and clock layers %s; router limits %s"
          % (" and ".join(ranges), ", ".join("%s %s" % item for item in limits) or "none given"))

    # Routed nets
    try:
        lef = layout.Lef(layout.kit_lefs())
        design = layout.Def(args.def_file, skip=("SPECIALNETS",))
    except (layout.CheckError, OSError) as error:
        layout.fail_to_run(NAME, error)
    vias = dict(lef.vias)
    vias.update(design.vias)
    high = set(name for name in lef.layers if (layer_number(name) or 0) > TOP)
    high.update(name for name in ("V7", "V8", "V9"))

    nets = routed = 0
    offenders = {}
    unknown = set()
    in_nets = False
    net = None
    with open(args.def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_nets:
                in_nets = words[0] == "NETS"
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if words[0] == "-":
                net = words[1]
                nets += 1
            layers = set()
            for index, word in enumerate(words):
                if word in KEYWORDS and index + 1 < len(words):
                    layers.add(words[index + 1])
                    if word == "ROUTED":
                        routed += 1
                elif (index > 0 and words[index - 1] in KEYWORDS) or word in SKIP_WORDS:
                    continue
                elif re.fullmatch(r"-?\d+", word) or word.startswith("(") or word == ";":
                    continue
                elif word in vias:
                    layers.update(vias[word])
                elif words[0] == "-" and index <= 1:
                    continue
                elif any(key in words for key in KEYWORDS):
                    unknown.add(word)
            bad = layers & high
            if bad:
                offenders.setdefault(net, set()).update(bad)
    if not in_nets:
        layout.fail_to_run(NAME, "no NETS section in %s" % args.def_file)
    if routed == 0:
        layout.fail_to_run(NAME, "no routed net in %s; give the routed DEF" % args.def_file)
    if unknown:
        layout.fail_to_run(NAME, "unknown words in routing: %s" % ", ".join(sorted(unknown)[:10]))
    for name, bad in sorted(offenders.items())[:20]:
        print("  %s uses %s" % (name, " ".join(sorted(bad))))
    if offenders:
        problems.append("%d signal nets on M8 or M9" % len(offenders))

    # Signal pins
    for pin in design.pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["shapes"]:
            if layer in high:
                problems.append("pin %s on %s" % (pin["name"], layer))

    verdict = "FAIL" if problems else "PASS"
    print("%s %s: %d of %d signal nets routed, %d on M8 or M9%s"
          % (verdict, NAME, routed, nets, len(offenders), "; " + "; ".join(problems[:5]) if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
