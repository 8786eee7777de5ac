--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -316,7 +316,7 @@
       dropped_lines_seen_q <= status.dropped_lines;
       skipped_sweeps_seen_q <= status.skipped_sweeps;
       irq_status_q <= irq_status_next;
-      irq_q <= |(irq_status_q & irq_enable_q) | (lock_lost_q & lock_lost_enable_q);
+      irq_q <= |(irq_status_q & irq_enable_q) | lock_lost_q;
     end
   end
 
