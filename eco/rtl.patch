--- a/rtl/saintes_pkg.sv
+++ b/rtl/saintes_pkg.sv
@@ -44,7 +44,7 @@
     ITEM_END   = 2'd3
   } item_kind_t;
 
-  // point: grid index, Q16.18 position
+  // point: grid index, Q16.18 position, bit 0 of which is the guard's invalid mark
   // drop:  first grid index, count in value[31:0]
   // start: grid 0, T_INIT in value[25:0]
   // end:   grid indices used, value 0
--- a/rtl/tracking_loop.sv
+++ b/rtl/tracking_loop.sv
@@ -340,6 +340,7 @@
 
   // item slots
   logic drop_set;
+  logic guard_invalid;
 
   assign drop_set = (phase_q == PHASE_SKIP) && !grid_zero_q && (end_now || (running && !negative));
 
@@ -356,7 +357,9 @@
       point_valid_q <= grid_event || (point_valid_q && !point_ready);
       if (!point_valid_q || point_ready) begin
         point_n_q <= n_q;
-        point_dc_q <= dc;
+        // position bit 0 carries the guard's invalid mark, since the lanes read the position
+        // only to 1/64 sample
+        point_dc_q <= {dc[27:1], guard_invalid};
       end
       end_valid_q <= end_now || (end_valid_q && !end_ready);
       item_last_q <= item_valid;
@@ -484,13 +487,28 @@
     end
   end
 
+  // mode-hop guard, which drops a crossing's correction and period update while tripped
+  logic guard_pass;
+
+  loop_guard u_guard (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .threshold     (settings.guard_threshold),
+    .locked        (locked),
+    .anchored      (anchored),
+    .crossing      (error_valid_q),
+    .error         (error_partial_q[33:12]),
+    .crossing_pass (guard_pass),
+    .invalid       (guard_invalid)
+  );
+
   // the correction applied in cycle 7 is the last one the error must leave out
   assign error = error_partial_q - correction_long;
   assign correction_shifted = $signed(error) >>> settings.kp;
   assign period_shifted = $signed(error) >>> settings.ki;
   assign tolerance = {16'd0, settings.lock_tol, 12'd0};
   assign error_small = ($signed(error) < $signed(tolerance)) && ($signed(error) > -$signed(tolerance));
