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

Once the base masks are made, a change must leave every cell where it is.
The metal-only mode (``ECO_MODE=metal``) finds the change in the same way,
but builds it from the spare cells that the layout already holds and
changes only metal and vias. It is described in its own section below.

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
       (the spares used, in metal-only mode)
   * - ``spare_cone.py``
     - metal-only mode: cuts the change down to the logic that the layout
       lacks, and turns its mapping onto the spare kinds into Tcl lists
   * - ``metal.tcl``
     - metal-only mode: the ECO stage on the base's final database

Make variables
--------------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO``
     - none, must be set
     - the ECO's name: it names the patch, the build folder, the output
       files and the prefix of the new logic cells. It must be a plain word
       and not the name of a layout stage. The head holds no patch: each
       ECO's patch stays in the commit of its release.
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
   * - ``ECO_MODE``
     - ``functional``
     - ``functional`` adds and removes cells, ``metal`` only wires spares

``make eco-src`` and the other ECO targets stop at once when ``ECO`` is
not set. ``ECO_SCOPE`` has no default because a wrong scope does not
fail. It only leaves changed endpoints out, and the layout would then be
caught no earlier than by the sign-off's equivalence check. ``make eco-layout``,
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
6. The spare clusters are measured against the critical cones of the ECO
   layout, as ``make spare-cones`` measures the release's. The keep-outs
   that hold the cones off the clusters end at fill, so new cells and
   rerouted wires can come near a cluster. The count of clusters within
   2 um of a cone cell is reported and does not stop the build.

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
   * - ``reports/spare_cones.txt``
     - each spare cluster's distance from the critical cones of the ECO
       layout, measured as ``make spare-cones`` measures the release's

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

Metal-only ECOs
---------------

The layout carries clusters of spare cells in its base layers
(specification, Spare cells). Every cluster holds the kinds of the
settings' ``spare_kinds`` and a low and a high tie, and every spare input
sits on the cluster's low tie. A metal-only ECO takes the change that
``find_change.py`` finds, builds it from free spares of those kinds and
routes again only the nets whose pins changed. No cell is added, removed,
moved or resized, and the fill stays as it is.

It is built as a functional ECO is, with ``ECO_MODE=metal``::

    make eco-layout ECO=eco3 ECO_SCOPE=u_regs ECO_MODE=metal
    make eco-views eco-checks ECO=eco3 ECO_SCOPE=u_regs ECO_MODE=metal

The base folder must also hold ``final.v``, the final stage's netlist.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO_REACH``
     - twice ``spare_reach`` (40 um)
     - how far, centre to centre, a spare may lie from the place that its
       gate wants
   * - ``SPARE_MASTERS``
     - the masters of ``spare_kinds`` and ``spare_ties``
     - the cells that the change may be built from. They must be exactly
       the masters of the base's spares.
   * - ``SPARE_PROXIES``
     - from ``spare_cone.py proxies``
     - cells that synthesis may use beside the spare kinds, each of which a
       spare kind stands in for (step 3)

How it is built
~~~~~~~~~~~~~~~

1. ``spare_cone.py cut`` compares the changed cones net by net with the
   nets of the base's ``final.v``. Both netlists are simulated on random
   words from their registers, ports and macro outputs, each word drawn
   with its own bias so that wide decodes take both values, and a net of
   the change is matched with layout nets of the same word (or its
   complement) over the same registers. A match is taken only once z3 has
   proved it, because random words cannot tell a 32-bit compare from a
   constant. The walk starts at each changed endpoint and stops at the
   first net that the layout already has, so only the logic above those
   nets is kept. It is written as a small module, ``spares/change.v``,
   with ``spares/ports.json`` naming the layout nets behind its inputs
   (every proven candidate, such as a signal and its buffered copies) and
   the endpoints behind its outputs. ``reports/spare_cone.txt`` lists the
   cells kept, the nets taken and every proof.

   The change finder picks the changed endpoints by the registers and
   ports that they read, so an endpoint in the scope whose logic changes
   over the same leaves passes it by: in the rehearsal on run R69, a new
   address in the decode changed ``u_regs.slverr_core`` that way, and the
   sign-off's equivalence failed on it (run R70). The cut therefore also
   takes every other endpoint in the scope, compares it with the layout's
   pin by simulation and, where simulation finds no difference, by a z3
   proof, and adds each one not proved equal to the changed endpoints
   (listed in the report). The functional route (``ECO_MODE=functional``)
   has no such step yet: there the sign-off's equivalence is still the
   only check of endpoints over unchanged leaves.
