# Gozo-BRU sign-off of release 1.3: ECO 1 on release 1.2's final layout
include = ["signoff/bru.limits.toml", "signoff/bru.common.toml"]
design = "build/bru-eco1/design.json"

[files]
synth = "build/bru-eco1/synth.v"
def = "build/bru-eco1/eco1.def"
gds = "build/bru-eco1/eco1.gds"

# Release 1.2's final layout is the start. Ports, pins and their order, the
# outline, every placed cell and the clock tree stay as they were.
[frozen]
start = "build/bru/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "ECO 1 replaces the read logic of ERR_SLOT[22:16] and STATUS[25] and adds seven flops on the ERR_SLOT counter's gated clock leaf"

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
min = 98.51
