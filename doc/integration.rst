Gozo-BRU integration notes
==========================

``bru`` is a hard macro in ASAP7, placed once in every ray-tracing core, 96
times on the chip. Half of the copies are mirrored (MY) in paired streaming
multiprocessors. The block takes node headers and child boxes from the core's
bounds unit on its west edge, writes compressed nodes to the L1 write port on
its east edge, and has an APB slave, clocks, resets and scan on its south
edge. The ports, formats and registers are defined in the interface
specification (Gozo-BRU interface). These notes cover what the chip needs to
place, connect, clock, power and program it.

Release 4.0
-----------

Release 4.0 is a new layout on new base masks that takes power back at the
same frequency and footprint: the clocks of the four banks and of the
register file's two ports now stop in cycles without an access
(specification, Power). For the chip:

* Masks: every layer is new. Cells, places, fill and routing are release
  4.0's own.
* Drop-in: outline (198.72 x 172.80 um), pins, power pins and pin map are
  those of releases 1.3 to 3.0 (``make dropin``); ports, timing budgets and
  mirroring are unchanged.
* Function: as release 3.0. The equivalence checker proves release 4.0's
  RTL equal to release 3.0's with the bank and register file wrappers as
  black boxes (``make rtl-equiv``). Inside the wrappers, a stopped macro
  keeps its read data, which nothing reads (specification, Power).
* Power at full rate, on the sustained workload at SS (the sign-off's
  figure, run R78): 54.11 mW at 941 ps and 57.16 mW at 888 ps (release 3.0:
  67.52 and 71.38). Both hold the macros' fixed figures (38.0 and 40.28 mW)
  and, beside them, the macros' Liberty power (5.20 and 5.44 mW; release
  3.0: 18.27 and 19.32), which is where the saving lies. The macros' part,
  and so the saving, is an estimate from typical-only models: a chip budget
  should take the macros from their vendor's figures and add the rest of
  the block, 10.92 mW at 941 ps and 11.44 mW at 888 ps (release 3.0: 11.25
  and 11.78).
* Idle power, CTRL.enable set and no traffic, the block less its macros
  (``make power-idle``): 3.91 mW at 941 ps and 4.05 mW at 888 ps (release
  3.0: 4.10 mW at 941 ps). What is left is leakage (1.59 mW, 1.39 of it in
  SLVT cells), the clock tree above the gates (1.11 mW) and the ungated
  flops (1.21 mW, 0.92 of it in the arrival stage). The stopped macros
  take 0.64 mW of Liberty power idle, against 17.80 mW in release 3.0.
* Clock gates: six new ICGx4 gates, one beside each bank's clock pin and
  two beside the register file's, named ``u_box_store.g_bank[N].u_bank.u_gate.u_icg``
  and ``u_header_store.u_regfile.u_read_gate.u_icg`` and
  ``u_write_gate.u_icg``. Their test enables are tied low: they follow the
  macros' enables in every mode, scan shift included, and scan cannot
  observe their faults. The macro pins keep their 35 ps advance.
* Scan: a new chain file. Chains 0 to 15 hold 808 or 809 flops and chain 16
  holds 92 (13,034 flops), with 38 spare flops; the order is release 4.0's
  own, so every tester pattern must be made anew from release 4.0's netlist
  and ``scan_chains.txt``; the project makes none.
* Spares: release 3.0's 54 clusters and names. Since the spare flop rule
  follows the ungated flops, ``spare_c13`` now holds a flop and
  ``spare_c21`` and ``spare_c30`` hold none (38 spare flops, release 3.0:
  39).
* Clocks: the tree is new; skew by the own clock check 64.7 ps at SS (run
  R76; target 65 ps, sign-off limit 80 ps), insertion 233.1 ps, the port
  registers within 16.8 ps of their mean (sign-off, R78). Static IR drop
  0.44% (2.78 mV) at 888 ps and 0.42% at 941 ps.
* Hand-off views: written from release 4.0's layout at SS, TT and FF.

