R73: where release 3.0's power goes, and its idle power
=======================================================

The sign-off gives release 3.0 one power figure a grade, 67.52 mW at
941 ps and 71.38 mW at 888 ps (R72). This run splits those figures by kind
of cell and by unit, and measures the block's power with no traffic. It
changes no design file.

What was run
------------

- Release 3.0 (commit b63aa27) cloned beside the project's checkout, with an
  empty build folder under the machine's cache, and ``make final views
  PLACE_THREADS=8`` (4 min 30 s). ``make digest-check`` against R72's
  ``runs/build.sha256`` found all 12 files equal, so this is R72's layout.
- The sign-off's power group alone at each grade, one after the other, each
  with its own output folder: ``signoff run signoff/bru.toml --only power``
  (5 min 20 s) and the same with ``signoff/bru_1125.toml`` (5 min 51 s).
  ``--only power`` runs its own workload simulation, so no other group was
  needed. Both passed 4 of 4 items, with 100% of 246,822 pins annotated, at
  the SS corner.
- ``make power-breakdown`` on each output with the rebuilt ``final.v``
  (about 4 s each). The text of both is committed as
  ``r73_power_941.txt`` and ``r73_power_888.txt``, each headed by its
  command line.
- ``make power-idle`` on the rebuilt ``final.v`` and ``final.spef``
  (2 min 41 s, most of it in the timer).

The sign-off's figures
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 941 ps
     - 888 ps
   * - ``power_mw``
     - 67.519
     - 71.383
   * - internal, switching, leakage
     - 22.919, 4.407, 2.193
     - 24.263, 4.648, 2.193
   * - macros' fixed figures (``macro_mw`` of the configuration)
     - 38.000
     - 40.280
   * - clock, sequential, combinational
     - 1.784, 3.410, 6.053
     - 1.874, 3.595, 6.313
   * - macro group
     - 56.272
     - 59.601

Internal, switching and leakage add up to the instance table alone (29.52
and 31.10 mW). The sign-off adds the configuration's fixed figures on top,
and counts them in the macro group with the macros' own rows of the table.
Every sum of the breakdown matches the report within 0.01 mW at both grades.

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - 941 ps (mW)
     - 888 ps (mW)
   * - SRAM macros, fixed figures
     - 5
     - 38.000
     - 40.280
   * - SRAM macros, Liberty (banks 3.09 to 3.14 each, register file 5.86)
     - 5
     - 18.272
     - 19.321
   * - other logic
     - 30,622
     - 3.336
     - 3.483
   * - flops, gated clock
     - 11,662
     - 1.860
     - 1.955
   * - repair buffers
     - 5,980
     - 1.842
     - 1.919
   * - clock tree buffers (487 of them below a gate, 0.640 mW at 941 ps)
     - 577
     - 1.762
     - 1.851
   * - flops, ungated clock (1,066 of them in ``u_arrival``, 1.203 mW)
     - 1,338
     - 1.507
     - 1.595
   * - logic remapped by repair
     - 3,952
     - 0.693
     - 0.720
   * - port buffers and scan-out gates
     - 766
     - 0.142
     - 0.150
   * - spare cells
     - 987
     - 0.050
     - 0.053
   * - hold cells
     - 473
     - 0.032
     - 0.033
   * - clock gates
     - 45
     - 0.022
     - 0.023

Almost all of the macros' Liberty power is internal power charged at every
clock edge: 2.87 mW of each bank's 3.1 mW is internal, and in the idle run
below, with no access at all, the five macros still take 17.15 mW of
internal power. By threshold flavour the standard
cells take 5.641 mW in SLVT cells (16,095), 1.234 mW in LVT (9,339) and
4.372 mW in RVT (30,968) at 941 ps.

By unit
-------

