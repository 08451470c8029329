Gozo-BRU design review
======================

The plan was reviewed against the statement of work before design work began,
and again after the architecture changed. Each row is a fault that the review
showed with a concrete case, the fix now in the plan (in the specification or
the interface specification), and the run or check that shows the fix holds.
Run names are those of the testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two single-level eight-child nodes sent back to back. The throughput
       numerator counted both nodes' read cycles, so a correct design scored
       110 and a design that spent four read cycles a completion scored 100.
     - high
     - Count 2 x (completions - 1). The interface specification fixes the
       cycles in which ``in_ready`` falls, and the testbench prints the
       numerator and the window.
     - ``workload`` (figure and ``in_ready`` count), and the same run with the
       fault ``extra_stall``, which must fail: a fault of the sign-off
       configuration, planted by the sign-off command in a copy of the
       project, where the workload run failed (runs R31 and the release run)
   * - R2
     - With two lanes, completions three cycles apart overwrote a node's origin
       and codes while its children 6 and 7 were still being quantized. With
       three lanes, slice 3 had no lane and its boxes crossed slices.
     - high
     - The lane count is the parameter LANES (2 or 4), set by trial
       synthesis. Nodes enter S0 at least max(3, 8 / LANES) cycles apart, so
       each lane register is overwritten only after its last use, and a node
       waits in its child store entry meanwhile. Each lane serves the banks of
       its own slices. Three lanes are not supported.
     - ``burst`` (completions as close as the arrival stage allows) at both
       lane counts, and the trial synthesis counts in runs/
   * - R3
     - Tree 1's root waited in slot 0 for its last union when tree 2's root
       header arrived for slot 0. The header was dropped as an error, tree
       2's unions later hit a closed slot, and tree 2's root was never
       written.
     - high
     - A header to an open slot waits in the ingress buffer until the slot
       closes. The bounds unit's rule is in the interface specification,
       Ingress.
     - ``burst`` (a root slot reused right after the last external transfer of
       its tree, trees of depth 1 to 3)
   * - R4
     - ``l1_ready`` low during the read cycles froze the read register and
       held the second read with the bank disabled. The bank drives X then,
       so children 0 to 3 were lost.
     - high
     - Reads start only when the child store has room and always land. The
       freeze acts from the child store onward.
     - ``backpressure_s1``, ``random_s2``, ``random_s3`` (random
       ``l1_ready``), on the RTL and both netlists
   * - R5
     - ``rst_n`` falling reached the flops only after several clock edges,
       so three transfers were accepted and lost, and at power-up a random
       ``l1_valid`` could write L1.
     - high
     - Each reset is asserted asynchronously and released synchronously in
       its own domain, and the synchronizer output gates ``in_ready``,
       ``l1_valid`` and ``apb_ready``.
     - ``core_reset`` and ``apb_reset`` (each reset alone in mid-traffic, an
       access in the first cycle after it ends), and the four-state simulation
   * - R6
     - Children from min x = -2^-20 to max x = 255. An FP32 extent rounds to
       255.0 and gives e = 0, so qhi = 256 clamps to 255 and the child sticks
       out of its box. Extents near 6e38 overflowed, and a bias of 127 could
       not hold e = -133.
     - high
     - Exact extent, code e + 133, code 0 for a zero or subnormal extent,
       infinities and NaN defined in the interface specification.
     - ``float`` (this case, plus and minus 3e38, a zero extent, 2^-126
       extents, special values), and the reference model
   * - R7
     - A header opened slot 100, SLOT_LIMIT fell to 64 and the node's last
       four children were dropped. The limit returned to 128 and the next
       node's children completed slot 100 with a stale half.
     - high
     - The limit is checked only on the header that opens a slot. R14 adds
       the rule for lowering it.
     - ``slot_limit``
   * - R8
     - Completions three cycles apart hold the children of three nodes
       between the reads and the lanes, about 3,300 flops more than counted,
       which took the planned outline past 56%.
     - medium
     - The estimate counts them, and the first synthesis sets the outline.
     - the flop table in the specification, Units, and the first synthesis
       counts in runs/
   * - R9
     - The kit's vertical track offsets (M5 at 0.012 um on a 0.048 um pitch)
       mirror to half a pitch off the grid for any width that is a multiple of
       8.64 um, so an MY copy's south pins leave the grid of an R0 copy.
     - medium
     - M5, M7 and M9 tracks start at half a pitch, and south pins use only M5
       and M7.
     - the pin-match script (every pin on track in both orientations) and the
       floorplan check in CI
   * - R10
     - With 11 um channels the stock tap insertion left the channel rows
       without taps, and every cell must lie within 30 um of a tap.
     - high
     - Channels of at least 14 um (14.27 um as planned), taps added by the
       floorplan script in every channel row, no narrower strip beside a bank.
     - ``signoff run --early`` on the placed layout in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A legal header reused the slot of a node that still waited for
       internal arrivals. The header waited at the head of the ingress buffer,
       and behind it was an external box of one of that node's descendants,
       so the node could never finish and the ingress stopped for good.
     - high
     - Rule 2 of the interface specification, Ingress: a header may reuse a
       slot only after every external transfer of the old node and of all its
       descendants has been sent.
     - ``burst`` (a header to the root slot of a sixteen-level chain that
       still waits for internal arrivals, STATUS read while it waits), with
       the case generator keeping to the rule
   * - R12
     - A completion waited for room in the child store and stopped the
       arrival stage. The nodes holding the entries needed the arrival stage
       to take their unions as internal arrivals, so the block hung or lost a
       box.
     - high
     - The union never waits. It is pushed in S3 into a four-entry internal
       queue in the ingress, and the entry is released at S5 regardless. All
       stages after the child store freeze together on the registered
       egress-full flag, so nodes keep their bounds. The queue cannot hold
       more than four (the specification, Internal arrivals), and an assertion
       checks it.
     - ``backpressure_s1`` (three completions three cycles apart, a 400-cycle
       L1 stall, a fourth completion), and the queue assertion in every run
   * - R13
     - The written node kept only the low 16 bits of each child reference,
       so any tree above 64 KiB pointed at the wrong children.
     - high
     - Child metadata is a 40-bit base (child 0's reference) and eight
       11-bit offsets. Software keeps every child within 2047 bytes above
       child 0, and a node that breaks the rule is counted in ERR_REF.
     - ``errors`` (references above 64 KiB, at the top of the address space,
       and outside the window)
   * - R14
     - SLOT_LIMIT was lowered during a refit. A child header above the new
       limit was dropped, its parent stayed open, and a later header to the
       parent's slot stopped the ingress.
     - high
     - A lowered limit takes effect only when the core is idle, and STATUS
       shows the limit in force.
     - ``slot_limit``

Review of the lane count
------------------------

The specification was reviewed again once the lane count became a parameter,
against the statement of work, with two lanes unless a row says otherwise.
L1 predates the change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Two leaf nodes whose completing transfers are accepted in cycles 0
       and 1. The second waits for the first's read cycles and for S0, and
       its beat 0 comes 18 cycles after acceptance, although L1 never
       stalled and no completion waited for admission. With four lanes, two
       internal arrivals ahead of the transfer gave 17.
     - high
     - The interface states the 16-cycle bound without contention: the
       arrival stage takes the transfer in the cycle after the port accepts
       it, L1 does not stall, and no other node waits for room or for the
       lanes. That is the statement of work's "without contention".
     - ``latency`` (completions one to four cycles apart, each figure
       checked against the schedule)
   * - L2
     - Two completions three cycles apart. With the lane spacing applied at
       admission, the second completion lost one arrival cycle although the
       child store had room, and the figure counted that cycle as allowed.
     - medium
     - Admission waits only for a free entry, and the spacing acts at S0
       alone. A lane wait is a cycle that a completion waits for an entry
       without L1 back-pressure, which only the lanes' rate can cause.
     - ``burst`` (``in_ready`` cycle by cycle against the schedule)
   * - L3
     - A workload ending in two leaf roots completed by the last two
       external transfers. Their read cycles fell after the window, yet the
       numerator counted them, so a correct design scored 121.
     - medium
     - The numerator counts only the cycles lost inside the window, each
       classed by the reference schedule.
     - ``workload`` (numerator equal to the window, cycle classes)
   * - L4
     - A non-root node frozen in S3 by a full egress queue. Read literally,
       the specification let it push its union in every frozen cycle, which
       completes the parent early and overflows the internal queue.
     - medium
     - The union is pushed once, in the cycle in which the node leaves S3,
       and no stage event happens while the pipeline is frozen.
     - ``backpressure_s1``, ``random_s2`` and ``random_s3`` (random
       ``l1_ready`` freezes the pipeline under trees of internal arrivals,
       and every parent node is checked against the model, so a second push
       would complete a parent early), and the internal queue assertion in
       every run. No run places a freeze on a chosen node in S3.
   * - L5
     - Lane 0 read children 0, 2, 4 and 6 from banks 0 and 2, so 192-bit
       child buses crossed a slice that is not its own.
     - medium
     - Each lane serves neighbouring banks (lane 0 banks 0 and 1, lane 1
       banks 2 and 3), and the floorplan places each lane below its banks.
     - every testbench run (node contents), the placement picture in runs/
   * - L6
     - Stall rule 4 did not name the admission cycle, so read literally a
       box taken there would be written to its bank in the cycle of read 0.
     - low
     - The arrival stage takes nothing from the cycle after the completing
       arrival through read 0.
     - the bank assertion (no write meets a read) in every run
   * - L7
     - The interface's reason why a header write and read cannot meet ("a
       slot is read in the two cycles after it closes") is wrong once a
       completion waits for room.
     - low
     - The header is read in the cycle after admission, and nothing is taken
       from the completing arrival until then.
     - ``burst`` (a root slot reused right after a completion that waited)
   * - L8
     - "No other cycle is lost" ignored a header waiting for its slot and
       completions waiting under L1 back-pressure.
     - low
     - The interface states both conditions.
     - ``burst`` (header wait)
   * - L9
     - The model worked at the level of transfers, but the throughput rule
       needs the cycle of each completing arrival.
     - medium
     - The case generator schedules the ingress, the arrival stage,
       admission and S0 cycle by cycle after the cycle table.
     - ``workload`` and ``burst``

Review of ECO 1
---------------

ECO 1 (release 1.3) was reviewed against the statement of work and the
interface specification alone, with the RTL change, before the ECO was
applied to the layout. The review simulated the changed register block on
its own and proved by induction that a non-zero slot field implies a
non-zero count; everything that needs the netlist or the layout is covered
by the sign-off of the ECO layout (run R37). Run names are those of the
testbench on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case or risk
     - Severity
     - Fix
     - Covered by
   * - E1
     - The slot field is right only if ``drop_slot`` carries the slot of the
       header whose drop raises ``err_slot`` in the same cycle. Taken from
       the port instead of the arrival stage, it would record the next or the
       previous transfer's slot whenever the ingress buffer holds anything.
     - high
     - ``drop_slot`` is the header-write address of the arrival stage, which
       is loaded every cycle from the transfer that the stage checked, as
       ``err_slot`` is. The RTL comments say so.
     - ``errors`` (drops to random slots 96 to 127 mixed into two open
       trees, read in mid-traffic); a copy whose slot is taken one cycle
       early fails ``errors``, ``slot_limit``, ``core_reset`` and
       ``apb_reset``
   * - E2
     - STATUS[25] also ORed the slot field, which can never be non-zero
       while the count is 0, so the term served nothing and its mutants
       could never be caught.
     - low
     - The flag reads the four counts alone; the RTL comment gives the
       reason.
     - the induction proof of the review; STATUS[25] checks in ``errors``
   * - E3
     - The new loads on the header-write address nets slow paths into the
       header store that were signed off.
     - medium
     - Those nets are routed again and repaired with the change.
     - sign-off slack of the ECO layout, setup and hold in both modes at SS,
       TT and FF
   * - E4
     - Seven more sinks on the ERR_SLOT gate's leaf move its latency and
       skew, and the tree is frozen.
     - medium
     - The flops hang on that leaf and the tree is left as it is; a second
       gate was not added, since the change asks for the counter's gate.
     - sign-off clocks and the goals on insertion (350 ps) and skew (80 ps);
       own clock tree check on the ECO layout
   * - E5
     - Hung below a gate whose enable held the saturation term, the slot
       field would freeze once the count saturates.
     - medium
     - The gate's enable is ``rst | clear | err_slot`` with no saturation
       term, and the ECO stage hangs the flops on the leaf below that gate.
     - ``slot_limit`` (four drops after 65,536, each read back), in RTL and
       in the sign-off's gate simulation of the ECO netlist
   * - E6
     - New paths from ungated or other leaves into the gated leaf can miss
       hold at FF.
     - medium
     - Hold repair of the ECO stage on the touched nets.
     - sign-off slack, hold in both modes at FF
   * - E7
     - Seven flops in one chain would make it seven flops longer; a new flop
       at a chain's end would drive ``scan_out``.
     - medium
     - One flop a chain, each between two flops of a link, so the chains
       stay within one flop of each other and no chain ends on a new flop.
       The tester's chain file is written again. The stuck-at patterns of
       the tester must be generated again; the project makes none.
     - own scan shift check through every chain of the ECO netlist; the
       chain file
   * - E8
     - A script can swap bits or take the wrong decode.
     - high
     - The cones are copied from the patched netlist by register name.
     - sign-off equivalence and RTL checks of the ECO netlist; ``slot_limit``
       drops slots 0x55, 0x2A, 0x40 and 0x01, so every bit is seen as 0 and
       as 1
   * - E9
     - Routing the touched nets around a locked layout can detour, break a
       rule or move the abstract.
     - medium
     - Incremental global and detailed routing of the touched nets only.
     - sign-off routing, DRC and LVS; own abstract, pin match and Liberty
       views checks on the ECO layout
   * - E10
     - Existing tests expected release 1.2's zeros in STATUS[25] and
       ERR_SLOT[22:16].
     - medium
     - The model gives both fields; every expected read comes from it.
     - every run; the release 1.2 RTL fails six runs of the patched copy
   * - E11
     - The specification did not say what a read sees of an event in the
       cycle it is served.
     - low
     - New row in Where requests meet.
     - not tested cycle-exactly: the testbench cannot place an APB access on
       a given core cycle
   * - E12
     - The specification did not say which outcomes a drop near a write to
       ERR_SLOT may have.
     - low
     - The row says that count and slot always come from the same drops.
     - ``slot_limit`` and ``errors`` (a write posted into a stream of one
       drop a cycle: the slot of the last drop and a count of only the drops
       after the write). A copy in which only the slot field lets a meeting
       drop win is not caught: that needs the core cycle of the write
   * - E13
     - "Nothing else at the ports changes" overlooked the longer chains.
     - low
     - The specification narrows the sentence, and the integration notes
       give every chain's length.
     - the chain file
   * - E14
     - Software cannot tell release 1.3 from 1.2.
     - low
     - The specification says that the integration data gives the release.
     - none needed
   * - E15
     - A header checked in the cycle in which a raising write is served is
       judged against the old limit (all releases).
     - low
     - New row in Where requests meet.
     - not tested cycle-exactly, as E11
   * - E16
     - The RTL comment called the checked transfer "offered", a word that
       the specification uses for the port.
     - low
     - The comment now names the transfer that the arrival stage checked.
     - none needed

Review of the spare cells
-------------------------

The spare-cell plan of release 2.1 (the specification's Spare cells section
in its first form, the placement settings and the insertion script) was
reviewed against the statement of work and the specification alone, before
the layout that it went into was kept. Each row gives the fix now in the plan
and the run or check that shows it. Run R46 is the layout of the first form,
R47 that of the plan as fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case or risk
     - Severity
     - Fix
     - Covered by
   * - S1
     - ECO 1 mapped onto the first kinds needs about 16 clusters' inverters
       and 20 to 27 clusters' AND4s, half of all spares, and its three-input
       AND-OR cells fit no kind. The plan stated no change that it serves.
     - high
     - Five inverters a cluster, an AO32 kind, three clusters at the
       register block and one at the APB block. The specification states
       what lies within 15, 25 and 40 um of the register block and that a
       change of ECO 1's size is beyond metal-only reach.
     - the rehearsal of a metal-only change (run record of the rehearsal);
       ECO 1's size stays out of reach (README, Open)
   * - S2
     - The stated reach (16 um) did not hold by construction: the grid alone
       gives 13.3 um, and moves of up to 15 um (21 um at a square ring's
       corner) break it.
     - high
     - Moves are limited to a disc of 15 um. The placement stage measures
       every kind's reach over every cell and stops when it is out of limit.
       The reach is stated as measured: 20 um in the band, 100 um in the
       channels.
     - the placement stage's reach test; the spare check on every layout
       from the scan stage on (R47: 18.7 and 98.3 um)
   * - S3
     - The cones kept only 4 paths an endpoint, the clearance was tested at
       the cluster's centre only, and legalization can move cone cells next
       to a cluster.
     - medium
     - Up to 50 paths an endpoint, the cluster's box tested with the
       clearance. Spares are still locked after legalization, not before,
       so a cone cell may end up beside one.
     - the two classes' slack at the final layout against release 2.0's
       (run record of the spare layout, path classes)
   * - S4
     - The arrival counter loop was no protected cone, and the arrival
       control's extra clusters were aimed into it.
     - medium
     - The counter loop is a third cone.
     - the arrival classes' slack at the final layout (path classes)
   * - S5
     - Spare flops on the ungated root have no ungated neighbour, need leaves
       of their own and chain links across leaves; an ECO would move their
       clock pin; no spare flop on ``pclk``.
     - medium
     - Taken first as the clock net of the nearest chain flop (R48), which
       the sign-off's equivalence check could not decide behind a gate.
       Now each spare flop joins, after the tree, the leaf of the nearest
       ungated flop of its clock, so it shares that leaf's chain neighbours;
       an ECO keeps the clock pin and builds an enable as a recirculating
       AO22. One spare flop on ``pclk`` in the APB block's cluster. Where
       the leaf's flop lies over 30 um away (18 of 60), a clock buffer of
       the spare flop's own stands beside it.
     - equivalence and clocks on R53's layout; hold cells 269 (R53) against
       680 with the flops on the root (R49); the spare check traces each
       spare flop to its clock
   * - S6
     - Hold cannot be padded in metal alone with one buffer and four
       inverters a cluster.
     - medium
     - One HB4xp67 delay cell a cluster.
     - the rehearsal's hold at FF
   * - S7
     - RVT x1 spares are slow for a fix at 888 ps, and the flavour cannot
       change in metal; the leakage argument for RVT does not weigh.
     - medium
     - All spares are LVT.
     - spare cost at TT (run record of the spare layout)
   * - S8
     - The top grid row stood in the channels' mouths, where the read buses
       turn into the child store.
     - low
     - No cluster within 12 um below a channel's mouth or 4 um to either
       side of it.
     - the placement stage's keep-out; the spare check's placement rule
   * - S9
     - Margins were tested at the cluster's centre, clusters could overlap,
       and the cluster's rows were unequal.
     - low
     - The cluster's box is tested against every margin and kept 2 um from
       other clusters; widest cells first, each into the shorter row.
     - the spare check's placement rule (nearest macro 4.27 um in R47)
   * - S10
     - One tie cell drives every input of its cluster on a net that is kept
       from repair.
     - low
     - Neither the kit nor the constraints limit a tie's fanout or load, so
       one tie a cluster stands (39 inputs); the router's repair reports and
       leaves them. The ECO route lifts and restores the keep marks.
     - the sign-off's electrical group on the spare layout
   * - S11
     - Greedy nearest-spare binding is order-dependent, and the router may
       move untouched nets.
     - low
     - The ECO route binds gates next to fixed pins first and says which
       spares it used and how far; nets that the router moved are counted.
     - the rehearsal's record
   * - S12
     - Chain lengths were not restated, and a spare flop could end a chain.
     - low
     - The specification gives the chains with spares (810 or 811, and 92);
       no spare flop ends a chain.
     - the scan stage's report; the shift check of every chain

Review of ECO 2
---------------

ECO 2 (release 2.2, the two back-pressure flags of STATUS in metal alone)
was reviewed against the statement of work, the specification with ECO 2's
rules and the mapping plan alone: the spares bound, their places and clock
leaves, the logic, the reset and the stage's own slack figures from the
first layout of the change. Each row gives what changed and the run or
test that shows it. Run names are those of the testbench on the patched
copy, and R57 is the run record of ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case or risk
     - Severity
     - Fix
     - Covered by
   * - F1
     - The L1 flag's slack in the plan (+358.9 ps at SS) cannot come from a
       path that starts at ``l1_ready``: with 470 ps outside, 28 ps of
       uncertainty and setup, about 40 ps would be left for the input
       buffer, two cells and 120 um of wire.
     - high
     - The ECO stage took the first path group's slack, here the crossings'
       maximum delay. It now takes the least over all groups: +157.7 ps at
       SS, the ``l1_ready`` path. The timing figures of the plan were
       restated.
     - the ECO stage's report (R57); the sign-off's slack group at both
       grades
   * - F2
     - The plan said 10 spares in 7 clusters; they lie in 6.
     - low
     - Corrected in the specification.
     - the ECO stage's report
   * - F3
     - Two spares' places differed between the plan and the specification.
     - low
     - The specification gives every used spare's centre from the ECO
       layout.
     - the ECO layout's DEF
   * - F4
     - The plan's ``in_ready`` relation had no reset term, so ``in_ready``
       would be 1 in the first cycle after a core reset, against the
       interface.
     - low
     - The plan's summary was wrong, not the design: the ingress clears
       ``in_ready_q`` in reset, so ``in_ready`` is 0 in that cycle, as the
       interface's Resets and the flag rule say.
     - core_reset and registers runs (reads of STATUS and ``in_ready`` after a
       core reset)
   * - F5
     - The interface's row for a write that clears CTRL.enable said that
       ``in_ready`` is still 1 in the first cycle and that the buffer may
       be full, which cannot both hold.
     - low
     - The row now says ``in_ready`` can still be 1, and that no cycle with
       CTRL.enable = 0 counts either way.
     - registers run (enable cleared with the buffer full)
   * - F6
     - Release 2.1's tester patterns fail on release 2.2: two spare flops
       and ``rdata_core[26]`` and ``[27]`` capture new logic, and the old
       drivers of those two bits now drive nothing, so their faults can no
       longer be seen.
     - medium
     - The specification and the integration notes say that 2.1's patterns
       do not hold for 2.2. The project makes no patterns.
     - not covered: listed as open
   * - F7
     - The ECO loads the net behind ``l1_ready``'s input buffer with 48 um
       of wire and an inverter, and the head-valid net with a branch, so the
       port arcs of the hand-off views change.
     - medium
     - The views are written again from the ECO layout. ``l1_ready``'s worst
       path (to the tail 1 clock gate) fell from +50.9 to +43.5 ps at SS at
       888 ps, and ``l1_valid``'s clock to output moved by under 0.1 ps. The
       inverter was not bound nearer the buffer, since the budget holds.
     - own Liberty check on the ECO layout (within 10 ps at SS, TT and FF);
       sign-off's slack and clocks groups
   * - F8
     - Streaming traffic sets STATUS[27]: an internal arrival taken while
       transfers stream in fills the ingress buffer for a cycle.
     - low
     - Intended, since ``in_ready`` does fall then; the interface now says
       so.
     - workload run (STATUS[27] read as 1 after the workload)
   * - F9
     - An APB reset that cuts off a write to NODES may or may not clear the
       flags, so "an APB reset leaves them" is not exact.
     - low
     - The interface states the exception.
     - apb_reset run (bounds that allow either value after a cut write)
   * - F10
     - Whether a full buffer counts in the cycle around a CTRL.enable
       change, and whether an event meets a NODES write or a served read in
       its own core cycle, cannot be seen at the ports through the
       asynchronous APB crossing.
     - medium
     - The bench bounds every STATUS read between what is certain and what
       is possible at the ports, and holds the event steady over an access
       where it compares exactly. Three hand-made mutants that differ only
       in those cycles survive.
     - registers run; the misses are listed (R57, Tests of the patched copy)
   * - F11
     - If ``rdata_core`` held its value through a feedback term, the new
       two-term multiplexer would drop it.
     - low
     - ``rdata_core`` is loaded on the response register's gated clock, so
       there is no hold term; the specification says so.
     - sign-off equivalence and rtl groups on the ECO layout
   * - F12
     - The interface gave ``clk`` as 941 ps only.
     - low
     - Both grades' periods are given.
     - none needed

The review found the next-state functions equal to the rules, including
the write that wins, and held the reset, the four-state start, the APB
reset, the port-register skew, hold with a minimum input delay of 0 and the
unchanged scan order.

Release 3.0 spare plan
----------------------

The plan of release 3.0's spares (specification, Spare cells) was reviewed
from the requirements, the specification and the interface specification
alone, beside the layouts R61 to R66 rather than before them. Each row
names the run or test that shows a fix, or would; the last column also says
where the finding stands on release 3.0's layout, R69. S17 came from the
metal-only rehearsal, not from the review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - ID
     - Failing case
     - Severity
     - Fix proposed
     - Test or run
   * - S1
     - A change of ECO 1's size needs 39 wide ANDs; 28 ``and4`` lie within
       25 um of the register block and 34 within 40 um.
     - high
     - 4 ``and4`` in the register block's mix (same row length as 2 more
       ``or4``), or count ``ao22`` and ``ao32`` with ties as ANDs.
     - closed by rehearsal R77: the mix is unchanged (R68 tried it with S3
       and missed setup), and the specification's mapping rule lets an AND2
       take an AO22 and an AND3 an AO32. A change of ECO 1's size (152
       cells by the change finder, 38 of them ANDs and NANDs, 7 registers)
       bound on release 3.0's layout with 13 ``and4`` and no stand-in, and
       on release 4.0's (R76) with 11 ``and4`` and one AND3 on an AO32, 86
       of its 87 spares within 12 um of the register block's median. On
       release 4.0's layout the sign-off trial passed frozen, equiv, slack,
       routing, drc and lvs
   * - S2
     - The plan counts ECO 1's cells, not their mapping onto the kinds
       (AO331, OA332, the spare flops' recirculating enables).
     - medium
     - State the mapping rule and size the mix from mapped counts.
     - the rehearsal's change report
   * - S3
     - On the 8 x 5 um lattice the 10 register-block clusters and their
       keep-outs close up about 360 um2 on the block's median.
     - medium
     - A lattice of about 12 x 10 um, and a stated tie-break.
     - placement displacement of ``u_regs`` cells: open. R68 (with S1) lost
       setup (+12.4 ps); the 8 x 5 um lattice stays. The tie-break (west
       first, then south) is now stated in the specification
   * - S4
     - The keep-outs end at fill, so a later functional ECO, a metal-only
       ECO's own cells and its reroute are not held off the cones.
     - medium
     - Run ``make spare-cones`` on ECO layouts too.
     - fixed: ``make eco-layout`` measures the clusters against the cones of
       the ECO layout (``reports/spare_cones.txt``); 0 of 54 within 2 um on
       rehearsal R77's layouts of release 3.0 and 4.0, as on R70 by hand
   * - S5
     - Up to about 9 buffered spare flops can hang on one parent net, and a
       buffered spare flop can come early.
     - high
     - Cap the stub buffers a parent net, choose leaves by arrival.
     - skew at SS, TT and FF with the spare flops' places named: eased by
       S6's fix, not fixed as proposed. On R69 five spare flops have a
       buffer, on two parent nets, all within 15 um of their leaf's flop,
       and every spare flop arrives inside the registers' span
   * - S6
     - On R66 four buffered spare flops come 3.4 ps after the latest
       register at SS.
     - medium
     - No spare flop in a cluster far from every ungated leaf.
     - the own clock check: fixed in R69 (commit 34f4d34). No cluster
       farther than 30 um from an ungated flop of its clock holds a flop
       (15 of 54), the spare check's flops rule holds it, and the skew is
       61.1 ps
   * - S7
     - Moving a spare flop's clock pin to a named leaf has no rules (stub
       length, slew, shift hold, a move across clocks).
     - medium
     - Allow moves only within 15 um and within the spread, never across
       clocks.
     - a trial move on R66
   * - S8
     - No hold budget for metal-only changes; one ``hb`` a cluster.
     - medium
     - FF hold slack of the register block's ends in the plan; 2 ``hb`` in
       its mix.
     - the rehearsal's hold at FF
   * - S9
     - The Scan section's spare flop and chain counts are release 2.1's.
     - medium
     - Recount from release 3.0's netlist.
     - fixed: the Scan section gives R69's counts (808 or 809 and 92, 39
       spare flops); the scan shift check runs with the sign-off
   * - S10
     - Spare flops' clock pins wait on undriven nets from placement to the
       scan stage.
     - medium
     - Write the reason down, or tie them until then.
     - written down (specification, Spare flops); the early sign-off of the
       placed layout was not run on them
   * - S11
     - Nothing says the tester's patterns must be made anew for release
       3.0.
     - medium
     - Integration notes, Release 3.0.
     - fixed: the integration notes' Release 3.0 says every tester pattern
       is made anew
   * - S12
     - The top-level bench's runs do not check the flags' meet rows exactly.
     - medium
     - The register block's bench (``tests/regs``) checks them at the block.
     - ``make regs-bench``, in CI (passes, three mutants caught)
   * - S13
     - The share figure was a placeholder.
     - medium
     - Filled: 1.76% of 56,965 (R66).
     - the spare check's share rule (passes)
   * - S14
     - ECO 2's spares were said to lie within 25 um but one inverter; four
       of ten lie beyond.
     - low
     - Correct the sentence.
     - none (documents)
   * - S15
     - The reach went from 20 to 22 um, and the binding reach with it from
       40 to 44 um, which the documents do not all say.
     - low
     - State 44 um throughout.
     - none (documents)
   * - S16
     - The channels lie up to 100 um from a spare; no rule when no clear
       point exists (the stage stops); the Timing budgets row still names a
       spare flop for ``l1_ready``.
     - low
     - Write the restriction down; update the row.
     - fixed in the documents: the Timing budgets row is updated (the flag
       is a register of the RTL), the channels' restriction stands in the
       Reach paragraph, and the specification says that the stage stops
       where no point is clear
   * - S17
     - The final stage lifted only the keep-outs that touched a spare, so
       the rows above and below each cluster stayed unfilled: 27 n-wells
       reached no tap on R66 (sign-off's LVS wells item, rehearsal on R66).
     - high
     - Lift every one-row keep-out before fill.
     - fixed in R69: 1,601 lifted, the rehearsal's LVS passes

Release 4.0 power plan
----------------------

The power plan (specification, Power) was reviewed from the requirements,
the request for release 4.0, the specification and the interface
specification alone, before the first layout of the changed RTL and flow.
The plan was then fixed as the column says. The review worked the read and
capture cycles with both lane counts, a freeze, an admission in the cycle
of a release and writes next to reads, and found no case in which a kept
value reaches a port or a used register. It also found scan shift, scan
capture, each reset alone, hold at the gates and insertion delay sound.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The whole saving lies in the macros' Liberty clock energy, which the
       sign-off counts beside their fixed figures; the logic gets nothing
       back, and the macros' Liberty is typical-only.
     - high
     - The sign-off's power settings stay as release 3.0's. The plan, the
       README and the integration notes say that the saving is modelled
       macro clock energy and an estimate, and the breakdown gives the
       macros' Liberty part and the logic part apart.
     - the breakdown of release 3.0 and 4.0 at both grades (R73, R78): the
       macros' Liberty 19.32 to 5.44 mW at 888 ps, the logic and clock tree
       11.78 to 11.44 mW; the toggle rates of the macro clock pins were not
       compared with the enables' duty
   * - P2
     - The macro pins are the earliest sinks and the skew had 3.9 ps left
       (61.1 of 65 ps); a gate of about 25 ps against a tree net taken
       about that much earlier may move them, and a later pin at FF adds
       hold cells at the bank inputs (473 of 500).
     - high
     - The clock tree stage times each try at the macro pin through the
       gate and reports every macro pin's arrival against its target.
     - R74 to R76: the wrapper's ICGx1 missed the targets by 60 to 100 ps
       (fixed by sizing the gates), then ``g_bank[3]`` came 6 ps early after
       routing (fixed in part by sizing the buffers again on global
       routes); skew 64.7 ps over SS, TT and FF, 449 hold cells
   * - P3
     - The assertion that no bank is written in a read cycle does not
       show that each capture follows a read, and the equivalence check
       cannot compare the wrappers as boxes, since their macros' clock pins
       differ.
     - medium
     - The assertion now holds that each capture follows a cycle in which
       every bank was read and none written; the specification lists the
       kept values and their readers. The equivalence check compares the
       top with the two wrappers as boxes, whose ports are unchanged.
     - the testbench (every run, both simulators, and the sign-off's bench
       and netlist runs); the assertion fails on a copy whose arrival stage
       stores a box in the admission cycle; ``make rtl-equiv`` passes with
       the wrappers as boxes, and with the macro models the checker found
       no relation in 1,200 s (open)
   * - P4
     - The breakdown was given at 941 ps only, without the internal,
       switching and leakage split, the Vt split or the idle figure, and its
       macro rows summed to 17.20 of 18.27 mW.
     - medium
     - The breakdown at both grades with both splits and the idle figure.
     - the breakdown record of release 3.0 (R73), and R78 for release 4.0
   * - P5
     - The reason given for not gating the arrival stage was wrong: its 128
       slots' state holds in 127 of 128 cycles (about 0.8 mW).
     - low
     - The reason is corrected: the saving is not needed for the target,
       and those ungated flops are what lets the register block's clusters
       hold spare flops.
     - none (documents)
   * - P6
     - The enables were said to come from registers a few gates away with
       500 ps of slack; a bank's enable crosses the block from the arrival
       stage, and its slack is the chip enable pin's less the gate's
       earlier edge.
     - low
     - The specification derives the enable's slack from the chip enable
       pin's.
     - the six enables on R76 at 888 ps: setup +316 to +595 ps at SS, hold
       +90 to +192 ps at FF (the router's timer with the final parasitics),
       against +305 ps at ``g_bank[3]``'s own chip enable pin
   * - P7
     - The plan spoke of the banks' 35 ps advance, but the gates of the
       register file hang the same way.
     - low
     - The specification states the advance for the banks and the register
       file alike.
     - as P2
   * - P8
     - The Scan section said that every clock gate takes ``scan_en``; the
       six macro gates do not, and scan cannot observe their faults.
     - low
     - The Scan and Clock tree sections name the six gates as exceptions.
     - the shift simulation through every chain (R78: 17 chains shift)
       and the scan-target check in CI
