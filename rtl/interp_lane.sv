module interp_lane #(
  parameter int SAMPLE_BITS = 12,
  parameter int COEF_BITS = 16,
  parameter int PORTS = 2,
  parameter int SHIFT = 10,
  parameter int ACC_BITS = 30
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           start,
  input  logic [PORTS-1:0][COEF_BITS-1:0] coefficients,
  input  logic [PORTS-1:0][SAMPLE_BITS-1:0] samples,
  output logic [15:0]                    result
);

  localparam logic signed [ACC_BITS-SHIFT-1:0] LIMIT = 32767;

  logic gclk;
  logic second;
  logic finish;

  // two cycles of taps, then the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      finish <= 1'b0;
    end else begin
      second <= start;
      finish <= second;
    end
  end

  // open in reset as well, so the gated flops clear without a reset edge
  clock_gate u_gate (
    .clk       (clk),
    .enable    (start | second | finish | !rst_n),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // multipliers
  logic [2*PORTS-1:0][ACC_BITS-1:0] product_rows;
  logic [ACC_BITS-1:0]              half_sum;
  logic [ACC_BITS-1:0]              half_carry;

  for (genvar port = 0; port < PORTS; port++) begin : g_multiplier
    // the first multiplier adds half the rounding constant, once for each half of the taps
    booth_multiplier #(
      .SAMPLE_BITS (SAMPLE_BITS),
      .COEF_BITS   (COEF_BITS),
      .OUT_BITS    (ACC_BITS),
      .BIAS        ((port == 0) ? (64'd1 << (SHIFT - 2)) : 64'd0)
    ) u_multiplier (
      .sample      (samples[port]),
      .coefficient (coefficients[port]),
      .sum         (product_rows[2*port]),
      .carry       (product_rows[2*port+1])
    );
  end

  compressor_tree #(
    .WIDTH (ACC_BITS),
    .ROWS  (2 * PORTS)
  ) u_tree (
    .rows  (product_rows),
    .sum   (half_sum),
    .carry (half_carry)
  );

  // half registers
  logic [ACC_BITS-1:0] current_sum;
  logic [ACC_BITS-1:0] current_carry;
  logic [ACC_BITS-1:0] previous_sum;
  logic [ACC_BITS-1:0] previous_carry;

  always_ff @(posedge gclk) begin
    current_sum <= half_sum;
    current_carry <= half_carry;
    previous_sum <= current_sum;
    previous_carry <= current_carry;
  end

  // both halves, one carry-propagate adder
  logic [ACC_BITS-1:0]       total_sum;
  logic [ACC_BITS-1:0]       total_carry;
  logic [ACC_BITS-1:0]       total;
  logic signed [ACC_BITS-SHIFT-1:0] scaled;
  logic [15:0]               clamped;

  compressor_4to2 #(
    .WIDTH (ACC_BITS)
  ) u_merge (
    .in_a  (previous_sum),
    .in_b  (previous_carry),
    .in_c  (current_sum),
    .in_d  (current_carry),
    .sum   (total_sum),
    .carry (total_carry)
  );

  assign total = total_sum + total_carry;
  assign scaled = total[ACC_BITS-1:SHIFT];

  always_comb begin
    if (scaled > LIMIT) begin
      clamped = LIMIT[15:0];
    end else if (scaled < -LIMIT) begin
      clamped = -LIMIT[15:0];
    end else begin
      clamped = scaled[15:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (finish) begin
      result <= clamped;
    end
  end

endmodule
