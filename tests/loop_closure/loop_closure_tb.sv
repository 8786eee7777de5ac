`timescale 1ns/1ps

module loop_closure_tb;
  import saintes_pkg::*;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_WRITES = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.3475 clk = ~clk;

  // case files
  logic [31:0]  meta [8];
  logic [43:0]  writes [MAX_WRITES];
  logic [123:0] stimulus [MAX_CYCLES];
  string        folder;
  int           cycles;
  int           write_count;

  settings_t settings;

  // stimulus
  logic [119:0] adc_data;
  logic         adc_valid;
  logic         sweep_start;
  logic [15:0]  ring_count;

  // current and reference chains
  logic         sample_valid [2];
  logic         sample_start [2];
  logic [15:0]  sample_index [2];
  logic [119:0] sample_data [2];
  logic         cross_valid [2];
  logic [33:0]  cross_position [2];
  logic         item_valid [2];
  grid_item_t   item [2];
  logic         sweep_accept [2];
  logic         line_sample_valid [2];
  logic [31:0]  line_sample_grid [2];
  logic [11:0]  line_sample_sweep [2];
  logic         line_search [2];
  logic         sweep_active [2];
  logic         anchored [2];
  logic         locked [2];
  logic         rate_limit [2];
  logic         pair_miss [2];
  logic [11:0]  sweep_number [2];
  logic [25:0]  period [2];
  logic [7:0]   skipped_sweeps [2];
  logic         release_valid [2];
  grid_item_t   release_item [2];

  input_stage u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .sweep_start  (sweep_start),
    .sample_valid (sample_valid[0]),
    .sample_start (sample_start[0]),
    .sample_index (sample_index[0]),
    .sample_data  (sample_data[0])
  );

  crossing_detector u_crossing (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid[0]),
    .sample_index   (sample_index[0]),
    .reference      (sample_data[0][8*12 +: 12]),
    .ref_offset     (settings.ref_offset),
    .cross_valid    (cross_valid[0]),
    .cross_position (cross_position[0])
  );

  tracking_loop u_loop (
    .clk               (clk),
    .rst_n             (rst_n),
    .settings          (settings),
    .sample_valid      (sample_valid[0]),
    .sample_start      (sample_start[0]),
    .sample_index      (sample_index[0]),
    .cross_valid       (cross_valid[0]),
    .cross_position    (cross_position[0]),
    .sweep_slots_ok    (1'b1),
    .item_valid        (item_valid[0]),
    .item              (item[0]),
    .sweep_accept      (sweep_accept[0]),
    .line_sample_valid (line_sample_valid[0]),
    .line_sample_grid  (line_sample_grid[0]),
    .line_sample_sweep (line_sample_sweep[0]),
    .line_search       (line_search[0]),
    .sweep_active      (sweep_active[0]),
    .anchored          (anchored[0]),
    .locked            (locked[0]),
    .rate_limit        (rate_limit[0]),
    .pair_miss         (pair_miss[0]),
    .sweep_number      (sweep_number[0]),
    .period            (period[0]),
    .skipped_sweeps    (skipped_sweeps[0])
  );

  event_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .item_valid    (item_valid[0]),
    .item          (item[0]),
    .ring_count    (ring_count),
    .release_valid (release_valid[0]),
    .release_item  (release_item[0])
  );

  input_stage_reference u_input_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .sweep_start  (sweep_start),
    .sample_valid (sample_valid[1]),
    .sample_start (sample_start[1]),
    .sample_index (sample_index[1]),
    .sample_data  (sample_data[1])
  );

  crossing_detector_reference u_crossing_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid[1]),
    .sample_index   (sample_index[1]),
    .reference      (sample_data[1][8*12 +: 12]),
    .ref_offset     (settings.ref_offset),
    .cross_valid    (cross_valid[1]),
    .cross_position (cross_position[1])
  );

  tracking_loop_reference u_loop_reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .settings          (settings),
    .sample_valid      (sample_valid[1]),
    .sample_start      (sample_start[1]),
    .sample_index      (sample_index[1]),
    .cross_valid       (cross_valid[1]),
    .cross_position    (cross_position[1]),
    .sweep_slots_ok    (1'b1),
    .item_valid        (item_valid[1]),
    .item              (item[1]),
    .sweep_accept      (sweep_accept[1]),
    .line_sample_valid (line_sample_valid[1]),
    .line_sample_grid  (line_sample_grid[1]),
    .line_sample_sweep (line_sample_sweep[1]),
    .line_search       (line_search[1]),
    .sweep_active      (sweep_active[1]),
    .anchored          (anchored[1]),
    .locked            (locked[1]),
    .rate_limit        (rate_limit[1]),
    .pair_miss         (pair_miss[1]),
    .sweep_number      (sweep_number[1]),
    .period            (period[1]),
    .skipped_sweeps    (skipped_sweeps[1])
  );

  event_queue_reference u_queue_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .item_valid    (item_valid[1]),
    .item          (item[1]),
    .ring_count    (ring_count),
    .release_valid (release_valid[1]),
    .release_item  (release_item[1])
  );

  // samples reach the delay lines at the end of their cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
    end else if (sample_valid[0]) begin
      ring_count <= sample_index[0] + 16'd1;
    end
  end

  // settings from the case's register writes
  task automatic apply_write(input logic [11:0] offset, input logic [31:0] data);
    case (offset)
      12'h004: begin
        settings.acq_en = data[0];
        settings.line_en = data[1];
      end
      12'h008: begin
        settings.kp = data[4:0];
        settings.ki = data[12:8];
        settings.k = data[23:16];
`ifdef GUARD_THRESHOLD
        // a bad input for the guard revision's comparison: the guard on
        settings.guard_threshold = `GUARD_THRESHOLD;
`endif
      end
      12'h00C: settings.d_init = data[27:0];
      12'h010: settings.t_init = data[25:0];
      12'h014: settings.ref_offset = data[11:0];
      12'h018: begin
        settings.lock_tol = data[5:0];
        settings.lock_count = data[11:8];
      end
      12'h01C: begin
        settings.line_level = data[11:0];
        settings.line_width = data[23:16];
      end
      12'h020: settings.sweep_points = data;
      default: ;
    endcase
  endtask

  // cycle-by-cycle comparison
  int compared;
  int mismatches;
  int events;

  task automatic report(input string what, input logic [127:0] current, input logic [127:0] reference);
    if (mismatches < 10) begin
      $display("cycle %0d: %s differs: current %h, reference %h", compared, what, current, reference);
    end
    mismatches++;
  endtask

  // The guard revision's point items carry the guard's invalid mark in bit 0 of the position (guard
  // specification, the patch), which must read 0 with the guard off where the base revision has the
  // position's own bit; everything else must be equal.
  function automatic grid_item_t expected_item(grid_item_t reference);
    grid_item_t expected = reference;
