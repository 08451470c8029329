#!/usr/bin/env python3
"""Idle power of the routed block: both resets, CTRL.enable written over APB,
then no traffic. Only the idle window is dumped, and the timer prices it
with the final parasitics."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "checks"))

import layout  # noqa: E402
import netlist_sim  # noqa: E402
import power_breakdown as breakdown  # noqa: E402

NAME = "power_idle"
RESET_CYCLES = 20
SETTLE_CYCLES = 64
APB_WAIT = 200
CTRL = 0x000
MIN_ANNOTATED_PCT = 95.0
TOLERANCE_MW = 0.01
SPLIT = ["leakage", "clock tree above the gates", "ungated flops", "gated flops", "rest"]


def testbench(ports, period_ps, cycles, vcd, marker):
    high_ps = period_ps // 2
    lines = netlist_sim.bench_module("power_idle_tb", ports)
    lines += [
        "    reg [31:0] rdata;",
        "    reg slverr;",
        "    integer waited;",
        "    integer out;",
        "",
    ] + netlist_sim.block_instance(ports) + [
        "",
        "    initial begin",
        "        clk = 0;",
        "        forever begin",
        "            #%.3f clk = 1;" % (high_ps / 1000.0),
        "            #%.3f clk = 0;" % ((period_ps - high_ps) / 1000.0),
        "        end",
        "    end",
        "",
        "    // pclk on a phase of its own",
        "    initial begin",
        "        pclk = 0;",
        "        #1.37;",
        "        forever #2 pclk = ~pclk;",
        "    end",
        "",
        "    // One APB access. apb_ready is sampled at the falling edge, and the",
        "    // access completes at the rising edge after it.",
        "    task apb(input write, input [11:0] address, input [31:0] data);",
        "        begin",
        "            @(posedge pclk);",
        "            #0.5;",
        "            apb_sel = 1;",
        "            apb_enable = 0;",
        "            apb_write = write;",
        "            apb_addr = address;",
        "            apb_wdata = data;",
        "            @(posedge pclk);",
        "            #0.5;",
        "            apb_enable = 1;",
        "            waited = 0;",
        "            @(negedge pclk);",
        "            while (apb_ready !== 1'b1 && waited < %d) begin" % APB_WAIT,
        "                waited = waited + 1;",
        "                @(negedge pclk);",
        "            end",
        "            rdata = apb_rdata;",
        "            slverr = apb_slverr;",
        "            @(posedge pclk);",
        "            #0.5;",
        "            apb_sel = 0;",
        "            apb_enable = 0;",
        "            apb_write = 0;",
        "        end",
        "    endtask",
        "",
        "    initial begin",
    ]
    lines += netlist_sim.inputs_low(ports)
    lines += [
        "        l1_ready = 1;",
        '        out = $fopen("%s", "w");' % marker,
        "        repeat (%d) @(posedge clk);" % RESET_CYCLES,
        "        #0.1;",
        "        rst_n = 1;",
        "        presetn = 1;",
        "        repeat (8) @(posedge pclk);",
        "        apb(1, 12'h%03x, 32'h1);" % CTRL,
        '        $fwrite(out, "ctrl_write waited=%0d slverr=%b\\n", waited, slverr);',
        "        apb(0, 12'h%03x, 32'h0);" % CTRL,
        '        $fwrite(out, "ctrl_read waited=%0d slverr=%b rdata=%h\\n", waited, slverr, rdata);',
        "        repeat (%d) @(posedge clk);" % SETTLE_CYCLES,
        "        #0.2;",
        '        $fwrite(out, "window_start %f\\n", $realtime);',
        '        $dumpfile("%s");' % vcd,
        "        $dumpvars(2, dut);",
        "        repeat (%d) @(posedge clk);" % cycles,
        "        #0.2;",
        '        $fwrite(out, "window_end %f\\n", $realtime);',
        "        $fclose(out);",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def logical_netlist(source, target):
    """A run-time copy of the netlist without fill, decap and tap cells, which
    have no simulation model."""
    physical = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*$")
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        writer.write("// run-time copy of %s without physical-only cells\n" % source)
        for line in reader:
            if physical.match(line):
                dropped += 1
                continue
            if re.match(r"^\s*(TAPCELL|FILLER|DECAP)", line):
                raise layout.CheckError("%s: a physical cell on more than one line: %s" % (source, line.strip()))
            writer.write(line)
    return dropped


def add(split, details, label, detail, value):
    split[label] += value
    entry = details[label].setdefault(detail, [0, 0.0])
    entry[0] += 1
    entry[1] += value


def read_marker(path, period_ps, cycles):
    """The run's own account: the CTRL write and read back, and the window."""
    if not os.path.isfile(path):
        raise layout.CheckError("the run left no %s" % path)
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0].startswith("window_"):
                found[words[0]] = float(words[1])
            else:
                found[words[0]] = dict(word.split("=", 1) for word in words[1:] if "=" in word)
    for key in ("ctrl_write", "ctrl_read", "window_start", "window_end"):
        if key not in found:
            raise layout.CheckError("%s has no %s line" % (path, key))
    problems = []
    for key in ("ctrl_write", "ctrl_read"):
        if int(found[key]["waited"]) >= APB_WAIT:
            problems.append("the %s never completed" % key.replace("_", " "))
        elif found[key]["slverr"] != "0":
            problems.append("the %s ended with apb_slverr = %s" % (key.replace("_", " "), found[key]["slverr"]))
    rdata = found["ctrl_read"].get("rdata", "x")
    if not re.match(r"^[0-9a-f]+$", rdata) or int(rdata, 16) & 1 != 1:
        problems.append("CTRL reads back %s, enable not set" % rdata)
    start, end = found["window_start"], found["window_end"]
    if abs((end - start) * 1000.0 - cycles * period_ps) > 1.0:
        problems.append("the window lasts %.3f ns, not %d cycles" % (end - start, cycles))
    return start, end, problems