2. Synthesis maps that module onto the spare kinds, with the ties for
   constants (``tools/``). A new register of the change is an input and an
   output of the module, and maps onto a spare flop. The mapper will not
   start without a two-input NAND or NOR, which the spare kinds lack, so it
   is also given a few proxies: AND2, AND3, OR2, OR3, NAND2, NOR2 and AO21
   of the spares' Vt, as far as the spare kinds can stand in for them.
3. ``spare_cone.py tcl`` puts a spare in each proxy's place (an AND2 is an
   AND4 with two inputs on the high tie, a NAND2 the same AND4 and an
   inverter), takes out inverter pairs, and has z3 prove every output of
   the result equal to the mapped module. An AND4 that serves as an AND2
   or AND3 also gets the AND-OR spare that can stand in for it, by the
   specification's mapping rule: an AO22 with its B term on the low tie for
   an AND2, an AO32 with its B term on the low tie for an AND3. Each such
   form is checked on every input word against the kit's Liberty
   functions. It writes the gates, with these forms, as Tcl lists
   (``spares/change.tcl``). A tie becomes the tie of the cluster of the
   spare that reads it.
4. ``metal.tcl`` reads the base's ``final.odb`` and its parasitics. The
   cone's position is the mean place of the changed pins and the drivers
   of the nets that the change reads. Each gate wants the mean place of
   the layout pins it connects to and of its neighbours in the change, and
   is bound to the nearest free spare of its master within ``ECO_REACH``
   of that place. New registers are bound first, since a cluster has one
   flop, then the gates of one form, then the ANDs that may also take an
   AO22 or AO32, each to the nearest free spare of any of its forms. The
   change report names the AND4 that such a spare stands in for. A new
   register takes only a spare flop of its own clock, because the flop
   keeps its scan chain. A spare gate is free while its output is open, a
   spare flop while its D is on its cluster's low tie.
5. Each bound spare's pins leave the tie and join the change's nets, and
   each changed endpoint moves to the net that now drives it. A spare flop
   for a new register leaves its own clock leaf for the nearest leaf below
   the clock gate that the change names (or the ungated tree), unless it
   already sits on one of those, and gets its D. Its scan input, enable
   and chain link stay, so the chains and ``scan_chains.txt`` are
   unchanged. Spares and tie nets are dont_touch, which also bars a change
   of their connections, so the stage lifts the flag for the edit and sets
   it again.
6. The wires of every net whose pins changed are removed and the router
   runs incrementally (global, then detailed) on M2 to M7. The routing and
   antenna checks follow, as in the final stage, and any violation stops
   the stage, because a metal-only change cannot add a diode.
7. The stage compares every cell's master, place, orientation and
   placement status with the start's and stops if any differs or a cell
   was added or removed. It then writes the results and extracts.
8. Slack at the changed pins is read at both corners. There is no repair,
   because every repair command adds or resizes cells. A miss stops the
   stage, and its results are kept as ``$(ECO)_failed.odb`` and the like,
   so that the paths can be read and make does not take them for a
   finished stage. A miss is mended by hand with spares, such as a spare
   buffer on a long wire or, for hold, a spare buffer or inverter pair in
   the path, and the change is made again.

The results have the names of a functional ECO's, and the spare clusters
are measured against the cones of the ECO layout as there
(``reports/spare_cones.txt``). ``reports/$(ECO)_change.txt``
lists the spares used, with their distance from the place that their gate
wanted and from the cone, the clock leaves, the slack at the changed pins
and the nets routed again.

Reach
~~~~~

