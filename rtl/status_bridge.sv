module status_bridge
  import saintes_pkg::*;
(
  input  logic    acq_clk,
  input  logic    acq_rst_n,
  input  status_t status_acq,

  input  logic    fab_clk,
  input  logic    fab_rst_n,
  output status_t status_fab,
  output logic    status_valid
);

  // acq side, renewed after every acknowledgement
  status_t held_q;
  logic    request_q;
  logic    acknowledge_q;
  logic    acknowledge_acq;

  sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (acq_clk),
    .rst_n (acq_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_acq)
  );

  always_ff @(posedge acq_clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      request_q <= 1'b0;
    end else if (request_q == acknowledge_acq) begin
      request_q <= !request_q;
    end
  end

  // held data, without a reset and not loaded during one, as in the settings handshake
  always_ff @(posedge acq_clk) begin
    if (acq_rst_n && (request_q == acknowledge_acq)) begin
      held_q <= status_acq;
    end
  end

  // fab side
  status_t status_q;
  logic    valid_q;
  logic    request_fab;

  sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (request_q),
    .q     (request_fab)
  );

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      status_q <= '0;
      valid_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else if (request_fab != acknowledge_q) begin
      status_q <= held_q;
      valid_q <= 1'b1;
      acknowledge_q <= request_fab;
    end
  end

  assign status_fab = status_q;
  assign status_valid = valid_q;

endmodule
