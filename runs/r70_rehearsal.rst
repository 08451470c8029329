R70: the metal-only rehearsal on release 3.0's layout
=====================================================

A throwaway change near the register block, taken through the metal-only
ECO route once on the new layout, as R55 did on release 2.1's: a
read-only copy of ERR_SLOT's slot field at address 0x020 (7 registers,
loaded with ERR_SLOT's slot and cleared with it; the address joins the
decode, a write to it is refused, and the read multiplexer returns it).
The patch and its sign-off configuration are in commit c53a679 and left
the head in the next commit. The route ran with::

    make eco-layout ECO=rehearse ECO_MODE=metal ECO_SCOPE=u_regs \
        ECO_BUILD=<folder> ECO_BASE=<copy of R69's final files> PLACE_THREADS=4
    signoff run signoff/bru_rehearse.toml -D eco_build=<folder> -D base=<copy> \
        --only frozen,equiv,slack,routing,drc,lvs --out <folder> -j 4

Three tries
-----------

.. list-table::
   :header-rows: 1

   * - Base
     - ECO route
     - Sign-off trial
     - Finding
   * - R66
     - 80 spares, 165 nets
     - frozen passes; lvs fails (wells: 27 n-wells reach no tap); stopped
       before the rest ended
     - the keep-outs above and below the clusters were never lifted, so
       their rows had no fill (design review, S17); fixed in R69
   * - R69, commit 34f4d34
     - 80 spares, 166 nets
     - frozen, lvs, slack and routing pass; equiv fails: ``u_regs.slverr_core``
       differs from the synthesized netlist
     - the change finder takes an endpoint as changed only if it reads
       other registers than before, and the new address changed the
       refusal over the same registers
   * - R69, commit bcc87e1
     - 79 spares, 169 nets
     - frozen, equiv, slack, routing, drc and lvs pass
     - the cut screens every endpoint of the scope by simulation and z3, and
       adds ``u_regs.slverr_core`` to the 14 changed ones

The trial on R69 (bcc87e1)
--------------------------

From the sign-off's log::

    PASS  frozen       3 of 3 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  slack        42 of 42 items passed, 448 s
    PASS  routing      6 of 6 items passed, 768 s
    PASS  drc          3 of 3 items passed, 1271 s
    figures: wire_length_um=5.339e+05 period_ns=0.888 setup_slack_ns=0.023831 hold_slack_ns=0.007423
    SIGNOFF PARTIAL bru_rehearse (not signed off): 6 passed; not run: lock, design, ...

From the ECO stage's change report:

- 79 spares wired, no cell added, removed, moved or resized: 7 flops,
  22 inverters, 14 ``and4``, 18 ``or4`` and 18 AO32. Every spare lies
  within 13.4 um of the place its gate wanted and within 21.8 um of the
  cone's centre (84.3, 11.4 um); the binding's reach is 44 um.
- 169 nets routed again (the trial configuration's goal allows 400).
- Six of the seven spare flops keep the ungated leaf they hang on; the
  seventh, ``spare_c33_flop_0``, keeps its own clock buffer.
- Setup +23.8 ps and hold +7.4 ps at 888 ps in the sign-off's view, against
  R69's own +21.6 and +7.2 in the flow's.
- Picture: ``r70_rehearsal_cells.png``, the spares used ringed.

What it shows, and what it does not
-----------------------------------

- A change of 7 registers and 72 gates near the register block binds
  within reach on R69. It is about half of ECO 1's logic (139 cells), so
  the design review's S1 (39 wide ANDs against 28 ``and4`` within 25 um)
  is not tested by it: the change took 14 ``and4``.
- The rehearsal found two faults that the review had not: the unfilled
  keep-out rows (S17) and the change finder's blind spot for endpoints over
  unchanged leaves, now screened in the metal-only route (the functional
  route still lacks it; ECO notes).
- ``make spare-cones`` on the ECO layout (the review's S4), run once by
  hand with the ECO's database in place of the final one: 0 of 54 clusters
  within 2 um of a cone cell.
- Not run: the sign-off groups outside the six above (bench, power and the
  rest) on the ECO layout, and hold at FF of the register block's ends
  before the change (S8).
