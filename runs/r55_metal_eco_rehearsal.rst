R55: metal-only ECO rehearsal on the spare-cell layout
======================================================

We rehearsed the metal-only ECO mode once on the spare-cell layout, with a
throwaway change of the size that a chip team asks for late: a new
read-only bit, STATUS[26], that is high while the core is busy or a header
waits (``busy | hdr_wait``). The patch, ``eco/active.patch``, changes
``rtl/bru_regs.v``, the reference model's STATUS word and the bench README.
The sign-off configuration is ``signoff/bru_active.toml``. Both are kept
for the record only, and the change is not part of any release.

The base was the released layout R53 (commit c8ed9c9), its final
database, parasitics, netlists and chain file copied from the build folder
into the ECO's own folder, so that a later build could not change it under
the ECO. The ECO was made with::

    make eco-layout ECO=active ECO_MODE=metal ECO_SCOPE=u_regs \
        ECO_BUILD=/var/cache/gozo-bru/eco-active \
        ECO_BASE=/var/cache/gozo-bru/eco-active/base_r53 PLACE_THREADS=4

with ``ECO_REACH`` at its default, twice ``spare_reach`` (40 um).

The change
----------

``find_change.py`` found one changed endpoint, ``rdata_core[26]``, whose
cone in the patched netlist is 88 cells over 168 registers (the whole read
multiplexer of that bit and the 154-register OR behind ``busy``). Eight
endpoints outside ``u_regs`` differ only by synthesis' free restructuring
and were left as they are, as in ECO 1. The cut then took over from the
layout every net of that cone that it already had, each proved by z3, and
kept two cells:

.. code-block:: text

   cells of the changed cones kept above the layout's nets: 2
     u_regs._1072_ AO32x1_ASAP7_75t_R
     u_regs._1070_ NAND2x1_ASAP7_75t_R
   nets taken from the layout (5 inputs):
     i0: u_regs._0328_
     i1: u_regs._0389_
     i2: u_regs._0325_
     i3: u_regs._0223_
     i4: _08925_ net4848
   proofs (8): 6 proved, 2 candidates refuted

(abridged). The inputs are the NODES word's select, ``nodes[26]``, the
STATUS word's select, not-busy, and ``hdr_wait_q``'s QN with its buffered
copy, each as the read decode of the layout already had it.

Synthesis mapped the module onto a NAND2 (a proxy) and an AO32, and the
NAND2 became an AND4 with two inputs on the high tie and an inverter. z3
proved the three spares equal to the mapped module.

Spares used
-----------

From ``reports/active_change.txt`` (cone at (81.79, 18.53) um):

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Stands for
     - From its wanted place (um)
     - From the cone (um)
   * - ``spare_c14_ao32_0``
     - AO32x1
     - the read multiplexer's AND-OR
     - 2.7
     - 8.5
   * - ``spare_c03_and4_0``
     - AND4x1, C and D on ``spare_c03_hi``
     - NAND2 of ``hdr_wait_q``'s QN and not busy
     - 10.2
     - 15.6
   * - ``spare_c13_inv_4``
     - INVx1
     - the NAND2's inversion
     - 8.2
     - 9.6

The AND4 wanted a place between the drivers of its two inputs, 17 um west
of the cone, and took cluster c03 there. All three lie well inside the
reach. The stage routed 13 nets again: the three new ones, the five nets
taken over, ``rdata_core[26]``'s old D net, the low ties of c03, c13 and
c14, and c03's high tie. The sign-off counted
the same 13 nets as routed again. No cell moved: the stage's own check
found 140,656 cells (fill included), each with the start's master, place,
orientation and
status.

The stage took about 50 s on four threads on R48's base (global route 1.1 s, detailed route
3.1 s, extraction included), the cut 30 s, the mapping and its proof a few
seconds, and the GDS and pictures 20 s. Synthesis of the patched copy took
1 min 8 s.

Timing
------

