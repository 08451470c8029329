R32: release run of release 1.1
===============================

Release 1.1 is commit 8b8cf05. The release run cloned it beside the
project's own checkout (so that the command finds the locked limits to
compare), linked an empty build folder under the machine's cache, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/so-release

which builds synthesis to GDS and the hand-off views, runs ``signoff run
signoff/bru.toml --release`` and then the own checks on the final layout.
It took 1,411 s from the first synthesis to the last check.

It rebuilt the working build of R31 byte for byte: synthesized netlist,
final DEF and SPEF, scan_chains.txt, LEF and the Liberty views at SS, TT
and FF. The record group matched runs/signoff.csv, 18 of 18.

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       1 of 1 items passed
            (extra_stall caught by bench:run/test=workload)
    PASS  record       18 of 18 items passed
    figures: bench_throughput_pct=100 bench_cycles=5022 bench_latency_cycles=16
      synth_cells=47534 die_area_um2=34339 core_area_um2=34339
      cell_area_um2=9333.8 wire_length_um=5.2696e+05 power_mw=67.048
      period_ns=0.941 setup_slack_ns=0.028685 hold_slack_ns=0.006935
      timed_endpoints=54894 exceptions=17 excepted_endpoints=785
      max_delays_ns=4.941
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

tb/pending holds one row, of the project's own key (``own/liberty_views``),
which the command does not judge; nothing of the command's is open.

Own checks in the same make run, 8 of 9::

    PASS utilization: placed 60.9%, starting 55.9% (target 56 +- 2.5%)
    PASS slvt_share: 23.7% SLVT (12860 of 54188 cells, limit 32%)
    PASS clock_tree: worst insertion 230.2 ps (limit 350), worst skew 64.7 ps
      (limit 80) over SS, TT and FF, parasitics from SPEF
    PASS pin_match: west 269, east 363, south 120; ... off track R0 0, MY 0
    PASS abstract: 0 shapes outside the outline or misplaced
    PASS scan_shift: 17 chains, 12987 flops (netlist 12991 flops, 4
      synchronizer flops), 0 chains shift wrongly
    PASS xstate: 0 of 6 control outputs unknown after the reset
    PASS liberty_views: worst ... gap 2.7 ps (limit 10) over 3081 arcs (the
      check's own views)
    FAIL liberty_views: worst ... gap 10.9 ps (limit 10) over 3081 arcs,
      2 misses (the hand-off views: in_child[1] and in_child[2] setup at SS)
    PASS routing_layers: 55666 of 55780 signal nets routed, 0 on M8 or M9
    checks failed: liberty-views

The make run therefore ends with status 2, as the own check's listed miss
makes it (runs/r23_hold_recovery.rst, R31, gives its cause). CI (make ci
through .ci/run in a fresh clone) passed 7 of 7 on commit 8b8cf05.
