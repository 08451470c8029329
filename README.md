# Gozo-BRU: wide-BVH refit unit, hardened block `bru`

`bru` refits the bounding boxes of a wide bounding-volume hierarchy for a GPU
ray-tracing core. It takes child boxes from the core's bounds unit, merges
each node's children, requantizes them to the node's exponent and writes
80-byte nodes to L1. It is hardened in ASAP7 as the macro `bru`, with four
256x256 SRAM banks, a 128x64 register file and two requantizer lanes, and the
chip places it 96 times, half of the copies mirrored. The Gozo-BRU
specification and the Gozo-BRU interface (`doc/`) describe it, beside the
design review and the integration notes.

![Layout of release 3.0, its 54 spare clusters marked (a dot: the cluster holds a spare flop), run R69](runs/layout.png)

## Status

**Release 3.0 is commit b63aa27, signed off as a whole at both speed
grades by its release run R72**: SIGNOFF PASS with the release bars at
888 ps (`signoff/bru_1125.toml`) and 941 ps (`signoff/bru.toml`), the own
checks 10 of 10 and the drop-in comparison, from a fresh clone with an
empty cache ([R72: release run of release 3.0](runs/r72_release.rst));
the commits after it change documents, records, the digest file, the ECO route and one flow procedure moved to the common file, after which the build is still byte-equal (`make digest-check`).
Release 3.0 has new base masks: ECO 2 folded into the RTL
([R60](runs/r60_fold.rst)), and the spares placed again where late
changes land, 54 clusters and 987 cells ([R61 to R66](runs/r61_r66_spare_plan.rst),
[R67 to R69](runs/r67_r69_release_layout.rst)). The metal-only route was
rehearsed on it ([R70](runs/r70_rehearsal.rst)), and the closing record
run R71 recorded both grades ([R71](runs/r71_signoff_record.rst)).

