R12: M5 straps over the register file
=====================================

Cause: in R10 the sign-off's static drop was worst at the register file,
7.6 mV (1.21%), against 3.1 mV at the worst bank and less at every standard
cell, and over the 1% that the specification's power plan gives the block.
The drop analysis feeds the register file from one node at its centre on its
M4 supply stripes. The macro is 8.36 um wide, and with M5 straps every
2.16 um per net it had four VDD straps; the nearest one stood 0.44 um from
the centre, and a thin M4 stripe carried all 3.2 mA to it.

Change (commit 60d2261): M5 straps every 1.08 um per net over the register
file alone, banks unchanged. Built in a separate work tree, then
``signoff run --only ir`` on its final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (2.16 um)
     - R12 (1.08 um)
   * - worst static drop (sign-off)
     - 7.6 mV, 1.21% (VDD, register file)
     - 5.1 mV, 0.80% (VSS)
   * - register file supply node, VDD
     - 0.62242 V
     - 0.62525 V
   * - final SS setup (flow)
     - +19.5 ps
     - +16.2 ps
   * - final FF hold (flow)
     - +7.8 ps
     - +7.3 ps
   * - router violations
     - 0
     - 0

The layout built on the main checkout from commit 60d2261 gave the same
flow figures, and the full sign-off of it is run R13.
