# Gozo-BRU: wide-BVH refit unit, hardened block `bru`

`bru` refits the bounding boxes of a wide bounding-volume hierarchy for a GPU
ray-tracing core. It takes child boxes from the core's bounds unit, merges
each node's children, requantizes them to the node's exponent and writes
80-byte nodes to L1. It is hardened in ASAP7 as the macro `bru`, with four
256x256 SRAM banks, a 128x64 register file and two requantizer lanes, and the
chip places it 96 times, half of the copies mirrored. The Gozo-BRU
specification and the Gozo-BRU interface (`doc/`) describe it, beside the
design review and the integration notes.

![Routed layout of release 1.3 (ECO 1 on release 1.2's layout), run R37](runs/layout.png)

## Status

**Release 1.3 is commit f89542d, signed off as a whole by its release run
R38**: SIGNOFF PASS with the release bars and the own checks 9 of 9, on one
build from a fresh clone with an empty cache
([R38: release run of release 1.3](runs/r38_release.rst)). The tree now
carries release 1.3's RTL (ECO 1 folded in) and is being closed at a second
speed grade, 1.125 GHz (888 ps), on the same outline and pins, with figures
that will come from its own runs.

| Target | Limit | 1.0625 GHz (941 ps) measured, R38 | 1.125 GHz (888 ps) measured |
|---|---|---|---|
| Sign-off of the ECO layout | SIGNOFF PASS, locked limits | PASS with the release bars, 31 groups (lock, frozen, equivalence with the patched RTL, both modes at SS, TT and FF) | not yet run |
| Release 1.2 still signed off | SIGNOFF PASS, R34's database | PASS with the release bars, figures equal to R34's, layout equal byte for byte in two builds from empty caches | not yet run |
| ECO: unchanged cells moved | none | 0 moved, 0 resized | not yet run |
| ECO: cells added, removed | at most 300, at most 100 | 152 (146 of the change, 6 hold cells), 9 | not yet run |
| ECO: nets routed again | at most 1,000 | 358 | not yet run |
| ECO: ports, pins, pin order, outline, clock tree | unchanged, but the new flops on the tree | unchanged, the 7 new flops on the ERR_SLOT gate's leaf, listed by name | not yet run |
| Clock period | 941 ps, 888 ps | setup slack +28.7 ps (sign-off, all modes and corners) | not yet run |
| Hold | 0 | +6.9 ps (sign-off, FF) | not yet run |
| Clock insertion, skew | 350 ps, 80 ps | 230.2 ps, 64.7 ps over SS, TT and FF (own check) | not yet run |
| Power | release 1.3 no higher than 67.1 mW, the new layout at most 70.4 mW at 941 ps | 67.05 mW (R34: 67.05) | not yet run |
| Placed cells | at most 55,000 | 54,331 (R34: 54,188) | not yet run |
| Throughput | 100% | 100.00% (bench) | not yet run |
| Latency | 16 cycles without contention | 16 cycles (bench) | not yet run |
| Coverage, mutants | coverage at least R34's, mutants 85% | lines 100%, branches 98.5% (R34: 98.5%), mutants 90.0%, the extra_stall and eco1_slot_bit faults caught | not yet run |
| Liberty views against flat timing | 10 ps on each port's setup, hold, late and early clock to output at SS, TT and FF | 0.4 ps worst over 4,272 arcs (own check) | not yet run |
| Pin match, abstract | both orientations | every pin on track in R0 and MY, every shape inside the outline, LEF equal to release 1.2's and the pin map too but for its header line (own check) | not yet run |
| Scan | 17 chains, balanced, shift through every chain | chains 4 to 10 at 807 flops, the other core chains at 806, chain 16 at 91, every chain shifts (own check) | not yet run |
| Lane count | 2 to 4 | 2, set by trial synthesis in R17 (four lanes placed 65,914 cells) | not yet run |
| Starting utilization | 56 +- 2.5% | 55.9%, 61.0% placed (own check) | not yet run |
| SLVT share | at most 32% | 23.7% (own check) | not yet run |
| Die | roughly square, goal at most 34,339 um2 | 198.72 x 172.80 um (34,339 um2) | not yet run |
| Static IR drop | 2% (block's planned share 1%), with the banks and register file at 9 and 2 mW at 941 ps, 9.54 and 2.12 mW at 888 ps | 0.81% (5.1 mV) | not yet run |
| DRC, LVS | clean | pass, the deck on 72 of 360 windows, LVS with the macros as black boxes | not yet run |

### Releases

A release is signed off as a whole when its release run gives SIGNOFF PASS
with the release bars and every own check passes on the same build.

| Release | Commit | Release run | Signed off as a whole | What changed |
|---|---|---|---|---|
| 1.0 | dae6d24 | R21 (`runs/r21_release.rst`) | yes (own Liberty check then judged setup, hold and late clock to output only) | two lanes at the planned size, hand-off views |
| 1.1 | 8b8cf05 | R32 (`runs/r32_release.rst`) | no: SIGNOFF PASS with the release bars, own checks 8 of 9 (hand-off Liberty views 10.9 ps from flat timing, limit 10) | scan chains ordered on the clock tree, hold repaired once on global routes with the kit's delay cells: 384 hold cells in place of 5,717 |
| 1.2 | ce3bafb | R35 (`runs/r35_release.rst`) | yes: SIGNOFF PASS with the release bars, own checks 9 of 9 | hand-off Liberty views written with tied inputs timed as the sign-off does (0.5 ps from flat timing), the early clock to output judged too; same layout as 1.1 |
| 1.3 | f89542d | R38 (`runs/r38_release.rst`) | yes: SIGNOFF PASS with the release bars for the ECO layout and for release 1.2's, own checks 9 of 9 on the ECO layout | functional ECO 1 on release 1.2's layout: ERR_SLOT[22:16] and STATUS[25]; 152 cells added, 9 removed, 358 nets routed again, seven chains one flop longer |

How releases 1.0 and 1.1 were rebuilt from their commits is in
[Release history and open items in detail](runs/history.rst).

### Open

- ECO 1: a drop that beats a meeting ERR_SLOT write in the slot field alone is not caught by the testbench ([R36 onwards: functional ECO 1](runs/r36_eco1.rst), Tests of the patched copy).
- ECO 1: ERR_SLOT is first read 16 `pclk` cycles after a core reset, and the slot field's hold branch cannot be reached ([R36 onwards](runs/r36_eco1.rst), Tests of the patched copy).
- ECO 1: the change is taken within `u_regs` alone, and 18 endpoints elsewhere keep release 1.2's logic ([R36 onwards](runs/r36_eco1.rst), How the netlist change is found).
- ECO 1: shift mode's worst setup fell from +205.4 to +149.8 ps, functional timing unchanged ([R36 onwards](runs/r36_eco1.rst), Sign-off trial of attempt 2).
- ECO 1: the tester's stuck-at patterns must be generated again for release 1.3's chains ([integration notes](doc/integration.rst), Release 1.3).
- Byte identity with R34's and R37's own build files could not be checked ([R38: release run of release 1.3](runs/r38_release.rst), Byte for byte).
- Tied inputs: 9,033 cells have two inputs on one net, timed one at a time, and joint switching was not simulated ([R33 and R34](runs/r33_liberty_views.rst), The cause: two timers, and Attempt 1).
- The delivered SPEF reads the block more cautiously than the sign-off's own extraction, for a cause not looked into ([R33 and R34](runs/r33_liberty_views.rst), Attempt 1).
- 346 functional hold cells are left, 323 on input ports and 23 between `u_union`'s gate groups ([R23 onwards](runs/r23_hold_recovery.rst), R31).
- The scan order changes with each layout, and CI's scan check sees the chains at the scan stage only ([integration notes](doc/integration.rst), Scan, and [R23 onwards](runs/r23_hold_recovery.rst), R25).
- Wire length rose from 494,980 to 526,958 um (R20 to R31), 74% of it at most on nets that carry a chain link ([R33 and R34](runs/r33_liberty_views.rst), Chain wire of release 1.0).
- Mutant survivors 5, 6 and 24 (27 of 30 killed): 5 is argued harmless ([R13 and R14](runs/r13_r14_signoff_pass.rst), R15) and 6 and 24 are proved equivalent by SAT ([R18 to R20](runs/r18_r20_two_lane_closure.rst), R20).
- 89% of lane 0's cells lie in the west half below its banks ([R23 onwards](runs/r23_hold_recovery.rst), R31).
- The SRAM models have a typical view only, so timing through them, power and IR drop are estimates ([integration notes](doc/integration.rst), Known limits).
- The banks and the register file have no layout in the kit, so the GDS holds empty cells and LVS and DRC do not see inside them ([integration notes](doc/integration.rst), Known limits).
- The sign-off's DRC deck ran on 72 of the die's 360 windows, drawn by a seed ([integration notes](doc/integration.rst), Known limits).
- The lane-to-child mapping is written twice in the RTL ([Release history and open items in detail](runs/history.rst), The lane mapping).
- Runs R02 to R05 exist only as rows of the runs table ([Runs](runs/README.rst)).
- The sign-off's functional mode holds `scan_en` low, and the free `scan_en` is the layout's own view only ([R13 and R14](runs/r13_r14_signoff_pass.rst), R13).

## Build and test

The test command, which `.ci/run` calls in CI, is `make ci`.

- `make final` builds synthesis to the routed GDS under `build/bru`.
- `make views` writes the hand-off views to `build/bru/views` ([integration notes](doc/integration.rst), Hand-off views).
- `make signoff` rebuilds what changed, runs the machine's `signoff` command on the configurations in `signoff/` and then the own checks (`checks/`).
- `make bench` runs the testbench in both simulators.

Releases 1.2 and 1.3 are rebuilt from their own commits, ce3bafb and
f89542d, by make in a clone of that commit. R38 did both and compared the
results with its digests in `runs/build.sha256`
([R38: release run of release 1.3](runs/r38_release.rst), Byte for byte).
The runs are listed in [Runs](runs/README.rst).

## Tools

The project needs the machine's `signoff` command, OpenROAD and its timer,
KLayout, Verilator, Yosys (the mutant proof), Python 3, Tcl, GNU make, git,
patch and ImageMagick (the pictures). The team's synthesis, layout,
simulation and equivalence tools, with their versions and the step that each
runs, are listed in `tools/README.rst`.
