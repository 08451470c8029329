R46 onwards: spare cells in the base layers
===========================================

Release 2.1 is release 2.0's RTL on a new layout that carries spare cells,
so that a change asked for once the base masks are made can be done in
metal alone. The plan is the specification's Spare cells section; the
placement stage inserts the clusters (``flow/spares.tcl``), the scan stage
joins the spare flops to the tree and the chains, and the spare check holds
the layout to the plan. Every layout below was built by ``make final
views`` from synthesis at 888 ps with 8 threads, and judged at the flow's
route and final stages first; sign-off ran only on layouts that looked
closed. The figures of release 2.0 are its release run R45's.

R46: the plan's first form
--------------------------

58 clusters of 17 RVT cells (inverters, AND4, OR4, AO22, NAND2, NOR2, XOR2,
buffer, scan flop, two ties) on a 10 by 5 grid and two clusters each at the
register block, the arrival control, the node writer and the ingress. The
spare flops hung on the clock root before the tree. The layout closed in
the flow's view (setup +22.6 ps at SS, hold +6.9 ps at FF), but hold repair
took 576 cells (16, 476 and 84 in its three rounds), over the target of 500.
A fresh review of this plan (design review, Review of the spare cells) found
twelve faults, two of them high: the kinds did not serve a change of ECO 1's
mix, and the stated reach did not hold by construction. The placement
stage's own reach test, added for S2, showed the second: 18.5 um against
the 16 um stated.

R47 and R48: the plan as reviewed
---------------------------------

The kinds became LVT, with five inverters, an AO32 and an HB4 delay cell a
cluster and no NAND2 or NOR2. Three clusters went to the register block and
one to the APB block (its flop on ``pclk``), 60 clusters of 18 cells in all.
The cones gained the arrival counter loop and were taken over every path
within 20 ps of each class's worst (50 an endpoint), the cluster's box was
tested against every keep-out, the channels' mouths were kept clear and
moves were limited to a disc of 15 um. With the first window and clearance
(30 ps, 4 um) no clear point was left within 15 um of the band's centre, and
the stage stopped::

    Error: spare cells: no clear place within 15.0 um of (89.4, 44.4) for a cluster (grid)

At 20 ps and 2 um every cluster found a place, 30 of them moved (3.3 um in
the median, 10.8 um at most), and the worst reach was 18.7 um at the band's
top edge, so the reach is stated as 20 um. Each spare flop took the clock
net of its nearest chain flop, gated or not. Hold repair took 314 cells.

The first sign-off trial of R47 stopped at the netlist: the tie cells had
their nets' names (``spare_c00_hi``), which the sign-off's netlist reader
refused. Renamed (``spare_c00_tiehi`` on ``spare_c00_hi``), R48 passed every
group at both grades but one::

    ERROR equiv        5 of 6 items passed, 646 s
            error registers: 45 of 13057 registers' next states are undecided:
            spare_c03_flop_0, spare_c05_flop_0, spare_c06_flop_0, ...

All 45 were spare flops behind clock gates. A spare flop is a register that
the synthesized netlist lacks. Ungated, its tied data makes it a constant
and the check decides it; behind a gate it keeps any start state while the
gate is closed, and the check cannot decide it. Setup +31.0 ps and hold
+4.8 ps at 888 ps, power 70.99 mW.

R49 and R50: where the spare flops take their clock
---------------------------------------------------

R49 hung every spare flop on the clock root before the tree. Equivalence
was then decidable, but the tree builder gave the far ones leaves of their
own, and hold repair took 680 cells; the hold census put 562 of them on
input-pin paths.

R50 builds the tree without the spare flops and joins each one, in the scan
stage, to the leaf of the nearest ungated flop of its clock, where the scan
order keeps it among that leaf's flops. The stubs are 11 um long in the
median, but ungated flops are scarce in the node writer and the lanes, and
13 stubs run over 30 um, up to 93 um. A trial of equiv, electrical, clocks
and slack at 888 ps passed all four. The figures, against R48's:

