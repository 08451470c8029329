R01: first synthesis and the lane count
=======================================

Run: ``make synth`` on commit 1bc9d95 (RTL) with the synthesis script of
a0081bc, slow corner, LVT base with RVT and SLVT allowed, registers kept by
name, the RTL's clock gates kept. Figures are synthesis estimates, before
scan, placement and repair.

The design came out at 60,745 cells and 13,662 flops, with 9,252 um2 of
cells beside 11,453 um2 of macros. Every unit is at the specification's size
(four 256x256 banks, the 128x64 register file, 128 slots, three child store
entries, four lanes).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Planned cells
   * - lane, each of four
     - 6,847 to 6,945
     - 435
     - 826 to 834
     - 6,000
   * - union
     - 9,837
     - 1,344
     - 1,552
     - 7,000
   * - box store and child store
     - 6,010
     - 5,572
     - 1,662
     - 4,000
   * - arrival control
     - 5,360
     - 1,066
     - 733
     - 6,000
   * - node writer
     - 4,683
     - 1,743
     - 855
     - 3,500
   * - exponent
     - 2,176
     - 135
     - 270
     - 2,500
   * - ingress
     - 1,810
     - 1,622
     - 496
     - 2,000
   * - APB and registers
     - 999
     - 245
     - 143
     - 1,500
   * - top (stage control, child store tags)
     - 2,266
     - 191
     - 221
     -
   * - total
     - 60,745
     - 13,662
     - 9,252
     - about 51,000

The flops exceed the plan's 11,000 because the child store keeps three
nodes' children (5,568 bits) and the ingress keeps a four-entry internal
queue (1,068 bits), which the second review's case 2 asked for.

Lane count
----------

Only LANES = 4 was built. The other values are estimated from this run by
taking whole lanes away, and were not synthesized.

.. list-table::
   :header-rows: 1

   * - LANES
     - Placed cells (R02 and estimate)
     - Source
   * - 4
     - 61,464 (without taps)
     - R02, measured
   * - 3
     - about 55,000
     - estimate: one lane less, plus a child select across slices
   * - 2
     - about 48,000
     - estimate: two lanes less

By count alone, LANES = 2 would come nearest 50,000 placed cells. We kept 4.
With 2 lanes a node takes four lane cycles while completions can come every
third cycle, so the stage spacing, the child store release, the node
writer's beat assembly and the throughput rule that the testbench counts
exactly would all change, and the banks' data would cross slices, which the
floorplan avoids. That is a change of the cycle table that needs its own
review and bench work. It would save about 1,660 um2 of cells, which at 56%
starting utilization is about 3,000 um2 or 8% of the die, so the saving is
real. The choice is listed as open in the README, with this estimate as its
basis.
