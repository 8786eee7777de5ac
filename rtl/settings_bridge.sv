module settings_bridge
  import saintes_pkg::*;
(
  input  logic      fab_clk,
  input  logic      fab_rst_n,
  input  settings_t settings_fab,
  output logic      settings_delivered,

  input  logic      acq_clk,
  input  logic      acq_rst_n,
  output settings_t settings_acq
);

  // fab side
  settings_t held_q;
  logic      request_q;
  logic      sent_q;
  logic      delivered_q;
  logic      acknowledge_q;
  logic      acknowledge_fab;
  logic      busy;
  logic      changed;

  sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_fab)
  );

  assign busy = request_q != acknowledge_fab;
  assign changed = (settings_fab != held_q) || !sent_q;

  // the first transfer after reset is sent even when the registers hold their reset values
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request_q <= 1'b0;
      sent_q <= 1'b0;
      delivered_q <= 1'b0;
    end else begin
      if (!busy && changed) begin
        request_q <= !request_q;
        sent_q <= 1'b1;
      end
      if (sent_q && !busy) begin
        delivered_q <= 1'b1;
      end
    end
  end

  // held data
  // The copy has no reset and loads on the toggle's enable. While a transfer is pending it can
  // change only after a reset has cleared the toggle, at the third clk_fab edge after a pin falls
  // or later, and the acquisition side's shared logic is in reset by then, since two clk_acq
  // periods are shorter than two clk_fab periods.
  always_ff @(posedge fab_clk) begin
    if (!busy && changed) begin
      held_q <= settings_fab;
    end
  end

  assign settings_delivered = delivered_q;

  // acq side
  settings_t settings_q;
  logic      request_acq;

  sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (acq_clk),
    .rst_n (acq_rst_n),
    .d     (request_q),
    .q     (request_acq)
  );

  always_ff @(posedge acq_clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      settings_q <= SETTINGS_RESET;
      acknowledge_q <= 1'b0;
    end else if (request_acq != acknowledge_q) begin
      settings_q <= held_q;
      acknowledge_q <= request_acq;
    end
  end

  assign settings_acq = settings_q;

endmodule
