# Gozo-BRU: wide-BVH refit unit, hardened block `bru`

`bru` refits the bounding boxes of a wide bounding-volume hierarchy for a GPU
ray-tracing core. It takes child boxes from the core's bounds unit, merges
each node's children, requantizes them to the node's exponent and writes
80-byte nodes to L1. It is hardened in ASAP7 as the macro `bru`, with four
256x256 SRAM banks, a 128x64 register file and two requantizer lanes, and the
chip places it 96 times, half of the copies mirrored. The Gozo-BRU
specification and the Gozo-BRU interface (`doc/`) describe it, beside the
design review and the integration notes.

![Layout of release 4.0, its 54 spare clusters marked (a dot: the cluster holds a spare flop), run R76](runs/layout.png)

## Status

**Release 4.0 is commit 8be8a4d, signed off as a whole at both speed
grades by its release run R79**: SIGNOFF PASS with the release bars at
888 ps (`signoff/bru_1125.toml`) and 941 ps (`signoff/bru.toml`), the own
checks 10 of 10 and the drop-in comparison, from a fresh clone with an
empty cache; the build equals it byte for byte (`make digest-check`), and
the commits after it change documents, records and one shared part of the
own checks' benches, which the checks write byte for byte as before.
Release 4.0 has new base masks on release 3.0's outline, pins and pin map:
the clocks of the banks and the register file stop in cycles without an
access (specification, Power, planned from release 3.0's breakdown
[R73](runs/r73_power_breakdown.rst) and reviewed before the first layout).
Layouts: [R74 to R76](runs/r74_r76_power_layout.rst); record and release
runs with a before-and-after table: [R78 and R79](runs/r78_r79_release.rst).