.. list-table::
   :header-rows: 1

   * - Figure
     - R48 (gated leaves)
     - R49 (root)
     - R50 (after the tree)
   * - hold cells (flow's count)
     - 314
     - 680
     - 424
   * - equivalence
     - 45 undecided
     - not run
     - pass
   * - setup, flow's view at SS (ps)
     - +19.9
     - not read
     - +25.2
   * - register spread at SS, flow (ps)
     - 37.5
     - 37.3
     - 51.0
   * - worst skew over SS, TT, FF, own check (ps)
     - 61.3
     - not run
     - 74.9 (limit 80)
   * - placed cells
     - 55,439
     - not read
     - 56,720
   * - repair's buffers, resized cells
     - 2,406, 31,416
     - not read
     - 4,496, 46,325

The stubs load 60 leaves and make their flops later, which widened the
register spread and gave repair twice the work.

R51 to R53: buffers for the long stubs
--------------------------------------

R51 was the closing record run, started on R50's layout. At 888 ps every
group passed but one, and the run was stopped::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 64.514 ps (at most 60), spare_c29_flop_0/CLK; 7 of 13058 pins over

The seven were spare flops at the end of the longest stubs. So a spare flop
whose leaf's flop lies over 30 um away now gets a clock buffer of its own
(BUFx4, SLVT, 18 of the 60) beside that flop. In R52 the buffer was fed
from the leaf, which put its flop a buffer's delay behind the leaf's
flops, and the register spread at SS rose to 82.0 ps. In R53 it takes the
leaf buffer's input, so that it stands in for the leaf buffer's stage.
R53 is the released layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - R50
     - R52 (buffer on the leaf)
     - R53 (buffer on the leaf's input)
   * - register spread at SS, flow (ps)
     - 51.0
     - 82.0
     - 46.1
   * - setup, flow's view at SS (ps)
     - +25.2
     - +16.8
     - +17.2
   * - hold cells (flow's count)
     - 424
     - not read
     - 269
   * - worst skew over SS, TT, FF, own check (ps)
     - 74.9
     - not run
     - 71.0
   * - placed cells
     - 56,720
     - not read
     - 55,814
   * - repair's buffers
     - 4,496
     - 3,804
     - 3,735

A trial of equiv, electrical and clocks at 888 ps on R53 passed all three
before R54, the closing record run, was started on it.

Cost
----

``make spare-cost`` on R53's layout, at TT and 941 ps on the final
parasitics and the sign-off's input activity:

.. code-block:: text

   # kind cells area_um2 internal_uW leakage_nW (TT, final parasitics)
   flop     60    21.87   101.894   154.611
   inv     300    13.12     0.000   156.127
   or4     120    12.25     0.000   308.149
   ...
   all    1080   107.60   101.894  1050.768

The 1,080 spares are 1.93% of R53's 55,814 placed cells (limit 2%) and
107.6 um2 (1.2% of the standard-cell area at placement); the 18 buffers of
the spare flops' clocks are not counted among them. Their leakage is
1.05 uW, and the spare flops' clock pins take 0.10 mW, since they are
ungated. The path classes at 888 ps on R53's final parasitics put union
to exponent at +17.2 ps and the child select at +23.9 ps (release 2.0 in
R45: +20.5 and +19.9), so the keep-outs held the critical cones at about
release 2.0's margin; the block's worst is union to exponent, 3.3 ps below
release 2.0's.

R54: the closing record run
---------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/so-record
SIGNOFF_JOBS=8`` on R53's layout (the tree of commit c8ed9c9) ran both
configurations one after the other, then the own checks and the drop-in
comparison, in 4,507 s with make's status 0::

    SIGNOFF PASS bru_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    checks: all 10 passed
    dropin: outline, pins and power pins equal to the reference

``runs/signoff.csv`` was written from it (commit b96a1b9). At 888 ps: setup
+23.4 ps, hold +4.2 ps, power 71.61 mW; at 941 ps: setup +76.4 ps, power
67.74 mW; placed 55,814; IR drop 0.86% and 0.81%; clock insertion 244.0 ps
and skew 71.0 ps (own check); SLVT 25.6%.