Release 3.0
-----------

Release 3.0 is a new layout on new base masks: ECO 2 folded into the RTL,
and the spare cells placed again where late changes land (specification,
Spare cells). For the chip:

* Masks: every layer is new. Cells, places, fill and routing are release
  3.0's own; nothing of release 2.2's layout carries over.
* Drop-in: outline (198.72 x 172.80 um), pins, power pins and pin map are
  those of releases 1.3 to 2.2 (``make dropin``); ports, timing budgets and
  mirroring are unchanged.
* Function: as release 2.2. STATUS[26] (``l1_stall_seen``) and STATUS[27]
  (``ingress_full_seen``) are now registers of the RTL, with release 2.2's
  behaviour (interface specification, Registers). The interface now also
  states when a CTRL write takes effect in the core (When a CTRL write takes
  effect).
* Spares: 54 clusters, 987 cells, all named ``spare_*`` as before. The
  names do not match release 2.1's or 2.2's: ``spare_c00`` to ``spare_c31``
  form a sparse 8 x 4 grid over the block; ``spare_c32`` to ``spare_c41``
  stand about the register block with a richer mix (6 inverters, 3 AO32);
  ``spare_c42`` to ``spare_c46`` about the node writer; ``spare_c47`` to
  ``spare_c49`` about the arrival control; ``spare_c50`` to ``spare_c52``
  about the ingress; ``spare_c53`` at the APB block, its flop on ``pclk``.
  The chip's flows must keep them as before: no removal, resizing, buffering
  of their tie nets or move. 15 clusters have no flop, since no ungated
  leaf lies near them (``spare_c05`` to ``c07``, ``c13`` to ``c15``,
  ``c22``, ``c23``, ``c29``, ``c31`` and the node writer's ``c42`` to
  ``c46``). The 5 spare flops beyond a leaf's quota of two have a clock
  buffer of their own (``clkbuf_spare_cNN_flop_0``), which is part of the
  tree.
* Scan: a new chain file. Chains 0 to 15 hold 808 or 809 flops and chain 16
  holds 92, the 39 spare flops included; the order is release 3.0's own.
  The netlist, the chains and the captured values all differ from release
  2.2's, so every tester pattern (stuck-at and shift) must be made anew
  from release 3.0's netlist and ``scan_chains.txt``; the project makes
  none.
* Clocks: the tree is new. The banks' and register file's clock pins come
  about 35 ps ahead of their registers (40 ps up to release 2.2). The skew,
  by the project's own clock check over SS, TT and FF, is 61.1 ps (run
  R69; the sign-off limit is 80 ps).
* Hand-off views: written from release 3.0's layout at SS, TT and FF, with
  the figures of release 3.0's release run in the README.

Release 2.2
-----------

Release 2.2 is release 2.1's layout with ECO 2 made in metal alone: two
sticky back-pressure flags in STATUS, wired from 10 of the layout's spare
cells (interface specification, Registers, and specification, Spare cells).
For the chip:

* Masks: only metal and vias change, on M1 to M7 (the wires of 27 nets
  routed again, and two neighbouring nets that the router moved). Every
  cell, fill cell and place, the pins, the outline and the base layers are
  release 2.1's; the sign-off's frozen group holds them to it.
* Pins, outline, power pins and pin map are release 1.3's, 2.0's and 2.1's
  (``make dropin``); ports, timing budgets and mirroring are unchanged.
* Registers: STATUS[26] and STATUS[27] (from release 2.2). Software that
  tests the release can read them; releases 1.0 to 2.1 return 0 there.
* Scan: the chains and ``scan_chains.txt`` are release 2.1's, in the same
  order. Two spare flops are now in use, ``spare_c15_flop_0``
  (``l1_stall_seen``) and ``spare_c14_flop_0`` (``ingress_full_seen``), and
  capture the flags' next state instead of 0, and ``rdata_core[26]`` and
  ``rdata_core[27]`` capture the new read multiplexer. The tester's stuck-at
  patterns of release 2.1 therefore do not hold, and must be made again from
  release 2.2's netlist; the project makes none.
