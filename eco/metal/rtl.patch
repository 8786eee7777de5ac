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
@@ -427,10 +459,16 @@
     endcase
   end
 
+  // Bit 6 of IRQ_STATUS and IRQ_ENABLE, LOCK_LOST and its enable, is read through the kept AND-OR
+  // with the read strobes, as the metal change wires it, and not through read_value. The strobes
+  // decode the transfer phase as its idle value, and the read mux's default branch as none of the
+  // other three, which synthesis's one-hot code tells apart in unreachable states.
   metal_read_hook u_hrdata_hook (
     .a        (hrdata_next[6]),
     .select_0 (read_irq_status),
     .select_1 (read_irq_enable),
+    .value_0  (lock_lost_next),
+    .value_1  (lock_lost_enable_next),
     .y        (hrdata_6_next)
   );
 
--- a/rtl/metal_hook.sv
+++ b/rtl/metal_hook.sv
@@ -20,6 +20,8 @@
   input  logic a,
   input  logic select_0,
   input  logic select_1,
+  input  logic value_0,
+  input  logic value_1,
   output logic y
 );
 
@@ -27,9 +29,10 @@
   logic low_1;
   logic y_n;
 
+  // the metal revision: the two read values take the tied inputs, and the tie cells stay in place
   (* keep *) sg13g2_tielo u_low_0 (.L_LO(low_0));
   (* keep *) sg13g2_tielo u_low_1 (.L_LO(low_1));
-  (* keep *) sg13g2_a221oi_1 u_aoi (.A1(select_0), .A2(low_0), .B1(select_1), .B2(low_1), .C1(a), .Y(y_n));
+  (* keep *) sg13g2_a221oi_1 u_aoi (.A1(select_0), .A2(value_0), .B1(select_1), .B2(value_1), .C1(a), .Y(y_n));
   (* keep *) sg13g2_inv_1 u_inv (.A(y_n), .Y(y));
 
 endmodule
