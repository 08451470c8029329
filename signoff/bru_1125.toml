# Gozo-BRU sign-off of the hardened block bru at 1.125 GHz (888 ps)
include = ["signoff/bru_1125.limits.toml", "signoff/bru.common.toml"]
design = "designs/bru_1125.json"

# The routed layout, the same one for both speed grades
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
vars = { CLK_PERIOD_PS = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "888" }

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

[[goal]]
figure = "placed_cells"
max = 57000

# Power at this grade is recorded; the block's plan gives it 100 mW
[[goal]]
figure = "power_mw"
max = 100
