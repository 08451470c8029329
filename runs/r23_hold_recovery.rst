R23 onwards: scan chains on the clock tree and the hold cells recovered
=======================================================================

Release 1.0 (commit dae6d24, runs R20 and R21) signed off with 5,717 hold
buffers, 9.7% of its 58,915 placed cells. This record classifies them by
cause (R23), then follows each attempt to recover them with its cause, fix
and figures, to the closing sign-off. The RTL is the frozen one (commit
a080cd9) throughout, and no target or limit is eased.

Layout figures in the attempts are the flow's own: placed cells are the
final DEF's components less taps, fillers, decaps and the five macros (the
count that sign-off calls placed_cells), and hold cells are those named
``hold*`` that the timer's hold repair inserts. Each census is
``make hold-census`` (``flow/hold_census.tcl``) on the final database at FF
with its extracted parasitics.

R23: classification of release 1.0's hold repair
------------------------------------------------

The census ran on R20's final database (rebuilt byte for byte as R22, copied
aside before the flow changed). It follows each hold buffer forward through
other hold buffers to the pins that it finally reaches, traces every scan
flop's SI back through buffers and inverter pairs to the QN that drives it,
and times each functional endpoint that a hold buffer pads at FF.

Scan links (12,970: every scan flop but the 17 chain heads), by how much
clock path the two flops share:

.. list-table::
   :header-rows: 1

   * - Class
     - Links
     - Padded links
     - Hold buffers
   * - same leaf buffer
     - 3,620
     - 0
     - 0
   * - same clock gate, different leaves
     - 316
     - 0
     - 0
   * - ungated tree, different leaves
     - 257
     - 12
     - 12
   * - different gates (or gated and ungated)
     - 8,777
     - 4,399 (4,278 with one, 121 with two)
     - 4,520

A further 25 hold buffers pad a chain's last QN on its way to the scan_out
gate or a link through a repair inverter pair, so 4,557 hold buffers pad scan
paths and 1,160 functional paths; none pads both.

Functional endpoints (625), by the worst hold path into each at FF:

.. list-table::
   :header-rows: 1

   * - Path class
     - Endpoints
     - Hold buffers
   * - input port to register
     - 598
     - 1,133
   * - register to register, different gate groups
     - 26
     - 26
   * - register to register, ungated tree
     - 1
     - 1

The input ports' buffers pad ``in_data`` (1,020), ``in_slot``, ``in_child``,
``in_kind``, the APB inputs (90) and ``scan_en`` (1). Their capture
registers' clocks lie within -7.4 to +5.3 ps of the mean register arrival
from which the port budgets count, so the tree is not their cause: the
budget is. An input may change 0 ps after the mean clock arrival, and the
capture register needs its hold time, the 8 ps hold uncertainty and the 5%
late derate on its whole clock path beyond that. The 26 register buffers
pad ``u_union``'s bank-to-pair and pair-to-union registers and one
ingress-to-arrival path, whose gates are clocked 9 to 19 ps apart.

Counted this way, the figures differ a little from a first count of the
same database (12,676 links, 3,480 on one leaf): that count missed the links
that pass through repair's inverter pairs and buffers. The hold buffer
counts agree (4,530 on links, 4,288 links with one, 121 with two; 1,160
functional).

The cause is the chain order: the serpentine over placement bands was
stitched before the tree existed, so 8,777 of 12,970 links joined flops
under different clock gates, and half of those needed a buffer.

R24: chains ordered on the tree
-------------------------------

Commit 02c1b50's scan stage, in its first form: the placement stage no
longer stitches chains; a new stage after the tree and before timing repair
cuts the clk flops into 16 sectors of equal count around the scan pins
(which lie together at the middle of the south edge), sorted by the angle of
each flop's leaf, and walks each sector out from the pins along its western
half and back along its eastern half, gate group by gate group, leaf by leaf.
Hold repair still used buffers only.

- Links: 12,175 on one leaf, 327 under one gate, 111 on the ungated tree,
  357 across gates (R23: 8,777 across gates).
- Hold buffers 1,552: 131 on scan paths (R23: 4,557), 1,421 functional.
  Placed cells 55,618.
- The sectors along the south edge are thin near the pins, so chains 10 and
  15 began 86 and 114 um from their scan_in pins.
