R77: rehearsal of a change of ECO 1's full size
===============================================

The design review's S1 asks whether a change as large as ECO 1 (39 wide
ANDs and 7 registers) can be wired from the spares near the register block,
where 28 ``and4`` lie within 25 um and 34 within 40 um. Run R68 tried a
richer mix together with a wider lattice and lost setup, so the mix stays
as it is. Instead, the specification now states a mapping rule under which
an AO22 or AO32 with its second term tied low serves as an AND2 or AND3
(specification, Spare cells), and the binding applies it. This run takes a
throwaway change of ECO 1's size through the metal-only route with that
rule in place, first on release 3.0's layout in the ECO stage alone and
then on release 4.0's layout (run R76) through the ECO stage and the
sign-off trial. It also shows S4's measurement of the spare clusters
against the critical cones, which the ECO targets now run.

The first base is release 3.0's layout, built with ``make final`` at the
head of this work. Its ``synth.v``, ``final.def``, ``final.v``,
``final.spef`` and ``scan_chains.txt`` equal the digests of release run R72
in ``runs/build.sha256`` (compared with ``sha256sum``). The views were not
built, so ``make digest-check`` stopped at the first view, and the seven
view files were not compared. The base's final files (``final.odb``,
``final.def``, ``final.spef``, ``final.v``, ``synth.v``,
``scan_chains.txt`` and ``place.def``) were copied into a folder of their
own, and the route ran with::

    make eco-layout ECO=rehearse ECO_MODE=metal ECO_SCOPE=u_regs \
        ECO_BUILD=<folder> ECO_BASE=<copy of the base's final files> PLACE_THREADS=4

The patch and the sign-off trial's configuration,
``signoff/bru_rehearse.toml``, are in commit 3d67d0d and left the head in
the next commit. The sign-off trial ran on release 4.0's layout alone.

The change
----------

The patch adds a read-only register at 0x020, an address that no register
uses:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [22:16]
     - copy of ERR_SLOT's slot field: 7 new registers on the ungated
       ``clk``, loaded with the dropped header's slot on every drop and
       cleared with ERR_SLOT
   * - [25]
     - STATUS's errors flag
   * - [31:26], [24:23]
     - the copied slot's group of 16 slots, one-hot (bit 23 for slots 0
       to 15)

A write to 0x020 is refused. The address has CTRL's word offset, so CTRL's
select now decodes the old map alone. The copy by itself matches ECO 1's
registers but not its logic: after the cut and the mapping it came to 82
spare gates with 6 ``and4``. The one-hot field brings the change to ECO 1's
size as ECO 1 was counted, by the cells that the change finder copies
(R36):

.. list-table::
   :header-rows: 1

   * - Function
     - ECO 1 (R36)
     - This change, change finder
     - After the cut and the mapping
   * - Inversion
     - 61
     - 63
     - 23 ``inv``
   * - Wide AND
     - 39 (AND2 to AND5)
     - 35 (AND2 to AND5) and 3 NAND2
     - 13 ``and4`` (5 AND2, 5 AND3, 2 AND4, 1 NAND2)
   * - Wide OR
     - 16
     - 15 (3 of them NOR2)
     - 6 ``or4``
   * - AND-OR
     - 21
     - 33
     - 14 ``ao22`` (13 of them AO21), 27 AO32
   * - XOR, buffer
     - 1, 1
     - 2, 1
     - none
   * - Logic in all
     - 139
     - 152
     - 83
   * - Registers
     - 7
     - 7
     - 7 spare flops

The change finder found 29 changed endpoints: 15 read-data bits (16 to 24
and 26 to 31) and the new registers' D and clock pins. It left 9 endpoints
outside ``u_regs`` whose leaves differ, as in ECO 1. The cut took 17
endpoints, those 15 bits and two over unchanged leaves that z3 did not
prove equal (``rdata_core[25]`` and ``slverr_core``, found by the screen
added after R70). It proved the other 160 endpoints of ``u_regs`` equal and
left them, and kept 63 cells above 81 nets taken from the layout (382
proofs, 273 of them proved). Synthesis mapped those onto 81 cells of the spare kinds and
proxies, which became 83 spare gates.

So the wide ANDs that sized S1 are the functional route's count. In the
metal-only route most of the decode and read multiplexer already exist as
layout nets, and the mapping folds most remaining AND terms into AO32.

Spares used on release 3.0's layout
-----------------------------------

