Gozo-BRU interface
==================

The BRU takes node headers and child boxes from the core's bounds unit, counts
the arrivals of each node slot, and when a node has all its children it writes
the compressed 80-byte node to L1 and sends the node's bounds back to its
parent's slot as one more child box. This page defines everything that can be
seen at the ports and registers. It is the reference for the testbench and the
reference model.

All sizes are in bits unless stated. Byte ``i`` of a multi-byte field is bits
``[8i+7:8i]`` (little endian).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888 ps (1.125 GHz grade) or 941 ps (1.0625 GHz grade)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 4 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ingress transfer offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - ingress transfer accepted when both are high (registered)
   * - ``in_kind``
     - in
     - 1
     - ``clk``
     - 0 node header, 1 child box
   * - ``in_slot``
     - in
     - 7
     - ``clk``
     - node slot (the header's own slot, or the slot that the box belongs to)
   * - ``in_child``
     - in
     - 3
     - ``clk``
     - child index of a box; ignored for a header
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - header or box contents
   * - ``l1_valid``
     - out
     - 1
     - ``clk``
     - egress beat offered
   * - ``l1_ready``
     - in
     - 1
     - ``clk``
     - egress beat taken when both are high
   * - ``l1_last``
     - out
     - 1
     - ``clk``
     - second beat of a node
   * - ``l1_addr``
     - out
     - 40
     - ``clk``
     - byte address of the beat
   * - ``l1_data``
     - out
     - 320
     - ``clk``
     - 40 bytes of the node
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB (AMBA 3) control
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - error response, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; held at 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 17
     -
     - scan chain outputs; 0 in the RTL, chains are stitched in the layout

Every output is driven from a flip-flop, except that ``in_ready``,
``l1_valid`` and ``apb_ready`` are also forced low by their domain's reset.

Resets
------

Each reset is asserted asynchronously and released synchronously, two clock
edges of its own domain after the pin rises.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - ``in_ready`` and ``l1_valid`` fall at once, without a clock. Every core
       state is cleared: slots, buffered transfers, nodes in flight, the egress
       buffer and all registers in the core domain (CTRL, SLOT_LIMIT, counters).
       Nodes in flight are lost. While the core is in reset, the APB side
       answers every access itself, with ``apb_slverr`` = 1 and ``apb_rdata`` =
       0.
   * - ``rst_n`` rises
     - ``in_ready`` rises in the third ``clk`` cycle after the first rising
       edge of ``clk`` that sees ``rst_n`` high (CTRL.enable resets to 1). A
       transfer offered in that cycle is accepted.
   * - ``presetn`` low
     - ``apb_ready`` falls at once and the APB side forgets any access in
       progress. The core registers keep their values. An access that was
       in progress may or may not have taken effect.
   * - ``presetn`` rises
     - ``apb_ready`` can rise again from the third ``pclk`` cycle. An access
       that starts in the first cycle after the reset ends is served normally,
       once the core side has finished any access that the APB reset cut off.

Ingress
-------

A transfer is accepted in a ``clk`` cycle in which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` does not depend on ``in_valid``.
An offered transfer that has not been accepted may be withdrawn or changed.

Header (``in_kind`` = 0), slot ``in_slot``:

.. list-table::
   :header-rows: 1

   * - ``in_data`` bits
     - Field
   * - [39:0]
     - node address (byte address of the 80-byte node in L1)
   * - [46:40]
     - parent slot
   * - [49:47]
     - child index of this node in its parent
   * - [50]
     - eight children (0 means six)
   * - [51]
     - root (the node has no parent; [49:40] are ignored)
   * - [255:52]
     - ignored

Child box (``in_kind`` = 1), slot ``in_slot``, child ``in_child``:

.. list-table::
   :header-rows: 1

   * - ``in_data`` bits
     - Field
   * - [32p+31:32p], p = 0..5
     - IEEE single-precision planes: min x, min y, min z, max x, max y, max z
   * - [255:192]
     - 64-bit child reference

Rules for the bounds unit:

1. A node's header is sent before any child box of its slot.
2. A header may be sent to a slot only after every external transfer of the
   node that used the slot before, and of all of that node's descendants, has
   been sent. A header that meets this rule and finds its slot still open
   (the old node waits for internal arrivals) waits in the ingress buffer,
   with ``in_ready`` falling behind it, until the slot closes. Because every
   external transfer that the old node depends on is already in, the wait
   ends as long as the bounds unit keeps these five rules.
3. Each child index of a node is sent once. A repeated child index is not
   detected: it counts as one more arrival, so the node completes early and
   the child register of the missing index holds stale data.
4. Every child reference of a node lies within 2047 bytes above the reference
   of child 0 (see Child metadata). A violation is counted and the node is
   still written.
5. Every header's slot lies below the slot limit in force. A header that
   breaks this rule is dropped and counted in ERR_SLOT, and its node and the
   node's ancestors never complete. The next header to one of the
   ancestors' slots then waits forever and holds ``in_ready`` low until a core
   reset.

Arrival stage
-------------

The arrival stage takes at most one transfer per cycle. An internal arrival
(the bounds of a finished node returning to its parent slot) has priority over
the oldest buffered external transfer. A transfer is checked, in this order:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Condition
     - Outcome
   * - header
     - slot open
     - waits; not an error
   * - header
     - slot closed, ``in_slot`` >= slot limit in force
     - dropped, ERR_SLOT + 1
   * - header
     - slot closed, ``in_slot`` < slot limit in force
     - slot opened with count 0
   * - child box
     - slot closed
     - dropped, ERR_CLOSED + 1
   * - child box
     - child index >= child count (6 or 8)
     - dropped, ERR_CHILD + 1
   * - child box
     - otherwise
     - stored, count + 1; the slot closes when the count reaches the child
       count (the node completes)

Internal arrivals are checked the same way; in legal traffic they always find
their parent slot open.

Back-to-back arrivals to one slot are taken in consecutive cycles with no
stall. An internal and an external arrival in one cycle: the internal one is
taken, the external one stays buffered. A header that finds its slot open
waits in the ingress buffer; internal arrivals keep being taken around it.

Completion and stalls
---------------------

In the two cycles after the cycle of a completing arrival, the arrival stage
takes no transfer, because the node's children are read from the box store.
The reads start only when the child registers have room for the node's
children (three nodes are held). Until then the arrival stage takes nothing.
With four requantizer lanes and no back-pressure on L1 the child registers
always have room. With two lanes the lanes take a node every four cycles, so
a run of completions closer than that fills the child registers, and a
completion then waits for room at the lanes' rate. The cycles that a
completion waits for room without back-pressure on L1 are its lane wait.

``in_ready`` is registered. The ingress buffer holds two external transfers.
``in_ready`` is high in cycle t+1 exactly when, at the end of cycle t, the
buffer holds fewer than two transfers, CTRL.enable is 1 and the core is out of
reset. With ``in_valid`` held high, ``in_ready`` therefore falls for exactly
one cycle, one cycle later, for each cycle in which the arrival stage takes no
external transfer: one cycle for each internal arrival, two for each
completion and one for each cycle of lane wait. Without back-pressure on L1
and while no header waits for its slot, no other cycle is lost.

Throughput, as the testbench measures it, is 100 times (external transfers
accepted + cycles lost to the rule above) over the number of cycles from the
first to the last accepted external transfer. The lost cycles are those of
the window in which the arrival stage takes no external transfer, each
classed by the reference model's cycle schedule of the arrival stage as an
internal arrival, one of the two cycles after a completing arrival or a lane
wait. A cycle of any other class, or a lost cycle that the schedule does not
predict, fails the run. A design that meets the rule above gives exactly
100.

Latency: beat 0 of a node is offered on ``l1_valid`` at most 16 cycles after
the cycle in which its completing transfer is accepted at the ingress port,
without contention: the arrival stage takes the transfer in the cycle after
the port accepts it (no other transfer, internal arrival or read cycle is
ahead of it), L1 does not stall, and no other node waits for room in the
child registers or for the lanes.

Node computation
----------------

Every plane is first made finite and normal:

.. list-table::
   :header-rows: 1

   * - Plane value
     - Taken as
   * - zero or subnormal (either sign)
     - +0 (0x00000000)
   * - +infinity
     - largest finite, 0x7F7FFFFF
   * - -infinity
     - most negative finite, 0xFF7FFFFF
   * - NaN in a min plane
     - 0xFF7FFFFF
   * - NaN in a max plane
     - 0x7F7FFFFF

So a NaN never shrinks a box. The node's union is the minimum of its present
children's min planes and the maximum of their max planes, per axis, compared
as real numbers.

Per axis, with ``lo`` and ``hi`` the union's min and max planes:

* the origin is ``lo``;
* the extent X = ``hi`` - ``lo`` is taken exactly, as a real number, never as
  an FP32 subtraction;
* e is the smallest integer with X <= 255 x 2^e, and the exponent code is
  max(0, e + 133). Codes run from 0 to 255. Every extent at most 255 x 2^-133
  (zero, subnormal-sized, or negative when every child box is inverted) gets
  code 0, and the largest possible extent, 2 x (2 - 2^-23) x 2^127, gets 255.
  The scale is s = 2^(code - 133).

Each present child k is quantized per axis against the origin:

* qlo = floor((child min - origin) / s), clamped to 0..255;
* qhi = ceil((child max - origin) / s), clamped to 0..255.

Both differences are exact. A negative result clamps to 0. An absent child
(index 6 or 7 of a six-child node) gets qlo = 0xFF and qhi = 0x00 on every
axis.

Example: children with min x = -2^-20 and max x = 255. X = 255 + 2^-20, which
is more than 255 x 2^0, so e = 1 (code 134), and qhi of the child at 255 is
ceil((255 + 2^-20) / 2) = 128.

Node format
-----------

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 11
     - origin x, y, z (FP32, after the table above)
   * - 12 to 14
     - exponent codes x, y, z
   * - 15
     - valid mask, bit k for child k (0x3F or 0xFF)
   * - 16 to 31
     - child metadata
   * - 32 + 6k to 37 + 6k
     - child k: qlo x, qlo y, qlo z, qhi x, qhi y, qhi z

Child metadata (bits of bytes 16 to 31, bit 0 is bit 0 of byte 16):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [39:0]
     - base: bits [39:0] of child 0's reference
   * - [11k+50:11k+40], k = 0..7
     - offset of child k: (reference[39:0] - base) mod 2^11; 0 for an absent
       child

Software finds child k at base + offset k. Bits [63:40] of a reference are not
stored. If a present child's reference[39:0] lies outside base to base + 2047,
compared as 40-bit numbers without wrapping, ERR_REF counts the node once and
the node is written as computed. A reference of 0x00_0000_0100 under a base of
0xFF_FFFF_FC00 is therefore outside the window.

A node is written in two beats. Beat 0 carries bytes 0 to 39 with
``l1_addr`` = node address and ``l1_last`` = 0. Beat 1 carries bytes 40 to 79
with ``l1_addr`` = node address + 40 (modulo 2^40) and ``l1_last`` = 1. Beat 1
follows beat 0 with no other beat between them. Nodes are written in the order
in which they completed.

Internal arrival
----------------

A node that is not a root sends, once its union is known, one child box to its
parent slot: the six union planes (after the table above) in [191:0],
reference {24'h0, node address} in [255:192], slot = the header's parent slot,
child = the header's child index. It is taken ahead of external transfers.

Egress
------

A beat is taken in a cycle in which ``l1_valid`` and ``l1_ready`` are both high.
While ``l1_valid`` is high and ``l1_ready`` is low, the beat holds. With
``l1_ready`` low for long, the node pipeline stops, then the child registers
fill, then completions wait for room, then the arrival stage stops and
``in_ready`` falls. No transfer and no node is lost, and work resumes when
``l1_ready`` rises.

Registers
---------

APB accesses use ``apb_sel``, ``apb_enable`` and ``apb_ready`` as in AMBA 3
APB, with wait states. The registers live in the core domain. Each access
crosses to it and back by a four-phase handshake, so an access takes about
six ``pclk`` cycles. Addresses are byte addresses. An access to an address
that is not listed, or not a multiple of 4, or a write to a read-only
register, completes with ``apb_slverr`` = 1 and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] enable: 0 holds ``in_ready`` low; transfers already accepted, internal
       arrivals and nodes in flight still complete
   * - 0x004
     - SLOT_LIMIT
     - RW
     - 128
     - [7:0] requested slot limit, 1 to 128; a write whose 32-bit value is
       not 1 to 128 (0x105, for example) is refused with ``apb_slverr``
   * - 0x008
     - STATUS
     - RO
     -
     - [0] busy, [1] a header waits for its slot, [8:2] slot of the waiting
       header, [16:9] open slots, [24:17] slot limit in force, [25] errors
       (from release 1.3): 1 while any of ERR_SLOT, ERR_CLOSED, ERR_CHILD and
       ERR_REF is non-zero, [26] L1 back-pressure seen and [27] ingress full
       seen (from release 2.2), [31:28] 0
   * - 0x00C
     - NODES
     - RW
     - 0
     - [31:0] nodes written (both beats taken), wraps; a write clears it
   * - 0x010
     - ERR_SLOT
     - RW
     - 0
     - [15:0] headers dropped for a slot at or above the limit, saturating;
       [22:16] (from release 1.3) slot of the most recent such header, 0 if
       there was none; a write clears both fields
   * - 0x014
     - ERR_CLOSED
     - RW
     - 0
     - [15:0] child boxes dropped for a closed slot, saturating; a write clears
       it
   * - 0x018
     - ERR_CHILD
     - RW
     - 0
     - [15:0] child boxes dropped for a child index at or above the child count,
       saturating; a write clears it
   * - 0x01C
     - ERR_REF
     - RW
     - 0
     - [15:0] nodes with a child reference outside the metadata window,
       saturating; a write clears it

Unused bits read as 0. Busy is 1 while any slot is open, any transfer is
buffered, a completion is waiting or any node is in the pipeline or the egress
buffer. STATUS[1] rises at the end of the first cycle in which the arrival
stage finds the slot of the external header at the head of the ingress buffer
open. It stays 1 while internal arrivals and the stall cycles of completions
pass, and falls at the end of the cycle in which the arrival stage takes that
header, which can be a few cycles after the slot has closed. STATUS[8:2] reads
0 while STATUS[1] is 0.

Registers in each release. Releases 1.0 to 1.2 have the registers above
without STATUS[25] and ERR_SLOT[22:16], which read as 0 there. Release 1.3
adds both by a functional ECO on release 1.2's layout (ECO 1). No other
register or functional port behaves differently; seven core scan chains are
one flop longer (integration notes, Scan). Releases 1.3 to 2.1 have the same
registers, and STATUS[27:26] read as 0 there. Release 2.2 adds both bits by a
metal-only ECO on release 2.1's layout (ECO 2), built from the layout's spare
cells; no other register, port or scan chain changes. There is no
identification register: software learns the release from the integration
data. A non-zero ERR_SLOT count with a slot field of 0 can only come from
releases 1.0 to 1.2.

ERR_SLOT's slot field (release 1.3). Every header dropped for a slot at or
above the limit in force writes its ``in_slot`` to ERR_SLOT[22:16], also once
the count has saturated, so the field holds the slot of the most recent such
drop since the core reset or the last write to ERR_SLOT. A core reset and a
write to ERR_SLOT clear count and slot together; an APB reset leaves them.
Slot 0 can never be dropped (the limit is at least 1), so a field of 0 means
that no header was dropped.

Errors flag (release 1.3). STATUS[25] is the OR of every bit of ERR_SLOT,
ERR_CLOSED, ERR_CHILD and ERR_REF as they stand when the read is served in
the core domain; it falls once the last of them has been cleared. It is
read-only, as the rest of STATUS.

Counter timing. The counters take their events one core cycle late. A header
or child box that the arrival stage drops in cycle t is counted in ERR_SLOT,
ERR_CLOSED or ERR_CHILD at the end of cycle t + 1, and a node whose beat 1 is
taken in cycle t is counted in NODES at the end of t + 1. A read served in the
cycle in which a counter takes an event returns the count before it, so a
read served in t + 1 misses a drop of cycle t and the next read sees it. A
write to a counter wins against the event that the counter takes in the
write's cycle, and that event is lost. For ERR_SLOT, ERR_CLOSED, ERR_CHILD and
NODES it is a drop checked, or a beat 1 taken, in the cycle before the write.

Back-pressure flags (release 2.2). A write to NODES starts a measurement
window, and two sticky bits of STATUS say whether back-pressure occurred in
it. Both are core-domain registers with these exact rules:

- STATUS[26], L1 back-pressure seen, is 1 once a core cycle with
  ``l1_valid`` = 1 and ``l1_ready`` = 0 has occurred since the last core reset
  or write to NODES. ``l1_ready`` in a cycle with ``l1_valid`` = 0 does not
  count.
- STATUS[27], ingress full seen, is 1 once a core cycle has occurred, since
  the last core reset or write to NODES, in which CTRL.enable = 1 and both
  entries of the ingress buffer are taken, which holds ``in_ready`` at 0 (rule
  5 of the specification's Stalls and back-pressure). ``in_ready`` follows
  CTRL.enable, and the end of a core reset, one cycle late, so it is also 0
  in the first cycle after CTRL.enable becomes 1 and in the first cycle after
  a core reset ends. Such a cycle counts only if the buffer is full in it. A
  cycle with CTRL.enable = 0 never counts. Put at the ports: a cycle counts
  when ``in_ready`` = 0 in it while CTRL.enable = 1, and CTRL.enable was 1
  and the core out of reset in the cycle before; in the first cycle after
  CTRL.enable becomes 1 it counts when the buffer is full, which the ports
  do not show.
- Each flag is taken from its event directly, with no register stage
  between: an event in core cycle t sets the flag at the end of t, so a read
  served in cycle t + 1 or later returns 1. This is one cycle ahead of the
  counters (Counter timing, above).
- A write to NODES clears both flags together with the count. A core reset
  clears them: they are 0 in the first cycle after the reset ends, and a
  read served after a core reset returns 0 in both bits until a new event.
  An APB reset leaves them, and the first read after an APB reset returns
  them as the core holds them. A write to NODES that the APB reset cuts off
  may or may not have taken effect (Resets), and with it the clearing.
- Note that the ingress pushes back for a cycle whenever the arrival stage
  takes an internal arrival while external transfers stream in (rule 5 of
  the specification's Stalls and back-pressure), so sustained traffic sets
  STATUS[27] although L1 never stalls. STATUS[26] stays 0 as long as L1
  takes every beat at once.
- STATUS stays read-only: a write to it completes with ``apb_slverr`` and
  changes neither flag. Bits [31:28] read 0. Releases 1.0 to 2.1 return 0 in
  bits [27:26].

Slot limit. A raised limit takes effect at once. A lowered limit takes effect
only when the core is idle (busy = 0), so that no open tree loses a node whose
header has yet to arrive. Until then the old limit stays in force, and STATUS
shows the limit in force. The limit is checked only on a header that opens a
slot.

When a CTRL write takes effect. The register block performs a write to CTRL
at the ``clk`` edge at which it raises its acknowledge, so CTRL.enable takes
the new value at that edge and ``in_ready`` follows it at the next one. The
acknowledge reaches the APB side through a two-flop synchronizer on
``pclk``, and ``apb_ready`` rises on the ``pclk`` edge after the second
stage has taken it. The first stage cannot take the acknowledge before it
rises, so ``apb_ready`` rises at least two ``pclk`` periods (8 ns) after
CTRL.enable changed, and the access completes one ``pclk`` edge later. Two
``pclk`` periods exceed one ``clk`` period at either grade (941 ps or
888 ps), so by the time a CTRL write's response is seen, CTRL.enable holds
the written value and ``in_ready`` follows it. The bound after the response
is therefore zero ``clk`` cycles. A master that waits 4 ``clk`` cycles after
the response before it relies on ``in_ready``, as the testbench does, waits
longer than it needs to and is within the bound. A core reset that meets the
access can still cut it off (Resets).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Arrivals to one slot in consecutive cycles
     - each is counted; no stall
   * - Internal and external arrival in one cycle
     - internal first; the external transfer stays buffered
   * - Header to an open slot
     - waits until the slot closes (rule 2 above)
   * - Write and read of one header entry
     - cannot meet: a slot's header is read in the cycle after its admission,
       and the arrival stage takes nothing from the completing arrival until
       then
   * - Completion while L1 stalls
     - the node is read when the child registers have room and then waits in
       the pipeline; nothing is lost
   * - APB access during a core reset
     - answered by the APB side with ``apb_slverr``
   * - APB access that meets the start or end of a core reset
     - completes with ``apb_slverr``, or is served normally after the reset.
       An access that the core serves in its last cycles before ``rst_n``
       falls completes normally after the fall, because the APB side sees
       the reset two ``pclk`` edges late. A read returns the data from
       before the reset, and a write's effect is cleared by the reset
   * - Write to CTRL in mid-traffic
     - CTRL.enable changes at the edge at which the core serves the write,
       and ``in_ready`` follows one ``clk`` cycle later, before the APB
       response (When a CTRL write takes effect, above); nothing accepted is
       dropped
   * - Write to SLOT_LIMIT in mid-traffic
     - raise at once, lower when idle (above)
   * - Header dropped for its slot in the core cycle before the one in which
       a write to ERR_SLOT takes effect (release 1.3)
     - the write wins: count and slot both read 0 afterwards, and that drop
       is lost, as an event on any other counter is. A drop checked in the
       write's cycle or later sets both, so count and slot always come from
       the same drops
   * - Counter taking an event (a drop or a beat 1 of the cycle before) in
       the core cycle in which a read is served
     - the read returns the count before the event, and the next read sees
       it. ERR_SLOT's count and slot are read from one cycle
   * - Back-pressure event (``l1_valid`` = 1 with ``l1_ready`` = 0, or the
       ingress full while enabled) in the core cycle in which a write to
       NODES takes effect (release 2.2)
     - the write wins: the flag reads 0 afterwards, and an event in the next
       cycle sets it again
   * - Back-pressure event in the core cycle in which a read is served
       (release 2.2)
     - the read returns the flags as they were before that cycle, and the
       next read sees the event
   * - Write to CTRL that sets enable while the ingress buffer is full
       (release 2.2)
     - ``in_ready`` stays 0, and STATUS[27] is set from the first cycle with
       CTRL.enable = 1, since the buffer is full in it
   * - Write to CTRL that sets enable while the ingress buffer has room
       (release 2.2)
     - ``in_ready`` is 0 in the first cycle with CTRL.enable = 1 and rises
       in the next; STATUS[27] is not set
   * - Write to CTRL that clears enable (release 2.2)
     - from the first cycle with CTRL.enable = 0 no cycle counts for
       STATUS[27], whether or not the buffer is full (``in_ready`` can still
       be 1 in that cycle, since it follows one cycle late)
   * - Header checked in the core cycle in which a write that raises
       SLOT_LIMIT is served
     - judged against the old limit: the new limit is in force from the next
       cycle