| Target | Limit | 1.125 GHz (888 ps) | 1.0625 GHz (941 ps) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, the grade's locked limits, release bars | PASS, 30 groups (record among them) | PASS, 30 groups |
| Setup, both modes, SS, TT and FF | 0; at least +15 ps at SS at 888 ps | +24.0 ps (functional, SS; release 2.2: +23.4) | +77.0 ps (functional, SS) |
| Hold, hold cells | 0; at most 500 cells | +7.4 ps (FF); 473 hold cells (flow's count) | +7.4 ps (FF) |
| Port budgets | 380 ps in, 470 ps out, APB 1.8 ns; port registers within 30 ps of the mean | met; port skew 26.0 ps | met |
| Clock insertion, skew | 350 ps; 65 ps over SS, TT and FF (own check) | 242.7 ps, 61.1 ps (release 2.2: 71.0) | the same tree |
| Power | at most 70.4 mW at 941 ps | 71.38 mW | 67.52 mW (release 2.2: 67.74) |
| Placed cells | at most 57,000 with the spares | 56,402, 987 of them spares | the same layout |
| Spare cells | at most 2%; within 25 um of the register block 150 spares, 8 flops, 20 AO32; 4 clusters within 15 um of the node writer | 1.75%; 254, 14, 34; 6 (`scripts/spare_left.py`); reach 20.5 um in the band; no cluster within 2 um of a routed cone cell (`make spare-cones`) | the same layout |
| Throughput, latency | 100%, at most 16 cycles | 100%, 16 cycles | 100%, 16 cycles |
| Coverage, mutants | lines and branches 90%, mutants 85% | lines 100%, branches 98.53%, mutants 90% (control 100%), three faults caught; the register block's bench catches its three flag mutants | the same |
| Liberty views against flat timing | 10 ps at SS, TT and FF | 0.5 ps worst over 4,272 arcs (own check) | the views serve both grades |
| Drop-in | outline, pins, power pins and pin map as releases 1.3 to 2.2 | equal (`make dropin`) | the same layout |
| Scan | 17 chains, shift through every chain | 808 or 809 and 92 flops, 39 spare flops; every chain shifts (own check) | the same layout |
| Utilization, SLVT share | 56 +- 2.5% at start; at most 32% SLVT | 55.9% (61.6% placed), 28.5% SLVT (own checks) | the same layout |
| Static IR drop | 2% per rail | 0.86% (5.41 mV) | 0.81% (5.11 mV) |
| DRC, LVS | clean | pass, the deck on 72 of 360 windows, LVS with the macros as black boxes | pass |

Figures are from the release run R72 and the record run R71, which agree,
except the hold cells, counted from the flow's logs of R69.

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

Releases 1.2, 1.3, 2.0, 2.1 and 2.2 stay buildable from their commits
(ce3bafb, f89542d, 63bd455, b96a1b9, c2948b8; release 2.1 also from
c2948b8). Their run records are in `runs/`, and how they and the older
ones were rebuilt, with the open items of earlier releases, is in
[Release history and open items in detail](runs/history.rst).

### Open (release 3.0)

- A second change of ECO 1's full size near the register block would run short of AND-OR spares within 25 um. The first binds with the spares' mapping rule and passes its sign-off trial on release 4.0's layout, which closes the design review's S1 ([R77](runs/r77_rehearsal.rst)); S3, the lattice, stays open (design review, Release 3.0 spare plan).
- The node writer's registers are all gated, so its five clusters have no spare flop; a late register change there takes one 15 to 40 um away (specification, Spare cells).
- Hold cells are 473 of the 500 allowed since the banks' clock advance went from 40 to 35 ps ([R67 to R69](runs/r67_r69_release_layout.rst)).
- The functional ECO route does not screen endpoints that change over unchanged registers; the sign-off's equivalence is its only check of them (`eco/README.rst`).
- Review findings S2 (the mix sized from mapped counts), S5 (stub buffers capped a parent net), S7 (rules for moving a spare flop's clock pin) and S8 (a hold budget for metal-only changes) stand open as the design review lists them.
- The tester's patterns must be made anew for release 3.0; the project makes none ([integration notes](doc/integration.rst), Release 3.0).
- The SRAM models have a typical view only, so timing through them, power and IR drop are estimates; the macros have no layout, so the GDS holds empty cells and LVS and DRC do not see inside them; the DRC deck ran on 72 of the die's 360 windows ([integration notes](doc/integration.rst), Known limits).
- The metal-only ECO route needs the z3 prover, and CI does not run it.

## Build and test

The test command, which `.ci/run` calls in CI, is `make ci`.

The tree builds release 3.0's RTL (release 2.2's function, with STATUS[26]
and STATUS[27] in the RTL); releases 2.2 and older are built from their
commits (Releases above).

- `make final` builds it from synthesis to the routed GDS under `build/bru`, `make views` its hand-off views ([integration notes](doc/integration.rst), Hand-off views) and `make spare-picture` the layout picture with the spares marked.
- `make eco-layout eco-views ECO=name ECO_SCOPE=u_regs ECO_MODE=metal` makes a late change, written as `eco/name.patch`, on that layout in metal alone (Functional ECOs, in `eco/`); the head holds no such patch.
- `make signoff` rebuilds what changed, runs the machine's `signoff` command on both grades' configurations in `signoff/` and then the own checks (`checks/`) and the drop-in comparison.
- `make digest-check` compares the build with `runs/build.sha256`, release 3.0's digests from its release run R72.
- `make bench` runs the testbench in both simulators, and `make regs-bench` the register block's own bench and its flag mutants.
- `make power-breakdown POWER_SIGNOFF=folder` splits a sign-off power output by component, kind of cell, threshold flavour and unit, and fails when a table does not add up to the sign-off's total ([R73](runs/r73_power_breakdown.rst)).
- `make power-idle` gives the routed block's power without traffic after CTRL.enable is written, less the macros, from a dump of the idle window alone.

## Tools

The project needs the machine's `signoff` command, OpenROAD and its timer,
KLayout, Verilator, Yosys (the mutant proof), Python 3, Tcl, GNU make, git,
patch, ImageMagick (the pictures) and the z3 prover (Debian package `z3`,
`apt-get install z3`), which the metal-only ECO route needs; the route
stops with a plain message without it. The team's
synthesis, layout, simulation and equivalence tools, with their versions and
the step that each runs, are listed in `tools/README.rst`.
