Release history and open items in detail
========================================

Every release of ``bru`` is rebuilt by make in a clone of its own commit.
Commit 51f6689 took ECO 1 into ``rtl/``, ``tb/`` and ``tests/`` as the base
of the 1.125 GHz grade, so releases 1.2 and 1.3 are now rebuilt from their
own commits too, ce3bafb and f89542d. How R38 rebuilt both and compared the
results is in its record (R38: release run of release 1.3, Byte for byte).
The runs table has no row for the two older rebuilds below.

Release 1.1
-----------

A clone checked out at 8b8cf05 ran ``make final views PLACE_THREADS=4``. It
rebuilt the synthesized netlist, final DEF, netlist and SPEF, chain order and
LEF byte for byte as R34 and R35 had them, and the Liberty views byte for
byte as R32's. Today's Liberty check fails those views at 10.9 ps, as the
releases table lists for that release. The GDS differs from R34's only in
the date stamps of its library and cell records. Of what release 1.2 builds,
only the Liberty views differ from release 1.1.

Release 1.0
-----------

A clone checked out at dae6d24 ran ``make final PLACE_THREADS=4`` and
rebuilt R20's synthesized netlist and final DEF byte for byte. Its GDS
differs only in the date stamps of its library and cell records.

The limits file of that commit carries the die goal of the time
(37,624 um2), so a sign-off of it would not match today's locked limits in
the lock group. That sign-off was not rerun.

The lane mapping
----------------

The lane-to-child mapping is written twice in the RTL, once in the top's
result assembly and once in the child store's lane port. The child store
also takes the pass count as a second parameter, although it follows from
the lane count. The bench checks at both lane counts that the two agree. We
left them as they are, since that RTL is released.

Open items of earlier releases
------------------------------

These were listed in the README's Open section until a later release,
which keeps only what is open for the current release there. None is closed by
moving it here.

Release 2.2 (moved here when release 3.0 became the current release):

- The tester's stuck-at patterns of release 2.1 do not hold for release 2.2
  (two spare flops and ``rdata_core[26]`` and ``[27]`` capture new logic);
  the project makes none (integration notes, Release 2.2).
- ECO 2 loads ``l1_ready``'s input buffer net with 48 um of wire: its worst
  path fell from +50.9 to +43.5 ps at SS at 888 ps, within budget (R57
  onwards, Attempt 2).
- 12 of release 2.1's 60 spare clusters lie within 2 um of a cell of the
  routed critical cones, c12 (used by ECO 2) among them (R57 onwards, The
  cones after routing).
- A change of ECO 1's size (139 cells, 7 flops) is beyond release 2.1's
  spares' reach (specification, Spare cells, and R57 onwards, Spares left).
- Release 2.1's spare flop clock stubs: 18 have a buffer of their own, a
  spare flop sets the latest clock arrival (2.6 ps after the latest
  function register) and the skew is 71.0 ps (R57 onwards, Clock skew).

Release 2.1:

- The rehearsal of the metal-only route (R55) used no spare flop on the
  released layout; a new register was tried only on R48's layout. Release
  2.2's ECO 2 then used two spare flops on their ungated leaves; a spare flop
  below a clock gate is still untried (README, Open).
- The critical cones that keep spares away are taken at placement, before
  legalization and the tree; the two classes closed at +17.2 and +23.9 ps in
  the flow's view (R46 onwards: spare cells, Cost). Release 2.2 measured them
  on the routed layout (R57 onwards: ECO 2 in metal alone, The cones after
  routing).
- The tester's chain file was new in release 2.1, and the stuck-at patterns
  had to be made again for its chains, spare flops included; the project
  makes none (integration notes, Release 2.1).

Release 2.0:

- Most of its 369 hold cells sit on input-pin paths (the APB side's and the
  ingress entries' that still miss), as R42's census showed (R39 onwards:
  the 1.125 GHz grade, Hold cells: attempt 2).
- The child select and union-to-exponent classes are the worst at 888 ps,
  about +20 ps in the flow's view; the child select could be registered one
  stage earlier if a later change needs the margin (R39 onwards, The trial
  at 888 ps).
- The SLVT share at placement fell from 26.4% to 19.3% when repair could
  size the scan flops, for a cause not looked into (R39 onwards, Attempt 1).

Release 1.3, ECO 1:

- A drop that beats a meeting ERR_SLOT write in the slot field alone is not
  caught by the testbench (R36 onwards: functional ECO 1, Tests of the
  patched copy).
- ERR_SLOT is first read 16 ``pclk`` cycles after a core reset, and the slot
  field's hold branch cannot be reached (R36 onwards, Tests of the patched
  copy).
- Shift mode's worst setup fell from +205.4 to +149.8 ps, functional timing
  unchanged (R36 onwards, Sign-off trial of attempt 2).
- The tester's stuck-at patterns must be generated again for release 1.3's
  chains (integration notes, Release 1.3).
- Byte identity with R34's and R37's own build files could not be checked
  (R38: release run of release 1.3, Byte for byte).

Every release:

- Tied inputs: 9,033 cells have two inputs on one net, timed one at a time,
  and joint switching was not simulated (R33 and R34, The cause: two timers,
  and Attempt 1).
- The delivered SPEF reads the block more cautiously than the sign-off's own
  extraction, for a cause not looked into (R33 and R34, Attempt 1).
- The scan order changes with each layout, and CI's scan check sees the
  chains at the scan stage only (integration notes, Scan, and R23 onwards,
  R25).
- Wire length rose from 494,980 to 526,958 um (R20 to R31; release 2.0:
  512,574 um), 74% of it at most on nets that carry a chain link (R33 and
  R34, Chain wire of release 1.0).
- Mutant survivors 5, 6 and 24 of the release RTL's sign-off (27 of 30
  killed): 5 is argued harmless (R13 and R14, R15) and 6 and 24 are proved
  equivalent by SAT (R18 to R20, R20).
- 89% of lane 0's cells lie in the west half below its banks (R23 onwards,
  R31).
- The lane-to-child mapping is written twice in the RTL (The lane mapping,
  above).
- Runs R02 to R05 exist only as rows of the runs table (Runs).
- The sign-off's functional mode holds ``scan_en`` low, and the free
  ``scan_en`` is the layout's own view only (R13 and R14, R13).
