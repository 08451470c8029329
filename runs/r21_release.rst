R21: release run of release 1.0
================================

Release 1.0 is commit dae6d24. The release run cloned it
afresh, with an empty build folder, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/so-release

which builds synthesis to GDS and the hand-off views, runs ``signoff run
signoff/bru.toml --release`` and then the own checks on the final layout.
signoff/pending is empty, so nothing is open under the release bars.

It ran twice. R21a used a clone in the machine's cache folder: everything
passed, but the command found no locked limits beside that clone to compare
(``N/A lock``). R21 used a clone beside the project's own checkout, where the
command compares the limits file with the locked one, and is the release run.
Both built the same synthesized netlist, final DEF, LEF and Liberty as the
working build of R20, byte for byte.

Verdict lines (R21)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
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
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_throughput_pct=100 bench_cycles=5022 bench_latency_cycles=16 synth_cells=47534 die_area_um2=34339 core_area_um2=34339 cell_area_um2=9719.4 wire_length_um=4.9498e+05 power_mw=67.143 period_ns=0.941 setup_slack_ns=0.035209 hold_slack_ns=0.007882 timed_endpoints=54894 exceptions=17 excepted_endpoints=785 max_delays_ns=4.941

Own checks in the same make run (``checks: all 9 passed``); the first Liberty
line compares the check's own views, the second the hand-off views::

    PASS utilization: placed 62.0%, starting 55.9% (target 56 +- 2.5%)
    PASS slvt_share: 20.4% SLVT (12042 of 58915 cells, limit 32%)
    PASS clock_tree: worst insertion 238.4 ps (limit 350), worst skew 65.0 ps (limit 80) over SS, TT and FF, parasitics from SPEF
    PASS pin_match: west 269, east 363, south 120; 269 west slots shared with the east; 0 south shapes unmatched; off track R0 0, MY 0; 0 supply shapes off their mirror image
    PASS abstract: 0 shapes outside the outline or misplaced
    PASS scan_shift: 17 chains, 12987 flops (netlist 12991 flops, 4 synchronizer flops), 0 chains shift wrongly
    PASS xstate: 0 of 6 control outputs unknown after the reset, over 200 clk cycles (none)
    PASS liberty_views: worst setup, hold and clock to output gap 2.6 ps (limit 10) over 3081 arcs at SS, TT, FF, SPEF, 0 misses
    PASS liberty_views: worst setup, hold and clock to output gap 9.3 ps (limit 10) over 3081 arcs at SS, TT, FF, SPEF, 0 misses
    PASS routing_layers: 60394 of 60508 signal nets routed, 0 on M8 or M9


.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
     - Own checks
     - Elapsed (build, sign-off and checks)
   * - R21a
     - fresh clone, build folder empty
     - SIGNOFF PASS, 28 groups, lock not compared
     - 9 of 9
     - 1,403 s
   * - R21
     - fresh clone, build folder empty
     - SIGNOFF PASS, 29 groups (lock compared)
     - 9 of 9
     - 1,376 s

Figures of the release run, the same as R20's, which the command's record
group compared with runs/signoff.csv (18 of 18 within its bounds): setup
slack +35.2 ps (SS), hold +7.9 ps (FF), 58,915 placed cells, 9,719 um2 of
cells, 198.72 x 172.80 um, static IR drop 0.81% (5.1 mV), 67.1 mW, lines
100%, branches 98.5%, mutants 90% (survivors 5, 6 and 24; 6 and 24 proved
equivalent), latency 16 cycles, throughput 100%. The drc group ran the deck
on 72 of 360 windows.

The hand-off views in the release build: ``bru.gds``, ``bru.lef``,
``bru_SS.lib``, ``bru_TT.lib``, ``bru_FF.lib``, ``bru.v``, ``bru_pg.v``,
``bru.spef``, ``bru_func.sdc``, ``bru_shift.sdc``, ``bru_pins.csv``. The
Liberty comparison, pin match and clock insertion figures are those of the
integration notes (run R20, the same layout).