The plan puts a spare of each kind within ``spare_reach`` of every cell of
the south band. A gate wants a place among the cells that it joins, so
its first spare of a kind lies within that distance. The next ones come
from the neighbouring clusters, about one grid pitch (20 um) farther, and
twice ``spare_reach`` takes them in. On the base of the metal-only
rehearsal (R55, 60 clusters) every point of the south band had at least 4
clusters within 40 um, nine in ten had 8 or more, and half had 13 or more.
Farther spares cost more wire delay than the change's own gates, and such
a change is better made with new base layers.

A change can therefore count on four times a cluster's set near any one
place (4 flops, 4 of each single kind, 8 of each two-per-cluster kind and
20 inverters on that base), and on about twice that in most of the band.
It gets fewer by the banks' channels, where no spare stands. When a kind
runs short the stage stops with a line such as this one (wrapped here),
forced with ``ECO_REACH=4``::

    Error: no free AND4x1_ASAP7_75t_L within 4.0 um of (64.5, 17.7) um for gate:_02_;
    the change needs 1 of that kind, 0 are free within 4.0 um of the cone at
    (81.8, 18.5) um, and the nearest free one is spare_c03_and4_0 at 10.2 um

Such a change is then split, or made as a functional ECO.

Limits
~~~~~~

- Only changes of logic and new ``DFFHQN`` registers. A changed output
  port, a changed clock of an existing register or a removed register
  stops ``spare_cone.py``.
- A new register needs a clock gate or ungated leaf that existing scan
  flops already use, and a spare flop of the same clock within reach (the
  APB block's flop is on ``pclk``, every other on ``clk``). It keeps the
  spare flop's chain, and with it the spare's scan enable.
- Logic that the change no longer reads stays in place and keeps driving
  its nets, now without a load at the changed pins.
- The stage repairs no timing (see step 8).
- ``z3`` must be installed. Without it no net is taken over and the cut
  stops.

Sign-off of a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its configuration is written as a functional ECO's (next section), with
these differences:

- ``[frozen]`` keeps ``base_layers``, ``pins`` and ``outline`` against the
  release's final layout, and needs no ``except``, since no cell is added,
  removed or moved. Its start is the release's ``final.def``, which holds
  the same layout as ``final.odb``: the sign-off's OpenROAD cannot read the
  router's database (schema 0.139 against its 0.129).
- The goals hold cells added, removed, moved and resized at 0.
- The project writes no check of its own of what ``[frozen]`` checks.

Release 2.2's configurations, ``signoff/bru_eco2_1125.toml`` (888 ps) and
``signoff/bru_eco2.toml`` (941 ps) in commit c2948b8, are the example. Their
``[vars]`` name the ECO's folder and the release's, so that a run on another
folder gives them with ``-D``. The rehearsal's configuration,
``signoff/bru_active.toml`` in commit 4dafa08 (run record R55), is not kept
at the head either.

Release 2.2: ECO 2
------------------

Release 2.2 is ECO 2 made in metal alone on release 2.1's final database,
at commit c2948b8 (release run R59). There, its patch ``eco/eco2.patch``, a
``patch -p1`` diff of the RTL, the reference model, the case generator, the
testbench and its README, stood beside a tree that still built release 2.1,
and ``make signoff`` built it with::

    make eco-layout ECO=eco2 ECO_SCOPE=u_regs ECO_MODE=metal
    make eco-views eco-checks ECO=eco2 ECO_SCOPE=u_regs ECO_MODE=metal

before it signed off release 2.1 and release 2.2 at both grades. The work
is recorded in `R57 onwards: ECO 2 in metal alone <../runs/r57_eco2.rst>`_.

ECO 2 has since been folded into the tree for release 3.0, exactly as the
patch had it: the tree's RTL, model, cases and testbench are release 2.2's.
The patch, its two sign-off configurations and the Makefile's ECO 2 path
are gone from the head and stay in commit c2948b8. Its fault,
``tests/faults/eco2_nodes_clear.patch``, now patches ``rtl/bru_regs.v`` and
is planted by the release's own configurations. The metal-only route
itself (the cut, the mapping, the binding and the stage) stays here for
the next late change.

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
