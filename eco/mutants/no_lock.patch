--- a/rtl/loop_guard.sv
+++ b/rtl/loop_guard.sv
@@ -38,7 +38,7 @@
   assign outside = wide || (offset[WIDTH] != offset[WIDTH-1])
                    || ({1'b0, magnitude} + {{WIDTH{1'b0}}, offset[WIDTH]} > {3'd0, threshold});
 
-  assign trip = !tripped_q && enabled && locked && outside;
+  assign trip = !tripped_q && enabled && outside;
   assign anchor = trip || (tripped_q && outside);
   assign release_now = tripped_q && !outside && (clean_q == 2'd3);
 
