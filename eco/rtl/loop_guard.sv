module loop_guard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  threshold,
  input  logic        locked,
  input  logic        anchored,
  input  logic        crossing,
  input  logic [21:0] error,
  output logic        crossing_pass,
  output logic        invalid
);

  // errors are compared in 1/64 sample within a window of +-2 samples
  localparam int WIDTH = 8;

  logic             tripped_q;
  logic [1:0]       clean_q;
  logic [WIDTH-1:0] reference_q;

  logic             enabled;
  logic             wide;
  logic [WIDTH:0]   offset;
  logic [WIDTH-1:0] magnitude;
  logic             outside;
  logic             trip;
  logic             anchor;
  logic             release_now;

  assign enabled = threshold != 6'd0;
  assign wide = (error[21:WIDTH-1] != '0) && (error[21:WIDTH-1] != '1);

  // the reference counts only while tripped, so one compare serves the trip and the clean test
  assign offset = {error[WIDTH-1], error[WIDTH-1:0]}
                  - ({reference_q[WIDTH-1], reference_q} & {(WIDTH+1){tripped_q}});

  // |offset| > threshold, with the magnitude taken as the one's complement plus the sign
  assign magnitude = offset[WIDTH-1:0] ^ {WIDTH{offset[WIDTH]}};
  assign outside = wide || (offset[WIDTH] != offset[WIDTH-1])
                   || ({1'b0, magnitude} + {{WIDTH{1'b0}}, offset[WIDTH]} > {3'd0, threshold});

  assign trip = !tripped_q && enabled && locked && outside;
  assign anchor = trip || (tripped_q && outside);
  assign release_now = tripped_q && !outside && (clean_q == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tripped_q <= 1'b0;
      clean_q <= '0;
      reference_q <= '0;
    end else if (!anchored || !enabled) begin
      tripped_q <= 1'b0;
      clean_q <= '0;
    end else if (crossing) begin
      if (anchor) begin
        tripped_q <= 1'b1;
        clean_q <= '0;
        reference_q <= error[WIDTH-1:0];
      end else if (release_now) begin
        tripped_q <= 1'b0;
        clean_q <= '0;
      end else if (tripped_q) begin
        clean_q <= clean_q + 2'd1;
      end
    end
  end

  // the crossing that completes the fourth clean one is passed, so its correction is the release
  assign crossing_pass = crossing && !anchor && (!tripped_q || release_now);
  assign invalid = tripped_q;

endmodule
