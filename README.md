# Gozo-BRU: wide-BVH refit unit, hardened block `bru`

`bru` refits the bounding boxes of a wide bounding-volume hierarchy for a GPU
ray-tracing core: it takes child boxes from the bounds unit, merges each node's
children, requantizes them to the node's exponent and writes 80-byte nodes to
L1. It is hardened as an ASAP7 macro for a 941 ps clock (1.0625 GHz), with four
256x256 SRAM banks, a 128x64 register file and two requantizer lanes, and is
placed 96 times on the chip, half of them mirrored. The specification is in
`doc/` (the specification, the interface specification, the design review and
the integration notes).

![Routed layout, runs R31 and R34 (the same layout)](runs/layout.png)

## Status

**Release 1.2 (commit ce3bafb) is signed off as a whole: the sign-off
command's SIGNOFF PASS with the release bars and all 9 own checks, on one
build** (release run R35: a fresh clone beside the locked limits with an
empty build folder, `make signoff SIGNOFF_FLAGS=--release`; 30 groups
passed, lock compared, the extra_stall fault caught, the record matched 18
of 18, nothing open; own checks 9 of 9; 1,569 s; record
`runs/r35_release.rst`). It rebuilt run R34's netlist, layout, SPEF, chain
order and views byte for byte. Commits after ce3bafb change the
records, this file, remarks in the integration notes, and, after a last
read of the change, the chain-wire script (its split of scan-only and
shared wire; R33's total stands), the measurement scripts' shared reading
of a stage, the Liberty check's test for missing views and comments; no
layout stage's input changed, and the views were rewritten byte for byte. Signed off as a whole means the command's SIGNOFF
PASS with the release bars and every own check passing, on the same build.

Release 1.2 closes release 1.1's one miss: its hand-off Liberty views stood
10.9 ps from flat timing at SS (limit 10). The cause was not the clock tree
(run R33 measured the clock spread at every port) but the layout tool's
timer, which counted two inputs of one gate driven by one net as switching
together; the views are now written with such inputs timed one by one, as
the sign-off timer does, and are within 0.5 ps at SS, TT and FF. The layout
is release 1.1's, rebuilt byte for byte; the figures below are R34's
(`make signoff SIGNOFF_FLAGS=--record` on commit 025b992, figures in
`runs/signoff.csv`; record `runs/r33_liberty_views.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.941 ns | setup slack +28.7 ps (sign-off, all modes and corners) | R34 |
| Hold | 0 | +6.9 ps (sign-off, FF) | R34 |
| Hold cells | at most 500 on scan links, 1,700 in all | 38 on scan paths, 384 in all (R20: 4,557 and 5,717) | R34 census |
| Placed cells | at most 55,000 (planned about 50,000) | 54,188 (R20: 58,915) | R34 |
| Power | no higher than R20's 67.1 mW | 67.05 mW: logic and clock 10.80 mW, macros 56.25 mW from their Liberty | R34 |
| Throughput | 100% | 100.00%, with the lane waits that the 8/lanes clause allows | R34 bench |
| Latency | 16 cycles without contention | 16 cycles (15 without a wait for S0) | R34 bench |
| Lane count | 2 to 4 | 2, set by trial synthesis (four lanes placed 65,914) | R17 |
| Starting utilization | 56 +- 2.5% | 55.9% (60.9% placed) | R34 own check |
| SLVT share | at most 32% | 23.7% | R34 own check |
| Die | roughly square, goal at most 34,339 um2 | 198.72 x 172.80 um (34,339 um2) | R34 |
| Cell area | - | 9,334 um2 routed; macros 11,453 um2 | R34 |
| Clock insertion, skew | 350 ps, 80 ps | 230.2 ps, 64.7 ps over SS, TT, FF (own check) | R34 |
| Static IR drop | 2% (block's planned share 1%) | 0.81% (5.1 mV) | R34 |
| DRC, LVS | clean | pass (deck on 72 of 360 windows); LVS with macros as black boxes | R34 |
| Liberty views vs flat timing | 10 ps, each port's setup, hold, late and early clock to output, SS, TT, FF | 0.5 ps worst over 4,272 arcs (R31: 10.9 ps) | R34 own check |
| Pin match, abstract | both orientations | every pin on track in R0 and MY; every shape inside the outline | R34 own check |
| Scan | 17 chains, shift through every chain | 16 x 806 flops on clk, 91 on pclk; every chain shifts; ends within 50 um of their pins | R34 own check, scan stage |
| Coverage, mutants | 90%, 85% | lines 100%, branches 98.5%; mutants 90.0%; the extra_stall fault caught | R34 |

RTL freeze: the RTL is frozen at commit a080cd9, the one that made the lane
count a parameter, and releases 1.1 and 1.2 change none of it. After it an RTL
change needs a reason from a report, a review or a failing test.

### Releases

A release is signed off as a whole when its release run gives SIGNOFF PASS
with the release bars and every own check passes on the same build.

| Release | Commit | Release run | Signed off as a whole | What changed |
|---|---|---|---|---|
| 1.0 | dae6d24 | R21 (`runs/r21_release.rst`) | yes (own Liberty check then judged setup, hold and late clock to output only) | two lanes at the planned size, hand-off views |
| 1.1 | 8b8cf05 | R32 (`runs/r32_release.rst`) | no: SIGNOFF PASS with the release bars, own checks 8 of 9 (hand-off Liberty views 10.9 ps from flat timing, limit 10) | scan chains ordered on the clock tree, hold repaired once on global routes with the kit's delay cells: 384 hold cells in place of 5,717 |
| 1.2 | ce3bafb | R35 (`runs/r35_release.rst`) | yes: SIGNOFF PASS with the release bars, own checks 9 of 9 | hand-off Liberty views written with tied inputs timed as the sign-off does (0.5 ps from flat timing), the early clock to output judged too; same layout as 1.1 |

Release 1.1 stays buildable from its commit: a clone checked out at
8b8cf05 ran `make final views PLACE_THREADS=4` and rebuilt the synthesized
netlist, final DEF, netlist and SPEF, chain order and LEF byte for byte as
R34 and R35, and its Liberty views byte for byte as R32's (which today's
check fails at 10.9 ps, as listed for that release); its GDS differs from
R34's only in the date stamps of its library and cell records. Of what
release 1.2 builds, only the Liberty views differ from it.

Release 1.0 stays buildable from its commit: a clone checked out at dae6d24 ran `make
final PLACE_THREADS=4` and rebuilt R20's synthesized netlist and final DEF
byte for byte (its GDS differs only in the date stamps of its library and
cell records). Its limits file carries the die goal of that time (37,624
um2), so a sign-off of that commit would not match today's locked limits in
its lock group; that sign-off was not rerun.

### Open

- Tied inputs: synthesis drives two inputs of 9,033 cells from one net
  (mostly AO32, OA332 and OA331). The sign-off timer and the hand-off
  Liberty views time them with the kit's one-input tables; the layout
  tool's timer counts them as switching together, which costs up to
  10.6 ps on a path through one (`in_child[1]`, `in_child[2]`) and 0.4 ps
  of the block's worst setup slack (R33). Whether the joint switching is
  real for these cells was not simulated.
- Two extractions: the delivered SPEF (the flow's extraction, which the
  hand-off views and the Liberty check's flat timing also use) reads the
  block more cautiously than the sign-off's own extraction. OpenROAD's
  timer with the functional constraints gives setup +21.4 ps at SS and
  hold +3.5 ps at FF on the delivered SPEF, and +28.7 and +5.1 ps on the
  sign-off's (the layout tool's timer agrees on the delivered one, +21.3
  and +3.4 ps). Why the two extractions differ (the sign-off sets via
  resistances of its own) was not looked into (R33).
- Functional hold cells left: 323 on input ports (their budget lets an
  input change 0 ps after the mean clock, so each capture register's hold
  time, uncertainty and clock derate must come from the input path) and 23
  between `u_union`'s gate groups (7 to 11 ps of skew between two gates;
  three tree trials made this worse). The flow's hold census
  (`make hold-census`) lists them by endpoint.
- The scan order changes with each layout: `scan_chains.txt` of the
  delivered layout is the tester's order. CI's floorplan and scan check sees
  the chains at the scan stage (order, ends, clocks, balance, ends near the
  pins); it does not see the hold cells that routing adds to them or the
  routed wires, which the sign-off and the scan shift check on the final
  netlist cover.
- Wire length rose from 494,980 to 526,958 um (R20 to R31). Measured on
  both final layouts (R33, `scripts/chain_wire.py`): the links of the new
  chain order are 68,294 um from flop to flop against release 1.0's
  24,179, and the nets that carry a chain link gained 23,818 um of routed
  wire, 74% of the rise. That is an upper bound of the chain's part, since
  most of those nets also carry a flop's functional fanout.
- Mutant survivors of the draw (27 of 30 killed): 5 clocks entry 2 of the
  internal arrival queue on the falling edge, which the queue's bound makes
  harmless (specification, Internal arrivals; an argument, not a tool's
  proof); 6 and 24 change a trailing-zero constant of the exact difference
  (7 read as 6, and 21 read as 23) and are proved equivalent by SAT
  (`tests/mutants/prove_sticky_constant.sh`).
- Lane 0's cells: 89% lie in the west half below its banks; the rest sit
  east of the centre beside lane 1 and the node writer (placement picture,
  `runs/placement_units.png`).
- The SRAM models have a typical view only; they are timed with a 10% derate,
  and every figure that rests on them (timing through them, power, IR drop)
  is an estimate.
- The banks and the register file have no layout in the kit: the GDS holds
  them as empty cells, LVS takes them as their LEF pins, and DRC does not
  see inside them.
- The sign-off's drc group runs the deck on 72 of the die's 360 windows,
  drawn by a seed; the others were not checked on this layout.
- The lane-to-child mapping is written twice in the RTL, in the top's
  result assembly and in the child store's lane port, and the child store
  takes the pass count as a second parameter that follows from the lane
  count. The bench at both lane counts checks that the two agree; they were
  left as they are, since the RTL is frozen and released.
- Runs R02 to R05 exist only as rows of the runs table; their logs went with
  the machine they ran on.
- The sign-off's functional mode holds scan_en low; the free scan_en is only
  the layout's own view.

## Hand-off views

The hand-off views are built by `make views` from the database that the
sign-off reads (the final stage's), into `build/bru/views`:

| View | Contents |
|---|---|
| `bru.gds` | routed block merged with the kit's cells; banks and register file as empty cells |
| `bru.lef` | abstract: outline, pins on their tracks, M9 supply pins, obstructions M1 to M8, all inside the outline |
| `bru_SS.lib`, `bru_TT.lib`, `bru_FF.lib` | functional timing view per corner, each written in a session of its own, tied inputs timed as the sign-off does; late and early clock to output |
| `bru.v`, `bru_pg.v` | final netlist with scan, without and with supply connections |
| `bru.spef` | parasitics of the routed block |
| `bru_func.sdc`, `bru_shift.sdc` | constraints of both modes |
| `bru_pins.csv` | every signal pin: direction, edge, layer, position in R0 and in MY |
| `scan_chains.txt` (in `build/bru`) | each chain's flops in shift order, for the tester |

The netlist, SPEF and GDS are built, not committed. The integration notes
(`doc/integration.rst`) give what the chip needs (orientation and abutment,
clocks per corner, power, resets, scan, the Liberty comparison per corner
and the known limits).

## Use

- Test command (CI): `make ci`. `.ci/run` installs what it needs and calls it.
- `make final` builds synthesis to the routed GDS under `build/bru` (stages
  synth, floorplan, pdn, place, cts, scan, repair, route, final); `make eco`
  the scripted ECO stage; `make views` the hand-off views (GDS, LEF, Liberty
  at SS, TT and FF, netlists, SPEF, SDC of both modes, pin map) under
  `build/bru/views`; `make checks` the project's own checks (`checks/`);
  `make hold-census` classes every hold cell of the final database by the
  path that it pads; `make port-spread` lists the clock spread over each
  port's registers at SS, TT and FF; `scripts/chain_wire.py` measures the
  scan chains' wire in a final DEF.
- `make place LANES=4` builds a trial with four lanes beside the main build.
- Sign-off: `make signoff` rebuilds what changed, then runs
  `signoff run signoff/bru.toml` and the own checks on the final layout.
- The testbench: `make bench` (every run in both simulators, at the RTL's
  lane count; `LANES=4 tests/run_bench.sh` for the other).

Tools needed: the machine's `signoff` command, OpenROAD, KLayout, Verilator,
Yosys (the mutant proof), Python 3, ImageMagick (for the README's pictures),
and the team's synthesis, layout, simulation and equivalence tools (see
`tools/README.rst`). Runs are listed in `runs/README.rst`.
