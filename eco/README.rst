Functional ECOs
===============

Release 1.3 is release 1.2's routed database with one functional change,
ECO 1, made without a new layout. Release 1.2 stays frozen: its RTL, its
testbench and the layout scripts under ``flow/`` are as they were, and
``make final`` still rebuilds its database byte for byte. The change lives
here and is applied to copies.

ECO 1
-----

ERR_SLOT[22:16] keeps the slot of the most recent header dropped for a slot
at or above the limit in force, and STATUS[25] is 1 while any error counter
is non-zero (interface specification, Registers).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco1.patch``
     - the change to the RTL (``bru_regs``, and one port connection in
       ``bru``), the reference model and the case generator, for
       ``patch -p1`` in a copy of the tree
   * - ``design_json.py``
     - writes the copy's design description, with its paths and the
       testbench's ``+cases`` moved into the copy
   * - ``find_change.py``
     - compares the copy's synthesized netlist with release 1.2's, register
       by register, and writes the change as a Tcl list
   * - ``eco1.tcl``
     - the ECO stage on release 1.2's final database
   * - ``../signoff/bru_eco1.toml``
     - the ECO's sign-off configuration

How it is built
---------------

``make eco-src`` copies ``design.json``, ``rtl/``, ``tb/`` and ``tests/`` to
``build/bru-eco1/src``, applies the patch with no fuzz (a hunk that no longer
applies stops the build, and CI with it), generates the testbench cases
again from the patched model, and writes ``build/bru-eco1/design.json``.
``make eco-synth`` synthesizes the copy with the script and settings of
release 1.2.

``make eco-layout`` then finds and applies the change:

1. ``find_change.py`` reads both synthesized netlists. A register that is
   new, or a timing endpoint inside the changed unit (``ECO_SCOPE``, here
   ``u_regs``) whose logic now reads other registers than before, is
   changed; the logic cones of those endpoints are copied from the new
   netlist, down to registers and ports. Endpoints outside the scope whose
   cones differ are listed in ``reports/change.txt`` and left as they are:
   their RTL did not change, and the equivalence check of the sign-off
   proves the whole netlist against the patched RTL.
2. ``eco1.tcl`` reads release 1.2's ``final.odb`` and its parasitics for
   both corners and removes the fill. It creates the new registers as the
   scan flop of the same drive, and the copied cells (named with ``eco1_``
   after their unit), joins them to the existing registers by name, moves
   each changed endpoint to its new logic and removes the logic that no
   longer drives anything.
3. Each new cell is placed at the mean place of the cells it connects to.
   Each new flop is hung on the leaf of its clock gate's tree nearest to it
   and stitched into a core chain, one flop a chain, between the two
   neighbours of the link that lie nearest to it, so that the chains stay
   within one flop of each other. The tester's chain file is written again.
4. Every start cell and every net whose pins did not change is held
   (``dont_touch``) while ``repair_design``, setup repair and hold repair run,
   so repair acts on the change alone. The start cells are then LOCKED
   around ``detailed_placement``, so only new cells move.
5. The wires of every net whose pins changed or moved are removed and the
   router runs incrementally (global, then detailed). Fill, the routing and
   antenna checks and extraction follow, as in the final stage.

``eco1.tcl`` repeats a few steps of the repair ECO stage ``flow/eco.tcl``
(the nets' pin signatures, the rerouting of nets whose pins changed, fill
and its checks) instead of sharing them, because ``flow/`` stays as release
1.2 has it.

``reports/eco1_change.txt`` lists the cells added and removed, the repair's
cells, the nets routed again, the clock leaves and the scan links;
``reports/eco1_before.txt`` and ``reports/eco1.txt`` give the slack before
and after. ``make eco-views`` writes the hand-off views of the ECO layout by
release 1.2's rules, and ``make eco-checks`` runs the project's own checks
on it.
