#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched netlist."""

import argparse
import os
import random
import re
import sys

import layout
import netlist_sim

NAME = "scan_shift"
PERIOD_NS = 10
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
RESET_SYNC = re.compile(r"^DFFASRHQN")
RESET_SYNC_COUNT = 4
EXTRA_CYCLES = 64


def read_chains(path):
    """Chains as lists of instance names, the clock of each, and whether each flop inverts."""
    if not os.path.isfile(path):
        raise layout.CheckError("no chain list %s" % path)
    chains = {}
    clocks = {}
    inverting = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                if "each flop inverts" in line:
                    inverting = True
                elif "no flop inverts" in line:
                    inverting = False
                continue
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise layout.CheckError("%s:%d: unparsed line" % (path, number))
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            chains.setdefault(chain, [])
            if position != len(chains[chain]):
                raise layout.CheckError("%s:%d: chain %d position %d out of order" % (path, number, chain, position))
            chains[chain].append(netlist_sim.instance_name(instance))
            clocks[chain] = clock
    if inverting is None:
        raise layout.CheckError("%s does not say whether its flops invert" % path)
    if not chains or sorted(chains) != list(range(len(chains))):
        raise layout.CheckError("%s: chains are not numbered 0 to N-1" % path)
    return [chains[i] for i in range(len(chains))], [clocks[i] for i in range(len(chains))], inverting


