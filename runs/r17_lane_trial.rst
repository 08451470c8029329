R17: trial synthesis and placement of both lane counts
======================================================

Commit ff6c4ee (RTL a080cd9, the first with the LANES parameter). Each lane
count that the RTL supports was synthesized and placed through repair and
legalization: LANES = 2, the RTL's default, with ``make place`` (8 threads),
and LANES = 4 with ``make place LANES=4 PLACE_THREADS=4`` in a build folder
of its own. The two-lane placement was also made with 4 threads and gave the
same cell count. Three lanes are not supported (specification, Units).

Placed cells are counted in the placed DEF without tap, filler and decap
cells and without the five macros. Sign-off's ``placed_cells`` counts the
routed block, with the clock tree and the hold buffers, and is given where a
sign-off ran on that lane count.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 2
     - LANES = 4
   * - Synthesized cells
     - 47,539
     - 60,937
   * - Flops
     - 12,991
     - 13,663
   * - Synthesized cell area
     - 7,582 um2
     - 9,082 um2
   * - Outline (56% starting utilization)
     - 198.72 x 172.80 um
     - 207.36 x 181.44 um
   * - Placed cells after repair
     - 52,381
     - 65,914
   * - Placed cell area
     - 9,082 um2
     - 10,616 um2
   * - Setup slack after placement (SS, flow's estimate)
     - +25.3 ps
     - +14.1 ps
   * - Sign-off ``placed_cells`` (routed)
     - 58,915 (R19)
     - 72,021 (R14, the same four-lane logic before the parameter)

LANES is set to 2: 52,381 placed cells are 2,381 (4.8%) above the planned
50,000, where four lanes are 15,914 (32%) above. The two-lane block needs
8.7% less die (34,339 against 37,623 um2). Its cost is the lane clause of
the throughput rule: a run of completions closer than four cycles is held to
one node every four cycles (specification, Latency and throughput), and the
latency without contention is 15 cycles, 16 with a wait for S0.

The chosen value is still off 50,000 once routed: sign-off counts 58,915
placed cells on the two-lane block (R19), of which 5,717 are hold buffers and
about 460 clock buffers. The specification's planned size is corrected to
about 52,000 placed cells before the clock tree and 59,000 routed, with that
reason. Nothing was added to or cut from the design to reach a count.

The two trials did not run the clock tree or routing for four lanes; R14 is
the routed four-lane reference.
