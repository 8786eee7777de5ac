`timescale 1ns / 1ps

module scan_shift_tb;

  // a random bit stream per chain, long enough to pass each chain twice
  localparam int CYCLES = 4000;

  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [127:0] drain_data;
  logic         drain_kind;
  logic         drain_valid;
  logic         irq;
  logic [159:0] pt_out;

  // shift mode with both resets released
  saintes_acq dut (
    .clk_acq       (clk),
    .rst_acq_n     (1'b1),
    .adc_data      (120'd0),
    .adc_valid     (1'b0),
    .sweep_start   (1'b0),
    .clk_fab       (clk),
    .rst_fab_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .drain_data    (drain_data),
    .drain_kind    (drain_kind),
    .drain_valid   (drain_valid),
    .drain_ready   (1'b0),
    .irq           (irq),
    .pt_in         (160'd0),
    .pt_out        (pt_out),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both domains shift at 25 MHz
  always #20 clk = ~clk;

  // Each line holds the scan_in and scan_out of one falling edge. A chain of length L shows the scan_in
  // of line n on its scan_out in line n + L.
  initial begin
    int trace;
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "scan_trace.txt";
    trace = $fopen(path, "w");
    void'($urandom(7));
    repeat (CYCLES) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      $fdisplay(trace, "%02x %02x", scan_in, scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
