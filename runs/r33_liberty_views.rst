R33 and R34: hand-off Liberty views within 10 ps of flat timing again
======================================================================

Release 1.1 (commit 8b8cf05, runs R31 and R32) missed the specification's
10 ps comparison between its hand-off Liberty views and flat timing of the
routed block: 10.9 ps at SS on the setup of ``in_child[1]``. R31's record
put this down to the spread of the clock over the port's capture
registers. R33 measured that spread first, found another cause, and closed
the miss with one change to how the views are written. The layout is
release 1.1's: all stages were rebuilt at commit 0db3429 (the tools' make
include had changed) and the synthesized netlist, route and final DEF,
final netlist, SPEF and chain order came out byte for byte as R31's.

R33: clock spread at the ports
------------------------------

``make port-spread`` (``flow/port_spread.tcl``, one session a corner, the
functional constraints as committed, the final SPEF) lists for every timed
input the registers and clock gates that it reaches within one cycle, the
spread of their capture clock, the leaves and gate groups that they hang on,
and how much later than the earliest of them the end of its worst setup
path is clocked ("late"). A view that paired each input's longest path with
its earliest capture clock, as R31's record supposed, would be off by that
lateness. The widest spreads (ps; ``scripts/port_spread_table.py``)::

    input          ends     SS     TT     FF   late SS  late TT  late FF  worst setup end (SS)
    l1_ready         14   92.1   69.8   58.0       0.0      0.0      0.0  u_node_writer.u_head_gate.u_icg
    in_valid          6   84.8   66.2   56.0       0.2      0.2      0.2  u_ingress.g_ext[1].u_gate.u_icg
    apb_sel          37   56.4   43.5   36.5      54.1     38.6     30.6  u_apb.apb_rdata[24]
    in_slot[5]        3   12.4    6.3    4.8       0.0      1.5      4.3  u_ingress.present_q[8]
    in_slot[0]        3   10.8    6.3    4.8       0.0      2.3      4.5  u_ingress.present_q[3]
    in_slot[1]        3   10.8    6.4    4.8       0.0      2.3      4.5  u_ingress.present_q[4]
    in_data[34]       2    9.7    7.0    5.5       0.0      0.0      0.0  u_ingress.g_ext[1].data_q[34]
    in_data[39]       2    9.7    7.0    5.5       0.0      0.0      0.0  u_ingress.g_ext[1].data_q[39]
    ...
    in_child[1]       3    5.2    1.4    4.1       0.0      1.4      4.1  u_ingress.present_q[1]
    in_child[2]       3    5.7    0.4    2.5       0.0      0.0      2.5  u_ingress.present_q[2]

    output         regs     SS     TT     FF
    l1_valid          2   12.5    7.1    4.3
    in_ready          2    1.2    0.1    0.9

(315 timed inputs, 397 timed outputs; the ICG rows are the clock gates'
enable checks, whose clock arrives at the gate, ahead of the registers.
Three inputs at SS have a worst end clocked over 5 ps after their earliest
one.)

This does not bear out the supposed cause:

- ``in_child[1]`` reaches ``u_ingress.present_q[1]`` (ungated) and
  ``field_q[1]`` of both ingress slots (below their gates). Its worst setup
  end, ``present_q[1]``, has the earliest capture clock of the three at SS
  (198.0 ps against 201.9 and 203.2 ps with the constraints' derates; 201.8
  against 205.9 and 207.3 ps without them, as the views are written). R31's
  figure of 190.9 ps for the gated registers was not reproduced.
- The ports with the widest spread were right in release 1.1's views:
  ``l1_ready`` (92 ps of spread) within 0.1 ps, ``in_valid`` (85 ps) within
  0.3 ps, and ``apb_sel``, whose worst end is clocked 54 ps after its
  earliest, within 0.2 ps.

So the clock tree was not changed: a tree attempt would have had no cause
to act on.

The cause: two timers
---------------------

The check's flat timing is OpenROAD's timer, the one that the sign-off
command uses. The router's own timer, on the same database and SPEF with
the same constraints, read the setup slack of ``in_child[1]`` into
``present_q[1]`` 10.9 ps lower (923.3 against 934.2 ps at a zero input
delay), and the router's view (923.34) matched its own timer, not the
sign-off's. Path by path, the two timers agree on every cell and wire up to
one gate::

    u_ingress._0335_ (AO332x1, A2 rising to Y rising, SS)
      input slew 99.5 ps, load 0.73 fF, table value 66.1 ps (both timers)
      sign-off timer: 66.5 ps
      router's timer: 77.1 ps (adds 10.6 ps for inputs that switch together)

