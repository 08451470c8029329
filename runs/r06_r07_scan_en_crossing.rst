R06 and R07: placement on the rebuilt machine, and the scan_en crossing
=======================================================================

R06: ``make place`` on commit c06d705, from an empty build folder.

Placement ended at WNS -1320.2 ps and TNS -3139 ps at SS, hold +15.7 ps.
The worst path::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: scan_out[16] (output port clocked by pclk)
                                -1320.2   slack (VIOLATED)

Diagnosis: the previous commit removed the false path to the scan outputs,
which no longer matched a path in the sign-off modes once each scan output
is gated by scan_en. The layout reads the functional constraints with scan_en
left free, so that shift paths get hold repair. In that view scan_en reaches
scan_out[16], the APB chain's output, whose budget is on pclk: a crossing
from clk to pclk, timed as if synchronous. The ten further misses (-27.7 to
-40.6 ps) were ordinary paths that repair left while it spent its effort on
that one.

Fix (commit 9d078b9): in the layout's view only, a false path from scan_en
to scan_out[16], with its reason in the constraints: scan_en is a static
test control, and both sign-off modes hold it constant. It crosses between
two clocks, so no proof within one clock is needed.

R07: ``make final eco`` on commit 9d078b9, 2 min 40 s on 8 threads.

==================  ==========  ==========
Stage               SS setup    FF hold
==================  ==========  ==========
placement           +35.8 ps    +15.7 ps (SS)
clock tree          +15.3 ps    +10.0 ps
final (routed)      +17.4 ps    +7.0 ps
ECO (incremental)   +17.4 ps    +10.1 ps
==================  ==========  ==========

TNS 0 at every stage and corner. Global routing ended with no overflow (4
tracks on 3 gcell edges after the third pass, 0 after repair), detailed
routing with 0 violations; 550,225 um of wire, none on M8 or M9. Clock
insertion at SS 231.5 to 265.9 ps at the registers (spread 34.5 ps) and 57.8
ps with the macro clock pins, which the flow takes 32 to 45 ps early.
