module table_bridge
  import saintes_pkg::*;
(
  input  logic           fab_clk,
  input  logic           fab_rst_n,
  input  logic           request_valid,
  input  logic           request_line,
  input  table_request_t request,
  output logic           request_done,
  output logic [31:0]    request_data,

  input  logic           acq_clk,
  input  logic           acq_rst_n,
  output logic           coef_request_valid,
  output table_request_t coef_request,
  input  logic           coef_request_done,
  input  logic [31:0]    coef_request_data,
  output logic           line_request_valid,
  output table_request_t line_request,
  input  logic           line_request_done,
  input  logic [31:0]    line_request_data
);

  // fab side
  table_request_t held_q;
  logic           held_line_q;
  logic           request_q;
  logic           pending_q;
  logic           done_q;
  logic [31:0]    data_q;
  logic           acknowledge_q;
  logic           acknowledge_fab;
  logic [31:0]    response_q;
  logic           busy;

  sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_fab)
  );

  assign busy = request_q != acknowledge_fab;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request_q <= 1'b0;
      pending_q <= 1'b0;
      done_q <= 1'b0;
      data_q <= '0;
    end else begin
      done_q <= 1'b0;
      if (request_valid && !pending_q) begin
        request_q <= !request_q;
        pending_q <= 1'b1;
      end else if (pending_q && !busy) begin
        pending_q <= 1'b0;
        done_q <= 1'b1;
        data_q <= response_q;
      end
    end
  end

  // held data, without a reset and not loaded during one, as in the settings handshake
  always_ff @(posedge fab_clk) begin
    if (fab_rst_n && request_valid && !pending_q) begin
      held_q <= request;
      held_line_q <= request_line;
    end
  end

  assign request_done = done_q;
  assign request_data = data_q;

  // acq side
  table_request_t active_request_q;
  logic           active_line_q;
  logic           active_q;
  logic           request_acq;
  logic           unit_done;
  logic [31:0]    unit_data;

  sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (acq_clk),
    .rst_n (acq_rst_n),
    .d     (request_q),
    .q     (request_acq)
  );

  assign unit_done = active_line_q ? line_request_done : coef_request_done;
  assign unit_data = active_line_q ? line_request_data : coef_request_data;

  // the request stays valid until the table answers
  always_ff @(posedge acq_clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      active_request_q <= '0;
      active_line_q <= 1'b0;
      active_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else if (!active_q) begin
      if (request_acq != acknowledge_q) begin
        active_request_q <= held_q;
        active_line_q <= held_line_q;
        active_q <= 1'b1;
      end
    end else if (unit_done) begin
      acknowledge_q <= !acknowledge_q;
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge acq_clk) begin
    if (acq_rst_n && active_q && unit_done) begin
      response_q <= unit_data;
    end
  end

  assign coef_request_valid = active_q & !active_line_q;
  assign line_request_valid = active_q & active_line_q;
  assign coef_request = active_request_q;
  assign line_request = active_request_q;

endmodule
