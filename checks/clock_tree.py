#!/usr/bin/env python3
"""Clock insertion delay and skew at SS, TT and FF, one OpenROAD session a corner."""

import argparse
import os
import shlex
import subprocess
import sys

import layout

NAME = "clock_tree"
CORNERS = ("SS", "TT", "FF")
INSERTION_PS = 350.0
SKEW_PS = 80.0
HERE = os.path.dirname(os.path.abspath(__file__))


def settings_value(settings, name):
    if not settings or not os.path.isfile(settings):
        return ""
    script = "source {%s}\nif {[info exists %s]} { puts $%s }\n" % (settings, name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", default="", help="SPEF per corner, with %%s for the corner (SS, TT, FF)")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings, for the clock wire layer")
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    clock_layer = settings_value(args.settings, "clock_wire_layer")
    sessions = {}
    for corner in CORNERS:
        env = dict(os.environ, CHECK_CORNER=corner, CHECK_DEF=os.path.abspath(args.def_file),
                   CHECK_SDC=os.path.abspath(args.sdc), CHECK_CLOCK_LAYER=clock_layer)
        if args.spef:
            env["CHECK_SPEF"] = os.path.abspath(args.spef.replace("%s", corner))
        log = open(os.path.join(args.work, "clock_tree_%s.log" % corner), "w")
        argv = shlex.split(args.openroad) + ["-no_init", "-no_splash", "-exit", os.path.join(HERE, "clock_tree.tcl")]
        sessions[corner] = (subprocess.Popen(argv, env=env, stdout=log, stderr=subprocess.STDOUT), log)

    results = {}
    parasitics = {}
    problems = []
    for corner, (process, log) in sessions.items():
        status = process.wait()
        log.close()
        text = open(log.name).read()
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["CLOCK"] and len(words) >= 10:
                results[(corner, words[2])] = (int(words[4]), float(words[6]), float(words[8]))
            elif words[:1] == ["UNCLOCKED"] and int(words[2]) > 0:
                problems.append("%s: %s sinks without one clock" % (corner, words[2]))
            elif words[:1] == ["PARASITICS"]:
                parasitics[corner] = " ".join(words[2:])
        if status != 0 or corner not in parasitics:
            tail = [line for line in text.splitlines() if line.startswith(("FAIL", "Error", "[ERROR"))]
            layout.fail_to_run(NAME, "the %s session failed (exit %d): %s; see %s"
                               % (corner, status, " ".join(tail[-2:]), log.name))

    clocks = sorted({clock for _, clock in results})
    if not clocks:
        layout.fail_to_run(NAME, "no clock sinks found")
    print("%-4s %-6s %7s %10s %8s" % ("", "clock", "sinks", "insertion", "skew"))
    worst_insertion = worst_skew = 0.0
    for corner in CORNERS:
        for clock in clocks:
            if (corner, clock) not in results:
                problems.append("%s: no sinks of %s" % (corner, clock))
                continue
            sinks, insertion, skew = results[(corner, clock)]
            marks = []
            if insertion > INSERTION_PS:
                marks.append("insertion over %.0f" % INSERTION_PS)
            if skew > SKEW_PS:
                marks.append("skew over %.0f" % SKEW_PS)
            problems.extend("%s %s: %s" % (corner, clock, mark) for mark in marks)
            worst_insertion = max(worst_insertion, insertion)
            worst_skew = max(worst_skew, skew)
            print("%-4s %-6s %7d %8.1f ps %5.1f ps %s" % (corner, clock, sinks, insertion, skew, " ".join(marks)))
    print("parasitics: " + "; ".join("%s %s" % (corner, parasitics[corner]) for corner in CORNERS))
    for text in problems:
        print("  " + text)
    verdict = "FAIL" if problems else "PASS"
    print("%s %s: worst insertion %.1f ps (limit %.0f), worst skew %.1f ps (limit %.0f) over SS, TT and FF, %s"
          % (verdict, NAME, worst_insertion, INSERTION_PS, worst_skew, SKEW_PS,
             "parasitics from SPEF" if args.spef else "estimated parasitics"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
