R38: release run of release 1.3
===============================

Release 1.3 is commit f89542d. The release run cloned it beside the
project's own checkout (so that the command finds the locked limits to
compare), linked an empty build folder under the machine's cache, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/so-release

which builds release 1.2's layout from synthesis to GDS and its hand-off
views, applies the ECO 1 patch to a copy, synthesizes it, finds the change,
runs the ECO stage on release 1.2's final database and writes the ECO
layout's views, then runs ``signoff run signoff/bru.toml --release`` and
``signoff run signoff/bru_eco1.toml --release`` side by side (7 jobs each)
and the own checks on the ECO layout. It took 3,222 s from the first
synthesis to the last check (the build about 600 s, the two sign-offs about
2,200 s, the own checks the rest), and make ended with status 0. The
machine's build cache was empty when the run began, so nothing was taken
from an earlier build.

Release 1.2: ``signoff/bru.toml``
---------------------------------

::

    PASS  lock         3 of 3 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       1 of 1 items passed
            (extra_stall caught by bench:run/test=workload: latency 19
            cycles, the model gives 15)
    PASS  record       18 of 18 items passed
    figures: bench_throughput_pct=100 bench_cycles=5022 bench_latency_cycles=16
      synth_cells=47534 die_area_um2=34339 core_area_um2=34339
      cell_area_um2=9333.8 wire_length_um=5.2696e+05 power_mw=67.048
      period_ns=0.941 setup_slack_ns=0.028685 hold_slack_ns=0.006935
      timed_endpoints=54894 exceptions=17 excepted_endpoints=785
      max_delays_ns=4.941
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal R34's and R35's; the record group matched the recorded
ones, 18 of 18.

ECO 1: ``signoff/bru_eco1.toml``
--------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 9 changes
            note: clock_tree: frozen.except allows 7 changes
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    9 of 9 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            (survivors 5, 6 and 24, as listed in the README)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        14 of 14 items passed
    PASS  faults       1 of 1 items passed
            (eco1_slot_bit caught by bench:run/test=slot_limit,cases=cases:
            read 007e0004, expected 007f0004)
    PASS  record       18 of 18 items passed
    figures: bench_throughput_pct=100 bench_cycles=5022 bench_latency_cycles=16
      synth_cells=47273 die_area_um2=34339 core_area_um2=34339
      cell_area_um2=9346.9 wire_length_um=5.2798e+05 power_mw=67.053
      period_ns=0.941 setup_slack_ns=0.028686 hold_slack_ns=0.006935
      timed_endpoints=54922 exceptions=17 excepted_endpoints=813
      max_delays_ns=4.941
    SIGNOFF PASS bru_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The record group matched R37's recorded figures, 18 of 18 (152 cells added,
9 removed, none moved, 358 nets routed again, power 67.053 mW). The lock
group of both configurations compared the locked limits; tb/pending is
empty.

Own checks on the ECO layout
----------------------------

In the same make run, all 9 passed (``checks: all 9 passed``)::

    PASS utilization: placed 61.0%, starting 55.9% (target 56 +- 2.5%)
    PASS slvt_share: 23.7% SLVT (12861 of 54331 cells, limit 32%)
    PASS clock_tree: worst insertion 230.2 ps (limit 350), worst skew 64.7 ps
      (limit 80) over SS, TT and FF, parasitics from SPEF
    PASS pin_match: west 269, east 363, south 120; 269 west slots shared
      with the east; 0 south shapes unmatched; off track R0 0, MY 0;
      0 supply shapes off their mirror image
    PASS abstract: 0 shapes outside the outline or misplaced
    PASS scan_shift: 17 chains, 12994 flops (netlist 12998 flops,
      4 synchronizer flops), 0 chains shift wrongly
    PASS xstate: 0 of 6 control outputs unknown after the reset, over 200
      clk cycles (none)
    PASS liberty_views: build/bru-eco1/views/bru_%s.lib: worst setup, hold,
      late and early clock to output gap 0.4 ps (limit 10) over 4272 arcs
      at SS, TT, FF, SPEF, 0 misses
    PASS routing_layers: 55809 of 55923 signal nets routed, 0 on M8 or M9

Release 1.3 is therefore signed off as a whole: SIGNOFF PASS with the
release bars for the ECO layout and every own check on it, on one build;
release 1.2's configuration gives SIGNOFF PASS with the release bars on
the same build.

Byte for byte
-------------

The database files of R34 and R37 stayed on the machine that made them and
were not kept, so the release build could not be compared with them file by
file. What was compared:

- a second build of the same commit in the project's own checkout, from an
  empty cache (``make final views eco-views eco-layout``, 490 s), equals the
  release build in all 25 files that ``make digest`` lists: both
  configurations' synthesized netlists, release 1.2's final DEF, netlist
  and SPEF, the change, the ECO DEF, netlist and SPEF, both chain files,
  and both sets of LEF, netlists, pin map and Liberty views at SS, TT and
  FF (``make digest-check``: ``all 25 files equal runs/build.sha256``);
- the ECO DEF's MD5, fb61a45341c9f73dee5f30182b088549, is the one that
  R37's build gave. The ECO stage keeps every unchanged cell and wire of
  release 1.2's final database, so a different release 1.2 database would
  have given a different ECO DEF;
- the record groups matched R34's and R37's recorded figures, 18 of 18
  each;
- a clone checked out at release 1.2's own commit, ce3bafb, ran ``make
  final views`` from an empty cache (334 s) and rebuilt the 12 files of
  release 1.2 in ``runs/build.sha256`` byte for byte (its synthesized
  netlist, final DEF, netlist and SPEF, chain file, LEF, netlists, pin map
  and Liberty views at SS, TT and FF), compared with ``scripts/digest.sh
  check`` on those entries, since that commit has no digest rule.

``runs/build.sha256`` (written by ``scripts/digest.sh``, the rule of ``make
digest``, from the release build, which was made from a commit without that
rule) now holds those digests, so that a later
build can be compared byte for byte with ``make digest-check``. The check
was seen to fail on a digest file with two digests altered (it lists both
files and ends with status 1) and on a missing build file. GDS files are
left out of it, since their records carry the date of the stream.

CI (``make ci`` through ``.ci/run`` in a fresh clone, with an empty HOME)
passed 10 of 10 on commit 38134f8, the commit that adds this record, in
654 s: the steps of release 1.2's tree, the digest comparison's own test,
and the ECO 1 patch applied with the ECO configuration's lock, design and
bench groups.
