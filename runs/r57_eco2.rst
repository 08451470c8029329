R57 onwards: ECO 2 in metal alone on release 2.1's layout
=========================================================

Release 2.2 adds two sticky back-pressure flags to STATUS (interface
specification, Registers, Back-pressure flags) without new base masks: the
chip's base layers are taken as made from release 2.1, so every cell stays
in its place and only wires and vias change. The change is ``eco/eco2.patch``
(RTL, model, case generator, testbench and bench runs), applied to a copy
under ``build/bru-eco2/src``; the tree at the head still builds release
2.1. The layout is made by the metal-only ECO route on release 2.1's final
database::

    make eco-layout ECO=eco2 ECO_SCOPE=u_regs ECO_MODE=metal

and signed off by ``signoff/bru_eco2_1125.toml`` (888 ps) and
``signoff/bru_eco2.toml`` (941 ps). R57 is the ECO layout and its review,
R58 the closing record run, R59 the release run (its own record).

The change
----------

Each flag is a register with no clock gate, loaded every cycle with its
own value or its event, and cleared through its data by the core reset and
by a served write to NODES (specification, Spare cells, ECO 2). Synthesis
of the copy gave two new ``DFFHQN`` registers in ``u_regs`` and changed
cones at ``rdata_core[26]`` and ``rdata_core[27]``.

Attempt 1: 13 spares
~~~~~~~~~~~~~~~~~~~~

The first cut also took ``limit_active[7]`` as changed. Synthesis had
restructured its unchanged cone so that it read 14 fewer registers, and the
cut compares the registers that a cone reads. The stage rebuilt that
endpoint's logic from three spares (an AND4, an OR4 and an inverter, 38
nets routed again) for no change in function. We added a proof to the cut:
an endpoint whose new logic z3 proves equal to the net that the layout
already feeds it keeps the layout's logic (``eco/spare_cone.py``)::

    endpoints whose new logic is proved equal to the layout's, left as they are (1):
      u_regs.limit_active[7]$_SDFFE_PP1P_/D
    proofs (17):
      u_regs.limit_active[7]$_SDFFE_PP1P_/D (u_regs._0440_) = u_regs._0445_: proved
      u_regs.rdata_core[26]$_DFF_P_/D (u_regs._0387_) = u_regs._0390_: not proved (sat)
      u_regs.rdata_core[27]$_DFF_P_/D (u_regs._0390_) = u_regs._0392_: not proved (sat)

Attempt 2: 10 spares, the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cut kept 6 cells above 11 layout nets (15 proofs of 23 candidates).
The mapping gave four AO32 and four inverters, and the stage bound them,
with the two flops, to the nearest free spares (``reports/eco2_change.txt``,
cone at 99.97, 24.34 um):

.. list-table::
   :header-rows: 1

   * - Spare
     - For
     - From its wanted place (um)
     - From the cone (um)
   * - ``spare_c15_flop_0``
     - ``l1_stall_seen``
     - 7.7
     - 8.6
   * - ``spare_c14_flop_0``
     - ``ingress_full_seen``
     - 1.6
     - 12.1
   * - ``spare_c25_ao32_0``
     - L1 flag's data
     - 11.8
     - 21.8
   * - ``spare_c37_inv_4``
     - ``l1_ready`` inverted
     - 7.1
     - 61.6
   * - ``spare_c51_ao32_0``
     - ingress flag's data
     - 6.3
     - 16.1
   * - ``spare_c12_inv_4``
     - ingress term inverted
     - 8.5
     - 50.6
   * - ``spare_c15_ao32_0``, ``spare_c15_inv_2``
     - STATUS[26] read
     - 9.4, 2.9
     - 9.4, 11.2
   * - ``spare_c14_ao32_0``, ``spare_c14_inv_0``
     - STATUS[27] read
     - 3.9, 2.3
     - 11.3, 10.1

