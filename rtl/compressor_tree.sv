module compressor_tree #(
  parameter int WIDTH = 30,
  parameter int ROWS = 4
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // a left-over group of three rows takes a 4:2 compressor with one input at zero
  localparam int FULL_GROUPS = ROWS / 4;
  localparam int LEFT = ROWS % 4;
  localparam int GROUPS = FULL_GROUPS + ((LEFT == 3) ? 1 : 0);
  localparam int PASSED = (LEFT == 3) ? 0 : LEFT;
  localparam int NEXT_ROWS = 2 * GROUPS + PASSED;

  if (ROWS == 2) begin : g_done
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [ROWS:0][WIDTH-1:0]        padded;
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    assign padded = {WIDTH'(0), rows};

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      compressor_4to2 #(
        .WIDTH (WIDTH)
      ) u_compressor (
        .in_a  (padded[4*group]),
        .in_b  (padded[4*group+1]),
        .in_c  (padded[4*group+2]),
        .in_d  (padded[4*group+3]),
        .sum   (next_rows[2*group]),
        .carry (next_rows[2*group+1])
      );
    end

    for (genvar row = 0; row < PASSED; row++) begin : g_pass
      assign next_rows[2*GROUPS+row] = rows[4*FULL_GROUPS+row];
    end

    compressor_tree #(
      .WIDTH (WIDTH),
      .ROWS  (NEXT_ROWS)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
