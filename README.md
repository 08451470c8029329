# Gozo-BRU: wide-BVH refit unit, hardened block `bru`

`bru` refits the bounding boxes of a wide bounding-volume hierarchy for a GPU
ray-tracing core: it takes child boxes from the bounds unit, merges each node's
children, requantizes them to the node's exponent and writes 80-byte nodes to
L1. It is hardened as an ASAP7 macro for a 941 ps clock (1.0625 GHz), with four
256x256 SRAM banks and a 128x64 register file, and is placed 96 times on the
chip, half of them mirrored. The specification is in `doc/` (see the
specification, the interface and the design review table).

![Routed layout, run R14](runs/layout.png)

## Status

**SIGNOFF PASS** (run R14): `make signoff SIGNOFF_FLAGS=--record` on the tree
of commit d122a4a, both modes at SS and FF, 28 groups passed, none open; the
recorded figures are in `runs/signoff.csv`. Figures below come from R14
unless marked.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.941 ns | setup slack +30.7 ps (sign-off, all modes and corners) | R14 |
| Hold | 0 | +7.3 ps (sign-off, FF) | R14 |
| Throughput | 100% | 100.00% | R14 bench |
| Latency | 16 cycles | 13 cycles | R14 bench |
| Placed cells | about 50,000 | 72,021 placed, 60,849 synthesized; see open items | R14 |
| Starting utilization | 56 +- 2.5% | 55.0% | R14 own check |
| SLVT share | at most 32% | 19.4% | R14 own check |
| Die | - | 207.36 x 181.44 um (37,623 um2) | R14 |
| Cell area | - | 11,196 um2 routed; macros 11,453 um2 | R14 |
| Clock insertion, skew | 350 ps, 80 ps | 237.7 ps, 53.7 ps over SS, TT, FF (own check) | R14 |
| Static IR drop | 2% (block's planned share 1%) | 0.80% (5.1 mV) | R14 |
| Power | - | 68.0 mW (sign-off's corner; macros 56.2 mW from their Liberty) | R14 |
| DRC, LVS | clean | pass (deck on 80 of 399 windows); LVS with macros as black boxes | R14 |
| Liberty views vs flat timing | 10 ps | 7.9 ps (hand-off views), 1.9 ps (check's own) | R14 own check |
| Coverage | 90% | lines 100%, branches 98.9% | R14 |

The own checks (`make checks`: utilization, SLVT, clock tree, pin match, scan
shift, four-state, Liberty views, routing layers) all pass on the R14 layout,
and each fails its bad input (`make checks-bad`, 8 of 8, rerun on commit
f5c2741). CI (`make ci`) passed on the tree of commit 2551388, whose rebuild
from an empty build folder gives the same synthesized netlist, DEF, Liberty
and LEF as R14 (run R16), so the figures above hold for it.

RTL freeze: the RTL is frozen at commit 3000f63. After it an RTL change needs
a reason from a report, a review or a failing test.

### Open

- Cell count: LANES stays at 4 (72,021 placed and 60,849 synthesized cells
  against about 50,000 planned). LANES = 2 would come nearer but was not
  built; the RTL has no LANES parameter, and the change would alter the cycle
  table (run R01).
- Four surviving mutants of the sign-off's mutant set (26 of 30 killed,
  86.7%; bar 85%), listed as weaknesses: two exact-difference constants shown
  equivalent by a SAT check, and lane 0's S4 advance stuck at 1, equivalent.
  The fourth clocks entry 2 of the internal arrival queue on the falling edge;
  by the queue's bound (specification, Internal arrivals) no push can meet a
  full queue, so the early write is never read. That is an argument, not a
  tool's proof; a monitor over all twelve bench runs never saw the queue
  full.
- The SRAM models have a typical view only; they are timed with a 10% derate,
  and every figure that rests on them (timing through them, power, IR drop)
  is an estimate.
- The banks and the register file have no layout in the kit: the GDS holds
  them as empty cells, LVS takes them as their LEF pins, and DRC does not
  see inside them.
- The sign-off's drc group runs the deck on 80 of the die's 399 windows,
  drawn by a seed. R14 and three more seeds (11, 12, 13, run R15) passed;
  overlaps between the draws were not counted, so at most 320 windows were
  checked and at least 79 were not.
- Runs R02 to R05 exist only as rows of the runs table; their logs went with
  the machine they ran on.
- The LEF abstract's M9 supply pins reach 9 nm past the top and bottom edges
  of the outline.
- The sign-off's functional mode holds scan_en low; the free scan_en is only
  the layout's own view.

## Use

- Test command (CI): `make ci`. `.ci/run` installs what it needs and calls it.
- `make final` builds synthesis to the routed GDS under `build/bru`; `make eco`
  the scripted ECO stage; `make views` the hand-off views (GDS, LEF, Liberty
  at SS, TT and FF, netlists, SPEF, SDC of both modes, pin map) under
  `build/bru/views`; `make checks` the project's own checks (`checks/`).
- Sign-off: `make signoff` rebuilds what changed, then runs
  `signoff run signoff/bru.toml` and the own checks on the final layout.

Tools needed: the machine's `signoff` command, OpenROAD, KLayout, Verilator,
Python 3, ImageMagick (for the README's picture), and the team's synthesis,
layout, simulation and equivalence tools (see `tools/README.rst`). Runs are listed in `runs/README.rst`.