* Hand-off views: written again from the ECO layout. ``l1_ready``'s port
  arcs move by about 7 ps, the rest by under 1 ps; the figures of release
  2.2's release run are in the README.
* Spares: the 10 used ones stay named ``spare_*`` and must be kept as every
  other spare is.
* A next base layout would weight the spares differently: more clusters
  along the node writer, whose cells spread over the east half so that two
  clusters lie within 15 um of its median; two AO32 a cluster near the
  register block, where ECO 2 used 3 of the 10 within 25 um; and clusters kept clear of
  the routed critical cones, not only of the placed ones (12 of 60 lie
  within 2 um of a routed cone cell).

Release 2.1
-----------

Release 2.1 is a new layout of release 2.0's RTL with spare cells in its
base layers, so that a later fix can be made in metal alone. Function,
ports and timing budgets are release 2.0's. For the chip:

* Spare cells: 60 clusters of 18 cells (specification, Spare cells), every
  one named ``spare_*``: ``spare_cNN_<kind>_<i>`` and the tie cells
  ``spare_cNN_tielo`` and ``spare_cNN_tiehi``. The chip's own flows must keep
  them: no removal of cells with open outputs or tied inputs, no resizing,
  no buffering of the tie nets ``spare_cNN_lo`` and ``spare_cNN_hi``, and
  no move. They are 1,080 of the block's placed cells.
* Metal-only ECOs: a later change can be wired from the spares with every
  cell, fill cell and place kept (Functional ECOs, Metal-only ECOs, in
  ``eco/``). A change of a few tens of gates near its logic fits; one of
  ECO 1's size does not, and needs new base masks. Each copy of the block
  on the chip gets the same metal change, since the block is one macro.
* Outline, pins, power pins and pin map are release 1.3's and 2.0's
  (``make dropin``); placement, abutment and mirroring stay as they are.
* Scan: a new chain file (``scan_chains.txt``) and new stuck-at patterns.
  The 60 spare flops are in the chains, which now hold 810 or 811 flops on
  ``clk`` and 92 on ``pclk``; no spare flop ends a chain.
* Clocks: the spare flops are ungated and hang on existing leaves of the
  tree; the 18 whose leaf lies far get a clock buffer of their own
  (``clkbuf_spare_cNN_flop_0``), which is part of the tree.
* Constraints, Liberty views and power as for release 2.0, with the figures
  of release 2.1's release run in the README.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.3's RTL, closed at 888 ps, that
serves both speed grades: 1.125 GHz (888 ps) and 1.0625 GHz (941 ps). The
chip can bin parts with it and needs no second macro. For the chip:

* Outline, pins and power pins are release 1.3's: ``make dropin`` compares
  the abstract's outline, every pin's layer and shapes and the M9 power
  pins, and the pin map but for its header line, with release 1.3's
  (``views/``). Placement, abutment and mirroring stay as they are.
* Constraints: only the core clock's period differs between the grades.
  The hand-off has each mode's constraints at each grade
  (``bru_func_888.sdc``, ``bru_func_941.sdc``, ``bru_shift_888.sdc``,
  ``bru_shift_941.sdc``). The port budgets (380 ps in, 470 ps out on the
  core clock, 1.8 ns on the APB side) are the same at both grades, since
  they are the neighbours' timing. The crossings and ``rst_n`` are bounded
  to one core period of the grade.
* Liberty views: timed at 888 ps. Their arcs do not depend on the period,
  so they serve both grades.
* Power, for the sign-off's sustained workload: 71.24 mW at 888 ps and
  67.38 mW at 941 ps (release run R45; release 1.3: 67.05 mW). The macros'
  full-rate power scales with the clock: 9.54 and 2.12 mW at 888 ps.
