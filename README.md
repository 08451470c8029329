# Gozo-BRU: wide-BVH refit unit, hardened block `bru`

`bru` refits the bounding boxes of a wide bounding-volume hierarchy for a GPU
ray-tracing core: it takes child boxes from the bounds unit, merges each node's
children, requantizes them to the node's exponent and writes 80-byte nodes to
L1. It is hardened as an ASAP7 macro for a 941 ps clock (1.0625 GHz), with four
256x256 SRAM banks and a 128x64 register file, and is placed 96 times on the
chip, half of them mirrored. The specification is in `doc/` (see the
specification, the interface and the design review table).

![Routed layout, run R07](runs/layout.png)

## Status

Figures come from commit 9d078b9 (run R08, full sign-off) unless marked;
the M8 strap change of commit 60053ac (run R09) is the current layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.941 ns | setup slack +28.6 ps (sign-off, all modes and corners) | R08 |
| Hold | 0 | +7.5 ps (sign-off) | R08 |
| Throughput | 100% | 100.00% | R08 bench |
| Latency | 16 cycles | 13 cycles | R08 bench |
| Placed cells | about 50,000 | 60,849 synthesized; see open items | R08 |
| Starting utilization | 56% | 55.0 to 55.2% | R01 |
| Die | - | 207.36 x 181.44 um (37,623 um2) | R08 |
| Cell area | - | 11,274 um2 routed; macros 11,453 um2 | R08 |
| Clock insertion, skew | 350 ps, 80 ps | 265.9 ps, 57.8 ps with macro pins (SS) | R07 |
| Power | - | 67.9 mW (sign-off's corner) | R08 |
| DRC | 0 | 0 in sign-off's 80 windows after the fix | R09 |

Sign-off state: **not signed off**. The last full run (R08) was SIGNOFF OPEN
with 27 groups passing; drc failed on the power grid (fixed in R09, drc run
alone) and record is open (no row yet in `runs/signoff.csv`).

RTL freeze: the RTL is frozen at commit 3000f63. After it an RTL change needs
a reason from a report, a review or a failing test.

### Open

- No full sign-off run on the current layout (R09), so no SIGNOFF PASS and no
  recorded row; signoff/pending lists the record row.
- Cell count: LANES stays at 4 (60,849 synthesized cells against about 50,000
  planned). LANES = 2 would come nearer but was not built; see run R01.
- Hand-off views: the Makefile builds GDS, DEF, netlist and SPEF; LEF, Liberty
  at SS, TT and FF, the SDC copy and the pin map are not yet built by make.
- Own checks (`make checks`) were last run on an older layout, before the
  strap centring and the scan output gate; they have not been rerun on R07/R09.
- Four surviving mutants of the project's own mutant set (26 of 30 killed,
  bar 26), listed as weaknesses: two exact-difference constants shown
  equivalent by a SAT check, lane 0's S4 advance stuck at 1 (equivalent), and
  one inverted clock gate on internal queue entry 2, which a zero-delay
  simulation cannot see.
- The SRAM models have a typical view only; they are timed with a 10% derate.
- The final and ECO stages repeat the same extraction and per-corner report
  block (flow/final.tcl, flow/eco.tcl); it belongs in one procedure in
  flow/corners.tcl, not yet moved because the stages could not be rerun.
- tools/README.rst still gives the layout tool's job as ending at placement;
  it also runs the clock tree, routing and ECO.
- Sign-off's functional mode holds scan_en low; the free scan_en is only the
  layout's own view.

## Use

- Test command (CI): `make ci`. `.ci/run` installs what it needs and calls it.
- `make final` builds synthesis to the routed GDS under `build/bru`; `make eco`
  the scripted ECO stage; `make checks` the project's own checks (`checks/`).
- Sign-off: `signoff run signoff/bru.toml`.

Tools needed: the machine's `signoff` command, OpenROAD, KLayout, Verilator,
Python 3, and the team's synthesis, layout, simulation and equivalence tools
(see `tools/README.rst`). Runs are listed in `runs/README.rst`.
