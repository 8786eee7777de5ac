module compressor_4to2 #(
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  input  logic [WIDTH-1:0] in_d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] pair_ab;
  logic [WIDTH-1:0] all_four;
  logic [WIDTH-1:0] carry_out;
  logic [WIDTH-1:0] carry_in;
  logic [WIDTH-1:0] carry_up;

  // the lateral carry of each column depends on its own inputs only, so no carry ripples
  assign pair_ab = in_a ^ in_b;
  assign all_four = pair_ab ^ in_c ^ in_d;
  assign carry_out = (pair_ab & in_c) | (~pair_ab & in_a);
  assign carry_in = {carry_out[WIDTH-2:0], 1'b0};

  assign sum = all_four ^ carry_in;
  assign carry_up = (all_four & carry_in) | (~all_four & in_d);

  // carries out of the top column are dropped, so the rows add up modulo 2^WIDTH
  assign carry = {carry_up[WIDTH-2:0], 1'b0};

endmodule
