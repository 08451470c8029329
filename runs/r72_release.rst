R72: release run of release 3.0
================================

Release 3.0 is commit b63aa27: release 2.2's function with ECO 2 folded
into the RTL, on new base layers (R69's layout, record
``r67_r69_release_layout.rst``). The commits after it change documents,
records, ``runs/build.sha256``, the metal-only ECO cut, and move one flow
procedure into the common file; the build after that move is byte-equal
(``make digest-check``, 12 of 12). The release run cloned b63aa27
beside the project's own checkout, linked an empty build folder under the
machine's cache, and ran::

    make signoff SIGNOFF_FLAGS=--release

which builds release 3.0 from synthesis to GDS and its hand-off views,
signs off both grades side by side with the release bars (7 jobs each),
888 ps in ``signoff/bru_1125.toml`` and 941 ps in ``signoff/bru.toml``,
and then runs the own checks and the drop-in comparison. It took
37 min 28 s, and make ended with status 0. The record group compared
each grade's figures with R71's rows of ``runs/signoff.csv``.

The first try
-------------

The first try cloned the commit under the machine's cache instead of beside
the project's checkout. It built the same files byte for byte and passed
every group, but from there the sign-off found no locked limits to compare
the tree with, and its lock group was not applicable in each
configuration, so it does not count as the release run. It took
33 min 50 s. The run below was made again from a clone beside the project's
checkout, with a new empty build folder under the cache.

Verdicts
--------

::

    SIGNOFF PASS bru_1125: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    (each)  PASS  lock         3 of 3 items passed
    (each)  PASS  record       18 of 18 items passed
    bru_1125 figures: power_mw=71.383 period_ns=0.888 setup_slack_ns=0.023961 hold_slack_ns=0.007365
    bru      figures: power_mw=67.519 period_ns=0.941 setup_slack_ns=0.076961 hold_slack_ns=0.007365

Own checks and drop-in
----------------------

::

    PASS utilization: placed 61.6%, starting 55.9% (target 56 +- 2.5%)
    PASS slvt_share: 28.5% SLVT (16095 of 56402 cells, limit 32%)
    PASS clock_tree: worst insertion 242.7 ps (limit 350), worst skew 61.1 ps (limit 80) over SS, TT and FF, parasitics from SPEF
    PASS pin_match: west 269, east 363, south 120; ... off track R0 0, MY 0; 0 supply shapes off their mirror image
    PASS abstract: 0 shapes outside the outline or misplaced
    PASS scan_shift: 17 chains, 13035 flops (netlist 13039 flops, 4 synchronizer flops), 0 chains shift wrongly
    PASS xstate: 0 of 6 control outputs unknown after the reset, over 200 clk cycles (none)
    PASS liberty_views: build/bru/views/bru_%s.lib: worst setup, hold, late and early clock to output gap 0.5 ps (limit 10) over 4272 arcs at SS, TT, FF, SPEF, 0 misses
    PASS routing_layers: 57008 of 57190 signal nets routed, 0 on M8 or M9
    PASS spares: all 7 rules hold on final.def
    checks: all 10 passed
    dropin: outline, pins and power pins equal to the reference

The clock check's 61.1 ps meets the 65 ps skew target of release 3.0.

Byte for byte
-------------

The release build's synthesized netlist, final DEF, netlist and SPEF,
chain file, abstract, netlists of the views, pin map and Liberty views at
SS, TT and FF (12 files) equal the project folder's own build of R69 byte
for byte. ``make digest`` in the release clone wrote ``runs/build.sha256``
for those 12 files, and ``make digest-check`` in the project folder's build
found all 12 equal.

Before and after
----------------

Release 2.2 (R59, release 2.1's base layers with ECO 2 in metal) against
release 3.0 (this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (R59)
     - Release 3.0 (R72)
   * - Sign-off, 888 ps
     - PASS, 31 groups (frozen among them)
     - PASS, 30 groups (record among them)
   * - Sign-off, 941 ps
     - PASS, 31 groups
     - PASS, 30 groups
   * - Setup at SS, 888 ps / 941 ps
     - +23.4 / +76.4 ps
     - +24.0 / +77.0 ps
   * - Hold at FF
     - +4.3 ps
     - +7.4 ps
   * - Power at 888 ps / 941 ps
     - 71.62 / 67.74 mW
     - 71.38 / 67.52 mW
   * - Clock skew (own check), insertion
     - 71.0 ps, 244.1 ps
     - 61.1 ps, 242.7 ps
   * - Port skew
     - 25.1 ps
     - 26.0 ps
   * - Placed cells, spares among them
     - 55,814, 1,080 (1.93%)
     - 56,402, 987 (1.75%)
   * - Spare reach in the band
     - 18.8 um
     - 20.5 um (flops not bound)
   * - Free spares within 25 um of the register block
     - after ECO 2 (R57): 8 flops, 7 AO32, 20 ``and4``, 44 inverters
     - 254: 14 flops, 34 AO32, 28 ``and4``, 80 inverters
   * - Clusters within 15 um of the node writer
     - 2 (R57)
     - 6, none with a flop
   * - Clusters within 2 um of a routed cone cell
     - 12 of 60
     - 0 of 54
   * - Liberty views against flat timing
     - 0.6 ps
     - 0.5 ps
   * - SLVT share, utilization placed
     - 25.6%, 61.7%
     - 28.5%, 61.6%
   * - IR drop at 888 / 941 ps
     - 0.86% / 0.81%
     - 0.86% / 0.81%
   * - Scan chains
     - 810 or 811 and 92, 60 spare flops (2 in use)
     - 808 or 809 and 92, 39 spare flops
   * - Drop-in
     - equal to 1.3, 2.0 and 2.1
     - equal to 1.3 to 2.2 (the same reference files)
