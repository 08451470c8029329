#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires.

The equivalence check compares functional outputs only; scan outputs exist in
the layout's netlist but not in the reference, so they are taken off both.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: netlist_drop_ports.py IN OUT PORT [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("no module header in " + source)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("ports not found: " + " ".join(sorted(missing)))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit("no single output declaration of " + port)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
