--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -282,18 +282,11 @@
   assign lock_lost_next = (lock_lost_q && !lock_lost_clear) || lock_lost_set;
   assign lock_lost_enable_next = write_irq_enable ? ahb_hwdata[6] : lock_lost_enable_q;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      locked_seen_q <= 1'b0;
-      sweep_parity_seen_q <= 1'b0;
-      lock_lost_q <= 1'b0;
-      lock_lost_enable_q <= 1'b0;
-    end else begin
-      locked_seen_q <= status.locked;
-      sweep_parity_seen_q <= status.sweep_number[0];
-      lock_lost_q <= lock_lost_next;
-      lock_lost_enable_q <= lock_lost_enable_next;
-    end
+  always_ff @(posedge clk) begin
+    locked_seen_q <= status.locked;
+    sweep_parity_seen_q <= status.sweep_number[0];
+    lock_lost_q <= lock_lost_next;
+    lock_lost_enable_q <= lock_lost_enable_next;
   end
 
   logic irq_q;
