R39 onwards: the 1.125 GHz grade
================================

Release 2.0 is one layout for two speed grades: closed at 888 ps and signed
off at 888 ps (``signoff/bru_1125.toml``) and at 941 ps
(``signoff/bru.toml``), on release 1.3's outline and pins. We started from
release 1.3's RTL (ECO 1 folded into the tree, commit 51f6689) and release
1.3's flow, with only the period changed, and measured before deciding
anything. No RTL, stage boundary or floorplan changed in the end: every fix
below is in the layout flow, so no architecture review was needed.

The trial at 888 ps (R39)
-------------------------

Commit eaf056b: the constraints take the period from ``CLK_PERIOD_PS``, the
flow runs at 888 ps, and the IR drop analysis uses the grade's macro powers.
The flow's own final report gave a worst setup slack of -42.7 ps at SS and
+6.9 ps hold at FF, with 324 hold cells. The -42.7 ps was not a functional
path: all ten worst paths ran from ``scan_en`` to a ``scan_out`` port. In
the layout's view ``scan_en`` is free (so that the shift paths get hold
repair), and both ports carry a 380 ps budget, which leaves about 100 ps
for the scan-out gate and its buffer at 888 ps.

``make path-classes`` times every core clock endpoint's worst path on the
final database at SS with the functional constraints as committed (scan
flops, clock gates, 5% OCV and 28 ps uncertainty in, ``scan_en`` held low),
and groups the endpoints by the units of the path's start and end. The
classes that the grade puts at risk, worst path each (ps)::

    class                          from -> to               ends  R39 slack
    child select                   control -> lane           439     -0.2
    union to exponent              union -> exponent         112     +2.7
    node writer (tags, headers)    control -> node_writer   1314    +34.9
    egress ports                   node_writer -> port       361    +38.3
    l1_ready                       port -> node_writer        14    +47.5
    APB side (core clock)          apb -> regs               160    +86.1
    register block counters        regs -> regs              201    +98.8
    register block to arrival      regs -> arrival           699    +99.3
    arrival counter update         ingress -> arrival        370   +103.0
    node writer internal           node_writer -> itself     546   +118.4
    bank writes                    arrival -> bank          1064   +162.1
    ingress ports                  port -> ingress           537   +162.9
    macro reads                    bank -> box_store        5568   +483.0
    APB side (pclk)                apb pins -> apb            82  +1735.5

Two classes are near zero. The child select path starts at
``stage_valid[7]`` and ``stage_tag``: the lane's child is picked from the
three child-store entries by a tag that is decoded from the valid and tag
bits of the pass stages, and that decode, with three buffers for its
fan-out to 192 bits times two lanes, takes 180 ps before the first mux
cell. The union-to-exponent path is 25 cells deep and was launched by an
LVT scan flop (``SDFHx1_ASAP7_75t_L``, 76 ps clock to QN where the SLVT
flop takes 60 ps) that setup repair could not touch: the flow's
``dont_use`` list barred every ``SDF*`` cell, so the scan flops kept
synthesis' Vt and drive for good.

Attempt 1 (R40): the flow's view and the scan flops
---------------------------------------------------

Two fixes went in together (commit 7162703):

* Setup repair may resize the scan flops: ``dont_use`` now names ``SDFL*``
  instead of ``SDF*``, so any drive and Vt of ``SDFH`` is allowed and the
  negative-edge flops stay out.
* The layout's view false-paths ``scan_en`` to every ``scan_out``. It is a
  static test control, and both sign-off modes hold it constant (0 in
  functional mode by case analysis, 1 in shift mode), so the path never
  carries a timed transition in a signed-off mode; the exception is inside
  the branch that only the layout flow reads, as the one to
  ``scan_out[16]`` already was.

We kept the RTL: a registered, pre-decoded child select would take most of
the 180 ps out of the child-select path, but with the two flow fixes the
class came out at +21.9 ps, so the change was not needed.

