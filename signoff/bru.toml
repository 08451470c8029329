# Gozo-BRU sign-off of the hardened block bru
include = ["signoff/bru.limits.toml", "signoff/bru.common.toml"]
design = "design.json"

# The routed layout; -D layout=build/bru/place runs the netlist checks on the placed one
[vars]
layout = "build/bru/final"
synth = "build/bru/synth.v"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# Faults special to this project: each is planted in a copy and must turn
# a passing item into a failing one
[[fault]]
patch = "tests/faults/extra_stall.patch"
fails = "bench:run/test=workload"

# Power from the sustained workload
[power]
workload = "test=workload"
