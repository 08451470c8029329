# Gozo-BRU: wide-BVH refit unit, hardened block `bru`

`bru` refits the bounding boxes of a wide bounding-volume hierarchy for a GPU
ray-tracing core: it takes child boxes from the bounds unit, merges each node's
children, requantizes them to the node's exponent and writes 80-byte nodes to
L1. It is hardened as an ASAP7 macro for a 941 ps clock (1.0625 GHz), with four
256x256 SRAM banks, a 128x64 register file and two requantizer lanes, and is
placed 96 times on the chip, half of them mirrored. The specification is in
`doc/` (the specification, the interface specification, the design review and
the integration notes).

![Routed layout, run R20](runs/layout.png)

## Status

**Release 1.0, SIGNOFF PASS with the release bars** (run R21): commit
dae6d24, tag `v1.0`, cloned afresh with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release`: 29 groups passed (the locked limits compared),
nothing open, the own checks 9 of 9, 1,376 s from clone to the last check.
It rebuilt the same netlist, layout and views as run R20 (`make signoff
SIGNOFF_FLAGS=--record` on commit f7ed1d9, two lanes), whose figures are in
`runs/signoff.csv` and which the release run's record group matched, 18 of
18. The figures below are R20's and hold for the release.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.941 ns | setup slack +35.2 ps (sign-off, all modes and corners) | R20 |
| Hold | 0 | +7.9 ps (sign-off, FF) | R20 |
| Throughput | 100% | 100.00%, with the lane waits that the 8/lanes clause allows | R20 bench |
| Latency | 16 cycles without contention | 16 cycles (15 without a wait for S0) | R20 bench |
| Placed cells | about 50,000 | 52,381 after placement (R17), 58,915 routed with 5,717 hold buffers | R17, R20 |
| Lane count | 2 to 4 | 2, set by trial synthesis (four lanes placed 65,914) | R17 |
| Starting utilization | 56 +- 2.5% | 55.9% | R20 own check |
| SLVT share | at most 32% | 20.4% | R20 own check |
| Die | roughly square, goal at most 37,624 um2 | 198.72 x 172.80 um (34,339 um2) | R20 |
| Cell area | - | 9,719 um2 routed; macros 11,453 um2 | R20 |
| Clock insertion, skew | 350 ps, 80 ps | 238.4 ps, 65.0 ps over SS, TT, FF (own check) | R20 |
| Static IR drop | 2% (block's planned share 1%) | 0.81% (5.1 mV) | R20 |
| Power | - | 67.1 mW (sign-off's corner; macros 56.2 mW from their Liberty) | R20 |
| DRC, LVS | clean | pass (deck on 72 of 360 windows); LVS with macros as black boxes | R20 |
| Liberty views vs flat timing | 10 ps | 9.3 ps (hand-off views), 2.6 ps (check's own), SS, TT, FF | R20 own check |
| Pin match, abstract | both orientations | every pin on track in R0 and MY; every shape inside the outline | R20 own check |
| Coverage, mutants | 90%, 85% | lines 100%, branches 98.5%; mutants 90.0% | R20 |

Commits after `v1.0` change scripts only: a rebuild of the power grid, the
pictures and the bench cases gave the same bytes (run R22), so the figures
hold for them; the sign-off was not rerun after `v1.0`.

RTL freeze: the RTL is frozen again at commit a080cd9, the one that made the
lane count a parameter. After it an RTL change needs a reason from a report,
a review or a failing test.

### Open

- Placed cells: two lanes come nearest the planned 50,000 (R17), but the
  routed block holds 58,915, of which 5,717 are hold buffers. The
  specification's planned size is corrected to about 52,000 placed and
  59,000 routed.
- Mutant survivors of R20's draw (27 of 30 killed): 5 clocks entry 2 of the
  internal arrival queue on the falling edge, which the queue's bound makes
  harmless (specification, Internal arrivals; an argument, not a tool's
  proof); 6 and 24 change a trailing-zero constant of the exact difference
  (7 read as 6, and 21 read as 23) and are proved equivalent by SAT
  (`tests/mutants/prove_sticky_constant.sh`).
- Lane 0's cells: 85% lie below its banks; the rest sit in the south centre
  beside the union merges (placement picture, `runs/placement_units.png`).
- The SRAM models have a typical view only; they are timed with a 10% derate,
  and every figure that rests on them (timing through them, power, IR drop)
  is an estimate.
- The banks and the register file have no layout in the kit: the GDS holds
  them as empty cells, LVS takes them as their LEF pins, and DRC does not
  see inside them.
- The sign-off's drc group runs the deck on 72 of the die's 360 windows,
  drawn by a seed; the others were not checked on this layout.
- The hand-off Liberty views are within 9.3 ps of flat timing at SS (setup
  of `in_child[1]`), close to the 10 ps limit.
- The lane-to-child mapping is written twice in the RTL, in the top's
  result assembly and in the child store's lane port, and the child store
  takes the pass count as a second parameter that follows from the lane
  count. The bench at both lane counts checks that the two agree; they were
  left as they are, since the RTL is frozen and released.
- Runs R02 to R05 exist only as rows of the runs table; their logs went with
  the machine they ran on.
- The sign-off's functional mode holds scan_en low; the free scan_en is only
  the layout's own view.

## Release 1.0

Release 1.0 is commit dae6d24, tagged `v1.0`. Its release run, `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone with an empty build folder, is
run R21 (`runs/r21_release.rst`), with its verdict lines, figures, own checks
and elapsed time.

The hand-off views are built by `make views` from the database that the
sign-off reads (the final stage's), into `build/bru/views`:

| View | Contents |
|---|---|
| `bru.gds` | routed block merged with the kit's cells; banks and register file as empty cells |
| `bru.lef` | abstract: outline, pins on their tracks, M9 supply pins, obstructions M1 to M8, all inside the outline |
| `bru_SS.lib`, `bru_TT.lib`, `bru_FF.lib` | functional timing view per corner, each written in a session of its own |
| `bru.v`, `bru_pg.v` | final netlist with scan, without and with supply connections |
| `bru.spef` | parasitics of the routed block |
| `bru_func.sdc`, `bru_shift.sdc` | constraints of both modes |
| `bru_pins.csv` | every signal pin: direction, edge, layer, position in R0 and in MY |

The netlist, SPEF and GDS are built, not committed. The figures are those of
the table above, the integration notes (`doc/integration.rst`) give what the
chip needs (orientation and abutment, clocks per corner, power, resets,
scan, the Liberty comparison per corner and the known limits), and the open
items are listed above.

## Use

- Test command (CI): `make ci`. `.ci/run` installs what it needs and calls it.
- `make final` builds synthesis to the routed GDS under `build/bru`; `make eco`
  the scripted ECO stage; `make views` the hand-off views (GDS, LEF, Liberty
  at SS, TT and FF, netlists, SPEF, SDC of both modes, pin map) under
  `build/bru/views`; `make checks` the project's own checks (`checks/`).
- `make place LANES=4` builds a trial with four lanes beside the main build.
- Sign-off: `make signoff` rebuilds what changed, then runs
  `signoff run signoff/bru.toml` and the own checks on the final layout.
- The testbench: `make bench` (every run in both simulators, at the RTL's
  lane count; `LANES=4 tests/run_bench.sh` for the other).

Tools needed: the machine's `signoff` command, OpenROAD, KLayout, Verilator,
Yosys (the mutant proof), Python 3, ImageMagick (for the README's pictures),
and the team's synthesis, layout, simulation and equivalence tools (see
`tools/README.rst`). Runs are listed in `runs/README.rst`.