def testbench(ports, chains, cycles, pattern_file, out_file):
    lines = netlist_sim.bench_module("scan_shift_tb", ports)
    width = len(chains)
    lines += [
        "    reg [%d:0] pattern [0:%d];" % (width - 1, cycles - 1),
        "    integer cycle;",
        "    integer out;",
        "",
    ] + netlist_sim.block_instance(ports) + [
        "",
        "    // both clocks at %d ns, rising at 5 ns past each period start" % PERIOD_NS,
        "    always #%d clk = ~clk;" % (PERIOD_NS // 2),
        "    always #%d pclk = ~pclk;" % (PERIOD_NS // 2),
        "",
        "    initial begin",
    ]
    lines += netlist_sim.inputs_low(ports)
    lines += [
        "        clk = 0;",
        "        pclk = 0;",
        "        rst_n = 1;",
        "        presetn = 1;",
        "        scan_en = 1;",
        '        $readmemb("%s", pattern);' % pattern_file,
        '        out = $fopen("%s", "w");' % out_file,
        "        for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "            scan_in = pattern[cycle];",
        "            #4;",
        '            $fwrite(out, "%b\\n", scan_out);',
        "            #%d;" % (PERIOD_NS - 4),
        "        end",
        "        $fclose(out);",
        '        $display("scan shift done after %0d cycles", cycle);',
        "        $finish;",
        "    end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def lag_of(pattern, seen, chain, width):
    """The shift (cycles) and inversion that explain a chain's output, if any."""
    cycles = len(pattern)
    for lag in range(1, cycles - 16):
        for flip in (0, 1):
            ok = True
            for t in range(lag, cycles):
                bit = seen[t][width - 1 - chain]
                if bit not in "01" or int(bit) != (pattern[t - lag][chain] ^ flip):
                    ok = False
                    break
            if ok:
                return lag, flip
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="scan-stitched netlist (written from the layout)")
    parser.add_argument("chains", help="chain list written by the stitch")
    parser.add_argument("--work", required=True, help="folder for the testbench and the run")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--sim", default=os.environ.get("SIM_NETLIST", ""), help="simulator command")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        chains, clocks, inverting = read_chains(args.chains)
        instances = layout.verilog_instances(args.netlist)
        ports = netlist_sim.top_ports(args.netlist, "bru")
    except (layout.CheckError, OSError) as error:
        layout.fail_to_run(NAME, error)

    # Flops of the netlist against the chains
    problems = []
    masters = {netlist_sim.instance_name(name): master for master, name in instances}
    flops = {name for name, master in masters.items() if SEQUENTIAL.match(master)}
    syncs = {name for name in flops if RESET_SYNC.match(masters[name])}
    in_chains = [name for chain in chains for name in chain]
    if len(syncs) != RESET_SYNC_COUNT:
        problems.append("%d reset synchronizer flops, %d expected" % (len(syncs), RESET_SYNC_COUNT))
    if len(in_chains) != len(flops) - RESET_SYNC_COUNT:
        problems.append("%d flops in the chains, the netlist has %d flops less %d synchronizer flops = %d"
                        % (len(in_chains), len(flops), RESET_SYNC_COUNT, len(flops) - RESET_SYNC_COUNT))
    if len(set(in_chains)) != len(in_chains):
        problems.append("%d flops stand twice in the chains" % (len(in_chains) - len(set(in_chains))))
    missing = [name for name in in_chains if name not in masters]
    not_scan = [name for name in in_chains if name in masters and not SCAN_FLOP.match(masters[name])]
    outside = sorted(flops - set(in_chains) - syncs)
    for label, names in (("chain flops not in the netlist", missing), ("chain members that are no scan flop", not_scan),
                         ("flops outside every chain", outside)):
        if names:
            problems.append("%d %s, such as %s" % (len(names), label, names[0]))
    port_names = {port[3]: port for port in ports}
    for name in ("clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in", "scan_out"):
        if name not in port_names:
            layout.fail_to_run(NAME, "the netlist has no port %s" % name)
    width = port_names["scan_in"][1] - port_names["scan_in"][2] + 1
    if width != len(chains):
        problems.append("%d scan inputs for %d chains" % (width, len(chains)))
        width = max(width, len(chains))

    # Pattern, testbench and run
    generator = random.Random(args.seed)
    cycles = max(len(chain) for chain in chains) + EXTRA_CYCLES
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(args.work, "pattern.mem"))
    out_file = os.path.abspath(os.path.join(args.work, "scan_out.txt"))
    with open(pattern_file, "w") as stream:
        for row in pattern:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")
    tb_file = os.path.join(args.work, "scan_shift_tb.sv")
    with open(tb_file, "w") as stream:
        stream.write(testbench(ports, chains, cycles, pattern_file, out_file))
    if os.path.exists(out_file):
        os.remove(out_file)
    try:
        cells = netlist_sim.cell_models(args.work)
        status = netlist_sim.simulate(args.sim, [tb_file, args.netlist] + args.models + cells,
                                      "scan_shift_tb", args.work, os.path.join(args.work, "sim.log"))
    except layout.CheckError as error:
        layout.fail_to_run(NAME, error)
    if status != 0 or not os.path.isfile(out_file):
        layout.fail_to_run(NAME, "the simulation failed (exit %d), see %s/sim.log" % (status, args.work))
    with open(out_file) as stream:
        seen = [line.strip() for line in stream if line.strip()]
    if len(seen) != cycles or any(len(row) != width for row in seen):
        layout.fail_to_run(NAME, "%d output rows of %d expected" % (len(seen), cycles))

    # Each chain must return the pattern after its length, inverted once a flop
    bad_chains = 0
    for index, chain in enumerate(chains):
        length = len(chain)
        flip = length % 2 if inverting else 0
        wrong = [t for t in range(length, cycles)
                 if seen[t][width - 1 - index] != str(pattern[t - length][index] ^ flip)]
        polarity = "inverted" if flip else "true"
        if wrong:
            bad_chains += 1
            found = lag_of(pattern, seen, index, width)
            found_text = ("comes out after %d cycles, %s" % (found[0], "inverted" if found[1] else "true")
                          if found else "no shift of the pattern matches")
            print("  chain %2d (%s): %d flops, expected after %d cycles %s; %d of %d cycles wrong; %s"
                  % (index, clocks[index], length, length, polarity, len(wrong), cycles - length, found_text))
        else:
            print("  chain %2d (%s): %d flops, out after %d cycles, %s" % (index, clocks[index], length, length, polarity))
    if bad_chains:
        problems.append("%d chains shift wrongly" % bad_chains)

    for text in problems:
        print("  " + text)
    verdict = "FAIL" if problems else "PASS"
    print("%s %s: %d chains, %d flops (netlist %d flops, %d synchronizer flops), %d chains shift wrongly"
          % (verdict, NAME, len(chains), len(in_chains), len(flops), len(syncs), bad_chains))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
