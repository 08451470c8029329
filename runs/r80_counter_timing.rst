R80: counter timing of release 4.0 at the ports
================================================

The interface specification said that an error counter, like a
back-pressure flag, takes an event at the end of the core cycle in which it
happens, and that a write to a counter wins against an event of its own
cycle. The RTL counts a cycle later. The arrival stage registers its three
error pulses (``err_slot``, ``err_closed``, ``err_child``) from the check of
the cycle, together with the slot of the dropped header, and the register
block counts them at the next edge. The node writer registers ``node_done``
from the beat-1 handshake in the same way, so NODES counts a cycle after
beat 1 is taken. The statement of work fixes no cycle for a count, every
drop and every node is still counted, and count and slot still come from the
same drops, so the documents were corrected and the RTL stays as release
4.0 has it.

The run drives the whole block (release 4.0's RTL at 95a315d, two lanes) in
Verilator with ``runs/r80_probe.sv``: SLOT_LIMIT written to 0x105 and then
to 1, then 300 headers to slots 1 to 127 and round again, back to back, so
that the arrival stage drops one a cycle. ERR_SLOT is read and then written
in the stream and read once more after it. The probe prints each drop's
check cycle from the arrival stage, each cycle in which ERR_SLOT takes a
drop and each cycle in which the register block serves an access. It is
built and run from the checkout with::

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --top-module r80_probe <design.json's files> rtl/models/*.v \
        tb/verilator_cells.v runs/r80_probe.sv
    obj_dir/Vr80_probe

Lines from its output::

    APB write 0x004: rdata 0x00000000, slverr 1
    cycle 123: drop checked, slot 1
    cycle 147: drop checked, slot 25
    cycle 148: ERR_SLOT takes a drop, count before 24
    cycle 148: served  read 0x010, read value 0x00180018
    cycle 171: drop checked, slot 49
    cycle 172: drop checked, slot 50
    cycle 172: ERR_SLOT takes a drop, count before 48
    cycle 172: served write 0x010, read value 0x00300030
    cycle 173: ERR_SLOT takes a drop, count before 0
    cycle 422: drop checked, slot 46
    cycle 448: served  read 0x010, read value 0x002e00fb

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - The specification before
     - The block (R80)
   * - Read of ERR_SLOT served in cycle 148, drops checked in 123 to 147
     - count 25, slot 25
     - count 24, slot 24 (0x00180018)
   * - Write to ERR_SLOT served in cycle 172
     - loses the drop of 172 (slot 50)
     - loses the drop of 171 (slot 49), counts that of 172
   * - Read after the stream, drops checked in 172 to 422
     - count 250
     - count 251, slot 46 (0x002e00fb)
   * - SLOT_LIMIT written 0x105
     - not stated
     - refused with ``apb_slverr``

The interface specification now gives the counters' timing in a paragraph
of its own under Registers, and the two rows of Where requests meet follow
it. Five more rules that a reader had to guess were checked against the
RTL and are now stated: the metadata window is compared as
40-bit numbers without wrapping (``bru_node_writer`` counts a reference
past 2^40 - 1 as outside), SLOT_LIMIT refuses every write whose 32-bit value
is not 1 to 128, STATUS[1] and STATUS[8:2] follow the external header at
the head of the ingress buffer (``bru_arrival``), an access that the core
serves just before ``rst_n`` falls completes normally after the fall
(``bru_apb`` sees the core reset through a two-flop synchronizer), and an
offered transfer may be withdrawn, since ``in_ready`` does not look at
``in_valid``. A sixth item is a rule for the bounds unit: a header at or
above the slot limit is dropped, and if it belongs to a child node its
parent never closes and a later header to the parent's slot stops the
ingress until a core reset. The interface now forbids such a header (rule 5
of Ingress), and the integration notes name five rules. The README's skew
limit is the own check's 80 ps, with 65 ps as the aim.

Not run: the probe covers ERR_SLOT and SLOT_LIMIT only. NODES, ERR_CLOSED
and ERR_CHILD, STATUS[1], the window compare and the access at a core reset
rest on reading the RTL named above. No layout, sign-off or testbench run
was made, since no design file changed.
