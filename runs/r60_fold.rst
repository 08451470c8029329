R60: ECO 2 folded into the tree, first layout of release 3.0's RTL
===================================================================

Commit 9e367ac folds ECO 2 into the tree: the RTL, the reference model, the
case generator, the cases and the testbench are release 2.2's, exactly as
release 2.2's patch had them (commit c2948b8). This record holds what was
run on the fold and the first layout of the folded RTL. That layout is a
starting point for release 3.0's new base layers, built with release 2.1's
spare plan; it is not a release and was not signed off.

What was run
------------

- ``signoff run signoff/bru_1125.toml -j 4 --only lock,design,bench,coverage,mutants,faults``
  on 9e367ac's tree: SIGNOFF PARTIAL with all six groups passing (lock 3 of
  3, design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2,
  faults 3 of 3: extra_stall, slot_bit and the NODES clear fault, now
  planted in ``rtl/bru_regs.v``). Throughput 100%, latency 16 cycles.
- ``signoff run signoff/bru.toml -j 3 --only lock,design,bench,faults``:
  SIGNOFF PARTIAL with all four groups passing.
- ``make final views`` at 888 ps, 205 s wall clock, 8 threads.
- CI (``.ci/run``) from a fresh clone of ae71d2a with an empty HOME: 14 of
  14 in 492 s.
- Not run: the whole sign-off of this layout, the own checks on it and
  ``make spare-cones`` (``build/bru/reports/spare_cones.txt`` in the
  project folder was still release 2.1's and is not read here).

The first layout
----------------

From the flow's reports (``build/bru/reports``), slow corner (SS) at 888
ps for setup and fast corner (FF) for hold:

::

    place.txt     setup_wns_ns -0.0161  cells 52925  flops 13060  slvt_share_pct 18.5
                  cell_area_um2 9177.7  utilization_pct 60.1
    route         global-route overflow 3 tracks on 3 gcell edges in the last pass,
                  detailed route 0 violations; 21 + 10 + 221 hold buffers
                  inserted (repair and route stages)
    final.txt     slow_setup_wns_ns 0.0149   fast_hold_wns_ns 0.0061
                  slow_clk_insertion_max_ps 279.4  slow_clk_register_spread_ps 60.9

Against release 2.1's final layout (the same flow and spare plan, RTL
without the flags), read from its kept ``final.txt``: setup +17.2 ps and a
register spread of 46.1 ps at SS. The fold's two flops and their logic
leave setup 2.3 ps short of release 3.0's target of +15 ps and widen the
register spread by 14.8 ps. Release 3.0's skew target (65 ps over SS, TT
and FF by the own check) therefore needs the clock tree looked at, not
only the spare plan.

Picture: ``r60_layout.png``, made from ``build/bru/final.png`` by
``convert build/bru/final.png -resize 800x -colors 256 runs/r60_layout.png``.
