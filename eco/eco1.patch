diff --git a/rtl/bru.v b/rtl/bru.v
index 8e6e8c3..f68ed7a 100644
--- a/rtl/bru.v
+++ b/rtl/bru.v
@@ -509,6 +509,10 @@ module bru #(
         .open_count(open_count),
         .node_done(node_done),
         .err_slot(err_slot),
+        // loaded every cycle with the slot of the transfer that the arrival stage
+        // checked, as err_slot is, so it holds the dropped header's slot while
+        // err_slot is high
+        .drop_slot(wr_hdr_addr),
         .err_closed(err_closed),
         .err_child(err_child),
         .err_ref(err_ref),
diff --git a/rtl/bru_regs.v b/rtl/bru_regs.v
index 583daba..b0b30e8 100644
--- a/rtl/bru_regs.v
+++ b/rtl/bru_regs.v
@@ -2,7 +2,8 @@
 // A request from the APB side is synchronized, performed once while ack is low, and answered
 // by raising ack with the read data and error flag held behind it. Ack falls once the
 // synchronized request has fallen. The slot limit in force follows the requested one upwards
-// at once and downwards only while the core is idle.
+// at once and downwards only while the core is idle. ERR_SLOT also keeps the slot of the
+// most recent dropped header, and STATUS flags any non-zero error register (ECO 1).
 module bru_regs (
     input  wire        clk,
     input  wire        rst,
@@ -17,6 +18,7 @@ module bru_regs (
     input  wire [7:0]  open_count,
     input  wire        node_done,
     input  wire        err_slot,
+    input  wire [6:0]  drop_slot,
     input  wire        err_closed,
     input  wire        err_child,
     input  wire        err_ref,
@@ -189,6 +191,18 @@ module bru_regs (
             err_slot_count <= err_slot_count + 16'd1;
     end
 
+    // Slot of the most recent dropped header: drop_slot is the slot of the header whose drop
+    // raises err_slot in this cycle, taken by the arrival stage in the cycle before. It follows every drop, also once the count has
+    // saturated, and a write to ERR_SLOT clears it with the count.
+    reg [6:0] err_slot_last;
+
+    always @(posedge err_slot_clk) begin
+        if (rst || clear_err_slot)
+            err_slot_last <= 7'd0;
+        else if (err_slot)
+            err_slot_last <= drop_slot;
+    end
+
     always @(posedge err_closed_clk) begin
         if (rst || clear_err_closed)
             err_closed_count <= 16'd0;
@@ -212,7 +226,10 @@ module bru_regs (
 
     // read data
     wire [6:0]  wait_slot = hdr_wait ? hdr_wait_slot : 7'd0;
-    wire [31:0] status = {7'd0, limit_active, open_count, wait_slot, hdr_wait, busy};
+    // A slot field is written only by a drop, which also counts, and both clear together, so
+    // ERR_SLOT is non-zero exactly when its count is
+    wire        errors = (|err_slot_count) | (|err_closed_count) | (|err_child_count) | (|err_ref_count);
+    wire [31:0] status = {6'd0, errors, limit_active, open_count, wait_slot, hdr_wait, busy};
     reg  [31:0] read_value;
 
     always @(*) begin
@@ -221,7 +238,7 @@ module bru_regs (
             3'd1: read_value = {24'd0, limit_request};
             3'd2: read_value = status;
             3'd3: read_value = nodes;
-            3'd4: read_value = {16'd0, err_slot_count};
+            3'd4: read_value = {9'd0, err_slot_last, err_slot_count};
             3'd5: read_value = {16'd0, err_closed_count};
             3'd6: read_value = {16'd0, err_child_count};
             default: read_value = {16'd0, err_ref_count};
diff --git a/tb/README.rst b/tb/README.rst
index 507924f..944e760 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,11 +96,16 @@ Runs
        flight, APB accesses during the reset and in the first cycle after it,
        a second reset while disabled and with a lowered limit, and a third
        after five of ten back-to-back completions, followed by a fresh burst
-       in a throughput window
+       in a throughput window; from release 1.3, resets with the ERR_SLOT
+       slot field set, two APB resets alone that keep it and STATUS[25] (read
+       in the first cycle after each), and six core resets shorter than one
+       ``pclk`` cycle, each meeting an APB read
    * - ``+test=apb_reset``
      - APB resets cutting a write in its access phase, a read in its setup
        phase and no access, each followed by an access in the first cycle
-       after the reset, while the core keeps counting
+       after the reset, while the core keeps counting; from release 1.3 with
+       the ERR_SLOT slot field non-zero throughout, and ERR_SLOT and STATUS
+       read in the first cycle after the last two resets
    * - ``+test=float``
      - Infinities, NaN, subnormals, -0, zero and 2^-126 extents, +-3e38, the
        largest extent, inverted boxes, the specification's example and a
@@ -110,12 +115,16 @@ Runs
    * - ``+test=slot_limit``
      - Limit lowered and raised while busy and while idle, refused values
        (the whole written word must lie in 1 to 128, so 0x180 is refused),
-       ERR_SLOT up to saturation
+       ERR_SLOT up to saturation; from release 1.3, the slot field of drops
+       after saturation and of the last drop after a write posted into a
+       stream of one drop a cycle
    * - ``+test=errors``
      - Every arrival error, from external and internal arrivals, child
        metadata with references above 64 KiB and outside the window, node
        addresses that wrap, ERR_CLOSED and ERR_CHILD up to saturation,
-       counters cleared by writes
+       counters cleared by writes; from release 1.3, drops to random slots in
+       mid-traffic with ERR_SLOT read and cleared, a write posted into a
+       stream of drops, and STATUS[25] through clearing each counter in turn
    * - ``+test=registers``
      - Reset values, every register written and read, refused and unmapped
        accesses, CTRL.enable while idle and in mid-traffic, 128 open slots
@@ -412,8 +421,10 @@ What the bench does not check
 
 * A repeated child index (rule 3 of the ingress) is not sent, because the
   stale data that it leaves is not defined at the ports.
-* The outcome of a counter write that meets an event in the same cycle, and
-  the wrap of NODES at 2^32.
+* The outcome of a counter write that meets an event in the same cycle,
+  except as far as a write posted into a stream of one ERR_SLOT drop a cycle
+  shows it (the count of the drops after the write and the slot of the last
+  one), and the wrap of NODES at 2^32.
 * Which transfers were accepted around a core reset: nodes that complete
   between the last drain and the reset may be lost, so they are optional.
 * The order of nodes that complete through internal arrivals, relative to
diff --git a/tests/model/bru_model.py b/tests/model/bru_model.py
index d6710bb..3c639e6 100644
--- a/tests/model/bru_model.py
+++ b/tests/model/bru_model.py
@@ -193,6 +193,9 @@ class BruModel:
         self.limit_in_force = 128
         self.nodes_counter = 0
         self.err_slot = 0
+        # ERR_SLOT[22:16] (release 1.3): slot of the most recent header dropped for a slot at
+        # or above the limit in force, 0 when there was none since the reset or the last write
+        self.err_slot_last = 0
         self.err_closed = 0
         self.err_child = 0
         self.err_ref = 0
@@ -207,6 +210,8 @@ class BruModel:
             raise ModelError("header to open slot %d" % slot)
         if slot >= self.limit_in_force:
             self.err_slot = min(0xFFFF, self.err_slot + 1)
+            # every such drop, also once the count has saturated
+            self.err_slot_last = slot
             return None
         if slot >= self.limit_requested and self.idle_since_lowered:
             raise ModelError("slot %d meets a lowered limit that may be in force" % slot)
@@ -282,7 +287,9 @@ class BruModel:
         elif address == NODES:
             self.nodes_counter = 0
         elif address == ERR_SLOT:
+            # count and slot together
             self.err_slot = 0
+            self.err_slot_last = 0
         elif address == ERR_CLOSED:
             self.err_closed = 0
         elif address == ERR_CHILD:
@@ -300,7 +307,7 @@ class BruModel:
             SLOT_LIMIT: self.limit_requested,
             STATUS: self.status(),
             NODES: self.nodes_counter,
-            ERR_SLOT: self.err_slot,
+            ERR_SLOT: self.err_slot_word(),
             ERR_CLOSED: self.err_closed,
             ERR_CHILD: self.err_child,
             ERR_REF: self.err_ref,
@@ -309,12 +316,25 @@ class BruModel:
             return 0, True
         return values[address], False
 
+    def apb_reset(self):
+        """An APB reset alone: the core registers, counters included, keep their values."""
+
+    def err_slot_word(self):
+        """ERR_SLOT as read: [15:0] the count, [22:16] the slot of the most recent drop."""
+        return self.err_slot | (self.err_slot_last << 16)
+
+    def errors(self):
+        """STATUS[25] (release 1.3): any bit of ERR_SLOT, ERR_CLOSED, ERR_CHILD or ERR_REF."""
+        return int(bool(self.err_slot_word() or self.err_closed or self.err_child
+                        or self.err_ref))
+
     def status(self, waiting_slot=None):
         word = int(self._busy() or waiting_slot is not None)
         if waiting_slot is not None:
             word |= 2 | (waiting_slot << 2)
         word |= self.open_slots() << 9
         word |= self.limit_in_force << 17
+        word |= self.errors() << 25
         return word
 
 
diff --git a/tests/model/gen_cases.py b/tests/model/gen_cases.py
index 5ed380a..3018835 100755
--- a/tests/model/gen_cases.py
+++ b/tests/model/gen_cases.py
@@ -2,6 +2,7 @@
 """Writes the testbench's command and expected-node files to tests/cases/."""
 
 import argparse
+import contextlib
 import copy
 import os
 import random
@@ -346,6 +347,17 @@ class Run:
                                                        other[:8]))
             self.windows[lanes] = window
 
+    @contextlib.contextmanager
+    def own_random(self, tag):
+        """Draws from a stream of its own, so that the random parts after it stay as
+        they were."""
+        saved = self.rng
+        self.rng = random.Random("%s/%s" % (self.name, tag))
+        try:
+            yield self.rng
+        finally:
+            self.rng = saved
+
     def core_reset(self, hold=150, apb=True):
         if self.timed is not None:
             raise ModelError("core reset inside the cycle timing of %s" % self.name)
@@ -375,6 +387,7 @@ class Run:
         data |= (address << 64) | (expected << 96)
         self.command(OP_APB_RESET, data, flags=flags, a=hold,
                      b=self.rng.randrange(100, 3900), c=self.rng.randrange(100, 3900))
+        self.model.apb_reset()
 
     # resources
 
@@ -686,7 +699,7 @@ def build_burst():
         follower = run.tree(single(True), root_slot=root_slot)
         run.send_all(chain)
         run.send(follower[0])
-        expected = 1 | 2 | (root_slot << 2) | (run.model.limit_in_force << 17)
+        expected = run.model.status(waiting_slot=root_slot)
         run.apb_read(STATUS, expected, mask=~(0xFF << 9) & 0xFFFFFFFF, blocking=False)
         run.send_all(follower[1:])
         run.command(OP_APB_WAIT)
@@ -801,7 +814,7 @@ def build_backpressure(seed):
     run.l1(L1_STALL, cycles=400)
     for _ in range(3):
         run.send_all(run.tree(single(False)))
-    run.apb_read(STATUS, 1 | (run.model.limit_in_force << 17))
+    run.apb_read(STATUS, run.model.status() | 1)
     run.drain()
 
     # a stall long enough to stop the ingress
@@ -834,6 +847,104 @@ def few_errors(run):
         run.send_all(transfers[1:])
 
 
+# ERR_SLOT's slot field and the errors flag
+
+STATUS_UPPER = 0xFFFE0000
+ERR_SLOT_FIELD = 0x7F << 16
+
+
+def drops_among_traffic(run, rounds=2):
+    """Headers dropped for several slots among two open trees, with ERR_SLOT and STATUS
+    read and ERR_SLOT written in mid-traffic. Each access comes two legal transfers after
+    the last drop, so that the drop has left the ingress buffer by then."""
+    rng = run.rng
+    limit = run.model.limit_in_force
+    assert limit < 128
+    for _ in range(rounds):
+        legal = interleave(rng, [run.tree(random_shape(rng, 1)) for _ in range(2)])
+        third = len(legal) // 3
+        parts = [legal[:third], legal[third:2 * third], legal[2 * third:]]
+        for index, part in enumerate(parts):
+            drops = [run.header(rng.randrange(limit, 128), run.block())
+                     for _ in range(2 + index)]
+            run.send_all(interleave(rng, [part[:-2], drops]) + part[-2:])
+            if index == 2:
+                break
+            run.apb_read(ERR_SLOT)
+            run.apb_read(STATUS, mask=STATUS_UPPER)
+            if index == 0:
+                run.apb_write(ERR_SLOT, rng.getrandbits(32))
+                run.apb_read(ERR_SLOT)
+                run.apb_read(STATUS, mask=STATUS_UPPER)
+        run.drain()
+        run.apb_read(ERR_SLOT)
+        run.apb_read(STATUS)
+
+
+def write_meets_drops(run, slot, count=300):
+    """A write to ERR_SLOT posted just before a stream of headers dropped one a cycle on a
+    quiet core, so that it takes effect in a cycle with a drop.
+
+    Where the write lands is not known here. The write wins in its cycle, so afterwards
+    the count is that of the drops after it, below 512, and the slot field holds the
+    stream's slot. The count before is 512 or more, so that a lost write shows."""
+    assert run.quiet and run.model.err_slot >= 512 and count < 512
+    run.command(OP_APB, flags=APB_WRITE, a=ERR_SLOT, b=run.rng.getrandbits(32))
+    run.model.write(ERR_SLOT, 0)
+    run.repeat(run.header(slot, run.block()), count)
+    run.command(OP_APB_WAIT)
+    run.drain()
+    run.apb_read(ERR_SLOT, slot << 16, mask=ERR_SLOT_FIELD | (0xFFFF & ~511))
+    run.apb_read(STATUS)
+
+    # back to a known count
+    run.apb_write(ERR_SLOT, 0)
+    run.apb_read(ERR_SLOT)
+    run.apb_read(STATUS)
+
+
+def every_error(run, drop_slot):
+    """One more of each error: a dropped header, a box to a closed slot, a bad child
+    index and a reference outside the metadata window."""
+    assert drop_slot >= run.model.limit_in_force
+    node = run.tree(single(False))
+    run.send(node[0])
+    run.send(run.header(drop_slot, run.block()))
+    run.send(run.box(node[0][1], 7, run.leaf_box(), 0))
+    run.send_all(node[1:])
+    run.send(run.box(drop_slot, run.rng.randrange(8), run.leaf_box(), 0))
+    base = run.rng.randrange(1 << 20, 1 << 39)
+    run.send_all(reference_node(run, [base, base + 2048 + run.rng.randrange(4096)]))
+
+
+def errors_flag_rounds(run):
+    """Every error register set, then cleared one at a time with STATUS read after each
+    write. The order turns, so that each register is the last one left in some round."""
+    registers = [ERR_SLOT, ERR_CLOSED, ERR_CHILD, ERR_REF]
+    limit = run.model.limit_in_force
+    for turn, drop_slot in enumerate((127, limit, 0x55 | limit, 0x2A | limit)):
+        every_error(run, drop_slot)
+        run.drain()
+        run.apb_read(STATUS)
+        for address in registers[turn:] + registers[:turn]:
+            run.apb_write(address, run.rng.getrandbits(32))
+            run.apb_read(STATUS)
+            run.apb_read(address)
+        run.read_all()
+
+
+def reads_after_core_reset(run):
+    """ERR_SLOT and STATUS once the core is out of reset. The first transfer is accepted
+    only after the release, and the reads wait 16 pclk cycles more, because an access that
+    meets the end of the reset may be refused."""
+    node = run.tree(single(False))
+    run.send(node[0])
+    run.apb_delay(16)
+    run.apb_read(ERR_SLOT)
+    run.apb_read(STATUS, mask=STATUS_UPPER)
+    run.send_all(node[1:])
+
+
 def build_core_reset():
     run = Run("core_reset")
     run.read_all()
@@ -859,6 +970,8 @@ def build_core_reset():
     run.apb_read(CTRL, blocking=False, either=True)
     run.send_all(transfers[cut - 8:cut])
     run.core_reset(hold=160)
+    with run.own_random("first reset"):
+        reads_after_core_reset(run)
     traffic(run, 200)
     run.drain()
     run.read_all()
@@ -866,9 +979,21 @@ def build_core_reset():
     # reset while disabled and with a lowered limit
     run.apb_write(SLOT_LIMIT, 64)
     run.drain()
+
+    # APB resets alone, with the slot field set
+    with run.own_random("apb resets"):
+        drops_among_traffic(run, rounds=1)
+        run.apb_reset(5, ("access", ERR_SLOT, None), (ERR_SLOT, None))
+        run.command(OP_APB_WAIT)
+        run.apb_reset(4, None, (STATUS, None))
+        run.command(OP_APB_WAIT)
+        run.read_all()
+
     run.apb_write(CTRL, 0)
     run.read_all()
     run.core_reset(hold=40, apb=False)
+    with run.own_random("second reset"):
+        reads_after_core_reset(run)
     traffic(run, 150)
     run.drain()
     run.read_all()
@@ -885,6 +1010,23 @@ def build_core_reset():
     run.send_all([t[-1] for t in fresh])
     end_window(run, 4)
     run.read_all()
+
+    # Core resets shorter than a pclk cycle, each while an APB read is in progress. The APB
+    # side may miss such a reset and then gives the read up after its timeout.
+    with run.own_random("short resets"):
+        for idle in (3, 5, 7, 9, 11, 13):
+            run.apb_write(SLOT_LIMIT, 100)
+            run.drain()
+            run.send(run.header(run.rng.randrange(100, 128), run.block()))
+            run.send_all(run.tree(single(False)))
+            run.drain()
+            run.apb_read(ERR_SLOT)
+            run.apb_read(CTRL, blocking=False, either=True)
+            run.idle(idle)
+            run.core_reset(hold=0, apb=False)
+            reads_after_core_reset(run)
+            run.drain()
+        run.read_all()
     return run
 
 
@@ -893,6 +1035,9 @@ def build_apb_reset():
     run.apb_write(SLOT_LIMIT, 120)
     run.drain()
     few_errors(run)
+    for slot in (0x7A, 0x7D):
+        run.send(run.header(slot, run.block()))
+    run.send_all(run.tree(single(True)))
     run.drain()
 
     run.apb_reset(6, ("access", SLOT_LIMIT, 120), (SLOT_LIMIT, None))
@@ -906,6 +1051,16 @@ def build_apb_reset():
     traffic(run, 100)
     run.drain()
     run.read_all()
+
+    # ERR_SLOT and STATUS on an idle core, each read first after a reset
+    run.send(run.header(0x79, run.block()))
+    run.send_all(run.tree(single(False)))
+    run.drain()
+    run.apb_reset(7, ("access", ERR_SLOT, None), (ERR_SLOT, None))
+    run.command(OP_APB_WAIT)
+    run.apb_reset(5, ("setup", ERR_SLOT, None), (STATUS, None))
+    run.command(OP_APB_WAIT)
+    run.read_all()
     return run
 
 
@@ -1411,6 +1566,17 @@ def build_slot_limit():
     run.drain()
     run.read_all()
 
+    # the slot field goes on following drops once the count has saturated
+    for slot in (0x55, 0x2A, 0x40, 0x01):
+        node = run.tree(single(False), root_slot=0)
+        run.send_all(node[:3])
+        run.send(run.header(slot, run.block()))
+        run.send_all(node[3:])
+        run.drain()
+        run.apb_read(ERR_SLOT)
+    run.apb_read(STATUS)
+    write_meets_drops(run, 0x3C)
+
     # raised at once while busy, in mid-traffic
     held = run.tree(single(False), root_slot=0)
     run.send_all(held[:4])
@@ -1503,6 +1669,11 @@ def build_errors():
         run.send(run.box(slot, rng.randrange(8), run.leaf_box(), 0))
         if i % 8 == 0:
             run.send_all(run.tree(single(False)))
+    run.send_all(run.tree(single(True)))
+    drops_among_traffic(run)
+    run.repeat(run.header(0x61, run.block()), 600)
+    run.drain()
+    write_meets_drops(run, 0x7E)
     run.apb_write(SLOT_LIMIT, 128)
     run.slot_high = 128
     run.drain()
@@ -1555,6 +1726,13 @@ def build_errors():
     run.drain()
     run.read_all()
 
+    # the errors flag while the error registers are cleared in turn
+    run.apb_write(SLOT_LIMIT, 112)
+    run.drain()
+    errors_flag_rounds(run)
+    run.apb_write(SLOT_LIMIT, 128)
+    run.drain()
+
     # a write clears each counter
     for address in (NODES, ERR_SLOT, ERR_CLOSED, ERR_CHILD, ERR_REF):
         run.apb_write(address, rng.getrandbits(32))
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 48c8e7a..6925251 100755
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -13,7 +13,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from bru_model import (BruModel, ModelError, ArrivalTiming, compute_node, exponent_code,
                        sanitize, value, box_data, header_data, split_box, ERR_SLOT, SLOT_LIMIT,
-                       STATUS, LOST_INTERNAL, LOST_READ, LOST_LANE_WAIT)
+                       STATUS, CTRL, NODES, ERR_CLOSED, ERR_CHILD, ERR_REF, LOST_INTERNAL, LOST_READ, LOST_LANE_WAIT)
 import gen_cases as sweeps
 
 failures = []
