# Gozo-BRU: wide-BVH refit unit, hardened block `bru`

`bru` refits the bounding boxes of a wide bounding-volume hierarchy for a GPU
ray-tracing core. It takes child boxes from the core's bounds unit, merges
each node's children, requantizes them to the node's exponent and writes
80-byte nodes to L1. It is hardened in ASAP7 as the macro `bru`, with four
256x256 SRAM banks, a 128x64 register file and two requantizer lanes, and the
chip places it 96 times, half of the copies mirrored. The Gozo-BRU
specification and the Gozo-BRU interface (`doc/`) describe it, beside the
design review and the integration notes.

![Routed layout of release 2.1, run R56](runs/layout.png)

## Status

**Release 2.1 is commit b96a1b9, signed off as a whole at both speed grades
by its release run R56**: SIGNOFF PASS with the release bars at 888 ps
(`signoff/bru_1125.toml`) and at 941 ps (`signoff/bru.toml`), 30 groups
each, the own checks 10 of 10 and the drop-in comparison with release 1.3
on the same build from a fresh clone with an empty cache
([R56: release run of release 2.1](runs/r56_release.rst)). Release 2.1 is
release 2.0's RTL on a new layout with 1,080 spare cells in its base layers
for metal-only ECOs ([R46 onwards: spare cells](runs/r46_r54_spare_cells.rst),
specification, Spare cells), rehearsed once through to a sign-off trial
([R55: metal-only ECO rehearsal](runs/r55_metal_eco_rehearsal.rst)). The
closing record run R54 recorded both grades on the released layout.

