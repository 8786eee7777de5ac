module queue_stress
  import saintes_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int          stall_percent,
  output logic        item_valid,
  output grid_item_t  item,
  output logic [15:0] ring_count
);

  // items in the pattern the loop produces: start, an optional drop, points at
  // least one cycle apart with pairs in consecutive cycles, end; an item other
  // than a point never follows another item in the next cycle, and each point
  // belongs to its own sample, which has been received
  typedef enum int {
    STRESS_IDLE,
    STRESS_DROP,
    STRESS_POINTS,
    STRESS_END
  } stress_t;

  stress_t     state;
  int          wait_cycles;
  int          points_left;
  logic [31:0] grid;
  logic [11:0] sweep;
  logic [15:0] sample;
  logic        last_item;
  logic        last_end;
  logic        room;
  logic        last_point;
  int          stall_left;
  int          point_percent;

  assign room = !last_item;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STRESS_IDLE;
      wait_cycles <= 20;
      item_valid <= 1'b0;
      item <= '0;
      grid <= '0;
      sweep <= '0;
      sample <= 16'd10;
      last_item <= 1'b0;
      last_end <= 1'b0;
      last_point <= 1'b0;
      ring_count <= '0;
      stall_left <= 0;
      point_percent <= 50;
    end else begin
      item_valid <= 1'b0;
      last_item <= 1'b0;
      last_end <= 1'b0;
      last_point <= 1'b0;

      // samples arrive with long stalls now and then
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
      end else if ($urandom_range(99) < stall_percent) begin
        stall_left <= $urandom_range(300);
      end else if (($urandom_range(3) != 0) && (ring_count < sample + 16'd3)) begin
        ring_count <= ring_count + 16'd1;
      end

      if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end else begin
        case (state)
          STRESS_IDLE: begin
            if (room) begin
              item_valid <= 1'b1;
              item.kind <= ITEM_START;
              item.sweep <= sweep + 12'd1;
              item.grid <= '0;
              item.value <= 34'h0080000;
              sweep <= sweep + 12'd1;
              last_item <= 1'b1;
              grid <= '0;
              points_left <= $urandom_range(40);
              point_percent <= $urandom_range(30, 90);
              state <= ($urandom_range(1) == 0) ? STRESS_DROP : STRESS_POINTS;
              wait_cycles <= 1 + $urandom_range(4);
            end
          end
          STRESS_DROP: begin
            if (room) begin
              logic [31:0] count;
              count = 1 + $urandom_range(5);
              item_valid <= 1'b1;
              item.kind <= ITEM_DROP;
              item.sweep <= sweep;
              item.grid <= '0;
              item.value <= {2'b00, count};
              grid <= count;
              last_item <= 1'b1;
              state <= STRESS_POINTS;
            end
          end
          STRESS_POINTS: begin
            if (points_left == 0) begin
              state <= STRESS_END;
            end else if ((ring_count > sample) && (!last_point || ($urandom_range(1) == 0))) begin
              if ($urandom_range(99) < point_percent) begin
                item_valid <= 1'b1;
                item.kind <= ITEM_POINT;
                item.sweep <= sweep;
                item.grid <= grid;
                item.value <= {sample - 16'd1, 6'($urandom_range(63)), 12'd0};
                grid <= grid + 32'd1;
                points_left <= points_left - 1;
                last_item <= 1'b1;
                last_point <= 1'b1;
                sample <= sample + 16'd1;
              end
            end
          end
          STRESS_END: begin
            if (room) begin
              item_valid <= 1'b1;
              item.kind <= ITEM_END;
              last_end <= 1'b1;
              item.sweep <= sweep;
              item.grid <= grid;
              item.value <= '0;
              last_item <= 1'b1;
              state <= STRESS_IDLE;
              wait_cycles <= ($urandom_range(3) == 0) ? 0 : $urandom_range(40);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
