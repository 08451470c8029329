Functional ECOs
===============

A functional ECO changes what the block does on a released layout, without
a new layout. The change is written as a patch to the tree and applied to a
copy, so the tree as committed still builds the release. The copy is
synthesized, the change is found by comparing that netlist with the
release's register by register, and the ECO stage applies it to the
release's final database with every other cell locked. The result is a
routed, filled and extracted layout whose cells and wires are the
release's but for the change.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco.mk``
     - the make rules, included by the Makefile
   * - ``design_json.py``
     - writes the copy's design description, with its paths and the
       testbench's ``+cases`` moved into the copy
   * - ``find_change.py``
     - compares the copy's synthesized netlist with the base's, register by
       register, and writes the change as Tcl lists (``change.tcl``)
   * - ``eco.tcl``
     - the ECO stage on the base's final database
   * - ``picture.tcl``
     - draws the ECO's new logic, registers and repair cells over the layout

Make variables
--------------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO``
     - ``eco2``
     - the ECO's name: it names the patch, the build folder, the output
       files and the prefix of the new logic cells. It must be a plain word
       and not the name of a layout stage.
   * - ``ECO_PATCH``
     - ``eco/$(ECO).patch``
     - the change, for ``patch -p1`` in a copy of the tree
   * - ``ECO_SCOPE``
     - none, must be set
     - the instances whose RTL the patch changes (``u_regs``), one or more
   * - ``ECO_BASE``
     - ``build/bru``
     - the release layout's folder, which must hold ``final.odb``,
       ``final.spef``, ``scan_chains.txt`` and ``synth.v``
   * - ``ECO_BUILD``
     - ``build/bru-$(ECO)``
     - the ECO's own folder

``ECO_SCOPE`` has no default because a wrong scope does not fail. It only
leaves changed endpoints out, and the layout would then be caught no
earlier than by the sign-off's equivalence check. ``make eco-layout``,
``eco-views`` and ``eco-checks`` stop at once when it is not set, and
``make eco-src`` stops with one line naming the patch when the patch is
not there.

The base is read as it stands. These rules never rebuild it: its files are
stamped as inputs, so an ECO is made again when they change, but nothing
here writes them.

How it is built
---------------

``make eco-src`` copies ``design.json``, ``rtl/``, ``tb/`` and ``tests/``
to ``$(ECO_BUILD)/src``, applies the patch with no fuzz (a hunk that no
longer applies stops the build), generates the testbench cases again from
the patched model and writes ``$(ECO_BUILD)/design.json``. It also writes
``design_888.json`` (named by ``CLK_PERIOD_PS``), the same description at
the layout's clock period, for a sign-off at that grade. ``make eco-synth``
synthesizes the copy with the release's script and settings.

``make eco-layout`` then finds and applies the change:

1. ``find_change.py`` reads both synthesized netlists. A register that is
   new, or a timing endpoint inside the scope whose logic now reads other
   registers or ports than before, is changed, and the logic cones of
   those endpoints are copied from the new netlist down to registers and
   ports. Endpoints outside the scope whose cones differ are listed in
   ``reports/change.txt`` and left as they are, because synthesis
   restructures some cones of unchanged RTL freely. A removed register or
   a changed port stops it.