@@ -139,7 +139,8 @@ model.idle()
 check(model.limit_in_force == 10, "a lowered limit takes effect when idle")
 model.header(10, header_data(0x200))
 check(model.err_slot == 1, "a header at the limit is ERR_SLOT")
-check(model.read(STATUS)[0] == 10 << 17, "STATUS shows the limit in force")
+check(model.read(STATUS)[0] == 10 << 17 | 1 << 25,
+      "STATUS shows the limit in force, and errors (ERR_SLOT is 1)")
 check(model.read(0x020) == (0, True), "unlisted address is refused")
 check(model.write(STATUS, 1), "STATUS is read-only")
 model.err_slot = 0xFFFF
@@ -148,6 +149,90 @@ check(model.err_slot == 0xFFFF, "error counters saturate")
 model.write(ERR_SLOT, 1234)
 check(model.err_slot == 0, "a write clears a counter")
 
+# ERR_SLOT's slot field and STATUS[25] (release 1.3, ECO 1)
+model = BruModel()
+check(model.read(ERR_SLOT) == (0, False), "ERR_SLOT reads 0 after reset")
+check(model.read(STATUS)[0] >> 25 == 0, "STATUS[25] reads 0 after reset")
+model.write(SLOT_LIMIT, 100)
+model.idle()
+model.header(100, header_data(0x100))
+check(model.read(ERR_SLOT)[0] == 1 | 100 << 16, "a drop sets the count and the slot field")
+check((model.read(STATUS)[0] >> 25) & 1 == 1, "STATUS[25] follows ERR_SLOT")
+check(model.read(STATUS)[0] >> 26 == 0, "STATUS[31:26] read 0")
+model.header(127, header_data(0x200))
+model.header(101, header_data(0x300))
+check(model.read(ERR_SLOT)[0] == 3 | 101 << 16, "the slot field holds the most recent drop")
+model.header(5, header_data(0x400))
+check(model.read(ERR_SLOT)[0] == 3 | 101 << 16, "a header that opens its slot leaves ERR_SLOT")
+model.box(5, 0, box_data([0] * 6, 0))
+check(model.read(ERR_SLOT)[0] == 3 | 101 << 16, "other errors leave ERR_SLOT")
+model = BruModel()
+model.write(SLOT_LIMIT, 1)
+model.idle()
+for k in range(0x10001):
+    model.header(1 + k % 127, header_data(0x100))
+check(model.err_slot == 0xFFFF and model.err_slot_last == 1 + 0x10000 % 127,
+      "the slot field follows every drop up to saturation")
+for slot in (0x55, 0x2A, 127, 1):
+    model.header(slot, header_data(0x100))
+    check(model.read(ERR_SLOT)[0] == 0xFFFF | slot << 16,
+          "the slot field follows a drop once the count has saturated (slot %d)" % slot)
+check(model.write(ERR_SLOT, 0) is False, "ERR_SLOT is writable")
+check(model.read(ERR_SLOT)[0] == 0, "a write to ERR_SLOT clears count and slot together")
+check(model.read(STATUS)[0] >> 25 == 0, "STATUS[25] falls with ERR_SLOT cleared")
+model.header(64, header_data(0x100))
+model.write(ERR_SLOT, 0xFFFFFFFF)
+check(model.read(ERR_SLOT)[0] == 0, "any written value clears ERR_SLOT")
+model.header(64, header_data(0x100))
+model.apb_reset()
+check(model.read(ERR_SLOT)[0] == 1 | 64 << 16 and (model.read(STATUS)[0] >> 25) & 1,
+      "an APB reset leaves ERR_SLOT and STATUS[25]")
+model.reset()
+check(model.read(ERR_SLOT)[0] == 0 and model.read(STATUS)[0] >> 25 == 0,
+      "a core reset clears ERR_SLOT and STATUS[25]")
+
+# STATUS[25] is the OR of the four error registers, whichever is left
+def set_error(model, address):
+    if address == ERR_SLOT:
+        model.err_slot, model.err_slot_last = 1, 99
+    elif address == ERR_CLOSED:
+        model.box(3, 0, box_data([0] * 6, 0))
+    elif address == ERR_CHILD:
+        model.header(4, header_data(0x500, eight=False))
+        model.box(4, 7, box_data([0] * 6, 0))
+        for k in range(6):
+            model.box(4, k, box_data([0] * 6, 0x10 * k))
+    else:
+        model.header(6, header_data(0x600, eight=False))
+        for k in range(6):
+            model.box(6, k, box_data([0] * 6, 0x1000 + 4096 * k))
+
+
+registers = [ERR_SLOT, ERR_CLOSED, ERR_CHILD, ERR_REF]
+for last in registers:
+    model = BruModel()
+    model.write(NODES, 0)
+    for address in registers:
+        set_error(model, address)
+    check(all(model.read(a)[0] for a in registers), "every error register set")
+    order = [a for a in registers if a != last] + [last]
+    for address in order:
+        check((model.read(STATUS)[0] >> 25) & 1 == 1,
+              "STATUS[25] holds while %03x is set" % address)
+        model.write(address, 0)
+    check(model.read(STATUS)[0] >> 25 == 0, "STATUS[25] falls after the last clear (%03x)" % last)
+model = BruModel()
+set_error(model, ERR_CHILD)
+check(model.write(STATUS, 0) is True and (model.read(STATUS)[0] >> 25) & 1,
+      "STATUS[25] is read-only")
+model.write(NODES, 0)
+model.write(CTRL, 1)
+check((model.read(STATUS)[0] >> 25) & 1, "writes to other registers leave STATUS[25]")
+model = BruModel()
+model.err_slot_last = 0x7F
+check((model.read(STATUS)[0] >> 25) & 1, "STATUS[25] sees the slot field alone")
+check(model.read(ERR_SLOT)[0] == 0x7F << 16, "ERR_SLOT[31:23] read 0")
+
 # internal arrival
 model = BruModel()
 model.header(1, header_data(0x500, eight=True))