- Functional padding rose from 1,160 to 1,421: 248 buffers on register
  paths across gate groups (197 of them ``u_union``'s pair-to-union and
  bank-to-pair registers, skew between their gates -2 to +11 ps at FF) and
  54 into the banks' write data. The placement without chain nets and the
  new tree moved these gate groups' arrivals.

Trial on R24's scan stage database: the same repair stage with the kit's
delay cells (HB1 to HB4, barred by the ``*xp*`` pattern) freed for hold
repair alone met the same 570 ends with 300 cells where buffers took 745,
with setup slack unchanged (+30.9 ps at SS on placement estimates). The
delay cells are 0.216 to 0.378 um wide against 0.27 and 0.378 for BUFx2 and
BUFx4, so they also take no more area. Freed for hold repair only
(``hold_cells`` in the settings).

R25: chains that start and end at their pins, delay cells for hold
------------------------------------------------------------------

Commit 02c1b50 as committed: the 256 flops nearest the pins are shared out
first, 16 to each chain (8 taken on the way out, 8 on the way back), and
the rest is cut into sectors so that every core chain holds 806 flops.
Hold repair uses the delay cells.

- Every chain starts 4.5 to 29.2 um from its scan_in pin and ends 24.3 to
  47.5 um from its scan_out pin; chain 16 (91 pclk flops) 17.9 and 25.1 um.
- Links: 12,148 on one leaf, 326 under one gate, 122 ungated, 374 across
  gates; 68,670 um of chain links in all.
- Hold cells 1,203 (877 HB1, 117 HB2, 114 HB3, 65 HB4, 30 buffers): 120 on
  scan paths; functional 1,081 (752 input ports, 286 across gate groups, 44
  into the banks). Placed cells 55,303, still over 55,000.
- Flow's final slack: setup +21.3 ps at SS, hold +10.8 ps at FF.

From commit 02c1b50 on, CI's floorplan and scan check reads the chains as
the scan stage leaves them: their order, ends, clocks and balance, and how
near their ends lie to the pins. It does not see the hold cells that routing
adds to the chains, nor the routed wires. The sign-off and the scan shift
check on the final netlist cover those.

Two causes of the remaining cells showed in the logs:

- The repair behind the tree started from -47 ps (a clock-gate enable fed
  by the free scan_en, then lane paths launched from a gate group clocked
  53 ps after the capturing one) and inserted 2,033 buffers, removed 923,
  and ended at +31 ps against a 15 ps margin. Release 1.0's started at
  +1.9 ps and inserted 752.
- Hold was repaired twice, on placement estimates (304 cells) and on global
  routes (823 cells on 296 ends that missed): the second repair pads ends
  that meet the margin too, unless told to pad only the ones that miss. A
  pair-to-union path, for example, ended with 42.4 ps of hold slack at FF
  after its 14 ps cell.

R26: the tree (three trials, none kept)
---------------------------------------

The pair-to-union and input paths looked like gate-group skew, so the tree
was tried first, each trial from R25's placement with 7 threads:

- ``-max_skew 25`` (from 50): the tree builder balanced to 15.8 ps by its own
  estimate, but the timer still put the registers' clocks 27 ps apart at SS,
  the repair started at -69 ps, and padding across gate groups rose to 484
  cells (1,398 hold cells, 55,240 placed cells).
- ``repair_clock_tree -max_skew 25`` after the tree: its first round left clk
  with 64.9 ps of skew and 104 ps of slew at the registers and -236 ps of
  hold; stopped after that round.