2. ``eco.tcl`` reads the base's ``final.odb`` and its parasitics for both
   corners and removes the fill. It creates each new register as the scan
   flop of the same drive and Vt, creates the copied cells (named with the
   ECO's name after their unit, such as ``u_regs.eco2__1059_``), joins
   them to the existing registers by name, moves each changed endpoint to
   its new logic and removes the logic that no longer drives anything.
3. Each new cell is placed at the mean place of the cells it connects to.
   Each new flop hangs on the leaf of its clock tree nearest to it, below
   its clock gate or on the clock's ungated part. It is stitched into a
   shortest chain of its clock, between the two neighbours of the link
   that lie nearest to it, so the core chains stay within one flop of each
   other. The tester's chain file is written again, with a header line
   that names the ECO.
4. Every start cell and every net whose pins did not change is held
   (``dont_touch``) while ``repair_design``, setup repair and hold repair
   run, so repair acts on the change alone. Only hold misses are mended,
   as in the route stage. The start cells are then LOCKED around
   ``detailed_placement``, so only new cells move.
5. The wires of every net whose pins changed or moved are removed and the
   router runs incrementally (global, then detailed). Fill, the routing
   and antenna checks and extraction follow, as in the final stage.

``eco.tcl`` repeats a few steps of the repair ECO stage ``flow/eco.tcl``
and of the final stage (the nets' pin signatures, the rerouting of nets
whose pins changed, fill and its checks). When those scripts change, it
must be brought into step by hand.

The results are in ``$(ECO_BUILD)``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``$(ECO).odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - the ECO layout
   * - ``scan_chains.txt``
     - each chain's flops in shift order, for the tester
   * - ``change.tcl``, ``reports/change.txt``
     - the change that ``find_change.py`` found
   * - ``reports/$(ECO)_change.txt``
     - the cells added (registers, logic, repair) and removed, the nets
       routed again, the legalizing distance, the clock leaves and the
       scan links
   * - ``reports/$(ECO)_before.txt``, ``reports/$(ECO).txt``
     - slack at both corners before and after, the clock figures and the
       cell and net counts
   * - ``$(ECO).png``, ``$(ECO)_cells.png``
     - the layout, and the ECO's cells over it

``make eco-views`` writes the hand-off views of the ECO layout by the
release's rules into ``$(ECO_BUILD)/views``, and ``make eco-checks`` runs
the project's own checks on it.

Restrictions
------------

- A new register must synthesize to a ``DFFHQN`` flop, which has a scan
  twin. Any other kind stops the stage.
- Registers cannot be removed and ports cannot change.
- A new flop needs a clock gate or an ungated clock leaf that existing
  scan flops already use, and a chain on its clock.
- The cells picture fails when a cell that the change report lists is not
  in the DEF. An empty group is drawn with a count of 0.

The next ECO
------------

The next ECO is made on release 2.0's database, ``build/bru/final.odb`` of
its layout. Its patch is ``eco/eco2.patch``, a ``patch -p1`` diff against
the tree at release 2.0's commit that changes the RTL, the reference model,
the case generator and the bench README together. It is built with::

    make eco-layout ECO=eco2 ECO_SCOPE=u_regs
    make eco-views eco-checks ECO=eco2 ECO_SCOPE=u_regs

with the scope set to the instances that the patch touches.

Its sign-off configuration, ``signoff/bru_eco2.toml``, must hold:

- the grade's locked limits (``signoff/bru_1125.limits.toml`` at 888 ps,
  ``signoff/bru.limits.toml`` at 941 ps) and ``signoff/bru.common.toml``,
  by ``include``, as the release's configurations have them;
- the copy's design description (``build/bru-eco2/design_888.json`` at
  888 ps, ``build/bru-eco2/design.json`` at 941 ps) and, under
  ``[files]``, the ECO's ``synth.v``, ``eco2.def`` and ``eco2.gds``;
- the modes ``func`` and ``shift`` with ``CLK_PERIOD_PS`` in their
  ``vars``, as ``signoff/bru.toml`` and ``signoff/bru_1125.toml`` have
  them;
- the faults, each with ``build = "make eco-src ECO=eco2"`` so that the
  fault is planted in the copy. The bench runs of the copy carry its cases
  in their names (``test=slot_limit,cases=cases``), and so does the power
  workload (``test=workload,cases=cases``);
- a ``[frozen]`` table whose start is release 2.0's ``build/bru/final.def``,
  keeping the ports, pins, pin order, outline, placement and clock tree.
  Its ``except`` lists by name the cells that the ECO removes and the
  flops that it adds to the clock tree (``removed:`` and ``registers:`` in
  ``reports/eco2_change.txt``), and its ``reason`` says what the change
  replaces and adds;
- the goals of the ECO's job: cells added and removed, cells moved (0),
  nets routed again, clock latency and skew, power, placed cells, and
  coverage and mutants at least the release's.

Releases 1.2 and 1.3
--------------------

Release 1.3 is release 1.2's routed database with ECO 1 (ERR_SLOT[22:16]
and STATUS[25]), made by the first version of this machinery at commit
f89542d and signed off in release run R38. ECO 1 has since been folded into
the tree, so its patch and sign-off configuration are gone from it. The
work is recorded in `R36 onwards: functional ECO 1 on release 1.2's layout
<../runs/r36_eco1.rst>`_ and `R38: release run of release 1.3
<../runs/r38_release.rst>`_, and the committed ``runs/eco1_cells.png``
shows ECO 1's cells.

Both releases stay buildable from their own commits. For release 1.3, clone
the repository beside the project's checkout (so that the sign-off finds
the locked limits), check out f89542d and link ``build/`` in the clone to
an empty folder. There, as that commit's README says, ``make eco-views``
builds release 1.2's layout, the ECO 1 copy, its synthesis, the change,
the ECO layout in ``build/bru-eco1`` and its views, and ``make signoff``
signs off both layouts with that commit's ``signoff/bru.toml`` and
``signoff/bru_eco1.toml`` and runs the own checks on the ECO layout.
Release 1.2 is built the same way from ce3bafb with ``make final views``,
or from f89542d, whose tree still builds it. R38 rebuilt both from empty
caches and compared the results byte for byte (R38: release run of release
1.3, Byte for byte).
