R71: the closing record run of release 3.0
==========================================

On R69's layout (commit 34f4d34; the commits after it change the ECO route,
the documents and the pictures, and no input of the layout), in the
project's own build, with::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5

which ran the sign-off of both grades one after the other, wrote their
figures to ``runs/signoff.csv``, and then ran the own checks and the
drop-in comparison. It took 68 min 52 s, and make ended with status 0.

Verdicts
--------

::

    SIGNOFF PASS bru_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared   (each)
    checks: all 10 passed
    dropin: outline, pins and power pins equal to the reference

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 888 ps (bru_1125)
     - 941 ps (bru)
   * - Setup slack, worst of both modes and SS, TT, FF
     - +24.0 ps (functional, SS)
     - +77.0 ps (functional, SS)
   * - Hold slack
     - +7.4 ps (FF)
     - +7.4 ps (FF)
   * - Power (sustained workload, TT)
     - 71.38 mW
     - 67.52 mW (limit 70.4)
   * - Port skew (sign-off's clocks group)
     - 26.0 ps at SS (``u_rst_core.u_stage2``), 0 of 921 port registers
       over
     - the same tree
   * - Placed cells, cell area
     - 56,402, 9,579.2 um2
     - the same layout
   * - Wire length, IR drop
     - 532,979 um, 0.86% (5.41 mV)
     - the same layout, 0.81% (5.11 mV)
   * - Bench
     - throughput 100%, latency 16 cycles, lines 100%, branches 98.53%,
       mutants 90% (control 100%), three faults caught
     - the same RTL

From the own checks (the same build, final parasitics)::

    PASS utilization: placed 61.6%, starting 55.9% (target 56 +- 2.5%)
    PASS slvt_share: 28.5% SLVT (16095 of 56402 cells, limit 32%)
    PASS clock_tree: worst insertion 242.7 ps (limit 350), worst skew 61.1 ps (limit 80) over SS, TT and FF, parasitics from SPEF
    PASS scan_shift: 17 chains, 13035 flops (netlist 13039 flops, 4 synchronizer flops), 0 chains shift wrongly
    PASS liberty_views: build/bru/views/bru_%s.lib: worst setup, hold, late and early clock to output gap 0.5 ps (limit 10) over 4272 arcs at SS, TT, FF, SPEF, 0 misses
    PASS spares: flops: 39 of 54 clusters hold their flop, 15 without (...; nearest 34.7 um); ungated flops: 1323 on clk, 15 on pclk
    PASS spares: share: 987 of 56402 placed standard cells = 1.75% (limit 2.0%), ...
    PASS spares: reach: worst 20.5 um in the south band (ao32 at rebuffer14210, limit 22.0 um, 48226 cells) and 99.1 um in the channels (...)

Mutant survivors are release 1.0's three (5, 6 and 24; Release history and
open items in detail). The record group writes the figures and compares
nothing in a record run; the release run compares its figures with these
rows.