Synthesis drove A2 and A3 of that AO332 from one net (``net48``, the input
buffer of ``in_child[1]``), a mapping that it uses widely: 9,033 cells of
the final netlist have two inputs on one net (AO32x1 4,365, OA332x1 2,940,
OA331x1 471, AO33x2 467, AO331x1 305, AO332x1 257, others 228). The
router's timer counts such inputs as switching together and adds delay for
it; the sign-off timer takes the kit's tables, characterized with one input
switching, as they are. ``in_child[2]`` has the same structure
(``u_ingress._0342_``, A2 and A3 on ``in_child[2]``'s input buffer).

Attempt 1 (kept): the views time such inputs as the sign-off does
----------------------------------------------------------------------

``tools/view_timing.tcl`` sets the router's timer to time inputs that carry
one signal one by one; ``flow/timing_view.tcl`` sources it (through the
tools' make include) just before it writes each corner's view. The layout
stages keep the router's default, which is the more cautious for repair.
``make views`` on the R31 layout, then ``make check-liberty-views
CHECK_SPEF=build/bru/final.spef`` (now judging the early clock to output too,
4,272 arcs)::

    SS   clock to output           +0.3 ps  l1_addr[1] (475.8, 475.5)
    SS   early clock to output     -0.5 ps  l1_addr[31] (456.4, 456.9)
    SS   hold                      -0.2 ps  in_child[0] (107.1, 107.3)
    SS   setup                     +0.2 ps  in_data[137] (-9.3, -9.5)
    TT   clock to output           +0.5 ps  in_ready (407.5, 407.1)
    TT   early clock to output     -0.4 ps  l1_addr[36] (345.4, 345.7)
    TT   hold                      +0.1 ps  in_data[77] (84.2, 84.1)
    TT   setup                     +0.2 ps  in_child[0] (32.5, 32.3)
    FF   clock to output           +0.4 ps  in_ready (325.0, 324.5)
    FF   early clock to output     -0.2 ps  l1_addr[36] (267.9, 268.1)
    FF   hold                      +0.1 ps  in_data[34] (78.9, 78.8)
    FF   setup                     -0.1 ps  in_data[182] (-46.2, -46.1)
    PASS liberty_views: build/bru/views/bru_%s.lib: worst setup, hold, late and
      early clock to output gap 0.5 ps (limit 10) over 4272 arcs at SS, TT,
      FF, SPEF, 0 misses

Release 1.1's views (R32's build) under the same check and flat timing:
setup of ``in_child[1]`` +10.9 ps at SS, +8.0 at TT, +6.5 at FF; hold within
1.4 ps; late and early clock to output within 0.5 ps. This first attempt
passed at all three corners, so no second one was made.

What the views now leave out: the router's timer, on the same final
database, SPEF and functional constraints, reads setup +20.9 ps at SS with
joint switching and +21.3 ps without, and hold +3.4 ps at FF either way.
Joint switching of tied inputs thus costs 0.4 ps of the block's worst
setup slack, and up to 10.6 ps on a path through such a gate. The views
and the sign-off agree with each other; neither counts it (listed in the
README). Whether the two inputs of these cells really switch together, and
what that costs, was not simulated.

The sign-off's +28.7 ps is not a third timer's reading but another
extraction: OpenROAD's timer gives +21.4 ps setup (SS) and +3.5 ps hold
(FF) on the flow's SPEF, the one that is delivered and that the views and
the check use, and +28.7 and +5.1 ps on the SPEF that the sign-off
extracts itself (``build/signoff/parasitics``). On the worst setup path
(``u_union.union_q[151]`` to ``u_exponent.g_axis[1].mag_q[22]``) the two
timers agree on the flow's SPEF within 0.13 ps. Why the extractions differ
was not looked into (the sign-off sets via resistances of its own); the
delivered one is the more cautious.

Early clock to output (review finding F3)
-----------------------------------------

The Liberty check now judges the early clock to output of every timed
output, with the same 10 ps limit. The hand-off views carry an early and a
late table a port and pass (above). OpenROAD's writer gives one table a
port, from the late paths; its views of the same layout (``liberty_views.py
--own-view``) fail::

    FAIL liberty_views: OpenROAD's views: worst setup, hold, late and early
      clock to output gap 129.4 ps (limit 10) over 4272 arcs at SS, TT, FF,
      SPEF, 778 misses
      (e.g. SS apb_rdata[10] early clock to output: view 245.1 ps, flat 231.5 ps)

The bad inputs of the checks (``make checks-bad``) gained a layout whose
``l1_valid`` is the OR of a flop clocked at the port and one clocked through
twelve delay cells; OpenROAD's view of it fails on that port's early clock
to output (980.5 ps), and the run requires that line.

Chain wire of release 1.0 (review finding F5)
---------------------------------------------

``scripts/chain_wire.py`` traces every scan flop's SI back through buffers,
delay cells and inverters to the flop that drives it, on the final DEF of
each release (release 1.0: R20's layout, rebuilt from dae6d24 byte for
byte; release 1.1: R31's)::

    figure                                   release 1.0   release 1.1   change
    links (17 from the scan_in ports)              12,987        12,987
    flop to flop, Manhattan (um)                   24,179        68,294   +44,115
    routed wire, scan-only nets (um)                4,002        10,021    +6,019
      (nets)                                        4,860           410
    routed wire, nets shared with logic (um)       98,447       116,245   +17,798
      (nets; share of the chain not known)         13,242        13,089
    all routed signal wire (um)                   494,985       526,958   +31,973

The new order links flops leaf by leaf of the clock tree, not by place, so
its links are 2.8 times as long between flop origins. The nets that carry a
chain link gained 23,818 um of routed wire, 74% of the block's rise; that
is an upper bound of the chain's part, since the shared nets (a flop's QN
driving its logic and the next SI) also carry functional wire that can
change between layouts. The other 8,155 um lie on nets without a chain
link.

A first version of the script (commit f1d5689) counted any buffer on a
link's nets as part of the link, so it took some shared nets for scan-only
ones (12,069 and 19,873 um); the sum of the two kinds, and so the 23,818 um,
did not change when that was mended.

R34: closing sign-off
---------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 025b992 (the views'
change, the check's and the pending list's; the layout as R31's), 1,468 s::

    PASS  lock, placement, size, structure, grid, design, equiv, lvs,
          parasitics, electrical, slack (42 of 42), corners, macros,
          coverage, crossings, bench, rtl, constrained, exceptions, clocks,
          sdc, power, routing, gatesim, drc (72 of 360 windows), ir, mutants,
          goals, faults (extra_stall caught by bench:run/test=workload)
    N/A   rebuilt, frozen, antenna, levels, record (16 figures written)
    figures: bench_throughput_pct=100 bench_cycles=5022 bench_latency_cycles=16
      synth_cells=47534 die_area_um2=34339 core_area_um2=34339
      cell_area_um2=9333.8 wire_length_um=5.2696e+05 power_mw=67.048
      period_ns=0.941 setup_slack_ns=0.028685 hold_slack_ns=0.006935
      timed_endpoints=54894 exceptions=17 excepted_endpoints=785
      max_delays_ns=4.941
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, rebuilt,
      levels, record

The figures written to ``runs/signoff.csv`` equal R31's, so the file did
not change. Own checks in the same make run, all 9 passed (``checks: all 9
passed``, make exit 0)::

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

Hold census of the same database (``make hold-census``): 384 hold cells,
38 on scan paths, 346 on functional paths, as R31.

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - R31 (release 1.1)
     - R34
   * - Liberty views against flat timing, SS
     - +10.9 ps (setup, ``in_child[1]``)
     - 0.5 ps (early clock to output, ``l1_addr[31]``)
   * - Liberty views, TT
     - +8.0 ps (setup, ``in_child[1]``)
     - 0.5 ps (clock to output, ``in_ready``)
   * - Liberty views, FF
     - +6.5 ps (setup, ``in_child[1]``)
     - 0.4 ps (clock to output, ``in_ready``)
   * - Arcs compared
     - 3,081 (early clock to output printed, not judged)
     - 4,272 (early clock to output judged)
   * - Clock insertion, skew (SS, TT, FF)
     - 230.2 ps, 64.7 ps
     - 230.2 ps, 64.7 ps
   * - Hold cells (on scan paths)
     - 384 (38)
     - 384 (38)
   * - Placed cells
     - 54,188
     - 54,188
   * - Power
     - 67.048 mW
     - 67.048 mW
   * - Worst setup (SS), hold (FF), sign-off
     - +28.7 ps, +6.9 ps
     - +28.7 ps, +6.9 ps
   * - Own checks
     - 8 of 9
     - 9 of 9

The worst setup and hold paths are R31's, listed in
``runs/r23_hold_recovery.rst``: the layout is the same.
