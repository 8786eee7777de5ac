--- a/rtl/tracking_loop.sv
+++ b/rtl/tracking_loop.sv
@@ -594,7 +594,7 @@
   assign line_search = running && settings.line_en;
   assign sweep_active = active;
   assign anchored = (phase_q == PHASE_SKIP) || (phase_q == PHASE_RUN);
-  assign locked = anchored && (lock_count_q >= settings.lock_count);
+  assign locked = anchored && (lock_count_q >= ((settings.lock_count == 4'd0) ? 4'd1 : settings.lock_count));
   assign rate_limit = rate_limit_q;
   assign pair_miss = pair_miss_q;
   assign sweep_number = sweep_number_q;