Cells that the layout stages added (repair, hold and clock buffers,
remapped logic) have flat names, so each is counted for the unit whose cell
drives it. The clock tree above the gates and the input port buffers are
driven from the ports and stand apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - 941 ps (mW)
     - 888 ps (mW)
   * - ``u_box_store`` (the four banks' Liberty power among it)
     - 6,610
     - 14.173
     - 14.968
   * - ``u_header_store`` (the register file)
     - 78
     - 5.856
     - 6.198
   * - ``g_lane[0]``
     - 8,510
     - 1.794
     - 1.870
   * - ``g_lane[1]``
     - 8,155
     - 1.590
     - 1.657
   * - ports and clock root
     - 1,730
     - 1.415
     - 1.487
   * - ``u_arrival``
     - 5,457
     - 1.404
     - 1.485
   * - ``u_union``
     - 9,905
     - 1.057
     - 1.107
   * - ``bru`` itself (the top module's own logic)
     - 4,833
     - 0.911
     - 0.950
   * - ``u_ingress``
     - 2,052
     - 0.574
     - 0.603
   * - ``u_node_writer``
     - 4,771
     - 0.487
     - 0.510
   * - ``u_exponent``
     - 2,207
     - 0.149
     - 0.155
   * - spare cells
     - 989
     - 0.050
     - 0.053
   * - ``u_regs``, ``u_apb``, ``u_rst_core``, ``u_rst_apb``
     - 1,110
     - 0.060
     - 0.062
   * - macros' fixed figures
     - 5
     - 38.000
     - 40.280

Idle power
----------

``make power-idle`` resets both domains, writes CTRL.enable over APB and
reads it back, waits 64 cycles and then dumps 4,000 clk cycles at 941 ps
with no traffic. The timer prices the window at SS with the final
parasitics and the functional constraints:

::

    pins by the origin of their activity: unannotated 0, vcd 248414 (100.0% from the dump)
    leakage                             1.7514   42.8%
      SLVT cells                        1.5834  (16,095 cells)
    clock tree above the gates          1.1325   27.6%
      clock buffers                     1.1197  (90 cells)
      clock gates                       0.0128  (45 cells)
    ungated flops                       1.2121   29.6%
      in u_arrival                      0.9151  (1,066 cells)
      in bru (top module)               0.1876  (198 cells)
      spare flops                       0.0418  (39 cells)
    gated flops                         0.0000    0.0%
    rest                                0.0000    0.0%
    total without the macros            4.0959
    left out: the 5 macro instances' internal, switching and leakage power, 17.7965 mW, and the sign-off's fixed macro figures

The block less its macros takes 4.10 mW idle, against 11.25 mW (29.52 less
the macros' 18.27) on the workload. Every clock gate stays closed in the
window and no data net changes, so the gated flops and the logic draw
nothing. What is left is leakage, nine tenths of it in the SLVT cells, the
90 clock buffers between the clock pins and the gates, and the ungated
flops, three quarters of them in the arrival control. The macros are left
out as asked; their Liberty still charges 17.8 mW idle, since their clock
pins run every cycle.

Weaknesses found
----------------

- The macros may be counted twice. The configuration's fixed figures (9 mW a
  bank and 2 mW for the register file at full rate, which the specification
  gives for the IR budget) are added to every macro instance on top of the
  power that the macros' Liberty gives them (18.27 mW at 941 ps). The
  integration notes give R31's 56.2 mW of macro power as "their Liberty";
  38.0 mW of it are the fixed figures.
- R71's record gives the sign-off's power as "sustained workload, TT". The
  sign-off's power item reports its corner as SS, and the configuration
  sets ``corner = "SS"``.
- The arrival control's 1,066 flops have an ungated clock. They take
  0.92 mW of the 4.10 mW idle and 1.20 mW on the workload.

Not checked
-----------

- The idle run was made at 941 ps only, not at 888 ps.
- Both the sign-off's and the idle activity come from simulation without
  cell delays, so glitch power is not in either figure.
- The macro figures rest on typical-only models and stated figures, so they
  are estimates at both grades and idle.
- The idle run's timer is not the sign-off's. Its clock tree above the gates
  (1.13 mW) is close to the breakdown's on the workload (1.12 mW of
  buffers and 0.02 mW of gates), but no run priced the same activity with
  both.
