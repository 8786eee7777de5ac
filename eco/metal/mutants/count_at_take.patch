--- a/rtl/tracking_loop.sv
+++ b/rtl/tracking_loop.sv
@@ -568,6 +568,16 @@
   end
 
   // rate limit and lock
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
@@ -594,7 +604,7 @@
   assign line_search = running && settings.line_en;
   assign sweep_active = active;
   assign anchored = (phase_q == PHASE_SKIP) || (phase_q == PHASE_RUN);
-  assign locked = anchored && (lock_count_q >= settings.lock_count);
+  assign locked = anchored && (lock_count_q >= lock_needed_q);
   assign rate_limit = rate_limit_q;
   assign pair_miss = pair_miss_q;
   assign sweep_number = sweep_number_q;
