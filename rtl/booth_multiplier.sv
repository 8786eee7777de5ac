module booth_multiplier #(
  parameter int SAMPLE_BITS = 12,
  parameter int COEF_BITS = 16,
  parameter int OUT_BITS = 30,
  parameter longint BIAS = 0
) (
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [COEF_BITS-1:0]   coefficient,
  output logic [OUT_BITS-1:0]    sum,
  output logic [OUT_BITS-1:0]    carry
);

  localparam int DIGITS = SAMPLE_BITS / 2;
  localparam int ROWS = DIGITS + 1;

  // every partial product has its sign bit inverted, which adds 2^(COEF_BITS+2i) to row i
  function automatic logic [OUT_BITS-1:0] row_constant();
    logic [OUT_BITS-1:0] constant_sum;
    constant_sum = OUT_BITS'(BIAS);
    for (int digit = 0; digit < DIGITS; digit++) begin
      constant_sum = constant_sum - (OUT_BITS'(1) << (COEF_BITS + 2 * digit));
    end
    return constant_sum;
  endfunction

  localparam logic [OUT_BITS-1:0] CONSTANT = row_constant();

  logic [SAMPLE_BITS:0]           recoded;
  logic [DIGITS-1:0]              one;
  logic [DIGITS-1:0]              two;
  logic [DIGITS-1:0]              negative;
  logic [COEF_BITS:0]             times_one;
  logic [COEF_BITS:0]             times_two;
  logic [DIGITS-1:0][COEF_BITS:0] magnitude;
  logic [DIGITS-1:0][COEF_BITS:0] partial;
  logic [ROWS-1:0][OUT_BITS-1:0]  rows;

  // radix-4 recoding of the sample
  assign recoded = {sample, 1'b0};
  assign times_one = {coefficient[COEF_BITS-1], coefficient};
  assign times_two = {coefficient, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    booth_encoder u_encoder (
      .bits     (recoded[2*digit+2:2*digit]),
      .one      (one[digit]),
      .two      (two[digit]),
      .negative (negative[digit])
    );

    assign magnitude[digit] = ({(COEF_BITS+1){one[digit]}} & times_one) | ({(COEF_BITS+1){two[digit]}} & times_two);
    assign partial[digit] = magnitude[digit] ^ {(COEF_BITS+1){negative[digit]}};
  end

  // partial product rows, each negation's added one in the free column of the next row
  assign rows[0] = OUT_BITS'({~partial[0][COEF_BITS], partial[0][COEF_BITS-1:0]});

  for (genvar digit = 1; digit < DIGITS; digit++) begin : g_row
    assign rows[digit] = (OUT_BITS'({~partial[digit][COEF_BITS], partial[digit][COEF_BITS-1:0]}) << (2 * digit)) | (OUT_BITS'(negative[digit-1]) << (2 * digit - 2));
  end

  assign rows[DIGITS] = CONSTANT + (OUT_BITS'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  compressor_tree #(
    .WIDTH (OUT_BITS),
    .ROWS  (ROWS)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