* Scan: a new layout orders the chains anew, so the tester needs release
  2.0's chain file (``scan_chains.txt``) and new stuck-at patterns. The
  lengths move too: chains 0, 2, 4, 6, 9, 11 and 13 hold 807 flops, the
  other core chains 806, and chain 16 holds 91 on ``pclk`` (release run
  R45; in release 1.3 the 807-flop chains were 4 to 10).
* Clocks: the tree is rebuilt. The clock gates of the ingress buffer's
  external entries are hung higher on the tree so that the registers that
  capture ``in_*`` sit near the registers' mean arrival, which the port
  budgets count from.
* The hand-off views are made by ``make views`` into ``build/bru/views``;
  release 2.0 is commit 63bd455, signed off at both grades by its release
  run R45.

Release 1.3
-----------

Release 1.3 is release 1.2's layout with one functional ECO (ECO 1), made
on the routed database without a new layout. For the chip:

* Registers: ERR_SLOT[22:16] gives the slot of the most recent header
  dropped for a slot at or above the limit in force, and STATUS[25] is 1
  while any error counter is non-zero (interface specification, Registers).
  Both read 0 in releases 1.0 to 1.2. Software can poll STATUS once a refit
  and read the counters only when bit 25 is set.
* Ports, pins, pin order, outline and abstract are unchanged: the LEF of
  release 1.3 equals release 1.2's byte for byte, and its pin map does but
  for the header line that names the database it was written from, so
  placement, abutment and mirroring stay as they are.
* Scan: chains 4 to 10 hold one flop more (807), the others are unchanged
  (806 on ``clk``, 91 on ``pclk``). The tester's chain file of release 1.3
  must replace release 1.2's, and the stuck-at patterns must be generated
  again for the new chains. The project makes no patterns.
* Clocks: the seven new flops hang on an existing leaf of the tree below
  the ERR_SLOT counter's clock gate; the tree's cells and places are
  unchanged.
* Its hand-off views came from the ECO database; they are rebuilt with
  ``make eco-views`` in a clone of its commit, f89542d (Functional ECOs,
  and Release history and open items in detail).

Outline
-------

The outline is 198.72 x 172.80 um (23 x 20 steps of 8.64 um, 34,339 um2), set
by synthesis of the two-lane block for a starting utilization of 55.9%. Both
sides are multiples of 8.64 um, so sites, rows, every routing pitch and every
half pitch stay whole in either orientation. The LEF abstract carries the
outline, and every pin and obstruction of it lies inside the outline.

The block uses M1 to M7 for signals and M8 and M9 for its power grid, so chip
signals must not cross it. The four banks stand along the north edge.

Copies may abut on every edge, in either orientation, with no keep-out, since
the block's cells, pins and straps stop at the outline. The M1 and M2 rails
along the north and south edges are centred on the outline, so half of their
width (9 nm) lies outside it. They carry VSS at both edges (the block has 640
rows), so copies abutted north to south share them, and a chip row abutting
either edge must put VSS there too.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 10 40

   * - Group
     - Edge (R0)
     - Layers
     - Pins
     - Order
   * - ingress: ``in_data``, ``in_slot``, ``in_child``, ``in_kind``,
       ``in_valid``, ``in_ready``
     - west
     - M4, M6
     - 269
     - from the bottom of the band upward in that order, bit 0 first, spread
       evenly over the 363 slots
   * - egress: ``l1_data``, ``l1_addr``, ``l1_last``, ``l1_valid``,
       ``l1_ready``
     - east
     - M4, M6
     - 363
     - from the bottom of the band upward in that order, bit 0 first, one a
       slot
   * - clocks, resets, APB, scan
     - south
     - M5, M7
     - 120
     - 60 mirrored pairs about the vertical centre line, listed below
   * - ``VDD``, ``VSS``
     - top
     - M9
     - 
     - straps across the block, listed under Power

West and east pins share one set of 363 slots in a band about 70 um tall,
centred in the part of the edge below the banks. The slots alternate M4 and M6
and are 0.192 um apart. Every slot sits on its layer's track with the kit's
horizontal offsets.

