module input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [119:0] adc_data,
  input  logic         adc_valid,
  input  logic         sweep_start,
  output logic         sample_valid,
  output logic         sample_start,
  output logic [15:0]  sample_index,
  output logic [119:0] sample_data
);

  logic data_clk;
  logic data_enable;

  // data and index move only on valid samples; the gate also opens in reset so
  // that the gated flops clear even when reset has no falling edge
  assign data_enable = adc_valid | !rst_n;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (data_enable),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  // the index resets to all ones so that the first valid sample gets index 0
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      sample_index <= '1;
    end else begin
      sample_data <= adc_data;
      sample_index <= sample_index + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
    end else begin
      sample_valid <= adc_valid;
      sample_start <= sweep_start;
    end
  end

endmodule