From ``reports/rehearse_change.txt``: 90 spares wired, no cell added,
removed, moved or resized, 204 nets routed again, and the stage's own check
found all 134,186 cells with the start's master, place and orientation. The
cone lies at (90.5, 16.3) um, and the spares come from 12 clusters: the
register block's ten (c32 to c41), grid cluster c03 and the APB block's
c53 (its gates only).

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Farthest from its wanted place (um)
     - Farthest from the cone (um)
   * - ``flop``
     - 7
     - 11.2
     - 11.4
   * - ``and4``
     - 13
     - 7.0
     - 14.1
   * - ``ao22``
     - 14
     - 11.3
     - 11.7
   * - ``ao32``
     - 27
     - 12.6
     - 13.9
   * - ``inv``
     - 23
     - 6.8
     - 8.9
   * - ``or4``
     - 6
     - 4.4
     - 11.0

Every spare lies within 15 um of the register block's median and well
inside the binding's 44 um reach. Eleven of the 13 ANDs could also have
taken an AO22 or AO32, but each found a free ``and4`` nearer than any free
AND-OR spare once the gates of one form were bound, so the rule's stand-ins
were not needed. Four of the spare flops keep their ungated leaf, and
``spare_c36_flop_0``, ``spare_c39_flop_0`` and ``spare_c40_flop_0`` keep
their own clock buffers. The spares used are ringed in
``r77_rehearsal_cells.png``, the stage's ``rehearse_cells.png`` made smaller
with ``convert rehearse_cells.png -resize 1000x -colors 256``.