The south pins are 0.384 um apart, alternating M5 and M7 from pair to pair, in
a group about 46 um wide. Going outward from the centre line:

* west of the centre: ``pclk``, ``presetn``, ``apb_wdata[24:0]`` (bit 24
  first), ``apb_write``, ``apb_enable``, ``apb_sel``, ``apb_addr[11:0]``
  (bit 11 first), ``scan_en``, ``scan_in[16:0]`` (bit 16 first),
* east of the centre: ``clk``, ``rst_n``, ``apb_wdata[31:25]`` (bit 25
  first), ``apb_rdata[31:0]`` (bit 0 first), ``apb_ready``, ``apb_slverr``,
  ``scan_out[16:0]`` (bit 0 first).

The pin map that comes with the hand-off gives every pin's layer and position
in the R0 orientation.

Mirrored copies
---------------

An MY copy maps x to W - x and keeps y. Its ingress pins appear on the east
edge and its egress pins on the west edge, each at the same height and layer
as in an R0 copy, because both edges use the same slots. Each south pin moves
to the position of its mirror partner, so in an MY copy ``clk`` sits where an
R0 copy has ``pclk``, ``rst_n`` where it has ``presetn``, and so on along the
pairs. The set of occupied positions and layers on every edge is the same in
both orientations.

Inside the block the vertical tracks of M5, M7 and M9 start half a pitch from
the origin (0.024, 0.032 and 0.040 um on pitches of 0.048, 0.064 and
0.080 um), which makes them symmetric about the centre line. To keep every pin
and track of both orientations on the chip's grid:

* place every copy, R0 or MY, with the lower-left corner of its outline on a
  multiple of 8.64 um in x and y,
* give the chip's M5, M7 and M9 tracks the same half-pitch offsets from the
  chip origin,
* keep the kit's offsets for the horizontal layers (M4 at 0.012 um, M6 at
  0.016 um), which MY does not move.

With the kit's default vertical offsets (M5 at 0.012 um), an MY copy would lie
half a pitch off the grid of an R0 copy. The pin-match script checks every pin
on track in both orientations, and runs/ records its result.

Power
-----

The supply pins are the block's M9 straps, 1.2 um wide on an 8.64 um pitch,
VDD on the odd half pitches (4.32, 12.96, ... um) and VSS on the even ones
(8.64, 17.28, ... um). Each set is its own mirror image, so the chip sees the
same power pins in both orientations.

The block was planned at about 100 mW at full rate. Each of the four banks
takes 9 mW and the register file 2 mW, and the logic and clock tree take the
rest. The statement of work allows 2% static IR drop per rail in all, and the
plan gave the block 1% (6.3 mV) from its M9 pins to its cells and the chip's
grid the other 1%.

Measured by the sign-off on release 4.0's routed block (record run R78):

* power 57.16 mW at 888 ps and 54.11 mW at 941 ps over the sustained
  workload at SS, of which 40.28 and 38.0 mW are the macros' fixed figures,
  5.44 and 5.20 mW the macros' own Liberty power (both estimates) and 11.44
  and 10.92 mW the logic and clock tree (Release 4.0 above);
* static IR drop 0.44% (2.78 mV) at 888 ps and 0.42% (2.63 mV) at 941 ps
  at the slow corner with the macros at their full-rate powers, with ideal
  supplies on every M9 pin shape.

The block stays within the 1% that the plan gives it, so the chip's grid
keeps its own 1% (6.3 mV) down to each copy's M9 straps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Requirement
   * - ``clk``
     - 941 ps (1.0625 GHz). The block's own insertion delay is at most
       350 ps and appears in its Liberty views, and the chip balances its tree
       to this pin with that latency in mind.
   * - ``pclk``
     - 4 ns (250 MHz), asynchronous to ``clk``.
   * - ``rst_n``
     - Active low and asynchronous. It may fall and rise at any time and
       resets the core domain.
   * - ``presetn``
     - Active low and asynchronous. It may fall and rise at any time and
       resets the APB side only.

