R36 onwards: functional ECO 1 on release 1.2's layout
=====================================================

Release 1.3 adds two register fields without a new layout: ERR_SLOT[22:16]
keeps the slot of the most recent header dropped for a slot at or above the
limit, and STATUS[25] flags any non-zero error counter (interface
specification, Registers). The change is made on release 1.2's final
database, the one that run R34 signed off and that make rebuilds from
release 1.2's commit and from release 1.3's. The RTL, model, case generator
and bench README changes are ``eco/eco1.patch``, applied to a copy under
``build/bru-eco1/src``; the ECO stage is ``eco/eco1.tcl``; the sign-off
configuration is ``signoff/bru_eco1.toml``.

Release 1.2 was left frozen through this work. Its RTL (commit a080cd9),
testbench and layout scripts stayed as they were, ``make final`` rebuilt its
database byte for byte, and ``make signoff`` signed it off with
``signoff/bru.toml`` beside the ECO layout. Release 1.3's RTL is that RTL
with the patch applied. The copy is synthesized, the change is found by
comparing its netlist with release 1.2's register by register, and the
scripted stage applies it to release 1.2's final database with every other
cell locked, which the sign-off holds it to with ``[frozen]`` on release
1.2's layout (``eco/README.rst`` gives the stage's steps). The ECO's cells
are drawn over the layout in ``runs/eco1_cells.png``.

The change in the RTL
---------------------

``bru_regs`` gains ``err_slot_last[6:0]`` under the ERR_SLOT counter's clock
gate (enable unchanged: reset, clear, drop), cleared with the count and
loaded on every drop. Its data is the arrival stage's header-write address,
which is loaded every cycle from the slot of the transfer that the stage
checks, as ``err_slot`` is registered from that check, so both line up in
the cycle in which ``err_slot`` is high. The read multiplexer returns it in
ERR_SLOT[22:16], and STATUS[25] is the OR of the four counts. The first
version also ORed the slot field into STATUS[25]; the review (design review,
E2) showed that a slot field is never non-zero while its count is 0, so the
term served nothing, and it was taken out before the layout attempts below
that count.

How the netlist change is found
-------------------------------

The patched copy is synthesized with release 1.2's script and settings
(47,273 cells against 47,534; synthesis restructures some cones freely).
``eco/find_change.py`` then reads both netlists with the kit's LEF pin
directions and compares every timing endpoint (register data and clock
pins, clock gate enables, macro inputs, output ports) by the set of
registers and ports that its logic reads:

.. code-block:: text

   registers: 13041 before, 13048 after
   added registers (7): u_regs.err_slot_last[0..6]$_SDFFE_PP0P_
   changed endpoints (22): the 7 new flops' D and CLK,
     u_regs.rdata_core[16..22]: reads 1 more (u_regs.err_slot_last[k])
     u_regs.rdata_core[25]: reads 64 more (the four counts)
   endpoints outside u_regs whose leaves differ, left as they are (18)
   logic cells copied: 139

The 18 endpoints outside ``u_regs`` are ``exp_q[7]`` of four requantizer
planes and 14 ``u_union.bank_union_q`` bits: synthesis of the unchanged
RTL shared their logic differently this time, so one plane's cone reads
390 more registers and another's 390 fewer. Their RTL did not change, so
release 1.2's logic is kept for them, because the change is taken only
within the unit that the patch changes (``ECO_SCOPE``, here ``u_regs``).
The sign-off's equivalence and RTL checks of the whole ECO netlist against
the patched RTL are what show that this is right, and both pass.

ECO attempts
------------

Each attempt is one run of ``make eco-layout`` (about 20 s for the stage)
on release 1.2's final database and the flow's extraction for both corners.
Slack is the router's timer on the flow's extraction, before (release 1.2)
and after the ECO.

.. list-table::
   :header-rows: 1

   * - Attempt
     - RTL
     - Cells added (repair)
     - Removed
     - Nets routed again
     - Routing violations
     - Outcome
   * - 1
     - STATUS[25] with the slot field
     - 142 (5 hold)
     - 9
     - 322
     - 55 in the first pass, 0 after the third
     - sign-off trial on logic and timing: frozen failed on the 9 removed
       and 7 added cells (no exceptions listed yet) and nothing else; the
       trial read a layout that was rewritten while it ran, so its other
       results are not counted
   * - 2
     - STATUS[25] from the counts (kept)
     - 146 (6 hold)
     - 9
     - 327
     - 0 after the third pass
     - exceptions listed by name; sign-off trials: everything but power and
       IR on the first (the power workload named the run without its
       ``+cases`` plusarg), everything but the record on the full run
       (below); the own checks 9 of 9