Free spares within 25 um of the register block's median before and after
the change (``scripts/spare_left.py``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Before
     - After
   * - ``and4``
     - 28
     - 15
   * - ``ao22``
     - 28
     - 14
   * - ``ao32``
     - 34
     - 7
   * - ``inv``
     - 80
     - 57
   * - ``or4``
     - 28
     - 22
   * - ``flop``
     - 14
     - 7

A second change of this size would run short of AO32 first (10 left
within 40 um), not of ``and4``.

The first try
-------------

The first try bound one register to ``spare_c53_flop_0``, the APB block's
spare flop on ``pclk``, because it was the nearest free flop. The stage
moved its clock pin onto a ``clk`` leaf while the flop kept its place in
the ``pclk`` chain, and hold from ``scan_en`` to its scan enable missed by
9.7 ps at FF (the block's hold went from +7.2 to -9.7 ps). The stage checks
slack only at the changed pins, so it did not stop. From the stage's FF
hold report::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: spare_c53_flop_0 (rising edge-triggered flip-flop clocked by clk)
      176.6   data arrival time
      186.3   data required time
       -9.7   slack (VIOLATED)

The binding now gives a new register only a spare flop of its own clock
(commit 1c1dcd3). With that rule the register took ``spare_c39_flop_0``,
and every figure below is from the second try.

Timing on release 3.0's layout
------------------------------

From the stage's reports on the flow's extraction (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (first try)
     - After
   * - setup, SS, block
     - +21.6
     - +21.4
     - +21.3
   * - hold, SS, block
     - +12.3
     - -1.5
     - +12.5
   * - setup, FF, block
     - +186.1
     - +186.1
     - +186.1
   * - hold, FF, block
     - +7.2
     - -9.7
     - +7.3
   * - setup, SS, worst changed read-data pin
     - +240.9
     - not read
     - +205.8
   * - hold, FF, worst changed read-data pin
     - +45.8
     - not read
     - +48.9
   * - setup, SS, worst new register's D
     - none
     - not read
     - +69.6

The new registers' D pins have at least +48.9 ps hold at FF. That is the
rehearsal's hold at FF that review item S8 asks for, for the changed pins
only.

The mapping rule
----------------

Since the rehearsal needed no stand-in, the stand-in path was tried once in
a scratch build of the same change: the 11 ANDs were given their AO22 or
AO32 form alone. The stage bound 6 AO22 and 5 AO32 with their B inputs on
their cluster's low tie, within 10.5 um of their wanted places, routed
them (203 nets) and met timing (setup +21.1 ps SS, hold +7.3 ps FF). The
read-data and register D pins of that layout's netlist and of the
rehearsal's, 40 endpoints in all, were compared by simulation and each
proved equal by z3. The check of each stand-in against the Liberty
functions was seen to fail on a bad pin map (an AO32 with A2 and A3 on the
same input), and a reach of 5 um stopped the binding with the kind, place
and distance::

    Error: no free SDFHx1_ASAP7_75t_L on clk within 5.0 um of (85.9, 19.1) um for
    register:u_regs.slot_copy[2]$_SDFFE_PP0P_; the change needs 7 of that kind, 1 are free
    within 5.0 um of the cone at (90.5, 16.3) um, and the nearest free one is
    spare_c38_flop_0 at 7.0 um

(wrapped here). Before the clock rule, reaches of 14 and 18 um bound the
change as 44 um did, and 10 um stopped on AO32, the nearest free one lying
10.3 um from its gate's place.

Release 4.0's layout
--------------------

Release 4.0 gates the macros' clocks and keeps release 3.0's spares, their
places and the register block's RTL. Its layout is run R76's. The final
files listed above were taken as R76 left them, in a folder of their own,
and were not built again. No digests of R76 are recorded, so they were not
compared. The route and the trial ran with::

    make eco-src eco-layout ECO=rehearse ECO_MODE=metal ECO_SCOPE=u_regs \
        ECO_BUILD=<folder> ECO_BASE=<R76's final files> PLACE_THREADS=4
    signoff run signoff/bru_rehearse.toml -D eco_build=<folder> -D base=<R76's final files> \
        --only frozen,equiv,slack,routing,drc,lvs --out <folder> -j 4

The patch applied to the head's tree without fuzz. The change finder found
30 changed endpoints, one more than on release 3.0. The extra one is
``u_regs.limit_active[7]``, whose cone the synthesis of the patched copy
built anew (135 cells reading 14 more leaves). The cut proved it equal to
the layout's logic and left it, so it took no spare. The finder also left
15 endpoints outside ``u_regs`` whose leaves differ (9 on release 3.0), all
of them in ``u_union``. The cut took the same 17 endpoints as on release
3.0, proved the other 160 equal, and kept 66 cells above 82 nets taken from
the layout (359 proofs, 260 of them proved). Synthesis mapped those onto 78
cells, which became 80 spare gates because each NOR2 takes an ``or4`` and
an inverter.

.. list-table::
   :header-rows: 1

   * - Function
     - Change finder, release 3.0
     - Change finder, release 4.0 (without ``limit_active[7]``)
     - After the cut and the mapping, release 3.0
     - After the cut and the mapping, release 4.0
   * - Inversion
     - 63
     - 89 (67)
     - 23 ``inv``
     - 19 ``inv``
   * - Wide AND
     - 35 and 3 NAND2
     - 83 and 3 NAND2 (36 and 2)
     - 13 ``and4``
     - 11 ``and4`` and 1 AO32 (3 AND2, 6 AND3, 3 AND4)
   * - Wide OR
     - 15
     - 15 (14)
     - 6 ``or4``
     - 5 ``or4`` (2 NOR2, 2 OR2, 1 OR3)
   * - AND-OR
     - 33
     - 55 (35)
     - 14 ``ao22``, 27 AO32
     - 22 ``ao22`` (all AO21), 22 AO32
   * - XOR, full adder, buffer
     - 2, 0, 1
     - 1, 1, 3 (1, 0, 1)
     - none
     - none
   * - Logic in all
     - 152
     - 250 (156)
     - 83
     - 80
   * - Registers
     - 7
     - 7
     - 7 spare flops
     - 7 spare flops

From ``reports/rehearse_change.txt``, 87 spares were wired and no cell was
added, removed, moved or resized. The router took 205 nets again and ended
with no violation and no antenna violation. The stage's own check found
all 135,833 cells with the start's master, place and orientation. The cone
lies at (89.6, 14.9) um, and the spares come from 13 clusters: the register
block's ten (c32 to c41), grid clusters c03 and c04, and the APB block's
c53 (its gates only).

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Farthest from its wanted place (um)
     - Farthest from the cone (um)
   * - ``flop``
     - 7
     - 9.0
     - 11.3
   * - ``and4``
     - 11
     - 5.7
     - 11.2
   * - ``ao22``
     - 22
     - 15.8
     - 21.7
   * - ``ao32``
     - 23
     - 10.6
     - 11.6
   * - ``inv``
     - 19
     - 4.4
     - 10.4
   * - ``or4``
     - 5
     - 3.6
     - 9.5

On this layout the register block's median lies at (87.3, 13.9) um. Of the
87 spares, 86 lie within 12 um of it. The last, ``spare_c04_ao22_0``, lies
23.8 um from the median and 15.8 um from its gate's wanted place, still
within the binding's 44 um reach. This time the mapping rule's stand-in was
used once: an AND3 took ``spare_c41_ao32_0``, 4.9 um from its wanted place,
in place of an ``and4``. All seven spare flops are on ``clk`` and keep the
leaf they hang on. The spares used are ringed in
``r77_rehearsal_cells_40.png``, made from the stage's picture as for
release 3.0.

From the stage's reports on the flow's extraction (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, SS, block
     - +16.7
     - +16.7
   * - hold, SS, block
     - +17.0
     - +17.1
   * - setup, FF, block
     - +181.9
     - +181.9
   * - hold, FF, block
     - +3.3
     - +3.3
   * - setup, SS, worst changed read-data pin
     - +262.5
     - +192.5
   * - hold, FF, worst changed read-data pin
     - +45.0
     - +51.4
   * - setup, SS, worst new register's D
     - none
     - +151.1
   * - hold, FF, worst new register's D
     - none
     - +50.8

The block's +3.3 ps hold at FF is R76's own, and the change does not touch
that path.

Free spares within 25 um of the register block's median before and after
the change (``scripts/spare_left.py``), with 40 um in parentheses where it
matters:

.. list-table::
   :header-rows: 1

   * - Kind
     - Before
     - After
   * - ``and4``
     - 27
     - 16
   * - ``ao22``
     - 26 (42)
     - 4 (20)
   * - ``ao32``
     - 33 (41)
     - 10 (18)
   * - ``inv``
     - 75
     - 56
   * - ``or4``
     - 26
     - 21
   * - ``flop``
     - 13
     - 6

Within 25 um the register block has 14 clusters, as on R69, and within
40 um it has 21 (R69: 17), because its median moved by 3.6 um. The cut's
synthesis put more terms on AO21 than on release 3.0 (22 against 13), so
on release 4.0's layout a second change of this size would run short of
``ao22`` first, and of AO32 next.

Spare clusters and cones
------------------------

``make eco-layout`` now writes ``reports/spare_cones.txt`` from the ECO's
database and parasitics (review S4)::

    # 0 of 54 clusters within 2.0 um of a cone cell

The base gives the same line with ``make spare-cones``, with the same cone
classes (2,405, 389 and 23 paths within the window), and the scratch
stand-in build gives it too. On release 4.0's ECO layout the line is the
same, with 5,942, 1,001 and 32 paths in the three classes. Release 4.0's
base was not measured with ``make spare-cones`` here.

The sign-off trial
------------------

The trial ran once, on release 4.0's ECO layout, and its six groups
passed. From the sign-off's log::

    PASS  frozen       3 of 3 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 634 s
    PASS  slack        42 of 42 items passed, 639 s
    PASS  routing      6 of 6 items passed, 720 s
    PASS  drc          3 of 3 items passed, 1170 s
    figures: wire_length_um=5.3657e+05 period_ns=0.888 setup_slack_ns=0.024265 hold_slack_ns=0.003157
    SIGNOFF PARTIAL bru_rehearse (not signed off): 6 passed; not run: lock, design, bench, ...

The frozen group found no change to the base layers, pins or outline
against R76's ``final.def``, with no cell added, removed, moved or resized
and 211 nets rerouted by its own count (the stage counts 205). The
equivalence group proved the ECO netlist equal to the patched copy's
synthesized netlist at all 397 outputs and in the next states of all
13,042 registers (it compares with ``scan_en`` low). Setup is +24.3 ps
at SS and hold +3.2 ps at FF, both in the functional and the shift mode.
The worst hold path runs from the unused ``spare_c04_flop_0`` into a
register's scan input, away from the change. DRC ran its deck on 72 of the
die's 360 windows, as the release runs do.

What was not run
----------------

- The sign-off trial on release 3.0's layout, which it was not meant for.
- The sign-off groups outside the six above on release 4.0's ECO layout,
  among them the bench, power and the trial configuration's goals (the
  nets rerouted are within its 400 by the figures above, but the goals
  group did not judge them).
- ``make eco-views`` and ``eco-checks`` on either ECO layout, and the bench
  on the patched copy. The patch changes only the RTL, as R70's did, so the
  model and the generated cases still refuse 0x020.
- ``make spare-cones`` and ``make digest-check`` on R76's base files.
- A second change on top of this one, and a new register below a clock
  gate, which would move a spare flop to another leaf of its clock
  (review S7).
