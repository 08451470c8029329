R61 to R66: release 3.0's spare plan and its first layouts
=========================================================

Release 3.0 draws the spares again from what ECO 1 and ECO 2 needed
(specification, Spare cells): 10 clusters of a richer mix (6 inverters and
3 AO32) at the register block, 5 at the node writer, 3 each at the arrival
control and the ingress, 1 at the APB block, each unit's clusters on the
points of an 8 x 5 um lattice nearest its median, and a sparser 8 x 4 grid
over the rest of the south band, 54 clusters and 1,002 cells. Each cluster
is locked as it is placed, off the taps, and carries a placement keep-out
of 2 um over whole rows until fill. Every layout below is a full flow at
888 ps from the same synthesized netlist as R60, 8 threads, about 4 min.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Reg. spread SS (ps)
     - Own clock check, skew (ps)
     - Latest sink at SS
   * - R60
     - release 2.1's plan (60 clusters, no keep-outs)
     - +14.9
     - +6.1
     - 60.9
     - 80.4 (fail, limit 80)
     - ``spare_c29_flop_0``, 9.8 ps after the latest register
   * - R61
     - new plan, keep-outs
     - +21.8
     - +4.6
     - 57.9
     - 68.3
     - ``spare_c23_flop_0``; the register block's leaf took 12 spare flops
   * - R62
     - at most two spare flops a leaf on plain stubs
     - +19.2
     - +4.7
     - 60.3
     - 69.1
     - ``spare_c46_flop_0`` (buffered stub, 59 um)
   * - R63
     - and each leaf that takes one up one buffer size, BUFx8 stubs
     - +23.4
     - +6.4
     - 58.5
     - 68.6
     - ``spare_c23_flop_0``, 3.4 ps after the latest register
   * - R64
     - stubs over 50 um fed one level further up
     - +18.8
     - +3.8
     - 71.6
     - 81.7 (fail)
     - ``spare_c31_flop_0``, 4.0 ps after the latest register
   * - R65
     - stubs over 50 um with a BUFx12f instead
     - +17.6
     - +5.6
     - 65.0
     - not run
     - ``spare_c44_flop_0``; the register block's leaf later again
   * - R66
     - R63's settings again (commit ac6bdeb)
     - +23.4
     - +6.4
     - 58.5
     - 68.6
     - as R63; reports equal byte for byte

The skew figures are the own clock check (``make check-clock-tree`` with the
final parasitics) over SS, TT and FF. The earliest sink is a bank's clock
pin in every run, which the clock tree stage puts about 40 ps ahead on
purpose. In R66 the latest function register (``u_union.union_q[7]``) lies
65.1 ps after it at SS, so the target of 65 ps is missed even without the
spare flops, and four buffered spare flops of one leaf, 56 to 69 um from
its flop, add 3.4 ps.

R66 (commit ac6bdeb)
--------------------

- Setup +23.4 ps at SS and +185.8 ps at FF, hold +18.5 ps at SS and +6.4 ps
  at FF, flow's view at 888 ps. 377 hold cells (24 at repair, 353 at the
  route stage). Routing: 0 violations.
- 56,965 placed standard cells (limit 57,000). The repair stage rebuilt
  3,896 cones of logic against R60's 892, which accounts for most of the
  952 cells more than R60.
- Spare check on the final layout: all 6 rules pass; 1,002 of 56,965 placed
  cells (1.76%); reach 20.5 um at worst in the band (limit 22).
- ``make spare-cones``: 0 of 54 clusters within 2 um of a cone cell of the
  final layout (R61, whose placement R66 shares).
- ``scripts/spare_left.py`` on the placed layout: within 25 um of the
  register block's median (89.4, 11.2 um) 254 spares, 14 of them flops and
  34 AO32; 6 clusters within 15 um of the node writer's median.
- Picture: ``r66_layout.png`` (without the clusters marked).

What failed or went unchecked
-----------------------------

- The clock skew target of 65 ps is missed (68.6 ps), and a spare flop sets
  the latest arrival (3.4 ps). Three changes to the stubs (R62, R64, R65)
  did not fix it.
- The review of the plan (design review, Release 3.0 spare plan) ran beside
  these layouts, not before them. Its findings S1 (too few ``and4`` at the
  register block for a change of ECO 1's size) and S3 (the register block's
  clusters close up its median) call for a denser ``and4`` mix and a wider
  lattice; a layout with both was started and stopped unfinished, since the
  session's time ran out.
- No sign-off was run on R66: not the record run, not the release run, not
  the own checks as a set (the clock and spare checks ran alone).
- The metal-only rehearsal was not run. Its throwaway patch (a read-only
  copy of ERR_SLOT's slot field at 0x020) was written but is not committed.
- The port registers' 30 ps rule was not checked: ``u_regs.l1_stall_seen``
  lies 28.9 ps after the median register arrival at SS in R63.
