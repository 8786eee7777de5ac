--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -276,7 +276,7 @@
   logic lock_lost_next;
   logic lock_lost_enable_next;
 
-  assign lock_lost_set = compare && locked_seen_q && !status.locked && status.anchored
+  assign lock_lost_set = compare && locked_seen_q && !status.locked
                          && (status.sweep_number[0] == sweep_parity_seen_q);
   assign lock_lost_clear = write_irq_status && ahb_hwdata[6];
   assign lock_lost_next = (lock_lost_q && !lock_lost_clear) || lock_lost_set;