The block's clock trees, from the routed block's SPEF (own clock-tree check,
run R69, release 3.0), give these insertion delays from the pin to the latest
sink, and the skew between the earliest and the latest sink, the banks' and
the register file's clock pins among them:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` skew
     - ``pclk`` insertion
     - ``pclk`` skew
   * - SS
     - 242.7 ps (largest)
     - 61.1 ps
     - 90.7 ps
     - 10.1 ps
   * - TT
     - 186.3 ps
     - 46.7 ps
     - 66.2 ps
     - 6.6 ps
   * - FF
     - 158.7 ps
     - 41.8 ps
     - 53.1 ps
     - 4.8 ps

The sign-off reads a mean ``clk`` arrival of 221.7 ps at SS, 167.6 ps at TT
and 138.8 ps at FF (``pclk`` 97.7, 70.8 and 56.4 ps; record run R71 at
888 ps). The banks' and register file's clock pins are taken from the tree
about 35 ps ahead of the registers
(SS). The Liberty views carry these latencies in their arcs, so the chip
balances its tree to the ``clk`` and ``pclk`` pins and times the ports with
the views.

Each reset is synchronized inside the block. A falling reset pin forces its
domain's handshake outputs low (``in_ready`` and ``l1_valid`` for ``rst_n``,
``apb_ready`` for ``presetn``) without a clock, within 941 ps of ``rst_n`` and
4 ns of ``presetn``. The release takes two edges of the domain's own clock, and
the flops are cleared on those edges even if the clock did not run while the
pin was low. ``in_ready`` rises in the third ``clk`` cycle after the release.
What each reset alone does is given in the interface specification, Resets.
The resets need no particular order, and either may be applied while the other
domain keeps running.

Port timing
-----------

The block's budgets count from the mean clock arrival at its own registers.
The Liberty views give the arcs that the chip should time with.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ingress (``in_*``)
     - ``clk``
     - 380 ps
     - 380 ps (``in_ready``)
   * - egress (``l1_*``)
     - ``clk``
     - 470 ps (``l1_ready``)
     - 470 ps
   * - APB (``apb_*``)
     - ``pclk``
     - 1.8 ns
     - 1.8 ns

Every input is timed with a BUFx2 as its driver and every output with a 5 fF
load. Every output comes from a flop, except that ``in_ready``, ``l1_valid``
and ``apb_ready`` also pass one gate with the reset.

The bounds unit and L1
----------------------

The bounds unit must keep the five rules of the interface specification,
Ingress. In short, a node's header comes before its children, a slot is
reused only after every external transfer of the old node and of its
descendants has been sent, each child index of a node is sent once, every
child reference lies within the metadata window, and every header's slot lies
below the slot limit in force. A header to a slot whose node still waits for
internal arrivals waits in the block, and ``in_ready`` falls behind it until
the slot closes. A repeated child index is not detected and completes the node
early. A header at or above the slot limit is dropped, so its node and the
node's ancestors never complete, and the next header to one of the
ancestors' slots stops the ingress until a core reset.

The block's progress depends on L1 alone. ``l1_ready`` must rise eventually
whatever the state of the ingress, so L1 must not wait for anything that the
bounds unit does. Beat 1 of a node always follows beat 0 with no other beat
between them, and nodes are written in the order in which they completed.

Software
--------

The node keeps 40 bits of child 0's reference and an 11-bit offset for every
other child (the interface specification, Node format). Software that builds
the tree must therefore place each node's children, whether child nodes or
primitive blocks, so that every child's reference lies between child 0's
reference and 2047 bytes above it. Child 0 has the lowest reference of the
node. Bits 63 to 40 of a reference are dropped. For a child node the
reference is the node's own address, so the eight 80-byte child nodes of a
parent (640 bytes) fit in the window when they are packed together. A node that
breaks the rule is still written, with offsets taken modulo 2048, and ERR_REF
counts it, so software should read ERR_REF after a refit and treat a nonzero
count as a broken tree.