`ifdef GUARD_REVISION
    if (reference.kind == ITEM_POINT) expected.value[0] = 1'b0;
`endif
    return expected;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n) begin
      compared <= compared + 1;
      if (item_valid[0] && item[0].kind == ITEM_POINT) begin
        events <= events + 1;
      end
      if (item_valid[0] !== item_valid[1]) report("item_valid", 128'(item_valid[0]), 128'(item_valid[1]));
      if (item_valid[0] && item[0] !== expected_item(item[1])) report("item", 128'(item[0]), 128'(expected_item(item[1])));
      if (sweep_accept[0] !== sweep_accept[1]) report("sweep_accept", 128'(sweep_accept[0]), 128'(sweep_accept[1]));
      if (line_sample_valid[0] !== line_sample_valid[1]) report("line_sample_valid", 128'(line_sample_valid[0]), 128'(line_sample_valid[1]));
      if (line_sample_valid[0] && line_sample_grid[0] !== line_sample_grid[1]) report("line_sample_grid", 128'(line_sample_grid[0]), 128'(line_sample_grid[1]));
      if (line_sample_valid[0] && line_sample_sweep[0] !== line_sample_sweep[1]) report("line_sample_sweep", 128'(line_sample_sweep[0]), 128'(line_sample_sweep[1]));
      if (line_search[0] !== line_search[1]) report("line_search", 128'(line_search[0]), 128'(line_search[1]));
      if ({sweep_active[0], anchored[0], locked[0], rate_limit[0], pair_miss[0]} !== {sweep_active[1], anchored[1], locked[1], rate_limit[1], pair_miss[1]}) begin
        report("flags", 128'({sweep_active[0], anchored[0], locked[0], rate_limit[0], pair_miss[0]}), 128'({sweep_active[1], anchored[1], locked[1], rate_limit[1], pair_miss[1]}));
      end
      if (sweep_number[0] !== sweep_number[1]) report("sweep_number", 128'(sweep_number[0]), 128'(sweep_number[1]));
      if (period[0] !== period[1]) report("period", 128'(period[0]), 128'(period[1]));
      if (skipped_sweeps[0] !== skipped_sweeps[1]) report("skipped_sweeps", 128'(skipped_sweeps[0]), 128'(skipped_sweeps[1]));
      if (release_valid[0] !== release_valid[1]) report("release_valid", 128'(release_valid[0]), 128'(release_valid[1]));
      if (release_valid[0] && release_item[0] !== expected_item(release_item[1])) report("release_item", 128'(release_item[0]), 128'(expected_item(release_item[1])));
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/loop_closure";
    end
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/regs.hex"}, writes);
    $readmemh({folder, "/stim.hex"}, stimulus);
    cycles = meta[0];
    write_count = meta[1];
    if (cycles == 0 || cycles > MAX_CYCLES) begin
      $display("loop closure: cannot read %s", folder);
      $display("0 passed, 1 failed");
      $finish;
    end

    settings = SETTINGS_RESET;
    for (int i = 0; i < write_count; i++) begin
      apply_write(writes[i][43:32], writes[i][31:0]);
    end

    compared = 0;
    mismatches = 0;
    events = 0;
    adc_data = '0;
    adc_valid = 1'b0;
    sweep_start = 1'b0;

    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      adc_data = stimulus[cycle][119:0];
      adc_valid = stimulus[cycle][120];
      sweep_start = stimulus[cycle][121];
      @(negedge clk);
    end
    adc_valid = 1'b0;
    sweep_start = 1'b0;
    repeat (64) @(negedge clk);

    $display("loop closure: %0d cycles compared, %0d grid events, %0d mismatches", compared, events, mismatches);
    if (events == 0) begin
      $display("loop closure: no grid event was issued, so nothing was compared");
      $display("0 passed, 1 failed");
    end else if (mismatches != 0) begin
      $display("0 passed, 1 failed");
    end else begin
      $display("1 passed, 0 failed");
    end
    $finish;
  end

endmodule
