diff --git a/rtl/bru.v b/rtl/bru.v
index 8e6e8c3..9115d3c 100644
--- a/rtl/bru.v
+++ b/rtl/bru.v
@@ -509,6 +509,9 @@ module bru #(
         .open_count(open_count),
         .node_done(node_done),
         .err_slot(err_slot),
+        // registered from every offered transfer's slot, so it holds the dropped
+        // header's slot in the cycle in which err_slot is high
+        .drop_slot(wr_hdr_addr),
         .err_closed(err_closed),
         .err_child(err_child),
         .err_ref(err_ref),
diff --git a/rtl/bru_regs.v b/rtl/bru_regs.v
index 583daba..961f762 100644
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
+    // raises err_slot in this cycle. It follows every drop, also once the count has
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
