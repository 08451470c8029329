R10 and R11: full sign-off of the rebuilt block, the own checks and the record
=============================================================================

R10: layout and sign-off
------------------------

The layout was rebuilt from an empty build folder (synthesis to the ECO
stage, 8 threads; cts to ECO took 2 min 49 s) with the floorplan check's
chain fix of commit 51a6bb8 and the extraction procedure of commit 1b2ad3a.
Its figures equal R09's, so the flow repeats exactly:

* final stage: SS setup +19.5 ps, TNS 0; FF hold +7.8 ps, TNS 0;
* global route: 4 gcell edges above the adjusted capacity, each with free
  tracks; detailed route and the check after fill: 0 violations;
* wire 549,648 um on M2 to M7, nothing on M8 or M9.

``signoff run signoff/bru.toml -j 6`` on commit 1b2ad3a (22 min 57 s):
SIGNOFF OPEN, 28 groups passed, open: record only. Excerpt::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 80 of the die's 399 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    OPEN  record       0 of 1 items passed
    figures: setup_slack_ns=0.026677 hold_slack_ns=0.007913 power_mw=67.579
      cell_area_um2=11256 die_area_um2=37623 synth_cells=60849
      placed_cells=72102 ir_drop_pct=1.214 clock_skew_ns=0.0333
      lines_percent=100 branches_percent=98.9 mutants_percent=86.7

The worst static drop (7.6 mV, 1.21%) is at the register file's supply
node; every bank and every standard cell lies within 3.1 mV.

Own checks on the R10 layout
----------------------------

``make checks CHECK_DEF=build/bru/final.def CHECK_SPEF=build/bru/final.spef``
first failed three checks, each a fault of the check, not of the block:

* scan_shift and xstate could not run: the simulator was started in the
  check's work folder with the file list named from the project's root.
  Fixed in commit b0bd06c (the file list by its full path).
* liberty_views failed on scan_en setup (+939 ps) and scan_out[16] clock to
  output (+3,944 ps): the check inherited SCAN_EN_FREE from the layout's
  make, so scan_en was free in its views. Fixed in commit 7e8814b (the check
  runs with scan_en held low, as the views are functional).

Rerun on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - PASS: starting 55.0% (56 +- 2.5%), placed 60.7%
   * - slvt
     - PASS: 12.6% SLVT (9,074 of 72,102 cells; limit 32%)
   * - clock-tree
     - PASS: worst insertion 238.1 ps (limit 350), skew 53.5 ps (limit 80),
       over SS, TT and FF, from the SPEF
   * - pin-match
     - PASS: 269 west, 363 east, 120 south, none off track in R0 or MY
   * - scan-shift
     - PASS: 17 chains, 13,658 flops, none shifts wrongly
   * - xstate
     - PASS: no control output unknown over 200 cycles after reset
   * - liberty-views
     - PASS: the check's views within 2.0 ps of flat timing over 3,081
       arcs; the hand-off views (``make views``) within 8.0 ps (in_kind
       setup at SS)
   * - routing-layers
     - PASS: nothing on M8 or M9

``make checks-bad``: each of the eight checks fails its bad input (8 of 8).

R11: the recorded run
---------------------

``signoff run signoff/bru.toml -j 8 --record`` on commit 799b203, the same
layout: 28 groups passed, and record failed only because the pending row
``bru:record`` was still listed while nothing failed under it. The run wrote
16 figures to ``runs/signoff.csv``; commit ec9b515 commits them and empties
the pending list.
