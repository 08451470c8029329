R45: release run of release 2.0
===============================

Release 2.0 is commit 63bd455: release 1.3's RTL on a new layout closed at
888 ps, for both speed grades. The release run cloned it beside the
project's own checkout (so that the command finds the locked limits to
compare), linked an empty build folder under the machine's cache, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/so-release

which builds the layout from synthesis to GDS and its hand-off views, runs
``signoff run signoff/bru_1125.toml --release`` and ``signoff run
signoff/bru.toml --release`` side by side (7 jobs each), then the own
checks and the drop-in comparison. It took 3,597 s, and make ended with
status 0. CI ran beside it on the same commit in a fresh clone with an
empty HOME and passed 13 of 13 steps, and passed 13 of 13 again on commit
5ddfd76, which adds this record.

888 ps: ``signoff/bru_1125.toml``
---------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS bru_1125: 30 passed; not applicable: frozen, antenna, rebuilt, levels

941 ps: ``signoff/bru.toml``
----------------------------

The same 30 groups passed and the same four were not applicable::

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record group compared both runs' figures with ``runs/signoff.csv`` as
R43 wrote it on R42's layout, and all 18 of each lay within its 2%.

Own checks and drop-in
----------------------

::

    PASS utilization: placed 61.4%, starting 56.0% (target 56 +- 2.5%)
    PASS slvt_share: 27.4% SLVT (14983 of 54661 cells, limit 32%)
    PASS clock_tree: worst insertion 223.9 ps (limit 350), worst skew 62.0 ps (limit 80) over SS, TT and FF, parasitics from SPEF
    PASS pin_match: west 269, east 363, south 120; 269 west slots shared with the east; 0 south shapes unmatched; off track R0 0, MY 0; 0 supply shapes off their mirror image
    PASS abstract: 0 shapes outside the outline or misplaced
    PASS scan_shift: 17 chains, 12994 flops (netlist 12998 flops, 4 synchronizer flops), 0 chains shift wrongly
    PASS xstate: 0 of 6 control outputs unknown after the reset, over 200 clk cycles (none)
    PASS liberty_views: build/bru/views/bru_%s.lib: worst setup, hold, late and early clock to output gap 0.6 ps (limit 10) over 4272 arcs at SS, TT, FF, SPEF, 0 misses
    PASS routing_layers: 56154 of 56267 signal nets routed, 0 on M8 or M9
    checks: all 9 passed
    dropin: abstract: 2308 lines equal
    dropin: pin map: 753 lines equal
    dropin: outline, pins and power pins equal to the reference

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R38, release 1.3 (941 ps)
     - R45 at 888 ps
     - R45 at 941 ps
   * - sign-off
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars
   * - setup slack, all modes and corners
     - +28.7 ps
     - +25.6 ps
     - +78.6 ps
   * - hold slack
     - +6.9 ps
     - +4.7 ps
     - +4.7 ps
   * - shift-mode setup at SS
     - +149.8 ps
     - +252.0 ps
     - +305.0 ps
   * - power (workload)
     - 67.05 mW
     - 71.24 mW
     - 67.38 mW (limit 70.4)
   * - placed cells
     - 54,331
     - 54,661
     - the same layout
   * - hold cells (flow's count)
     - 390 (384 and the ECO's 6)
     - 369
     - the same layout
   * - clock insertion, skew (own check)
     - 230.2 ps, 64.7 ps
     - 223.9 ps, 62.0 ps
     - the same tree
   * - SLVT share
     - 23.7%
     - 27.4%
     - the same layout
   * - Liberty views against flat timing
     - 0.4 ps
     - 0.6 ps
     - views timed at 888 ps
   * - IR drop
     - 0.81%
     - 0.86% (macros at 9.54 and 2.12 mW)
     - 0.81%
   * - wire length
     - 526,958 um
     - 516,972 um
     - the same layout
   * - lines, branches, mutants
     - 100%, 98.5%, 90%
     - 100%, 98.53%, 90%
     - the same

Byte for byte
-------------

``make digest`` on the release build wrote ``runs/build.sha256`` (12
files: netlists, DEF, SPEF, chain file, abstract, pin map, Liberty views).
The project's own folder built the same commit's layout a second time
(make final views, 8 threads; from the scan stage on, since the earlier
stages' inputs were R42's and unchanged) while the sign-off ran, and
``make digest-check`` found all 12 files equal; the final DEFs are equal
too. The abstract and the pin map equal release 1.3's (``make dropin``).
