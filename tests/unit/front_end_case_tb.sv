`timescale 1ns/1ps

module front_end_case_tb;
  import saintes_pkg::*;

  localparam real PERIOD = 8.695;
  localparam int MAX_LINES = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  logic [121:0] stimulus [MAX_LINES];
  logic [43:0]  writes [256];
  logic [31:0]  meta [8];

  logic [119:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic         sweep_start = 1'b0;
  settings_t    settings = SETTINGS_RESET;

  logic         sample_valid;
  logic         sample_start;
  logic [15:0]  sample_index;
  logic [119:0] sample_data;

  input_stage u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .sweep_start  (sweep_start),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .sample_index (sample_index),
    .sample_data  (sample_data)
  );

  logic        cross_valid;
  logic [33:0] cross_position;

  crossing_detector u_crossing (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_index   (sample_index),
    .reference      (sample_data[8*12 +: 12]),
    .ref_offset     (settings.ref_offset),
    .cross_valid    (cross_valid),
    .cross_position (cross_position)
  );

  logic        item_valid;
  grid_item_t  item;
  logic        sweep_accept;
  logic        line_sample_valid;
  logic [31:0] line_sample_grid;
  logic [11:0] line_sample_sweep;
  logic        line_search;
  logic        sweep_active;
  logic        anchored;
  logic        locked;
  logic        rate_limit;
  logic        pair_miss;
  logic [11:0] sweep_number;
  logic [25:0] period;
  logic [7:0]  skipped_sweeps;

  tracking_loop u_loop (
    .clk               (clk),
    .rst_n             (rst_n),
    .settings          (settings),
    .sample_valid      (sample_valid),
    .sample_start      (sample_start),
    .sample_index      (sample_index),
    .cross_valid       (cross_valid),
    .cross_position    (cross_position),
    .sweep_slots_ok    (1'b1),
    .item_valid        (item_valid),
    .item              (item),
    .sweep_accept      (sweep_accept),
    .line_sample_valid (line_sample_valid),
    .line_sample_grid  (line_sample_grid),
    .line_sample_sweep (line_sample_sweep),
    .line_search       (line_search),
    .sweep_active      (sweep_active),
    .anchored          (anchored),
    .locked            (locked),
    .rate_limit        (rate_limit),
    .pair_miss         (pair_miss),
    .sweep_number      (sweep_number),
    .period            (period),
    .skipped_sweeps    (skipped_sweeps)
  );

  // cycle numbers follow the model: stimulus line c is in the input register in cycle c
  int cycle = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (item_valid) begin
        $display("ITEM %0d %0d %0d %0d %0d", cycle, item.kind, item.sweep, item.grid, item.value);
      end
      if (u_loop.c_q != '0) begin
        $display("CORRECTION %0d %0d %0d", cycle, $signed(u_loop.c_q), u_loop.period_q);
      end
      cycle <= cycle + 1;
    end
  end

  string folder;
  int    lines;
  int    write_count;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("BENCH FAIL no case");
      $finish;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    lines = meta[0];
    write_count = meta[1];
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/regs.hex"}, writes);

    // settings as the register file delivers them
    for (int i = 0; i < write_count; i++) begin
      case (writes[i][43:32])
        12'h004: begin
          settings.acq_en = writes[i][0];
          settings.line_en = writes[i][1];
        end
        12'h008: begin
          settings.kp = writes[i][4:0];
          settings.ki = writes[i][12:8];
          settings.k = writes[i][23:16];
        end
        12'h00C: settings.d_init = writes[i][27:0];
        12'h010: settings.t_init = writes[i][25:0];
        12'h014: settings.ref_offset = writes[i][11:0];
        12'h018: begin
          settings.lock_tol = writes[i][5:0];
          settings.lock_count = writes[i][11:8];
        end
        12'h01C: begin
          settings.line_level = writes[i][11:0];
          settings.line_width = writes[i][23:16];
        end
        12'h020: settings.sweep_points = writes[i][31:0];
        default: begin
        end
      endcase
    end

    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // line c reaches the pins in cycle c - 1
    for (int line = 0; line < lines + 64; line++) begin
      if (line < lines) begin
        adc_data = stimulus[line][119:0];
        adc_valid = stimulus[line][120];
        sweep_start = stimulus[line][121];
      end else begin
        adc_valid = 1'b0;
        sweep_start = 1'b0;
      end
      @(negedge clk);
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
