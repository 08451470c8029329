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
