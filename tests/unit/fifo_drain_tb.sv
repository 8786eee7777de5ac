`timescale 1ns/1ps

module fifo_drain_tb;

  import saintes_pkg::*;

  // clocks and resets as at the top level
  logic clk_acq = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_acq_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic test_mode = 1'b0;
  logic both_rst_n;
  logic acq_rst_n;
  logic acq_any_rst_n;
  logic fab_rst_n;
  logic fab_any_rst_n;

  always #4.3475 clk_acq = ~clk_acq;
  always #5.0 clk_fab = ~clk_fab;

  assign both_rst_n = rst_acq_n & rst_fab_n;

  rst_sync u_rst_acq (.clk(clk_acq), .rst_n_in(rst_acq_n), .test_mode(test_mode), .rst_n_out(acq_rst_n));
  rst_sync #(.SYNC_ASSERT(1'b1)) u_rst_acq_any (.clk(clk_acq), .rst_n_in(both_rst_n), .test_mode(test_mode), .rst_n_out(acq_any_rst_n));
  rst_sync u_rst_fab (.clk(clk_fab), .rst_n_in(rst_fab_n), .test_mode(test_mode), .rst_n_out(fab_rst_n));
  rst_sync #(.SYNC_ASSERT(1'b1)) u_rst_fab_any (.clk(clk_fab), .rst_n_in(both_rst_n), .test_mode(test_mode), .rst_n_out(fab_any_rst_n));

  // writer inputs
  logic         result_valid = 1'b0;
  grid_item_t   result_item = '0;
  logic [127:0] result_data = '0;
  logic         line_valid = 1'b0;
  line_record_t line_record = '0;
  logic         sweep_accept = 1'b0;
  logic         sweep_slots_ok;

  // fifo wiring
  logic         sample_write_en;
  logic [8:0]   sample_write_addr;
  logic [127:0] sample_write_data;
  logic [31:0]  sample_write_mask;
  logic [10:0]  sample_write_gray;
  logic         sample_read_en;
  logic [8:0]   sample_read_addr;
  logic [255:0] sample_read_data;
  logic [10:0]  sample_read_gray;
  logic         axis_write_en;
  logic [8:0]   axis_write_addr;
  logic [31:0]  axis_write_data;
  logic [7:0]   axis_write_gray;
  logic         axis_read_en;
  logic [8:0]   axis_read_addr;
  logic [31:0]  axis_read_data;
  logic [7:0]   axis_read_gray;
  logic [15:0]  dropped_points;
  logic [7:0]   dropped_lines;
  logic [127:0] drain_data;
  logic         drain_kind;
  logic         drain_valid;
  logic         drain_ready = 1'b0;
  logic         sweep_done;

  fifo_writer u_writer (
    .clk (clk_acq), .rst_n (acq_any_rst_n), .count_rst_n (acq_rst_n),
    .result_valid, .result_item, .result_data, .line_valid, .line_record, .line_drop (1'b0), .sweep_accept, .sweep_slots_ok,
    .sample_write_en, .sample_write_addr, .sample_write_data, .sample_write_mask, .sample_write_gray, .sample_read_gray,
    .axis_write_en, .axis_write_addr, .axis_write_data, .axis_write_gray, .axis_read_gray,
    .dropped_points, .dropped_lines
  );

  for (genvar i = 0; i < 8; i++) begin : g_lane
    sram_2p_bank u_sample_bank (
      .write_clk (clk_acq), .read_clk (clk_fab), .test_mode,
      .write_en (sample_write_en), .write_addr (sample_write_addr),
      .write_data ({2{sample_write_data[16*i +: 16]}}), .write_mask (sample_write_mask),
      .read_en (sample_read_en), .read_addr (sample_read_addr), .read_data (sample_read_data[32*i +: 32])
    );
  end

  sram_2p_bank u_axis_bank (
    .write_clk (clk_acq), .read_clk (clk_fab), .test_mode,
    .write_en (axis_write_en), .write_addr (axis_write_addr), .write_data (axis_write_data),
    .write_mask (32'hffff_ffff), .read_en (axis_read_en), .read_addr (axis_read_addr), .read_data (axis_read_data)
  );

  drain u_drain (
    .clk (clk_fab), .rst_n (fab_any_rst_n), .out_rst_n (fab_rst_n), .test_mode,
    .sample_read_en, .sample_read_addr, .sample_read_data, .sample_write_gray, .sample_read_gray,
    .axis_read_en, .axis_read_addr, .axis_read_data, .axis_write_gray, .axis_read_gray,
    .drain_data, .drain_kind, .drain_valid, .drain_ready, .sweep_done
  );

  // checks
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ns: %s", $time, message);
    end
  endtask

  // item source, one item every two acquisition clocks as the lanes deliver them
  int sent_points = 0;

  task automatic send_item(input item_kind_t kind, input logic [11:0] sweep, input logic [31:0] grid, input logic [33:0] value);
    @(negedge clk_acq);
    result_valid = 1'b1;
    result_item.kind = kind;
    result_item.sweep = sweep;
    result_item.grid = grid;
    result_item.value = value;
    for (int lane = 0; lane < 8; lane++) begin
      result_data[16*lane +: 16] = {grid[11:0], lane[3:0]};
    end
    @(negedge clk_acq);
    result_valid = 1'b0;
  endtask

  task automatic send_points(input logic [11:0] sweep, input int first, input int count);
    for (int g = first; g < first + count; g++) begin
      send_item(ITEM_POINT, sweep, g, '0);
      sent_points++;
    end
  endtask

  task automatic send_line(input logic [11:0] sweep, input int number, input int grid);
    @(negedge clk_acq);
    line_valid = 1'b1;
    line_record.sweep = sweep;
    line_record.number = number[15:0];
    line_record.grid = grid;
    line_record.centroid = 16'h0180;
    line_record.width = 8'd6;
    @(negedge clk_acq);
    line_valid = 1'b0;
  endtask

  task automatic accept_sweep();
    @(negedge clk_acq);
    while (!sweep_slots_ok) begin
      @(negedge clk_acq);
    end
    sweep_accept = 1'b1;
    @(negedge clk_acq);
    sweep_accept = 1'b0;
  endtask

  // stream checker
  int received_points = 0;
  int sweep_points = 0;
  int expected_grid = 0;
  int start_records = 0;
  int line_records = 0;
  int gap_records = 0;
  int end_records = 0;
  int gap_points = 0;
  int done_pulses = 0;

  always @(posedge clk_fab) begin
    if (sweep_done) begin
      done_pulses++;
    end
    if (drain_valid && drain_ready) begin
      if (!drain_kind) begin
        for (int lane = 0; lane < 8; lane++) begin
          check(drain_data[16*lane +: 16] == {expected_grid[11:0], lane[3:0]},
                $sformatf("point %0d lane %0d reads %h", expected_grid, lane, drain_data[16*lane +: 16]));
        end
        expected_grid++;
        received_points++;
        sweep_points++;
      end else begin
        check(drain_data[127:96] == received_points,
              $sformatf("record type %0d stamp %0d after %0d points", drain_data[31:28], drain_data[127:96], received_points));
        case (drain_data[31:28])
          4'd1: begin
            start_records++;
            expected_grid = 0;
            sweep_points = 0;
          end
          4'd2: begin
            line_records++;
            check(drain_data[95:64] == 32'h0180_0600, "line record word 2");
          end
          4'd3: begin
            gap_records++;
            check(drain_data[63:32] == expected_grid,
                  $sformatf("gap starts at %0d, expected %0d", drain_data[63:32], expected_grid));
            expected_grid += drain_data[95:64];
            gap_points += drain_data[95:64];
          end
          4'd4: begin
            end_records++;
            check(drain_data[63:32] == expected_grid,
                  $sformatf("end record uses %0d indices, stream reached %0d", drain_data[63:32], expected_grid));
            check(drain_data[95:64] == sweep_points,
                  $sformatf("end record counts %0d points, %0d delivered", drain_data[95:64], sweep_points));
          end
          default: check(1'b0, "unknown record type");
        endcase
      end
    end
  end

  // every pointer that crosses changes in at most one bit per cycle of its own clock
  function automatic bit one_step(input logic [10:0] now, input logic [10:0] last);
    logic [10:0] change;
    change = now ^ last;
    return (change & (change - 11'd1)) == 11'd0;
  endfunction

  logic [10:0] sample_write_gray_last = '0;
  logic [7:0]  axis_write_gray_last = '0;
  logic [10:0] sample_read_gray_last = '0;
  logic [7:0]  axis_read_gray_last = '0;
  logic        acq_running = 1'b0;
  logic        fab_running = 1'b0;

  always @(posedge clk_acq) begin
    acq_running <= acq_any_rst_n;
    if (acq_running && acq_any_rst_n) begin
      check(one_step(sample_write_gray, sample_write_gray_last), "sample write pointer is not a Gray step");
      check(one_step({3'd0, axis_write_gray}, {3'd0, axis_write_gray_last}), "axis write pointer is not a Gray step");
    end
    sample_write_gray_last <= sample_write_gray;
    axis_write_gray_last <= axis_write_gray;
  end

  always @(posedge clk_fab) begin
    fab_running <= fab_any_rst_n;
    if (fab_running && fab_any_rst_n) begin
      check(one_step(sample_read_gray, sample_read_gray_last), "sample read pointer is not a Gray step");
      check(one_step({3'd0, axis_read_gray}, {3'd0, axis_read_gray_last}), "axis read pointer is not a Gray step");
    end
    sample_read_gray_last <= sample_read_gray;
    axis_read_gray_last <= axis_read_gray;
  end

  // DMA engine readiness
  int ready_percent = 100;

  always @(negedge clk_fab) begin
    drain_ready = ($urandom_range(99) < ready_percent);
  end

  task automatic wait_idle(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk_fab);
      quiet = drain_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic release_resets();
    rst_acq_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (6) @(posedge clk_fab);
  endtask

  // stimulus
  logic [127:0] held_beat;
  bit           slots_went_low;
  int           before_lines;
  int           before_points;

  initial begin
    repeat (10) @(posedge clk_fab);
    release_resets();

    // order by stamp, gap merge and the half word at the end of an odd sweep
    $display("test order");
    accept_sweep();
    send_item(ITEM_START, 12'd0, 32'd0, 34'h0080000);
    send_points(12'd0, 0, 13);
    send_line(12'd0, 0, 5);
    send_points(12'd0, 13, 27);
    send_item(ITEM_DROP, 12'd0, 32'd40, 34'd3);
    send_item(ITEM_DROP, 12'd0, 32'd43, 34'd2);
    send_points(12'd0, 45, 17);
    send_item(ITEM_END, 12'd0, 32'd62, 34'd0);
    wait_idle(60);
    check(start_records == 1 && line_records == 1 && gap_records == 1 && end_records == 1,
          $sformatf("records start %0d line %0d gap %0d end %0d", start_records, line_records, gap_records, end_records));
    check(received_points == 57, $sformatf("%0d points delivered, 57 sent", received_points));
    check(gap_points == 5, $sformatf("gap of %0d points, 5 dropped in two items", gap_points));
    check(done_pulses == 1, "sweep done pulse");

    // overflow: drops until the FIFO is half empty, merged into gap records
    $display("test overflow");
    ready_percent = 0;
    accept_sweep();
    send_item(ITEM_START, 12'd1, 32'd0, 34'h0080000);
    sent_points = 0;
    before_points = received_points;
    send_points(12'd1, 0, 1200);
    ready_percent = 100;
    send_points(12'd1, 1200, 800);
    send_item(ITEM_END, 12'd1, 32'd2000, 34'd0);
    ready_percent = 100;
    wait_idle(100);
    check(end_records == 2, "end record after overflow");
    check(gap_records == 2, $sformatf("%0d gap records in overflow, one expected", gap_records));
    check((received_points - before_points) + (gap_points - 5) == 2000,
          $sformatf("%0d delivered and %0d in gaps of 2000", received_points - before_points, gap_points - 5));
    check(dropped_points == 16'(gap_points), $sformatf("DROPS counts %0d", dropped_points));

    // reservations: lines fill the axis FIFO, sweep records survive
    $display("test reservation");
    ready_percent = 0;
    accept_sweep();
    send_item(ITEM_START, 12'd2, 32'd0, 34'h0080000);
    before_lines = line_records;
    slots_went_low = 1'b0;
    for (int n = 0; n < 140; n++) begin
      send_line(12'd2, n, n);
      repeat (4) @(negedge clk_acq);
      if (!sweep_slots_ok) begin
        slots_went_low = 1'b1;
      end
    end
    check(slots_went_low, "sweep_slots_ok never fell with the axis FIFO full");
    check(dropped_lines > 0, "no line record dropped with the axis FIFO full");
    send_points(12'd2, 0, 3);
    send_item(ITEM_END, 12'd2, 32'd3, 34'd0);
    ready_percent = 100;
    wait_idle(100);
    check(end_records == 3, "end record lost behind line records");
    check((line_records - before_lines) + dropped_lines == 140,
          $sformatf("%0d lines delivered, %0d dropped, 140 sent", line_records - before_lines, dropped_lines));
    check(sweep_slots_ok, "sweep_slots_ok did not recover");

    // random sweeps: odd and even lengths, drops, lines and a stalling DMA engine
    $display("test random");
    begin
      int sweep_length;
      int grid;
      int lines_sent;
      int lines_before;
      int drops_before;
      int ends_before;
      lines_sent = 0;
      lines_before = line_records;
      drops_before = dropped_lines;
      ends_before = end_records;
      for (int sweep = 4; sweep < 24; sweep++) begin
        ready_percent = $urandom_range(30, 100);
        accept_sweep();
        send_item(ITEM_START, 12'(sweep), 32'd0, 34'h0080000);
        sweep_length = $urandom_range(1, 300);
        grid = 0;
        while (grid < sweep_length) begin
          case ($urandom_range(9))
            0: begin
              send_item(ITEM_DROP, 12'(sweep), grid, 34'($urandom_range(1, 4)));
              grid += int'(result_item.value);
            end
            1: begin
              send_line(12'(sweep), lines_sent, grid);
              lines_sent++;
              send_points(12'(sweep), grid, 1);
              grid++;
            end
            default: begin
              send_points(12'(sweep), grid, 1);
              grid++;
            end
          endcase
        end
        send_item(ITEM_END, 12'(sweep), grid, 34'd0);
      end
      ready_percent = 100;
      wait_idle(100);
      check(end_records - ends_before == 20, $sformatf("%0d end records of 20 random sweeps", end_records - ends_before));
      check((line_records - lines_before) + (dropped_lines - drops_before) == lines_sent,
            $sformatf("%0d lines delivered, %0d dropped, %0d sent", line_records - lines_before, dropped_lines - drops_before, lines_sent));
    end

    // an offered beat is held through an acquisition reset
    $display("test reset");
    ready_percent = 0;
    accept_sweep();
    send_item(ITEM_START, 12'd3, 32'd0, 34'h0080000);
    send_points(12'd3, 0, 10);
    while (!drain_valid) begin
      @(posedge clk_fab);
    end
    held_beat = drain_data;
    @(negedge clk_acq);
    rst_acq_n = 1'b0;
    repeat (10) begin
      @(posedge clk_fab);
      check(drain_valid && drain_data == held_beat, "offered beat changed during rst_acq_n");
    end
    rst_acq_n = 1'b1;
    repeat (20) begin
      @(posedge clk_fab);
      check(drain_valid && drain_data == held_beat, "offered beat changed after rst_acq_n");
    end
    check(dropped_points == 0, "DROPS not cleared by the acquisition reset");
    @(negedge clk_fab);
    ready_percent = 100;
    drain_ready = 1'b1;
    @(posedge clk_fab);
    @(negedge clk_fab);
    check(!drain_valid, "a beat followed the held one after the acquisition reset");
    wait_idle(20);

    // first sweep after the reset, stamps count from zero again
    received_points = 0;
    before_points = end_records;
    accept_sweep();
    send_item(ITEM_START, 12'd0, 32'd0, 34'h0080000);
    send_points(12'd0, 0, 8);
    send_item(ITEM_END, 12'd0, 32'd8, 34'd0);
    wait_idle(60);
    check(received_points == 8, $sformatf("%0d points after the reset, 8 sent", received_points));
    check(end_records == before_points + 1, "end record after the reset");

    $display("points %0d, records start %0d line %0d gap %0d end %0d, points in gaps %0d, lines dropped %0d",
             received_points, start_records, line_records, gap_records, end_records, gap_points, dropped_lines);
    // a fabric reset in mid-traffic clears both sides and the next sweep starts clean
    $display("test fabric reset");
    ready_percent = 50;
    accept_sweep();
    send_item(ITEM_START, 12'd1, 32'd0, 34'h0080000);
    send_points(12'd1, 0, 40);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    @(posedge clk_fab);
    #1;
    check(!drain_valid, "drain_valid high during rst_fab_n");
    repeat (12) @(posedge clk_fab);
    received_points = 0;
    rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    before_points = end_records;
    accept_sweep();
    send_item(ITEM_START, 12'd0, 32'd0, 34'h0080000);
    send_points(12'd0, 0, 21);
    send_item(ITEM_END, 12'd0, 32'd21, 34'd0);
    ready_percent = 100;
    wait_idle(60);
    check(received_points == 21 && end_records == before_points + 1,
          $sformatf("%0d points after the fabric reset, 21 sent", received_points));

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
