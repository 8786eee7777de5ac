module resampler
  import saintes_pkg::*;
#(
  parameter int TAPS = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          sample_valid,
  input  logic [15:0]                   sample_index,
  input  logic [LANES*SAMPLE_BITS-1:0]  sample_data,
  output logic [15:0]                   ring_count,
  input  logic                          release_valid,
  input  grid_item_t                    release_item,
  input  logic                          coef_request_valid,
  input  table_request_t                coef_request,
  output logic                          coef_request_done,
  output logic [31:0]                   coef_request_data,
  output logic                          coef_table_en,
  output logic                          coef_table_we,
  output logic [5:0]                    coef_table_addr,
  output logic [63:0]                   coef_table_wdata,
  output logic [63:0]                   coef_table_wmask,
  input  logic [63:0]                   coef_table_rdata,
  output logic                          result_valid,
  output grid_item_t                    result_item,
  output logic [LANES*RESULT_BITS-1:0]  result_data
);

  // sizes that follow the number of taps
  localparam int PORTS = (TAPS + 1) / 2;
  localparam int COEF_BITS = (TAPS <= 4) ? 16 : 12;
  localparam int SHIFT = (TAPS <= 4) ? 10 : 6;
  localparam int ACC_BITS = COEF_BITS + SAMPLE_BITS - 1 + $clog2(TAPS + 1);
  localparam int PAIRS = LANES / 2;

  // cycles from release_valid to result_valid: table access in 1, row captured in 3,
  // copies and first taps in 4, second taps in 5, sum in 6
  localparam int LATENCY = 7;

  // A release in the cycle after an item's release carries the count of events dropped behind
  // that item. It takes no lane slot and leaves as a drop in the cycle after the item's result.
  logic release_point;
  logic item_release;
  logic gap_release;

  assign release_point = release_valid & (release_item.kind == ITEM_POINT);

  // items in flight, each register held for two cycles because releases are two cycles apart
  logic [LATENCY:1]    valid_delay;
  grid_item_t          first_item;
  grid_item_t          second_item;
  grid_item_t          third_item;
  logic [GAP_BITS-1:0] first_gap;
  logic [GAP_BITS-1:0] second_gap;
  logic [GAP_BITS-1:0] third_gap;
  logic [GAP_BITS-1:0] result_gap;
  logic                gap_valid;
  logic                read_start;

  assign item_release = release_valid & !valid_delay[1];
  assign gap_release = release_valid & valid_delay[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_item <= '0;
      second_item <= '0;
      third_item <= '0;
      result_item <= '0;
      first_gap <= '0;
      second_gap <= '0;
      third_gap <= '0;
      result_gap <= '0;
      gap_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-1:1], item_release};
      if (item_release) begin
        first_item <= release_item;
        first_gap <= '0;
      end else if (gap_release) begin
        first_gap <= release_item.value[GAP_BITS-1:0];
      end
      if (valid_delay[2]) begin
        second_item <= first_item;
        second_gap <= first_gap;
      end
      if (valid_delay[4]) begin
        third_item <= second_item;
        third_gap <= second_gap;
      end
      if (valid_delay[6]) begin
        result_item <= third_item;
        result_gap <= third_gap;
      end

      // the drop starts after a point's index or at index 0 after a start, and joins a drop before it
      gap_valid <= valid_delay[LATENCY] && (result_gap != '0);
      if (valid_delay[LATENCY] && (result_gap != '0)) begin
        result_item.kind <= ITEM_DROP;
        result_item.grid <= result_item.grid + {31'd0, result_item.kind == ITEM_POINT};
        result_item.value <= 34'(result_gap);
      end
    end
  end

  assign result_valid = valid_delay[LATENCY] | gap_valid;
  assign read_start = valid_delay[2] & (first_item.kind == ITEM_POINT);

  // sample delay lines
  logic [PORTS-1:0][LANES*SAMPLE_BITS-1:0] taps;

  delay_lines #(
    .CHANNELS    (LANES),
    .SAMPLE_BITS (SAMPLE_BITS),
    .PORTS       (PORTS),
    .GROUPS      (PAIRS)
  ) u_delay (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .sample_data  (sample_data),
    .ring_count   (ring_count),
    .read_start   (read_start),
    .read_base    (first_item.value[33:18]),
    .taps         (taps)
  );

  // coefficient table and copies per lane pair
  logic [PAIRS-1:0]                          pair_start;
  logic [PAIRS-1:0][PORTS-1:0][COEF_BITS-1:0] pair_coefficients;

  coef_distribution #(
    .TAPS      (TAPS),
    .COEF_BITS (COEF_BITS),
    .PORTS     (PORTS),
    .PAIRS     (PAIRS)
  ) u_coef (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_read          (release_point),
    .lane_phase         (release_item.value[17:12]),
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
    .pair_start         (pair_start),
    .pair_coefficients  (pair_coefficients)
  );

  // interpolation lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [PORTS-1:0][SAMPLE_BITS-1:0] samples;

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign samples[port] = taps[port][SAMPLE_BITS*lane +: SAMPLE_BITS];
    end

    interp_lane #(
      .SAMPLE_BITS (SAMPLE_BITS),
      .COEF_BITS   (COEF_BITS),
      .PORTS       (PORTS),
      .SHIFT       (SHIFT),
      .ACC_BITS    (ACC_BITS)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .start        (pair_start[lane/2]),
      .coefficients (pair_coefficients[lane/2]),
      .samples      (samples),
      .result       (result_data[RESULT_BITS*lane +: RESULT_BITS])
    );
  end

endmodule
