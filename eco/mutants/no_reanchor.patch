--- a/rtl/loop_guard.sv
+++ b/rtl/loop_guard.sv
@@ -54,7 +54,7 @@
       if (anchor) begin
         tripped_q <= 1'b1;
         clean_q <= '0;
-        reference_q <= error[WIDTH-1:0];
+        reference_q <= '0;
       end else if (release_now) begin
         tripped_q <= 1'b0;
         clean_q <= '0;
