--- a/rtl/bru_regs.v
+++ b/rtl/bru_regs.v
@@ -77,10 +77,12 @@
 
     // address decode
     wire       aligned = addr_hold[1:0] == 2'b00;
-    wire       mapped = aligned & (addr_hold[11:5] == 7'd0);
+    wire       mapped_low = aligned & (addr_hold[11:5] == 7'd0);
+    wire       sel_copy = aligned & (addr_hold[11:2] == 10'd8);
+    wire       mapped = mapped_low | sel_copy;
     wire [2:0] word = addr_hold[4:2];
 
-    wire sel_ctrl = mapped & (word == 3'd0);
+    wire sel_ctrl = mapped_low & (word == 3'd0);
     wire sel_limit = mapped & (word == 3'd1);
     wire sel_status = mapped & (word == 3'd2);
     wire sel_nodes = mapped & (word == 3'd3);
@@ -90,7 +92,7 @@
     wire sel_err_ref = mapped & (word == 3'd7);
 
     wire limit_legal = (wdata_hold != 32'd0) & (wdata_hold <= 32'd128);
-    wire refused = ~mapped | (write_hold & sel_status) | (write_hold & sel_limit & ~limit_legal);
+    wire refused = ~mapped | (write_hold & (sel_status | sel_copy)) | (write_hold & sel_limit & ~limit_legal);
     wire write_now = access & write_hold & ~refused;
 
     // CTRL and SLOT_LIMIT
@@ -207,6 +209,19 @@
             err_slot_last <= drop_slot;
     end
 
+    // Rehearsal change: a read-only copy of ERR_SLOT's slot field and STATUS's errors flag at
+    // 0x020, with the copied slot's group of 16 slots as a one-hot field
+    reg [6:0] slot_copy;
+
+    always @(posedge clk) begin
+        if (rst || clear_err_slot)
+            slot_copy <= 7'd0;
+        else if (err_slot)
+            slot_copy <= drop_slot;
+    end
+
+    wire [7:0] slot_group = 8'd1 << slot_copy[6:4];
+
     always @(posedge err_closed_clk) begin
         if (rst || clear_err_closed)
             err_closed_count <= 16'd0;
@@ -261,6 +276,8 @@
             3'd6: read_value = {16'd0, err_child_count};
             default: read_value = {16'd0, err_ref_count};
         endcase
+        if (sel_copy)
+            read_value = {slot_group[7:2], errors, slot_group[1:0], slot_copy, 16'd0};
     end
 
     // The answer is not reset, so an access answered just before a core reset still reads
