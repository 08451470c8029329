# Gozo-BRU: wide-BVH refit unit, hardened block `bru`

`bru` refits the bounding boxes of a wide bounding-volume hierarchy for a GPU
ray-tracing core: it takes child boxes from the bounds unit, merges each node's
children, requantizes them to the node's exponent and writes 80-byte nodes to
L1. It is hardened as an ASAP7 macro for a 941 ps clock (1.0625 GHz), with four
256x256 SRAM banks, a 128x64 register file and two requantizer lanes, and is
placed 96 times on the chip, half of them mirrored. The specification is in
`doc/` (the specification, the interface specification, the design review and
the integration notes).

![Routed layout of release 1.3 (ECO 1 on release 1.2's layout), run R37](runs/layout.png)

## Status

**Release 1.3 (commit f89542d) is signed off as a whole by its release run
R38**: from a fresh clone with an empty build cache, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars for the ECO
layout (31 groups, `signoff/bru_eco1.toml`) and for release 1.2's layout
(30 groups, `signoff/bru.toml`), and the own checks passed 9 of 9 on the
ECO layout (`runs/r38_release.rst`). CI passed 10 of 10 on commit 38134f8
in a fresh clone with an empty HOME. Signed off as a whole means the
command's SIGNOFF PASS with the release bars and every own check passing,
on the same build.

Release 1.3 is release 1.2's routed layout with one functional ECO (ECO 1):
ERR_SLOT[22:16] keeps the slot of the most recent dropped header and
STATUS[25] flags any non-zero error counter (interface specification,
Registers). Release 1.2 stays frozen: its RTL, testbench and layout scripts
are as they were, `make final` rebuilds its database byte for byte, and
`make signoff` signs it off beside the ECO layout (`signoff/bru.toml`). The
change is a patch (`eco/eco1.patch`) that make applies to a copy; the copy is
synthesized, the change is found by comparing that netlist with release
1.2's register by register, and a scripted stage applies it to release
1.2's final database with every other cell locked (`eco/README.rst`,
`signoff/bru_eco1.toml` with `[frozen]` on release 1.2's layout). The
figures below are R38's (the release run on commit f89542d); they equal
those that R37 (`make signoff SIGNOFF_FLAGS=--record` on commit eb6a57a)
recorded in `runs/signoff.csv`, which R38's record groups compared, 18 of 18
for each configuration (records `runs/r36_eco1.rst`, `runs/r38_release.rst`).
The ECO's cells are drawn in `runs/eco1_cells.png`.

| Target | Limit | Measured (release 1.3) | Run |
|---|---|---|---|
| Sign-off of the ECO layout | SIGNOFF PASS, locked limits | PASS with the release bars, 31 groups: lock, frozen, equivalence with the patched RTL, both modes at SS, TT and FF | R38 |
| Release 1.2 still signed off | SIGNOFF PASS, R34's database | PASS with the release bars; figures equal R34's; the layout equal byte for byte in two builds from empty caches (see below) | R38 |
| ECO: unchanged cells moved | none | 0 moved, 0 resized | R38 |
| ECO: cells added, removed | at most 300, at most 100 | 152 (146 of the change, 6 hold cells), 9 | R38 |
| ECO: nets routed again | at most 1,000 | 358 | R38 |
| ECO: ports, pins, pin order, outline, clock tree | unchanged, but the new flops on the tree | unchanged; the 7 new flops on the ERR_SLOT gate's leaf, listed by name | R38 |
| Clock | 0.941 ns | setup slack +28.7 ps (sign-off, all modes and corners) | R38 |
| Hold | 0 | +6.9 ps (sign-off, FF) | R38 |
| Clock insertion, skew | 350 ps, 80 ps | 230.2 ps, 64.7 ps over SS, TT, FF (own check) | R38 |
| Power | no higher than 67.1 mW | 67.05 mW (R34: 67.05) | R38 |
| Placed cells | at most 55,000 | 54,331 (R34: 54,188) | R38 |
| Throughput | 100% | 100.00% | R38 bench |
| Latency | 16 cycles without contention | 16 cycles | R38 bench |
| Coverage, mutants | at least R34's; 85% | lines 100%, branches 98.5% (R34: 98.5%); mutants 90.0%; the extra_stall and eco1_slot_bit faults caught | R38 |
| Liberty views vs flat timing | 10 ps, each port's setup, hold, late and early clock to output, SS, TT, FF | 0.4 ps worst over 4,272 arcs | R38 own check |
| Pin match, abstract | both orientations | every pin on track in R0 and MY; every shape inside the outline; LEF equal to release 1.2's, pin map too but for its header line | R38 own check |
| Scan | 17 chains, balanced, shift through every chain | chains 4 to 10 at 807 flops, the other core chains at 806, chain 16 at 91; every chain shifts | R38 own check |
| Lane count | 2 to 4 | 2, set by trial synthesis (four lanes placed 65,914) | R17 |
| Starting utilization | 56 +- 2.5% | 55.9% (61.0% placed) | R38 own check |
| SLVT share | at most 32% | 23.7% | R38 own check |
| Die | roughly square, goal at most 34,339 um2 | 198.72 x 172.80 um (34,339 um2) | R38 |
| Static IR drop | 2% (block's planned share 1%) | 0.81% (5.1 mV) | R38 |
| DRC, LVS | clean | pass (deck on 72 of 360 windows); LVS with macros as black boxes | R38 |

RTL freeze: release 1.2's RTL is frozen at commit a080cd9 and stays so;
release 1.3's RTL is that RTL with `eco/eco1.patch` applied.

### Releases

A release is signed off as a whole when its release run gives SIGNOFF PASS
with the release bars and every own check passes on the same build.

| Release | Commit | Release run | Signed off as a whole | What changed |
|---|---|---|---|---|
| 1.0 | dae6d24 | R21 (`runs/r21_release.rst`) | yes (own Liberty check then judged setup, hold and late clock to output only) | two lanes at the planned size, hand-off views |
| 1.1 | 8b8cf05 | R32 (`runs/r32_release.rst`) | no: SIGNOFF PASS with the release bars, own checks 8 of 9 (hand-off Liberty views 10.9 ps from flat timing, limit 10) | scan chains ordered on the clock tree, hold repaired once on global routes with the kit's delay cells: 384 hold cells in place of 5,717 |
| 1.2 | ce3bafb | R35 (`runs/r35_release.rst`) | yes: SIGNOFF PASS with the release bars, own checks 9 of 9 | hand-off Liberty views written with tied inputs timed as the sign-off does (0.5 ps from flat timing), the early clock to output judged too; same layout as 1.1 |
| 1.3 | f89542d | R38 (`runs/r38_release.rst`) | yes: SIGNOFF PASS with the release bars for the ECO layout and for release 1.2's, own checks 9 of 9 on the ECO layout | functional ECO 1 on release 1.2's layout: ERR_SLOT[22:16] and STATUS[25]; 152 cells added, 9 removed, 358 nets routed again, seven chains one flop longer |

Release 1.2 stays buildable from its commit and from release 1.3's: `make
final views` rebuilds its database and views, and `make signoff` signs them
off with `signoff/bru.toml`. R38 rebuilt it in a fresh clone of f89542d with
an empty build cache and signed it off with the release bars (figures equal
to R34's, the record group 18 of 18). R34's own files were not kept, so
byte identity with them rests on what R38 could compare: a second build
from an empty cache equals the release build in all 25 files of `make
digest` (netlists, DEFs, SPEF, chain files, LEF, pin maps and Liberty views
of both layouts), and the ECO DEF, which keeps every unchanged cell and wire
of release 1.2's database, has the MD5 that R37's build gave. A clone at
release 1.2's own commit, ce3bafb, rebuilt the same 12 release 1.2 files
byte for byte (`make final views`, empty cache).
`runs/build.sha256` holds R38's digests: `make digest-check` compares a
build with them, byte for byte (GDS files left out, as they carry the
stream's date). Release 1.2's hand-off views are those of
`build/bru/views`; release 1.3's are in `build/bru-eco1/views`.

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

- ECO 1: a copy in which only the slot field lets a drop that meets an
  ERR_SLOT write win is not caught by the testbench; it needs the core cycle
  in which the write takes effect, which the bench cannot place through the
  asynchronous APB crossing (the count's version of that fault is caught).
- ECO 1: ERR_SLOT is not read in the first core cycle after a core reset
  (the bench's access there is a fixed read of CTRL); it is read 16 `pclk`
  cycles later. The slot field's hold branch cannot be reached, as for the
  other counters; branch coverage stays at R34's because the short core
  resets of `core_reset` reach the APB side's time-out branch in 3 of 6
  resets, which depends on the clock phases.
- ECO 1: the change is found within the unit that the patch changes
  (`ECO_SCOPE`, `u_regs`). Synthesis of the unchanged RTL shared some logic
  differently (18 endpoints in the requantizer lanes and `u_union`); those
  keep release 1.2's logic, which the sign-off's equivalence and RTL checks
  of the whole ECO netlist prove against the patched RTL.
- ECO 1: the copied read decode adds loads to the APB address flops'
  outputs, and shift mode's worst setup moved from +205.4 to +149.8 ps (the
  pclk-to-clk bound from `u_apb.addr_hold[3]` to `u_regs.limit_active[2]`);
  functional timing is unchanged.
- Byte identity with R34's and R37's own build files could not be checked:
  they stayed on the machine that made them. R38 compared what it could
  (a second build from an empty cache, the ECO DEF's MD5, the recorded
  figures; see Releases); from R38 on, `runs/build.sha256` holds the
  digests that later builds are compared with.
- ECO 1: the tester's stuck-at patterns must be generated again for release
  1.3's chains; the project makes none.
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

Release 1.3's hand-off views are built by `make eco-views` from the ECO
database that the sign-off of `signoff/bru_eco1.toml` reads, into
`build/bru-eco1/views`, by the same rules as release 1.2's (`make views`,
from the final stage's database, into `build/bru/views`):

| View | Contents |
|---|---|
| `bru.gds` | routed block merged with the kit's cells; banks and register file as empty cells |
| `bru.lef` | abstract: outline, pins on their tracks, M9 supply pins, obstructions M1 to M8, all inside the outline |
| `bru_SS.lib`, `bru_TT.lib`, `bru_FF.lib` | functional timing view per corner, each written in a session of its own, tied inputs timed as the sign-off does; late and early clock to output |
| `bru.v`, `bru_pg.v` | final netlist with scan, without and with supply connections |
| `bru.spef` | parasitics of the routed block |
| `bru_func.sdc`, `bru_shift.sdc` | constraints of both modes |
| `bru_pins.csv` | every signal pin: direction, edge, layer, position in R0 and in MY |
| `scan_chains.txt` (in `build/bru-eco1`; release 1.2's in `build/bru`) | each chain's flops in shift order, for the tester |

The netlist, SPEF and GDS are built, not committed. The integration notes
(`doc/integration.rst`) give what the chip needs (orientation and abutment,
clocks per corner, power, resets, scan, the Liberty comparison per corner
and the known limits).

## Use

- Test command (CI): `make ci`. `.ci/run` installs what it needs and calls it.
- `make final` builds synthesis to release 1.2's routed GDS under
  `build/bru` (stages synth, floorplan, pdn, place, cts, scan, repair,
  route, final); `make eco` the scripted repair ECO stage; `make
  eco-layout` release 1.3's layout under `build/bru-eco1` (the patched
  copy, its synthesis, the change and the ECO stage, `eco/README.rst`),
  `make eco-views` its views and `make eco-checks` the own checks on it; `make views` the hand-off views (GDS, LEF, Liberty
  at SS, TT and FF, netlists, SPEF, SDC of both modes, pin map) under
  `build/bru/views`; `make checks` the project's own checks (`checks/`);
  `make hold-census` classes every hold cell of the final database by the
  path that it pads; `make port-spread` lists the clock spread over each
  port's registers at SS, TT and FF; `scripts/chain_wire.py` measures the
  scan chains' wire in a final DEF; `make digest-check` compares the
  build with the digests of R38's release build (`runs/build.sha256`,
  written by `make digest`), byte for byte.
- `make place LANES=4` builds a trial with four lanes beside the main build.
- Sign-off: `make signoff` rebuilds what changed, then runs `signoff run`
  on `signoff/bru.toml` (release 1.2's layout) and `signoff/bru_eco1.toml`
  (the ECO layout, release 1.3) and the own checks on the ECO layout.
- The testbench: `make bench` (every run in both simulators, at the RTL's
  lane count; `LANES=4 tests/run_bench.sh` for the other).

Tools needed: the machine's `signoff` command, OpenROAD, KLayout, Verilator,
Yosys (the mutant proof), Python 3, ImageMagick (for the README's pictures),
and the team's synthesis, layout, simulation and equivalence tools (see
`tools/README.rst`). Runs are listed in `runs/README.rst`.