Every spare lies within 12 um of the place its gate wanted. The two
inverters far from the cone stand near their inputs: ``l1_ready``'s input
buffer on the east edge and the ingress on the west. Both flops keep their
ungated leaves (``clknet_leaf_29_clk``, shared with ``node_done`` and
``freeze_q``, and ``clknet_leaf_28_clk``, the register block's handshake
flops), their chain places, scan inputs and enables. The stage routed 27
nets again on M2 to M7; the cut, the mapping and the stage took 52 s in
all on four threads. 0 cells were added,
removed, moved or resized, and the fill is unchanged. Its own check found
every one of 140,656 cells with the start's master, place, orientation and
status.

Timing at the changed pins, from the stage's extraction at 888 ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``spare_c15_flop_0/D`` (from ``l1_ready``)
     - +157.7
     - +90.9
     - +273.1
     - +37.1
   * - ``spare_c14_flop_0/D``
     - +373.9
     - +92.3
     - +611.3
     - +42.7
   * - ``rdata_core[26]/D``
     - +339.9
     - +137.7
     - +612.0
     - +64.3
   * - ``rdata_core[27]/D``
     - +349.7
     - +85.6
     - +618.2
     - +45.4

The L1 flag's flop is an ``l1_ready`` port register. Its clock arrives 9.0,
9.6 and 10.0 ps after the mean register arrival at SS, TT and FF (the limit
is 30 ps), within the spread of the port's existing registers (up to 24.5
ps). ``l1_ready``'s worst path, to the node writer's tail 1 clock gate, fell
from +50.9 to +43.5 ps at SS, because its input buffer's net now runs 48 um
further to the inverter of cluster 37. No repair was needed for hold: the
new paths are longer than the leaf's existing ones.

The review
----------

The plan (the spares, places, leaves, logic, reset and the stage's slack
figures of attempt 2) was reviewed against the statement of work and the
specification alone before the bench part was written. Its findings are F1
to F12 in the design review (Review of ECO 2). F1 was a real fault of the
stage: its slack at a changed pin was the first path group's, here the
crossings' maximum delay (+358.9 ps), not the ``l1_ready`` path. The stage
now takes the least slack over all groups, and the table above is the
corrected one. F7 gave the ``l1_ready`` figures above. The rest changed
documents.

Tests of the patched copy
-------------------------

The bench part of the patch was written from the interface's rules, with
the RTL taken as a black box. Every STATUS read is bounded at the ports by
what is certain and what is possible since the last clear, and compared
with the model where the model knows the flag. A new part at the end of
the registers run, after a NODES write that clears both flags, covers the
cases of the interface: both flags set under stalls and held, both 0 in
parts with no stall and the ingress never full (checked at the ports), a
NODES write, a core reset and an APB reset in mid-traffic, the events held
over a NODES write and over a served read, CTRL.enable set with the buffer
full and with room and cleared with it full, a refused write to STATUS and
bits [31:28]. The access that follows each core reset now reads STATUS
(``0x01000000`` under mask ``0xFFFE0000``: both flags 0), and a first try
refused at the end of the reset is repeated.

It was written first as a run of its own, ``flags``, and the first record
run of the ECO layout (R58, first try) failed the sign-off's design group on
it: the bench may have at most 12 runs. The part then moved into the
registers run, which the bench allows without a new run. All 12 runs passed
in Verilator and in the simulator; the bench author's runs also passed with
four lanes. The workload stays at 100% throughput (window 4,372 cycles) and
16 cycles of latency. Before the bench part, all 12 old runs failed on the
new RTL at their first STATUS read.

