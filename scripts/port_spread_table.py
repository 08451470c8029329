#!/usr/bin/env python3
"""Table of the ports with the widest clock spread, from the port_spread_CORNER.tsv
files that flow/port_spread.tcl writes (one a corner).

    port_spread_table.py DIR [--top N]
"""

import argparse
import os
import sys

CORNERS = ("SS", "TT", "FF")


def read(path):
    rows = []
    with open(path) as stream:
        header = None
        for line in stream:
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if header is None:
                header = words
                continue
            if len(words) != len(header):
                raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
            rows.append(dict(zip(header, words)))
    if header is None or not rows:
        raise ValueError("no ports in %s" % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dir")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    tables = {}
    for corner in CORNERS:
        path = os.path.join(args.dir, "port_spread_%s.tsv" % corner)
        try:
            tables[corner] = {row["port"]: row for row in read(path)}
        except (OSError, ValueError) as error:
            print("port_spread_table: cannot run: %s" % error)
            return 2
    ports = sorted(tables["SS"])
    inputs = [port for port in ports if tables["SS"][port]["direction"] == "input"]
    outputs = [port for port in ports if tables["SS"][port]["direction"] == "output"]

    def figure(port, corner, column):
        row = tables[corner].get(port)
        return float(row[column]) if row and row[column] != "-" else float("nan")

    def spread_rank(port):
        return max(figure(port, corner, "spread") for corner in CORNERS)

    print("Inputs: %d timed, %d outputs timed" % (len(inputs), len(outputs)))
    print("%-14s %4s %6s %6s %6s  %8s %8s %8s  %-40s %s" % ("input", "ends", "SS", "TT", "FF", "late SS", "late TT",
                                                          "late FF", "worst setup end (SS)", "gate groups"))
    for port in sorted(inputs, key=spread_rank, reverse=True)[:args.top]:
        row = tables["SS"][port]
        print("%-14s %4s %6.1f %6.1f %6.1f  %8.1f %8.1f %8.1f  %-40s %s" % (
            port, row["ends"], *(figure(port, corner, "spread") for corner in CORNERS),
            *(figure(port, corner, "worst_end_lateness") for corner in CORNERS), row["worst_end"], row["gates"]))
    for corner in CORNERS:
        late = [figure(port, corner, "worst_end_lateness") for port in inputs]
        over = sum(1 for value in late if value > 5.0)
        print("%s: inputs whose worst setup end is clocked over 5 ps after their earliest end: %d; most %.1f ps"
              % (corner, over, max(late)))
    print("%-14s %4s %6s %6s %6s" % ("output", "regs", "SS", "TT", "FF"))
    for port in sorted(outputs, key=spread_rank, reverse=True)[:args.top // 2]:
        print("%-14s %4s %6.1f %6.1f %6.1f" % (port, tables["SS"][port]["ends"],
                                              *(figure(port, corner, "spread") for corner in CORNERS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
