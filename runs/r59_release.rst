R59: release run of release 2.2
===============================

Release 2.2 is commit c2948b8: release 2.1's layout with ECO 2 made in metal
alone (run record R57 onwards). The release run cloned it beside the
project's own checkout, linked an empty build folder under the machine's
cache, and ran::

    make signoff SIGNOFF_FLAGS=--release

which builds release 2.1 from synthesis to GDS and its hand-off views, then
ECO 2's patched copy, its synthesis, the metal-only change and the ECO
layout's views, and signs off four configurations with the release bars,
two at a time (7 jobs each): release 2.1 at 888 and 941 ps, then release 2.2
at 888 and 941 ps. The own checks and the drop-in comparison follow on both
layouts. It took 3,812 s, and make ended with status 0. The record
group compared release 2.1 with R54's rows and release 2.2 with R58's.

The first try
-------------

The first try, on commit a2e9374, ran all four configurations side by side
(4 jobs each). After 23 minutes the kernel's out-of-memory killer stopped
the 888 ps run of release 2.1 (its sign-off process held 6.9 GB, and the
machine has 47 GB), so that try could not pass. We stopped the other three,
made ``make signoff`` run two configurations at a time (``SIGNOFF_PARALLEL``,
commit c2948b8), and started again from a new clone and an empty cache. Up
to then the first try had built both layouts byte for byte as the project
folder's build.

Verdicts
--------

::

    SIGNOFF PASS bru_1125: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bru_eco2_1125: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bru_eco2: 31 passed; not applicable: antenna, rebuilt, levels

    (each)  PASS  lock ... PASS  record  18 of 18 items passed
    (ECO)   PASS  frozen  3 of 3 items passed: base_layers 0 changes, pins 0 changes, outline 0 changes
    (ECO)   PASS  faults  3 of 3 items passed: eco2_nodes_clear caught by bench:run/test=registers,cases=cases

Own checks and drop-in
----------------------

::

    release 2.1 (build/bru):   checks: all 10 passed
                               dropin: outline, pins and power pins equal to the reference
    release 2.2 (build/bru-eco2): checks: all 10 passed
                               PASS spares: ... 10 spares wired into the ECO (eco2_change.txt)
                               dropin: outline, pins and power pins equal to the reference

Byte for byte
-------------

``make digest`` in the release clone wrote ``runs/build.sha256`` for 24
files, release 2.1's 12 and ECO 2's 12 (netlists, DEF, SPEF, chain file,
abstract, pin map and Liberty views). Release 2.1's 12 digests equal R56's,
and ``make digest-check`` in the project folder's own build found all 24
equal.

Before and after
----------------

Release 2.1 against release 2.2, both from this run (release 2.1's figures
equal its release run R56's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (R56)
     - Release 2.2 (R59)
   * - Sign-off, 888 ps
     - PASS, 30 groups
     - PASS, 31 groups (frozen added)
   * - Sign-off, 941 ps
     - PASS, 30 groups
     - PASS, 31 groups
   * - Cells added, removed, moved, resized
     - (the base)
     - 0, 0, 0, 0
   * - Nets routed again
     - (the base)
     - 29
   * - Setup at SS, 888 ps
     - +23.4 ps
     - +23.4 ps
   * - Setup at SS, 941 ps
     - +76.4 ps
     - +76.4 ps
   * - Hold (FF)
     - +4.2 ps
     - +4.3 ps
   * - Clock latency, skew (sign-off)
     - 221.6 ps, 45.8 ps
     - 221.6 ps, 45.8 ps
   * - Clock insertion, skew (own check, SS, TT and FF)
     - 244.0 ps, 71.0 ps
     - 244.1 ps, 71.0 ps
   * - Port skew (sign-off)
     - 25.1 ps
     - 25.1 ps
   * - Power at 888 ps, 941 ps
     - 71.61, 67.74 mW
     - 71.62, 67.74 mW
   * - Static IR drop, 888 ps
     - 0.86%
     - 0.86%
   * - Placed cells
     - 55,814
     - 55,814
   * - Wire length (sign-off)
     - 524,251 um
     - 524,694 um
   * - Synthesized cells (each release's own netlist)
     - 47,434
     - 47,074
   * - Mutants
     - 90%
     - 90% (control 100%)
   * - Liberty views against flat timing
     - 0.6 ps
     - 0.6 ps
   * - Spares in use
     - 0
     - 10 (2 flops)

What was not run
----------------

- The tester's stuck-at patterns, for either release.
- The hand-made flag mutants (R57) were not run again here; the sign-off's
  own mutants and faults were.
- CI does not run the metal-only route; this run did, with z3.
