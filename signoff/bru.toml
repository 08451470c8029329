# Gozo-BRU sign-off of the hardened block bru at 1.0625 GHz (941 ps)
include = ["signoff/bru.limits.toml", "signoff/bru.common.toml"]
design = "design.json"

# The routed layout, the same one for both speed grades; -D layout=build/bru/place
# runs the netlist checks on the placed one
[vars]
layout = "build/bru/final"
synth = "build/bru/synth.v"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# Modes, with the core clock at this grade's period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "941" }

# Faults special to this project: each is planted in a copy and must turn
# a passing item into a failing one
[[fault]]
patch = "tests/faults/extra_stall.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/slot_bit.patch"
fails = "bench:run/test=slot_limit"

# The L1 back-pressure flag, STATUS[26], ignores a write to NODES: the
# registers run must catch it
[[fault]]
patch = "tests/faults/eco2_nodes_clear.patch"
fails = "bench:run/test=registers"

# Power from the sustained workload
[power]
workload = "test=workload"

# The layout is closed at 888 ps, and its cells may cost at most 5% more
# power at this grade than release 1.3's 67.05 mW (run R38)
[[goal]]
figure = "power_mw"
max = 70.4

[[goal]]
figure = "placed_cells"
max = 57000