def read_annotation(path):
    """Pins by the origin of their activity, as the timer counts them."""
    if not os.path.isfile(path):
        raise layout.CheckError("no annotation report %s" % path)
    counts = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    if "vcd" not in counts or sum(counts.values()) == 0:
        raise layout.CheckError("%s counts no pins annotated from the dump" % path)
    return counts


def read_total(path):
    """The timer's total power in mW."""
    if not os.path.isfile(path):
        raise layout.CheckError("no power report %s" % path)
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["Total"] and len(words) >= 5:
                return float(words[4]) * 1e3
    raise layout.CheckError("%s has no Total line" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("spef", help="final parasitics")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--period-ps", type=int, default=941)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--cycles", type=int, default=4000, help="clk cycles of the idle window")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--vcd", help="an earlier run's dump, with its window.txt beside it, in place of a new run")
    parser.add_argument("--sim", default=os.environ.get("SIM_NETLIST", ""), help="simulator command")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"), help="timer command")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    vcd = os.path.abspath(args.vcd) if args.vcd else os.path.join(work, "idle.vcd")
    marker = os.path.join(os.path.dirname(vcd), "window.txt")
    problems = []
    try:
        for path in [args.netlist, args.spef, args.sdc] + args.models:
            if not os.path.isfile(path):
                raise layout.CheckError("no file %s" % path)

        netlist_file = os.path.join(work, "bru_logical.v")
        logical_netlist(args.netlist, netlist_file)

        # Activity of the idle window
        if not args.vcd:
            for path in (marker, vcd):
                if os.path.exists(path):
                    os.remove(path)
            ports = netlist_sim.top_ports(netlist_file, "bru")
            tb_file = os.path.join(work, "power_idle_tb.sv")
            with open(tb_file, "w") as stream:
                stream.write(testbench(ports, args.period_ps, args.cycles, vcd, marker))
            cells = netlist_sim.cell_models(work)
            status = netlist_sim.simulate(args.sim, [tb_file, netlist_file] + args.models + cells,
                                          "power_idle_tb", work, os.path.join(work, "sim.log"))
            if status != 0:
                raise layout.CheckError("the simulation failed (exit %d), see %s/sim.log" % (status, work))
        if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
            raise layout.CheckError("no activity dump %s" % vcd)
        start, end, run_problems = read_marker(marker, args.period_ps, args.cycles)
        problems += run_problems

        # Power at the corner, with the final parasitics
        for name in ("instances.tsv", "annotation.txt", "report_power.txt"):
            if os.path.exists(os.path.join(work, name)):
                os.remove(os.path.join(work, name))
        env = dict(os.environ, IDLE_WORK=work, IDLE_NETLIST=netlist_file,
                   IDLE_SPEF=os.path.abspath(args.spef), IDLE_SDC=os.path.abspath(args.sdc), IDLE_VCD=vcd,
                   IDLE_SCOPE="power_idle_tb/dut", IDLE_CORNER=args.corner, CLK_PERIOD_PS=str(args.period_ps))
        env.pop("SCAN_EN_FREE", None)
        log = os.path.join(work, "sta.log")
        with open(log, "w") as stream:
            status = subprocess.run(args.sta.split() + ["-no_init", "-exit", os.path.join(HERE, "power_idle.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=work).returncode
        with open(log) as stream:
            finished = "IDLE POWER WRITTEN" in stream.read()
        if status != 0 or not finished:
            raise layout.CheckError("the timer failed (exit %d), see %s" % (status, log))
        counts = read_annotation(os.path.join(work, "annotation.txt"))
        report_mw = read_total(os.path.join(work, "report_power.txt"))
        rows = breakdown.read_table(os.path.join(work, "instances.tsv"))
        netlist = breakdown.Netlist(netlist_file, "bru")
        netlist.link(breakdown.lef_outputs([os.path.join(breakdown.PLATFORM, path) for path in breakdown.KIT_LEFS]))
        kinds, below_gate = breakdown.classify(netlist, ["clk", "pclk"], "spare_")
    except (layout.CheckError, breakdown.BreakdownError, OSError, ValueError, IndexError) as error:
        layout.fail_to_run(NAME, error)

    # Coverage of the dump
    pins = sum(counts.values())
    annotated_pct = 100.0 * counts["vcd"] / pins
    if annotated_pct < MIN_ANNOTATED_PCT:
        problems.append("the dump gives the activity of %d of %d pins (%.1f%%, at least %.0f%%)"
                        % (counts["vcd"], pins, annotated_pct, MIN_ANNOTATED_PCT))
    for label, names in (("have no power figures", set(netlist.masters) - set(rows)),
                         ("have power figures but are not in the netlist", set(rows) - set(netlist.masters))):
        if names:
            problems.append("%d instances %s, such as %s" % (len(names), label, sorted(names)[0]))

    # The block less its macros, split
    split = dict.fromkeys(SPLIT, 0.0)
    details = {label: {} for label in SPLIT}
    units = breakdown.units(netlist, kinds)
    macros = 0.0
    macro_count = 0
    for name, (cell, values) in rows.items():
        kind = kinds.get(name)
        if kind is None:
            continue
        if kind == "macro":
            macros += values[3]
            macro_count += 1
            continue
        dynamic = values[0] + values[1]
        flavour = breakdown.VT.search(cell)
        add(split, details, "leakage", "%sVT cells" % flavour.group(1) if flavour else "other cells", values[2])
        if kind == "clock_gate":
            add(split, details, "clock tree above the gates", "clock gates", dynamic)
        elif kind == "clock_tree" and name not in below_gate:
            add(split, details, "clock tree above the gates", "clock buffers", dynamic)
        elif breakdown.SEQUENTIAL.match(cell) and kind == "spare":
            add(split, details, "ungated flops", "spare flops", dynamic)
        elif kind == "flop_ungated":
            add(split, details, "ungated flops", "in %s" % units[name], dynamic)
        elif kind == "flop_gated":
            add(split, details, "gated flops", "in %s" % units[name], dynamic)
        elif kind == "clock_tree":
            add(split, details, "rest", "clock buffers below the gates", dynamic)
        else:
            add(split, details, "rest", dict(breakdown.KINDS)[kind], dynamic)
    table_mw = sum(values[3] for _, values in rows.values())
    block_mw = table_mw - macros
    if abs(table_mw - report_mw) > TOLERANCE_MW:
        problems.append("the instances add up to %.3f mW, the timer's total is %.3f mW" % (table_mw, report_mw))

    print("Idle power of %s at %d ps, corner %s, %d clk cycles from %.1f ns to %.1f ns after CTRL.enable was written"
          % (args.netlist, args.period_ps, args.corner, args.cycles, start, end))
    print("  pins by the origin of their activity: %s (%.1f%% from the dump)"
          % (", ".join("%s %d" % item for item in sorted(counts.items())), annotated_pct))
    print("  %-32s %9s %7s" % ("", "mW", "share"))
    for label in SPLIT:
        print("  %-32s %9.4f %6.1f%%" % (label, split[label], 100.0 * split[label] / block_mw if block_mw else 0.0))
        shown = sorted(details[label].items(), key=lambda item: -item[1][1])[:4]
        for detail, (count, value) in shown:
            if value > 0.00005:
                print("    %-30s %9.4f  (%s cells)" % (detail, value, "{:,}".format(count)))
    print("  %-32s %9.4f" % ("total without the macros", block_mw))
    print("  left out: the %d macro instances' internal, switching and leakage power, %.4f mW, and the "
          "sign-off's fixed macro figures" % (macro_count, macros))
    for text in problems:
        print("  " + text)
    verdict = "FAIL" if problems else "PASS"
    print("%s %s: %.4f mW without the macros over %d idle cycles, %.1f%% of the pins' activity from the dump"
          % (verdict, NAME, block_mw, args.cycles, annotated_pct))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
