module event_queue
  import saintes_pkg::*;
#(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        item_valid,
  input  grid_item_t  item,
  input  logic [15:0] ring_count,
  output logic        release_valid,
  output grid_item_t  release_item
);

  localparam int DEPTH = 4;

  // entry 0 is the head
  grid_item_t entry_q [DEPTH];
  logic [2:0] count_q;
  logic       released_q;

  // an item that found no place: a drop that later dropped points join, or
  // an item other than a point, which is written at the next free place
  logic       tail_valid_q;
  grid_item_t tail_q;

  // release of the head
  grid_item_t  head;
  logic        head_valid;
  logic        head_point;
  logic [15:0] last_tap;
  logic [15:0] tap_margin;
  logic        taps_ready;
  logic        release_now;
  logic        room;

  assign head = entry_q[0];
  assign head_valid = count_q != 3'd0;
  assign head_point = head.kind == ITEM_POINT;
  assign last_tap = head.value[33:18] + 16'(TAPS - 2);
  assign tap_margin = ring_count - last_tap;
  assign taps_ready = !tap_margin[15] && (tap_margin != 16'd0);

  // a point that waits for its taps while an item is held back is released as
  // a drop, so that items other than points are never lost
  assign release_now = head_valid && !released_q && (!head_point || taps_ready || tail_valid_q);
  assign room = (count_q != 3'(DEPTH)) || release_now;

  // writes, at most one per cycle
  logic       tail_drop;
  logic       merge;
  logic       write_valid;
  grid_item_t write_item;
  logic       tail_load;
  grid_item_t tail_next;

  assign tail_drop = tail_q.kind == ITEM_DROP;

  always_comb begin
    merge = 1'b0;
    write_valid = 1'b0;
    write_item = item;
    tail_load = 1'b0;
    tail_next = item;
    if (item.kind == ITEM_POINT) begin
      tail_next.kind = ITEM_DROP;
      tail_next.value = 34'd1;
    end

    if (tail_valid_q) begin
      if (item_valid && (item.kind == ITEM_POINT) && tail_drop) begin
        merge = 1'b1;
      end else if (room) begin
        write_valid = 1'b1;
        write_item = tail_q;
        tail_load = 1'b1;
      end
    end else if (item_valid) begin
      if (room) begin
        write_valid = 1'b1;
      end else begin
        tail_load = 1'b1;
      end
    end
  end

  // shift on release, write behind the last entry
  logic [2:0] write_index;

  assign write_index = count_q - {2'd0, release_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_q[i] <= '0;
      end
      count_q <= '0;
      released_q <= 1'b0;
      tail_valid_q <= 1'b0;
      tail_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_valid && (write_index == 3'(i))) begin
          entry_q[i] <= write_item;
        end else if (release_now && (i < DEPTH - 1)) begin
          entry_q[i] <= entry_q[(i + 1) % DEPTH];
        end
      end
      count_q <= count_q - {2'd0, release_now} + {2'd0, write_valid};
      released_q <= release_now;

      if (merge) begin
        tail_q.value <= tail_q.value + 34'd1;
      end else if (tail_load) begin
        tail_valid_q <= item_valid;
        tail_q <= tail_next;
      end
    end
  end

  // registered release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_item <= '0;
    end else begin
      release_valid <= release_now;
      if (release_now) begin
        release_item <= head;
        if (head_point && !taps_ready) begin
          release_item.kind <= ITEM_DROP;
          release_item.value <= 34'd1;
        end
      end
    end
  end

endmodule
