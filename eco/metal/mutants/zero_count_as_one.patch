--- a/rtl/tracking_loop.sv
+++ b/rtl/tracking_loop.sv
@@ -598,7 +598,7 @@
   assign sweep_active = active;
   // an end in the anchor's own cycle acts first, so that cycle does not show the sweep anchored
   assign anchored = (phase_q == PHASE_RUN) || ((phase_q == PHASE_SKIP) && !(grid_zero_q && end_now));
-  assign locked = anchored && (lock_count_q >= settings.lock_count);
+  assign locked = anchored && (lock_count_q >= ((settings.lock_count == 4'd0) ? 4'd1 : settings.lock_count));
   assign rate_limit = rate_limit_q;
   assign pair_miss = pair_miss_q;
   assign sweep_number = sweep_number_q;
