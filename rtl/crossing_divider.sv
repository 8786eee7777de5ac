module crossing_divider #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [11:0]          numerator,
  input  logic [11:0]          denominator,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [5:0]           quotient,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 3;

  logic                 valid_q [STAGES];
  logic [11:0]          remainder_q [STAGES];
  logic [11:0]          divisor_q [STAGES];
  logic [5:0]           bits_q [STAGES];
  logic [TAG_WIDTH-1:0] tag_q [STAGES];

  // restoring division, two quotient bits per stage
  // the numerator never exceeds the divisor, so every remainder fits 12 bits
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic                 stage_valid;
    logic [11:0]          stage_remainder;
    logic [11:0]          stage_divisor;
    logic [5:0]           stage_bits_in;
    logic [TAG_WIDTH-1:0] stage_tag;
    logic [12:0]          first_doubled;
    logic [12:0]          first_trial;
    logic [11:0]          first_remainder;
    logic [12:0]          second_doubled;
    logic [12:0]          second_trial;
    logic [11:0]          second_remainder;
    logic [1:0]           stage_bits;

    if (s == 0) begin : g_first
      assign stage_valid = in_valid;
      assign stage_remainder = numerator;
      assign stage_divisor = denominator;
      assign stage_bits_in = '0;
      assign stage_tag = in_tag;
    end else begin : g_next
      assign stage_valid = valid_q[s-1];
      assign stage_remainder = remainder_q[s-1];
      assign stage_divisor = divisor_q[s-1];
      assign stage_bits_in = bits_q[s-1];
      assign stage_tag = tag_q[s-1];
    end

    assign first_doubled = {stage_remainder, 1'b0};
    assign first_trial = first_doubled - {1'b0, stage_divisor};
    assign stage_bits[1] = !first_trial[12];
    assign first_remainder = first_trial[12] ? first_doubled[11:0] : first_trial[11:0];

    assign second_doubled = {first_remainder, 1'b0};
    assign second_trial = second_doubled - {1'b0, stage_divisor};
    assign stage_bits[0] = !second_trial[12];
    assign second_remainder = second_trial[12] ? second_doubled[11:0] : second_trial[11:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[s] <= 1'b0;
        remainder_q[s] <= '0;
        divisor_q[s] <= '0;
        bits_q[s] <= '0;
        tag_q[s] <= '0;
      end else begin
        valid_q[s] <= stage_valid;
        remainder_q[s] <= second_remainder;
        divisor_q[s] <= stage_divisor;
        bits_q[s] <= {stage_bits_in[3:0], stage_bits};
        tag_q[s] <= stage_tag;
      end
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign quotient = bits_q[STAGES-1];
  assign out_tag = tag_q[STAGES-1];

endmodule