Final layouts at SS, from ``make path-classes`` (R42 is attempt 2 below)::

    class                      R39      R40      R42
    child select              -0.2    +21.9    +19.9
    union to exponent         +2.7    +17.5    +20.5
    node writer (tags)       +34.9    +52.2    +34.4
    egress ports             +38.3    +80.6    +73.5
    l1_ready                 +47.5    +40.8    +44.1
    arrival counter update  +103.0    +99.3    +91.4
    APB side (core clock)    +86.1   +148.3   +125.2
    bank writes             +162.1   +140.1   +150.7
    macro reads             +483.0   +465.1   +437.2

The flow's report gave +17.5 ps setup at SS and +9.2 ps hold at FF. Repair
resized about 650 of the 12,994 scan flops: the RVT x1 flops went from
12,396 after synthesis to 11,751, and those at x2 to x4 from 48 to 520. The
SLVT share at placement went from 26.4% to 19.3%; we did not look into why
it fell.

R41 was ``signoff run signoff/bru_1125.toml`` on this layout (started as
``make signoff SIGNOFF_FLAGS=--record``, and stopped after the 888 ps
configuration, since R42 replaced the layout): SIGNOFF PASS, 29 groups,
setup +26.5 ps (SS), hold +8.2 ps (FF), shift-mode setup +168.1 ps, placed
cells 55,141, power 70.99 mW at 888 ps, port skew 17.3 ps, IR drop 0.86%,
branches 98.53%, mutants 90%.

Hold cells: attempt 2 (R42)
---------------------------

R40 had 523 hold cells, over the job's 500 (release 1.3: 384). The hold
census (``make hold-census``) put 479 of them on functional paths, 473 of
these on paths from input pins to registers, almost all of them the
ingress buffer's ``g_ext`` entries behind ``in_data``. Before hold repair,
those 629 endpoints missed hold at FF by 8 to 42 ps. One of them::

    mean register arrival (reference pin)        116.5 ps
    in_data[53] input buffer                    +20.3
    u_ingress.g_ext[1] data flop clock pin       144.2 ps (+27.7 after the mean)
    uncertainty and hold time                    +8.0 +6.8

Inputs may change at the mean clock arrival of the registers (the port
budgets count from it), and these registers hang two buffer levels below
their own clock gates, which the tree had hung three levels down its main
branch: 28 ps late at FF. In release 1.3 the same registers sat 23 ps after
the mean. Repair pads one cell per missing end whatever cells it may use:
a trial with plain buffers barred from hold repair put in 516 cells, and
one with only the two largest delay cells 523.

The fix is at the tree: a new step in the clock tree stage moves the clock
pin of each port gate (``port_gates``, the two ``g_ext`` gates) to the
tree net that brings its registers ``port_clock_advance`` (10 ps) ahead of
the mean arrival of all registers, judged by their timed arrival with the
delay that the move adds to the net's other loads, as the macro clock pins
already were. Both gates moved from ``clknet_leaf_4_clk`` to
``clknet_1_0__f_clk``: their registers went from 242.1 and 240.2 ps to
222.1 and 222.0 ps at SS, against a mean of 232.5 ps. A trial of this on
R40's placement gave 365 hold cells, +19.9 ps setup (SS) and +6.5 ps hold
(FF) in the flow's view.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R38 (release 1.3, 941 ps)
     - R39 (888 ps)
     - R40
     - R42
   * - flow setup at SS, all paths (ps)
     - n/a
     - -42.7
     - +17.5
     - +19.9
   * - worst functional class at SS (ps)
     - n/a
     - -0.2
     - +17.5
     - +19.9 (child select)
   * - flow hold at FF (ps)
     - n/a
     - +6.9
     - +9.2
     - +6.5
   * - hold cells
     - 384
     - 324
     - 523
     - 365 (42 on scan paths, 301 on input-pin paths)
   * - SLVT share at placement
     - n/a
     - 26.4%
     - 19.3%
     - 19.3%

