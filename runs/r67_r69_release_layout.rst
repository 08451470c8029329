R67 to R69: the skew of release 3.0 and its layout
===================================================

R66 (record ``r61_r66_spare_plan.rst``) missed the 65 ps skew aimed for at
release 3.0 with 68.6 ps in the own clock check. Two causes stood apart
there: the earliest sink is a bank's clock pin, which the clock tree stage
puts about 40 ps ahead of its registers on purpose, and the latest function
register came 65.1 ps after it at SS; and four spare flops on buffered
stubs of 56 to 69 um came 3.4 ps after that register. The three runs below
attack the two causes, and the design review's S1 and S3 beside them. Each
is a full flow at 888 ps from the same synthesized netlist as R60, in a
clone of the tree with its own build folder, 6 or 8 threads, about 5 min.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against R66
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold cells
     - Placed cells
     - Own clock check, skew (ps)
   * - R67
     - banks' clock advance 35 ps in place of 40
     - +20.2
     - -0.3
     - 405
     - 57,004 (fail, limit 57,000)
     - 65.1 (fail, target 65)
   * - R68
     - R67, with 4 ``and4`` in the register block's mix (S1) and a
       12 x 10 um lattice (S3)
     - +12.4 (fail, target +15)
     - +7.2
     - 295
     - 56,795
     - not run (flow's spread with the macros 82.4)
   * - R69
     - R67, and no spare flop in a cluster farther than 30 um from every
       ungated flop of its clock (S6); every one-row keep-out lifted before
       fill
     - +21.6
     - +7.2
     - 473
     - 56,402
     - 61.1

Setup and hold are the flow's view at 888 ps. Skew is the own clock check
(``make check-clock-tree`` with the final parasitics) over SS, TT and FF.

R67. With the 35 ps advance the earliest sink (``g_bank[2]``) came 5 ps
later, and the function registers spanned 60.0 ps from it at SS (latest
``u_regs.l1_stall_seen``). The spare flops on buffered stubs then set the
latest arrival alone, up to 5.8 ps after the latest register
(``spare_c23_flop_0``, 69 um from its leaf's flop), and one of them,
``spare_c14_flop_0``, missed hold at FF by 0.3 ps on its scan input from a
neighbour in its chain, since its clock came 52 ps after that neighbour's.
Placed cells rose to 57,004.

R68. The wider lattice put the register block's clusters up to 20 um from
its median and took more rows near the block's handshake logic; setup fell
to +12.4 ps and the flow's clock spread with the macros rose to 82.4 ps.
Not kept, and not taken apart further: S1 and S3 stay open (design review).

R69. The placement stage now lays a cluster out without its flop where no
ungated flop of its clock lies within 30 um of its centre (15 of 54
clusters: ten of the grid, in the east of the band, and the node writer's
five, whose registers are all gated), so no spare flop hangs on a stub of
more than 30 um. The spare flops arrive inside the registers' span at SS
(186.8 to 242.7 ps; the spare flops 214.8 to 239.4 ps), and the skew is
61.1 ps at SS, 46.7 at TT and 41.8 at FF. The advance costs hold cells:
473 against R66's 377 (limit 500), most of them on bank inputs.

The keep-outs. The rehearsal of a metal-only change on R66 (record
``r70_rehearsal.rst``) failed the sign-off's LVS wells item: 27 n-wells
reached no tap. The final stage lifted only the placement blockages that
touched a spare, and 1,145 of the 1,601 keep-out rows, above and below the
clusters and beyond the taps, stayed unfilled. From R69 the final stage
lifts every one-row blockage (1,601) and keeps only the register file's pin
strip; the same rehearsal on R69 passes LVS (7 of 7 items).

R69 (commit 34f4d34)
--------------------

- Setup +21.6 ps at SS and +186.1 ps at FF, hold +12.3 ps at SS and +7.2 ps
  at FF, flow's view at 888 ps. 473 hold cells (12 at repair, 461 at the
  route stage). Routing: 0 violations.
- 56,402 placed standard cells (limit 57,000), 987 of them spares (1.75%).
- Own clock check: insertion 242.7 ps, skew 61.1 ps (both at SS).
- Spare check: all 7 rules pass, the new flops rule among them (39 of 54
  clusters hold their flop; the nearest flop-less cluster lies 34.7 um from
  an ungated flop); reach 20.5 um in the band (AO32), flops' reach shown
  and not bound (61.0 um at worst, at the east edge).
- ``make spare-cones``: 0 of 54 clusters within 2 um of a cone cell of the
  final layout.
- ``scripts/spare_left.py``: within 25 um of the register block's median
  (89.3, 10.9 um) 254 spares, 14 of them flops and 34 AO32; 6 clusters
  within 15 um of the node writer's median, none of them with a flop (1
  flop within 25 um, 2 within 40 um).
- Placement, clock tree, scan, repair and route DEFs equal byte for byte
  between the trial clone and the project's build.
- Picture: ``layout.png`` (the README's), the spare clusters marked.

What failed or went unchecked
-----------------------------

- R67 broke the placed-cell limit and FF hold; R68 broke the setup target.
- S1 (``and4`` near the register block) and S3 (the lattice) are not fixed;
  the rehearsal on R69 tests the reach of a change near the register block
  instead.
- A late change at the node writer that needs a register finds no spare
  flop within 15 um, one within 25 um and two within 40 um of the node
  writer's median (R69).
- The advance of 35 ps leaves the bank inputs less hold margin at FF, and
  hold repair added 96 cells against R66.
