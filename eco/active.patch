--- a/rtl/bru_regs.v
+++ b/rtl/bru_regs.v
@@ -3,7 +3,8 @@
 // by raising ack with the read data and error flag held behind it. Ack falls once the
 // synchronized request has fallen. The slot limit in force follows the requested one upwards
 // at once and downwards only while the core is idle. ERR_SLOT also keeps the slot of the
-// most recent dropped header, and STATUS flags any non-zero error register (ECO 1).
+// most recent dropped header, and STATUS flags any non-zero error register (ECO 1) and a
+// core that is busy or holds a waiting header.
 module bru_regs (
     input  wire        clk,
     input  wire        rst,
@@ -229,7 +230,8 @@
     // A slot field is written only by a drop, which also counts, and both clear together, so
     // ERR_SLOT is non-zero exactly when its count is
     wire        errors = (|err_slot_count) | (|err_closed_count) | (|err_child_count) | (|err_ref_count);
-    wire [31:0] status = {6'd0, errors, limit_active, open_count, wait_slot, hdr_wait, busy};
+    wire        active = busy | hdr_wait;
+    wire [31:0] status = {5'd0, active, errors, limit_active, open_count, wait_slot, hdr_wait, busy};
     reg  [31:0] read_value;
 
     always @(*) begin
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -89,8 +89,8 @@
        under such runs
    * - ``+test=backpressure +seed=1``
      - Random ``l1_ready``, three completions back to back followed by a
-       stall and a fourth, STATUS.busy while finished nodes wait behind a
-       stall, and a stall long enough to stop the ingress
+       stall and a fourth, STATUS.busy and STATUS[26] while finished nodes
+       wait behind a stall, and a stall long enough to stop the ingress
    * - ``+test=core_reset``
      - Core reset in mid-traffic with a beat held on L1 and an APB access in
        flight, APB accesses during the reset and in the first cycle after it,
--- a/tests/model/bru_model.py
+++ b/tests/model/bru_model.py
@@ -335,6 +335,8 @@
         word |= self.open_slots() << 9
         word |= self.limit_in_force << 17
         word |= self.errors() << 25
+        # STATUS[26]: busy or a header waiting, which the model's busy flag already covers
+        word |= (word & 1) << 26
         return word
 
 
