"""Gate-level simulation of a netlist with the kit's cell models."""

import os
import re
import shlex
import subprocess

from layout import CheckError

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def cell_models(out_dir):
    """The kit ships models of its RVT cells only. The LVT and SLVT cells share
    their function, so run-time copies are made under those names. The shared
    primitives keep their include guards, so they are defined once."""
    paths = []
    for name in MODEL_FILES:
        source = os.path.join(MODEL_DIR, name)
        if not os.path.isfile(source):
            raise CheckError("no kit cell model %s" % source)
        paths.append(source)
        with open(source) as stream:
            text = stream.read()
        for vt in ("L", "SL"):
            target = os.path.join(out_dir, name.replace("_RVT_", "_%sVT_" % vt))
            with open(target, "w") as stream:
                stream.write("// run-time copy of %s with the cells renamed to _ASAP7_75t_%s\n" % (source, vt))
                stream.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text))
            paths.append(target)
    return paths


def top_ports(netlist, top):
    """Ports of the top module as (direction, msb, lsb, name); msb is None for a scalar."""
    ports = []
    inside = False
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")
    with open(netlist) as stream:
        for line in stream:
            if not inside:
                inside = re.match(r"^\s*module\s+%s\b" % re.escape(top), line) is not None
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = pattern.match(line)
            if match:
                msb = int(match.group(2)) if match.group(2) else None
                lsb = int(match.group(3)) if match.group(3) else None
                ports.append((match.group(1), msb, lsb, match.group(4)))
    if not ports:
        raise CheckError("no module %s with ports in %s" % (top, netlist))
    return ports


def declare(port, kind):
    direction, msb, lsb, name = port
    width = "" if msb is None else "[%d:%d] " % (msb, lsb)
    return "    %s %s%s;" % (kind, width, name)


# Bench lines that every netlist bench shares: its module with a reg for
# each input and a wire for each output, the block's instance, and every
# input but the clocks held low
def bench_module(module, ports):
    lines = ["`timescale 1ns/1ps", "module %s;" % module]
    for port in ports:
        lines.append(declare(port, "reg" if port[0] == "input" else "wire"))
    return lines


def block_instance(ports):
    return ["    bru dut (", ",\n".join("        .%s(%s)" % (p[3], p[3]) for p in ports), "    );"]


def inputs_low(ports):
    return ["        %s = 0;" % p[3] for p in ports if p[0] == "input" and p[3] not in ("clk", "pclk")]


def simulate(command, files, top, work_dir, log):
    """Runs the simulator command (from the make include) on a file list."""
    if not command:
        raise CheckError("no simulator command: set SIM_NETLIST")
    file_list = os.path.abspath(os.path.join(work_dir, "files.f"))
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    argv = shlex.split(command) + ["-f", file_list, "--top", top]
    with open(log, "w") as stream:
        stream.write("# %s\n" % " ".join(argv))
        stream.flush()
        result = subprocess.run(argv, stdout=stream, stderr=subprocess.STDOUT, cwd=work_dir)
    return result.returncode


def instance_name(text):
    """One spelling for names from DEF (escaped brackets) and Verilog (escaped identifiers)."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace("\\", "")
