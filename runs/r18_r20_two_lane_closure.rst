R18 to R20: closure of the two-lane block
=========================================

The two-lane RTL (commit a080cd9) was laid out at the outline that run R17
gave, 198.72 x 172.80 um, and signed off three times. Each layout build ran
``make final eco views`` with 8 threads in about four minutes, and each
sign-off about fifteen.

R18a: first two-lane layout
---------------------------

Tree of commit e705963 with the M9 strap cut of commit 531be02. The first
build stopped in detailed routing on 45 "Port Not Drawn" markers: the straps
had been cut back to the outline, but the supply pins were still taken from
the grid tool's longer pin boxes. The pin boxes are now cut the same way, and
the next build routed with no violation.

The sign-off of that layout passed every layout group (slack +40.9 ps at SS,
hold +9.0 ps at FF, drc on 72 of 360 windows, lvs, routing, electrical). The
bench, coverage, mutants, power and ir groups failed, because the bench was
still the four-lane one (the two-lane workload measured 98.92%). The own
pin-match check failed::

    FAIL pin_match: west 269, east 363, south 120; 269 west slots shared with
      the east; 60 south shapes unmatched; off track R0 0, MY 0

The width is now 23 steps of 8.64 um, an odd number, and 8.64 um is 135 M7
pitches, so the centre line falls on an M7 track instead of between two. The
floorplan script had snapped every south pin to half a pitch from the centre,
so the 60 M7 pins left their mirror images off the grid. Commit cad3272 finds
the centre line's phase on each layer's grid; pin-match then passed (R18, the
layout that R19 and R20 signed off).

R19: sign-off with the two-lane bench
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 5790748: 27 groups passed,
and the own checks 9 of 9. The design group failed::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)

The bench had gained a thirteenth run for close completions. Its windows
moved into the burst run (commit f7ed1d9). The mutant set had two survivors:
5, the internal queue's entry 2 clocked on the falling edge, as in R15, and
6, the trailing-zero constant 7 read as 6, which a SAT miter through the
floor quantizer proves equivalent (``tests/mutants/prove_sticky_constant.sh``,
commit 425fa75; the same script finds a counterexample for 6 read as
7).

R20: SIGNOFF PASS
-----------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/so-r20`` on commit
f7ed1d9, the same layout as R19::

    PASS  bench        16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows
    PASS  mutants      2 of 2 items passed
    figures: bench_throughput_pct=100 bench_latency_cycles=16
      synth_cells=47534 die_area_um2=34339 cell_area_um2=9719.4
      power_mw=67.143 setup_slack_ns=0.035209 hold_slack_ns=0.007882
    SIGNOFF PASS bru: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Own checks in the same make run: utilization (starting 55.9%, placed 62.0%),
SLVT 20.4%, clock tree (insertion 238.4 ps, skew 65.0 ps over SS, TT and FF),
pin-match, abstract, scan shift (17 chains), four-state, Liberty views
(the check's own views within 2.6 ps, the hand-off views within 9.3 ps, both
on 3,081 arcs) and routing layers, 9 of 9.

The mutant set had three survivors (90%): 5 and 6 as in R19, and 24, a
trailing-zero constant of the smaller operand (the origin) in lane 1's min z
plane. R19 had counted 24 as caught by the close-completion run; after the
windows moved into the burst run it survived. The constant was first read
from the report as 5 read as 7, which is not equivalent: a SAT miter gave a
child 254.99999 steps of 2^-102 above the origin whose floor depends on the
sticky, and the float run got that node (commit e48c988), which fails a copy
of the RTL with that change at both lane counts. The command's own draw in CI
still left 24 alive on that commit. The mutated netlist shows that the mux
selects on bit 21 of the origin's z plane, so 24 is 21 read as 23, and the
same miter proves that equivalent (``prove_sticky_constant.sh 21 23``). The
float node stays, as a test of the 5-to-7 change.