| Target | Limit | 1.125 GHz (888 ps) | 1.0625 GHz (941 ps) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, the grade's locked limits, release bars | PASS, 30 groups (lock and record among them) | PASS, 30 groups |
| Power (sign-off figure) | 68.3 mW at 888 ps, 64.6 mW at 941 ps | 57.16 mW, bar 68.3 (release 3.0: 71.38) | 54.11 mW, bar 64.6 (release 3.0: 67.52) |
| Power less the macros' fixed figures | 10% below release 3.0's: 27.99 mW at 888 ps, 26.57 mW at 941 ps | 16.88 mW (release 3.0: 31.10); the saving lies in the macros' Liberty, an estimate | 16.11 mW (release 3.0: 29.52) |
| Setup, both modes, SS, TT and FF | 0; at least +15 ps at SS at 888 ps | +24.3 ps (functional, SS; release 3.0: +24.0) | +77.3 ps |
| Hold, hold cells | 0; at most 500 cells | +3.2 ps (FF); 449 hold cells (flow's count) | +3.2 ps (FF) |
| Port budgets | 380 ps in, 470 ps out, APB 1.8 ns; port registers within 30 ps of the mean | met; port skew 16.8 ps | met |
| Clock insertion, skew | 350 ps; 80 ps over SS, TT and FF (own check), 65 ps aimed for | 233.1 ps, 64.7 ps (release 3.0: 61.1) | the same tree |
| Placed cells | at most 57,000 with the spares | 55,816, 986 of them spares | the same layout |
| Spare cells | at most 2%; within 25 um of the register block 150 spares, 8 flops, 20 AO32; 4 clusters within 15 um of the node writer | 1.77%; 239, 13, 33; 6 (`scripts/spare_left.py`); no cluster within 2 um of a routed cone cell (`make spare-cones`) | the same layout |
| Throughput, latency | 100%, at most 16 cycles | 100%, 16 cycles | 100%, 16 cycles |
| Coverage, mutants | lines and branches 90%, mutants 85% | lines 100%, branches 98.54%, mutants 90% (control 100%), three faults caught; the register block's bench passes and catches its three flag mutants | the same |
| Liberty views against flat timing | 10 ps at SS, TT and FF | 0.6 ps worst over 4,272 arcs (own check) | the views serve both grades |
| Drop-in | outline, pins, power pins and pin map as releases 1.3 to 3.0 | equal (`make dropin`) | the same layout |
| Scan | 17 chains, shift through every chain | 808 or 809 and 92 flops, 38 spare flops; every chain shifts (own check) | the same layout |
| Utilization, SLVT share | 56 +- 2.5% at start; at most 32% SLVT | 55.9% (61.4% placed), 23.7% SLVT (own checks) | the same layout |
| Static IR drop | 2% per rail | 0.44% (2.78 mV) | 0.42% (2.63 mV) |
| DRC, LVS | clean | pass, the deck on 72 of 360 windows, LVS with the macros as black boxes | pass |

Figures are from the record run R78 and the release run R79, which agree;
the hold cells are counted from the flow's logs of R76.

### Releases

A release is signed off as a whole when its release run gives SIGNOFF PASS
with the release bars and every own check passes on the same build. Each is
rebuilt by make in a clone of its commit, beside the project's checkout.

| Release | Commit | Release run | Signed off as a whole | What changed |
|---|---|---|---|---|
| 1.0 | dae6d24 | R21 | yes (own Liberty check then judged setup, hold and late clock to output only) | two lanes at the planned size, hand-off views |
| 1.1 | 8b8cf05 | R32 | no: own checks 8 of 9 (Liberty views 10.9 ps from flat timing) | scan chains ordered on the clock tree |
| 1.2 | ce3bafb | R35 | yes, own checks 9 of 9 | Liberty views within 0.5 ps of flat timing |
| 1.3 | f89542d | R38 | yes, own checks 9 of 9 | functional ECO 1: ERR_SLOT[22:16] and STATUS[25] |
| 2.0 | 63bd455 | R45 | yes, at 888 and 941 ps, own checks 9 of 9 | a new layout closed at 888 ps for both grades |
| 2.1 | b96a1b9 | R56 | yes, at 888 and 941 ps, own checks 10 of 10 | 1,080 spare cells for metal-only ECOs |
| 2.2 | c2948b8 | R59 | yes, at 888 and 941 ps beside release 2.1's, own checks 10 of 10 on both | metal-only ECO 2: STATUS[26] and STATUS[27] from 10 spares |
| 3.0 | b63aa27 | R72 | yes, at 888 and 941 ps, own checks 10 of 10, drop-in equal to 1.3 to 2.2 | new base masks: ECO 2 in the RTL, 987 spares where late changes land |
| 4.0 | 8be8a4d | R79 | yes, at 888 and 941 ps, own checks 10 of 10, drop-in equal to 1.3 to 3.0 | new base masks: the macros' clocks gated, 57.16 mW at 888 ps |

Releases 1.2, 1.3, 2.0, 2.1, 2.2 and 3.0 stay buildable from their commits
(ce3bafb, f89542d, 63bd455, b96a1b9, c2948b8, b63aa27; release 2.1 also
from c2948b8; release 3.0 was rebuilt byte for byte in R73). Their run
records are in `runs/`, and how they and the older ones were rebuilt, with the open items of earlier releases, is in
[Release history and open items in detail](runs/history.rst).

### Open (release 4.0)

- The power saving lies in the macros' Liberty clock energy (13.9 mW at 888 ps); the macros' models are typical-only, so that part is an estimate, and the logic and clock tree take release 3.0's power ([integration notes](doc/integration.rst), Release 4.0; design review, P1).
- The skew is 64.7 ps, within the 80 ps limit but only 0.3 ps inside the 65 ps aim: `g_bank[3]`'s clock pin comes 39.6 ps ahead of its registers after routing, where 35 are aimed for, and the buffer sizes cannot move it further ([R74 to R76](runs/r74_r76_power_layout.rst)).
- Hold at FF has 3.2 ps of margin (release 3.0: 7.4).
- The equivalence checker proves release 4.0's RTL equal to release 3.0's with the bank and register file wrappers as black boxes (`make rtl-equiv`); the wrappers themselves, a clock gate in front of each macro clock pin, are left to an assertion and the testbench, since with the macro models the checker found no relation between the two in 1,200 s (specification, Power).
- A second change of ECO 1's full size near the register block would run short of AND-OR spares within 25 um; the first binds with the spares' mapping rule and passes its sign-off trial on release 4.0's layout, which closes the design review's S1 ([R77](runs/r77_rehearsal.rst)).
- The node writer's registers are all gated, so its five clusters have no spare flop; a late register change there takes one 15 to 40 um away (specification, Spare cells).
- The functional ECO route does not screen endpoints that change over unchanged registers; the sign-off's equivalence is its only check of them (`eco/README.rst`).
- Review findings S2, S3, S5, S7 and S8 of release 3.0's spare plan stand open as the design review lists them.
- The tester's patterns must be made anew for release 4.0, and scan cannot observe the six macro clock gates; the project makes no patterns ([integration notes](doc/integration.rst), Release 4.0).
- The SRAM models have a typical view only, so timing through them, power and IR drop are estimates; the macros have no layout, so the GDS holds empty cells and LVS and DRC do not see inside them; the DRC deck ran on 72 of the die's 360 windows ([integration notes](doc/integration.rst), Known limits).
- Mutant survivors 5, 6 and 24 stand as in every release since 1.0 ([release history](runs/history.rst)); the metal-only ECO route needs the z3 prover, and CI does not run it.

## Build and test

The test command, which `.ci/run` calls in CI, is `make ci`.

The tree builds release 4.0 (release 3.0's function with the macros' clocks
gated); older releases are built from their commits (Releases above).

- `make final` builds it from synthesis to the routed GDS under `build/bru`, `make views` its hand-off views ([integration notes](doc/integration.rst), Hand-off views) and `make spare-picture` the layout picture with the spares marked.
- `make eco-layout eco-views ECO=name ECO_SCOPE=u_regs ECO_MODE=metal` makes a late change, written as `eco/name.patch`, on that layout in metal alone (Functional ECOs, in `eco/`); the head holds no such patch.
- `make signoff` rebuilds what changed, runs the machine's `signoff` command on both grades' configurations in `signoff/` and then the own checks (`checks/`) and the drop-in comparison.
- `make digest-check` compares the build with `runs/build.sha256`, release 4.0's digests from its release run R79.
- `make bench` runs the testbench in both simulators, and `make regs-bench` the register block's own bench and its flag mutants.
- `make power-breakdown POWER_SIGNOFF=folder` splits a sign-off power output by component, kind of cell, threshold flavour and unit, and fails when a table does not add up to the sign-off's total ([R73](runs/r73_power_breakdown.rst)).
- `make rtl-equiv` proves the RTL equal to release 3.0's with the macro wrappers as black boxes.
- `make power-idle` gives the routed block's power without traffic after CTRL.enable is written, less the macros, from a dump of the idle window alone.

## Tools

The project needs the machine's `signoff` command, OpenROAD and its timer,
KLayout, Verilator, Yosys (the mutant proof), Python 3, Tcl, GNU make, git,
patch, ImageMagick (the pictures) and the z3 prover (Debian package `z3`,
`apt-get install z3`), which the metal-only ECO route needs; the route
stops with a plain message without it. The team's
synthesis, layout, simulation and equivalence tools, with their versions and
the step that each runs, are listed in `tools/README.rst`.
