Gozo-BRU specification
======================

The BRU refits one wide bounding-volume hierarchy for a GPU ray-tracing core.
The core's bounds unit streams node headers and child boxes into it. The BRU
counts the arrivals of each node slot, and when a node has all its children it
reads them back, takes their union, requantizes every child against that union
and writes the 80-byte compressed node to L1. The union also returns to the
parent's slot as one more child box, so a whole tree is refitted bottom-up
without software.

The block is hardened once in ASAP7 as the macro ``bru``. From release 2.0 one
layout serves two speed grades, 888 ps (1.125 GHz) and 941 ps (1.0625 GHz), on
the outline and pins of release 1.3 (see Speed grades). The chip places it 96
times, half of the copies mirrored (MY) in paired streaming multiprocessors, so
every square micron, pin and milliwatt is paid 96 times. The ports, transfer
formats, node format, registers and ordering rules are defined in the interface
specification (Gozo-BRU interface). This document is the plan behind them.

Units
-----

Data flows from west to east. External transfers enter the ingress buffer,
the arrival stage counts them per slot and writes boxes into four banks, a
completed node is read into the child store, and a fixed pipeline (S0 to S7
with four lanes, S0 to S9 with two) computes the union, the exponents and the
quantized children and hands two beats to the egress queue.

.. list-table::
   :header-rows: 1
   :widths: 18 20 50 12

   * - Unit
     - Module
     - Job
     - Flops
   * - ingress
     - ``bru_ingress``
     - two-entry external buffer behind the registered ``in_ready``, four-entry
       internal queue for the unions of finished nodes, internal head first
     - 1,605
   * - arrival stage
     - ``bru_arrival``
     - 128 slots in flops (open bit, eight-children bit, 4-bit count), checks
       and error pulses, registered box and header writes, completion and the
       two read cycles
     - 1,065
   * - header store
     - ``bru_header_store``
     - wrapper of the 128x64 register file, one header per slot
     - 0
   * - box store
     - ``bru_box_store``
     - plane sanitizing, wrapper of the four 256x256 banks, the child store of
       three entries and its read ports
     - 5,572
   * - pipeline control
     - ``bru``
     - entry allocation and release, lane counter, stage valid bits and tags,
       S0 spacing, entry headers
     - 192
   * - union reducer
     - ``bru_union``
     - FP32 min and max over the present children, one partial union per bank
       (S0), pairs (S1), node union (S2)
     - 1,344
   * - exponent unit
     - ``bru_exponent``
     - exact extent per axis (S3) and exponent codes (S4)
     - 135
   * - requantizer lanes
     - ``bru_requant_lane`` x LANES
     - per lane, one child a pass: exact difference from the origin (Q1),
       scale, floor or ceil and clamp (Q2), six planes each
     - 438 a lane (four lanes), 534 (two)
   * - node writer
     - ``bru_node_writer``
     - child metadata, beat assembly, four-beat egress queue whose head drives
       the ``l1_*`` ports, the freeze flag
     - 1,743
   * - APB side
     - ``bru_apb``
     - APB slave on ``pclk``, request hold, four-phase handshake, answers alone
       while the core is in reset
     - 87
   * - registers
     - ``bru_regs``
     - registers in the core domain, slot limit in force, event counters
     - 149
   * - wrappers
     - ``bru_sram_256x256``, ``bru_regfile_128x64``, ``bru_clock_gate``,
       ``bru_reset_sync``, ``bru_sync``
     - one place for each kit cell or macro
     - 4 (reset synchronizers)

The flop counts are planned figures taken from the register widths. They sum
to about 13,650 flops with four lanes and 12,970 with two, of which 87 are on
``pclk``. The largest item is the
child store (3 entries x 8 children x 232 bits). The internal queue holds the
upper 24 reference bits of each entry as constant zero, so synthesis can drop
96 of its flops. At 0.3645 um2 for an SDFHx1, the flops alone take about
5,000 um2. The first synthesis gives the real cell, flop and area figures, and
runs/ records them.

The lane count is the RTL parameter ``LANES`` (2 or 4), one ``bru_requant_lane``
instance a lane. Each lane serves 4 / LANES neighbouring banks and quantizes
their children one a cycle, the low children (0 to 3) first, so a node takes
8 / LANES lane cycles (the passes of the node). With four lanes lane j reads
child j in pass 0 and child j+4 in pass 1, both from bank j. With two lanes
lane 0 reads children 0, 1, 4 and 5 (banks 0 and 1) and lane 1 children 2, 3,
6 and 7 (banks 2 and 3), so a lane's child boxes come only from the two slices
beside it. Beat 0 leaves after the last pass in either case, so it does not
matter in which pass children 0 and 1 are done. Three lanes are not
supported: eight children do not divide by three, so lane 2 would idle in its
third pass, a node would take three lane cycles where the statement of work
counts 8/3, three lanes do not divide four banks, and the child store would
need a fourth entry (see Child store).
The value is set by trial synthesis to come nearest 50,000 placed cells, and
the figures below are given for both values. Two lanes place 52,381 cells
after repair (run R17). Routed with the scan chains stitched before the
clock tree they held 58,915 cells, of which 5,717 were hold buffers, mostly
on the scan paths (run R20); with the chains ordered on the tree they hold
54,188, of which 384 are hold cells (run R31). So the planned size is about
52,000 placed cells before the clock tree and 55,000 routed, plus the five
macros. Four lanes placed 65,914 and routed 72,021. Closed at 888 ps, release
2.0 holds 54,661 placed cells, 369 of them hold cells (run R45), within the
57,000 that the faster grade was given.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Derived from ``LANES``
     - LANES = 4
     - LANES = 2
   * - Passes a node (P = 8 / LANES)
     - 2
     - 4
   * - Spacing of nodes into S0 (D = max(3, P))
     - 3
     - 4
   * - Pipeline stages (S0 to S5+P)
     - 8 (S0 to S7)
     - 10 (S0 to S9)
   * - Last stage that reads the child store (S5 or S3+P, the later)
     - S5
     - S7
   * - Child store entries
     - 3
     - 3
   * - Beat 0 and beat 1 pushed at the end of
     - S6, S7
     - S8, S9
   * - Latency, without and with a one-cycle wait for S0
     - 13 cycles
     - 15 and 16 cycles

Pipeline
--------

A completion is taken in the arrival stage like any other arrival. In the
table, cycle A is the cycle in which the arrival stage takes the completing
arrival. With no contention, A is one cycle after the port accepts the
transfer, because the transfer waits one cycle in the ingress buffer.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - A
     - Slot read, checks, count + 1 and completion detect. The box write and
       the read slot are registered.
   * - A+1
     - The box write reaches its bank. The node is admitted into the child
       store if the entry next in turn is free. Otherwise the admission
       waits, and the rows below move by the cycles it waits. No arrival is
       taken.
   * - A+2
     - Read 0: all four banks at {slot, 0} (children 0 to 3) and the header
       store at the slot. No arrival is taken.
   * - A+3
     - Read 1: banks at {slot, 1} (children 4 to 7). Read 0 data and the
       header are captured into the entry. Arrivals resume.
   * - A+4
     - Read 1 data are captured into the entry's high half, and the node is
       presented to S0. It waits in the entry while the S0 spacing below
       holds it, and the rows below move by the cycles it waits.
   * - S0 (A+5)
     - Partial union per bank, child j with child j+4 (6 and 7 only for an
       eight-child node).
   * - S1
     - Partial unions merged in pairs (banks 0 and 1, banks 2 and 3).
   * - S2
     - Node union registered.
   * - S3
     - Internal arrival pushed into the internal queue (not for a root), once,
       in the cycle in which the node leaves S3, and taken by the arrival
       stage from the next cycle on. Exact extents registered. Each lane
       registers the origin.
   * - S4 to S3+P
     - Lane Q1 in pass m = stage - 4: each lane takes the difference of its
       pass's child (see the lane count above) from the origin. In S4 the
       exponent unit and each lane register the codes.
   * - S5 to S4+P
     - Lane Q2 of pass m = stage - 5 into the lane's result register m. In S5
       the node writer captures address, origin, codes, child count and
       metadata.
   * - end of S5 or S3+P
     - The child store entry is released at the end of the later of the two,
       the last cycle that reads it.
   * - S4+P
     - Beat 0 formed from result register 0 of lanes 0 and 1 (children 0 and
       1) and pushed.
   * - S5+P
     - Beat 1 formed from the other results and pushed.

With four lanes the lanes run Q1 in S4 and S5 and Q2 in S5 and S6, the entry
is released at the end of S5 and the beats leave in S6 and S7. With two lanes
Q1 runs in S4 to S7, Q2 in S5 to S8, the entry is released at the end of S7
and the beats leave in S8 and S9. Beat 0 waits for the last pass although it
needs only the first, so that beat 1 follows it directly.

Stages S0 to S5+P advance together. A node in Sk moves to Sk+1 in every cycle
in which the freeze flag is low. A new node enters S0 only when its entry
holds both halves, the freeze flag is low and at least D unfrozen cycles have
passed since the previous node entered S0. The spacing exists because a lane
holds one node's origin from S3 to S3+P, its codes from S4 to S4+P and its
results from S5 to S5+P, and the node writer reads the union register in S5.
With D cycles between nodes, the next node overwrites each of these in the
cycle after the last use, or later.

