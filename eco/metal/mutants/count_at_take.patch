--- a/rtl/tracking_loop.sv
+++ b/rtl/tracking_loop.sv
@@ -569,6 +569,16 @@
   end
 
   // rate limit, lock, and T_INIT as the take loaded it for the start record
+  logic [3:0] lock_needed_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_needed_q <= '0;
+    end else if (take) begin
+      lock_needed_q <= settings.lock_count;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rate_limit_q <= 1'b0;
@@ -598,7 +608,7 @@
   assign sweep_active = active;
   // an end in the anchor's own cycle acts first, so that cycle does not show the sweep anchored
   assign anchored = (phase_q == PHASE_RUN) || ((phase_q == PHASE_SKIP) && !(grid_zero_q && end_now));
-  assign locked = anchored && (lock_count_q >= settings.lock_count);
+  assign locked = anchored && (lock_count_q >= lock_needed_q);
   assign rate_limit = rate_limit_q;
   assign pair_miss = pair_miss_q;
   assign sweep_number = sweep_number_q;