Attempt 2, slack from the flow's reports (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS
     - +20.9
     - +20.7
     - +16.7
     - +16.7
   * - FF
     - +81.1
     - +81.1
     - +4.0
     - +4.0

From ``reports/eco1_change.txt``:

.. code-block:: text

   cells of the change: 146 added (7 registers), 9 removed
   cells added by repair: 6
   nets routed again: 327
   legalizing moved the new cells from their first places by 0.42 um in the median, 5.13 um at most
   scan links: chains 4 to 10, one new flop each, after u_regs.err_* and u_arrival.hdr_wait_slot_q flops

The hold repair reported 20 endpoints under its 10 ps margin and "unable to
repair all": those are release 1.2's own endpoints, which the stage holds
untouched (release 1.2's worst hold at FF is +4.0 ps, under the margin);
the new endpoints were repaired with 6 delay cells. The sign-off counts 152
added cells (146 and the 6 hold cells), 9 removed, none moved or resized,
and 358 nets routed again; it counts the clock leaf and the nets whose
wires the router touched, where the stage counts nets whose pins changed.

Sign-off trial of attempt 2
---------------------------

``signoff run signoff/bru_eco1.toml -j 8`` (full, not recorded): every
group passed but record, which needs a first ``--record``: frozen 7 of 7
(with the 16 exceptions), equiv 6 of 6, rtl 6 of 6, slack 42 of 42, goals
14 of 14, mutants 90%, lines 100%, branches 98.53%, power 67.053 mW. Against
release 1.2 (R34):

.. list-table::
   :header-rows: 1

   * - Figure
     - R34 (release 1.2)
     - ECO 1 trial
   * - setup, func, SS / TT / FF (ps)
     - +28.7 / +162.5 / +222.6
     - +28.7 / +161.2 / +222.8
   * - hold, func, SS / TT / FF (ps)
     - +21.3 / +14.6 / +6.9
     - +21.0 / +13.4 / +6.9
   * - setup, shift, SS (ps)
     - +205.4
     - +149.8
   * - placed cells
     - 54,188
     - 54,331
   * - power (mW)
     - 67.048
     - 67.053
   * - clock insertion, skew at SS (ps)
     - 219.1, 31.6
     - 219.2, 31.6
   * - wire length (um)
     - 526,958
     - 527,982

The shift mode's worst setup moved to the pclk-to-clk bound from
``u_apb.addr_hold[3]`` to ``u_regs.limit_active[2]``: the copied read
decode joins the address flops' outputs, whose inverter and rebuffer now
drive more loads. It keeps 149.8 ps; the functional mode's worst is
unchanged.

The own checks on the ECO layout (``make eco-checks``): 9 of 9. Liberty
views within 0.4 ps of flat timing over 4,272 arcs; scan shift through all
17 chains, 12,994 flops; chains 4 to 10 at 807 flops, the others at 806 and
91, so the core chains stay within one flop (the floorplan and scan
check's tolerance); clock tree 230.2 ps insertion, 64.7 ps skew.

Tests of the patched copy
-------------------------

The new content sits in existing runs (the bench has twelve), so
``tb/bru_tb.sv`` is unchanged; its README in the copy says what each run
covers from release 1.3. Every new check was seen to fail on a bad design,
in copies outside the project:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
   * - release 1.2's RTL
     - core_reset, apb_reset, slot_limit, errors, random (both seeds)
   * - slot field not loaded once the count saturates
     - slot_limit
   * - a write clears the count but not the slot
     - core_reset, slot_limit, errors
   * - a drop wins over a meeting write (count and slot)
     - slot_limit, errors
   * - STATUS[25] without ERR_SLOT, ERR_CLOSED, ERR_CHILD or ERR_REF (each)
     - errors, and others per counter
   * - slot cleared by an APB reset
     - core_reset, apb_reset
   * - slot taken one cycle early
     - core_reset, apb_reset, slot_limit, errors
   * - a drop wins over a meeting write for the slot field only
     - none: not caught (listed)

The last one needs the core cycle in which a write takes effect, which the
bench cannot place through the asynchronous APB crossing. The sign-off
configuration plants one ECO fault itself (``tests/faults/eco1_slot_bit.patch``,
bit 0 of the slot lost), which the copy's slot_limit run must catch. ERR_SLOT
is not read in the first core cycle after a core reset (the bench's own
access there is a fixed read of CTRL); it is read 16 ``pclk`` cycles later.
The new branch of the slot field's hold arm (``bru_regs``, the load
condition's false arm) cannot be reached, as for the other counters, since
the gated clock ticks only on reset, clear or a drop; branch coverage stays
above R34's because the short core resets of ``core_reset`` reach the APB
side's time-out branch, which depends on the clock phases (3 of 6 resets
reach it).

R37: the closing sign-off
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit eb6a57a rebuilt what had
changed (release 1.2's database and views, and the ECO layout, were
unchanged) and signed off both configurations, one after the other since
both write ``runs/signoff.csv``, then ran the own checks on the ECO layout.

Release 1.2 (``signoff/bru.toml``): SIGNOFF PASS, 29 groups, figures equal
to R34's (``runs/signoff.csv`` unchanged for ``bru``).

ECO 1 (``signoff/bru_eco1.toml``), first recorded::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       7 of 7 items passed
            placement: frozen.except allows 9 changes
            clock_tree: frozen.except allows 7 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        14 of 14 items passed
    PASS  faults       1 of 1 items passed
            eco1_slot_bit caught by bench:run/test=slot_limit,cases=cases:
            read 007e0004, expected 007f0004
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bru_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

(the other groups, placement, size, structure, grid, crossings,
parasitics, electrical, corners, macros, routing, constrained, exceptions,
clocks and sdc, passed as well). The goal on branch coverage was written as
98.51% for R37 and tightened to R34's 98.513% after it; the figure is
98.529%.

Before and after, release 1.2 (R34) against release 1.3 (R37):

.. list-table::
   :header-rows: 1

   * - Figure
     - R34
     - R37
   * - setup slack, worst (ps)
     - +28.7
     - +28.7
   * - hold slack, worst (ps)
     - +6.9
     - +6.9
   * - cells added, removed, moved, resized
     - n/a
     - 152, 9, 0, 0
   * - nets routed again
     - n/a
     - 358
   * - placed cells
     - 54,188
     - 54,331
   * - registers (synthesis)
     - 12,991
     - 12,998
   * - cell area (um2)
     - 9,333.8
     - 9,346.9
   * - wire length (um)
     - 526,958
     - 527,982
   * - power (mW)
     - 67.048
     - 67.053
   * - clock insertion, skew, sign-off at SS (ps)
     - 219.1, 31.6
     - 219.2, 31.6
   * - clock insertion, skew, own check over SS, TT, FF (ps)
     - 230.2, 64.7
     - 230.2, 64.7
   * - IR drop
     - 0.81%
     - 0.81%
   * - lines, branches, mutants
     - 100%, 98.51%, 90%
     - 100%, 98.53%, 90%
   * - Liberty views against flat timing (ps)
     - 0.5
     - 0.4
   * - scan flops, chains
     - 12,987; 16 x 806, 91
     - 12,994; 7 x 807, 9 x 806, 91

Own checks on the ECO layout in the same make run, all 9 passed (``checks:
all 9 passed``); make ended with status 0 after 2,566 s::

    PASS utilization: placed 61.0%, starting 55.9% (target 56 +- 2.5%)
    PASS slvt_share: 23.7% SLVT (12861 of 54331 cells, limit 32%)
    PASS clock_tree: worst insertion 230.2 ps (limit 350), worst skew 64.7 ps
      (limit 80) over SS, TT and FF, parasitics from SPEF
    PASS pin_match: west 269, east 363, south 120; ... off track R0 0, MY 0
    PASS abstract: 0 shapes outside the outline or misplaced
    PASS scan_shift: 17 chains, 12994 flops (netlist 12998 flops, 4
      synchronizer flops), 0 chains shift wrongly
    PASS xstate: 0 of 6 control outputs unknown after the reset
    PASS liberty_views: build/bru-eco1/views/bru_%s.lib: worst setup, hold,
      late and early clock to output gap 0.4 ps (limit 10) over 4272 arcs at
      SS, TT, FF, SPEF, 0 misses
    PASS routing_layers: 55809 of 55923 signal nets routed, 0 on M8 or M9

CI (``.ci/run`` in a fresh clone, empty HOME) passed 9 of 9 on commit
c2e524b, the ECO step included (the patch applies, and the ECO
configuration's lock, design and bench groups pass).
