R13 and R14: the first SIGNOFF PASS
===================================

Layout: commit 60d2261 (M5 straps every 1.08 um over the register file),
rebuilt from the floorplan on (3 min 15 s, 8 threads). Flow figures:
final SS setup +16.2 ps and FF hold +7.3 ps, 0 router violations; the ECO
stage reroutes 76 nets and ends at FF hold +10.1 ps (sign-off reads the
final stage).

R13
---

``make signoff SIGNOFF_FLAGS=--record`` on commit 1b23a98: SIGNOFF PASS,
28 groups. The figures showed 71,333 timed endpoints under 16 exceptions,
against 57,590 under 17 in R10: make exports SCAN_EN_FREE to every recipe,
so the command read the functional constraints with scan_en free. The run
timed a superset of the functional paths and still passed, but it was not
the documented functional mode, so its figures were not kept. Commit
d122a4a takes SCAN_EN_FREE out of the sign-off command's environment, and
out of CI's sign-off runs, which had the same fault. From then on the
sign-off's functional mode holds scan_en low, and the free scan_en is the
layout's own view only.

R14
---

``make signoff SIGNOFF_FLAGS=--record`` on the tree of commit d122a4a
(22 min 29 s with the own checks). Excerpt::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.030732 hold_slack_ns=0.007298 power_mw=67.964
      cell_area_um2=11196 timed_endpoints=57590 exceptions=17
    SIGNOFF PASS bru: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Other figures of the report: static drop 0.80% (5.1 mV), clock latency
225.2 ps and skew 33.1 ps at SS, port skew 17.6 ps, clock slew 33.6 ps,
placed cells 72,021, utilization 60.6%, lines 100%, branches 98.9%,
mutants 86.7% (the four survivors of R08 remain). The drc group ran the
deck on 80 of the die's 399 windows, as the command says.

Own checks, in the same make run, on the same layout with its SPEF:

* utilization: starting 55.0%, placed 60.6%
* slvt: 19.4% (13,967 of 72,021; R10 had 12.6%, the repair after the grid
  change chose more SLVT cells; limit 32%)
* clock-tree: worst insertion 237.7 ps, skew 53.7 ps, SS, TT and FF
* pin-match, scan-shift (17 chains, 13,658 flops), xstate, routing-layers:
  pass
* liberty-views: the check's views within 1.9 ps, the hand-off views
  within 7.9 ps, over 3,081 arcs

``checks: all 8 passed``. CI (``.ci/run``, 3 min 33 s) on commit f5c2741's
tree: 7 passed, 0 failed.

R15: more DRC windows and the fourth mutant survivor
----------------------------------------------------

``signoff run signoff/bru.toml --only drc --seed N`` for N = 11, 12 and 13
on the R14 layout: drc passed each time, on 80 windows each, with 69,445 to
72,066 markers in rules that stock blocks also break, which the command
does not judge. The draws may overlap and were not compared, so together
with R14 at most 320 of the 399 windows were checked.

Survivor 5 of the mutant set clocks entry 2 of the internal arrival queue
on the falling edge, so the entry is written half a cycle early. That shows
only if an entry is overwritten in the cycle in which it is read, that is,
a push into a full queue. The specification (Internal arrivals) bounds the
queue and the busy child-store entries not yet past S3 to four together,
and a push happens in S3 with its own entry busy, so the queue holds at most
three entries at a push. The written entry is then never the head or the
one after it, and with an empty queue the new arrival bypasses the entries.
No test can kill the mutant. A throwaway monitor over all twelve bench runs
saw at most one queued entry at a push and never a full queue. This is an
argument and a simulation, not a proof by a tool, so the survivor stays
listed.

R16: rebuild after the script clean-up
--------------------------------------

Commits 29eaf26, 27338ae and 2551388 give SCAN_EN_FREE to synthesis and
the layout stages alone, read the kit through shared procedures and
simplify the floorplan check's gate step. ``make clean`` and ``make final
eco views`` (3 min 37 s) then gave the same bytes as the R14 build for
synth.v, place.def, final.def, eco.def, the SS Liberty view and the LEF.
The GDS differs only in its 1,088 bytes of time stamps (two merges of the
same DEF differ in the same way). The Liberty check passed again (1.9 ps,
hand-off views 7.9 ps), the floorplan check passes on the block and fails
its bad case on the same 65 items, and CI passed (7 of 7) with its early
sign-off at 57,590 endpoints and 17 exceptions, the functional mode with
scan_en held low. The full sign-off was not rerun on this commit.
