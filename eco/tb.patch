--- a/tb/saintes_acq_tb.sv
+++ b/tb/saintes_acq_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] COEF_WINDOW      = 12'h100;
   localparam logic [11:0] LINE_WINDOW      = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h5341_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5341_0002;
 
   // inputs change a little after the rising edge, so that no edge sees them change
   localparam real DRIVE_DELAY_NS = 0.5;
@@ -54,6 +54,7 @@
   localparam int REC_LINE  = 2;
   localparam int REC_GAP   = 3;
   localparam int REC_END   = 4;
+  localparam int REC_INVALID = 5;
 
   // ports
   logic          clk_acq = 1'b0;
@@ -132,6 +133,7 @@
   string test_name;
   string case_name;
   string case_dir;
+  string case_root;
   int    seed;
   real   acq_period;
   real   fab_period;
@@ -184,7 +186,7 @@
     int sweep_number;
     logic [127:0] record;
 
-    case_dir = {"tests/cases/", case_name, "/"};
+    case_dir = {case_root, case_name, "/"};
     for (int i = 0; i < 8; i++)
       meta[i] = 32'hFFFF_FFFF;
     $readmemh({case_dir, "meta.hex"}, meta);
@@ -231,7 +233,7 @@
     model_sweeps = 0;
     for (int r = 0; r < record_count; r++) begin
       record = exp_records[r];
-      if (record_type(record) < REC_START || record_type(record) > REC_END)
+      if (record_type(record) < REC_START || record_type(record) > REC_INVALID)
         $fatal(1, "BENCH FAIL %s: records.hex line %0d has type %0d", test_name, r, record_type(record));
       if (record_type(record) == REC_START) begin
         if (model_sweeps == MAX_SWEEPS)
@@ -376,7 +378,7 @@
   function automatic logic [31:0] rw_mask(logic [11:0] offset);
     case (offset)
       REG_CTRL:         return 32'h0000_0003;
-      REG_LOOP_CTRL:    return 32'h00FF_1F1F;
+      REG_LOOP_CTRL:    return 32'h3FFF_1F1F;
       REG_D_INIT:       return 32'h0FFF_FFFF;
       REG_T_INIT:       return 32'h03FF_FFFF;
       REG_REF_OFFSET:   return 32'h0000_0FFF;
@@ -1125,7 +1127,7 @@
                 fail($sformatf("%s: %h, expected record %0d of the model %h", beat_text(b), seen,
                                first_record + record_index, expected));
             end
-            if (record_type(expected) == REC_GAP)
+            if (record_type(expected) == REC_GAP || record_type(expected) == REC_INVALID)
               while (point_index < point_end
                      && exp_points[point_index][159:128] - expected[63:32] < expected[95:64])
                 point_index++;
@@ -1152,6 +1154,16 @@
               expected = exp_records[first_record + ms_rec_count[ms] - 1];
               found = record_type(expected) == REC_END && seen[63:32] == expected[63:32];
             end
+            REC_INVALID: begin
+              found = 1'b0;
+              for (int r = first_record; r < first_record + ms_rec_count[ms]; r++)
+                if (record_type(exp_records[r]) == REC_INVALID && seen[95:32] == exp_records[r][95:32]) begin
+                  found = 1'b1;
+                  expected = exp_records[r];
+                end
+              if (!found)
+                expected = '0;
+            end
             default: begin
               expected = '0;
             end
@@ -1336,7 +1348,7 @@
           line_rows_sent[record[5:0]] = 1'b1;
         check_line_number(record);
       end
-      REC_GAP: begin
+      REC_GAP, REC_INVALID: begin
         if (record[63:32] != grid)
           fail($sformatf("gap record from grid %0d where the next grid index is %0d", record[63:32], grid));
         if (record[95:64] == 32'd0 || record[15:0] != 16'd0)
@@ -1350,7 +1362,7 @@
             fail($sformatf("gap of %0d points from grid %0d with the queue full, where only an event that finds it full is dropped",
                            record[95:64], record[63:32]));
         end
-        if (run_lossy)
+        if (run_lossy && kind == REC_GAP)
           check_hysteresis(record);
         grid = record[63:32] + record[95:64];
         gap_total += record[95:64];
@@ -3010,6 +3022,8 @@
       test_name = "workload";
     if (!$value$plusargs("case=%s", case_name))
       case_name = test_name == "registers" || test_name == "resets" ? "short" : test_name;
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases/";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     acq_period = 8.695;
@@ -3030,7 +3044,7 @@
     traffic_phase = 0;
     traffic_dip = 0;
     traffic_since_dip = 0;
-    run_lossy = test_name == "backpressure" || test_name == "reservations";
+    run_lossy = test_name == "backpressure" || test_name == "reservations" || test_name == "guard_line";
     run_skips = test_name == "reservations";
     run_resets = test_name == "resets";
     run_transfers = test_name == "reset_transfers";