- ``-useful_skew 30``: the tree builder declined ("no skew on purpose: hold
  at a clock gate or a port is not checked or cannot be mended") and built
  the same tree as R25; stopped.

So the functional padding across gate groups is left to a better hold repair
(R29) rather than to the tree.

R27: setup margin 5 ps
----------------------

``setup_margin`` 5 ps in place of 15, in placement and in the repair behind
the tree (trial, 7 threads). The repair inserted 1,332 buffers (R25: 2,033)
and the final layout had +27.1 ps of setup at SS, more than R25's +21.3.
Hold cells 1,107, placed cells 54,459.

R28: hold repaired only where it misses, twice (rejected)
---------------------------------------------------------

R27 with ``-hold_missed_only`` at both hold repairs (trial): 358 hold cells,
53,710 placed cells, but the final layout missed hold at FF by 2.9 ps (flow's
extraction), where R29 below kept +7.9 ps with the same repair on global
routes; with nothing kept in hand, a path can lose its margin between the
global and the detailed routes. Not pursued.

R29: hold once, on global routes, where it misses
-------------------------------------------------

R27 with no hold repair behind the tree and one repair after global
routing, ``-hold_missed_only`` with the 10 ps margin (trial): 374 hold cells
(37 on scan paths; functional 307 input ports, 14 across gate groups, 16 on
scan_en to scan_out), 53,574 placed cells; final setup +7.5 ps at SS, hold
+7.9 ps at FF. These settings were committed and built as R30.

R30: sign-off of R29's settings (failed one item)
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 95466de built the same
layout as R29 (the flow's figures equal to the last digit). Slack, clocks,
bench, coverage, mutants, equiv, lvs, routing and power passed; the
electrical group failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 17 ports meet logic with no buffer or pad
              between: scan_out[0], scan_out[10], scan_out[11], ...

When the chains were stitched in placement, placement's port buffering put a
buffer behind each scan_out AND gate; the scan stage comes after it and had
left the gates driving the ports. The run was stopped there, and the scan
stage now puts a buffer at each scan_out pin behind its gate (commit
a2a05e8).

R31: SIGNOFF PASS, the closing run
----------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/so-r31`` on commit
a2a05e8. The extra 17 buffers moved the repairs: placed cells 54,188 (R30:
53,574), hold cells 384. Verdict lines::

    PASS  lock         3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       1 of 1 items passed
            (extra_stall caught by bench:run/test=workload: latency 19 cycles,
             the model gives 15)
    figures: bench_throughput_pct=100 bench_latency_cycles=16 synth_cells=47534
      die_area_um2=34339 cell_area_um2=9333.8 wire_length_um=5.2696e+05
      power_mw=67.048 setup_slack_ns=0.028685 hold_slack_ns=0.006935
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, rebuilt,
      levels, record

Own checks in the same make run: 8 of 9 passed (utilization placed 60.9%,
starting 55.9%; SLVT 23.7%; clock tree; pin-match; abstract; scan shift
through all 17 chains on the new order, 12,987 flops; four-state; routing
layers). The Liberty views check failed on the hand-off views::

    PASS liberty_views: worst setup, hold and clock to output gap 2.7 ps
      (limit 10) over 3081 arcs at SS, TT, FF, SPEF, 0 misses
    hand-off views build/bru/views/bru_%s.lib against the same flat timing:
      SS in_child[1] setup: view 17.7 ps, flat 6.8 ps (+10.9)
      SS in_child[2] setup: view 10.5 ps, flat 0.5 ps (+10.1)
    FAIL liberty_views: worst setup, hold and clock to output gap 10.9 ps
      (limit 10) over 3081 arcs at SS, TT, FF, SPEF, 2 misses

The check's own views (OpenROAD's writer) are within 2.7 ps; the hand-off
views come from the router's writer, which R20 already had at 9.3 ps on
the same port. Flat timing puts in_child[1]'s worst setup path into
``u_ingress.present_q[1]``, clocked from an ungated leaf at 201.8 ps (SS),
while its other capture registers (``field_q[1]`` of both ingress slots)
hang below the ingress gates at 190.9 ps. The router's view pairs the
longest data path with the earliest capture clock of the port, so the
11 ps between those registers' clocks becomes 10.9 ps of pessimism (the
view is safe, by 10.9 ps too much). One attempt to mend it: the hand-off
views written by OpenROAD from the DEF, as the check writes its own. They
met setup exactly, but their one clock-to-output table a port came from
the late paths and stood 129 ps above flat timing's early clock to output
of in_ready at SS (70 ps at FF), which would hide hold misses at the chip;
that writer was not kept. The miss is listed in tb/pending and in the
README.

.. note::

   Correction, added after run R33 (record ``runs/r33_liberty_views.rst``).
   The cause given above is wrong. R33 timed every capture register of
   in_child[1] at SS, TT and FF and found ``present_q[1]`` clocked earliest
   of its three (198.0 ps against 201.9 and 203.2 ps at SS, a spread of
   5.2 ps); the 190.9 ps for the gated registers was not reproduced. The
   10.9 ps came from the router's timer, which times the tied inputs A2
   and A3 of ``u_ingress._0335_`` (AO332x1) as switching together, where
   OpenROAD's timer and the sign-off time them one at a time. The views of
   release 1.2 are written with that setting of the router's timer, and
   lie within 0.5 ps of flat timing. The paragraph above is kept as it
   was written for R31.

