# Gozo-BRU sign-off trial of a throwaway metal-only ECO of ECO 1's size at
# 1.125 GHz (888 ps): read-only copies of ERR_SLOT's slot field and STATUS's
# errors flag at 0x020, with the copied slot's group as a one-hot field,
# wired from spare cells on the release's final layout
include = ["signoff/bru_1125.limits.toml", "signoff/bru.common.toml"]
design = "$eco_build/design_888.json"

# The ECO's folder and the release it starts from. A run from another
# folder names them with -D.
[vars]
eco_build = "build/bru-rehearse"
base = "build/bru"

[files]
synth = "$eco_build/synth.v"
def = "$eco_build/rehearse.def"
gds = "$eco_build/rehearse.gds"

# Modes, with the core clock at this grade's period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "888" }

# The release's faults, planted in the patched copy
[[fault]]
patch = "tests/faults/extra_stall.patch"
build = "make eco-src ECO=rehearse ECO_BUILD=$eco_build"
fails = "bench:run/test=workload,cases=cases"

[[fault]]
patch = "tests/faults/slot_bit.patch"
build = "make eco-src ECO=rehearse ECO_BUILD=$eco_build"
fails = "bench:run/test=slot_limit,cases=cases"

[[fault]]
patch = "tests/faults/eco2_nodes_clear.patch"
build = "make eco-src ECO=rehearse ECO_BUILD=$eco_build"
fails = "bench:run/test=registers,cases=cases"

# Power from the sustained workload (the run's name carries the copy's
# cases)
[power]
workload = "test=workload,cases=cases"

# The release's final layout is the start. Its base layers (every cell, fill
# included, in its place), its pins and its outline stay: only metal and
# vias change. The start is the DEF that the final stage writes beside its
# database, because the sign-off's OpenROAD cannot read the router's .odb.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "outline"]

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "clock_skew_ns"
max = 0.080

[[goal]]
figure = "placed_cells"
max = 57000

[[goal]]
figure = "power_mw"
max = 100
