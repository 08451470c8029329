R35: release run of release 1.2
===============================

Release 1.2 is commit ce3bafb. The release run cloned it beside the
project's own checkout (so that the command finds the locked limits to
compare), linked an empty build folder under the machine's cache, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/so-release

which builds synthesis to GDS and the hand-off views, runs ``signoff run
signoff/bru.toml --release`` and then the own checks on the final layout.
It took 1,569 s from the first synthesis to the last check, and make ended
with status 0.

It rebuilt the working build of R34 byte for byte: synthesized netlist,
final DEF, netlist and SPEF, scan_chains.txt, LEF and the Liberty views at
SS, TT and FF. The record group matched runs/signoff.csv, 18 of 18.
tb/pending is empty.

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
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
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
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

Own checks in the same make run, all 9 passed (``checks: all 9 passed``)::

    PASS utilization: placed 60.9%, starting 55.9% (target 56 +- 2.5%)
    PASS slvt_share: 23.7% SLVT (12860 of 54188 cells, limit 32%)
    PASS clock_tree: worst insertion 230.2 ps (limit 350), worst skew 64.7 ps
      (limit 80) over SS, TT and FF, parasitics from SPEF
    PASS pin_match: west 269, east 363, south 120; ... off track R0 0, MY 0
    PASS abstract: 0 shapes outside the outline or misplaced
    PASS scan_shift: 17 chains, 12987 flops (netlist 12991 flops, 4
      synchronizer flops), 0 chains shift wrongly
    PASS xstate: 0 of 6 control outputs unknown after the reset
    PASS liberty_views: build/bru/views/bru_%s.lib: worst setup, hold, late
      and early clock to output gap 0.5 ps (limit 10) over 4272 arcs at SS,
      TT, FF, SPEF, 0 misses
    PASS routing_layers: 55666 of 55780 signal nets routed, 0 on M8 or M9

Release 1.2 is therefore signed off as a whole: SIGNOFF PASS with the
release bars and every own check, on one build. CI (make ci through .ci/run
in a fresh clone, empty HOME) passed 8 of 8 on commit ce3bafb in 385 s.
