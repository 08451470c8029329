# Gozo-BRU: the specification's limits for the hardened block bru at its 1.125 GHz speed grade (ASAP7)
# Same as bru.limits.toml but for the core clock period and the macro powers, which scale with it
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop is judged at the slow corner, with the stated macro powers at
# full rate scaled from 941 ps to 888 ps (9 and 2 mW times 941/888)
[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 9.54
macro_mw.fakeregfile_128x64 = 2.12

# core clock, functional mode: 1.125 GHz, rounded down to the picosecond
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ingress from the adjacent bounds unit
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# egress to the L1 write port
[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# sustained workload: one arrival a cycle except the two read cycles of each completion
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# completing arrival to the first egress beat, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 16

# outline: the same as the 1.0625 GHz grade's, so the chip takes either (198.72 x 172.80 um)
[[goal]]
figure = "die_area_um2"
max = 34339