Before and after (release 1.0's run R20 against R31):

.. list-table::
   :header-rows: 1

   * - Figure
     - R20 (v1.0)
     - R31
   * - Hold cells in the database
     - 5,717 (4,829 BUFx2, 888 BUFx4)
     - 384 (HB1 to HB4 and buffers)
   * - on scan paths
     - 4,557
     - 38
   * - functional
     - 1,160 (1,133 input ports)
     - 346 (323 input ports, 23 across gate groups)
   * - Scan links within one leaf / across gates
     - 3,620 / 8,777 of 12,970
     - 12,126 / 365 of 12,970
   * - placed_cells (sign-off)
     - 58,915
     - 54,188
   * - Cell area
     - 9,719 um2
     - 9,334 um2
   * - Setup slack, all modes and corners
     - +35.2 ps
     - +28.7 ps
   * - Hold slack, all modes and corners
     - +7.9 ps
     - +6.9 ps
   * - Power (sign-off's corner, workload)
     - 67.143 mW (logic 10.9)
     - 67.048 mW (logic 10.80, macros 56.25)
   * - Clock insertion, skew (own check, worst of SS, TT, FF)
     - 238.4 ps, 65.0 ps
     - 230.2 ps, 64.7 ps
   * - Static IR drop
     - 0.81%
     - 0.81% (5.1 mV)
   * - SLVT share
     - 20.4%
     - 23.7%
   * - Hand-off Liberty views against flat timing
     - 9.3 ps
     - 10.9 ps (missed, above)
   * - Wire length
     - 494,980 um
     - 526,958 um
   * - Lines, branches, mutants
     - 100%, 98.5%, 90%
     - 100%, 98.5%, 90%

The wire length rose 6.5%; the chain links alone are 68,288 um, but v1.0's
chain wire was not measured, so the part that the new order takes is not
known.

Five worst setup paths at SS (functional mode, clk; the sign-off's report)::

    u_union.union_q[177] -> u_exponent.g_axis[2].mag_q[7]    +28.7 ps
    u_union.union_q[56]  -> u_exponent.g_axis[1].mag_q[22]   +29.3 ps
    u_union.union_q[177] -> u_exponent.g_axis[2].mag_q[20]   +30.5 ps
    u_union.union_q[177] -> u_exponent.g_axis[2].mag_q[15]   +31.0 ps
    u_union.union_q[177] -> u_exponent.g_axis[2].mag_q[16]   +31.7 ps

Five worst hold paths at FF (functional mode)::

    u_box_store...g_child[0].planes[186] QN -> u_arrival.wr_box_bank[1] SI  +6.9 ps (scan link)
    in_slot[6] -> u_ingress.g_ext[0].field_q[9] D                         +7.1 ps
    u_regs.rdata_core[14] QN -> u_box_store...g_child[2].planes[45] SI    +9.0 ps (scan link)
    in_data[88] -> u_ingress.g_ext[1].data_q[88] D                        +9.4 ps
    in_slot[6] -> u_ingress.g_ext[1].field_q[9] D                         +9.5 ps

The worst setup moved from R20's lane-1 child select to the union-to-exponent
paths; the worst hold paths are scan links that cross gate groups and input
ports, the two classes that keep cells.

Functional hold cells left (census of R31's final database), by cause:

- Input ports to their registers (323 cells): the budget. Inputs may change
  0 ps after the mean register clock arrival, so each capture register needs
  its hold time, 8 ps of uncertainty and the late derate on its clock path
  from the input path; the tree balances these registers to the mean, and
  the trials on the tree (R26) gave no better. Left.
- Register to register across gate groups (23 cells, ``u_union``'s bank to
  pair registers): skew between two gates' subtrees of 7 to 11 ps at FF.
  The tree trials of R26 made this class worse, not better. Left.
- Into the banks: none since R29 (54 in R24, 44 in R25).

``make hold-census`` lists every one of them by endpoint.

The placement picture of this layout, coloured by unit
(``runs/placement_units.png``), has 89% of lane 0's cells in the west half
below its banks. The rest sit east of the centre, beside lane 1 and the
node writer.

The targets of the job: hold cells on scan links at most 500 (38), at most
1,700 in all (384), placed_cells at most 55,000 (54,188), power no higher
than R20 (67.048 against 67.143 mW): met. The Liberty views target (10 ps)
is missed by 0.9 ps, as above.
