module rst_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  if (SYNC_ASSERT) begin : g_sync_assert
    // the assertion passes the stages as well, so the clear lands just after a clock edge
    always_ff @(posedge clk) begin
      stage1_q <= rst_n_in;
      stage2_q <= stage1_q;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
      end
    end
  end

  // scan drives the reset pin directly
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