Sign-off (R43)
--------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` on commit f5e3aef
ran both configurations one after the other on R42's layout and renewed
``runs/signoff.csv`` (the retired ECO 1 configuration's rows were taken
out). It took 3,734 s. Both gave SIGNOFF PASS::

    SIGNOFF PASS bru_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R38, release 1.3 at 941 ps
     - R43 at 888 ps
     - R43 at 941 ps
   * - setup slack, all modes and corners
     - +28.7 ps
     - +27.4 ps
     - +80.4 ps
   * - hold slack
     - +6.9 ps
     - +5.1 ps (shift mode, FF; functional +8.3 ps)
     - +5.1 ps (the same paths)
   * - shift-mode setup at SS
     - +149.8 ps
     - +147.0 ps
     - +200.0 ps
   * - power
     - 67.05 mW
     - 71.01 mW
     - 67.16 mW
   * - placed cells
     - 54,331
     - 55,340
     - 55,340
   * - IR drop
     - 0.81%
     - 0.86% (5.4 mV)
     - 0.81% (5.1 mV)
   * - clock latency, skew (sign-off)
     - n/a
     - 206.1 ps, 36.6 ps
     - the same
   * - port skew
     - n/a
     - 17.9 ps
     - the same
   * - wire length
     - 526,958 um
     - 512,574 um
     - the same
   * - lines, branches, mutants
     - 100%, 98.5%, 90%
     - 100%, 98.53%, 90% (survivors 5, 6 and 24 as before)
     - the same

Power at 941 ps is 0.1 mW over release 1.3's and within the job's 70.4 mW.
Both faults of the configurations were caught (``extra_stall`` by the
workload run, ``slot_bit`` by the slot_limit run).

The own checks then failed two of nine as unable to run: the clock-tree
check and the Liberty-view check take only the ``create_clock`` lines from
the constraints, and those now read the period from ``clk_period``, which
the checks had not set. A check that cannot run fails, as it did here. Both
now also take the ``set clk_period`` line (next commit), and ``make checks
CHECK_SPEF=build/bru/final.spef`` on the same build passed 9 of 9:
utilization 56.0% starting and 61.3% placed, SLVT 25.7%, insertion 224.2 ps
and skew 61.8 ps over SS, TT and FF, pins on track in R0 and MY, the
abstract inside the outline, 17 chains shifting (12,994 flops), no unknown
control output after reset, the Liberty views 0.5 ps from flat timing over
4,272 arcs, no signal on M8 or M9. ``make dropin`` passed: the abstract's
2,308 items and the pin map's 753 rows equal release 1.3's.

Chain ends (R44)
----------------

CI on commit e8a48f2 passed 12 of 13 steps; the floorplan and scan check
failed on the stitched layout::

    FAIL chain/0/near_pins: first flop 14.2 um from scan_in, last 67.0 um from scan_out (at most 50.0)
    FAIL chain/1/near_pins: first flop 16.9 um from scan_in, last 55.5 um from scan_out (at most 50.0)
    FAIL chain/3/near_pins: first flop 20.4 um from scan_in, last 62.6 um from scan_out (at most 50.0)

The scan stage had not changed since release 1.1; the new placement did it.
A chain's ``scan_in`` pin lies about 39 um west of its ``scan_out`` pin, and
the chains take the die by sectors about the centre of all scan pins, so a
chain whose sector lay west of that centre ended west of its ``scan_out``.
Chain 0 had no flop of its own that was not a synchronizer first stage
within 66 um of ``scan_out[0]``, so picking the end within the chain was
not enough (a trial gave 66.5 um). The stage now takes each chain's last
flop as the one nearest its ``scan_out`` and its first as the one nearest
its ``scan_in``, from any core chain's inner positions, and trades it place
for place with the flop it replaces, so the lengths stay (commit 63bd455).
On R42's tree every core chain then started within 11.7 um and ended
within 17.4 um of its pins, and the check passed. Links between clock gate
groups went from 373 to 424 and the chains' wire from 68,601 to 69,845 um.
The release run that had been started on e8a48f2 was stopped, and the
layout of 63bd455 is release 2.0's candidate.
