--- a/tb/saintes_acq_tb.sv
+++ b/tb/saintes_acq_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] COEF_WINDOW      = 12'h100;
   localparam logic [11:0] LINE_WINDOW      = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h5341_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5341_0003;
 
   // inputs change a little after the rising edge, so that no edge sees them change
   localparam real DRIVE_DELAY_NS = 0.5;
@@ -52,6 +52,12 @@
   localparam int REC_GAP   = 3;
   localparam int REC_END   = 4;
 
+  // how a span of LOCKED ends in lock.hex
+  localparam int MAX_SPANS   = 1024;
+  localparam int END_LOSS    = 1;
+  localparam int END_SWEEP   = 2;
+  localparam int END_RESTART = 3;
+
   // ports
   logic          clk_acq = 1'b0;
   logic          clk_fab = 1'b0;
@@ -129,6 +135,7 @@
   string test_name;
   string case_name;
   string case_dir;
+  string case_root;
   int    seed;
   real   acq_period;
   real   fab_period;
@@ -166,6 +173,14 @@
   int ms_anchor_gap[0:MAX_SWEEPS-1];
   int ms_sweep_number[0:MAX_SWEEPS-1];
 
+  // spans of LOCKED at 1 from the model, and LOCK_LOST at the end of a pass (2 where not judged)
+  logic [31:0] lock_file [0:3*MAX_SPANS+2];
+  int lock_spans;
+  int lock_final;
+  int span_first[0:MAX_SPANS-1];
+  int span_end  [0:MAX_SPANS-1];
+  int span_kind [0:MAX_SPANS-1];
+
   function automatic int record_type(logic [127:0] record);
     return int'(record[31:28]);
   endfunction
@@ -179,7 +194,7 @@
     int sweep_number;
     logic [127:0] record;
 
-    case_dir = {"tests/cases/", case_name, "/"};
+    case_dir = {case_root, case_name, "/"};
     for (int i = 0; i < 8; i++)
       meta[i] = 32'hFFFF_FFFF;
     $readmemh({case_dir, "meta.hex"}, meta);
@@ -266,8 +281,27 @@
       ms_pt_count[ms]++;
     end
 
