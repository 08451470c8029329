#!/usr/bin/env python3
"""Four-state simulation of the netlist from an unknown start: no control output is unknown after reset."""

import argparse
import os
import sys

import layout
import netlist_sim

NAME = "xstate"
CONTROLS = ["in_ready", "l1_valid", "l1_last", "apb_ready", "apb_slverr", "scan_out"]
CLK_NS = 1.0
PCLK_NS = 4.0
RESET_NS = 20.0
WATCH_NS = 200.0


def testbench(ports, out_file):
    lines = netlist_sim.bench_module("xstate_tb", ports)
    lines += [
        "    integer out;",
        "",
    ] + netlist_sim.block_instance(ports) + [
        "",
        "    // clk and pclk are unrelated: pclk starts a quarter period late",
        "    initial begin",
        "        clk = 0;",
        "        forever #%g clk = ~clk;" % (CLK_NS / 2),
        "    end",
        "    initial begin",
        "        pclk = 0;",
        "        #%g;" % (PCLK_NS / 4),
        "        forever #%g pclk = ~pclk;" % (PCLK_NS / 2),
        "    end",
        "",
        "    // idle inputs, both resets asserted, then released together",
        "    initial begin",
    ]
    lines += netlist_sim.inputs_low(ports)
    lines += [
        "        l1_ready = 1;",
        '        out = $fopen("%s", "w");' % out_file,
        "        #%g;" % RESET_NS,
        "        rst_n = 1;",
        "        presetn = 1;",
        '        $fwrite(out, "release %0t\\n", $realtime);',
        "        #%g;" % WATCH_NS,
        "        $fclose(out);",
        "        $finish;",
        "    end",
        "",
        "    // outputs sampled just before every clk edge, from the first reset edge on",
        "    always @(negedge clk) begin",
        "        #%g;" % (CLK_NS / 4),
        '        $fwrite(out, "%0t' + "".join(" %s=%%b" % name for name in CONTROLS) + '\\n", $realtime, '
        + ", ".join(CONTROLS) + ");",
        "    end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--sim", default=os.environ.get("SIM_NETLIST", ""), help="simulator command")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        ports = netlist_sim.top_ports(args.netlist, "bru")
    except (layout.CheckError, OSError) as error:
        layout.fail_to_run(NAME, error)
    names = {port[3] for port in ports}
    for name in CONTROLS + ["clk", "pclk", "rst_n", "presetn", "l1_ready", "scan_en"]:
        if name not in names:
            layout.fail_to_run(NAME, "the netlist has no port %s" % name)

    out_file = os.path.abspath(os.path.join(args.work, "outputs.txt"))
    tb_file = os.path.join(args.work, "xstate_tb.sv")
    with open(tb_file, "w") as stream:
        stream.write(testbench(ports, out_file))
    if os.path.exists(out_file):
        os.remove(out_file)
    try:
        cells = netlist_sim.cell_models(args.work)
        status = netlist_sim.simulate(args.sim, [tb_file, args.netlist] + args.models + cells,
                                      "xstate_tb", args.work, os.path.join(args.work, "sim.log"))
    except layout.CheckError as error:
        layout.fail_to_run(NAME, error)
    if status != 0 or not os.path.isfile(out_file):
        layout.fail_to_run(NAME, "the simulation failed (exit %d), see %s/sim.log" % (status, args.work))

    # Every sample from the release on must be 0 or 1
    release = None
    samples = 0
    unknown = {}
    during_reset = {}
    with open(out_file) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "release":
                release = int(words[1])
                continue
            time = int(words[0])
            values = dict(word.split("=", 1) for word in words[1:])
            if sorted(values) != sorted(CONTROLS):
                layout.fail_to_run(NAME, "unparsed line in %s: %s" % (out_file, line.strip()))
            target = unknown if release is not None else during_reset
            if release is not None:
                samples += 1
            for name, value in values.items():
                if any(bit not in "01" for bit in value):
                    target.setdefault(name, []).append((time, value))
    if release is None or samples < (WATCH_NS / CLK_NS) / 2:
        layout.fail_to_run(NAME, "the run ended early (%d samples after the release)" % samples)

    for name in CONTROLS:
        if name in unknown:
            first, value = unknown[name][0]
            last, value = unknown[name][-1]
            bits = [str(len(value) - 1 - i) for i, bit in enumerate(value) if bit not in "01"]
            print("  %s unknown in %d of %d samples after the release, from %.3f ns to %.3f ns%s"
                  % (name, len(unknown[name]), samples, first / 1000.0, last / 1000.0,
                     ", bits %s at the end" % " ".join(reversed(bits)) if len(value) > 1 else ""))
        else:
            note = " (unknown in %d samples during the reset)" % len(during_reset[name]) if name in during_reset else ""
            print("  %s known in all %d samples after the release%s" % (name, samples, note))
    verdict = "FAIL" if unknown else "PASS"
    print("%s %s: %d of %d control outputs unknown after the reset, over %d clk cycles (%s)"
          % (verdict, NAME, len(unknown), len(CONTROLS), samples, ", ".join(sorted(unknown)) or "none"))
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
