`timescale 1ns/1ps

module ahb_slave_tb;

  import saintes_pkg::*;

  logic clk_acq = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_n = 1'b0;
  logic acq_rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #4.3475 clk_acq = ~clk_acq;
  always #5.0 clk_fab = ~clk_fab;

  // AHB-Lite master signals
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // register file and its crossings
  settings_t      settings_fab;
  settings_t      settings_acq;
  logic           settings_delivered;
  status_t        status_acq = '0;
  status_t        status_fab;
  logic           status_valid;
  logic           table_request_valid;
  logic           table_request_line;
  table_request_t table_request;
  logic           table_request_done;
  logic [31:0]    table_request_data;
  logic           sweep_done = 1'b0;
  logic           irq;
  logic           coef_request_valid;
  table_request_t coef_request;
  logic           coef_request_done = 1'b0;
  logic [31:0]    coef_request_data = '0;
  logic           line_request_valid;
  table_request_t line_request;
  logic           line_request_done = 1'b0;
  logic [31:0]    line_request_data = '0;

  logic fab_rst_n;

  rst_sync u_rst_fab (.clk (clk_fab), .rst_n_in (rst_n), .test_mode, .rst_n_out (fab_rst_n));

  register_file u_regs (
    .clk (clk_fab), .rst_n (fab_rst_n), .test_mode,
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite), .ahb_hsize (hsize),
    .ahb_hready (hreadyout), .ahb_hwdata (hwdata), .ahb_hrdata (hrdata), .ahb_hreadyout (hreadyout), .ahb_hresp (hresp),
    .settings (settings_fab), .acq_ready (settings_delivered), .status (status_fab), .status_valid,
    .table_request_valid, .table_request_line, .table_request, .table_request_done, .table_request_data,
    .sweep_done, .irq
  );

  settings_bridge u_settings (
    .fab_clk (clk_fab), .fab_rst_n (rst_n & acq_rst_n), .settings_fab, .settings_delivered,
    .acq_clk (clk_acq), .acq_rst_n (rst_n & acq_rst_n), .settings_acq
  );

  status_bridge u_status (
    .acq_clk (clk_acq), .acq_rst_n (rst_n & acq_rst_n), .status_acq,
    .fab_clk (clk_fab), .fab_rst_n (rst_n & acq_rst_n), .status_fab, .status_valid
  );

  table_bridge u_tables (
    .fab_clk (clk_fab), .fab_rst_n (rst_n & acq_rst_n),
    .request_valid (table_request_valid), .request_line (table_request_line), .request (table_request),
    .request_done (table_request_done), .request_data (table_request_data),
    .acq_clk (clk_acq), .acq_rst_n (rst_n & acq_rst_n),
    .coef_request_valid, .coef_request, .coef_request_done, .coef_request_data,
    .line_request_valid, .line_request, .line_request_done, .line_request_data
  );

  // coefficient table model, answering two cycles after a request
  logic [31:0] coef_table [128];
  logic [1:0]  coef_delay = '0;

  always @(posedge clk_acq) begin
    coef_request_done <= 1'b0;
    line_request_done <= 1'b0;
    if (coef_request_valid && !coef_request_done) begin
      coef_delay <= coef_delay + 2'd1;
      if (coef_delay == 2'd2) begin
        coef_delay <= '0;
        coef_request_done <= 1'b1;
        if (coef_request.write) begin
          coef_table[{coef_request.row, coef_request.high}] <= coef_request.data;
        end else begin
          coef_request_data <= coef_table[{coef_request.row, coef_request.high}];
        end
      end
    end
    if (line_request_valid && !line_request_done) begin
      line_request_done <= 1'b1;
      line_request_data <= {24'h11_2200, 1'b0, line_request.row, line_request.high};
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ns: %s", $time, message);
    end
  endtask

  // one transfer: address phase, then the data phase until hreadyout
  logic [31:0] read_data;
  logic        response;
  int          wait_states;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    bit ready_at_edge;
    @(negedge clk_fab);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    do begin
      ready_at_edge = hreadyout;
      @(posedge clk_fab);
      #1;
    end while (!ready_at_edge);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    wait_states = 0;
    response = 1'b0;
    while (!hreadyout) begin
      if (hresp) begin
        response = 1'b1;
      end
      wait_states++;
      @(posedge clk_fab);
      #1;
    end
    response = response | hresp;
    read_data = hrdata;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data, 3'd2);
  endtask

  task automatic read_word(input logic [11:0] address);
    transfer(1'b0, address, '0, 3'd2);
  endtask

  // ERROR must take exactly two cycles: hreadyout low with hresp, then high with hresp
  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
    transfer(write, address, 32'hdead_beef, size);
    check(response && hresp && wait_states == 1, $sformatf("%s: response %0d after %0d wait states", what, response, wait_states));
    @(posedge clk_fab);
    #1;
    check(!hresp && hreadyout, $sformatf("%s: ERROR lasted more than two cycles", what));
  endtask

  initial begin
    repeat (4) @(posedge clk_fab);
    check(hreadyout && !hresp, "idle slave not ready with OKAY during reset");
    @(negedge clk_fab);
    rst_n = 1'b1;
    acq_rst_n = 1'b1;

    // accesses at the first two edges after the release get OKAY with no wait state and data 0 and
    // are not done; one at the third edge is done
    $display("test first cycles");
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = 12'h000;
    @(posedge clk_fab);
    #1;
    hwrite = 1'b1;
    haddr = 12'h00c;
    check(hreadyout && !hresp && hrdata == 32'h0000_0000, $sformatf("read at the first edge after reset: hreadyout %b hresp %b hrdata %h",
          hreadyout, hresp, hrdata));
    @(posedge clk_fab);
    #1;
    hwrite = 1'b0;
    haddr = 12'h000;
    hwdata = 32'h0000_0001;
    check(hreadyout && !hresp, $sformatf("write at the second edge after reset: hreadyout %b hresp %b", hreadyout, hresp));
    @(posedge clk_fab);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    check(hreadyout && !hresp && hrdata == 32'h5341_0001, $sformatf("read at the third edge after reset returns %h", hrdata));
    @(posedge clk_fab);
    #1;
    check(hreadyout && !hresp, "idle slave not ready with OKAY after the first read");
    read_word(12'h00c);
    check(read_data == 32'h0000_0000 && wait_states == 0 && !response,
          $sformatf("D_INIT reads %h after a write in reset", read_data));

    // windows answer ERROR until the settings have been delivered
    $display("test not ready");
    expect_error(1'b0, 12'h100, 3'd2, "coefficient read before ACQ_READY");
    repeat (20) @(posedge clk_fab);

    $display("test registers");
    read_word(12'h000);
    check(read_data == 32'h5341_0001 && wait_states == 0 && !response, $sformatf("ID reads %h", read_data));
    read_word(12'h010);
    check(read_data == 32'h0008_0000, $sformatf("T_INIT resets to %h", read_data));
    read_word(12'h024);
    check(read_data[0], "ACQ_READY not set after the settings handshake");

    // a read right behind a write sees the new value
    @(negedge clk_fab);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 12'h00c;
    @(posedge clk_fab);
    #1;
    hwrite = 1'b0;
    hwdata = 32'h0123_4567;
    @(posedge clk_fab);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    check(hreadyout && hrdata == 32'h0123_4567, $sformatf("read behind write returns %h", hrdata));
    check(wait_states == 0, "register access took a wait state");

    write_word(12'h004, 32'h0000_0003);
    repeat (12) @(posedge clk_fab);
    check(settings_acq.acq_en && settings_acq.line_en, "CTRL not delivered to the acquisition copy");
    check(settings_acq.d_init == 28'h123_4567, "D_INIT not delivered to the acquisition copy");

    $display("test windows");
    write_word(12'h108, 32'hcafe_0001);
    check(wait_states >= 4 && !response, $sformatf("coefficient write: %0d wait states", wait_states));
    write_word(12'h2fc, 32'hcafe_0002);
    read_word(12'h108);
    check(read_data == 32'hcafe_0001 && wait_states >= 4, $sformatf("row 1 low reads %h after %0d wait states", read_data, wait_states));
    read_word(12'h2fc);
    check(read_data == 32'hcafe_0002, $sformatf("row 63 high reads %h", read_data));
    read_word(12'h40c);
    check(read_data == 32'h1122_0003 && !response, $sformatf("line 1 word 2 reads %h", read_data));

    $display("test errors");
    expect_error(1'b0, 12'h038, 3'd2, "unmapped register");
    expect_error(1'b1, 12'h400, 3'd2, "line window write");
    expect_error(1'b0, 12'h004, 3'd1, "half-word access");
    expect_error(1'b0, 12'h006, 3'd2, "unaligned access");

    $display("test interrupts");
    write_word(12'h034, 32'h0000_0003);
    @(negedge clk_fab);
    sweep_done = 1'b1;
    @(negedge clk_fab);
    sweep_done = 1'b0;
    @(negedge clk_acq);
    status_acq.dropped_points = 16'd7;
    repeat (16) @(posedge clk_fab);
    check(irq, "irq not raised by SWEEP_DONE and POINT_DROP");
    read_word(12'h030);
    check(read_data[1:0] == 2'b11, $sformatf("IRQ_STATUS reads %h", read_data));
    read_word(12'h02c);
    check(read_data == 32'h0000_0007, $sformatf("DROPS reads %h", read_data));
    write_word(12'h030, 32'h0000_0001);
    read_word(12'h030);
    check(read_data[1:0] == 2'b10, $sformatf("W1C of SWEEP_DONE leaves %h", read_data));
    write_word(12'h030, 32'h0000_0002);
    repeat (3) @(posedge clk_fab);
    check(!irq, "irq stays high after every bit was cleared");

    // a set in the clearing cycle wins
    @(negedge clk_fab);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 12'h030;
    @(posedge clk_fab);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0001;
    sweep_done = 1'b1;
    @(posedge clk_fab);
    #1;
    sweep_done = 1'b0;
    read_word(12'h030);
    check(read_data[0], "a set in the W1C cycle was lost");

    // an acquisition reset ends a window access with ERROR
    $display("test acquisition reset");
    fork
      begin
        transfer(1'b0, 12'h108, '0, 3'd2);
      end
      begin
        repeat (3) @(posedge clk_fab);
        acq_rst_n = 1'b0;
        repeat (10) @(posedge clk_fab);
        acq_rst_n = 1'b1;
      end
    join
    check(response, "window access through rst_acq_n did not end with ERROR");
    repeat (20) @(posedge clk_fab);
    read_word(12'h108);
    check(read_data == 32'hcafe_0001 && !response, "window after the acquisition reset");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
