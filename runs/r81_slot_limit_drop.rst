R81: a header dropped at the slot limit, and what follows it
============================================================

Rule 5 of the bounds unit's rules in the interface specification said that
after a header is dropped at the slot limit, the next header to "one of
their slots" (the dropped node's and its ancestors') waits forever. The
dropped node's own slot was never opened, so a later header to it is
checked like any other header, as the arrival stage table of the same
specification says: dropped again while its slot is at or above the limit,
opened once the limit lies above it. In ``bru_arrival`` a header waits only
when ``sel_open`` is set, and ``opens`` and ``err_slot`` both cover a closed
slot. Only the slots of the ancestors stay open, so only a header to one of
them stops the ingress. A dropped root has no ancestors, and nothing waits.
The rule and its summary in the integration notes now name the ancestors'
slots. The RTL stays as release 4.0 has it.

The run drives the whole block (release 4.0's RTL at aa1f46b, two lanes) in
Verilator with ``runs/r81_probe.sv``. SLOT_LIMIT is written to 64 and L1 is
always ready. The probe sends, in order:

#. a root header to slot 100, its six boxes, a second root header to slot
   100, and then a root node in slot 3 with its six boxes;
#. a root header to slot 5 (parent P), the header of its child 0 to slot 100
   (child C), P's boxes 1 to 5 and a root header to slot 100;
#. a write of 128 to SLOT_LIMIT, then a root node in slot 100;
#. a header to slot 5, then root headers to slots 10 onwards, each offered
   for up to 500 cycles;
#. a core reset, then a root node in slot 7.

It is built and run from the checkout as R80 is, with ``r81_probe`` as the
top module. Lines from its output::

    cycle 82: header to slot 100 dropped
    cycle 96: header to slot 100 dropped
    cycle 98: header to slot 3 opens it
    cycle 125: node 0x2028 written to L1
    cycle 218: APB  read 0x010: rdata 0x00640002, slverr 0
    cycle 248: header to slot 100 dropped
    cycle 260: header to slot 100 dropped
    cycle 322: header to slot 100 opens it
    cycle 349: node 0x6028 written to L1
    cycle 394: APB  read 0x008: rdata 0x03000201, slverr 0
    cycle 470: header to slot 5 waits, slot open
    cycle 471: header to slot 10 accepted
    cycle 472: in_ready low
    cycle 974: header to slot 11 not accepted, in_ready low for 501 cycles
    cycle 994: APB  read 0x008: rdata 0x0b000217, slverr 0
    cycle 1075: in_ready high
    cycle 1103: node 0x8028 written to L1

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Rule 5 before
     - The block (R81)
   * - Second root header to slot 100 after a dropped root
     - waits forever, ``in_ready`` low
     - dropped (ERR_SLOT 2, slot 100); ``in_ready`` stays high and the node
       in slot 3 is written
   * - Root header to slot 100 after the dropped child C
     - waits forever, ``in_ready`` low
     - dropped (ERR_SLOT 4)
   * - Root header to slot 100 after SLOT_LIMIT = 128
     - waits forever, ``in_ready`` low
     - opens the slot; the node is written (NODES 2)
   * - P, the parent of C, in slot 5
     - never completes
     - never completes (STATUS: busy, one slot open)
   * - Header to slot 5
     - waits forever, ``in_ready`` low
     - waits; one more header enters the buffer, then ``in_ready`` is low
       for the 501 cycles watched (STATUS: a header waits for slot 5)
   * - Core reset
     - ends the wait
     - ``in_ready`` rises and a node in slot 7 is written

``in_ready`` was high through the first three steps and fell only behind
the header to slot 5. The ERR_CLOSED count of 6 after step 1 is the six
boxes to the closed slot 100.

A first draft of the probe changed its inputs with nonblocking assignments
at the rising edge and reported as accepted a header that the block never
took, the first one after each APB access. Its output was discarded. The
probe now changes its inputs at the falling edge and reads ``in_ready``
there.

Not run: the probe uses two lanes and one depth of tree. A dropped node
deeper in the tree (a grandparent's slot) rests on the same reading of
``bru_arrival``, since a node's slot stays open until its last child
arrives. No layout, sign-off or testbench run was made, since no design
file changed.