Slack from the stage's reports on the flow's extraction, at the changed
pin (``rdata_core[26]/D``) and for the whole block, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup at SS, changed pin (ps)
     - +377.0
     - +370.2
   * - hold at SS, changed pin (ps)
     - +114.0
     - +118.4
   * - setup at FF, changed pin (ps)
     - +632.9
     - +626.9
   * - hold at FF, changed pin (ps)
     - +49.5
     - +52.9
   * - setup at SS, block (ps)
     - +17.2
     - +17.2
   * - hold at SS, block (ps)
     - +21.3
     - +21.3
   * - setup at FF, block (ps)
     - +203.6
     - +203.6
   * - hold at FF, block (ps)
     - +6.4
     - +6.4
   * - clock insertion, spread at SS (ps)
     - 271.3, 46.1
     - 271.3, 46.1

The block's worst paths lie elsewhere, so its figures did not move.

Sign-off trial
--------------

::

    signoff run signoff/bru_active.toml -D eco_build=/var/cache/gozo-bru/eco-active \
        -D base=/var/cache/gozo-bru/eco-active/base_r53 \
        --only frozen,equiv,rtl,slack,routing,drc,lvs --out /var/cache/gozo-bru/eco-active/signoff_r53 -j 4

took about 38 min beside the closing record run R54, and all seven groups passed
(the verdict is PARTIAL because the other groups were left out):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 388 s
   PASS  rtl          6 of 6 items passed, 804 s
   PASS  slack        42 of 42 items passed, 880 s
   PASS  routing      6 of 6 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 2226 s
   SIGNOFF PARTIAL bru_active (not signed off): 7 passed; not run: lock, design, ... (the other groups)

``frozen`` found no change in the base layers, pins and outline, with 0
cells added, removed, resized or moved and 13 nets routed again. The
sign-off's slack of the ECO layout, +23.4 ps setup and +4.2 ps hold at
888 ps, equals the base's in the record run R54.

What failed or went unchecked
-----------------------------

- Two earlier trials of the same change failed on their bases, not on the
  ECO. On R48's layout equiv left 45 spare flops undecided, the ones on
  gated leaves; the base itself failed the same way, and the flow was
  changed (run record of the spare cells, R49 and R50). On R50's layout all
  seven groups passed; R50 was then replaced for the clock slew at its
  long stubs. A first trial on an earlier spare layout, whose tie cells had
  their nets' names, could not read the netlist (frozen, equiv and rtl)
  and was stopped from outside during routing.
- The new kinds have no two-input NAND or NOR, without which synthesis
  will not map at all (MAP-001). The mode gives synthesis proxy cells and
  puts spares in their place after mapping (Functional ECOs, Metal-only
  ECOs).
- ``[frozen]`` starts from the release's ``final.def``, not its
  ``final.odb``: the sign-off's OpenROAD stops on the router's database
  (``incompatible database schema revision 0.139 > 0.129``).
- The change adds no register, so the rehearsal did not use a spare flop.
  A second throwaway change with a new register (``hdr_wait`` delayed by a
  cycle, read in STATUS[27]) ran through the stage on R48's layout in a
  scratch folder: it took ``spare_c14_flop_0``, which kept its leaf, and
  four gates. It was not run on the released layout, and a new register
  below a clock gate, which moves a spare flop to another leaf, was not
  tried.
- The stage's own stops were seen to fail on bad inputs: ``ECO_REACH=4``
  stopped it with the short kind and the cone's position, and a scratch
  copy of the stage that moved one spare by one site stopped at the base
  layer check.
- The bench, gatesim, coverage, mutants, power and the own checks were not
  run on the ECO layout, nor its views. The patched model agrees with the
  RTL by construction only (STATUS[26] is bit 0 of the model's word), and
  the bench was not run on the patched copy.
- The throwaway patch (``eco/active.patch``) and configuration
  (``signoff/bru_active.toml``) were committed once with this record and
  removed in the next commit.