R19's mutant figures are void. Its "caught" for 24, and for the eight other
mutants that it credits to the close-completion run, came from that run
failing to read its cases, which had been removed from the working tree while
R19's mutant runs were still in progress (``BENCH FAIL cannot read
tests/cases/lanes.cmd.hex`` in the log of mutant 24). R20 ran on a clean tree,
and its figures stand.

Against R14
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (four lanes)
     - R20 (two lanes)
   * - Die
     - 207.36 x 181.44 um, 37,623 um2
     - 198.72 x 172.80 um, 34,339 um2
   * - Synthesized cells
     - 60,849
     - 47,534
   * - Placed cells (sign-off)
     - 72,021
     - 58,915
   * - Cell area, routed
     - 11,196 um2
     - 9,719 um2
   * - Setup slack, SS
     - +30.7 ps
     - +35.2 ps
   * - Hold slack, FF
     - +7.3 ps
     - +7.9 ps
   * - Static IR drop
     - 0.80% (5.1 mV)
     - 0.81% (5.1 mV)
   * - Power (macros)
     - 67.96 mW (56.2)
     - 67.14 mW (56.2)
   * - Clock insertion, skew (own check)
     - 237.7 ps, 53.7 ps
     - 238.4 ps, 65.0 ps
   * - SLVT share
     - 19.4%
     - 20.4%
   * - Latency, throughput
     - 13 cycles, 100%
     - 16 cycles, 100%
   * - Lines, branches, mutants
     - 100%, 98.9%, 86.7%
     - 100%, 98.5%, 90.0%

The latency figure counts uncontended completions, and with two lanes the
worst of them waits one cycle for S0 (specification, Latency and throughput).
The throughput figure counts the lane waits that the statement of work's
8/lanes clause allows (47 cycles in the workload window).

Worst paths
-----------

Setup at SS (functional mode, sign-off's report). The five worst all start at
the S7 valid flop, the pass select of the lanes' last pass, run through the
child select of lane 1 (twelve entry-and-pass terms of 192 bits, spread over
the channels of banks 2 and 3) and the exact difference of Q1, and end on
lane 1's Q1 registers::

    +35.2 ps  stage_valid[7] -> g_lane[1].u_lane.g_plane[4].mag_q[24]  49 cells
    +35.6 ps  stage_valid[7] -> g_lane[1].u_lane.g_plane[4].mag_q[26]  49 cells
    +36.8 ps  stage_valid[7] -> g_lane[1].u_lane.g_plane[0].mag_q[26]  52 cells
    +40.6 ps  stage_valid[7] -> g_lane[1].u_lane.g_plane[5].mag_q[26]  51 cells
    +40.9 ps  stage_valid[7] -> g_lane[1].u_lane.g_plane[0].mag_q[25]  52 cells

They cross from the pipeline control (top level) through the child store
into lane 1. The slack is set by the select's fan-out (one pass bit to 3 x
192 AND terms in each of two channels) and by the distance from the
channels down to lane 1, then the 27-bit subtraction. With four lanes the
same select had six terms.

Hold at FF. The five worst are scan-chain neighbours, where the SI pin of a
flop is fed straight from the previous flop's output, padded by hold buffers
to 18 or 20 cells::

    +7.9 ps  u_box_store.g_entry[1]...g_child[2].planes[117] -> g_entry[2]...planes[117]
    +8.6 ps  u_ingress.g_int[2].data_q[63] -> u_ingress.g_int[3].data_q[63]
    +9.1 ps  u_node_writer.tail2_q[79] -> u_node_writer.tail0_q[79]
    +9.3 ps  u_box_store.g_entry[1]...g_child[3].planes[18] -> g_entry[2]...planes[18]
    +9.4 ps  u_box_store.g_entry[1]...g_child[3].planes[45] -> g_entry[0]...planes[45]

Each stays inside one unit (box store, ingress, node writer). The limit here
is the flow's hold margin: repair stops once every path has its margin, and
the sign-off's extraction takes a few picoseconds of it.

Not checked
-----------

DRC ran on 72 of the die's 360 windows, the command's draw. The macros are
black boxes in LVS and empty in the GDS. Timing, power and drop through the
banks and the register file rest on their typical-only models and are
estimates.