| Target | Limit | 1.125 GHz (888 ps), R56 | 1.0625 GHz (941 ps), R56 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, the grade's locked limits, release bars | PASS, 30 groups | PASS, 30 groups |
| Setup, both modes, SS, TT and FF | 0; at least +15 ps at SS at 888 ps | +23.4 ps (functional, SS; release 2.0: +25.6) | +76.4 ps (functional, SS) |
| Hold | 0 | +4.2 ps (FF) | +4.2 ps (FF) |
| Port budgets | 380 ps in, 470 ps out, APB 1.8 ns | met (sign-off sdc and slack groups) | met |
| Clock insertion, skew | 350 ps, 80 ps | 244.0 ps, 71.0 ps over SS, TT and FF (own check) | the same tree |
| Power | recorded, plan 100 mW; at most 70.4 mW at 941 ps | 71.61 mW | 67.74 mW (release 2.0: 67.38) |
| Placed cells | at most 57,000 with the spares | 55,814, 1,080 of them spares (release 2.0: 54,661) | the same layout |
| Spare cells | at most 2% of placed cells, every cell within reach of each kind | 1,080 in 60 clusters, 1.93%; reach 18.8 um in the band (20 stated), 98.3 um in the channels (own check) | the same layout |
| Metal-only ECO | frozen (base layers, pins, outline), equiv, rtl, slack, routing, drc, lvs pass | pass on a throwaway STATUS bit from 3 spares (R55) | the same layout |
| Hold cells | at most 500 | 269 (flow's count) | the same layout |
| Throughput, latency | 100%, at most 16 cycles | 100%, 16 cycles (bench) | 100%, 16 cycles |
| Coverage, mutants | lines 100%, branches 98.5%, mutants 85% | lines 100%, branches 98.53%, mutants 90%, both faults caught | the same |
| Liberty views against flat timing | 10 ps, every port arc at SS, TT and FF | 0.6 ps worst over 4,272 arcs (own check, timed at 888 ps) | the views serve both grades |
| Drop-in | outline, pins, power pins and pin map as release 1.3's and 2.0's | equal (`make dropin`) | the same layout |
| Pin match, abstract | both orientations | every pin on track in R0 and MY, every shape inside the outline (own checks) | the same layout |
| Scan | 17 chains, ends within 50 um of their pins, shift through every chain | 2 chains of 811 flops, 14 of 810, 1 of 92 on `pclk`, spare flops included and none at an end; every chain shifts (own check, CI) | the same layout |
| Starting utilization | 56 +- 2.5% | 56.0%, 61.7% placed (own check) | the same layout |
| SLVT share | at most 32% | 25.6% (own check) | the same layout |
| Die | 198.72 x 172.80 um (34,339 um2) | unchanged | unchanged |
| Static IR drop | 2% per rail (block's share 1%), macros at the grade's full rate | 0.86% (5.4 mV), macros at 9.54 and 2.12 mW | 0.81% (5.1 mV), macros at 9 and 2 mW |
| DRC, LVS | clean | pass, the deck on 72 of 360 windows, LVS with the macros as black boxes | pass |

### Releases

A release is signed off as a whole when its release run gives SIGNOFF PASS
with the release bars and every own check passes on the same build.

| Release | Commit | Release run | Signed off as a whole | What changed |
|---|---|---|---|---|
| 1.0 | dae6d24 | R21 (`runs/r21_release.rst`) | yes (own Liberty check then judged setup, hold and late clock to output only) | two lanes at the planned size, hand-off views |
| 1.1 | 8b8cf05 | R32 (`runs/r32_release.rst`) | no: SIGNOFF PASS with the release bars, own checks 8 of 9 (hand-off Liberty views 10.9 ps from flat timing, limit 10) | scan chains ordered on the clock tree, hold repaired once on global routes with the kit's delay cells: 384 hold cells in place of 5,717 |
| 1.2 | ce3bafb | R35 (`runs/r35_release.rst`) | yes: SIGNOFF PASS with the release bars, own checks 9 of 9 | hand-off Liberty views written with tied inputs timed as the sign-off does (0.5 ps from flat timing), the early clock to output judged too; same layout as 1.1 |
| 1.3 | f89542d | R38 (`runs/r38_release.rst`) | yes: SIGNOFF PASS with the release bars for the ECO layout and for release 1.2's, own checks 9 of 9 on the ECO layout | functional ECO 1 on release 1.2's layout: ERR_SLOT[22:16] and STATUS[25]; 152 cells added, 9 removed, 358 nets routed again, seven chains one flop longer |
| 2.0 | 63bd455 | R45 (`runs/r45_release.rst`) | yes: SIGNOFF PASS with the release bars at 888 ps and at 941 ps, own checks 9 of 9, drop-in equal to release 1.3 | a new layout of release 1.3's RTL closed at 888 ps for both speed grades: scan flops sized by repair, the ingress port gates hung higher on the tree (369 hold cells), chain ends nearest their pins |
| 2.1 | b96a1b9 | R56 (`runs/r56_release.rst`) | yes: SIGNOFF PASS with the release bars at 888 ps and at 941 ps, own checks 10 of 10, drop-in equal to release 1.3 and 2.0 | release 2.0's RTL on a new layout with 1,080 spare cells in 60 clusters for metal-only ECOs, the metal-only ECO route (rehearsed in R55), 269 hold cells |

How releases 1.0 and 1.1 were rebuilt from their commits is in
[Release history and open items in detail](runs/history.rst).

### Open

- Release 2.1: spare flops hang ungated on existing leaves; 18 whose leaf's flop lies over 30 um away (up to 93 um) have a clock buffer of their own, and the register spread at SS is 46.1 ps against 37.5 with gated spare flops, which the sign-off's equivalence check could not decide ([R46 onwards](runs/r46_r54_spare_cells.rst), R49 to R53).
- Release 2.1: a change of ECO 1's size (139 cells, 7 flops) is beyond the spares' reach and needs new base masks; about 30 cells near the register block fit (specification, Spare cells).
- Release 2.1: the rehearsal used no spare flop on the released layout; a new register was tried only on R48's layout, and one below a clock gate not at all ([R55](runs/r55_metal_eco_rehearsal.rst), What failed or went unchecked).
- Release 2.1: the critical cones that keep spares away are taken at placement, before legalization and the tree, and are not checked again on the routed layout; the two classes closed at +17.2 and +23.9 ps in the flow's view ([R46 onwards](runs/r46_r54_spare_cells.rst), Cost).
- Release 2.1: the metal-only ECO route needs the z3 prover; CI does not run it.
- Release 2.1: the tester's chain file is new and the stuck-at patterns must be made again for its chains, spare flops included; the project makes none ([integration notes](doc/integration.rst), Release 2.1).
- Release 2.0: most of its 369 hold cells sit on input-pin paths (the APB side's and the ingress entries' that still miss), as R42's census showed ([R39 onwards](runs/r39_r42_1125_grade.rst), Hold cells: attempt 2).
- Release 2.0: the child select and union-to-exponent classes are the worst at 888 ps, about +20 ps in the flow's view; the child select could be registered one stage earlier if a later change needs the margin ([R39 onwards](runs/r39_r42_1125_grade.rst), The trial at 888 ps).
- Release 2.0: the SLVT share at placement fell from 26.4% to 19.3% when repair could size the scan flops, for a cause not looked into ([R39 onwards](runs/r39_r42_1125_grade.rst), Attempt 1).
- Release 1.3, ECO 1: a drop that beats a meeting ERR_SLOT write in the slot field alone is not caught by the testbench ([R36 onwards: functional ECO 1](runs/r36_eco1.rst), Tests of the patched copy).
- Release 1.3, ECO 1: ERR_SLOT is first read 16 `pclk` cycles after a core reset, and the slot field's hold branch cannot be reached ([R36 onwards](runs/r36_eco1.rst), Tests of the patched copy).
- Release 1.3, ECO 1: shift mode's worst setup fell from +205.4 to +149.8 ps, functional timing unchanged ([R36 onwards](runs/r36_eco1.rst), Sign-off trial of attempt 2).
- Release 1.3, ECO 1: the tester's stuck-at patterns must be generated again for release 1.3's chains ([integration notes](doc/integration.rst), Release 1.3).
- Byte identity with R34's and R37's own build files could not be checked ([R38: release run of release 1.3](runs/r38_release.rst), Byte for byte).
- Tied inputs: 9,033 cells have two inputs on one net, timed one at a time, and joint switching was not simulated ([R33 and R34](runs/r33_liberty_views.rst), The cause: two timers, and Attempt 1).
- The delivered SPEF reads the block more cautiously than the sign-off's own extraction, for a cause not looked into ([R33 and R34](runs/r33_liberty_views.rst), Attempt 1).
- The scan order changes with each layout, and CI's scan check sees the chains at the scan stage only ([integration notes](doc/integration.rst), Scan, and [R23 onwards](runs/r23_hold_recovery.rst), R25).
- Wire length rose from 494,980 to 526,958 um (R20 to R31; release 2.0: 512,574 um), 74% of it at most on nets that carry a chain link ([R33 and R34](runs/r33_liberty_views.rst), Chain wire of release 1.0).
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
- `make eco-layout ECO=name ECO_SCOPE=unit ECO_MODE=metal` wires a change from the spare cells on a release's final layout, with no new base masks (Functional ECOs, Metal-only ECOs, in `eco/`).

Releases 1.2, 1.3 and 2.0 are rebuilt from their own commits, ce3bafb,
f89542d and 63bd455, by make in a clone of that commit (release 2.0's
release run R45 did so from an empty cache). R38 did both and compared the
results with its digests in `runs/build.sha256`
([R38: release run of release 1.3](runs/r38_release.rst), Byte for byte).
The runs are listed in [Runs](runs/README.rst).

## Tools

The project needs the machine's `signoff` command, OpenROAD and its timer,
KLayout, Verilator, Yosys (the mutant proof), Python 3, Tcl, GNU make, git,
patch, ImageMagick (the pictures) and, for metal-only ECOs, the z3 prover. The team's synthesis, layout,
simulation and equivalence tools, with their versions and the step that each
runs, are listed in `tools/README.rst`.