Hand-made mutants of the flag logic, in copies outside the project: 17 of
20 caught, each by the flags part (then its own run). Caught: an APB reset that clears the flags;
a NODES write that clears neither, or one of them; bits 26 and 27 swapped;
the ingress flag counting while disabled, or in the first cycle after
enable rises with room in the buffer, or taken from ``in_ready`` = 0; the L1
flag counting ``l1_ready`` = 0 with no beat, or ``l1_valid`` alone; flags
that are not sticky (both, and each); a core reset that does not clear; a
refused STATUS write that clears; bit 27 stuck at 0; a bit of [31:28] set.
Not caught:

- an event that wins over the NODES write in its own cycle;
- a flag set one cycle late;
- a read that returns an event of its own cycle.

These differ only when the event falls in the exact core cycle in which a
write or read takes effect, which the ports do not show through the
asynchronous APB crossing. The bench also takes CTRL.enable as settled 4
``clk`` cycles after a CTRL write's response, a margin of its own. The
sign-off's fault for ECO 2, ``tests/faults/eco2_nodes_clear.patch`` (the
L1 flag ignores a NODES write), fails the registers run: ``BENCH FAIL
STATUS[26] read 1, the ports give 0 since the last clear``.

The cones after routing
-----------------------

``make spare-cones`` measured each cluster's clearance from the critical
cones on release 2.1's final layout, with the placement stage's classes,
20 ps window and 50 paths an endpoint, but at SS on the final parasitics
(888 ps). The routed cones are larger than at placement: the child select
class has 9,923 paths within 20 ps of its worst (+23.9 ps), 3,370 cells,
mostly repair buffers added after placement; union to exponent 1,125 paths
(+17.2 ps), 437 cells; the arrival counter is no longer critical (+480.7
ps). 12 of the 60 clusters lie within 2 um of a cone cell:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Class
     - Nearest cell
     - Distance (um)
   * - c12 (used by ECO 2)
     - union to exponent
     - ``u_exponent._2089_``
     - 1.8
   * - c16, c26
     - child select
     - lane 1 cells
     - 0.1
   * - c23, c34, c36, c43, c45
     - child select
     - repair buffers
     - 0.0 to 1.0
   * - c24, c46, c47
     - child select
     - lane cells
     - 1.6 to 2.0
   * - c33
     - union to exponent
     - ``u_union.union_q[69]``
     - 1.8

They stay open. ECO 2 wired ``spare_c12_inv_4``, 1.8 um from a union to
exponent cell; the block's worst setup, in that class, is unchanged at
+23.4 ps in the sign-off (below).

Clock skew
----------

The own clock check reads 71.0 ps of skew at SS on release 2.1 and on the
ECO layout (244.1 ps of insertion; 52.4 ps at TT, 43.9 ps at FF). The
earliest sink is bank 1's clock pin and the latest ``spare_c29_flop_0``, one
of the spare flops with a clock buffer of its own. By a timing probe of the
same layout at SS, the latest function register, ``u_node_writer.err_ref``,
is 2.6 ps earlier, so without the spare flops the skew would be about 68.4
ps. The rise from release 2.0's 62.0 ps therefore comes mostly from release
2.1's new tree, and the spare flops add about 2.6 ps.

Spares left
-----------

``scripts/spare_left.py`` counted the free spares within 15, 25 and 40 um
of the median cell of each unit on the ECO layout, centre to centre. Its
first version read only DEF components written as placed right after their
master, so it left out the flow's tie and repair cells (``+ SOURCE
TIMING``), 96 of the ingress's 1,945; it now reads the DEF with the spare
check's reader, which moved the ingress's median and the table below
(inverters, AND4 and flops shown; every kind is in the script's output):

.. list-table::
   :header-rows: 1

   * - Unit (median, um)
     - Within 15 um
     - Within 25 um
     - Within 40 um
     - ECO 2's spares within 40 um
   * - register block (89.5, 11.7)
     - 29 inv, 12 and4, 5 flops
     - 44 inv, 20 and4, 8 flops
     - 68 inv, 28 and4, 13 flops
     - 8
   * - arrival control (33.3, 16.9)
     - 18 inv, 6 and4, 3 flops
     - 39 inv, 15 and4, 6 flops
     - 64 inv, 26 and4, 14 flops
     - 1
   * - node writer (166.4, 56.6)
     - 10 inv, 4 and4, 2 flops
     - 44 inv, 18 and4, 10 flops
     - 79 inv, 32 and4, 15 flops
     - 1
   * - ingress (14.7, 58.5)
     - 23 inv, 9 and4, 4 flops
     - 35 inv, 14 and4, 8 flops
     - 70 inv, 28 and4, 14 flops
     - 0

A next base layout would weight the node writer more: its cells spread over
the east half, so only two clusters lie within 15 um of its median. ECO 2
took the register block's AO32s of clusters 14, 15 and 51 (4 of 6 within 15
um are left), and a change of more three-input AND-ORs there would reach
further.

