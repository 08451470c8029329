# Gozo-BRU sign-off of release 1.3: ECO 1 on release 1.2's final layout
include = ["signoff/bru.limits.toml", "signoff/bru.common.toml"]
design = "build/bru-eco1/design.json"

[files]
synth = "build/bru-eco1/synth.v"
def = "build/bru-eco1/eco1.def"
gds = "build/bru-eco1/eco1.gds"

# A fault special to the ECO: the patch loses bit 0 of the dropped slot,
# which the copy's slot_limit run must catch
[[fault]]
patch = "tests/faults/eco1_slot_bit.patch"
build = "make eco-src"
fails = "bench:run/test=slot_limit,cases=cases"

# Power from the sustained workload (the run's name carries the copy's
# cases)
[power]
workload = "test=workload,cases=cases"

# Release 1.2's final layout is the start. Ports, pins and their order, the
# outline, every placed cell and the clock tree stay as they were.
[frozen]
start = "build/bru/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # read data of ERR_SLOT[22:16] and STATUS[25]: the old multiplexer cells of
    # rdata_core[16] to [22] and [25], removed once their copies from the
    # patched netlist drive those flops
    "u_regs._1003_", "u_regs._1004_", "u_regs._1007_", "u_regs._1010_", "u_regs._1013_",
    "u_regs._1016_", "u_regs._1018_", "u_regs._1020_", "u_regs._1026_",
    # the slot field: seven new flops on the leaf of the ERR_SLOT counter's clock gate
    "u_regs.err_slot_last[0]$_SDFFE_PP0P_", "u_regs.err_slot_last[1]$_SDFFE_PP0P_",
    "u_regs.err_slot_last[2]$_SDFFE_PP0P_", "u_regs.err_slot_last[3]$_SDFFE_PP0P_",
    "u_regs.err_slot_last[4]$_SDFFE_PP0P_", "u_regs.err_slot_last[5]$_SDFFE_PP0P_",
    "u_regs.err_slot_last[6]$_SDFFE_PP0P_",
]
reason = "ECO 1 replaces the read logic of ERR_SLOT[22:16] and STATUS[25], and adds the seven flops of the slot field on the ERR_SLOT counter's gated clock leaf"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "clock_skew_ns"
max = 0.080

[[goal]]
figure = "power_mw"
max = 67.1

[[goal]]
figure = "placed_cells"
max = 55000

[[goal]]
figure = "mutants_percent"
min = 85

# coverage of release 1.2's sign-off run R34
[[goal]]
figure = "lines_percent"
min = 100

[[goal]]
figure = "branches_percent"
min = 98.513
