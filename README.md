# Gozo-BRU: wide-BVH refit unit, hardened block `bru`

`bru` refits the bounding boxes of a wide bounding-volume hierarchy for a GPU
ray-tracing core. It takes child boxes from the core's bounds unit, merges
each node's children, requantizes them to the node's exponent and writes
80-byte nodes to L1. It is hardened in ASAP7 as the macro `bru`, with four
256x256 SRAM banks, a 128x64 register file and two requantizer lanes, and the
chip places it 96 times, half of the copies mirrored. The Gozo-BRU
specification and the Gozo-BRU interface (`doc/`) describe it, beside the
design review and the integration notes.

![Layout of release 2.2, ECO 2's spares marked, run R59](runs/layout.png)

## Status

The head's tree builds release 3.0's RTL, which is release 2.2's function:
ECO 2 is folded into the RTL, the reference model, the cases and the
testbench, exactly as its patch had them (commit 9e367ac; the sign-off's
function groups and CI pass on it, [R60](runs/r60_fold.rst)). Release
3.0's new base layers are work in progress and not signed off. The new
spare plan (commit ac6bdeb) gives layout R66: +23.4 ps setup at SS at
888 ps and +6.4 ps hold at FF in the flow's view, 377 hold cells, 56,965
placed cells, no spare cluster within 2 um of a routed cone cell, but a
clock skew of 68.6 ps against the 65 ps target
([R61 to R66](runs/r61_r66_spare_plan.rst)). No sign-off has run on it.
The figures below are release 2.2's.

**Release 2.2 is commit c2948b8, signed off as a whole at both speed grades
by its release run R59**: SIGNOFF PASS with the release bars for release
2.2 at 888 ps and 941 ps and for release 2.1 beside it (that commit's
`signoff/bru_eco2_1125.toml`, `signoff/bru_eco2.toml`, `signoff/bru_1125.toml`
and `signoff/bru.toml`; the last two now describe release 3.0),
the own checks 10 of 10 on both layouts and the drop-in comparison, from a
fresh clone with an empty cache ([R59: release run of release 2.2](runs/r59_release.rst)).
Release 2.2 is release 2.1's layout with ECO 2 made in metal alone: STATUS[26]
and STATUS[27], two sticky back-pressure flags, wired from 10 spare cells,
with no cell added, removed, moved or resized
([R57 onwards: ECO 2 in metal alone](runs/r57_eco2.rst)).
The closing record run R58 recorded both grades of the ECO layout.

| Target | Limit | 1.125 GHz (888 ps), release 2.2 | 1.0625 GHz (941 ps), release 2.2 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, the grade's locked limits, release bars | PASS, 31 groups (frozen and record among them) | PASS, 31 groups |
| Metal-only ECO | no cell added, removed, moved or resized; base layers, pins and outline as release 2.1's | 0, 0, 0, 0; 29 nets routed again; frozen group passes | the same layout |
| Setup, both modes, SS, TT and FF | 0; at least +15 ps at SS at 888 ps | +23.4 ps (functional, SS; release 2.1: +23.4) | +76.4 ps (functional, SS) |
| Hold | 0 | +4.3 ps (FF) | +4.3 ps (FF) |
| Port budgets | 380 ps in, 470 ps out, APB 1.8 ns | met; port skew 25.1 ps (limit 30), the L1 flag's flop 9 to 10 ps from the mean | met |
| Clock insertion, skew | 350 ps, 80 ps | 244.1 ps, 71.0 ps over SS, TT and FF (own check) | the same tree |
| Power | recorded, plan 100 mW; at most 70.4 mW at 941 ps | 71.62 mW | 67.74 mW (release 2.1: 67.74) |
| Placed cells | at most 57,000 with the spares | 55,814, 1,080 of them spares | the same layout |
| Spare cells | at most 2% of placed cells, every cell within reach of each kind | 1.93%, reach 18.8 um in the band and 98.3 um in the channels; 10 wired into ECO 2, every other one tied (own check) | the same layout |
| Throughput, latency | 100%, at most 16 cycles | 100%, 16 cycles (the patched copy's bench) | 100%, 16 cycles |
| Coverage, mutants | lines and branches 90%, mutants 85% | lines 100%, branches 98.53%, mutants 90% (control 100%), three faults caught | the same |
| Liberty views against flat timing | 10 ps, every port arc at SS, TT and FF | 0.6 ps worst over 4,272 arcs (own check, ECO layout, timed at 888 ps) | the views serve both grades |
| Drop-in | outline, pins, power pins and pin map as releases 1.3, 2.0 and 2.1 | equal (`make dropin`) | the same layout |
| Pin match, abstract | both orientations | every pin on track in R0 and MY, every shape inside the outline (own checks) | the same layout |
| Scan | 17 chains, shift through every chain | release 2.1's chains and order, two spare flops in use; every chain shifts (own check) | the same layout |
| Utilization, SLVT share | 56 +- 2.5% at start; at most 32% SLVT | 55.9% (61.7% placed), 25.6% SLVT (own checks) | the same layout |
| Static IR drop | 2% per rail, macros at the grade's full rate | 0.86% (5.4 mV) | 0.81% (5.1 mV) |
| DRC, LVS | clean | pass, the deck on 72 of 360 windows, LVS with the macros as black boxes | pass |

Figures are from the release run R59 and the record run R58, which
agree; release 2.1's own figures are those of its release run R56.

### Releases

A release is signed off as a whole when its release run gives SIGNOFF PASS
with the release bars and every own check passes on the same build. Each is
rebuilt by make in a clone of its commit, beside the project's checkout.

| Release | Commit | Release run | Signed off as a whole | What changed |
|---|---|---|---|---|
| 1.0 | dae6d24 | R21 (`runs/r21_release.rst`) | yes (own Liberty check then judged setup, hold and late clock to output only) | two lanes at the planned size, hand-off views |
| 1.1 | 8b8cf05 | R32 (`runs/r32_release.rst`) | no: own checks 8 of 9 (hand-off Liberty views 10.9 ps from flat timing, limit 10) | scan chains ordered on the clock tree, 384 hold cells in place of 5,717 |
| 1.2 | ce3bafb | R35 (`runs/r35_release.rst`) | yes, own checks 9 of 9 | hand-off Liberty views within 0.5 ps of flat timing; same layout as 1.1 |
| 1.3 | f89542d | R38 (`runs/r38_release.rst`) | yes, for the ECO layout and release 1.2's, own checks 9 of 9 | functional ECO 1 on release 1.2's layout: ERR_SLOT[22:16] and STATUS[25] |
| 2.0 | 63bd455 | R45 (`runs/r45_release.rst`) | yes, at 888 and 941 ps, own checks 9 of 9, drop-in equal to 1.3 | a new layout of release 1.3's RTL closed at 888 ps for both grades |
| 2.1 | b96a1b9 | R56 (`runs/r56_release.rst`) | yes, at 888 and 941 ps, own checks 10 of 10, drop-in equal to 1.3 and 2.0 | release 2.0's RTL on a new layout with 1,080 spare cells for metal-only ECOs |
| 2.2 | c2948b8 | R59 (`runs/r59_release.rst`) | yes, at 888 and 941 ps beside release 2.1's, own checks 10 of 10 on both layouts, drop-in equal to 1.3, 2.0 and 2.1 | metal-only ECO 2 on release 2.1's layout: STATUS[26] and STATUS[27] from 10 spares, 29 nets routed again, no cell changed |

Releases 1.2, 1.3, 2.0, 2.1 and 2.2 stay buildable from their commits
(ce3bafb, f89542d, 63bd455, b96a1b9, c2948b8; release 2.1 also from c2948b8,
whose tree builds it beside ECO 2's patch). How they and the
older ones were rebuilt, and the open items of earlier releases, are in
[Release history and open items in detail](runs/history.rst).

### Open

- The tester's stuck-at patterns of release 2.1 do not hold for release 2.2 (two spare flops and `rdata_core[26]` and `[27]` capture new logic); the project makes none ([integration notes](doc/integration.rst), Release 2.2).
- The register block's own bench (`tests/regs`, in CI) checks the flags' meet rules cycle by cycle and catches the three flag mutants that the top-level bench misses through the APB crossing. The interface now states when a CTRL write takes effect (before its response), so the locked bench's 4 cycles lie within the bound.
- Release 3.0: the clock skew of R66 is 68.6 ps against the 65 ps target, and four buffered spare flops come 3.4 ps after the latest register at SS ([R61 to R66](runs/r61_r66_spare_plan.rst)).
- Release 3.0: the review of the spare plan found S1 to S16, none fixed yet, among them too few `and4` near the register block for a change of ECO 1's size ([design review](doc/design_review.rst), Release 3.0 spare plan).
- Release 3.0: no sign-off, no metal-only rehearsal, no release run, no views or digests yet; `runs/build.sha256` still holds release 2.2's.
- ECO 2 loads `l1_ready`'s input buffer net with 48 um of wire: its worst path fell from +50.9 to +43.5 ps at SS at 888 ps, within budget ([R57 onwards](runs/r57_eco2.rst), Attempt 2).
- Release 2.2: 12 of the 60 spare clusters lie within 2 um of a cell of the routed critical cones, c12 (used by ECO 2) among them ([R57 onwards](runs/r57_eco2.rst), The cones after routing); release 3.0's keep-outs leave none (R61).
- A change of ECO 1's size (139 cells, 7 flops) is beyond the spares' reach and needs new base masks; what is left near each unit after ECO 2 is in the specification (Spare cells) and the run record (Spares left).
- The spare flops' clock stubs: 18 have a buffer of their own, a spare flop sets the latest clock arrival (2.6 ps after the latest function register) and the skew is 71.0 ps against 62.0 in release 2.0 ([R57 onwards](runs/r57_eco2.rst), Clock skew).
- No spare flop below a clock gate has been used in an ECO.
- The metal-only ECO route needs the z3 prover, and CI does not run it.
- The SRAM models have a typical view only, so timing through them, power and IR drop are estimates ([integration notes](doc/integration.rst), Known limits).
- The banks and the register file have no layout in the kit, so the GDS holds empty cells and LVS and DRC do not see inside them (the same section).
- The sign-off's DRC deck ran on 72 of the die's 360 windows, drawn by a seed (the same section).
- The open items of releases 1.0 to 2.1 stand in [Release history and open items in detail](runs/history.rst), Open items of earlier releases.

## Build and test

The test command, which `.ci/run` calls in CI, is `make ci`.

The tree builds release 3.0's RTL (release 2.2's function, with STATUS[26]
and STATUS[27] in the RTL); releases 2.2 and older are built from their
commits (Releases above).

- `make final` builds it from synthesis to the routed GDS under `build/bru`, and `make views` its hand-off views ([integration notes](doc/integration.rst), Hand-off views).
- `make eco-layout eco-views ECO=name ECO_SCOPE=u_regs ECO_MODE=metal` makes a late change, written as `eco/name.patch`, on that layout in metal alone (Functional ECOs, in `eco/`); the head holds no such patch.
- `make signoff` rebuilds what changed, runs the machine's `signoff` command on both grades' configurations in `signoff/` and then the own checks (`checks/`) and the drop-in comparison.
- `make digest-check` compares the build with `runs/build.sha256`, which holds release 2.2's digests from R59 (both of its layouts) until release 3.0's release run renews it: at the head it fails.
- `make bench` runs the testbench in both simulators; the patched copy's bench runs in the sign-off.

## Tools

The project needs the machine's `signoff` command, OpenROAD and its timer,
KLayout, Verilator, Yosys (the mutant proof), Python 3, Tcl, GNU make, git,
patch, ImageMagick (the pictures) and the z3 prover (Debian package `z3`,
`apt-get install z3`), which the metal-only ECO route needs; the route
stops with a plain message without it. The team's
synthesis, layout, simulation and equivalence tools, with their versions and
the step that each runs, are listed in `tools/README.rst`.
