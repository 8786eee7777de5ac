--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -35,7 +35,7 @@
   // ID: the fixed part, and the revision in bits 7:0 from one tie-cell pair a bit, which a change in
   // metal and vias can reconnect (base revision 0x01)
   localparam logic [23:0] ID_FIXED = 24'h5341_00;
-  localparam logic [7:0]  ID_REVISION = 8'h01;
+  localparam logic [7:0]  ID_REVISION = 8'h03;
 
   localparam logic [3:0] REG_ID = 4'd0;
   localparam logic [3:0] REG_CTRL = 4'd1;
@@ -264,10 +264,42 @@
   assign irq_clear = write_irq_status ? ahb_hwdata[5:0] : 6'd0;
   assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
 
+  // loss of lock in mid-sweep
+  // these four registers stay out of the vectors above and off the write gate, because the metal
+  // revision builds them from spare flops on ungated clock leaves
+  logic locked_seen_q;
+  logic sweep_parity_seen_q;
+  logic lock_lost_q;
+  logic lock_lost_enable_q;
+  logic lock_lost_set;
+  logic lock_lost_clear;
+  logic lock_lost_next;
+  logic lock_lost_enable_next;
+
+  assign lock_lost_set = compare && locked_seen_q && !status.locked && status.anchored
+                         && (status.sweep_number[0] == sweep_parity_seen_q);
+  assign lock_lost_clear = write_irq_status && ahb_hwdata[6];
+  assign lock_lost_next = (lock_lost_q && !lock_lost_clear) || lock_lost_set;
+  assign lock_lost_enable_next = write_irq_enable ? ahb_hwdata[6] : lock_lost_enable_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      locked_seen_q <= 1'b0;
+      sweep_parity_seen_q <= 1'b0;
+      lock_lost_q <= 1'b0;
+      lock_lost_enable_q <= 1'b0;
+    end else begin
+      locked_seen_q <= status.locked;
+      sweep_parity_seen_q <= status.sweep_number[0];
+      lock_lost_q <= lock_lost_next;
+      lock_lost_enable_q <= lock_lost_enable_next;
+    end
+  end
+
   logic irq_q;
   logic irq_next;
 
-  metal_hook u_irq_hook (.a(|(irq_status_q & irq_enable_q)), .y(irq_next));
+  metal_hook u_irq_hook (.a(|(irq_status_q & irq_enable_q) | (lock_lost_q & lock_lost_enable_q)), .y(irq_next));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -318,8 +350,8 @@
                                       status.locked, status.anchored, status.sweep_active, acq_ready};
       REG_PERIOD:       read_value = {6'd0, status.period};
       REG_DROPS:        read_value = {status.skipped_sweeps, status.dropped_lines, status.dropped_points};
-      REG_IRQ_STATUS:   read_value = {26'd0, irq_status_next};
-      REG_IRQ_ENABLE:   read_value = {26'd0, irq_enable_next};
+      REG_IRQ_STATUS:   read_value = {25'd0, lock_lost_next, irq_status_next};
+      REG_IRQ_ENABLE:   read_value = {25'd0, lock_lost_enable_next, irq_enable_next};
       default:          read_value = '0;
     endcase
   end