A lowered SLOT_LIMIT takes effect only when the block is idle, and a raised
one at once. Software reads the limit in force in STATUS[24:17].

APB
---

The APB slave follows AMBA 3 APB with wait states. An access takes about six
``pclk`` cycles, because each one crosses into the core domain and back by a
four-phase handshake. A following access waits about three more cycles while
the handshake returns to zero. While the core is in reset, the APB side
answers every access alone with ``apb_slverr``. After either reset, a new
access waits about four ``pclk`` cycles before it is passed to the core.
Unmapped and unaligned addresses, writes to STATUS and out-of-range SLOT_LIMIT
values end with ``apb_slverr``. The register map is in the interface
specification, Registers.

Scan
----

``scan_en`` must be 0 in functional mode. In shift mode both clocks run at
10 ns with ``scan_en`` at 1. ``scan_in[i]`` and ``scan_out[i]`` are the ends of
chain i. Chains 0 to 15 shift on ``clk`` and chain 16 on ``pclk``. Every scan
flop has an inverting output, so each chain inverts its data once per flop.
The four reset synchronizer flops are not in any chain. In release 1.2,
chains 0 to 15 hold 806 flops each and chain 16 holds 91 (12,987 flops). In
release 1.3, ECO 1 put one new flop into each of chains 4 to 10, which hold
807 (12,994 flops). Releases 2.1 and 2.2 hold 810 or 811 and 92, with 60
spare flops; release 3.0 holds 808 or 809 and 92 (13,035 flops), with 39
spare flops (run R69).

The chains are stitched by the layout's scan stage after the clock tree is
built, so the order follows the tree: each core chain runs out from the scan
pins through its sector of the die and back, taking the flops leaf buffer by
leaf buffer within each clock gate's group. Of the 12,970 links between
flops, 12,126 join two flops on one leaf buffer and 365 cross from one gate's
group to another (run R30); 37 hold cells sit on the chains. Every chain's
first flop lies within 50 um of its ``scan_in`` pin and its last within 50 um
of its ``scan_out`` pin; from release 2.0 they are the flops nearest the
pins. ``build/bru/scan_chains.txt``, written by that stage, lists each
chain's flops in shift order for the tester (release 1.3's came from its ECO
stage); the order changes with every layout, so a tester program must be
regenerated from the file of the delivered layout. In release 1.3 each new
flop sits between two flops of a link near it, so no chain starts or ends
on one. ``scan_en`` is held at 0 in the
functional constraints and at 1 in shift mode, so it is timed in neither: the
chip must switch it only with the clocks stopped, or at least one shift
period (10 ns) before the next edge of either clock, and hold it there. In
shift mode every scan pin has 2 ns each way at 100 MHz.

Hand-off views
--------------

``make views`` writes them to ``build/bru/views`` from the final stage's
database, the one that the sign-off of release 1.2 reads, and ``make
eco-views`` to ``build/bru-eco1/views`` from the ECO 1 database, which
release 1.3 delivers, by the same rules. The views are built, not
committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - ``bru.gds``
     - the routed block merged with the kit's cells. The banks and the
       register file have no layout in the kit and stay empty cells of
       their names, to be replaced by the chip's memory layouts.
   * - ``bru.lef``
     - the abstract: outline, signal pins with their layers and shapes, every
       routing layer's shapes as obstructions, and the M9 straps as ``VDD``
       and ``VSS`` pins, all inside the outline. The project's abstract check
       holds it so.
   * - ``bru_SS.lib``, ``bru_TT.lib``, ``bru_FF.lib``
     - the functional timing view at each corner, written by the layout
       tool from the extracted routed block (``flow/timing_view.tcl``), each
       in a session that loads that corner alone. The constraints are the
       functional ones without driving cells, loads, derates and
       uncertainty, which the chip adds, and with ``scan_en`` held low, so
       the scan ports have no arcs. Inputs are characterized at a 20 ps
       transition. The layout tool's timer is set, for the views only, to
       time the inputs of one gate that carry one signal one by one, as the
       sign-off timer does (``tools/``). Each output has a late and an early
       clock-to-output table. The project's own check compares each port's
       setup, hold, and late and early clock to output with flat timing of
       the block (within 10 ps).
   * - ``bru.v``, ``bru_pg.v``
     - the final netlist with scan, without and with supply connections
   * - ``bru.spef``
     - parasitics of the routed block, from the flow's extraction. The kit
       has one set of extraction rules, so one file serves every corner.
       The hand-off views come from it. It reads the block more cautiously
       than the sign-off's own extraction: worst setup +21.4 against
       +28.7 ps at SS, hold +3.5 against +5.1 ps at FF (run R33).
   * - ``bru_func.sdc``, ``bru_shift.sdc``
     - the block's constraints for functional and shift mode
   * - ``bru_pins.csv``
     - every signal pin with its direction, edge, layer and centre in the R0
       orientation, and its x in the MY orientation

