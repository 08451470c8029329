R74 to R76: release 4.0's layout with the macros' clocks gated
===============================================================

Release 4.0 gates the clocks of the four banks and the register file's two
ports (specification, Power). The plan's review (design review, Release 4.0
power plan, P1 to P8) came before these runs and changed, before R74, the
box store's assertion (every capture follows a read of all four banks, P3),
the clock tree stage's report of each macro pin's arrival against its
target (P2, P7), and the plan's text on the macros' share of the saving,
the enables' timing, the arrival stage and scan (P1, P5, P6, P8). Each run is the full flow at 888 ps from
the same synthesized netlist (47,569 cells, 8 threads, about 6 minutes),
R75 and R76 in the project's build and a clone of it; R76 is the layout of
the record and release runs. Setup and hold are the flow's view at 888 ps
unless a row names the sign-off; skew is the own clock check over SS, TT
and FF with the final parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Macro pins at SS after the tree (target)
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold cells
     - Skew (ps)
     - Power at 888 ps (mW)
   * - R72 (release 3.0)
     - none
     - not recorded
     - +24.0 (sign-off)
     - +7.4 (sign-off)
     - 473
     - 61.1
     - 71.38 (sign-off)
   * - R74
     - the wrappers' ICGx1 gates, hung beside the macro pins in the clock
       tree stage
     - 320 to 359 ps (259)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R75
     - the gates sized up to ICGx4 in the clock tree stage
     - 202 to 206 ps (203 to 205)
     - +16.9; +24.8 (sign-off)
     - +3.9; +3.7 (sign-off)
     - about 450
     - 65.8 (target 65)
     - 57.18 (sign-off)
   * - R76
     - R75, and the route stage sizes each macro clock buffer again on
       global routes
     - as R75; after routing 191.6 to 200.7 ps
     - +16.7
     - +3.3
     - 449
     - 64.7
     - see the record run

R74. The wrapper's gate is the kit's smallest, ICGx1, and the macro clock
pin is 25 fF. The clock tree stage's report gave every macro pin 60 to 100
ps after its target, and a debug session on the tree's database showed the
gate's output slew::

    u_box_store.g_bank[0].u_bank.u_gate.u_icg/CLK   slew 9.2
    u_box_store.g_bank[0].u_bank.u_macro/clk        slew 356.7

Even the tree's first net could not bring the pins to their targets. The run
was stopped in the route stage. Fix: the clock tree stage swaps each macro
gate to ICGx4 (setting ``macro_clock_gate_cell``), as it sizes the macro
clock buffers, since synthesis keeps the wrapper's cell.

R75. Every macro pin came within 2 ps of its target in the clock tree
stage, but after routing ``g_bank[3]`` came 41.4 ps ahead of its launching
registers instead of 35 (the placement estimate was 13.6 ps off on that
branch, 4.6 to 7 ps on the others), and it is the earliest sink: the own
check gave 65.8 ps at SS, from ``g_bank[3]`` to ``u_union.bank_union_q[659]``.
A sign-off trial of power and slack at 888 ps on this layout::

    PASS  slack ...
    PASS  power ...
    figures: power_mw=57.175 period_ns=0.888 setup_slack_ns=0.024755 hold_slack_ns=0.003688

Of the 57.18 mW, 40.28 are the macros' fixed figures and 5.44 the macros'
Liberty (release 3.0: about 19.3), so the rest is 16.90 mW against 31.10 in
release 3.0 and the target of 27.99.

R76. The route stage now tries each macro clock buffer's size again with
the global routes' parasitics and keeps the one nearest the target, before
hold repair. Its report::

    g_bank[1] ... BUFx8 217.5 ps, BUFx2 211.9 ps, target 212.8 ps
    g_bank[3] ... BUFx8 204.8 ps, BUFx4 206.9 ps, target 212.8 ps

``g_bank[3]`` is still the earliest sink (39.6 ps ahead after routing), but
the skew is 64.7 ps at SS, 44.8 at TT and 36.4 at FF, within the 65 ps
target by 0.3 ps. That margin is thin: the buffer sizes cannot move that
branch further, and a later change that moves ``g_bank[3]``'s tap or the
latest union registers can break it. Hold cells: 22 at repair and 427 at
routing. The spares are as release 3.0's (``scripts/spare_left.py``: 239
spares, 13 flops and 33 AO32 within 25 um of the register block, 6 clusters
within 15 um of the node writer; ``make spare-cones``: 0 of 54 clusters
within 2 um of a cone cell). The build of the project equals the clone's
byte for byte (final DEF and netlist).

Not run on R74 to R76: the sign-off groups other than slack and power,
which the record run R78 covers.
