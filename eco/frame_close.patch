Release 1.2 frame close: a descriptor that completes with cpl_fail closes its lane's open SPI frame.

--- a/rtl/pae_expander.sv
+++ b/rtl/pae_expander.sv
@@ -445,6 +445,11 @@
     end
 
     // Flags to the scheduler
+    // A descriptor that fails closes an open SPI frame, so that the next SHIFT opens a new one.
+    logic fail_next;
+
+    assign fail_next = end_now && (void_kind || ((kind == KIND_WAIT) && !wait_done));
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             active <= 1'b0;
@@ -466,8 +471,8 @@
                 wait_parity <= !wait_parity;
             end
             complete <= end_now;
-            fail <= end_now && (void_kind || ((kind == KIND_WAIT) && !wait_done));
-            if (end_now && last_now && (kind == KIND_SHIFT) && word[28]) begin
+            fail <= fail_next;
+            if ((end_now && last_now && (kind == KIND_SHIFT) && word[28]) || fail_next) begin
                 frame_open <= 1'b0;
             end else if (shift_cycle && (protocol == PROTOCOL_SPI)) begin
                 frame_open <= 1'b1;
