module delay_lines #(
  parameter int CHANNELS = 8,
  parameter int SAMPLE_BITS = 12,
  parameter int PORTS = 2,
  parameter int GROUPS = 4
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           sample_valid,
  input  logic [15:0]                                    sample_index,
  input  logic [CHANNELS*SAMPLE_BITS-1:0]                sample_data,
  output logic [15:0]                                    ring_count,
  input  logic                                           read_start,
  input  logic [15:0]                                    read_base,
  output logic [PORTS-1:0][CHANNELS*SAMPLE_BITS-1:0]      taps
);

  localparam int DEPTH = 16;
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // ring addressed by sample index
  // a released point's oldest tap is at most 12 samples old and is read three cycles later, so 16 entries hold it
  logic [CHANNELS*SAMPLE_BITS-1:0] ring [DEPTH];
  logic [ADDRESS_BITS-1:0]         write_address;

  assign write_address = sample_index[ADDRESS_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        ring[entry] <= '0;
      end
      ring_count <= '0;
    end else if (sample_valid) begin
      ring[write_address] <= sample_data;
      ring_count <= sample_index + 16'd1;
    end
  end

  // read addresses, one copy for each lane pair, first half of the taps then the second
  logic        read_second;
  logic [15:0] oldest_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_second <= 1'b0;
      oldest_tap <= '0;
    end else begin
      read_second <= read_start;
      if (read_start) begin
        oldest_tap <= read_base - 16'd1;
      end
    end
  end

  // no tap overwritten when the first half is read
  always_ff @(posedge clk) begin
    if (read_second) begin
      assert (16'(ring_count - oldest_tap) <= 16'(DEPTH))
        else $error("delay lines: sample %0d read after %0d samples were written", oldest_tap, ring_count);
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int WIDTH = SAMPLE_BITS * CHANNELS / GROUPS;

    (* keep *) logic [PORTS-1:0][ADDRESS_BITS-1:0] read_address;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_address <= '0;
      end else begin
        for (int port = 0; port < PORTS; port++) begin
          if (read_start) begin
            read_address[port] <= ADDRESS_BITS'(read_base - 16'd1 + 16'(port));
          end else if (read_second) begin
            read_address[port] <= read_address[port] + ADDRESS_BITS'(PORTS);
          end
        end
      end
    end

    // tap registers
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      logic [WIDTH-1:0] tap;

      always_ff @(posedge clk) begin
        tap <= ring[read_address[port]][WIDTH*group +: WIDTH];
      end

      assign taps[port][WIDTH*group +: WIDTH] = tap;
    end
  end

endmodule
