diff --git a/rtl/bru.v b/rtl/bru.v
--- a/rtl/bru.v
+++ b/rtl/bru.v
@@ -516,6 +516,10 @@ module bru #(
         .err_closed(err_closed),
         .err_child(err_child),
         .err_ref(err_ref),
+        // ECO 2: a beat offered to L1 and not taken, and the ingress buffer full (both
+        // entries taken, which holds in_ready low) while enabled
+        .l1_stall(l1_valid_q & ~l1_ready),
+        .ingress_full(enable & ext_count[1]),
         .ack(core_ack),
         .rdata_core(core_rdata),
         .slverr_core(core_slverr),
diff --git a/rtl/bru_regs.v b/rtl/bru_regs.v
--- a/rtl/bru_regs.v
+++ b/rtl/bru_regs.v
@@ -3,7 +3,9 @@
 // by raising ack with the read data and error flag held behind it. Ack falls once the
 // synchronized request has fallen. The slot limit in force follows the requested one upwards
 // at once and downwards only while the core is idle. ERR_SLOT also keeps the slot of the
-// most recent dropped header, and STATUS flags any non-zero error register (ECO 1).
+// most recent dropped header, and STATUS flags any non-zero error register (ECO 1). Two
+// sticky STATUS flags say whether L1 back-pressure or a full ingress occurred since the last
+// core reset or write to NODES (ECO 2).
 module bru_regs (
     input  wire        clk,
     input  wire        rst,
@@ -22,6 +24,8 @@ module bru_regs (
     input  wire        err_closed,
     input  wire        err_child,
     input  wire        err_ref,
+    input  wire        l1_stall,
+    input  wire        ingress_full,
     output reg         ack,
     output reg  [31:0] rdata_core,
     output reg         slverr_core,
@@ -224,12 +228,25 @@ module bru_regs (
             err_ref_count <= err_ref_count + 16'd1;
     end
 
+    // Back-pressure flags (ECO 2). Each is set from its event in the same cycle, with no
+    // register stage between, and a write to NODES clears both with the count and wins over
+    // an event in its cycle. They have no clock gate, since they sit on spare flops of the
+    // ungated tree, and the core reset clears them through their data.
+    reg l1_stall_seen;
+    reg ingress_full_seen;
+
+    always @(posedge clk) begin
+        l1_stall_seen <= ~(rst | clear_nodes) & (l1_stall_seen | l1_stall);
+        ingress_full_seen <= ~(rst | clear_nodes) & (ingress_full_seen | ingress_full);
+    end
+
     // read data
     wire [6:0]  wait_slot = hdr_wait ? hdr_wait_slot : 7'd0;
     // A slot field is written only by a drop, which also counts, and both clear together, so
     // ERR_SLOT is non-zero exactly when its count is
     wire        errors = (|err_slot_count) | (|err_closed_count) | (|err_child_count) | (|err_ref_count);
-    wire [31:0] status = {6'd0, errors, limit_active, open_count, wait_slot, hdr_wait, busy};
+    wire [31:0] status = {4'd0, ingress_full_seen, l1_stall_seen, errors, limit_active, open_count, wait_slot,
+                          hdr_wait, busy};
     reg  [31:0] read_value;
 
     always @(*) begin
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -57,7 +57,10 @@ Checks made in every run:
 * ``in_ready`` stays low from 8 cycles after a write of 0 to CTRL.enable,
   and is high on an idle, enabled core after each drain and at the end;
 * every APB response: data under a mask, ``apb_slverr`` where expected, and
-  ``apb_rdata`` = 0 with ``apb_slverr`` = 1 during a core reset.
+  ``apb_rdata`` = 0 with ``apb_slverr`` = 1 during a core reset;
+* from release 2.2, STATUS[26] and STATUS[27] in every STATUS read that is
+  served, against the bounds that the ports give (see Back-pressure flags),
+  and against the model wherever the case compares them.
 
 Runs
 ----
@@ -99,13 +102,16 @@ Runs
        in a throughput window; from release 1.3, resets with the ERR_SLOT
        slot field set, two APB resets alone that keep it and STATUS[25] (read
        in the first cycle after each), and six core resets shorter than one
-       ``pclk`` cycle, each meeting an APB read
+       ``pclk`` cycle, each meeting an APB read; from release 2.2, the
+       bench's own read after the first reset is of STATUS, and every STATUS
+       read is held to the flags' port bounds
    * - ``+test=apb_reset``
      - APB resets cutting a write in its access phase, a read in its setup
        phase and no access, each followed by an access in the first cycle
        after the reset, while the core keeps counting; from release 1.3 with
        the ERR_SLOT slot field non-zero throughout, and ERR_SLOT and STATUS
-       read in the first cycle after the last two resets
+       read in the first cycle after the last two resets; from release 2.2,
+       both flags in those reads are held to their port bounds
    * - ``+test=float``
      - Infinities, NaN, subnormals, -0, zero and 2^-126 extents, +-3e38, the
        largest extent, inverted boxes, the specification's example and a
@@ -127,7 +133,21 @@ Runs
        stream of drops, and STATUS[25] through clearing each counter in turn
    * - ``+test=registers``
      - Reset values, every register written and read, refused and unmapped
-       accesses, CTRL.enable while idle and in mid-traffic, 128 open slots
+       accesses, CTRL.enable while idle and in mid-traffic, 128 open slots;
+       then, after a NODES write that clears both, the release 2.2
+       back-pressure flags, each part below compared with the model: both 0
+       through 300 spaced transfers with STATUS read in
+       mid-traffic, and through ``l1_ready`` held low with nothing offered;
+       STATUS[26] alone from a stall under spaced transfers, kept after it;
+       cleared by NODES and STATUS[27] alone from completions back to back;
+       both set by a stall that stops the ingress and kept, through three
+       refused writes to STATUS and after a clear; a stall held over a NODES
+       write, a write of 0 to CTRL.enable, a second NODES write and a write
+       of 1 with the buffer full; CTRL.enable cleared and set with the buffer
+       empty, alone and with a transfer held on the port; a stall that starts
+       while STATUS is read; three APB resets in mid-traffic with both set,
+       three more with both clear; a core reset with a beat held on L1 and a
+       transfer offered, with STATUS read right after it
    * - ``+test=random +seed=2``, ``+test=random +seed=3``
      - Random trees, values, gaps, back-pressure, slot reuse and errors
 
@@ -318,6 +338,66 @@ cycles. In a triple with two idle cycles between the transfers, each one is
 taken in the read 1 cycle of the node before it, and with two lanes the third
 node reaches 17 because the second still waits for S0.
 
+Back-pressure flags
+-------------------
+
+Release 2.2 adds two sticky bits to STATUS: STATUS[26] is set by a core
+cycle with ``l1_valid`` = 1 and ``l1_ready`` = 0, STATUS[27] by a cycle with
+the ingress buffer full while CTRL.enable = 1, and a write to NODES or a core
+reset clears both. An APB access lands in a core cycle that the bench cannot
+know, so the bench judges each flag read by two bounds that it keeps from the
+ports alone.
+
+A flag must read 1 when an event is certain after the last clear has surely
+taken effect and before the read began. It may read 1 only when an event was
+possible after the clear could have taken effect and before the read
+completed. An L1 event is certain in every cycle with ``l1_valid`` = 1 and
+``l1_ready`` = 0. An ingress event is certain in a cycle with ``in_ready`` =
+0 when CTRL.enable is known to be 1 in that cycle and the one before, and
+possible in any cycle with ``in_ready`` = 0 unless CTRL.enable is known to be
+0. CTRL.enable is taken as unknown from the start of a write to CTRL until
+four cycles after its response, which covers the cycle after enable rises,
+when ``in_ready`` is still 0 and a full buffer does not show. The cycles from
+a core reset until ``in_ready`` first rises count for neither flag, since the
+buffer is empty then. A NODES write clears from its start as far as the lower
+bound goes, and the upper bound keeps only the events possible from its start
+once its response is in. ``rst_n`` falling clears both bounds without a
+clock, as the reset may be shorter than a cycle. A write cut by an APB reset
+may or may not take effect, so it lowers the certain bound and leaves the
+possible one.
+
+Every STATUS read that is served must lie within the bounds. Where the bounds
+meet, this fixes the value without the model, and each run prints how many
+reads it fixed. The model (``l1_seen`` and ``full_seen`` of ``BruModel``)
+gives a flag as 0, 1 or unknown. The generator makes a flag unknown when
+transfers that it sends could fill the buffer, or could meet an L1 stall
+that has not surely ended (it counts down a stall by the fewest cycles that
+the commands after it take), and sets it to 1 only where its traffic makes an
+event certain. A read compares the flags only where the model knows them and,
+for a queued read, where no event can come before the read is served. The
+bench then checks the model's value against the bounds as well, so a part
+that should be free of back-pressure fails when ``l1_ready`` falls with a
+beat offered or ``in_ready`` falls while enabled. Spaced transfers (three
+idle cycles after each, or one for single-level nodes) keep the buffer from
+filling.
+
+After the first core reset of the core_reset run and the one of the flags
+run, the bench reads STATUS at once instead of CTRL. Only the header held on
+the port goes in before that read completes, so it returns 0x01000000 under
+the mask 0xFFFE0000 (limit 128, no errors, both flags 0). An access that
+meets the end of the reset may be refused, and the bench repeats a refused
+one until it is served (at most 20 times). In both runs the first try is
+refused and the second is served. After an APB reset, the first access is
+served at once, and in the registers run it reads STATUS with both flags set in
+three resets and both clear in three more, in mid-traffic.
+
+A case can mark a read of STATUS as quiet (bit 0 of the command's data
+field). The bench then fails when an event was even possible for a flag
+that the case expects at 0, which checks at the ports that the spaced
+traffic of the registers run never filled the buffer and that ``l1_ready``
+never fell under a beat. Every run prints its count of flag reads, of those
+fixed by the ports, of those compared with the case and of quiet ones.
+
 Faults
 ------
 
@@ -402,7 +482,12 @@ store table with two lanes (completing arrivals, admissions, entries, lane
 waits, S0, releases and the class of every lost cycle), back-to-back
 completions with four lanes (admissions three cycles apart, no lane or S0
 wait, the fourth admission in the cycle of the first release) and an internal
-arrival taken in S4.
+arrival taken in S4. For the back-pressure flags it checks that both are 0
+after a core reset, that each event sets its own bit, that they are sticky
+over other writes, refused STATUS writes and an APB reset, that a NODES write
+and a core reset clear both, that STATUS[31:28] read 0, and when the
+generator leaves a flag unknown (transfers back to back, a stall that has not
+surely ended, a queued read that is not steady).
 ``tests/run_bench.sh`` does both and then builds and runs every run of
 ``design.json`` (or the runs given as arguments) in Verilator and in the
 simulator, printing PASS or FAIL per run. The simulator's command line comes
@@ -435,3 +520,16 @@ What the bench does not check
 * The latency limit for nodes with contention (see Latency).
 * ``in_ready`` cycle by cycle outside the throughput windows. Elsewhere in the
   timed parts only the beat 0 cycles are held to the model.
+* A back-pressure event in the exact core cycle of a NODES write or of a
+  STATUS read. The bench cannot place an APB access in a core cycle, so it
+  holds the event over the whole write, and a flag that still reads 1
+  afterwards shows only that an event after the write sets it. A read that
+  meets the start of an L1 stall is held to the bounds, which allow both
+  values, and the read after it must return 1. A flag that is set one cycle
+  late, a read that returns an event of its own cycle, or an event that wins
+  over the NODES write in its cycle is not caught.
+* STATUS[27] from the first cycle after CTRL.enable rises alone. With the
+  buffer full, the cycles after it count as well. With the buffer empty, the
+  flag must stay 0, which is checked.
+* STATUS[27] in the first cycle after CTRL.enable falls with the buffer full,
+  because the cycles before it count too.
diff --git a/tb/bru_tb.sv b/tb/bru_tb.sv
--- a/tb/bru_tb.sv
+++ b/tb/bru_tb.sv
@@ -34,6 +34,7 @@ module bru_tb;
   localparam logic [7:0] APB_DELAY = 8'd16;
   localparam logic [7:0] APB_IN_RESET = 8'd32;
   localparam logic [7:0] APB_RESET_OP = 8'd64;
+  localparam logic [7:0] APB_RESET_READ = 8'd128;
 
   // The RTL sets the default lane count, and the bench script may define it ahead of the RTL.
 `ifdef BRU_LANES
@@ -47,6 +48,11 @@ module bru_tb;
   localparam int LATENCY_LIMIT = 16;
   localparam int WAIT_LIMIT = 40000;
   localparam longint ENABLE_SETTLE = 8;
+  localparam int ENABLE_UNKNOWN = 2;
+  localparam int ENABLE_MARGIN = 4;
+  localparam int RESET_READ_TRIES = 20;
+  // in the data field of a STATUS read: the case rules out any back-pressure event
+  localparam int FLAG_QUIET_BIT = 0;
 
   // Inputs change this long after a clock edge. Verilator lets a nonblocking assignment from
   // a timed process reach the design in the same edge, so the bench drives after a delay.
@@ -226,6 +232,35 @@ module bru_tb;
   bit enable_expected = 1'b1;
   longint enable_changed = 0;
 
+  // Back-pressure flags as the ports show them, bit 0 for STATUS[26] and bit 1 for
+  // STATUS[27]. flag_must is set once an event is certain since the last clear, flag_may
+  // once one is possible. An APB access lands in an unknown core cycle, so a NODES write
+  // or a CTRL write leaves its span uncertain.
+  logic [1:0] flag_must = 2'b00;
+  logic [1:0] flag_may = 2'b00;
+  bit clear_open = 1'b0;
+  bit clear_certain = 1'b0;
+  bit clear_done = 1'b0;
+  logic [1:0] clear_may = 2'b00;
+  int enable_state = 1;
+  int enable_previous = 1;
+  int enable_before = 1;
+  int enable_target = 1;
+  int enable_settle = 0;
+  bit ctrl_open = 1'b0;
+  bit after_core_reset = 1'b1;
+  bit flag_read_open = 1'b0;
+  logic [1:0] read_must;
+  logic [1:0] read_may;
+  int flag_reads = 0;
+  int flag_fixed [0:1] = '{0, 0};
+  int flag_fixed_set [0:1] = '{0, 0};
+  int flag_expected [0:1] = '{0, 0};
+  int flag_beyond_ports [0:1] = '{0, 0};
+  int flag_quiet_reads = 0;
+  int reset_reads_served = 0;
+  int reset_reads_refused = 0;
+
   // L1 back-pressure
   int l1_mode = 0;
   int l1_percent = 100;
@@ -416,6 +451,125 @@ module bru_tb;
       l1_ready <= 1'b1;
   end
 
+  // back-pressure flag bounds
+  always @(posedge clk) begin : flag_monitor
+    logic [1:0] definite;
+    logic [1:0] possible;
+    if (!rst_n) begin
+      flag_must = 2'b00;
+      flag_may = 2'b00;
+      clear_may = 2'b00;
+      after_core_reset = 1'b1;
+      enable_before = 1;
+      if (enable_settle > 0)
+        enable_target = 1;
+      else if (!ctrl_open)
+        enable_state = 1;
+      enable_previous = enable_state;
+    end else begin
+      definite = 2'b00;
+      possible = 2'b00;
+      if (l1_valid === 1'b1 && l1_ready === 1'b0) begin
+        definite[0] = 1'b1;
+        possible[0] = 1'b1;
+      end
+      // in_ready is 0 until the third cycle after a core reset with the buffer empty
+      if (after_core_reset) begin
+        if (in_ready === 1'b1)
+          after_core_reset = 1'b0;
+      end else if (in_ready !== 1'b1) begin
+        if (enable_state == 1 && enable_previous == 1)
+          definite[1] = 1'b1;
+        if (enable_state != 0)
+          possible[1] = 1'b1;
+      end
+      if (clear_open) begin
+        clear_may |= possible;
+        flag_must = 2'b00;
+        flag_may |= possible;
+      end else begin
+        flag_must |= definite;
+        flag_may |= possible;
+      end
+      enable_previous = enable_state;
+    end
+    if (clear_done) begin
+      clear_done = 1'b0;
+      clear_open = 1'b0;
+      if (clear_certain)
+        flag_may = clear_may;
+    end
+    if (enable_settle > 0) begin
+      enable_settle--;
+      if (enable_settle == 0)
+        enable_state = enable_target;
+    end
+    if (flag_read_open) begin
+      read_must &= flag_must;
+      read_may |= flag_may;
+    end
+  end
+
+  // A core reset clears both flags without a clock, and may be shorter than a cycle.
+  always @(negedge rst_n) begin
+    flag_must = 2'b00;
+    flag_may = 2'b00;
+    clear_may = 2'b00;
+    after_core_reset = 1'b1;
+  end
+
+  task automatic clear_start(input bit certain);
+    clear_open = 1'b1;
+    clear_certain = certain;
+    clear_may = 2'b00;
+  endtask
+
+  task automatic enable_start();
+    if (enable_settle > 0) begin
+      enable_before = enable_target;
+      enable_settle = 0;
+    end else
+      enable_before = enable_state;
+    enable_state = ENABLE_UNKNOWN;
+    ctrl_open = 1'b1;
+  endtask
+
+  task automatic enable_end(input int value);
+    enable_target = value;
+    enable_settle = ENABLE_MARGIN;
+    ctrl_open = 1'b0;
+  endtask
+
+  // A flag read must lie within the bounds that the ports give, and so must the case's
+  // own expectation where it compares the flag.
+  task automatic check_flags(input logic [31:0] rdata, input apb_request_t request);
+    flag_reads++;
+    if (request.extra[FLAG_QUIET_BIT])
+      flag_quiet_reads++;
+    for (int f = 0; f < 2; f++) begin
+      if (request.mask[26 + f]) begin
+        flag_expected[f]++;
+        if ((request.data[26 + f] && !read_may[f]) || (!request.data[26 + f] && read_must[f]))
+          fail($sformatf("the case expects STATUS[%0d] = %b, the ports give %b", 26 + f,
+                         request.data[26 + f], read_must[f]));
+        // where the case rules out back-pressure, no event may even be possible
+        if (request.extra[FLAG_QUIET_BIT] && !request.data[26 + f] && read_may[f])
+          fail($sformatf("back-pressure for STATUS[%0d] at the ports where the case has none",
+                         26 + f));
+        if (!request.data[26 + f] && read_may[f])
+          flag_beyond_ports[f]++;
+      end
+      if (read_must[f] == read_may[f]) begin
+        flag_fixed[f]++;
+        if (read_must[f])
+          flag_fixed_set[f]++;
+      end
+      if ((rdata[26 + f] && !read_may[f]) || (!rdata[26 + f] && read_must[f]))
+        fail($sformatf("STATUS[%0d] read %b, the ports give %b since the last clear", 26 + f,
+                       rdata[26 + f], read_must[f]));
+    end
+  endtask
+
   // APB monitor
   always @(posedge pclk) begin
     if (started && !finished) begin
@@ -449,6 +603,15 @@ module bru_tb;
     apb_wdata = write ? request.data : random_next(apb_random);
     if (write && request.address[11:0] == 12'h000 && request.data[0])
       enable_expected = 1'b1;
+    if (write && request.address[11:0] == 12'h00C)
+      clear_start(1'b1);
+    if (write && request.address[11:0] == 12'h000)
+      enable_start();
+    if (!write && request.address[11:0] == 12'h008) begin
+      read_must = flag_must;
+      read_may = flag_may;
+      flag_read_open = 1'b1;
+    end
     @(posedge pclk);
     #APB_SKEW;
     apb_enable = 1'b1;
@@ -467,6 +630,31 @@ module bru_tb;
     if ($isunknown(slverr))
       fail($sformatf("%s: unknown apb_slverr", what));
 
+    if (write && request.address[11:0] == 12'h00C) begin
+      clear_certain = slverr !== 1'b1;
+      clear_done = 1'b1;
+    end
+    if (write && request.address[11:0] == 12'h000)
+      enable_end(slverr === 1'b1 ? enable_before : int'(request.data[0]));
+    if (!write && request.address[11:0] == 12'h008) begin
+      flag_read_open = 1'b0;
+      if (slverr === 1'b0 && (request.flags & APB_IN_RESET) == 0)
+        check_flags(rdata, request);
+    end
+    // The read after a core reset may meet its end and be refused; it is then repeated
+    // until it is served, ahead of the other queued accesses.
+    if ((request.flags & APB_RESET_READ) != 0) begin
+      if (slverr === 1'b1) begin
+        reset_reads_refused++;
+        if (request.hold >= RESET_READ_TRIES)
+          fail("STATUS never served after the core reset");
+        request.hold++;
+        apb_queue.push_front(request);
+        apb_posted++;
+      end else
+        reset_reads_served++;
+    end
+
     if ((request.flags & APB_IN_RESET) != 0) begin
       if (slverr !== 1'b1 || rdata !== 32'h0)
         fail($sformatf("%s during core reset: slverr %b rdata %h", what, slverr, rdata));
@@ -496,6 +684,11 @@ module bru_tb;
     cut_in_setup = request.flags[0];
     cut_write = request.flags[2];
     if (cut) begin
+      // a cut write may or may not take effect
+      if (cut_write && request.extra[11:0] == 12'h00C)
+        clear_start(1'b0);
+      if (cut_write && request.extra[11:0] == 12'h000)
+        enable_start();
       apb_sel = 1'b1;
       apb_enable = 1'b0;
       apb_write = cut_write;
@@ -524,8 +717,12 @@ module bru_tb;
     after = '0;
     after.address = request.extra[95:64];
     after.data = request.extra[127:96];
-    after.mask = 32'hFFFF_FFFF;
+    after.mask = request.extra[159:128];
     apb_access(after);
+    if (cut && cut_write && request.extra[11:0] == 12'h00C)
+      clear_done = 1'b1;
+    if (cut && cut_write && request.extra[11:0] == 12'h000)
+      enable_end(ENABLE_UNKNOWN);
   endtask
 
   initial begin : apb_driver
@@ -612,12 +809,14 @@ module bru_tb;
     repeat (hold) @(posedge clk);
     #((release_ps % (period_ps - 20) + 10) * 1ps);
     rst_n = 1'b1;
+    // STATUS right after the release: limit 128, no errors and both flags 0, because the
+    // case sends nothing past one header until this read is done
     if (with_apb) begin
       request = '0;
-      request.flags = APB_EITHER;
-      request.address = 32'h000;
-      request.data = 32'h1;
-      request.mask = 32'hFFFF_FFFF;
+      request.flags = APB_EITHER | APB_RESET_READ;
+      request.address = 32'h008;
+      request.data = 32'h0100_0000;
+      request.mask = 32'hFFFE_0000;
       apb_post(request);
     end
     check_reset_release();
@@ -814,6 +1013,7 @@ module bru_tb;
           request.address = a;
           request.data = b;
           request.mask = c;
+          request.extra = command[255:0];
           apb_post(request);
           if ((flags[7:0] & APB_BLOCKING) != 0) begin
             ticket = apb_posted;
@@ -985,6 +1185,14 @@ module bru_tb;
       fail($sformatf("%0d expected nodes never written", missing));
     $display("run %s: %0d transfers, %0d nodes (%0d of them optional), %0d cycles",
              run_name, transfers_accepted, received_total, received_optional, cycle);
+    $display("flags: %0d STATUS reads, STATUS[26] fixed by the ports in %0d (set in %0d), STATUS[27] in %0d (set in %0d), compared with the case in %0d and %0d",
+             flag_reads, flag_fixed[0], flag_fixed_set[0], flag_fixed[1], flag_fixed_set[1],
+             flag_expected[0], flag_expected[1]);
+    $display("flags: %0d reads with no back-pressure at the ports, %0d and %0d reads of 0 that the ports leave open",
+             flag_quiet_reads, flag_beyond_ports[0], flag_beyond_ports[1]);
+    if (reset_reads_served + reset_reads_refused != 0)
+      $display("flags: STATUS after a core reset served %0d times, refused %0d times",
+               reset_reads_served, reset_reads_refused);
     $display("FIGURE cycles %0d", cycle);
     finished = 1'b1;
     $display("BENCH PASS");
diff --git a/tests/model/bru_model.py b/tests/model/bru_model.py
--- a/tests/model/bru_model.py
+++ b/tests/model/bru_model.py
@@ -202,6 +202,10 @@ class BruModel:
         self.idle_since_lowered = False
         self.internal_arrivals = 0
         self.completions = 0
+        # STATUS[26] L1 back-pressure seen and STATUS[27] ingress full seen (release 2.2):
+        # 0, 1, or None while they depend on cycles that the model does not follow
+        self.l1_seen = 0
+        self.full_seen = 0
 
     # arrival stage
 
@@ -285,7 +289,10 @@ class BruModel:
             elif not self._busy():
                 self.idle_since_lowered = True
         elif address == NODES:
+            # the write also starts a new back-pressure window
             self.nodes_counter = 0
+            self.l1_seen = 0
+            self.full_seen = 0
         elif address == ERR_SLOT:
             # count and slot together
             self.err_slot = 0
@@ -317,7 +324,30 @@ class BruModel:
         return values[address], False
 
     def apb_reset(self):
-        """An APB reset alone: the core registers, counters included, keep their values."""
+        """An APB reset alone: the core registers, counters and back-pressure flags included,
+        keep their values."""
+
+    # back-pressure flags (release 2.2)
+
+    def backpressure(self, l1=False, full=False, certain=True):
+        """An L1 stall (l1_valid = 1, l1_ready = 0) or an ingress full while enabled. An
+        uncertain one leaves a flag unknown, unless it is set already."""
+        for name, hit in (("l1_seen", l1), ("full_seen", full)):
+            if not hit:
+                continue
+            if certain:
+                setattr(self, name, 1)
+            elif getattr(self, name) != 1:
+                setattr(self, name, None)
+
+    def flags_mask(self):
+        """The STATUS bits that the model knows: every bit but an unknown flag."""
+        mask = 0xFFFFFFFF
+        if self.l1_seen is None:
+            mask &= ~(1 << 26)
+        if self.full_seen is None:
+            mask &= ~(1 << 27)
+        return mask
 
     def err_slot_word(self):
         """ERR_SLOT as read: [15:0] the count, [22:16] the slot of the most recent drop."""
@@ -335,6 +365,8 @@ class BruModel:
         word |= self.open_slots() << 9
         word |= self.limit_in_force << 17
         word |= self.errors() << 25
+        word |= (self.l1_seen or 0) << 26
+        word |= (self.full_seen or 0) << 27
         return word
 
 
diff --git a/tests/model/gen_cases.py b/tests/model/gen_cases.py
--- a/tests/model/gen_cases.py
+++ b/tests/model/gen_cases.py
@@ -47,6 +47,11 @@ L1_READY = 0
 L1_RANDOM = 1
 L1_STALL = 2
 
+# STATUS[26] L1 back-pressure seen, STATUS[27] ingress full seen (release 2.2)
+FLAG_L1 = 1 << 26
+FLAG_FULL = 1 << 27
+FLAG_BITS = FLAG_L1 | FLAG_FULL
+
 # classes of the cycles that the throughput rule allows, numbered from 1 in OP_LOST
 LOST_CLASSES = (LOST_INTERNAL, LOST_READ, LOST_LANE_WAIT)
 
@@ -126,6 +131,12 @@ class Run:
         self.timed = None
         self.windows = None
         self.latencies = []
+        # Back-pressure that the model cannot place in cycles. A directed part that keeps
+        # the ingress from filling sets ingress_free; an L1 stall lasts at least
+        # stall_left more cycles, counted down by the fewest cycles that commands take.
+        self.ingress_free = False
+        self.l1_random = False
+        self.stall_left = 0
         self.config_index = len(self.commands)
         self.command(OP_CONFIG)
 
@@ -149,10 +160,37 @@ class Run:
             raise ModelError("command %d of %s breaks the cycle timing" % (op, self.name))
         self.commands.append(word)
 
+    # back-pressure flags
+
+    def l1_risk(self):
+        return self.l1_random or self.stall_left > 0
+
+    def elapse(self, cycles):
+        self.stall_left = max(0, self.stall_left - cycles)
+
+    def traffic_events(self, nodes=True):
+        """Transfers offered now may meet an L1 stall or fill the ingress. A header sent
+        to a quiet core makes no node for L1."""
+        self.model.backpressure(l1=self.l1_risk() and nodes, full=not self.ingress_free,
+                                certain=False)
+
+    @contextlib.contextmanager
+    def free_ingress(self):
+        """Transfers spaced so that the ingress buffer never fills; the bench checks
+        at the ports that in_ready stays high while enabled."""
+        saved = self.ingress_free
+        self.ingress_free = True
+        try:
+            yield
+        finally:
+            self.ingress_free = saved
+
     def send(self, transfer):
         kind, slot, child, data = transfer
         self.transfers += 1
+        self.traffic_events(nodes=kind == 1 or not self.quiet)
         self.quiet = False
+        self.elapse(1)
         if self.timed is not None:
             self.timed["items"].append(("xfer", kind, slot, child, data, len(self.commands)))
         if kind == 0:
@@ -180,6 +218,8 @@ class Run:
         """One transfer offered `count` times in a row; it must not complete a node."""
         kind, slot, child, data = transfer
         self.quiet = False
+        self.traffic_events()
+        self.elapse(count)
         for _ in range(count):
             self.transfers += 1
             if kind == 0:
@@ -207,6 +247,7 @@ class Run:
 
     def idle(self, cycles):
         if cycles > 0:
+            self.elapse(cycles)
             self.command(OP_IDLE, a=cycles)
             if self.timed is not None:
                 self.timed["items"].append(("idle", cycles))
@@ -217,19 +258,28 @@ class Run:
     def drain(self, extra=24):
         self.close_timing()
         self.command(OP_DRAIN, a=self.mandatory(), b=extra)
+        self.elapse(extra)
         self.model.idle()
         self.mandatory_drained = len(self.nodes)
         self.quiet = True
 
     def apb_write(self, address, data, error=None, blocking=True, either=False):
         refused = self.model.write(address, data) if error is None else error
+        if address == NODES and not self.quiet:
+            # work in flight may stall again after the write
+            self.traffic_events()
         flags = APB_WRITE | (APB_BLOCKING if blocking else 0)
         flags |= APB_EXPECT_ERROR if refused else 0
         flags |= APB_EITHER if either else 0
         self.command(OP_APB, flags=flags, a=address, b=data)
 
     def apb_read(self, address, expected=None, mask=0xFFFFFFFF, blocking=True, error=None,
-                 either=False):
+                 either=False, steady=False, quiet=False):
+        """steady: no back-pressure event can change a flag until the read is served, so a
+        queued read of STATUS may compare the flags. quiet: no event is even possible at
+        the ports since the last clear, which the bench checks."""
+        if address == STATUS:
+            mask &= self.flags_mask(blocking or steady)
         if expected is None:
             expected, refused = self.model.read(address)
         else:
@@ -238,7 +288,13 @@ class Run:
             refused = error
         flags = (APB_BLOCKING if blocking else 0) | (APB_EXPECT_ERROR if refused else 0)
         flags |= APB_EITHER if either else 0
-        self.command(OP_APB, flags=flags, a=address, b=expected, c=mask)
+        self.command(OP_APB, int(quiet), flags=flags, a=address, b=expected, c=mask)
+
+    def flags_mask(self, steady):
+        mask = self.model.flags_mask()
+        if not steady:
+            mask &= ~FLAG_BITS
+        return mask & 0xFFFFFFFF
 
     def read_all(self):
         for address in (CTRL, SLOT_LIMIT, STATUS, NODES, ERR_SLOT, ERR_CLOSED, ERR_CHILD,
@@ -250,6 +306,14 @@ class Run:
 
     def l1(self, mode, percent=100, cycles=0):
         self.command(OP_L1, a=mode, b=percent, c=cycles)
+        if mode == L1_RANDOM:
+            self.l1_random = percent < 100
+        elif mode == L1_READY:
+            self.l1_random = False
+        else:
+            self.stall_left = cycles
+        if self.l1_risk() and not self.quiet:
+            self.model.backpressure(l1=True, certain=False)
 
     def measure_start(self):
         self.timing()
@@ -370,8 +434,10 @@ class Run:
         self.reserved = [False] * 128
         self.quiet = True
 
-    def apb_reset(self, hold, cut=None, after=(SLOT_LIMIT, None)):
-        """cut: None, ('setup' or 'access', address, write data or None)."""
+    def apb_reset(self, hold, cut=None, after=(SLOT_LIMIT, None), steady=False,
+                  mask=0xFFFFFFFF):
+        """cut: None, ('setup' or 'access', address, write data or None). steady as for
+        apb_read, for a read of STATUS after the reset."""
         data = 0
         flags = 0
         if cut is None:
@@ -384,7 +450,9 @@ class Run:
         address, expected = after
         if expected is None:
             expected = self.model.read(address)[0]
-        data |= (address << 64) | (expected << 96)
+        if address == STATUS:
+            mask &= self.flags_mask(steady)
+        data |= (address << 64) | (expected << 96) | (mask << 128)
         self.command(OP_APB_RESET, data, flags=flags, a=hold,
                      b=self.rng.randrange(100, 3900), c=self.rng.randrange(100, 3900))
         self.model.apb_reset()
@@ -933,12 +1001,15 @@ def errors_flag_rounds(run):
         run.read_all()
 
 
-def reads_after_core_reset(run):
+def reads_after_core_reset(run, bench_read=False):
     """ERR_SLOT and STATUS once the core is out of reset. The first transfer is accepted
     only after the release, and the reads wait 16 pclk cycles more, because an access that
-    meets the end of the reset may be refused."""
+    meets the end of the reset may be refused. With bench_read the rest waits for the
+    bench's own read of STATUS after the release, whose flags must still be 0."""
     node = run.tree(single(False))
     run.send(node[0])
+    if bench_read:
+        run.command(OP_APB_WAIT)
     run.apb_delay(16)
     run.apb_read(ERR_SLOT)
     run.apb_read(STATUS, mask=STATUS_UPPER)
@@ -971,7 +1042,7 @@ def build_core_reset():
     run.send_all(transfers[cut - 8:cut])
     run.core_reset(hold=160)
     with run.own_random("first reset"):
-        reads_after_core_reset(run)
+        reads_after_core_reset(run, bench_read=True)
     traffic(run, 200)
     run.drain()
     run.read_all()
@@ -1064,6 +1135,196 @@ def build_apb_reset():
     return run
 
 
+# back-pressure flags (release 2.2)
+
+FLAGS_UPPER = 0xFC000000
+
+
+def flag_word(l1, full):
+    return (FLAG_L1 if l1 else 0) | (FLAG_FULL if full else 0)
+
+
+def gapped(run, transfers, gap=3):
+    """Transfers with idle cycles after each, so that the ingress never fills."""
+    with run.free_ingress():
+        for transfer in transfers:
+            run.send(transfer)
+            run.idle(gap)
+
+
+def gapped_traffic(run, transfers):
+    target = run.transfers + transfers
+    while run.transfers < target:
+        trees = [run.tree(random_shape(run.rng, run.rng.choice((0, 1)))) for _ in range(2)]
+        gapped(run, interleave(run.rng, trees))
+
+
+def stall_out(run):
+    """Waits out the L1 stall that the generator cannot rule out."""
+    run.idle(run.stall_left + 1)
+    assert not run.l1_risk()
+
+
+def fill_under_stall(run, cycles, trees=24):
+    """An L1 stall long enough to stop the ingress with in_valid held high: both flags
+    are set for certain."""
+    run.l1(L1_STALL, cycles=cycles)
+    for _ in range(trees):
+        run.send_all(run.tree(single(run.rng.random() < 0.5)))
+    run.model.backpressure(l1=True, full=True)
+
+
+def flags_part(run):
+    """The back-pressure flags of STATUS (release 2.2), at the end of the registers run:
+    the bench allows no more runs. A NODES write first clears both flags."""
+    rng = run.rng
+    run.drain()
+    run.apb_write(NODES, rng.getrandbits(32))
+    run.read_all()
+
+    # traffic without back-pressure, with reads in mid-traffic
+    for _ in range(5):
+        gapped_traffic(run, 60)
+        run.apb_read(STATUS, blocking=False, mask=FLAGS_UPPER, steady=True, quiet=True)
+    run.command(OP_APB_WAIT)
+    run.drain()
+    run.apb_read(STATUS, quiet=True)
+
+    # l1_ready low while nothing is offered on L1
+    run.l1(L1_STALL, cycles=300)
+    run.apb_read(STATUS, quiet=True)
+    run.idle(100)
+    run.apb_read(STATUS, quiet=True)
+    stall_out(run)
+
+    # L1 back-pressure alone, kept after the stall
+    run.l1(L1_STALL, cycles=250)
+    gapped(run, run.tree(single(True)))
+    run.model.backpressure(l1=True)
+    run.drain()
+    stall_out(run)
+    run.apb_read(STATUS, quiet=True)
+    run.apb_read(STATUS, quiet=True)
+
+    # cleared by NODES, then the ingress full alone from completions back to back
+    run.apb_write(NODES, rng.getrandbits(32))
+    run.apb_read(STATUS, quiet=True)
+    run.apb_read(NODES)
+    run.send_all([t for k in range(3) for t in run.tree(single(k % 2 == 0))])
+    run.model.backpressure(full=True)
+    run.drain()
+    run.apb_read(STATUS, quiet=True)
+    run.apb_write(NODES, rng.getrandbits(32))
+    run.apb_read(STATUS, quiet=True)
+
+    # L1 back-pressure set again after a clear, with the ingress flag left at 0
+    run.l1(L1_STALL, cycles=200)
+    gapped(run, run.tree(single(False)))
+    run.model.backpressure(l1=True)
+    run.drain()
+    stall_out(run)
+    run.apb_read(STATUS, quiet=True)
+
+    # both under a stall that stops the ingress, kept after it; STATUS writes refused
+    fill_under_stall(run, 700)
+    run.drain()
+    stall_out(run)
+    run.apb_read(STATUS)
+    for data in (0xFFFFFFFF, 0, 0x0C000000):
+        run.apb_write(STATUS, data)
+        run.apb_read(STATUS)
+    run.apb_write(NODES, rng.getrandbits(32))
+    run.apb_read(STATUS, quiet=True)
+    run.apb_write(STATUS, 0xFFFFFFFF)
+    run.apb_read(STATUS, quiet=True)
+
+    # Events held over the accesses: the stall keeps a beat on L1 and the ingress full
+    # while NODES is written, enable is cleared, NODES written again and enable set with
+    # the buffer full. Each read comes after its write, so the outcome does not depend on
+    # the cycle in which the write lands.
+    run.l1(L1_STALL, cycles=1600)
+    run.apb_delay(120)
+    held = [(NODES, None, flag_word(1, 1)), (CTRL, 0, None), (NODES, None, flag_word(1, 0)),
+            (CTRL, 1, flag_word(1, 1))]
+    for address, data, expected in held:
+        if data is None:
+            data = rng.getrandbits(32)
+        run.apb_write(address, data, blocking=False)
+        if expected is not None:
+            run.command(OP_APB, flags=0, a=STATUS, b=expected, c=FLAGS_UPPER)
+    for _ in range(24):
+        run.send_all(run.tree(single(run.rng.random() < 0.5)))
+    run.model.backpressure(l1=True, full=True)
+    run.command(OP_APB_WAIT)
+    run.drain()
+    stall_out(run)
+    run.apb_read(STATUS)
+
+    # enable cleared and set with the buffer empty, alone and with a transfer held
+    run.apb_write(CTRL, 0)
+    run.apb_write(NODES, rng.getrandbits(32))
+    run.apb_read(STATUS)
+    run.idle(50)
+    run.apb_read(STATUS)
+    run.apb_write(CTRL, 1)
+    run.apb_read(STATUS)
+    for delay in (10, 40):
+        run.apb_write(CTRL, 0)
+        run.apb_delay(delay)
+        run.apb_read(STATUS, blocking=False, steady=True)
+        run.apb_write(CTRL, 1, blocking=False)
+        gapped(run, run.tree(single(True)))
+        run.command(OP_APB_WAIT)
+        run.drain()
+        run.apb_read(STATUS)
+
+    # A stall that starts while STATUS is read. The first reads may see either value, so
+    # only the bench's port bounds judge them; the read after the drain sees the flag.
+    for delay in range(0, 12, 2):
+        run.apb_write(NODES, rng.getrandbits(32))
+        run.l1(L1_STALL, cycles=150)
+        run.apb_delay(delay)
+        for _ in range(3):
+            run.apb_read(STATUS, blocking=False, mask=STATUS_UPPER)
+        gapped(run, run.tree(single(delay % 4 == 0)), gap=1)
+        run.model.backpressure(l1=True)
+        run.command(OP_APB_WAIT)
+        run.drain()
+        stall_out(run)
+        run.apb_read(STATUS)
+
+    # APB resets in mid-traffic keep both flags set, and both clear
+    fill_under_stall(run, 400)
+    run.drain()
+    stall_out(run)
+    run.apb_read(STATUS)
+    for flags_set in (True, False):
+        if not flags_set:
+            run.apb_write(NODES, rng.getrandbits(32))
+        for hold, cut in ((5, None), (4, ("setup", STATUS, None)), (6, ("access", NODES, None))):
+            gapped_traffic(run, 40)
+            run.apb_reset(hold, cut, (STATUS, None), steady=True, mask=STATUS_UPPER)
+        gapped_traffic(run, 40)
+        run.command(OP_APB_WAIT)
+        run.drain()
+        run.apb_read(STATUS, quiet=True)
+
+    # a core reset in mid-traffic clears both; the bench reads STATUS right after it
+    fill_under_stall(run, 1200, trees=3)
+    run.apb_read(STATUS, mask=STATUS_UPPER)
+    run.send_all([t for k in range(2) for t in run.tree(single(k % 2 == 1))])
+    run.core_reset(hold=120)
+    fresh = run.tree(single(True))
+    gapped(run, fresh[:1])
+    run.command(OP_APB_WAIT)
+    run.apb_read(STATUS, quiet=True)
+    run.apb_read(NODES)
+    stall_out(run)
+    gapped(run, fresh[1:])
+    run.drain()
+    run.read_all()
+
+
 SPECIALS = [
     0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x80000001,
     0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF,
@@ -1819,6 +2080,8 @@ def build_registers():
     for _ in range(4):
         run.apb_read(rng.choice((CTRL, SLOT_LIMIT, NODES, ERR_REF)), blocking=False)
     run.command(OP_APB_WAIT)
+
+    flags_part(run)
     return run
 
 
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -158,7 +158,7 @@ model.idle()
 model.header(100, header_data(0x100))
 check(model.read(ERR_SLOT)[0] == 1 | 100 << 16, "a drop sets the count and the slot field")
 check((model.read(STATUS)[0] >> 25) & 1 == 1, "STATUS[25] follows ERR_SLOT")
-check(model.read(STATUS)[0] >> 26 == 0, "STATUS[31:26] read 0")
+check(model.read(STATUS)[0] >> 26 == 0, "STATUS[31:26] read 0 without back-pressure")
 model.header(127, header_data(0x200))
 model.header(101, header_data(0x300))
 check(model.read(ERR_SLOT)[0] == 3 | 101 << 16, "the slot field holds the most recent drop")
@@ -233,6 +233,82 @@ model.err_slot_last = 0x7F
 check((model.read(STATUS)[0] >> 25) & 1, "STATUS[25] sees the slot field alone")
 check(model.read(ERR_SLOT)[0] == 0x7F << 16, "ERR_SLOT[31:23] read 0")
 
+# back-pressure flags (release 2.2, ECO 2): STATUS[26] L1, STATUS[27] ingress full
+L1_SEEN = 1 << 26
+FULL_SEEN = 1 << 27
+
+
+def flags(model):
+    return model.read(STATUS)[0] & (L1_SEEN | FULL_SEEN)
+
+
+model = BruModel()
+check(flags(model) == 0 and model.flags_mask() == 0xFFFFFFFF, "both flags 0 and known after reset")
+model.backpressure(l1=True)
+check(flags(model) == L1_SEEN, "an L1 stall sets STATUS[26] alone")
+model.backpressure(full=True)
+check(flags(model) == L1_SEEN | FULL_SEEN, "an ingress full sets STATUS[27]")
+model.write(CTRL, 0)
+model.write(SLOT_LIMIT, 50)
+model.write(ERR_REF, 0)
+check(flags(model) == L1_SEEN | FULL_SEEN, "the flags are sticky over other writes")
+for data in (0, 0xFFFFFFFF, 0x0C000000):
+    check(model.write(STATUS, data) is True and flags(model) == L1_SEEN | FULL_SEEN,
+          "a write to STATUS is refused and keeps both flags (%08x)" % data)
+model.apb_reset()
+check(flags(model) == L1_SEEN | FULL_SEEN, "an APB reset keeps both flags")
+check(model.write(NODES, 0x1234) is False and flags(model) == 0 and model.nodes_counter == 0,
+      "a write to NODES clears both flags with the count")
+check(model.write(STATUS, 0xFFFFFFFF) is True and flags(model) == 0,
+      "a refused write to STATUS sets no flag")
+model.backpressure(full=True)
+check(flags(model) == FULL_SEEN, "STATUS[27] is set again alone after a clear")
+model.reset()
+check(flags(model) == 0, "a core reset clears both flags")
+model.backpressure(l1=True, full=True, certain=False)
+check(model.l1_seen is None and model.full_seen is None
+      and model.flags_mask() == 0xFFFFFFFF & ~(L1_SEEN | FULL_SEEN),
+      "an uncertain event leaves both flags unknown and out of the mask")
+model.backpressure(l1=True)
+model.backpressure(l1=True, certain=False)
+check(model.l1_seen == 1 and model.flags_mask() == 0xFFFFFFFF & ~FULL_SEEN,
+      "a set flag stays known after an uncertain event")
+model.write(NODES, 0)
+check(model.flags_mask() == 0xFFFFFFFF and flags(model) == 0, "a write to NODES makes both known")
+model.backpressure(l1=True, full=True)
+check(model.read(STATUS)[0] >> 28 == 0, "STATUS[31:28] read 0 with both flags set")
+model.backpressure(l1=True, full=True, certain=False)
+model.reset()
+check(model.flags_mask() == 0xFFFFFFFF, "a core reset makes both known")
+
+# the generator follows the flags: spaced transfers keep them known, others make
+# STATUS[27] unknown, and an L1 stall is ruled out only after its cycles have passed
+run = sweeps.Run("flag rules")
+run.send_all(run.tree(sweeps.single()))
+check(run.model.full_seen is None and run.model.l1_seen == 0,
+      "transfers back to back leave STATUS[27] unknown")
+run.drain()
+run.apb_write(NODES, 0)
+check(run.model.flags_mask() == 0xFFFFFFFF, "a write to NODES on a quiet core makes both known")
+run.l1(sweeps.L1_STALL, cycles=40)
+check(run.model.l1_seen == 0, "a stall on a quiet core sets nothing")
+sweeps.gapped(run, run.tree(sweeps.single()))
+check(run.model.full_seen == 0 and run.model.l1_seen is None,
+      "spaced transfers under a stall leave STATUS[26] unknown alone")
+run.drain()
+run.apb_write(NODES, 0)
+sweeps.stall_out(run)
+sweeps.gapped(run, run.tree(sweeps.single()))
+check(run.model.flags_mask() == 0xFFFFFFFF, "spaced transfers after the stall keep both known")
+run.l1(sweeps.L1_RANDOM, 100)
+check(not run.l1_risk(), "random l1_ready at 100% is no stall")
+run.apb_read(STATUS, blocking=False)
+check(((run.commands[-1] >> 352) & (L1_SEEN | FULL_SEEN)) == 0,
+      "a queued read of STATUS leaves the flags out unless steady")
+run.apb_read(STATUS, blocking=False, steady=True)
+check(((run.commands[-1] >> 352) & (L1_SEEN | FULL_SEEN)) == L1_SEEN | FULL_SEEN,
+      "a steady queued read of STATUS compares both flags")
+
 # internal arrival
 model = BruModel()
 model.header(1, header_data(0x500, eight=True))
