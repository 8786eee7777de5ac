`timescale 1ns/1ps

module resampler_tb
  import saintes_pkg::*;
#(
  parameter int TAPS = 4
);

  localparam int PORTS = (TAPS + 1) / 2;
  localparam int COEF_BITS = (TAPS <= 4) ? 16 : 12;
  localparam int SHIFT = (TAPS <= 4) ? 10 : 6;
  localparam int LATENCY = 7;
  localparam int HALF = 1 << (SHIFT - 1);
  localparam int RECORDS = 64;
  localparam int DIRECTED_CASES = 10;
  // samples between a released point's base and the newest sample that the delay lines can hold
  localparam int WINDOW = 15;

  localparam int MODE_IDLE = 0;
  localparam int MODE_LOAD = 1;
  localparam int MODE_READBACK = 2;
  localparam int MODE_DIRECTED = 3;
  localparam int MODE_RANDOM = 4;
  localparam int MODE_BACK_TO_BACK = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // device under test
  logic                  sample_valid = 1'b0;
  logic [15:0]           sample_index = '0;
  logic [LANES*12-1:0]   sample_data = '0;
  logic [15:0]           ring_count;
  logic                  release_valid = 1'b0;
  grid_item_t            release_item = '0;
  logic                  coef_request_valid = 1'b0;
  table_request_t        coef_request = '0;
  logic                  coef_request_done;
  logic [31:0]           coef_request_data;
  logic                  coef_table_en;
  logic                  coef_table_we;
  logic [5:0]            coef_table_addr;
  logic [63:0]           coef_table_wdata;
  logic [63:0]           coef_table_wmask;
  logic [63:0]           coef_table_rdata;
  logic                  result_valid;
  grid_item_t            result_item;
  logic [LANES*16-1:0]   result_data;

  resampler #(
    .TAPS (TAPS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .sample_valid       (sample_valid),
    .sample_index       (sample_index),
    .sample_data        (sample_data),
    .ring_count         (ring_count),
    .release_valid      (release_valid),
    .release_item       (release_item),
    .coef_request_valid (coef_request_valid),
    .coef_request       (coef_request),
    .coef_request_done  (coef_request_done),
    .coef_request_data  (coef_request_data),
    .coef_table_en      (coef_table_en),
    .coef_table_we      (coef_table_we),
    .coef_table_addr    (coef_table_addr),
    .coef_table_wdata   (coef_table_wdata),
    .coef_table_wmask   (coef_table_wmask),
    .coef_table_rdata   (coef_table_rdata),
    .result_valid       (result_valid),
    .result_item        (result_item),
    .result_data        (result_data)
  );

  // coefficient table, data the cycle after the access
  logic [63:0] table_memory [0:63];
  logic [63:0] table_output = '0;

  assign coef_table_rdata = table_output;

  always @(posedge clk) begin
    if (coef_table_en) begin
      if (coef_table_we) begin
        table_memory[coef_table_addr] <= (table_memory[coef_table_addr] & ~coef_table_wmask) | (coef_table_wdata & coef_table_wmask);
        table_output <= (table_memory[coef_table_addr] & ~coef_table_wmask) | (coef_table_wdata & coef_table_wmask);
      end else begin
        table_output <= table_memory[coef_table_addr];
      end
    end
  end

  // reference sum of one lane
  logic [LANES*12-1:0] history [0:65535];

  function automatic longint lane_sum(input int lane, input logic [63:0] row, input logic [15:0] base);
    longint accumulator;
    logic signed [COEF_BITS-1:0] coefficient;
    logic signed [11:0] sample;
    logic [15:0] index;
    accumulator = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      coefficient = row[COEF_BITS*tap +: COEF_BITS];
      index = base - 16'd1 + 16'(tap);
      sample = history[index][12*lane +: 12];
      accumulator = accumulator + longint'(coefficient) * longint'(sample);
    end
    return accumulator;
  endfunction

  function automatic longint scaled_sum(input longint accumulator);
    return (accumulator + HALF) >>> SHIFT;
  endfunction

  function automatic logic [15:0] clamped_sum(input longint rounded);
    if (rounded > 32767) begin
      return 16'sd32767;
    end
    if (rounded < -32767) begin
      return -16'sd32767;
    end
    return 16'(rounded);
  endfunction

  // directed rows and patterns
  function automatic logic [63:0] tap_row(input int tap, input int value);
    logic [63:0] row;
    row = '0;
    row[COEF_BITS*tap +: COEF_BITS] = COEF_BITS'(value);
    return row;
  endfunction

  function automatic logic [11:0] pattern_value(input int pattern, input int channel);
    int values [8];
    case (pattern)
      0: return 12'h800;
      1: return 12'h7ff;
      2: begin
        values = '{HALF, -HALF, HALF - 1, -HALF - 1, 3 * HALF, -3 * HALF, HALF + 1, -HALF + 1};
        return 12'(values[channel]);
      end
      default: return (channel % 2 == 0) ? 12'h800 : 12'h7ff;
    endcase
  endfunction

  int directed_pattern [DIRECTED_CASES] = '{0, 0, 1, 1, 2, 2, 2, 2, 3, 3};
  int directed_row [DIRECTED_CASES] = '{0, 1, 0, 1, 2, 3, 4, 6, 5, 0};

  logic [63:0] desired_row [0:63];
  int seed = 1;

  initial begin
    int maximum;
    int minimum;
    logic [63:0] unused;
    void'($value$plusargs("seed=%d", seed));
    maximum = (1 << (COEF_BITS - 1)) - 1;
    minimum = -(1 << (COEF_BITS - 1));
    for (int row = 0; row < 64; row++) begin
      desired_row[row] = (row % 2 == 0) ? moderate_row() : {$random(seed), $random(seed)};
      table_memory[row] = {$random(seed), $random(seed)};
    end
    desired_row[0] = '0;
    desired_row[1] = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      desired_row[0] = desired_row[0] | tap_row(tap, maximum);
      desired_row[1] = desired_row[1] | tap_row(tap, minimum);
    end
    desired_row[2] = tap_row(0, 1);
    desired_row[3] = tap_row(0, 3);
    desired_row[4] = tap_row(TAPS - 1, 1);
    desired_row[5] = tap_row(0, 1 << (COEF_BITS - 2));
    desired_row[6] = tap_row(PORTS, -1);
    unused = (TAPS * COEF_BITS == 64) ? 64'd0 : ~((64'd1 << (TAPS * COEF_BITS)) - 64'd1);
    for (int row = 0; row < 7; row++) begin
      desired_row[row] = desired_row[row] | ({$random(seed), $random(seed)} & unused);
    end
    for (int index = 0; index < 65536; index++) begin
      history[index] = '0;
    end
  end

  // in-flight items
  grid_item_t  record_item [RECORDS];
  int          record_cycle [RECORDS];
  logic [127:0] record_data [RECORDS];
  logic        record_gap [RECORDS];
  int          record_head = 0;
  int          record_tail = 0;

  // state of the bench
  int          mode = MODE_IDLE;
  int          cycle = 0;
  int          errors = 0;
  int          next_index = 0;
  int          first_index = 0;
  int          since_release = 8;
  logic        last_point = 1'b0;
  int          last_record = 0;
  logic        gap_released = 1'b0;

  logic        request_open = 1'b0;
  logic        request_busy = 1'b0;
  logic        request_waiting = 1'b0;
  int          request_done_cycle = -1;
  logic [31:0] request_expected = '0;
  logic        request_check_data = 1'b0;

  logic        access_expected = 1'b0;
  logic        access_write = 1'b0;
  logic [5:0]  access_address = '0;
  logic [63:0] access_data = '0;
  logic [63:0] access_mask = '0;
  logic        access_request = 1'b0;
  logic        access_high = 1'b0;

  logic [127:0] previous_data = '0;
  grid_item_t   previous_item = '0;

  int          slot = 0;
  int          directed_case = 0;
  int          directed_step = 0;
  logic        stage_done = 1'b0;

  int          points_checked = 0;
  int          items_checked = 0;
  int          saturated_high = 0;
  int          saturated_low = 0;
  int          rounded_half = 0;
  int          back_to_back = 0;
  int          collisions = 0;
  int          reads_checked = 0;
  int          oldest_taps = 0;
  int          unsaturated = 0;
  int          gaps_checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int pick(input int limit);
    return int'($unsigned($random(seed)) % limit);
  endfunction

  // coefficients within a quarter of full scale, so that most sums stay unsaturated
  function automatic logic [63:0] moderate_row();
    logic [63:0] row;
    row = {$random(seed), $random(seed)};
    for (int tap = 0; tap < TAPS; tap++) begin
      row[COEF_BITS*tap +: COEF_BITS] = COEF_BITS'(pick(1 << (COEF_BITS - 2)) - (1 << (COEF_BITS - 3)));
    end
    return row;
  endfunction

  function automatic logic [11:0] random_sample();
    int choice;
    choice = $random(seed) & 31;
    if (choice == 0) begin
      return 12'h800;
    end
    if (choice == 1) begin
      return 12'h7ff;
    end
    return 12'($random(seed));
  endfunction

  // one cycle of checks, models and stimulus
  always @(posedge clk) begin
    logic point;
    logic grant;
    logic fresh;
    logic release_now;
    logic gap_now;
    logic request_now;
    logic [15:0] base;
    longint accumulator;
    longint rounded;
    grid_item_t item;
    int lowest;
    int written;
    int highest;
    logic [127:0] expected;
    logic [63:0] moderate;

    if (!rst_n) begin
      record_head <= 0;
      record_tail <= 0;
      request_open <= 1'b0;
      request_busy <= 1'b0;
      request_waiting <= 1'b0;
      request_done_cycle <= -1;
      coef_request_valid <= 1'b0;
      access_expected <= 1'b0;
      last_point <= 1'b0;
      gap_released <= 1'b0;
      previous_data <= '0;
      previous_item <= '0;
      cycle <= cycle + 1;
    end else begin
      // table pins against the predicted access
      if (coef_table_en !== access_expected) begin
        fail($sformatf("table enable %b, expected %b", coef_table_en, access_expected));
      end else if (access_expected) begin
        if (coef_table_we !== access_write || coef_table_addr !== access_address) begin
          fail($sformatf("table access we %b row %0d, expected we %b row %0d", coef_table_we, coef_table_addr, access_write, access_address));
        end
        if (access_write && (coef_table_wmask !== access_mask || (coef_table_wdata & access_mask) !== access_data)) begin
          fail("table write data or mask");
        end
        if (access_request && !access_write) begin
          request_expected = access_high ? table_memory[access_address][63:32] : table_memory[access_address][31:0];
          request_check_data = 1'b1;
        end
      end

      // software completion
      if (coef_request_done !== (cycle == request_done_cycle)) begin
        fail($sformatf("request done %b, expected at cycle %0d", coef_request_done, request_done_cycle));
      end
      if (coef_request_done && request_check_data) begin
        reads_checked++;
        if (coef_request_data !== request_expected) begin
          fail($sformatf("request read data %h, expected %h", coef_request_data, request_expected));
        end
        if (mode == MODE_READBACK && coef_request_data !== (coef_request.high ? desired_row[coef_request.row][63:32] : desired_row[coef_request.row][31:0])) begin
          fail($sformatf("row %0d half %0d reads %h", coef_request.row, coef_request.high, coef_request_data));
        end
      end
      if (coef_request_done) begin
        request_open <= 1'b0;
        coef_request_valid <= 1'b0;
        request_check_data = 1'b0;
      end

      // reference result of the point released in the previous cycle, from the row that the lane read
      if (last_point) begin
        expected = '0;
        item = record_item[last_record];
        base = item.value[33:18];
        for (int lane = 0; lane < LANES; lane++) begin
          accumulator = lane_sum(lane, table_memory[access_address], base);
          rounded = scaled_sum(accumulator);
          expected[16*lane +: 16] = clamped_sum(rounded);
          if (rounded > 32767) begin
            saturated_high++;
          end else if (rounded < -32767) begin
            saturated_low++;
          end else begin
            unsaturated++;
          end
          if ((accumulator & ((1 << SHIFT) - 1)) == HALF) begin
            rounded_half++;
          end
        end
        record_data[last_record] = expected;
      end

      // results
      if (result_valid) begin
        if (record_head == record_tail) begin
          fail("result without a released item");
        end else begin
          if (cycle - record_cycle[record_head % RECORDS] != LATENCY) begin
            fail($sformatf("latency %0d", cycle - record_cycle[record_head % RECORDS]));
          end
          if (result_item !== record_item[record_head % RECORDS]) begin
            fail("result item differs from the released item");
          end
          items_checked++;
          item = record_item[record_head % RECORDS];
          if (record_gap[record_head % RECORDS]) begin
            gaps_checked++;
          end
          if (item.kind == ITEM_POINT) begin
            points_checked++;
            if (result_data !== record_data[record_head % RECORDS]) begin
              fail($sformatf("result %h, expected %h", result_data, record_data[record_head % RECORDS]));
            end
          end
          record_head <= record_head + 1;
        end
      end else begin
        if (record_head != record_tail && cycle - record_cycle[record_head % RECORDS] >= LATENCY) begin
          fail("missing result");
          record_head <= record_head + 1;
        end
        if (result_data !== previous_data || result_item !== previous_item) begin
          fail("result changed without result_valid");
        end
      end
      previous_data <= result_data;
      previous_item <= result_item;

      // sample history
      if (sample_valid) begin
        history[sample_index] = sample_data;
      end

      // released item
      point = release_valid && release_item.kind == ITEM_POINT;
      if (point) begin
        base = release_item.value[33:18];
        if (16'(ring_count - base) > 16'(WINDOW) || 16'(ring_count - base) < 16'(TAPS - 1)) begin
          fail("bench released a point outside the window of the delay lines");
        end
        if (16'(ring_count - base) == 16'(WINDOW)) begin
          oldest_taps++;
        end
      end
      // a count of dropped events leaves as a drop that continues the item released before it
      if (release_valid) begin
        record_cycle[record_tail % RECORDS] = cycle;
        record_data[record_tail % RECORDS] = '0;
        record_gap[record_tail % RECORDS] = gap_released;
        if (gap_released) begin
          item = record_item[(record_tail - 1) % RECORDS];
          item.grid = item.grid + ((item.kind == ITEM_POINT) ? 32'd1 : 32'd0);
          item.kind = ITEM_DROP;
          item.value = 34'(release_item.value[GAP_BITS-1:0]);
          record_item[record_tail % RECORDS] = item;
        end else begin
          record_item[record_tail % RECORDS] = release_item;
        end
        record_tail <= record_tail + 1;
      end
      last_point <= point;
      last_record <= record_tail % RECORDS;

      // predicted access for the next cycle, a lane read first
      fresh = coef_request_valid && !request_busy;
      grant = (fresh || request_waiting) && !point;
      if (point && (fresh || request_waiting)) begin
        collisions++;
      end
      request_busy <= fresh || (request_busy && !coef_request_done);
      request_waiting <= (fresh || request_waiting) && point;
      access_expected <= point || grant;
      access_request <= grant;
      access_write <= grant && coef_request.write;
      access_address <= point ? release_item.value[17:12] : coef_request.row;
      access_high <= coef_request.high;
      access_mask <= coef_request.high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      access_data <= coef_request.high ? {coef_request.data, 32'd0} : {32'd0, coef_request.data};
      if (grant) begin
        request_done_cycle <= cycle + 4;
      end

      // stimulus for the next cycle
      release_now = 1'b0;
      gap_now = 1'b0;
      request_now = 1'b0;
      sample_valid <= 1'b0;
      release_valid <= 1'b0;

      case (mode)
        MODE_LOAD, MODE_READBACK: begin
          if (!request_open && !coef_request_valid && !stage_done) begin
            request_now = 1'b1;
            coef_request.write <= (mode == MODE_LOAD);
            coef_request.row <= 6'(slot / 2);
            coef_request.high <= slot[0];
            coef_request.data <= slot[0] ? desired_row[slot / 2][63:32] : desired_row[slot / 2][31:0];
            if (slot == 127) begin
              stage_done <= 1'b1;
            end
            slot <= slot + 1;
          end
        end

        MODE_DIRECTED: begin
          if (directed_step < TAPS + 2) begin
            sample_valid <= 1'b1;
            sample_index <= 16'(next_index);
            for (int channel = 0; channel < LANES; channel++) begin
              sample_data[12*channel +: 12] <= pattern_value(directed_pattern[directed_case], channel);
            end
            next_index <= next_index + 1;
          end
          if (directed_step == TAPS + 2) begin
            release_now = 1'b1;
            release_item.kind <= ITEM_POINT;
            release_item.sweep <= 12'(directed_case);
            release_item.grid <= 32'(directed_case);
            release_item.value <= {16'(next_index + 1 - TAPS), 6'(directed_row[directed_case]), 12'($random(seed))};
          end
          if (directed_step == TAPS + 5) begin
            directed_step <= 0;
            if (directed_case == DIRECTED_CASES - 1) begin
              stage_done <= 1'b1;
            end else begin
              directed_case <= directed_case + 1;
            end
          end else begin
            directed_step <= directed_step + 1;
          end
        end

        MODE_RANDOM, MODE_BACK_TO_BACK: begin
          if (mode == MODE_BACK_TO_BACK || ($random(seed) & 7) != 0) begin
            sample_valid <= 1'b1;
            sample_index <= 16'(next_index);
            for (int channel = 0; channel < LANES; channel++) begin
              sample_data[12*channel +: 12] <= random_sample();
            end
            next_index <= next_index + 1;
          end
          written = next_index - first_index;
          lowest = next_index - WINDOW;
          highest = next_index + 1 - TAPS;
          if (since_release == 1 && ($random(seed) & 3) == 0) begin
            gap_now = 1'b1;
            release_item.kind <= ITEM_DROP;
            release_item.sweep <= 12'($random(seed));
            release_item.grid <= $random(seed);
            release_item.value <= 34'(1 + pick((1 << GAP_BITS) - 1));
          end else if (since_release >= 2 && (mode == MODE_BACK_TO_BACK || ($random(seed) & 3) == 0)) begin
            if (($random(seed) & 7) == 0) begin
              release_now = 1'b1;
              release_item.kind <= item_kind_t'(1 + pick(3));
              release_item.sweep <= 12'($random(seed));
              release_item.grid <= $random(seed);
              release_item.value <= {$random(seed), $random(seed)};
            end else if (written >= WINDOW + 1) begin
              release_now = 1'b1;
              release_item.kind <= ITEM_POINT;
              release_item.sweep <= 12'($random(seed));
              release_item.grid <= $random(seed);
              if (($random(seed) & 3) == 0) begin
                release_item.value <= {16'(lowest), 6'($random(seed)), 12'($random(seed))};
              end else begin
                release_item.value <= {16'(lowest + pick(highest - lowest + 1)), 6'($random(seed)), 12'($random(seed))};
              end
            end
          end
          if (!request_open && !coef_request_valid && (($random(seed) & 7) == 0 || (release_now && ($random(seed) & 1)))) begin
            request_now = 1'b1;
            coef_request.write <= ($random(seed) & 1);
            coef_request.row <= 6'($random(seed));
            coef_request.high <= ($random(seed) & 1);
            moderate = moderate_row();
            coef_request.data <= ($random(seed) & 1) ? $random(seed) : moderate[31:0];
          end
        end

        default: begin
        end
      endcase

      gap_released <= gap_now;
      if (gap_now) begin
        release_valid <= 1'b1;
      end
      if (release_now) begin
        release_valid <= 1'b1;
        if (since_release == 2) begin
          back_to_back++;
        end
        since_release <= 1;
      end else begin
        since_release <= since_release + 1;
      end
      if (request_now) begin
        coef_request_valid <= 1'b1;
        request_open <= 1'b1;
      end
      cycle <= cycle + 1;
    end
  end

  // sequence of the run
  task automatic run_stage(input int stage_mode, input int cycles);
    @(negedge clk);
    slot = 0;
    directed_case = 0;
    directed_step = 0;
    stage_done = 1'b0;
    mode = stage_mode;
    if (cycles > 0) begin
      repeat (cycles) @(posedge clk);
    end else begin
      while (!stage_done) @(posedge clk);
    end
    @(negedge clk);
    mode = MODE_IDLE;
    repeat (LATENCY + 6) @(negedge clk);
  endtask

  task automatic restart(input int start_index);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    for (int index = 0; index < 65536; index++) begin
      history[index] = '0;
    end
    next_index = start_index;
    first_index = start_index;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  initial begin
    restart(0);
    run_stage(MODE_LOAD, 0);
    run_stage(MODE_READBACK, 0);
    run_stage(MODE_DIRECTED, 0);
    run_stage(MODE_RANDOM, 3000);
    run_stage(MODE_BACK_TO_BACK, 1000);

    // index wrap, with the table kept through the reset
    restart(65500);
    run_stage(MODE_RANDOM, 1000);

    $display("points %0d, items %0d, software reads %0d, collisions %0d, back-to-back %0d", points_checked, items_checked, reads_checked, collisions, back_to_back);
    $display("lane results unsaturated %0d, saturated high %0d, low %0d, rounding at one half %0d, taps %0d samples old %0d, drops %0d", unsaturated, saturated_high, saturated_low, rounded_half, WINDOW, oldest_taps, gaps_checked);
    if (unsaturated < saturated_high + saturated_low || saturated_high == 0 || saturated_low == 0 || rounded_half == 0 || collisions == 0 || back_to_back == 0 || oldest_taps == 0 || gaps_checked == 0 || reads_checked < 128) begin
      fail("a planned case was not reached");
    end
    if (record_head != record_tail) begin
      fail("items left in flight");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
