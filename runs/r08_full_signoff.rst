R08: full sign-off of the routed block, and the power grid's DRC
================================================================

``signoff run signoff/bru.toml -j 8`` on the layout of R07 (commit 9d078b9),
both modes, SS and FF: SIGNOFF OPEN, 27 groups passed, open: drc and
record. Excerpt::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    OPEN  drc          3 of 5 items passed
      fail rule/M6.W.2: 903 of 'Max. vertical width of M6 : 640nm' at (178.20, 86.98) ...
      fail rule/V7.M7.EN.1: 53 of 'Min. enclosure of V7 by M7 ...' at (114.48, 114.58) ...
    figures: setup_slack_ns=0.02864 hold_slack_ns=0.00752 cell_area_um2=11274
      die_area_um2=37623 power_mw=67.913 synth_cells=60849 timed_endpoints=57590

Diagnosis: the M6.W.2 markers stand 2.16 um apart in x (the M5 strap
pitch) along the lower edge of a 1.0 um M8 strap. The M5-to-M8 stacked
via draws an M6 pad as tall as the M8 strap, over the 640 nm limit.

Fix (commit 60053ac): M8 straps of 0.544 um. ``signoff run --only drc`` on
that layout: no marker of M6.W.2 or V7.M7.EN.1 in the 80 windows that the
deck ran on (of 399; the run says so), and the pending row is removed.
The full sign-off has not been rerun on this layout, so the record row is
still open.
