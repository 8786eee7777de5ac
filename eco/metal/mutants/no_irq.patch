--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -299,7 +299,7 @@
   logic irq_q;
   logic irq_next;
 
-  metal_hook u_irq_hook (.a(|(irq_status_q & irq_enable_q) | (lock_lost_q & lock_lost_enable_q)), .y(irq_next));
+  metal_hook u_irq_hook (.a(|(irq_status_q & irq_enable_q)), .y(irq_next));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