The node is presented to S0 in the cycle in which its high half is captured
(A+4), so S0 falls in A+5. Deciding this one cycle later, from a registered
ready bit, costs one cycle of latency and, worse, one admission cycle in every
run of four completions three cycles apart (see Child store).

Latency and throughput
----------------------

Latency is counted from the port. The transfer that completes a node is
accepted in cycle T, taken by the arrival stage in A = T+1, and the node is in
S0 in A+5 and in S4+P in A+9+P. Beat 0 is pushed at the end of S4+P straight
into the empty head register, so ``l1_valid`` rises in A+10+P = T+11+P: 13
cycles with four lanes and 15 with two.

With two lanes a node can wait one cycle for S0. Nodes enter S0 four cycles
apart, and the closest completion comes three cycles after the one before it
(its completing arrival is taken in the previous node's read 1 cycle), so it
reaches S0 one cycle after A+5 and gives 16. It waits no longer unless the
node before it waited too. If that node entered S0 at A+5 or earlier, the
next one is due at A+9 at most, one cycle late. The limit in the statement of
work, Targets, is 16 cycles without contention, which the interface
specification, Completion and stalls, states as: the arrival stage takes the
completing transfer in the cycle after the port accepts it, L1 does not stall
and no other node waits for admission or for S0.

Throughput follows from four facts, each shown below for traffic without L1
back-pressure:

* The arrival stage takes one transfer in every cycle except A+1 and A+2 of
  each completion and the cycles in which an admission waits for an entry.
* An entry is held only until its node has passed the lanes, so an admission
  waits only while the child store holds nodes that wait for the lanes. With
  four lanes an entry is always free or released in the cycle that needs it.
* Nodes enter S0 at least D cycles apart, so the lanes take one node every
  8 / LANES cycles at most, the rate in the statement of work.
* The egress queue never fills, because a node every D cycles gives two beats
  in D cycles.

The lane wait of a completion is the number of cycles from A+1 to its
admission, without L1 back-pressure. It is zero with four lanes. With two
lanes a run of completions closer than four cycles fills the child store with
nodes waiting for S0, and an admission then waits for the release of the
entry next in turn, which comes at the lanes' rate of one node every four
cycles. Such a wait is the statement of work's "requantizing takes 8/lanes
cycles per node": without it the run would have no lost cycle but its reads.
A node that waits for S0 in its entry costs the arrival stage nothing.

An external arrival and an internal arrival then cost one cycle each, and a
completion two more plus its lane wait. The interface specification,
Completion and stalls, defines the figure from these counts, and a design that
keeps the four facts gives exactly 100. The internal queue drains at one entry
a cycle and fills at most once every three cycles, so internal arrivals cost
only their own cycles.

Child store
-----------

The child store holds the children of up to three nodes between the bank reads
and the lanes. Each entry has a low half (children 0 to 3) and a high half
(children 4 to 7), 232 bits a child (six planes and reference bits 39 to 0).
Each half sits behind its own clock gate. The entry is written only by the bank
captures and read by the union in S0, by the lanes in S4 to S3+P and by the
node writer in S5.

Entries are allocated round-robin at admission (A+1) and released at the end of
the later of S5 and S3+P, the last cycle that reads them. An admission in the
cycle of a release may take the released entry.

With four lanes completions come at least three cycles apart, which is the S0
spacing, so no node waits for S0. The admissions of a run of back-to-back
completions fall in A+1, A+4, A+7 and A+10, and the first node's entry is in
use from A+1 to A+10. The fourth admission takes that entry in the cycle of
its release, so three entries are exactly enough, and two would stall the
third completion of such a run for three cycles.

With two lanes nodes enter S0 four cycles apart while completions can come
three apart, so a long run of close completions is held to the lanes' rate
whatever the depth, and the depth only sets how many completions pass before
the first wait. With three entries and completions as close as the arrival
stage allows, the table shows a run of six (A is the cycle of the completing
arrival, and an admission waits for the release of the entry next in turn):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Node
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - A
     - 0
     - 3
     - 6
     - 9
     - 14
     - 18
   * - Admission (entry)
     - 1 (0)
     - 4 (1)
     - 7 (2)
     - 12 (0)
     - 16 (1)
     - 20 (2)
   * - Lane wait
     - 0
     - 0
     - 0
     - 2
     - 1
     - 1
   * - S0
     - 5
     - 9
     - 13
     - 17
     - 21
     - 25
   * - Release (end of S7)
     - 12
     - 16
     - 20
     - 24
     - 28
     - 32

Three entries let the first three completions of a run pass without a wait,
and each entry is taken again in the cycle of its release. A fourth entry
would let one more pass and costs 1,856 flops, so three is kept for both lane
counts. Release is the earliest possible, because the last child is read by
the lanes in S3+P and the metadata by the node writer in S5. Three lanes
would need ceil((4 + 6) / 3) = 4 entries to keep back-to-back completions
from waiting.

Under L1 back-pressure the pipeline freezes, releases stop and admission waits.
A completion that waits for room stops the arrival stage (see Stalls), and the
reads, once started, always land, because the captures into the child store are
never frozen and the bank data are valid for one cycle only.

Stalls and back-pressure
------------------------

Every stall in the block comes from one of these rules:

1. The egress queue holds four beats (two nodes). The freeze flag is a register
   set when the queue will hold four beats after the current cycle. While it is
   set, S0 to S5+P hold their contents together, and no beat, internal
   arrival, error count or release happens, so the queue never overflows and
   every event of a stage happens once a node. The flag is registered to keep
   ``l1_ready`` away from the clock gates of the pipeline flops.
2. A node enters S0 only D advancing cycles after the previous one (only
   binding with two lanes). It waits in its entry meanwhile.
3. The child store releases an entry only when its release stage advances. An
   admission waits while the entry next in turn is busy.
4. The arrival stage takes nothing from the cycle after a completing arrival
   through the cycle of its read 0, so no box write meets a bank read.
5. The ingress buffer holds two external transfers. ``in_ready`` falls for one
   cycle for each cycle in which the arrival stage takes no external transfer.
6. A header whose slot is still open waits at the head of the ingress buffer
   until the slot closes. Internal arrivals are taken around it.
7. ``CTRL.enable`` = 0 holds ``in_ready`` low. Everything already inside
   finishes.

The chain of waits runs in one direction only. The arrival stage waits for
admission, admission waits for a release, a release waits for the pipeline to
advance and the S0 spacing, and the pipeline waits for L1. Nothing in that
chain waits for the arrival stage or the ingress, because the pipeline pushes
its internal arrivals into the internal queue without looking at any other
state, and the S0 spacing only counts advancing cycles. So as long as L1
eventually takes beats, every stall ends, and since no stage drops or
overwrites data while it waits, no transfer and no node is lost.

The header wait of rule 6 is the one wait that depends on traffic. Rule 2 of
the interface specification, Ingress, requires every external transfer of the
node that used the slot before, and of all its descendants, to be sent before
the header. These transfers entered the ingress buffer ahead of the header and
have been taken. What the old node still needs are internal arrivals from its
descendants. Each descendant's header opened its slot, since rule 5 of the same
list keeps it below the slot limit, and each descendant has all its external
transfers in, so the descendants complete from the leaves up, and each union
passes through the internal queue and is taken ahead of the waiting header.
So the old node completes and the wait ends. The rule has to cover
descendants, because a descendant's external box that is still behind the
header would never be taken, its node would never finish, and the old node
in the slot would wait for it forever.

A waiting header also blocks the external transfers behind it. This is allowed
by the interface and costs throughput, so the workload run does not reuse a slot
before it closes.

Internal arrivals
-----------------

A node that is not a root sends its union to its parent slot as a child box, as
the interface specification, Internal arrival, defines. The box is formed in
S3 from the union register and the entry's header, and is pushed into the
internal queue in the ingress without waiting. The queue has four entries of
266 bits (slot, child index, data). The arrival stage presents the queue's head
ahead of the external buffer and always takes it unless it is stopped for a
completion, so an internal arrival never waits behind a header.

The queue cannot overflow. Let Q be the number of entries in the queue and P
the number of busy child store entries whose node has not yet passed S3, and
E the number of entries (three). Then:

* a push in S3 moves one node from P to Q (a root only leaves P),
* taking an internal arrival lowers Q by one,
* a release happens after S3, so it does not change P,
* only an admission raises Q + P, by one.

Each admission follows a completing arrival in cycle A, and the arrival stage
takes nothing between A and the admission. If that arrival was internal, it
lowered Q by one, so Q + P is no higher after the admission than before A. If
it was external, the queue was empty in A (an internal entry would have been
presented instead), so Q + P was at most E in A, and at most E + 1 after the
admission. Q + P starts at 0 after reset and never exceeds E + 1 = 4, so Q
never exceeds 4. The bound does not depend on the lane count, only on E, and
a deeper child store would need a deeper queue. An assertion in the ingress
checks that no push meets a full queue without a pop in the same cycle.

Before this queue existed, a finished node's union waited for the arrival stage
while the arrival stage waited for child store room held by that same node.
Both waits are now gone, because the union never waits and the entry is
released regardless of where the internal arrival is.

In legal traffic an internal arrival finds its parent slot open. Otherwise it
is checked like an external box and counted as an error (ERR_CLOSED or
ERR_CHILD), which the errors run covers.

Slot limit
----------

The slot limit in force is a register in the core domain. A write of
SLOT_LIMIT raises the limit in force at once, and a lower value takes effect
only while the core is idle (STATUS.busy = 0). The limit is checked only on a
header that opens a slot. This keeps both failures of a changing limit out. A
node that is already open is never cut off, because its children are boxes and
the limit does not apply to them. A tree that is being refitted never loses a
node whose header has not yet arrived, because the limit cannot fall while any
slot is open. If it could, a child header above the new limit would be dropped,
its parent would never complete and the ingress would later stop behind a
header to the parent's slot.

Requantizer arithmetic
----------------------

The planes reach the banks finite and normal, after the table in the interface
specification, Node computation, so every later stage sees only normal numbers
and +0.

The exact difference (``bru_exact_diff``) of two planes a and b is kept as::

   |a - b| = mag x 2^(exp - 152) + r,   0 <= r < 2^(exp - 152)

where exp is the biased exponent of the operand with the larger magnitude, mag
is a 27-bit integer and sticky says whether r is nonzero. The larger operand's
24-bit significand has its last bit at weight 2^(exp - 150), and mag carries
two more bits below it. The smaller operand is aligned with those two guard
bits, so an alignment shift of up to two is exact. With a longer shift, the
bits of the smaller operand that fall below the guard bits are folded into
sticky, as a borrow when the magnitudes are subtracted. The sign and a zero
flag come with the result. Because a sticky only happens with the leading one
of mag at bit 24 or above, the floor and ceil below are exact whenever the
quotient is under 256.

The exponent unit takes the exact extent X = max - min of each axis in S3. In
S4 it finds the leading one of mag at bit k, so X lies in [2^m, 2^(m+1)) with
m = exp - 152 + k. Then e = m - 7 unless the eight bits from the leading one
down are all ones and anything below them (a bit of mag or the sticky) is set,
in which case X exceeds 255 x 2^(m-7) and e = m - 6. The code e + 133 comes
out as exp - lz plus that carry, where lz = 26 - k. A code below 1, a zero
extent or a negative extent gives code 0.

Each lane plane (``bru_plane_quant``) gets the difference D of a child plane
from the origin in the same form, and the axis code. With u = code + 27 - exp,
D / 2^(code - 133) = mag x 2^(8 - u), so the integer part is {mag, 8'b0}
shifted right by u. The quotient is 256 or more exactly when the leading one of
mag is at bit u or above, or when u is negative, and it then clamps to 255. The
floor is the low byte of the shifted value. The ceil adds one when a set bit of
mag was shifted out or the sticky is set, and clamps a carry out of 255 to
255. A negative or zero difference gives 0.

Example. The interface specification, Node computation, gives the node whose
children span min x = -2^-20 to max x = 255. Here is the same node in the
hardware's terms.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Values
   * - extent, a = 255 (0x437F0000), b = -2^-20 (0xB5800000)
     - exp = 134. The signs differ, so the magnitudes add. The alignment shift
       is 27, so b falls entirely into sticky. mag = 0xFF0000 << 2 =
       255 x 2^18, sticky = 1.
   * - code
     - The leading one is at k = 25, so lz = 1. The eight bits from the
       leading one down are all ones and sticky is set, so the carry is 1.
       code = 134 - 1 + 1 = 134 (e = 1).
   * - qhi x of a child at 255
     - D is the extent itself. u = 134 + 27 - 134 = 27, and
       255 x 2^26 >> 27 = 127. Set bits of mag were shifted out, so the ceil
       gives 128.
   * - qlo x of a child at 100.0
     - a = 0x42C80000, exp = 133, shift 26, mag = 100 x 2^19, sticky = 1.
       u = 28, and 100 x 2^27 >> 28 = 50. The floor gives 50.
   * - qlo x of the child at -2^-20
     - D = 0, so qlo = 0.

An FP32 subtraction would have rounded the extent to 255.0, giving e = 0 and a
qhi of 256 that clamps to 255, so the child at 255 would stick out of its
quantized box. The exact extent avoids that.

Clocks and resets
-----------------

There are two clocks. ``clk`` (888 ps, or 941 ps at the slower grade) runs everything except the APB side,
which runs on ``pclk`` (4 ns), asynchronous to ``clk``. Each has its own reset,
``rst_n`` and ``presetn``, both active low and asynchronous at the pins.

Each reset goes through a synchronizer of two DFFASRHQNx1 flops in its own
domain (``u_rst_core`` on ``clk``, ``u_rst_apb`` on ``pclk``). The pin sets the
first stage and clears the second, so the synchronized reset rises at once,
without a clock. When the pin rises, the first stage takes a 0 on the next edge
and the second stage follows one edge later, so the reset falls after the
second edge. Every other flop takes the synchronized reset synchronously,
because the scan flops of the kit have no asynchronous reset. Since the
synchronized reset is still high at both of those edges, every flop is cleared
even when the clock was stopped while the pin was low.

The synchronized reset also gates the handshake outputs directly, ``in_ready``
and ``l1_valid`` with the core reset and ``apb_ready`` with the APB reset.
These three outputs therefore fall as soon as the pin falls, and no port shows
a transfer while the logic behind it is in reset, even before the clock
runs. The outcome of each reset alone is given in the interface specification,
Resets.

The APB side learns of a core reset through a two-flop synchronizer of the core
reset into ``pclk``. While it sees the core in reset it answers every access
itself with ``apb_slverr`` and drops its request. After either reset it holds
off new requests for four ``pclk`` cycles, so that an acknowledge of a request
cut off by the reset is seen and waited out before a new request is raised.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Signal
     - Direction
     - Scheme
   * - ``rst_n``
     - pin to ``clk``
     - reset synchronizer, asynchronous assertion, synchronous release
   * - ``presetn``
     - pin to ``pclk``
     - reset synchronizer, asynchronous assertion, synchronous release
   * - request (``req``)
     - ``pclk`` to ``clk``
     - two-flop synchronizer in the register block
   * - acknowledge (``ack``)
     - ``clk`` to ``pclk``
     - two-flop synchronizer in the APB block
   * - core reset state
     - ``clk`` to ``pclk``
     - two-flop synchronizer in the APB block
   * - address, write flag, write data
     - ``pclk`` to ``clk``
     - held from the request until the acknowledge has fallen, used only while
       the synchronized request is high
   * - read data, error flag
     - ``clk`` to ``pclk``
     - held from the acknowledge until the next access, taken only while the
       synchronized acknowledge is high

The APB crossing is a four-phase handshake. The APB side registers the address
and data and raises ``req`` on the same edge. The core side performs the
access once when its synchronized ``req`` rises, registers the answer and
raises ``ack`` on the same edge, and drops ``ack`` when its synchronized
``req`` falls. The APB side takes the answer when its synchronized ``ack``
rises, ends the access with ``apb_ready`` and drops ``req``, and raises no new
request until its synchronized ``ack`` is low again.

Every path between the two clocks, and every path from a reset pin, is bounded
with a maximum delay of one core period (888 or 941 ps, and 4 ns for ``presetn``) that
ignores clock latency, and has no hold check. Held data launched with its
qualifier must arrive before the qualifier can pass two synchronizer stages,
which takes at least one full period of the receiving clock after it arrives.
The shortest receiving period is the core period, so data bounded to it is
always settled when it is used.

An access takes about six ``pclk`` cycles. After the setup cycle, ``req``
crosses in two or three ``clk`` cycles, the core answers in one, ``ack``
crosses in two ``pclk`` cycles and ``apb_ready`` follows one cycle later. A
following access waits in its access phase until the return to zero has
passed, about three more ``pclk`` cycles.

Timing budgets
--------------

All budgets are at SS (0.63 V, 100 C) with 5% OCV, 28 ps setup and 8 ps hold
uncertainty. Port delays count from the mean clock arrival of the registers,
so the clock tree's insertion delay is not part of a port budget. In exchange,
every register on a port path must sit within 30 ps of the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Path
     - Outside
     - Inside
   * - ingress inputs to the ingress buffer
     - 380 ps
     - 888 - 380 = 508 ps (561 ps at 941 ps), less 28 ps uncertainty and
       about 30 ps setup, leaves about 450 ps for buffering and wire from the
       west pins
   * - ``in_ready``
     - 380 ps
     - 508 ps (561 ps) for clock to output, the reset gate and the wire to
       the west edge
   * - ``l1_valid``, ``l1_last``, ``l1_addr``, ``l1_data``
     - 470 ps
     - 888 - 470 = 418 ps (471 ps), less 28 ps, for clock to output of the
       head register and the wire to the east edge
   * - ``l1_ready``
     - 470 ps
     - 418 ps (471 ps), less 28 ps and setup, to the head's clock gate, the
       queue's control flops, the freeze flop and the register block's L1
       back-pressure flag (``l1_stall_seen``, in the RTL from release 3.0)
   * - APB inputs and outputs
     - 1.8 ns
     - 4.0 - 1.8 = 2.2 ns on ``pclk``
   * - bank write (arrival stage to bank pins)
     -
     - the period less the bank's 50 ps setup, its 35 ps clock advance and
       28 ps, about 775 ps (828 ps) for clock to output and wire to the
       farthest bank
   * - bank read (bank pins to child store)
     -
     - the period plus the 35 ps advance, less 218 ps clock to ``rd_out``
       (240 ps with the 10% margin on typical-only views), 28 ps and setup
   * - crossings and reset pins
     -
     - one core period, maximum delay (4 ns from ``presetn``)

The outside budgets are the neighbours' and do not scale with our clock, so
the faster grade takes its 53 ps from the inside figures alone.

The head register of the egress queue drives the ``l1_*`` outputs directly,
and ``l1_ready`` reaches only the head's clock gate, the queue's control flops,
the freeze flop and the L1 back-pressure flag, so the east edge needs no deep
logic within its budget. The
ingress buffer entries sit next to the west pins for the same reason.

The counter loop is the arrival stage's one-cycle update, which lets
back-to-back arrivals to one slot go without a stall. Its cycle is planned as:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - 888 ps grade
     - 941 ps grade
   * - period
     - 888
     - 941
   * - setup uncertainty
     - -28
     - -28
   * - clock to QN (SDFHx1) and setup
     - -110
     - -110
   * - OCV, 5% of the remainder
     - -38
     - -40
   * - internal or external head select and decode of the slot number
     - -150
     - -150
   * - 128-way select of open, eight and last, take decision
     - -250
     - -250
   * - take to the ingress load enables and clock gates, and to the slot
       write enables
     - -150
     - -150
   * - left for wire
     - 162
     - 213

Two choices in the arrival stage keep it to this. Each slot updates from its
own flops and the decoded slot number, so the 128-way select feeds only the
take, the error pulses and the completion, never the write-back. The
completion test compares the count with 5 or 7 before the select, which keeps
the adder off that path. The first synthesis reports the slack of this loop.

Speed grades
------------

The chip's top part runs its ray-tracing cores at 1.125 GHz, and the other
parts at 1.0625 GHz. We build one layout, closed at 888 ps, and sign it off
at both periods (``signoff/bru_1125.toml`` and ``signoff/bru.toml``), so the
chip can bin parts without a second macro. Only the core clock's period
changes between the grades. Uncertainty, OCV, the port budgets, the APB
clock, scan shift and the limits on the clock tree, SLVT share, IR drop and
the Liberty views are the same, except that the macro powers for IR drop
scale with the clock (9.54 and 2.12 mW at 888 ps).

The pipeline, the stage boundaries and the floorplan are release 1.3's.
Latency (16 cycles from the completing arrival to the first egress beat) and
throughput are counted in cycles, so the testbench's figures hold at both
grades. The constraints take the period from ``CLK_PERIOD_PS``, which the
flow sets to 888 and each sign-off configuration sets for its modes. The
closure at 888 ps came from the layout flow (runs R39 to R45): setup repair
may size the scan flops, the layout's own view no longer times the static
``scan_en`` to the scan outputs, the ingress port gates are hung higher on
the tree (Clock tree), and each scan chain ends at the flops nearest its
pins (Scan).

Floorplan
---------

The outline comes from 56% starting utilization, counted as the synthesized
cell area plus the macro area over the core. The core is the die. Both sides
are multiples of 8.64 um, the smallest length that is a whole number of sites
(0.054 um), rows (0.27 um) and every routing pitch (0.036 to 0.08 um), so every
grid stays whole in an MY copy.

The macro area is 4 x 33.25 x 84.0 = 11,172 um2 for the banks and 8.36 x 33.6
= 281 um2 for the register file, 11,453 um2 in all. The banks stand in one row
and each needs a channel of at least 14 um, so the width is at least 4 x
(33.25 + 14) = 189.0 um. Of the outlines whose sides are near the square root
of the needed core, the script takes the one whose starting utilization is
nearest 56%, and the squarer one on a tie. The trial synthesis of both lane
counts (run R17) gives:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Synthesized cell area
     - Core needed at 56%
     - Outline
     - Channel
     - Starting utilization
   * - 2 (chosen)
     - 7,582 um2
     - 33,992 um2
     - 198.72 x 172.80 um
     - 16.43 um
     - 55.9%
   * - 4
     - 9,082 um2
     - 36,671 um2
     - 207.36 x 181.44 um
     - 18.59 um
     - 55.0%

With two lanes the outline is 23 x 20 steps of 8.64 um (1.15 to 1),
and 8.7% smaller than the four-lane one. The figures below are for it.

Banks. The four banks stand along the north edge, flush with it, each R0 with
its 523 signal pins on its west edge on M4. Each bank has a channel on its west
side, and bank j with its channel forms slice j, a quarter of the width
(49.68 um). The channel is (198.72 - 4 x 33.25) / 4 = 16.43 um, and bank 3
ends flush with the east edge, so no strip narrower than a channel is left
beside a bank. The banks' height of 84.0 um and the outline are multiples of
the M4 pitch, so the banks' pins fall on M4 tracks. The stock tap insertion
skips rows of less than 14 um beside a macro, so the floorplan script adds
taps to every channel row that has none, at the 25 um tap distance.

Slices and lanes. The channel holds the bank's address and write-data buffers
and the start of its read bus. The data flow sets the rest. Each lane reads
the children of two neighbouring banks, so lane 0 belongs below banks 0 and 1
and lane 1 below banks 2 and 3. The child store entries of a bank (children j
and j+4 of each of the three entries, 1,392 flops) are read by the union and
by one lane, so they lie between the bank's channel and that lane, and the
1,024 bits of a read stay in the lane's half of the block. Only the partial
unions (192 bits a slice), the origin and codes (120 bits, registered again in
each lane) and the quantized bytes (192 bits a lane) cross between the two
halves. The placer finds this arrangement from the netlist alone, with no
region or fence. The placement picture in runs/, coloured by unit, shows lane
1 wholly in the east half and 89% of lane 0 in the west half, with the rest
of lane 0 east of the centre, beside lane 1 and the node writer (run R31;
85% in run R18, when the chains were still stitched during placement).

South band. The band below the banks is 88.80 um tall at a height of
172.80 um. It holds the rest in the order of the data flow. The ingress buffer,
the internal queue and the arrival stage are at the west, next to the ingress
pins, with the register file R0 beside them at 32.4 um from the west edge and
its pins facing them. The union merges, the exponent unit and the APB and
register blocks are in the centre, above the south pins. The node writer and
the egress queue are at the east, next to the egress pins. The 256-bit write
data run from the arrival stage along the banks' bottom edge into each
channel.

Pins. West and east pins share one set of 363 slots in a band centred in the
south band below the banks. The slots alternate M4 and M6 and are 0.192 um
apart after snapping to tracks, so each layer has a pin every 0.384 um (8 M4 tracks or 6 M6 tracks)
and the band is about 70 um tall. The east edge uses every slot for its 363
egress pins. The west edge uses 269 of them, spread evenly, for the ingress
pins. An MY copy then shows its ingress pins on the east edge at heights that
an R0 copy also uses, so both orientations present one track map. The 120 south
pins are placed in 60 pairs mirrored about the vertical centre line, alternating
M5 and M7 from pair to pair, 0.384 um apart, so the group is about 46 um wide.
The two clocks take the pair nearest the centre, then the two resets, then the
APB pins, with the scan pins outermost.

Tracks. The vertical tracks of M5, M7 and M9 are set half a pitch from the
origin (0.024, 0.032 and 0.040 um). Because the width is a whole number of
pitches, such a grid is symmetric about the centre line, and an MY copy keeps
every south pin and every vertical track on the grid that an R0 copy uses. The
kit's default offsets (M5 at 0.012 um) would put a mirrored copy half a pitch
off. The centre line falls halfway between two tracks of a layer when the
width is an even number of its pitches, and on a track when it is odd (M7 at
198.72 um, 3,105 pitches), so the innermost south pair of each layer lies half
a pitch or a whole pitch from it. Horizontal layers keep the kit's offsets, because MY does not move them.

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails along the rows, vertical M5 straps of 0.12 um
(each net every 2.16 um), horizontal M6 straps of 0.288 um in VDD and VSS
pairs every 8.64 um, horizontal M8 straps of 0.544 um in pairs every 8.64 um,
and vertical M9 straps of 1.2 um (each net every 8.64 um). The M8 straps are
narrow because the stacked via from M5 draws an M6 pad as tall as the M8
strap, and the deck allows M6 at most 640 nm wide there. M6 and M8 both run
east to west, so M8 lands on the M5 straps through stacked vias, and M7
carries no supply. The M9 straps are the block's power pins. The vertical
straps (M5 and M9) lie on half pitches, VDD on the odd ones and VSS on the
even ones. Since the width is a whole number of pitches, each net's set of
straps is its own mirror image about the centre line, and both orientations
present the same power pins. Each macro gets M5 straps down to its M4 supply
stripes, each net every 2.16 um over a bank and every 1.08 um over the narrow
register file.

The IR budget is judged at SS. The banks take 9 mW each and the register file
2 mW at full rate at 941 ps, 38 mW in all, and 9.54 and 2.12 mW at 888 ps
(40.3 mW), the figures that the flow and the sign-off use. The logic and
clock tree are planned at about 62 mW, near 100 mW for the block. That is about 3 W/mm2 and 159 mA at
0.63 V. The statement of work allows 2% per rail (12.6 mV). Drops at the chip
level and inside the block add, so the limit is shared. The block takes 1%
(6.3 mV) from its M9 pins down to the cells, and the chip's grid down to those
pins keeps the other 1%. The sign-off configuration cannot tighten a limit
that the specification's limits file sets, so the sign-off judges 2%, and the
block's 1% share is read from its figure. With M5 straps every 2.16 um over
the register file the drop was 1.21% there (run R10); every 1.08 um it is
0.80% (run R12), and runs/ records the sign-off figure.

Clock tree
----------

The clock enters at the south centre. The tree routes on M4 to M7, with
insertion delay at most 350 ps and skew within 80 ps over every register and
macro clock pin at every corner. The 80 ps are planned as 35 ps
of clock advance for the banks and up to 45 ps of spread among the registers;
release 3.0 aims at 65 ps in all. Port registers also stay within 30 ps of the
mean arrival.

The banks' and the register file's clock pins are taken from the tree about
35 ps ahead of the registers that launch into them (40 ps up to release 2.2; with 40 ps the earliest bank pin
lay 65.1 ps before the latest register at SS in run R66, and with 35 ps the
span was 60.0 ps in run R67). Every bank input has a 50 ps hold time. With
8 ps hold uncertainty, the launching flop's clock to output and the wire then
need only about 23 ps at SS, which they always have. At FF the advance
shrinks to 18 to 32 ps (run R69) and the need grows to 26 to 40 ps, close to
an SDFHx1's clock to output at FF, so hold repair adds delay to those of the
1,064 bank inputs that still fall short rather than to all of them. The
advance costs the bank write path 35 ps of setup margin and gives the read
path the same.

Clock gates (ICGx1, test enable tied to ``scan_en``) drive the ingress entries,
the child store halves, the union and lane stages, the node writer, the egress
queue and the APB and register blocks. The tree balances gated and ungated
sinks together, except for the two gates of the ingress buffer's external
entries. Their registers capture the ``in_*`` pins, which may change at the
registers' mean clock arrival, so the clock tree stage hangs these gates on
the tree net that puts their registers about 10 ps ahead of the mean. Left
where the tree put them they came 28 ps after it at FF, and hold repair then
padded about 470 input paths (run R40).

Six more clock gates, with their test enables tied low, stop the macros'
clocks in cycles without an access: one in each bank's wrapper and one on
each of the register file's two clock pins (Power). The banks' and register
file's clock buffers feed these gates, which sit beside the macro pins.

``pclk`` drives about 90 flops around the APB block in the centre, on a small
tree of its own.

Scan
----

Every flop except the four reset synchronizer flops is an SDFH scan flop in
the layout. The scan flop has only a QN output, so every chain inverts at each
flop, and the shift test expects the pattern inverted once per flop along the
chain. The reset synchronizer flops (DFFASRHQNx1, with asynchronous set and
reset) stay outside the chains. The two-flop synchronizers of the APB handshake
are ordinary scan flops, and no chain ends on a synchronizer's first stage.

There are 17 chains. Chains 0 to 15 are on ``clk`` and hold 808 or 809 flops
each (balanced to within one flop), chain 16 holds the 92 ``pclk`` flops, so no
chain crosses a clock. These counts are release 4.0's (run R76's chain file)
and include the 38 spare flops, 37 on ``clk`` and 1 on ``pclk`` (see Spare
cells); release 3.0 had the same counts with 39 spare flops, release 2.1 had 810 or 811 and 92 with 60 spare flops, and release
2.0 806 or 807 and 91 with none. At 100 MHz a full load of the longest chain
takes about 8.1 us. Chains are stitched after the clock tree is built, leaf buffer by leaf
buffer within each clock gate's group, so that neighbours in a chain share
their clock path and need no hold cells. Each chain starts with the flop
nearest its ``scan_in`` pin and ends with the one nearest its ``scan_out``
pin, taken from any chain and traded place for place, since a chain's two
pins lie about 39 um apart and its sector may lie to one side of them; both
ends stay within 50 um of the pins. The clock gates of registers take
``scan_en`` on their test enable, so every register's gated clock runs while
the chains shift. The six gates of the macros' clocks have their test enables
tied low and follow the macros' enables (Power). Since they drive only macro
clock pins, scan cannot observe their faults. Shift mode runs both clocks at 10 ns with ``scan_en`` high. The RTL has
the scan ports, with ``scan_out`` tied low, and the layout connects them.

Spare cells
-----------

From release 2.1 the layout carries spare cells in its base layers, so that a
change asked for once the chip's base masks are made can be done in metal
alone: the cells and their places stay, and only wires change. The spares
stand in clusters, each holding a set of every kind, and every input is tied
low by the cluster's own tie cell. Release 2.1 spread them evenly over the
south band. Release 3.0, the next base-layer spin, places them again from
what ECO 1 and ECO 2 needed, most of them where late changes land. A
metal-only ECO (see the ECO notes in ``eco/``) maps the change onto these kinds, binds each new gate to the nearest
free spare of its kind and routes the touched nets again.

What a late change needs. ECO 1 of release 1.3 is the worked example. It
added 7 registers and 139 logic cells in ``u_regs``, mostly address decode
and read-data muxing:

.. list-table::
   :header-rows: 1

   * - Function
     - ECO 1's cells
   * - Inversion (the kit's flops have only QN)
     - 61 INVx1
   * - Wide AND (2 to 5 inputs)
     - 39 (AND2 to AND5)
   * - Wide OR (2 to 4 inputs)
     - 16 (OR2 to OR4)
   * - AND-OR and OR-AND (AO21, AO32, AO331, AO332, OA331, OA332)
     - 21
   * - XOR
     - 1
   * - Buffer
     - 1

ECO 2 of release 2.2 added two sticky flags to STATUS from the spares of
release 2.1's layout. It took 2 flops, 4 AO32 and 4 inverters, six of them
within 25 um of the register block's median, and 3 of the 10 AO32 that
stood there (What is left, below). Both changes landed in the register
block, both read and wrote its decode and read multiplexer, and both wanted
AND-OR terms with three inputs.

The kinds. For each function we take the cell of the kit with the least area
that the flow itself may use, with unused inputs tied to the cluster's ``hi``
or ``lo`` net. The kit's xp cells are smaller still, but the flow bars them
for their weak drive, and a spare often drives a longer wire than the cell it
stands in for. The delay cell is the exception: hold repair uses that family
alone, and so may a metal-only fix. All spares are LVT. The flavour cannot
change in metal, and a late fix lands on paths that closed at 888 ps with
LVT and SLVT where repair chose them; the 60 clusters' leakage is small
against the block's at any flavour (see Size and cost).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Width (um)
     - Per cluster (register block's)
     - Serves
   * - ``inv``
     - INVx1
     - 0.162
     - 5 (6)
     - inversion, and a buffer as a pair
   * - ``and4``
     - AND4x1
     - 0.378
     - 2
     - AND2 to AND4, with unused inputs tied high
   * - ``or4``
     - OR4x1
     - 0.378
     - 2
     - OR2 to OR4, with unused inputs tied low
   * - ``ao22``
     - AO22x1
     - 0.486
     - 2
     - AND-OR terms, a 2:1 mux (with one inverter), a register's
       recirculating enable, and an AND2 (mapping rule, below)
   * - ``ao32``
     - AO32x1
     - 0.432
     - 1 (3)
     - AND-OR with a three-input term (AO21, AO31, AO32), and an AND3
       (mapping rule, below)
   * - ``xor2``
     - XOR2x2
     - 0.594
     - 1
     - counters and compares (XOR2x1 is wider, 0.648)
   * - ``buf``
     - BUFx2
     - 0.270
     - 1
     - long wires
   * - ``hb``
     - HB4xp67
     - 0.378
     - 1
     - hold delay
   * - ``flop``
     - SDFHx1
     - 1.350
     - 1
     - a new register
   * - ``lo``, ``hi``
     - TIELOx1, TIEHIx1
     - 0.162 each
     - 1 each
     - ties; every spare input is on ``lo``, and ``hi`` is free for an ECO

A cluster is 18 cells, 6.64 um of row in two rows of 3.29 and 3.35 um
(widest cells first, each into the shorter row), and 1.79 um2. The ``lo``
net carries 39 inputs. A register block's cluster holds one more inverter
and two more AO32, 21 cells in two rows of 3.78 and 3.89 um, with 50 inputs
on ``lo``. Neither the kit's Liberty nor the constraints give a
tie output a fanout or capacitance limit, so the tie nets are kept as they
are; the router's repair reports them (RSZ-9918) and leaves them.

Mapping rule. A metal-only ECO maps its change onto the kinds above, and an
AND of two to four inputs is an ``and4`` with its unused inputs on ``hi``.
An AND2 or AND3 can also take an AND-OR spare, because the kit's Liberty
gives AO22 as ``(A1 * A2) + (B1 * B2)`` and AO32 as
``(A1 * A2 * A3) + (B1 * B2)``. With both B inputs left on the cluster's
``lo``, an AO22 with A1 and A2 used is an AND2, and an AO32 with A1 to A3
used is an AND3. The binding first places every gate that has one form, and
then gives each such AND the nearest free spare of any of its forms. Around
the register block an AND2 therefore draws on the ``and4`` and ``ao22``
spares and an AND3 on the ``and4`` and AO32 spares, less what the change's
own AND-OR terms take. A four-input AND still needs an ``and4``.

Spare flops. The spare flop is a scan flop in a chain, so a spare that an ECO
uses is tested like any other register, and an unused one still shifts. Its
clock is ungated. Behind a clock gate its state would hold while the gate is
closed, which the sign-off's equivalence check cannot decide for an extra
register (45 of 60 undecided on run R48's layout, where each took the leaf of
the nearest chain flop, gated or not); ungated, its tied data makes it a
constant. Hung on the clock root before the tree is built, the spare flops
took leaves of their own, and hold repair then needed 680 cells (run R49). So
the clock tree stage builds the tree without them, and the scan stage joins
each one to the leaf of the nearest ungated flop of its clock, where the scan
order keeps it among that leaf's flops. From placement until then, each spare
flop's clock pin waits on a net of its own (``spare_cNN_ck_clk`` or
``spare_cNN_ck_pclk``) that nothing drives, so the clock tree stage neither
sees nor balances it; the placed and tree stages' timing leaves these flops
unclocked, and they hold no function, since their data is tied.

A spare flop should not set the latest or the earliest clock arrival of the
block, since the skew and the port registers' 30 ps rule (Timing budgets)
count from those. Three rules hold it in:

* A cluster gets its flop only where an ungated flop of its clock lies
  within 30 um of the cluster's centre when the placement stage puts it in
  (centre to centre, along the axes); elsewhere the cluster is laid out
  without one, with the same centre. Most of the block's registers are
  gated, and its 1,323 ungated ``clk`` flops stand mostly in and about the
  register block, the arrival control and the ingress.
* A leaf takes at most two spare flops on plain stubs, and each leaf buffer
  that takes one moves up one size of the tree's buffers. On run R61 a leaf
  of the register block took 12 spare flops, and its registers came 30 ps
  after the mean arrival, the latest of the tree.
* A spare flop whose leaf's flop lies over 30 um away, or whose nearest leaf
  is full, gets a clock buffer of its own (BUFx8, SLVT) beside that flop, fed
  from the leaf buffer's input, so that it stands in for the leaf buffer's
  stage. Joined by a plain stub, the far ones broke the clock slew limit at
  TT (run R50); fed from the leaf itself, they came last on the tree (run
  R52).

The first rule is release 3.0's answer to spare flops far from every
ungated leaf. With a flop in every cluster, the 20 spare flops that got a
buffer of their own hung on stubs of up to 87 um, and four of them came
3.4 ps after the latest register at SS (run R66); fed from one level further
up they came 17 ps after it (run R64), and with a BUFx12f the larger input
load made the register block's leaf later still (run R65). With the first
rule, 15 clusters have no flop: ten of the grid, in the east of the band, and the node writer's five, since every register of the node
writer is gated. The other 39 spare flops arrive inside the registers' span
at every corner (run R69).

An ECO that needs a register keeps the spare flop on its leaf and builds an
enable as a recirculating AO22 mux, or moves the clock pin to the leaf that
its change names. The spare flops are kept from resizing once they are
stitched. No spare flop ends a chain, because a change that uses one would
then alter a scan port's path. The APB block's cluster has its spare flop on
``pclk``, and every other cluster on ``clk``.

Where the clusters stand (release 3.0). Most clusters stand where ECO 1 and
ECO 2 landed. Each of these units takes the points of a lattice (8 um by
5 um, centred on the unit's median cell) that lie nearest that median;
between points at equal distance, the one further west comes first, then
the one further south:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters
     - Mix
   * - register block (``u_regs``)
     - 10
     - register block's (more inverters and AO32)
   * - node writer (``u_node_writer``)
     - 5
     - plain, without flops (no ungated flop near)
   * - arrival control (``u_arrival``)
     - 3
     - plain
   * - ingress (``u_ingress``)
     - 3
     - plain
   * - APB block (``u_apb``)
     - 1
     - plain, flop on ``pclk``

A grid of 8 by 4 plain clusters covers the rest of the south band (cells of
24.84 x 22.20 um), so that every kind stays within reach of every cell; ten
of them, in the east of the band, have no flop. No
cluster's box goes:

* over a macro or within 4 um of one, so that the register file's pins and
  the banks' edges keep their room;
* above the banks' lower edge, since the channels there carry the banks'
  read buses (the start of the completion path) and their address and write
  data, nor within 12 um below a channel's mouth (4 um to either side);
* over a tap cell, since the clusters are locked before legalization;
* within 2 um of a cell of the child select, union-to-exponent or arrival
  counter cones, taken as the cells on every path (up to 50 an endpoint)
  within 20 ps of each class's worst at placement;
* within 2 um of another cluster.

A cluster that would land on any of these moves to the nearest clear point
within 15 um. Where no point within 15 um is clear, the placement stage
stops with an error that names the wanted place; no cluster is dropped or
moved further without a change to the plan.

Keep-outs. The cones of the routed layout are not those of the placed one.
Repair buffers the critical nets after placement, and legalization moves
cells, so on release 2.1's layout 12 of 60 clusters ended within 2 um of a
routed cone cell, cluster 12 (used by ECO 2) among them. From release 3.0
each cluster is locked as it is placed and carries a placement keep-out of
2 um on every side, drawn over whole rows and around the taps. Legalization
moves the cells that stood there, and no later stage (clock tree, repair,
hold repair) can put a cell there, so no cell of any cone, placed or routed,
has its centre within 2 um of a cluster. The final stage lifts the
keep-outs before fill. ``make spare-cones`` measures each cluster against the
cones of the final layout.

Reach. Every standard cell of the south band lies within 22 um of a spare of
each kind but the flop (centre to centre). With the sparser grid the worst
cell lies 20.5 um from the nearest AO32 (run R69), beyond the 20 um of
release 2.1's denser grid, and the binding's reach of a metal-only ECO,
twice this reach, is 44 um. Spare flops stand only where an ungated leaf
can clock them (Spare flops, above), so their reach is shown and not bound:
the worst cell of the band lies 61 um from one, at the east edge. Cells in the
channels lie within 100 um, because spares are barred there; the union and
child store that stand there change least. The placement stage measures the
reach of every kind and stops when it is out of limit.

Size and cost. 54 clusters hold 987 cells (10 of the register block's
mix and 44 plain, 15 of them without a flop), 1.75% of the 56,402 placed
cells of run R69 against a limit of 2%, and about 98 um2, 1.1% of the
standard-cell area at placement. The keep-outs cover about 1,800 um2 of rows, in which no other
cell stands until fill. The clock buffers of the spare flops are counted
with the clock tree. Spares are counted apart from the function's cells in
the README and here. At TT and 941 ps (``make spare-cost``) their leakage is
about 1 uW and the spare flops' clock pins take about 0.1 mW, since they are
ungated.

Names. Cluster NN's spares are ``spare_cNN_<kind>_<i>``, its ties
``spare_cNN_tielo`` and ``spare_cNN_tiehi`` on the nets ``spare_cNN_lo`` and
``spare_cNN_hi``. The chip's own flows must keep every cell named
``spare_*``.

How they are kept. The placement stage puts the clusters in after global
placement and repair and before legalization, and locks them. Spare gates,
tie cells and tie nets are kept from removal and resizing throughout; spare
flops from the scan stage on. The project's spare check holds every layout
from the scan stage on to this plan: count and kinds, a flop in every cluster
but those more than 25 um from every ungated flop of its clock (the 30 um of
the placement stage less 5 um for the moves of later stages), the share, the
reach of every kind but the flop, no spare over a macro or in the channels,
every input tied, and every spare of the placed layout still there, in its
place and of its master.

A change within reach. Around the register block (its cells' median at
89.3, 10.9 um) 12 clusters lie within 15 um, 14 within 25 um and 17 within
40 um (``scripts/spare_left.py`` on run R69, the same figures as R66's).
Within 25 um that is 254 spares: 80 inverters, 28 each of ``and4``,
``or4`` and ``ao22``, 34 AO32, 14 each of the rest, and 14 flops. On
release 4.0's layout (run R76) the median lies at 87.3, 13.9 um and 21
clusters lie within 40 um. The 14 within 25 um hold 75 inverters, 27
``and4``, 26 each of ``or4`` and ``ao22``, 33 AO32 and 13 flops. ECO 1
took 61 inverters, 39 wide ANDs, 16 wide ORs and 21 AND-OR terms with 7
registers, counted as the change finder copies cells. Far fewer of them
reach the spares in metal, because the cut takes every net that the layout
already has and the mapping folds most AND terms into AND-OR cells. The
rehearsal of run R77 made a change of that size (152 copied cells, 38 of
them ANDs and NANDs, and 7 registers). On release 3.0's layout it needed 7
flops, 23 inverters, 13 ``and4``, 6 ``or4``, 14 ``ao22`` and 27 AO32, all
within 15 um, and none of its ANDs had to take an AND-OR spare by the
mapping rule. On release 4.0's layout it needed 7 flops, 19 inverters, 11
``and4``, 5 ``or4``, 22 ``ao22`` and 23 AO32, one of them an AND3 by the
mapping rule, all within 12 um but one ``ao22`` at 24 um, and it passed
the sign-off trial's frozen, equivalence, slack, routing, DRC and LVS
groups. Within 25 um that change leaves 4 ``ao22`` and 10 AO32 on release
4.0's layout (15 ``and4`` and 7 AO32 on release 3.0's), so a second change
of its size would run short of AND-OR spares first (design review, S1 and
S2). Of the flops within 25 um one is on ``pclk`` and the others on
``clk``, and a new register takes only a flop of its own clock. The node
writer (median 169.0, 56.6 um) has 6 clusters within 15 um and 9 within
25 um, but its registers are all gated, so its clusters have no flop: the
nearest spare flops lie 15 to 25 um (one) and 25 to 40 um (one more) from
its median. The metal-only rehearsal of run R70 wired a change of 7
registers and 73 logic cells in the register block from spares within the
binding's 44 um, and that of run R77 one of 7 registers and 83 logic cells
(80 on release 4.0's layout) from spares within 24 um.

Release 2.1's spares and ECO 2. The rest of this section records the
spares of release 2.1's layout and their first use, which the plan above
draws on. Release 2.1 had a grid of 10 by 5 clusters over the band and ten
more at the same units (three at the register block), 60 plain clusters in
all, with no keep-outs.

ECO 2 (release 2.2). The two back-pressure flags of STATUS (interface
specification, Registers) are the first real use of the spares. Each flag is a
spare flop that keeps its place in its chain and its ungated leaf, and its
data is a recirculating AND-OR:

.. code-block:: text

   l1_stall_seen     <= ~(rst | clear_nodes) & (l1_stall_seen | (l1_valid_q & ~l1_ready))
   ingress_full_seen <= ~(rst | clear_nodes) & (ingress_full_seen | (enable & ext_valid_q[1]))

Here ``rst`` is the core's synchronized reset, ``clear_nodes`` the served
write to NODES, ``l1_valid_q`` the egress head's valid register and
``ext_valid_q[1]`` the ingress buffer's second entry, all of which the
layout already has as nets. The spare flops have no reset pin, so the core
reset clears them through their data. The reset lasts at least the
synchronizer's two cycles, so the flags are 0 before the first cycle out of
reset whatever they held before, as the four-state check needs.

Each flag takes its event in the cycle in which it happens. The L1 flag's
register therefore samples ``l1_ready`` and becomes a port register, which
the port budget and the 30 ps rule of Timing budgets then hold. The ingress
flag reads only registers. Synthesis maps the change onto two AO32 for the
flags' data, with an inverter for ``l1_ready`` and one for the ingress term,
and one AO32 and one inverter (for the flop's QN) for each STATUS bit in the
read multiplexer. The read data is captured on the response register's
gated clock, so the multiplexer has no hold term to keep. Places are the
cells' centres on the ECO layout:

.. list-table::
   :header-rows: 1

   * - Spare
     - Serves
     - Place (um)
   * - ``spare_c15_flop_0``
     - ``l1_stall_seen``
     - 108.3, 26.3
   * - ``spare_c14_flop_0``
     - ``ingress_full_seen``
     - 89.4, 18.5
   * - ``spare_c25_ao32_0``
     - the L1 flag's data
     - 109.2, 44.1
   * - ``spare_c37_inv_4``
     - ``l1_ready`` inverted, from the net behind its input buffer
     - 150.7, 59.3
   * - ``spare_c51_ao32_0``
     - the ingress flag's data
     - 90.3, 11.5
   * - ``spare_c12_inv_4``
     - the ingress term inverted
     - 49.4, 26.6
   * - ``spare_c15_ao32_0``, ``spare_c15_inv_2``
     - STATUS[26] in the read multiplexer, and the flag's QN inverted
     - 109.2, 26.3 and 110.9, 26.9
   * - ``spare_c14_ao32_0``, ``spare_c14_inv_0``
     - STATUS[27] in the read multiplexer, and the flag's QN inverted
     - 90.3, 18.5 and 91.8, 18.5

That is 10 spares in 6 clusters, and 27 nets routed again. Each flop keeps
its ungated leaf. The flop of cluster 15 sits on the leaf that also clocks
``node_done`` and ``freeze_q``, two of ``l1_ready``'s existing port
registers, and lies 9.0, 9.6 and 10.0 ps after the mean register arrival at
SS, TT and FF. The flop of cluster 14 sits on the leaf of the register
block's handshake flops. A spare flop in use still shifts in its chain,
since its scan input and enable stay. In capture it now loads the flag's
data instead of the cluster's low tie, and ``rdata_core[26]`` and ``[27]``
load the new multiplexer, so the tester's patterns of release 2.1 do not
hold for release 2.2 (integration notes).

What is left. Free spares after ECO 2 within 15, 25 and 40 um of the median
cell of each unit where late changes are most likely, centre to centre
(``scripts/spare_left.py`` on the ECO layout, run R57):

.. list-table::
   :header-rows: 1

   * - Unit (median, um)
     - Within 15 um
     - Within 25 um
     - Within 40 um
   * - register block (89.5, 11.7)
     - 29 inv, 12 and4, 12 or4, 12 ao22, 4 ao32, 5 flops
     - 44 inv, 20 and4, 18 or4, 20 ao22, 7 ao32, 8 flops
     - 68 inv, 28 and4, 28 or4, 28 ao22, 10 ao32, 13 flops
   * - arrival control (33.3, 16.9)
     - 18 inv, 6 and4, 6 or4, 6 ao22, 3 ao32, 3 flops
     - 39 inv, 15 and4, 16 or4, 12 ao22, 7 ao32, 6 flops
     - 64 inv, 26 and4, 26 or4, 28 ao22, 14 ao32, 14 flops
   * - node writer (166.4, 56.6)
     - 10 inv, 4 and4, 4 or4, 4 ao22, 2 ao32, 2 flops
     - 44 inv, 18 and4, 18 or4, 19 ao22, 9 ao32, 10 flops
     - 79 inv, 32 and4, 32 or4, 32 ao22, 16 ao32, 15 flops
   * - ingress (14.7, 58.5)
     - 23 inv, 9 and4, 9 or4, 9 ao22, 3 ao32, 4 flops
     - 35 inv, 14 and4, 14 or4, 14 ao22, 7 ao32, 8 flops
     - 70 inv, 28 and4, 28 or4, 28 ao22, 14 ao32, 14 flops

ECO 2 took 2 of the 6 AO32 within 15 um of the register block and 3 of
the 10 within 25 um, so a further change of three-input AND-OR terms there
reaches farther. The node writer has two clusters within 15 um of its
median, since its cells spread over the east half.

Power
-----

The power figure is the sign-off's: the final netlist with its extracted
parasitics at SS, on the activity of the testbench's sustained workload, at
the grade's period, plus the macros' fixed figures (9 mW a bank and 2 mW for
the register file at 941 ps, 38.0 mW in all, and 40.28 mW at 888 ps; see
Power grid). The rest is the block less its macros' fixed figures. Release
3.0 took 67.52 mW at 941 ps and 71.38 mW at 888 ps, of which the rest was
29.52 and 31.10 mW. Release 4.0 must take at most 64.6 and 68.3 mW, the rest
10% below release 3.0's at each grade (26.57 and 27.99 mW).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown of release 3.0's rebuild (run R73, ``make power-breakdown``
on the sign-off's instance report), the rest only:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 44

   * - Kind
     - 941 ps (mW)
     - 888 ps (mW)
     - Cells and notes
   * - SRAM macros (their Liberty)
     - 18.27
     - 19.32
     - four banks 3.09 to 3.14 each, register file 5.86; 2.87 mW of each
       clock pin's is internal energy, charged on every edge whether the
       macro is enabled or not
   * - other logic
     - 3.34
     - 3.48
     - the datapath's gates
   * - gated flops
     - 1.86
     - 1.96
     - 11,662 flops below the 45 clock gates
   * - repair buffers
     - 1.84
     - 1.92
     - 5,980 buffers of timing and electrical repair
   * - clock tree
     - 1.76
     - 1.85
     - 577 buffers, 487 of them below a gate
   * - ungated flops
     - 1.51
     - 1.60
     - 1,338 flops, 1,066 of them in the arrival stage (1.20 mW)
   * - logic remapped by repair
     - 0.69
     - 0.72
     -
   * - port buffers
     - 0.14
     - 0.15
     -
   * - spares
     - 0.05
     - 0.05
     - 987 cells, inputs tied
   * - hold cells
     - 0.03
     - 0.03
     - 473 cells, most on bank inputs
   * - clock gates
     - 0.02
     - 0.02
     - 45 ICGx1

Leakage is 2.19 mW at both grades, 1.58 mW of it in the SLVT cells. Idle,
with CTRL.enable set and no traffic, the block less its macros takes
4.10 mW at 941 ps: leakage 1.75, the clock tree above the gates 1.13 and
the ungated flops 1.21 (R73).

By unit at 941 ps the box store takes 14.2 mW (its banks and child
registers), the header store 5.9 mW, each lane 1.6 to 1.8 mW, the ports and
clock root 1.4 mW and the arrival stage 1.4 mW. The macros' Liberty charges the same internal energy
on each edge of each clock pin, 2.87 mW a pin at 941 ps. In the sustained workload a bank is
enabled in 30 to 34% of the cycles, and the register file reads and writes
in 8.5% each, so most of that energy is spent in cycles in which the macro
does nothing.

The plan
~~~~~~~~

Each macro clock pin gets a clock gate of its own in its wrapper: one for
each bank, enabled by the bank's chip enable, and one each for the register
file's read and write clocks, enabled by its read and write enables. A
stopped macro keeps its read data, where release 3.0's ungated macro made
them unknown after a cycle without a read. Those data are never used. The
child registers capture a bank's data only in the cycle after both halves'
reads (``capture_low_q`` and ``capture_high_q`` are ``rd0`` and ``rd1`` one
cycle late), and the header entries capture the register file's data only
in the cycle after its read (``rd0_delayed``). An assertion in the box store
holds that every capture follows a cycle in which all four banks were read
and none written, and the header entries' capture is the register file's
read enable one cycle late by construction.

.. list-table:: Values kept where release 3.0's macro models made them unknown
   :header-rows: 1
   :widths: 35 30 35

   * - Kept value
     - Its only reader
     - Why the kept value is never used
   * - ``u_box_store.g_bank[0..3].u_bank`` read data, 256 bits each
     - the child registers, through ``capture_low_q`` and
       ``capture_high_q``
     - a capture follows a read of every bank (assertion in the box
       store, run by every run of the testbench)
   * - ``u_header_store.u_regfile`` read data, 64 bits
     - ``entry_header``, through ``rd0_delayed``
     - ``rd0_delayed`` is the read enable ``rd0`` one cycle late

The gates' test enables are tied low. The macros are on no scan chain and
their contents are not kept over scan shift, in release 3.0 as now, so their
clocks follow the enables, which shift with the chains. A core reset clears
the registers that drive the enables, so the macros' clocks stop while the
core is in reset, and an APB reset alone does not touch them.

The clock tree stage sizes each gate up to ICGx4, since the macro pin is
25 fF and the wrapper's ICGx1 gave it a 357 ps slew (run R74), and hangs
it, in place of the macro pin, beside the macro pin, on the tree net that brings the macro pin's edge 35 ps ahead of
its launching registers as before (Clock tree), for the banks and the
register file alike. The gate adds about 25 ps, so the tree net is taken
about that much earlier, and the stage times each try at the macro pin,
through the gate. The macros' data paths, the advance and the hold repair
therefore see the same clock as in release 3.0. The skew target has little
room left (61.1 ps of 65 in release 3.0, and the macro pins are the earliest
sinks), so the stage's report lists each macro pin's arrival against its
target, and the own clock check judges the skew at SS, TT and FF.

A bank's enable is its chip enable, the OR of its write and the two reads,
which the arrival stage's registers drive across the block to the bank. The
gate beside the pin takes it at the same place as the macro's own chip
enable pin, but with its clock edge about 25 ps earlier and the gate's setup
in place of the macro's. So the enable's slack is about the chip enable
pin's slack less 25 ps and that difference, and the layout's timing reports
it for each of the six gates. The register file's read and write enables
are the completion's first read and the arrival stage's header write, from
the same registers.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Change or candidate
     - Saving at 941 ps
     - Cost and decision
   * - macro clock gates
     - about 13.0 mW: 7.8 in the banks (2.87 mW a bank, less the 30 to 34%
       enabled), 5.2 in the register file (two pins, 91.5% idle)
     - 6 gates, ICGx1 in the RTL and ICGx4 in the layout, 0.03 mW (R78)
       and about 2 um2; setup, hold, skew and insertion as release 3.0's,
       since the macro pins keep their target arrival; no spare used.
       Taken.
   * - gates on the arrival stage's slot state, one gate for each group
       of slots
     - about 0.8 mW of its 1.20 mW: 768 of its 1,066 ungated flops are
       the 128 slots' count and state, and an arrival updates one slot
     - 16 gates and their enables from the slot decode, forced open in
       core reset since the slot flops clear synchronously; the spare
       flop rule gives a cluster its flop only within 30 um of an ungated
       flop of its clock, and these are the ungated flops beside the
       register block, whose clusters must keep 8 spare flops. Not taken.
   * - lanes, child store entries, node writer beats
     - none left
     - these already sit behind clock gates (Clock tree)
   * - clock tree buffers and levels
     - at most a few tenths of 1.76 mW
     - fewer or smaller buffers spend the skew target's margin (61.1 ps of
       65). Not taken.
   * - threshold voltage off the critical cones
     - a share of the leakage
     - setup at 888 ps has 24 ps over its 15 ps bar, and swapping cells
       moves the critical cones. Not taken.
   * - hold cells of the banks' 35 ps advance
     - 0.03 mW
     - 473 cells of the 500 allowed; their power is negligible, their count
       is the cost of the advance. Unchanged.
   * - toggling on the wide read buses and the lanes' broadcast of origin
       and exponents while a lane is idle
     - part of 3.34 mW of other logic
     - needs data gates on critical lane paths; the stopped macros already
       hold their read buses still between reads. Not taken.

The saving of this plan lies entirely in the macros' Liberty clock energy,
which the sign-off counts in the rest beside the macros' fixed figures. The
logic and clock tree, 11.25 mW at 941 ps, keep release 3.0's power. The
breakdown reports both parts, at both grades, for release 3.0 and 4.0.

With the macro clock gates alone the rest is predicted at about 16.5 mW at
941 ps and 17.3 mW at 888 ps (the saving scales with the clock), and the
sign-off figures at about 54.5 and 57.6 mW, well inside 64.6 and 68.3 mW.
The saving rests on the macro models' Liberty, which is typical-only and
charges clock energy on every edge (Test and sign-off). A real memory of
this kind also draws less with its clock stopped, but how much is its
vendor's figure, so the macros' part of the saving is an estimate.

Measured on release 4.0's layout (record run R78), the sign-off figures are
57.16 mW at 888 ps and 54.11 mW at 941 ps, and the rest 16.88 and 16.11 mW.
The macros' Liberty fell from 19.32 to 5.44 mW at 888 ps (13.9 mW, as
planned), and the logic and clock tree from 11.78 to 11.44 mW. Idle, the
block less its macros takes 4.05 mW at 888 ps and 3.91 mW at 941 ps.

Test and sign-off
-----------------

The reference model (tests/model) computes nodes and registers at the level of
transfers, and the case generator builds the testbench's traffic and expected
nodes from it. For the throughput figure the generator also schedules the
ingress, the arrival stage, admission and S0 cycle by cycle after the cycle
table above, which gives the cycle of each completing arrival and each lane
wait. Apart from the transfers that the error runs send against them on
purpose, the generator keeps to the bounds unit's rules, so every expected
node follows from the traffic alone. The self-checking testbench
checks the beats and register reads against the generator's expected values in
these runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``workload``
     - sustained random trees, the throughput figure with every lost cycle of
       the window held to the model's schedule and its class, the lane waits,
       the activity for power
   * - ``latency``
     - the latency figure, on single nodes and on children of an open parent,
       and with two lanes a completing transfer taken in the previous node's
       read 1 cycle, which waits one cycle for S0 (16). Nodes with contention
       (taken later than the cycle after acceptance, or while another node
       waits for admission or S0) are held to the model's cycle but not
       counted in the figure
   * - ``burst``
     - completions as close as the arrival stage allows (six and eight
       children) with ``in_ready`` held cycle by cycle to the schedule, a root
       slot reused right after the last external transfer of its tree, a
       header waiting behind a deep chain while STATUS is read, then runs of
       ten and more such completions held to the throughput rule with the
       lane waits, root slots reused inside such a run, L1 stalls of 1 to 300
       cycles and random ``l1_ready`` inside such runs
   * - ``backpressure_s1``
     - random ``l1_ready``, three completions back to back followed by a
       long L1 stall and a fourth completion, a stall long enough to stop the
       ingress
   * - ``core_reset``
     - core reset alone in mid-traffic, while disabled, with a lowered limit
       and in the middle of a burst of completions, followed by a fresh burst
       held to the throughput rule
   * - ``apb_reset``
     - APB reset alone in the access and setup phases, with the core running
   * - ``float``
     - directed plane values (zero, subnormal, infinite, NaN, largest finite,
       inverted boxes, the extent examples, a floor decided by the sticky)
       and random special values
   * - ``slot_limit``
     - lowering and raising the limit while busy and idle, refused values, the
       limit in force in STATUS
   * - ``errors``
     - every error counter, internal arrivals to closed slots, child
       references above 64 KiB and outside the metadata window
   * - ``registers``
     - every register, unmapped and unaligned addresses, CTRL.enable in
       mid-traffic, every slot open
   * - ``random_s2``, ``random_s3``
     - random traffic, back-pressure, errors and slot reuse together

Every run must pass on the RTL and on both netlists. The sign-off
command checks the testbench, coverage and mutants, equivalence, the crossings,
timing in both modes at SS and FF with extracted parasitics, the electrical
rules, placement, routing, the power grid, IR drop, DRC and LVS. Our own
scripts cover what it does not measure:

* a shift simulation through every chain,
* a four-state simulation in which no control output is unknown after reset,
* utilization, SLVT share (at most 32% of cells) and the floorplan rules,
* insertion delay and skew,
* the pin match of the two orientations,
* the Liberty views at SS, TT and FF against flat timing of the routed block,
  each port's setup, hold, and late and early clock to output within 10 ps.

Figures that rest on the banks' or register file's typical-only models (the
bank read and write paths, macro power) are estimates.
