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

  localparam int DEPTH = 19;
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // ring in the order of arrival, the next sample written at write_address
  // A point can wait nine cycles in a full queue and has its oldest tap read four cycles after
  // its release, when that tap is 15 samples older than the newest sample plus the point's own
  // distance behind N, so 19 entries cover a point up to three samples behind N.
  logic [CHANNELS*SAMPLE_BITS-1:0] ring [DEPTH];
  logic [ADDRESS_BITS-1:0]         write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        ring[entry] <= '0;
      end
      write_address <= '0;
      ring_count <= '0;
    end else if (sample_valid) begin
      ring[write_address] <= sample_data;
      write_address <= (write_address == ADDRESS_BITS'(DEPTH - 1)) ? '0 : write_address + 1'b1;
      ring_count <= sample_index + 16'd1;
    end
  end

  // place of the oldest tap, found from its distance to the next sample, which lies within the ring
  logic [ADDRESS_BITS-1:0] oldest_distance;
  logic [ADDRESS_BITS:0]   oldest_difference;
  logic [ADDRESS_BITS-1:0] oldest_address;

  assign oldest_distance = ADDRESS_BITS'(ring_count - read_base + 16'd1);
  assign oldest_difference = {1'b0, write_address} - {1'b0, oldest_distance};
  assign oldest_address = oldest_difference[ADDRESS_BITS] ? ADDRESS_BITS'(oldest_difference + (ADDRESS_BITS + 1)'(DEPTH))
                                                          : oldest_difference[ADDRESS_BITS-1:0];

  function automatic logic [ADDRESS_BITS-1:0] ring_step(input logic [ADDRESS_BITS-1:0] address, input int step);
    logic [ADDRESS_BITS:0] sum;
    sum = {1'b0, address} + (ADDRESS_BITS + 1)'(step);
    return (sum >= (ADDRESS_BITS + 1)'(DEPTH)) ? ADDRESS_BITS'(sum - (ADDRESS_BITS + 1)'(DEPTH)) : sum[ADDRESS_BITS-1:0];
  endfunction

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

  // the first half of the taps has been written and none of them overwritten when it is read
  logic [15:0] tap_distance;

  assign tap_distance = ring_count - oldest_tap;

  always_ff @(posedge clk) begin
    if (read_second) begin
      assert ((tap_distance >= 16'(PORTS)) && (tap_distance <= 16'(DEPTH)))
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
            read_address[port] <= ring_step(oldest_address, port);
          end else if (read_second) begin
            read_address[port] <= ring_step(read_address[port], PORTS);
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
