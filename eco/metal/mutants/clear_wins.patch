--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -279,7 +279,7 @@
   assign lock_lost_set = compare && locked_seen_q && !status.locked && status.anchored
                          && (status.sweep_number[0] == sweep_parity_seen_q);
   assign lock_lost_clear = write_irq_status && ahb_hwdata[6];
-  assign lock_lost_next = (lock_lost_q && !lock_lost_clear) || lock_lost_set;
+  assign lock_lost_next = (lock_lost_q || lock_lost_set) && !lock_lost_clear;
   assign lock_lost_enable_next = write_irq_enable ? ahb_hwdata[6] : lock_lost_enable_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
