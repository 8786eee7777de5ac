`timescale 1ns/1ps

module front_end_tb;
  import saintes_pkg::*;

  localparam int TAPS = 4;
  localparam real PERIOD = 8.695;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  // stimulus, driven at the falling edge
  logic [119:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic         sweep_start = 1'b0;
  logic         sweep_slots_ok = 1'b1;
  settings_t    settings = SETTINGS_RESET;
  logic         line_request_valid = 1'b0;
  table_request_t line_request = '0;

  // units under test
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
    .sweep_slots_ok    (sweep_slots_ok),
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

  // samples are written to the delay lines at the end of their cycle 0
  logic [15:0] ring_count;
  logic        release_valid;
  grid_item_t  release_item;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
    end else if (sample_valid) begin
      ring_count <= ring_count + 16'd1;
    end
  end

  event_queue #(
    .TAPS (TAPS)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .item_valid    (item_valid),
    .item          (item),
    .ring_count    (ring_count),
    .release_valid (release_valid),
    .release_item  (release_item)
  );

  logic         line_valid;
  line_record_t line_record;
  logic         line_drop;
  logic         line_written = 1'b0;
  line_record_t written_line = '0;
  logic         line_request_done;
  logic [31:0]  line_request_data;
  logic         line_table_en;
  logic         line_table_we;
  logic [5:0]   line_table_addr;
  logic [63:0]  line_table_wdata;
  logic [63:0]  line_table_wmask;
  logic [63:0]  line_table_rdata;

  line_finder u_line (
    .clk                (clk),
    .rst_n              (rst_n),
    .settings           (settings),
    .sample_valid       (sample_valid),
    .gas                (sample_data[9*12 +: 12]),
    .line_sample_valid  (line_sample_valid),
    .line_sample_grid   (line_sample_grid),
    .line_sample_sweep  (line_sample_sweep),
    .line_search        (line_search),
    .line_valid         (line_valid),
    .line_record        (line_record),
    .line_drop          (line_drop),
    .line_written       (line_written),
    .written_line       (written_line),
    .line_request_valid (line_request_valid),
    .line_request       (line_request),
    .line_request_done  (line_request_done),
    .line_request_data  (line_request_data),
    .line_table_en      (line_table_en),
    .line_table_we      (line_table_we),
    .line_table_addr    (line_table_addr),
    .line_table_wdata   (line_table_wdata),
    .line_table_wmask   (line_table_wmask),
    .line_table_rdata   (line_table_rdata)
  );

  // the FIFO writer's side of the line handshake, by a pattern over the lines it holds: every
  // fourth waits for the next line and is decided in its cycle, every seventh waits 150 cycles, so
  // that a line arriving meanwhile is dropped, and the others wait one to seven cycles; every fifth
  // line decided is refused as if no record slot were free
  line_record_t writer_line;
  logic         writer_holding = 1'b0;
  logic         writer_decide;
  int           writer_wait = 0;
  int           writer_lines = 0;
  int           writer_decided = 0;
  int           writer_refused = 0;
  int           writer_overruns = 0;
  logic [15:0]  writer_count = '0;
  logic [11:0]  writer_sweep = '0;

  always @(negedge clk) begin
    line_written = 1'b0;
    writer_decide = 1'b0;
    if (writer_holding) begin
      if (writer_wait == 0) begin
        writer_decide = line_valid;
      end else if (writer_wait == 1) begin
        writer_decide = 1'b1;
      end else begin
        writer_wait--;
      end
    end

    if (writer_decide) begin
      writer_holding = 1'b0;
      if ((writer_decided % 5) == 3) begin
        writer_refused++;
      end else begin
        written_line = writer_line;
        written_line.number = (writer_line.sweep == writer_sweep) ? writer_count : 16'd0;
        writer_count = written_line.number + 16'd1;
        writer_sweep = writer_line.sweep;
        line_written = 1'b1;
      end
      writer_decided++;
    end

    if (line_valid) begin
      if (writer_holding) begin
        writer_overruns++;
      end else begin
        writer_line = line_record;
        writer_holding = 1'b1;
        writer_lines++;
        if ((writer_lines % 4) == 1) begin
          writer_wait = 0;
        end else if ((writer_lines % 7) == 5) begin
          writer_wait = 150;
        end else begin
          writer_wait = 1 + (writer_lines * 3) % 7;
        end
      end
    end
  end

  // line table macro, data in the cycle after the access
  logic [63:0] table_memory [64];

  always @(posedge clk) begin
    if (line_table_en) begin
      if (line_table_we) begin
        table_memory[line_table_addr] <= (table_memory[line_table_addr] & ~line_table_wmask) |
                                         (line_table_wdata & line_table_wmask);
      end else begin
        line_table_rdata <= table_memory[line_table_addr];
      end
    end
  end

  // event queue under synthetic load with sample stalls
  int          stall_percent = 1;
  logic        stress_valid;
  grid_item_t  stress_item;
  logic [15:0] stress_ring;
  logic        stress_release_valid;
  grid_item_t  stress_release_item;

  queue_stress u_stress (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall_percent (stall_percent),
    .item_valid    (stress_valid),
    .item          (stress_item),
    .ring_count    (stress_ring)
  );

  event_queue #(
    .TAPS (TAPS)
  ) u_stress_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .item_valid    (stress_valid),
    .item          (stress_item),
    .ring_count    (stress_ring),
    .release_valid (stress_release_valid),
    .release_item  (stress_release_item)
  );

  int queue_errors;
  int queue_releases;
  int queue_points;
  int queue_dropped;
  int stress_errors;
  int stress_releases;
  int stress_points;
  int stress_dropped;

  queue_checker #(
    .TAPS (TAPS)
  ) u_queue_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .item_valid      (item_valid),
    .item            (item),
    .ring_count      (ring_count),
    .release_valid   (release_valid),
    .release_item    (release_item),
    .errors          (queue_errors),
    .releases        (queue_releases),
    .points_released (queue_points),
    .points_dropped  (queue_dropped)
  );

  queue_checker #(
    .TAPS (TAPS)
  ) u_stress_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .item_valid      (stress_valid),
    .item            (stress_item),
    .ring_count      (stress_ring),
    .release_valid   (stress_release_valid),
    .release_item    (stress_release_item),
    .errors          (stress_errors),
    .releases        (stress_releases),
    .points_released (stress_points),
    .points_dropped  (stress_dropped)
  );

  // how often the held item and the release of a waiting point as a drop were used
  int stress_held = 0;
  int stress_converted = 0;

  always @(posedge clk) begin
    if (u_stress_queue.tail_valid_q) begin
      stress_held++;
    end
    if (u_stress_queue.release_now && u_stress_queue.head_point && !u_stress_queue.taps_ready) begin
      stress_converted++;
    end
  end

  // reference model of the specification, cycle by cycle
  `include "front_end_model.svh"

  // stimulus
  int    seed = 1;
  string test = "loop";
  int    cycles = 40000;
  real   fringe_step;
  real   fringe_phase;
  real   fringe_low;
  real   fringe_high;
  real   grid_per_crossing;
  real   amplitude = 1500.0;
  int    sweep_gap;
  int    line_countdown;
  int    line_depth;
  int    line_length;
  int    cycle_count;
  int    request_countdown;
  int    drift;
  int    since_start = 0;

  function automatic logic [11:0] clip12(int value);
    if (value > 2047) begin
      return 12'h7FF;
    end
    if (value < -2048) begin
      return 12'h800;
    end
    return 12'(value);
  endfunction

  task automatic drive_sample();
    int reference;
    int gas;
    int noise;
    noise = $urandom_range(40) - 20;
    fringe_phase = fringe_phase + fringe_step;
    reference = $rtoi(amplitude * $sin(2.0 * 3.14159265358979 * fringe_phase)) + noise;
    if ($urandom_range(400) == 0) begin
      reference = noise;
    end
    gas = 1500 + $urandom_range(30);
    if (line_countdown > 0) begin
      line_countdown--;
    end else begin
      gas = 1500 - line_depth + $urandom_range(200);
      line_length--;
      if (line_length == 0) begin
        line_countdown = 20 + $urandom_range(300);
        line_length = 1 + $urandom_range((test == "lines") ? 300 : 40);
        line_depth = 500 + $urandom_range(1500);
      end
    end
    adc_data = '0;
    for (int channel = 0; channel < 8; channel++) begin
      adc_data[12*channel +: 12] = clip12($urandom_range(4000) - 2000);
    end
    adc_data[8*12 +: 12] = clip12(reference + int'($signed(settings.ref_offset)));
    adc_data[9*12 +: 12] = clip12(gas);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    if (test == "stall") begin
      stall_percent = 5;
    end

    settings.acq_en = 1'b1;
    settings.line_en = 1'b1;
    settings.kp = 5'd2;
    settings.ki = 5'd5;
    settings.k = 8'd4;
    settings.d_init = 28'(($urandom_range(600) - 300) * 256);
    settings.t_init = 26'h0080000 + 26'($urandom_range(8000));
    settings.ref_offset = 12'($urandom_range(200) - 100);
    settings.lock_tol = 6'd8;
    settings.lock_count = 4'd4;
    settings.line_level = 12'd1200;
    settings.line_width = 8'd3;
    settings.sweep_points = 32'd0;
    if (test == "limits") begin
      settings.sweep_points = 32'd300;
      settings.k = 8'd1;
      settings.kp = 5'd0;
      settings.ki = 5'd1;
      settings.t_init = 26'h0070000;
      settings.d_init = 28'(-14 * 262144 - int'($urandom_range(131072)));
    end
    if (test == "offset") begin
      settings.ref_offset = 12'($urandom_range(3600)) - 12'd1800;
    end
    if (test == "kone") begin
      settings.k = 8'd1;
      settings.kp = 5'd1;
      settings.ki = 5'd3;
    end

    // one crossing every K grid points at T of about 2
    grid_per_crossing = (settings.k == 0) ? 1 : settings.k;
    fringe_step = 0.25 / grid_per_crossing;
    if (test == "offset") begin
      fringe_step = 0.45;
    end
    fringe_low = 0.8 * fringe_step;
    fringe_high = 1.2 * fringe_step;
    fringe_phase = 0.0;
    sweep_gap = 100;
    line_countdown = 50;
    line_depth = 800;
    line_length = 6;
    request_countdown = 30;

    // a falling edge, so that flops on a gated clock are reset too
    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    for (cycle_count = 0; cycle_count < cycles; cycle_count++) begin
      @(negedge clk);
      sweep_start = 1'b0;
      line_request_valid = 1'b0;

      adc_valid = ($urandom_range(99) < ((test == "gaps") ? 70 : 97));
      if (adc_valid) begin
        drive_sample();
        drift = $urandom_range(200);
        fringe_step = fringe_step + (drift - 100) * 1.0e-7;
        if (fringe_step < fringe_low) begin
          fringe_step = fringe_low;
        end
        if (fringe_step > fringe_high) begin
          fringe_step = fringe_high;
        end
      end

      // sweep starts, sometimes in quick succession
      if (sweep_gap > 0) begin
        sweep_gap--;
      end else begin
        sweep_start = 1'b1;
        amplitude = ($urandom_range(2) == 0) ? 2900.0 : 1500.0;
        if (test == "offset") begin
          amplitude = 4000.0;
        end
        sweep_gap = ($urandom_range(5) == 0) ? 12 + $urandom_range(10) : 400 + $urandom_range(3000);
        if (test == "limits") begin
          sweep_gap = 12 + $urandom_range(1500);
        end
        // bursts of starts, most of them refused, past the count's saturation
        if (test == "refusals") begin
          sweep_gap = ($urandom_range(3) == 0) ? 100 + $urandom_range(400) : 1 + $urandom_range(6);
        end
      end

      // enable and slot changes away from sweep starts
      since_start = sweep_start ? 0 : since_start + 1;
      if ((test == "limits") && (sweep_gap > 12) && (since_start > 12)) begin
        if ($urandom_range(3000) == 0) begin
          settings.acq_en = !settings.acq_en;
        end
        if ($urandom_range(2000) == 0) begin
          sweep_slots_ok = !sweep_slots_ok;
        end
      end

      // software reads of the line table
      if (request_countdown > 0) begin
        request_countdown--;
      end else begin
        line_request_valid = 1'b1;
        line_request.write = 1'b0;
        line_request.row = 6'($urandom_range(63));
        line_request.high = 1'($urandom_range(1));
        request_countdown = 3 + $urandom_range(40);
      end
    end

    repeat (400) @(negedge clk);
    finish_check();
  end

  initial begin
    #(PERIOD * 2000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