R58: the closing record run
---------------------------

On the released ECO layout (commit 9a7e4a4)::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_CONFIGS="bru_eco2_1125 bru_eco2" SIGNOFF_JOBS=8

ran the two ECO configurations one after the other, wrote their rows to
``runs/signoff.csv``, then ran the own checks and the drop-in comparison on
release 2.1's layout and on the ECO layout (3,014 s). Release 2.1's own
configurations were not run again here, since its layout and rows are R54's;
the release run R59 signs off all four. The first try of this run, on commit
9dee394, failed the design group on the bench's 13 runs (above) and was
stopped after the 888 ps configuration; its rows were not kept.

::

    SIGNOFF PASS bru_eco2_1125: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS bru_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    faults: eco2_nodes_clear caught by bench:run/test=registers,cases=cases: BENCH FAIL STATUS[26] read 1,
            the ports give 0 since the last clear
    frozen: base_layers 0 changes, pins 0 changes, outline 0 changes
    checks: all 10 passed    (release 2.1's layout, and again on the ECO layout)
    dropin: outline, pins and power pins equal to the reference    (both layouts)

.. list-table::
   :header-rows: 1

   * - Figure
     - 888 ps
     - 941 ps
   * - setup (functional, SS)
     - +23.4 ps
     - +76.4 ps
   * - hold (FF)
     - +4.3 ps
     - +4.3 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again (sign-off's count)
     - 29
     - 29
   * - clock latency, skew (sign-off)
     - 221.6 ps, 45.8 ps
     - the same tree
   * - port skew (sign-off)
     - 25.1 ps
     - 25.1 ps
   * - power
     - 71.62 mW
     - 67.74 mW (limit 70.4)
   * - static IR drop
     - 0.86%
     - 0.81%
   * - coverage, mutants
     - lines 100%, branches 98.53%, mutants 90% (control 100%)
     - the same
   * - throughput, latency
     - 100%, 16 cycles
     - 100%, 16 cycles

The sign-off counts 29 nets routed again where the stage routed 27: the
router also moved the wires of two neighbouring nets
(``g_lane[1].u_lane._00757_`` and ``u_box_store._00429_``), with their pins
unchanged. The mutant survivors are release 2.1's three (5, 6 and 24 of
the release history's open items). On the ECO layout the own checks read
244.1 ps of insertion and 71.0 ps of skew over the three corners, Liberty
views within 0.6 ps of flat timing over 4,272 arcs, and the spare check 10
spares wired into the ECO with every other spare still tied.

What failed or went unchecked
-----------------------------

- The three hand-made flag mutants above survive, and the meet cases in
  their exact core cycle are bounded by the bench, not placed.
- The tester's stuck-at patterns were not made for release 2.2.
- 12 of 60 clusters lie inside the routed cones (above), c12 among the
  spares that ECO 2 used.
- No spare flop below a clock gate has been used.
- The metal-only route needs z3, and CI does not run it.
- The hand-made mutants ran against the flags part as a run of its own,
  before it moved into the registers run; the sign-off's own ECO fault was
  run on the registers run.
