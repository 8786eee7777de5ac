module pass_through #(
  parameter int WIDTH = 160
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pt_in,
  output logic [WIDTH-1:0] pt_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= pt_in;
    stage2_q <= stage1_q;
  end

  assign pt_out = stage2_q;

endmodule
