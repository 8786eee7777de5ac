`timescale 1ns / 1ps

module four_state_tb;

  localparam int CHECKED_CYCLES = 500;

  logic         clk_acq = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_acq_n = 1'bx;
  logic         rst_fab_n = 1'bx;
  logic [119:0] adc_data = 'x;
  logic         adc_valid = 1'bx;
  logic         sweep_start = 1'bx;
  logic         ahb_hsel = 1'bx;
  logic [31:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [2:0]   ahb_hburst = 'x;
  logic [3:0]   ahb_hprot = 'x;
  logic         ahb_hmastlock = 1'bx;
  logic         ahb_hready = 1'bx;
  logic [31:0]  ahb_hwdata = 'x;
  logic         drain_ready = 1'bx;
  logic [159:0] pt_in = 'x;
  logic         test_mode = 1'bx;
  logic         scan_en = 1'bx;
  logic [7:0]   scan_in = 'x;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [127:0] drain_data;
  wire          drain_kind;
  wire          drain_valid;
  wire          irq;
  wire  [159:0] pt_out;
  wire  [7:0]   scan_out;

  saintes_acq dut (.*);

  always #4.3475 clk_acq = ~clk_acq;
  always #5.0 clk_fab = ~clk_fab;

  wire [4:0] control = {ahb_hreadyout, ahb_hresp, drain_valid, drain_kind, irq};

  initial begin
    static int unknown_cycles = 0;

    // every input unknown for a while, clocks running
    repeat (4) @(posedge clk_fab);

    $display("control outputs before reset: %b", control);

    // both resets at the minimum length, 8 cycles of the slower clock
    #1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_acq_n = 1'b0;
    rst_fab_n = 1'b0;

    // control inputs idle, data inputs left unknown
    adc_valid = 1'b0;
    sweep_start = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    drain_ready = 1'b1;

    // bad input for the check itself: no AHB master drives the select and the transfer type
    if ($test$plusargs("ahb_unknown")) begin
      ahb_hsel = 1'bx;
      ahb_htrans = 2'bxx;
    end
    repeat (8) @(posedge clk_fab);
    #1;
    rst_acq_n = 1'b1;
    rst_fab_n = 1'b1;

    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(negedge clk_fab);
      if ($isunknown(control)) begin
        if (unknown_cycles == 0)
          $display("first unknown in cycle %0d: ahb_hreadyout %b ahb_hresp %b drain_valid %b drain_kind %b irq %b",
                   cycle, ahb_hreadyout, ahb_hresp, drain_valid, drain_kind, irq);
        unknown_cycles++;
      end
    end
    $display("%0d clk_fab cycles checked after reset release, %0d with an unknown control output",
             CHECKED_CYCLES, unknown_cycles);
    $display("four-state: %s", unknown_cycles == 0 ? "pass" : "FAIL");
    $finish;
  end

endmodule
