R78 and R79: record and release runs of release 4.0
===================================================

Release 4.0 is commit 8be8a4d: release 3.0's function with the macros'
clocks gated (specification, Power), on new base layers (R76's layout,
record ``r74_r76_power_layout.rst``).

R78, the record run
-------------------

The record run signed off R76's layout in the project's build, one grade
after the other, and wrote each grade's figures to ``signoff.csv``::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5

::

    SIGNOFF PASS bru_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    bru_1125 figures: ... cell_area_um2=9487.2 power_mw=57.164 period_ns=0.888 setup_slack_ns=0.024266 hold_slack_ns=0.003163
    bru      figures: ... cell_area_um2=9487.2 power_mw=54.114 period_ns=0.941 setup_slack_ns=0.077266 hold_slack_ns=0.003163

The own checks and the drop-in comparison::

    PASS utilization: placed 61.4%, starting 55.9% (target 56 +- 2.5%)
    PASS slvt_share: 23.7% SLVT (13241 of 55816 cells, limit 32%)
    PASS clock_tree: worst insertion 233.1 ps (limit 350), worst skew 64.7 ps (limit 80) over SS, TT and FF, parasitics from SPEF
    PASS pin_match: west 269, east 363, south 120; ... off track R0 0, MY 0; 0 supply shapes off their mirror image
    PASS abstract: 0 shapes outside the outline or misplaced
    PASS scan_shift: 17 chains, 13034 flops (netlist 13038 flops, 4 synchronizer flops), 0 chains shift wrongly
    PASS xstate: 0 of 6 control outputs unknown after the reset, over 200 clk cycles (none)
    PASS liberty_views: build/bru/views/bru_%s.lib: worst setup, hold, late and early clock to output gap 0.6 ps (limit 10) over 4272 arcs at SS, TT, FF, SPEF, 0 misses
    PASS routing_layers: 56419 of 56600 signal nets routed, 0 on M8 or M9
    PASS spares: all 7 rules hold on final.def
    dropin: outline, pins and power pins equal to the reference

The mutant set's survivors are 5, 6 and 24, as in every release since 1.0
(release history); the testbench is release 3.0's and unchanged.

R79, the release run
--------------------

The release run cloned 8be8a4d beside the project's own checkout, linked
an empty build folder under the machine's cache, and ran::

    make signoff SIGNOFF_FLAGS=--release

which builds release 4.0 from synthesis to GDS and its hand-off views,
signs off both grades side by side with the release bars, and then runs
the own checks and the drop-in comparison. It took 35 min, and make ended
with status 0. The record group compared each grade's figures with R78's
rows of ``signoff.csv``::

    SIGNOFF PASS bru_1125: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    (each)  PASS  lock         3 of 3 items passed
    (each)  PASS  record       18 of 18 items passed
    bru_1125 figures: ... power_mw=57.164 period_ns=0.888 setup_slack_ns=0.024266 hold_slack_ns=0.003163
    bru      figures: ... power_mw=54.114 period_ns=0.941 setup_slack_ns=0.077266 hold_slack_ns=0.003163

The own checks gave the same lines as R78's, 10 of 10, and the drop-in
comparison found the outline, pins and power pins equal to release 1.3's.
``make digest`` in the release clone wrote ``build.sha256`` (12 files, GDS
left out for its dates), and the project's own build of R78 equals it byte
for byte (``make digest-check``).

Before and after
----------------

Release 3.0 is R72 (its figures) and R73 (its breakdown, on a rebuild that
equals R72 byte for byte); release 4.0 is R78. Power in mW at SS on the
sustained workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0, 888 ps
     - Release 4.0, 888 ps
     - Release 3.0, 941 ps
     - Release 4.0, 941 ps
   * - power, sign-off figure (target: 68.3 and 64.6)
     - 71.38
     - 57.16
     - 67.52
     - 54.11
   * - less the macros' fixed figures (target: 27.99 and 26.57)
     - 31.10
     - 16.88
     - 29.52
     - 16.11
   * - macros' Liberty
     - 19.32
     - 5.44
     - 18.27
     - 5.20
   * - logic and clock tree (the rest less the macros' Liberty)
     - 11.78
     - 11.44
     - 11.25
     - 10.92
   * - internal, switching, leakage
     - 24.26, 4.65, 2.19
     - 10.27, 4.56, 2.06
     - 22.92, 4.41, 2.19
     - 9.73, 4.32, 2.06
   * - clock tree buffers
     - 1.85 (577)
     - 1.81 (599)
     - 1.76
     - 1.72
   * - clock gates
     - 0.02 (45)
     - 0.05 (51)
     - 0.02
     - 0.05
   * - gated flops, ungated flops
     - 1.96, 1.60
     - 1.90, 1.59
     - 1.86, 1.51
     - 1.81, 1.51
   * - repair buffers, remapped logic
     - 1.92 (5,980), 0.72 (3,952)
     - 1.89 (5,639), 0.42 (2,224)
     - 1.84, 0.69
     - 1.82, 0.40
   * - hold cells
     - 0.03 (473)
     - 0.04 (449)
     - 0.03
     - 0.03
   * - other logic
     - 3.48
     - 3.53
     - 3.34
     - 3.38
   * - idle, less the macros (``make power-idle``)
     - not run
     - 4.05
     - 4.10
     - 3.91
   * - setup at SS (ps), sign-off
     - +24.0
     - +24.3
     - +77.0
     - +77.3
   * - hold (ps), sign-off
     - +7.4
     - +3.2
     - +7.4
     - +3.2
   * - skew over SS, TT and FF (own check, ps), insertion (ps)
     - 61.1, 242.7
     - 64.7, 233.1
     - the same tree
     - the same tree
   * - placed cells, of them spares
     - 56,402, 987
     - 55,816, 986
     - the same layout
     - the same layout
   * - SLVT share, IR drop
     - 28.5%, 0.86%
     - 23.7%, 0.44%
     - the same, 0.81%
     - the same, 0.42%

The saving is the macros' Liberty clock energy (13.9 mW at 888 ps and 13.1
mW at 941 ps, against the plan's 13.8 and 13.0). The rest of the block
took 0.3 mW less, mostly in remapped logic and repair buffers of the new
layout. That part of the saving rests on the macros' typical-only models
and is an estimate (design review, P1). Hold at FF has 3.2 ps of margin
where release 3.0 had 7.4: the hold repair aims at its margin on global
routes, and the detailed routes took some of it back.

Not run: the idle power of release 3.0 at 888 ps, and the idle and
breakdown runs in CI (they need a routed build and a sign-off output).
