R56: release run of release 2.1
===============================

Release 2.1 is commit b96a1b9: release 2.0's RTL on a new layout with 60
clusters of spare cells (run record R46 onwards). The release run cloned it
beside the project's own checkout, linked an empty build folder under the
machine's cache, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/so-release

which builds synthesis to GDS and the hand-off views, runs both sign-off
configurations with the release bars side by side (7 jobs each), then the
own checks and the drop-in comparison. It took 3,072 s, and make ended with
status 0. The record group compared both grades with the csv that R54
wrote.

888 ps: ``signoff/bru_1125.toml``
---------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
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

::

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks and drop-in
----------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 532 s
    PASS  lvs          7 of 7 items passed, 533 s
    PASS  crossings    9 of 9 items passed, 598 s
    PASS  bench        16 of 16 items passed, 700 s
    PASS  macros       11 of 11 items passed, 703 s
    PASS  electrical   13 of 13 items passed, 708 s
    PASS  parasitics   3 of 3 items passed, 711 s
    PASS  slack        42 of 42 items passed, 717 s
    PASS  corners      11 of 11 items passed, 717 s
    PASS  coverage     3 of 3 items passed, 840 s
    PASS  rtl          6 of 6 items passed, 1277 s
    PASS  power        4 of 4 items passed, 1394 s
    PASS  ir           2 of 2 items passed, 1673 s
    PASS  constrained  19 of 19 items passed, 1679 s
    PASS  exceptions   3 of 3 items passed, 1679 s
    PASS  clocks       16 of 16 items passed, 1679 s
    PASS  sdc          21 of 21 items passed, 1680 s
    PASS  routing      6 of 6 items passed, 1808 s
    PASS  gatesim      24 of 24 items passed, 1810 s
    PASS  drc          3 of 3 items passed, 2098 s
    PASS  mutants      2 of 2 items passed, 2159 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 60 s
    PASS  record       18 of 18 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  lvs          7 of 7 items passed, 433 s
    PASS  crossings    9 of 9 items passed, 508 s
    PASS  parasitics   3 of 3 items passed, 530 s
    PASS  electrical   13 of 13 items passed, 530 s
    PASS  corners      11 of 11 items passed, 533 s
    PASS  slack        42 of 42 items passed, 533 s
    PASS  equiv        6 of 6 items passed, 897 s
    PASS  bench        16 of 16 items passed, 1141 s
    PASS  macros       11 of 11 items passed, 1198 s
    PASS  coverage     3 of 3 items passed, 1201 s
    PASS  power        4 of 4 items passed, 1234 s
    PASS  rtl          6 of 6 items passed, 1271 s
    PASS  exceptions   3 of 3 items passed, 1493 s
    PASS  constrained  19 of 19 items passed, 1494 s
    PASS  clocks       16 of 16 items passed, 1494 s
    PASS  sdc          21 of 21 items passed, 1496 s
    PASS  routing      6 of 6 items passed, 1692 s
    PASS  ir           2 of 2 items passed, 1793 s
    PASS  gatesim      24 of 24 items passed, 1857 s
    PASS  drc          3 of 3 items passed, 2130 s
    PASS  mutants      2 of 2 items passed, 2181 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 60 s
    PASS  record       18 of 18 items passed, 0 s
    PASS utilization: placed 61.7%, starting 56.0% (target 56 +- 2.5%)
    PASS slvt_share: 25.6% SLVT (14275 of 55814 cells, limit 32%)
    PASS clock_tree: worst insertion 244.0 ps (limit 350), worst skew 71.0 ps (limit 80) over SS, TT and FF, parasitics from SPEF
    PASS pin_match: west 269, east 363, south 120; 269 west slots shared with the east; 0 south shapes unmatched; off track R0 0, MY 0; 0 supply shapes off their mirror image
    PASS abstract: 0 shapes outside the outline or misplaced
    PASS scan_shift: 17 chains, 13054 flops (netlist 13058 flops, 4 synchronizer flops), 0 chains shift wrongly
    PASS xstate: 0 of 6 control outputs unknown after the reset, over 200 clk cycles (none)
    PASS liberty_views: build/bru/views/bru_%s.lib: worst setup, hold, late and early clock to output gap 0.6 ps (limit 10) over 4272 arcs at SS, TT, FF, SPEF, 0 misses
    PASS routing_layers: 56349 of 56522 signal nets routed, 0 on M8 or M9
    PASS spares: all 6 rules hold on final.def
    checks: all 10 passed
    dropin: abstract: 2308 lines equal
    dropin: pin map: 753 lines equal
    dropin: outline, pins and power pins equal to the reference

Byte for byte
-------------

``make digest`` in the release clone wrote ``runs/build.sha256`` (12 files),
and ``make digest-check`` on the project folder's own build of the same
layout (R53, used by R54 and R55) found all 12 equal.

Not read in this record: the release run's figures beyond the verdicts
above were taken from R54's identical build (README targets table), not
from R56's report.json.
