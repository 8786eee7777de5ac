`timescale 1ns/1ps

// Built with --x-initial unique and run with +verilator+rand+reset+1, so that every flip-flop of the
// design starts at 1. The reset pins are declared without a value and fall just after time 0: a
// zero-delay simulation clears a flop only on the falling edge of its clear, which a pin already low
// at time 0 would never give.
module power_up_tb;

  logic clk_acq = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_acq_n;
  logic rst_fab_n;

  always #4.3475 clk_acq = ~clk_acq;
  always #5.0 clk_fab = ~clk_fab;

  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [127:0] drain_data;
  logic         drain_kind;
  logic         drain_valid;
  logic         irq;
  logic [159:0] pt_out;
  logic [7:0]   scan_out;

  saintes_acq dut (
    .clk_acq (clk_acq), .rst_acq_n (rst_acq_n), .adc_data ('0), .adc_valid (1'b0), .sweep_start (1'b0),
    .clk_fab (clk_fab), .rst_fab_n (rst_fab_n),
    .ahb_hsel (1'b1), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite), .ahb_hsize (3'd2),
    .ahb_hburst (3'd0), .ahb_hprot (4'd0), .ahb_hmastlock (1'b0), .ahb_hready (1'b1), .ahb_hwdata ('0),
    .ahb_hrdata (hrdata), .ahb_hreadyout (hreadyout), .ahb_hresp (hresp),
    .drain_data, .drain_kind, .drain_valid, .drain_ready (1'b1), .irq,
    .pt_in ('0), .pt_out,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out
  );

  int errors = 0;
  int edge_count = 0;

  // outputs as the next rising clk_fab edge sees them
  initial begin
    #4.5;
    forever begin
      edge_count++;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        errors++;
        $display("ERROR %0.1f ns: hreadyout %b hresp %b at clk_fab edge %0d, rst_fab_n %b",
                 $realtime, hreadyout, hresp, edge_count, rst_fab_n);
      end
      #10.0;
    end
  end

  // the delay lines' assertion is not qualified by the reset, and the acquisition side is cleared
  // only at its second clk_acq edge, so assertions are held off until both resets are released
  initial begin
    $assertoff;
    #112.0;
    $asserton;
  end

  initial begin
    if (dut.u_rst_fab.stage2_q !== 1'b1 || dut.u_regs.hresp_q !== 1'b1) begin
      errors++;
      $display("ERROR: flip-flops not started at 1, run with +verilator+rand+reset+1");
    end

    #0.1;
    rst_acq_n = 1'b0;
    rst_fab_n = 1'b0;

    // minimum length, released 3 ns before an edge
    #81.9;
    rst_acq_n = 1'b1;
    rst_fab_n = 1'b1;

    // ID read with its address phase at the third edge after the pins rise
    @(posedge clk_fab);
    @(posedge clk_fab);
    #1;
    htrans = 2'b10;
    @(posedge clk_fab);
    #1;
    htrans = 2'b00;
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h5341_0001) begin
      errors++;
      $display("ERROR %0.1f ns: ID read at the third edge after the release ends with hreadyout %b hresp %b hrdata %h",
               $realtime, hreadyout, hresp, hrdata);
    end

    repeat (40) @(posedge clk_fab);
    #1;
    if (errors == 0) begin
      $display("UNIT PASS: %0d clk_fab edges checked", edge_count);
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
