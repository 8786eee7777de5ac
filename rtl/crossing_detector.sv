module crossing_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [15:0] sample_index,
  input  logic [11:0] reference,
  input  logic [11:0] ref_offset,
  output logic        cross_valid,
  output logic [33:0] cross_position
);

  // offset removal, cycle 0
  logic        level_valid_q;
  logic [12:0] level_q;
  logic [15:0] level_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid_q <= 1'b0;
      level_q <= '0;
      level_index_q <= '0;
    end else begin
      level_valid_q <= sample_valid;
      if (sample_valid) begin
        level_q <= {reference[11], reference} - {ref_offset[11], ref_offset};
        level_index_q <= sample_index;
      end
    end
  end

  // sign change against the previous valid sample, cycle 1
  logic        previous_seen_q;
  logic [12:0] previous_level_q;
  logic        crossing;
  logic [12:0] level_negated;
  logic [12:0] previous_negated;
  logic [11:0] before_magnitude;
  logic [11:0] after_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_seen_q <= 1'b0;
      previous_level_q <= '0;
    end else if (level_valid_q) begin
      previous_seen_q <= 1'b1;
      previous_level_q <= level_q;
    end
  end

  assign crossing = level_valid_q && previous_seen_q && (level_q[12] != previous_level_q[12]);
  assign level_negated = -level_q;
  assign previous_negated = -previous_level_q;
  assign after_magnitude = level_q[12] ? level_negated[11:0] : level_q[11:0];
  assign before_magnitude = previous_level_q[12] ? previous_negated[11:0] : previous_level_q[11:0];

  logic        divide_valid_q;
  logic [11:0] numerator_q;
  logic [11:0] denominator_q;
  logic [15:0] before_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid_q <= 1'b0;
      numerator_q <= '0;
      denominator_q <= '0;
      before_index_q <= '0;
    end else begin
      divide_valid_q <= crossing;
      if (crossing) begin
        numerator_q <= before_magnitude;
        denominator_q <= before_magnitude + after_magnitude;
        before_index_q <= level_index_q - 16'd1;
      end
    end
  end

  // fraction, cycles 2 to 4
  logic        fraction_valid;
  logic [5:0]  fraction;
  logic [15:0] fraction_index;

  crossing_divider #(
    .TAG_WIDTH (16)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (divide_valid_q),
    .numerator   (numerator_q),
    .denominator (denominator_q),
    .in_tag      (before_index_q),
    .out_valid   (fraction_valid),
    .quotient    (fraction),
    .out_tag     (fraction_index)
  );

  // the two levels differ by at most 4095, so the sum of magnitudes fits 12 bits;
  // a crossing exactly on sample n gives 64 and is held at 63 by the divider itself
  assign cross_valid = fraction_valid;
  assign cross_position = {fraction_index, fraction, 12'd0};

endmodule