The hand-off Liberty views were compared with flat timing of the routed
block at each corner, port by port, by the project's own check (runs R33
and R34; 1,424 arcs a corner, 4,272 in all, the early clock to output of
each output included). Every arc is within 0.5 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup
     - Worst hold
     - Worst clock to output
     - Worst early clock to output
   * - SS
     - +0.2 ps (``in_data[137]``)
     - -0.2 ps (``in_child[0]``)
     - +0.3 ps (``l1_addr[1]``)
     - -0.5 ps (``l1_addr[31]``)
   * - TT
     - +0.2 ps (``in_child[0]``)
     - +0.1 ps (``in_data[77]``)
     - +0.5 ps (``in_ready``)
     - -0.4 ps (``l1_addr[36]``)
   * - FF
     - -0.1 ps (``in_data[182]``)
     - +0.1 ps (``in_data[34]``)
     - +0.4 ps (``in_ready``)
     - -0.2 ps (``l1_addr[36]``)

A positive gap means the view is more pessimistic than flat timing. Release
1.1's views were up to 10.9 ps pessimistic on ``in_child[1]`` and
``in_child[2]`` at SS: the layout tool's timer had counted two inputs of one
gate on a port's path, driven by one net, as switching together. Not
compared: the scan ports, which have no arcs in the functional view.

The views, like the block's sign-off, time such tied inputs one at a time.
Synthesis ties inputs so in 9,033 cells of the block, most of them AO32,
OA332 and OA331 cells (run R33). On the block's worst paths it matters
little: the layout tool's timer reads the routed block at +20.9 ps setup
(SS) counting joint switching and +21.3 ps without, and +3.4 ps hold (FF)
either way. On the port paths of ``in_child[1]`` and ``in_child[2]`` it is
10.6 ps.

Figures that rest on the banks' and register file's typical-only models are
estimates, and the views' timing through the macros rests on those models
without the block's 10% derate; each view's library comment says so.

Known limits
------------

* The banks and the register file have only a typical timing view. The
  block's constraints derate it by 10%, the hand-off views carry it without
  the derate, and the views' arcs through the macros, the power and the IR
  drop are estimates.
* The macros are black boxes in LVS (taken as their LEF pins) and empty
  cells in the GDS, to be replaced by the chip's memory layouts.
* The sign-off ran the DRC deck on 72 of the die's 360 windows (its own
  draw); the rest were not checked on this layout.
* Tied inputs: 9,033 cells have two inputs on one net (run R33). The
  sign-off and the hand-off views time them with the kit's one-input
  tables; the layout tool's timer counts them as switching together, which
  costs up to 10.6 ps on a path through one of them (``in_child[1]`` and
  ``in_child[2]``) and 0.4 ps of the block's worst setup slack.
* The scan order follows the layout: ``scan_chains.txt`` of the delivered
  layout is the tester's order, and changes with any new layout.