-  assign correction_apply = error_valid_q && !flush;
+  assign correction_apply = guard_pass && !flush;
 
   always_comb begin
     if ($signed(correction_shifted) > $signed({{16{1'b0}}, CORRECTION_MAX})) begin
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -33,9 +33,9 @@
 );
 
   // ID: the fixed part, and the revision in bits 7:0 from one tie-cell pair a bit, which a change in
-  // metal and vias can reconnect (base revision 0x01)
+  // metal and vias can reconnect (guard revision 0x02)
   localparam logic [23:0] ID_FIXED = 24'h5341_00;
-  localparam logic [7:0]  ID_REVISION = 8'h01;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
 
   localparam logic [3:0] REG_ID = 4'd0;
   localparam logic [3:0] REG_CTRL = 4'd1;
@@ -112,6 +112,7 @@
   logic [4:0]  kp_q;
   logic [4:0]  ki_q;
   logic [7:0]  k_q;
+  logic [5:0]  guard_threshold_q;
   logic [27:0] d_init_q;
   logic [25:0] t_init_q;
   logic [11:0] ref_offset_q;
@@ -127,6 +128,7 @@
   logic [4:0]  kp_next;
   logic [4:0]  ki_next;
   logic [7:0]  k_next;
+  logic [5:0]  guard_threshold_next;
   logic [27:0] d_init_next;
   logic [25:0] t_init_next;
   logic [11:0] ref_offset_next;
@@ -164,6 +166,7 @@
   assign kp_next = write_loop_ctrl ? ahb_hwdata[4:0] : kp_q;
   assign ki_next = write_loop_ctrl ? ahb_hwdata[12:8] : ki_q;
   assign k_next = write_loop_ctrl ? ahb_hwdata[23:16] : k_q;
+  assign guard_threshold_next = write_loop_ctrl ? ahb_hwdata[29:24] : guard_threshold_q;
   assign d_init_next = write_d_init ? ahb_hwdata[27:0] : d_init_q;
   assign t_init_next = write_t_init ? ahb_hwdata[25:0] : t_init_q;
   assign ref_offset_next = write_ref_offset ? ahb_hwdata[11:0] : ref_offset_q;
@@ -197,6 +200,7 @@
       kp_q <= reset_value.kp;
       ki_q <= reset_value.ki;
       k_q <= reset_value.k;
+      guard_threshold_q <= reset_value.guard_threshold;
       d_init_q <= reset_value.d_init;
       t_init_q <= reset_value.t_init;
       ref_offset_q <= reset_value.ref_offset;
@@ -211,6 +215,7 @@
       kp_q <= kp_next;
       ki_q <= ki_next;
       k_q <= k_next;
+      guard_threshold_q <= guard_threshold_next;
       d_init_q <= d_init_next;
       t_init_q <= t_init_next;
       ref_offset_q <= ref_offset_next;
@@ -230,7 +235,7 @@
     settings.kp = kp_q;
     settings.ki = ki_q;
     settings.k = k_q;
-    settings.guard_threshold = 6'd0;
+    settings.guard_threshold = guard_threshold_q;
     settings.d_init = d_init_q;
     settings.t_init = t_init_q;
     settings.ref_offset = ref_offset_q;
@@ -304,7 +309,7 @@
     case (offset[5:2])
       REG_ID:           read_value = {ID_FIXED, id_revision};
       REG_CTRL:         read_value = {30'd0, ctrl_next};
-      REG_LOOP_CTRL:    read_value = {8'd0, k_next, 3'd0, ki_next, 3'd0, kp_next};
+      REG_LOOP_CTRL:    read_value = {2'd0, guard_threshold_next, k_next, 3'd0, ki_next, 3'd0, kp_next};
       REG_D_INIT:       read_value = {4'd0, d_init_next};
       REG_T_INIT:       read_value = {6'd0, t_init_next};
       REG_REF_OFFSET:   read_value = {20'd0, ref_offset_next};
--- a/rtl/fifo_writer.sv
+++ b/rtl/fifo_writer.sv
@@ -40,6 +40,7 @@
   localparam logic [3:0] RECORD_LINE = 4'd2;
   localparam logic [3:0] RECORD_GAP = 4'd3;
   localparam logic [3:0] RECORD_END = 4'd4;
+  localparam logic [3:0] RECORD_INVALID = 4'd5;
   localparam int BUFFER_DEPTH = 4;
 
   // read pointers from the drain
@@ -100,6 +101,7 @@
   logic [31:0]  sweep_points_q;
   logic         overflow_q;
   logic         gap_open_q;
+  logic         gap_invalid_q;
   logic [31:0]  gap_first_q;
   logic [31:0]  gap_count_q;
   logic [11:0]  gap_sweep_q;
@@ -134,6 +136,12 @@
   assign is_start = result_valid && (result_item.kind == ITEM_START);
   assign is_end = result_valid && (result_item.kind == ITEM_END);
 
+  // a point that the loop issued while its guard was tripped is dropped and reported in the
+  // open span, which is then sent as an invalid span
+  logic point_invalid;
+
+  assign point_invalid = is_point && result_item.value[0];
+
   // fill levels
   logic [10:0]       sample_level;
   logic              sample_full;
@@ -175,7 +183,7 @@
   // slot to reserve for the next gap, otherwise the point joins the open gap, which keeps one slot
   // reserved at all times
   assign gap_ready = (buffer_empty || ((buffer_count_q <= 3'd2) && !gap_queued_q)) && (spare >= 10'sd1);
-  assign point_write = is_point && !sample_full && !overflow_q && (!gap_open_q || gap_ready);
+  assign point_write = is_point && !sample_full && !overflow_q && !point_invalid && (!gap_open_q || gap_ready);
   assign point_drop = is_point && !point_write;
   assign gap_with_point = point_write && gap_open_q;
   assign gap_at_end = is_end && gap_open_q;
@@ -196,7 +204,8 @@
   logic [127:0] first_record;
   logic [127:0] second_record;
 
-  assign gap_record = {points_written_q, gap_count_q, gap_first_q, RECORD_GAP, gap_sweep_q, 16'd0};
+  assign gap_record = {points_written_q, gap_count_q, gap_first_q, gap_invalid_q ? RECORD_INVALID : RECORD_GAP,
+                       gap_sweep_q, 16'd0};
   assign start_record = {points_written_q, 6'd0, result_item.value[25:0], 32'd0, RECORD_START, result_item.sweep, 16'd0};
   assign end_record = {points_written_q, sweep_points_q, result_item.grid, RECORD_END, result_item.sweep, 16'd0};
   assign line_entry = {points_written_q, line_q.centroid, line_q.width, 8'd0, line_q.grid, RECORD_LINE, line_q.sweep, line_number};
@@ -334,6 +343,7 @@
       sweep_points_q <= '0;
       overflow_q <= 1'b0;
       gap_open_q <= 1'b0;
+      gap_invalid_q <= 1'b0;
       gap_first_q <= '0;
       gap_count_q <= '0;
       gap_sweep_q <= '0;
@@ -354,6 +364,9 @@
 
       if (point_drop || is_drop) begin
         gap_open_q <= 1'b1;
+        if (point_invalid) begin
+          gap_invalid_q <= 1'b1;
+        end
         if (gap_open_q) begin
           gap_count_q <= gap_count_q + drop_amount;
         end else begin
@@ -363,6 +376,7 @@
         end
       end else if (gap_with_point || gap_at_end) begin
         gap_open_q <= 1'b0;
+        gap_invalid_q <= 1'b0;
       end
     end
   end