-    $display("case %s: %0d cycles, %0d writes, %0d points, %0d records, %0d sweeps",
-             case_name, stim_cycles, reg_count, point_count, record_count, model_sweeps);
+    // LOCK_LOST depends on the model's status trace, which the base case folders do not hold
+    for (int i = 0; i <= 3 * MAX_SPANS + 2; i++)
+      lock_file[i] = '1;
+    $readmemh({case_dir, "lock.hex"}, lock_file);
+    lock_spans = int'(lock_file[0]);
+    lock_final = int'(lock_file[1]);
+    if (lock_file[0] === '1 || lock_file[1] === '1 || lock_spans > MAX_SPANS || lock_final > 2)
+      $fatal(1, "BENCH FAIL %s: lock.hex of case %s is missing or short; the metal revision's cases are written by eco/metal/metal_cases.py",
+             test_name, case_name);
+    for (int s = 0; s < lock_spans; s++) begin
+      span_first[s] = int'(lock_file[2 + 3 * s]);
+      span_end[s] = int'(lock_file[3 + 3 * s]);
+      span_kind[s] = int'(lock_file[4 + 3 * s]);
+      if (lock_file[4 + 3 * s] === '1)
+        $fatal(1, "BENCH FAIL %s: lock.hex of case %s has fewer spans than it says", test_name, case_name);
+    end
+    if (lock_file[2 + 3 * lock_spans] !== '1)
+      $fatal(1, "BENCH FAIL %s: lock.hex of case %s has more spans than it says", test_name, case_name);
+
+    $display("case %s: %0d cycles, %0d writes, %0d points, %0d records, %0d sweeps, %0d spans of LOCKED",
+             case_name, stim_cycles, reg_count, point_count, record_count, model_sweeps, lock_spans);
   endtask
 
   // clocks
@@ -365,7 +399,7 @@
   bit          coef_known [0:63];
   bit          acq_ready_seen;
   int          irq_clears;
-  logic [5:0]  irq_enable_copy;
+  logic [6:0]  irq_enable_copy;
   int          irq_enable_age;
 
   function automatic logic [31:0] rw_mask(logic [11:0] offset);
@@ -378,7 +412,7 @@
       REG_LOCK_CTRL:    return 32'h0000_0F3F;
       REG_LINE_CTRL:    return 32'h00FF_0FFF;
       REG_SWEEP_POINTS: return 32'hFFFF_FFFF;
-      REG_IRQ_ENABLE:   return 32'h0000_003F;
+      REG_IRQ_ENABLE:   return 32'h0000_007F;
       default:          return 32'h0000_0000;
     endcase
   endfunction
@@ -667,7 +701,7 @@
     if (is_rw(offset))
       reg_shadow[shadow_index(offset)] = data & rw_mask(offset);
     if (offset == REG_IRQ_ENABLE) begin
-      irq_enable_copy = data[5:0];
+      irq_enable_copy = data[6:0];
       irq_enable_age = 0;
     end
     if (offset == REG_IRQ_STATUS)
@@ -758,7 +792,7 @@
   function automatic void shadow_reset();
     for (int i = 0; i < 14; i++)
       reg_shadow[i] = reset_value(12'(i * 4));
-    irq_enable_copy = 6'd0;
+    irq_enable_copy = 7'd0;
     irq_enable_age = 0;
     acq_ready_seen = 1'b0;
   endfunction
@@ -845,6 +879,8 @@
 
   // stimulus
   bit  stim_running;
+  bit  stim_started;
+  real stim_start_ns;
   int  stim_line;
   int  stim_valid_samples;
   int  stim_stop_at;
@@ -852,12 +888,17 @@
   task automatic play_stimulus(int first_line, int last_line);
     stim_line = first_line;
     stim_running = 1'b1;
+    stim_started = 1'b0;
     stim_valid_samples = 0;
     for (int i = first_line; i < last_line; i++) begin
       @(posedge clk_acq);
       #(DRIVE_DELAY_NS);
       if (stim_stop_at >= 0 && i >= stim_stop_at)
         break;
+      if (i == first_line) begin
+        stim_start_ns = $realtime;
+        stim_started = 1'b1;
+      end
       stim_line = i;
       adc_data <= stim[i][119:0];
       adc_valid <= stim[i][120];
@@ -1555,7 +1596,7 @@
     if (checks_on && rst_fab_n) begin
       if (irq !== 1'b0 && irq !== 1'b1)
         fail("irq unknown");
-      if (irq_enable_copy == 6'd0 && irq_enable_age > 3 && irq === 1'b1)
+      if (irq_enable_copy == 7'd0 && irq_enable_age > 3 && irq === 1'b1)
         fail("irq high with IRQ_ENABLE at 0");
       if (irq_enable_copy[0] && irq_enable_age > 3 && sweep_done_seen && sweep_done_age > 3 && irq !== 1'b1)
         fail("irq low after an end record was taken with SWEEP_DONE enabled");
@@ -1630,7 +1671,7 @@
   task automatic configure(bit with_window);
     wait_acq_ready();
     write_case_registers(with_window);
-    reg_write(REG_IRQ_ENABLE, 32'h3F);
+    reg_write(REG_IRQ_ENABLE, 32'h7F);
     wait_acq_ready();
     repeat (64) @(posedge clk_fab);
   endtask
@@ -1659,7 +1700,7 @@
     logic [31:0] irq_status;
     logic [31:0] period;
     int resp;
-    logic [5:0] expected_irq;
+    logic [6:0] expected_irq;
     logic [3:0] flags;
     longint points_dropped;
     int skipped_expected;
@@ -1708,18 +1749,22 @@
                        run_skips ? model_sweeps - sweeps_done - sweeps_abandoned : 0, model_sweeps));
 
       // interrupt sources
-      expected_irq = {flags[2], skipped_expected != 0, drops[23:16] != 0, flags[1], drops[15:0] != 0, end_records != 0};
+      expected_irq = {lock_final == 1, flags[2], skipped_expected != 0, drops[23:16] != 0, flags[1], drops[15:0] != 0,
+                      end_records != 0};
       if (irq_status[0] !== expected_irq[0] || irq_status[1] !== expected_irq[1] || irq_status[3] !== expected_irq[3]
           || irq_status[4] !== expected_irq[4] || (expected_irq[2] && !irq_status[2])
-          || (expected_irq[5] && !irq_status[5]) || irq_status[31:6] != 26'd0)
+          || (expected_irq[5] && !irq_status[5]) || irq_status[31:7] != 25'd0)
         fail($sformatf("IRQ_STATUS 0x%02h, expected 0x%02h (bits 2 and 5 may also be set by earlier sweeps)",
                        irq_status, expected_irq));
+      if (lock_final != 2 && irq_status[6] !== expected_irq[6])
+        fail($sformatf("IRQ_STATUS.LOCK_LOST %b, expected %b from the model's %0d losses of lock in mid-sweep",
+                       irq_status[6], expected_irq[6], lock_losses()));
     end
-    check_irq_sources(irq_status[5:0]);
+    check_irq_sources(irq_status[6:0]);
   endtask
 
   // each pending source alone drives irq, and W1C clears it
-  task automatic check_irq_sources(logic [5:0] pending);
+  task automatic check_irq_sources(logic [6:0] pending);
     logic [31:0] data;
     int resp;
 
@@ -1727,27 +1772,27 @@
     repeat (4) @(posedge clk_fab);
     if (irq !== 1'b0)
       fail("irq high with IRQ_ENABLE at 0");
-    for (int bit_index = 0; bit_index < 6; bit_index++) begin
+    for (int bit_index = 0; bit_index < 7; bit_index++) begin
       reg_write(REG_IRQ_ENABLE, 32'd1 << bit_index);
       repeat (3) @(posedge clk_fab);
       if (irq !== pending[bit_index])
         fail($sformatf("irq %b with only source %0d enabled, IRQ_STATUS bit %b", irq, bit_index, pending[bit_index]));
     end
-    reg_write(REG_IRQ_ENABLE, 32'h3F);
+    reg_write(REG_IRQ_ENABLE, 32'h7F);
     repeat (3) @(posedge clk_fab);
-    if (irq !== (pending != 6'd0))
+    if (irq !== (pending != 7'd0))
       fail($sformatf("irq %b with every source enabled, IRQ_STATUS 0x%02h", irq, pending));
 
     // clear one bit at a time
-    for (int bit_index = 0; bit_index < 6; bit_index++) begin
+    for (int bit_index = 0; bit_index < 7; bit_index++) begin
       if (pending[bit_index]) begin
         reg_write(REG_IRQ_STATUS, 32'd1 << bit_index);
         pending[bit_index] = 1'b0;
         if (bit_index == 0)
           sweep_done_seen = 1'b0;
-        reg_read(REG_IRQ_STATUS, data, resp, RESP_OKAY, 32'h0000_003F, {26'd0, pending});
+        reg_read(REG_IRQ_STATUS, data, resp, RESP_OKAY, 32'h0000_007F, {25'd0, pending});
         repeat (2) @(posedge clk_fab);
-        if (irq !== (pending != 6'd0))
+        if (irq !== (pending != 7'd0))
           fail($sformatf("irq %b after clearing IRQ_STATUS bit %0d, 0x%02h left", irq, bit_index, pending));
       end
     end
@@ -1934,7 +1979,7 @@
     reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
     reg_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0);
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F);
+    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7F);
     reg_write(REG_IRQ_ENABLE, 32'd0);
   endtask
 
@@ -2035,6 +2080,8 @@
     add_xfer(XFER_OURS, 1'b0, COEF_WINDOW, 0, RESP_ERROR, 0, 0, 0, 0);
     if (fab)
       add_xfer(XFER_OURS, 1'b0, REG_LOOP_CTRL, 0, RESP_OKAY, 32'hFFFF_FFFF, reset_value(REG_LOOP_CTRL), 0, 0);
+    add_xfer(XFER_OURS, 1'b0, REG_IRQ_ENABLE, 0, RESP_OKAY, 32'hFFFF_FFFF, shadow_value(REG_IRQ_ENABLE), 0, 0);
+    add_xfer(XFER_OURS, 1'b0, REG_IRQ_STATUS, 0, RESP_OKAY, fab ? 32'hFFFF_FFFF : 32'h0000_0040, 32'd0, 0, 0);
     force_ready = 1'b1;
     ahb_run(1'b1);
     ahb_unlock();
@@ -2097,7 +2144,7 @@
     reg_write(REG_REF_OFFSET, 32'(int'($urandom_range(80)) - 40));
     reg_write(REG_LOCK_CTRL, {20'd0, 4'($urandom()), 2'd0, 6'($urandom())});
     reg_write(REG_LINE_CTRL, {8'd0, 8'($urandom_range(1, 8)), 4'd0, 12'($urandom_range(500))});
-    reg_write(REG_IRQ_ENABLE, 32'($urandom_range(63)));
+    reg_write(REG_IRQ_ENABLE, 32'($urandom_range(127)));
     row = $urandom_range(63);
     reg_write(12'(COEF_WINDOW + 8 * row + 4 * $urandom_range(1)), $urandom());
     if (!line_en && !points_flow && $urandom_range(1) == 0) begin
@@ -2211,7 +2258,7 @@
       reg_write(REG_CTRL, {30'd0, transfer == TRANSFER_STATUS ? 2'b01 : 2'b00});
       repeat (30) @(posedge clk_fab);
       reg_read(REG_DROPS, drops_before, resp);
-      reg_write(REG_IRQ_STATUS, 32'h3F);
+      reg_write(REG_IRQ_STATUS, 32'h7F);
       sweep_done_seen = 1'b0;
     end else begin
       reg_read(REG_DROPS, drops_before, resp);
@@ -2276,14 +2323,14 @@
       check_kept_values();
     check_status_after_reset(acq, fab, drops_before, quiet);
     if (quiet)
-      reg_check(REG_IRQ_STATUS, 32'h0000_001A, 32'd0);
+      reg_check(REG_IRQ_STATUS, 32'h0000_005A, 32'd0);
     stim_probe = 1'b0;
     repeat (16) @(posedge clk_fab);
 
     // the case from its first line, its settings kept through rst_acq_n alone or written again
     if (!(transfer == TRANSFER_SETTINGS && acq && !fab))
       write_case_settings(1'b1);
-    reg_write(REG_IRQ_ENABLE, 32'h3F);
+    reg_write(REG_IRQ_ENABLE, 32'h7F);
     wait_acq_ready();
     repeat (32) @(posedge clk_fab);
     clear_stream_totals();
@@ -2537,6 +2584,585 @@
     call(PROC_FINAL_STATUS, 1'b1);
   endtask
 
+  // loss of lock in mid-sweep
+  localparam int JOB_LOST      = 1;
+  localparam int JOB_CLEAR     = 2;
+  localparam int JOB_SWEEP_END = 3;
+  localparam int JOB_RESTART   = 4;
+  localparam int JOB_ACQ_EN    = 5;
+  localparam int JOB_RAISE     = 6;
+  localparam int JOB_ZERO      = 7;
+
+  // LOCK_LOST is due within 24 clk_acq cycles of the model's loss of lock: a status copy every 5 to 8
+  // cycles, both synchronizers and the register take about 8, and the rest is margin
+  localparam int LOSS_LATENCY = 24;
+  localparam int CLEAR_BURST  = 250;
+
+  int lock_job;
+
+  function automatic int lock_losses();
+    int count;
+
+    count = 0;
+    for (int s = 0; s < lock_spans; s++)
+      if (span_kind[s] == END_LOSS)
+        count++;
+    return count;
+  endfunction
+
+  // index of the n-th span of LOCKED that ends in `kind`, or -1
+  function automatic int nth_span(int kind, int n);
+    for (int s = 0; s < lock_spans; s++)
+      if (span_kind[s] == kind) begin
+        if (n == 0)
+          return s;
+        n--;
+      end
+    return -1;
+  endfunction
+
+  // the rising edge that starts the model's cycle `cycle` of the pass that is playing
+  function automatic real cycle_ns(int cycle);
+    return stim_start_ns - DRIVE_DELAY_NS + real'(cycle + 1) * acq_period;
+  endfunction
+
+  task automatic wait_until_ns(real t);
+    if (t > $realtime)
+      #(t - $realtime);
+  endtask
+
+  // irq as the lock runs watch it
+  bit  irq_watch;
+  int  irq_high_cycles;
+  real irq_first_high_ns;
+
+  always @(negedge clk_fab) begin
+    if (irq_watch && irq === 1'b1) begin
+      if (irq_high_cycles == 0)
+        irq_first_high_ns = $realtime;
+      irq_high_cycles++;
+    end
+  end
+
+  function automatic void watch_irq();
+    irq_high_cycles = 0;
+    irq_first_high_ns = -1.0;
+    irq_watch = 1'b1;
+  endfunction
+
+  // STATUS bits 3:2 (LOCKED, ANCHORED) against what the model gives at this point of the pass
+  task automatic check_lock_status(logic [1:0] expected, string when);
+    logic [31:0] status;
+    int resp;
+
+    reg_read(REG_STATUS, status, resp);
+    if (status[3:2] !== expected)
+      fail($sformatf("STATUS 0x%08h %s: LOCKED %b ANCHORED %b, expected %b %b", status, when, status[3], status[2],
+                     expected[1], expected[0]));
+  endtask
+
+  task automatic check_lock_lost(logic expected, string when);
+    logic [31:0] data;
+    int resp;
+
+    reg_read(REG_IRQ_STATUS, data, resp);
+    if (data[6] !== expected)
+      fail($sformatf("IRQ_STATUS 0x%02h %s: LOCK_LOST %b, expected %b", data, when, data[6], expected));
+  endtask
+
+  // IRQ_STATUS polled across the loss of lock that ends span s, with the issue times of the last read
+  // that saw LOCK_LOST at 0 and the first that saw it at 1
+  task automatic poll_lock_lost(int s, output real zero_ns, output real one_ns);
+    logic [31:0] data;
+    int resp;
+    real issued;
+    real loss_ns;
+
+    loss_ns = cycle_ns(span_end[s] + 1);
+    wait_until_ns(loss_ns - 40.0 * acq_period);
+    zero_ns = -1.0;
+    one_ns = -1.0;
+    forever begin
+      issued = $realtime;
+      reg_read(REG_IRQ_STATUS, data, resp);
+      if (data[6] === 1'b1) begin
+        one_ns = issued;
+        break;
+      end
+      zero_ns = issued;
+      if (issued > loss_ns + real'(LOSS_LATENCY) * acq_period)
+        break;
+    end
+    if (one_ns < 0.0)
+      fail($sformatf("LOCK_LOST not set within %0d cycles of the loss of lock in model cycle %0d", LOSS_LATENCY,
+                     span_end[s]));
+    else if (one_ns + 3.0 * fab_period < loss_ns)
+      fail($sformatf("LOCK_LOST set %0.1f ns before the loss of lock in model cycle %0d", loss_ns - one_ns,
+                     span_end[s]));
+  endtask
+
+  // first loss with only LOCK_LOST enabled, second with every other source enabled and LOCK_LOST not
+  task automatic job_lost();
+    int s;
+    real zero_ns;
+    real one_ns;
+    logic [31:0] pending;
+    int resp;
+
+    s = nth_span(END_LOSS, 0);
+    watch_irq();
+    poll_lock_lost(s, zero_ns, one_ns);
+    $display("LOCK_LOST set between %0.1f and %0.1f ns after the loss of lock in model cycle %0d, irq rose at %0.1f ns",
+             zero_ns - cycle_ns(span_end[s] + 1), one_ns + 2.0 * fab_period - cycle_ns(span_end[s] + 1), span_end[s],
+             irq_first_high_ns - cycle_ns(span_end[s] + 1));
+    repeat (6) @(posedge clk_fab);
+    irq_watch = 1'b0;
+    if (irq_high_cycles == 0)
+      fail("irq stays low after LOCK_LOST was set with its enable at 1");
+    else if (irq_first_high_ns < zero_ns || irq_first_high_ns > one_ns + 6.0 * fab_period)
+      fail($sformatf("irq rose at %0.3f ns, LOCK_LOST was set between %0.3f and %0.3f ns", irq_first_high_ns,
+                     zero_ns, one_ns + 3.0 * fab_period));
+
+    reg_write(REG_IRQ_STATUS, 32'h40);
+    repeat (3) @(posedge clk_fab);
+    if (irq !== 1'b0)
+      fail("irq high after LOCK_LOST was cleared");
+    check_lock_lost(1'b0, "after its clear");
+
+    s = nth_span(END_LOSS, 1);
+    reg_read(REG_IRQ_STATUS, pending, resp);
+    reg_write(REG_IRQ_ENABLE, 32'h3F & ~pending);
+    repeat (3) @(posedge clk_fab);
+    watch_irq();
+    poll_lock_lost(s, zero_ns, one_ns);
+    repeat (8) @(posedge clk_fab);
+    irq_watch = 1'b0;
+    if (irq_high_cycles != 0)
+      fail($sformatf("irq high at %0.3f ns with LOCK_LOST set and only its enable at 0", irq_first_high_ns));
+    reg_check(REG_IRQ_STATUS, 32'h0000_007F, {25'd0, 1'b1, pending[5:0]});
+    reg_write(REG_IRQ_ENABLE, 32'h7F);
+  endtask
+
+  // W1C of LOCK_LOST in every clk_fab cycle across each loss of lock: the set wins, so irq rises for
+  // one cycle, and the clear of the next cycle leaves the bit at 0
+  task automatic job_clear();
+    int s;
+    real loss_ns;
+    real burst_ns;
+
+    for (int n = 0; nth_span(END_LOSS, n) >= 0; n++) begin
+      s = nth_span(END_LOSS, n);
+      loss_ns = cycle_ns(span_end[s] + 1);
+      wait_until_ns(loss_ns - 60.0 * fab_period);
+      check_lock_lost(1'b0, $sformatf("before the loss of lock in model cycle %0d", span_end[s]));
+
+      ahb_lock();
+      xfer_count = 0;
+      for (int i = 0; i < CLEAR_BURST; i++)
+        add_xfer(XFER_OURS, 1'b1, REG_IRQ_STATUS, 32'h40, RESP_OKAY, 0, 0, 0, 0);
+      watch_irq();
+      burst_ns = $realtime;
+      ahb_run();
+      ahb_unlock();
+      irq_watch = 1'b0;
+
+      check_lock_lost(1'b0, "after a clear in every cycle across the loss of lock");
+      if (irq_high_cycles == 0)
+        fail($sformatf("irq never rose under the clears across the loss of lock in model cycle %0d: the clear won over the set",
+                       span_end[s]));
+      else if (irq_first_high_ns < burst_ns + 3.0 * fab_period)
+        fail($sformatf("LOCK_LOST set at %0.3f ns, before the clears began", irq_first_high_ns));
+      else if (irq_high_cycles > 1)
+        fail($sformatf("irq high for %0d cycles under a clear in every cycle", irq_high_cycles));
+    end
+    lock_final = 0;
+  endtask
+
+  // each sweep locked until SWEEP_POINTS ends it sets nothing
+  task automatic job_sweep_end();
+    int s;
+
+    for (int n = 0; nth_span(END_SWEEP, n) >= 0; n++) begin
+      s = nth_span(END_SWEEP, n);
+      wait_until_ns(cycle_ns(span_end[s] - 24));
+      check_lock_status(2'b11, $sformatf("24 cycles before the sweep end in model cycle %0d", span_end[s]));
+      wait_until_ns(cycle_ns(span_end[s] + 40));
+      check_lock_status(2'b00, $sformatf("40 cycles after the sweep end in model cycle %0d", span_end[s]));
+      check_lock_lost(1'b0, $sformatf("after a locked sweep ended at SWEEP_POINTS in model cycle %0d", span_end[s]));
+    end
+  endtask
+
+  // each restart of a locked sweep by sweep_start sets nothing
+  task automatic job_restart();
+    int s;
+
+    for (int n = 0; nth_span(END_RESTART, n) >= 0; n++) begin
+      s = nth_span(END_RESTART, n);
+      wait_until_ns(cycle_ns(span_end[s] - 10));
+      check_lock_status(2'b11, $sformatf("10 cycles before the take in model cycle %0d", span_end[s]));
+      wait_until_ns(cycle_ns(span_end[s] + 40));
+      check_lock_lost(1'b0, $sformatf("after a restart of a locked sweep in model cycle %0d", span_end[s]));
+      // a wrong set is cleared, so that each restart is judged on its own
+      reg_write(REG_IRQ_STATUS, 32'h40);
+    end
+  endtask
+
+  // ACQ_EN cleared in the middle of each locked sweep, and set again before the next sweep_start
+  logic [31:0] lock_ctrl;
+
+  task automatic job_acq_en();
+    int s;
+    int middle;
+
+    for (int n = 0; nth_span(END_SWEEP, n) >= 0; n++) begin
+      s = nth_span(END_SWEEP, n);
+      middle = (span_first[s] + span_end[s]) / 2;
+      wait_until_ns(cycle_ns(middle));
+      check_lock_status(2'b11, $sformatf("before ACQ_EN is cleared in model cycle %0d", middle));
+      // the model does not know the write, so the stream is judged only up to it
+      if (n == 0)
+        stream_call(REQ_FREE);
+      reg_write(REG_CTRL, lock_ctrl & 32'hFFFF_FFFE);
+      repeat (60) @(posedge clk_acq);
+      check_lock_status(2'b00, "60 cycles after ACQ_EN was cleared");
+      check_lock_lost(1'b0, "after ACQ_EN was cleared in a locked sweep");
+      reg_write(REG_CTRL, lock_ctrl);
+    end
+  endtask
+
+  initial begin
+    lock_job = 0;
+    irq_watch = 1'b0;
+    forever begin
+      wait (lock_job != 0);
+      wait (stim_started);
+      case (lock_job)
+        JOB_LOST:      job_lost();
+        JOB_CLEAR:     job_clear();
+        JOB_SWEEP_END: job_sweep_end();
+        JOB_RESTART:   job_restart();
+        JOB_ACQ_EN:    job_acq_en();
+        JOB_RAISE:     job_raise();
+        JOB_ZERO:      job_zero();
+        default:       fail($sformatf("lock job %0d", lock_job));
+      endcase
+      lock_job = 0;
+    end
+  end
+
+  function automatic void need_spans(int kind, int count, string what);
+    if (nth_span(kind, count - 1) < 0)
+      $fatal(1, "BENCH FAIL %s: case %s has fewer than %0d %s", test_name, case_name, count, what);
+  endfunction
+
+  // one pass over the case with a lock job beside it
+  task automatic run_lock(int job, logic [31:0] irq_enable);
+    case (job)
+      JOB_LOST:      need_spans(END_LOSS, 2, "losses of lock");
+      JOB_CLEAR:     need_spans(END_LOSS, 1, "losses of lock");
+      JOB_SWEEP_END: need_spans(END_SWEEP, 1, "locked sweeps ended at SWEEP_POINTS");
+      JOB_RAISE:     need_spans(END_LOSS, 2, "losses of lock");
+      default:       need_spans(END_RESTART, 1, "restarts of a locked sweep");
+    endcase
+    if (job == JOB_RAISE)
+      load_count_writes();
+    call(PROC_CONFIGURE, 1'b1);
+    reg_write(REG_IRQ_ENABLE, irq_enable);
+    stim_started = 1'b0;
+    lock_job = job;
+    call(PROC_PASS);
+    wait (lock_job == 0);
+    call(PROC_FINAL_STATUS, 1'b1);
+  endtask
+
+  function automatic logic [31:0] case_ctrl_value();
+    logic [31:0] value;
+
+    value = 32'd0;
+    for (int i = 0; i < reg_count; i++)
+      if (reg_writes[i][43:32] == REG_CTRL)
+        value = reg_writes[i][31:0];
+    return value;
+  endfunction
+
+  task automatic run_lock_acq_en();
+    need_spans(END_SWEEP, 1, "locked sweeps");
+    lock_ctrl = case_ctrl_value();
+    call(PROC_CONFIGURE, 1'b1);
+    stim_started = 1'b0;
+    lock_job = JOB_ACQ_EN;
+    start_stimulus();
+    wait (lock_job == 0);
+    wait (!stim_running);
+    wait_drain_quiet(1000, 400000);
+    call(PROC_FINAL_STATUS, 1'b1);
+  endtask
+
+  // rst_acq_n alone, rst_fab_n alone and both, each of minimum length inside the span of LOCKED that
+  // follows the first loss of lock, then a whole pass
+  task automatic run_lock_resets();
+    int s;
+    bit acq;
+    bit fab;
+    string name;
+
+    need_spans(END_LOSS, 1, "losses of lock");
+    s = nth_span(END_LOSS, 0) + 1;
+    reset_length_ns = reset_min_ns;
+    call(PROC_CONFIGURE, 1'b1);
+    for (int kind = 0; kind < 3; kind++) begin
+      acq = kind != 1;
+      fab = kind != 0;
+      name = acq && fab ? "both resets" : (acq ? "rst_acq_n alone" : "rst_fab_n alone");
+      $display("%0.3f ns: %s in a locked sweep", $realtime, name);
+      stim_started = 1'b0;
+      start_stimulus();
+      wait (stim_started);
+      wait_until_ns(cycle_ns(span_first[s] + 60));
+      check_lock_status(2'b11, $sformatf("before %s", name));
+      if (fab) begin
+        reg_check(REG_IRQ_ENABLE, 32'h0000_0040, 32'h0000_0040);
+        check_lock_lost(1'b1, $sformatf("before %s, after the loss of lock in model cycle %0d", name, span_end[s - 1]));
+      end else begin
+        reg_write(REG_IRQ_STATUS, 32'h40);
+        check_lock_lost(1'b0, "cleared before the reset");
+      end
+
+      call(PROC_RESET, acq, fab, 1'b0, real'($urandom_range(200)) / 10.0);
+      wait (!ahb_busy);
+      repeat (100) @(posedge clk_fab);
+      check_lock_lost(1'b0, $sformatf("100 cycles after %s", name));
+      reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, fab ? 32'd0 : 32'h7F);
+      if (fab)
+        call(PROC_CONFIGURE, 1'b0);
+      check_lock_status(2'b00, $sformatf("after %s", name));
+      check_lock_lost(1'b0, $sformatf("after %s and the settings", name));
+      clear_stream_totals();
+    end
+
+    stream_call(REQ_SESSION, 1'b1, 1'b1, 1'b1);
+    call(PROC_PASS);
+    call(PROC_FINAL_STATUS, 1'b1);
+  endtask
+
+  // LOCK_CTRL writes in mid-sweep (lock_writes.hex): the model cycle in which the bench writes, the
+  // value, and LOCKED before and after the write
+  localparam int MAX_COUNT_WRITES = 16;
+  // LOCKED follows a LOCK_CTRL write within this many clk_acq cycles, and the case keeps every lock count
+  // update out of that window
+  localparam int SETTLE_CYCLES = 64;
+
+  logic [31:0] count_file [0:4*MAX_COUNT_WRITES];
+  int          count_writes;
+  int          count_cycle [0:MAX_COUNT_WRITES-1];
+  logic [31:0] count_value [0:MAX_COUNT_WRITES-1];
+  logic        count_before[0:MAX_COUNT_WRITES-1];
+  logic        count_after [0:MAX_COUNT_WRITES-1];
+
+  task automatic load_count_writes();
+    for (int i = 0; i <= 4 * MAX_COUNT_WRITES; i++)
+      count_file[i] = '1;
+    $readmemh({case_dir, "lock_writes.hex"}, count_file);
+    count_writes = int'(count_file[0]);
+    if (count_file[0] === '1 || count_writes == 0 || count_writes > MAX_COUNT_WRITES)
+      $fatal(1, "BENCH FAIL %s: lock_writes.hex of case %s is missing or empty", test_name, case_name);
+    for (int w = 0; w < count_writes; w++) begin
+      if (count_file[4 + 4 * w] === '1)
+        $fatal(1, "BENCH FAIL %s: lock_writes.hex of case %s has fewer writes than it says", test_name, case_name);
+      count_cycle[w] = int'(count_file[1 + 4 * w]);
+      count_value[w] = count_file[2 + 4 * w];
+      count_before[w] = count_file[3 + 4 * w][0];
+      count_after[w] = count_file[4 + 4 * w][0];
+    end
+  endtask
+
+  // LOCK_COUNT raised above the lock count, lowered and set equal to it in one locked sweep. The first
+  // loss is seen with only LOCK_LOST enabled, the second with every other source enabled instead.
+  task automatic job_raise();
+    logic [31:0] status_before;
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [31:0] pending;
+    int resp;
+    int losses;
+    bit falls;
+    bit enabled;
+    real write_ns;
+    real settle_ns;
+    string what;
+
+    losses = 0;
+    for (int w = 0; w < count_writes; w++) begin
+      falls = count_before[w] && !count_after[w];
+      enabled = !(falls && losses % 2 == 1);
+      if (enabled) begin
+        reg_write(REG_IRQ_ENABLE, 32'h40);
+      end else begin
+        reg_read(REG_IRQ_STATUS, pending, resp);
+        reg_write(REG_IRQ_ENABLE, 32'h3F & ~pending);
+      end
+      what = $sformatf("LOCK_COUNT %0d written in model cycle %0d", count_value[w][11:8], count_cycle[w]);
+
+      wait_until_ns(cycle_ns(count_cycle[w]));
+      reg_read(REG_STATUS, status_before, resp);
+      if (status_before[3:2] !== {count_before[w], 1'b1})
+        fail($sformatf("STATUS 0x%08h before %s: LOCKED %b ANCHORED %b, expected %b 1", status_before, what,
+                       status_before[3], status_before[2], count_before[w]));
+      check_lock_lost(1'b0, $sformatf("before %s", what));
+      watch_irq();
+      write_ns = $realtime;
+      reg_write(REG_LOCK_CTRL, count_value[w]);
+      settle_ns = write_ns + real'(SETTLE_CYCLES) * acq_period;
+
+      if (falls) begin
+        losses++;
+        do
+          reg_read(REG_STATUS, status, resp);
+        while (status[3] === 1'b1 && status[2] === 1'b1 && $realtime < settle_ns);
+        if (status[3] !== 1'b0) begin
+          fail($sformatf("STATUS 0x%08h %0d cycles after %s: LOCKED %b ANCHORED %b, expected LOCKED 0", status,
+                         SETTLE_CYCLES, what, status[3], status[2]));
+        end else if (status[2] !== 1'b1 || status[27:16] !== status_before[27:16]) begin
+          fail($sformatf("LOCKED fell after %s with ANCHORED %b and sweep number %0d, expected 1 and %0d", what,
+                         status[2], status[27:16], status_before[27:16]));
+        end else begin
+          $display("%s: LOCKED read 0 %0.1f ns after the write", what, $realtime - write_ns);
+          reg_read(REG_IRQ_STATUS, data, resp);
+          if (data[6] !== 1'b1)
+            fail($sformatf("IRQ_STATUS 0x%02h after LOCKED fell in mid-sweep at %s: LOCK_LOST not set", data, what));
+        end
+        repeat (4) @(posedge clk_fab);
+        irq_watch = 1'b0;
+        if (irq_high_cycles != 0)
+          $display("%s: irq rose %0.1f ns after the write", what, irq_first_high_ns - write_ns);
+        if (enabled && irq_high_cycles == 0)
+          fail($sformatf("irq stays low after %s with only LOCK_LOST enabled", what));
+        else if (!enabled && irq_high_cycles != 0)
+          fail($sformatf("irq high at %0.3f ns after %s with LOCK_LOST disabled", irq_first_high_ns, what));
+        reg_write(REG_IRQ_STATUS, 32'h40);
+        check_lock_lost(1'b0, "after its clear");
+      end else begin
+        // LOCKED may change once, to its new value, and sets nothing
+        while ($realtime < settle_ns) begin
+          reg_read(REG_STATUS, status, resp);
+          if (status[2] !== 1'b1 || (status[3] !== count_before[w] && status[3] !== count_after[w])) begin
+            fail($sformatf("STATUS 0x%08h after %s: LOCKED %b ANCHORED %b", status, what, status[3], status[2]));
+            break;
+          end
+        end
+        reg_read(REG_STATUS, status, resp);
+        if (status[3:2] !== {count_after[w], 1'b1})
+          fail($sformatf("STATUS 0x%08h %0d cycles after %s: LOCKED %b ANCHORED %b, expected %b 1", status,
+                         SETTLE_CYCLES, what, status[3], status[2], count_after[w]));
+        check_lock_lost(1'b0, $sformatf("after %s", what));
+        $display("%s: LOCKED %b, nothing set", what, status[3]);
+        irq_watch = 1'b0;
+        if (irq_high_cycles != 0)
+          fail($sformatf("irq high at %0.3f ns after %s, which sets nothing", irq_first_high_ns, what));
+      end
+    end
+    reg_write(REG_IRQ_ENABLE, 32'h7F);
+    lock_final = 0;
+  endtask
+
+  // LOCKED and ANCHORED as the model gives them in model cycle `cycle`, or -1 within SPAN_GUARD cycles
+  // of a change, where the status copy may show either
+  localparam int SPAN_GUARD = 40;
+
+  function automatic int model_lock_status(int cycle);
+    for (int s = 0; s < lock_spans; s++)
+      if (cycle >= span_first[s] - SPAN_GUARD && cycle < span_end[s] + SPAN_GUARD)
+        return cycle >= span_first[s] + SPAN_GUARD && cycle < span_end[s] - SPAN_GUARD ? 3 : -1;
+    return 0;
+  endfunction
+
+  // With LOCK_COUNT at 0, STATUS is read all through the pass: LOCKED equals ANCHORED in every read and
+  // LOCK_LOST stays 0. ACQ_EN is cleared in the middle of the last locked sweep.
+  task automatic job_zero();
+    logic [31:0] status;
+    logic [31:0] data;
+    int resp;
+    int s;
+    int cycle;
+    int expected;
+    int reads;
+    int anchored_reads;
+    int unequal;
+    int off_model;
+    int lost;
+    bit cleared;
+    real clear_ns;
+
+    for (int n = 0; nth_span(END_SWEEP, n) >= 0; n++)
+      s = nth_span(END_SWEEP, n);
+    clear_ns = cycle_ns((span_first[s] + span_end[s]) / 2);
+    reads = 0;
+    anchored_reads = 0;
+    unequal = 0;
+    off_model = 0;
+    lost = 0;
+    cleared = 1'b0;
+    watch_irq();
+    while (stim_running) begin
+      if (!cleared && $realtime >= clear_ns) begin
+        stream_call(REQ_FREE);
+        reg_write(REG_CTRL, lock_ctrl & 32'hFFFF_FFFE);
+        repeat (60) @(posedge clk_acq);
+        check_lock_status(2'b00, "60 cycles after ACQ_EN was cleared");
+        reg_write(REG_CTRL, lock_ctrl);
+        cleared = 1'b1;
+      end
+
+      cycle = int'($floor(($realtime - stim_start_ns + DRIVE_DELAY_NS) / acq_period)) - 1;
+      reg_read(REG_STATUS, status, resp);
+      reads++;
+      anchored_reads += int'(status[2] === 1'b1);
+      expected = cleared ? -1 : model_lock_status(cycle);
+      if (status[3] !== status[2]) begin
+        if (unequal == 0)
+          fail($sformatf("STATUS 0x%08h near model cycle %0d: LOCKED %b ANCHORED %b with LOCK_COUNT 0", status, cycle,
+                         status[3], status[2]));
+        unequal++;
+      end else if (expected >= 0 && status[3:2] !== 2'(expected)) begin
+        if (off_model == 0)
+          fail($sformatf("STATUS 0x%08h near model cycle %0d: LOCKED %b ANCHORED %b, the model gives %b %b", status,
+                         cycle, status[3], status[2], expected[1], expected[0]));
+        off_model++;
+      end
+
+      reg_read(REG_IRQ_STATUS, data, resp);
+      if (data[6] !== 1'b0) begin
+        if (lost == 0)
+          fail($sformatf("IRQ_STATUS 0x%02h near model cycle %0d: LOCK_LOST set with LOCK_COUNT 0", data, cycle));
+        lost++;
+      end
+    end
+    irq_watch = 1'b0;
+    if (irq_high_cycles != 0)
+      fail($sformatf("irq high for %0d cycles from %0.3f ns with only LOCK_LOST enabled and LOCK_COUNT 0",
+                     irq_high_cycles, irq_first_high_ns));
+    if (!cleared)
+      fail("the stimulus ended before ACQ_EN was cleared");
+    $display("%0d STATUS reads with LOCK_COUNT 0, %0d of them anchored: %0d with LOCKED unlike ANCHORED, %0d unlike the model",
+             reads, anchored_reads, unequal, off_model);
+    $display("%0d IRQ_STATUS reads with LOCK_LOST set", lost);
+  endtask
+
+  task automatic run_lock_zero();
+    need_spans(END_SWEEP, 2, "locked sweeps ended at SWEEP_POINTS");
+    need_spans(END_RESTART, 1, "restarts of a locked sweep");
+    lock_ctrl = case_ctrl_value();
+    call(PROC_CONFIGURE, 1'b1);
+    reg_write(REG_IRQ_ENABLE, 32'h40);
+    stim_started = 1'b0;
+    lock_job = JOB_ZERO;
+    start_stimulus();
+    wait (lock_job == 0);
+    wait (!stim_running);
+    wait_drain_quiet(1000, 400000);
+    call(PROC_FINAL_STATUS, 1'b1);
+  endtask
+
   // watchdog
   real watchdog_ns;
   int  reset_cycles;
@@ -2557,11 +3183,25 @@
       test_name = "workload";
     if (!$value$plusargs("case=%s", case_name))
       case_name = test_name == "registers" || test_name == "resets" ? "short" : test_name;
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases/";
+    if (test_name == "lock_clear" && case_name == test_name || test_name == "lock_resets" && case_name == test_name)
+      case_name = "lock_lost";
+    if (test_name == "lock_sweep_end" && case_name == test_name || test_name == "lock_acq_en" && case_name == test_name)
+      case_name = "lock_sweeps";
+    if (test_name == "lock_restart_slow_fabric" && case_name == test_name)
+      case_name = "lock_restart";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     acq_period = 8.695;
     void'($value$plusargs("period_ns=%f", acq_period));
     fab_period = 10.0;
+    // A restart clears ANCHORED for 5 clk_acq cycles and the status copies at 10 ns come 5 or 6 cycles
+    // apart, so whether two copies skip that span depends on the phase of the clocks. At 15 ns they
+    // come 6 to 8 cycles apart and skip it on about one restart in four, whatever the phase.
+    if (test_name == "lock_restart_slow_fabric")
+      fab_period = 15.0;
+    void'($value$plusargs("fab_period_ns=%f", fab_period));
     for (int i = 0; i < test_name.len(); i++)
       seed = seed * 31 + int'(test_name[i]);
     void'($urandom(seed));
@@ -2586,7 +3226,7 @@
     reset_cycles = 8;
     void'($value$plusargs("reset_cycles=%d", reset_cycles));
     reset_min_ns = real'(reset_cycles) * (acq_period > fab_period ? acq_period : fab_period);
-    if (test_name == "workload")
+    if (test_name == "workload" || test_name == "lock_restart_slow_fabric")
       drain_policy = 0;
     if (test_name == "backpressure")
       ready_percent = 40;
@@ -2629,6 +3269,22 @@
     end else if (test_name == "mid_sweep") begin
       run_data(1'b0);
       run_second_case("stall");
+    end else if (test_name == "lock_lost") begin
+      run_lock(JOB_LOST, 32'h40);
+    end else if (test_name == "lock_clear") begin
+      run_lock(JOB_CLEAR, 32'h40);
+    end else if (test_name == "lock_sweep_end") begin
+      run_lock(JOB_SWEEP_END, 32'h7F);
+    end else if (test_name == "lock_restart" || test_name == "lock_restart_slow_fabric") begin
+      run_lock(JOB_RESTART, 32'h7F);
+    end else if (test_name == "lock_acq_en") begin
+      run_lock_acq_en();
+    end else if (test_name == "lock_resets") begin
+      run_lock_resets();
+    end else if (test_name == "lock_count_raise") begin
+      run_lock(JOB_RAISE, 32'h40);
+    end else if (test_name == "lock_count_zero") begin
+      run_lock_zero();
     end else begin
       run_data(1'b0);
     end
