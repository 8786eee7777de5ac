module coef_distribution
  import saintes_pkg::*;
#(
  parameter int TAPS = 3,
  parameter int COEF_BITS = 16,
  parameter int PORTS = 2,
  parameter int PAIRS = 4
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     lane_read,
  input  logic [5:0]                               lane_phase,
  input  logic                                     coef_request_valid,
  input  table_request_t                           coef_request,
  output logic                                     coef_request_done,
  output logic [31:0]                              coef_request_data,
  output logic                                     coef_table_en,
  output logic                                     coef_table_we,
  output logic [5:0]                               coef_table_addr,
  output logic [63:0]                              coef_table_wdata,
  output logic [63:0]                              coef_table_wmask,
  input  logic [63:0]                              coef_table_rdata,
  output logic [PAIRS-1:0]                         pair_start,
  output logic [PAIRS-1:0][PORTS-1:0][COEF_BITS-1:0] pair_coefficients
);

  localparam int SECOND = TAPS - PORTS;

  // a software request is taken once and waits while a lane read has the table
  logic request_busy;
  logic request_waiting;
  logic request_new;
  logic request_grant;

  assign request_new = coef_request_valid & ~request_busy;
  assign request_grant = (request_new | request_waiting) & ~lane_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_busy <= 1'b0;
      request_waiting <= 1'b0;
    end else begin
      request_busy <= request_new | (request_busy & ~coef_request_done);
      request_waiting <= (request_new | request_waiting) & lane_read;
    end
  end

  // macro inputs, cleared synchronously so that a reset moves no pin between clock edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_table_en <= 1'b0;
      coef_table_we <= 1'b0;
      coef_table_addr <= '0;
      coef_table_wdata <= '0;
      coef_table_wmask <= '0;
    end else begin
      coef_table_en <= lane_read | request_grant;
      coef_table_we <= request_grant & coef_request.write;
      coef_table_addr <= lane_read ? lane_phase : coef_request.row;
      coef_table_wdata <= {2{coef_request.data}};
      coef_table_wmask <= coef_request.high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // owner of each access, up to the cycle in which its row is captured
  logic [2:0] lane_access;
  logic [2:0] request_access;
  logic [2:0] request_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_access <= '0;
      request_access <= '0;
      request_high <= '0;
    end else begin
      lane_access <= {lane_access[1:0], lane_read};
      request_access <= {request_access[1:0], request_grant};
      request_high <= {request_high[1:0], coef_request.high};
    end
  end

  // table output, captured at the macro pins
  logic [63:0]                      table_row;
  logic [TAPS-1:0][COEF_BITS-1:0]   row_taps;

  always_ff @(posedge clk) begin
    table_row <= coef_table_rdata;
  end

  assign row_taps = table_row[TAPS*COEF_BITS-1:0];

  // software completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_request_done <= 1'b0;
      coef_request_data <= '0;
    end else begin
      coef_request_done <= request_access[2];
      if (request_access[2]) begin
        coef_request_data <= request_high[2] ? table_row[63:32] : table_row[31:0];
      end
    end
  end

  // copies next to each lane pair, the second half of the taps moving into the first after one cycle
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    (* keep *) logic                                start_copy;
    (* keep *) logic [PORTS-1:0][COEF_BITS-1:0]     first_copy;
    (* keep *) logic [SECOND-1:0][COEF_BITS-1:0]    second_copy;
    logic [PORTS-1:0][COEF_BITS-1:0]                shifted;

    assign shifted = (PORTS*COEF_BITS)'(second_copy);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_copy <= 1'b0;
      end else begin
        start_copy <= lane_access[2];
      end
    end

    always_ff @(posedge clk) begin
      first_copy <= lane_access[2] ? row_taps[PORTS-1:0] : shifted;
      second_copy <= row_taps[TAPS-1:PORTS];
    end

    assign pair_start[pair] = start_copy;
    assign pair_coefficients[pair] = first_copy;
  end

endmodule
