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
  grid_item_t          entry_q [DEPTH];
  logic [GAP_BITS-1:0] gap_q [DEPTH];
  logic [2:0]          count_q;
  logic                released_q;
  logic [GAP_BITS-1:0] released_gap_q;

  // an item other than a point that found no place, written at the next free place
  logic                tail_valid_q;
  grid_item_t          tail_q;
  logic [GAP_BITS-1:0] tail_gap_q;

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
  // A point that finds no place is dropped and counted behind the item ahead of it, so it
  // takes neither an entry nor a release slot.
  logic                drop;
  logic                write_valid;
  grid_item_t          write_item;
  logic [GAP_BITS-1:0] write_gap;
  logic                tail_load;
  logic                tail_count;
  logic                last_count;

  assign drop = item_valid && (item.kind == ITEM_POINT) && (tail_valid_q || !room);

  always_comb begin
    write_valid = 1'b0;
    write_item = item;
    write_gap = '0;
    tail_load = 1'b0;
    tail_count = 1'b0;
    last_count = 1'b0;

    if (tail_valid_q) begin
      if (room) begin
        write_valid = 1'b1;
        write_item = tail_q;
        write_gap = tail_gap_q + GAP_BITS'(drop);
        tail_load = item_valid && (item.kind != ITEM_POINT);
      end else begin
        tail_count = drop;
      end
    end else if (item_valid) begin
      if (room) begin
        write_valid = 1'b1;
      end else if (drop) begin
        last_count = 1'b1;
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
        gap_q[i] <= '0;
      end
      count_q <= '0;
      released_q <= 1'b0;
      released_gap_q <= '0;
      tail_valid_q <= 1'b0;
      tail_q <= '0;
      tail_gap_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_valid && (write_index == 3'(i))) begin
          entry_q[i] <= write_item;
          gap_q[i] <= write_gap;
        end else if (release_now && (i < DEPTH - 1)) begin
          entry_q[i] <= entry_q[(i + 1) % DEPTH];
          gap_q[i] <= gap_q[(i + 1) % DEPTH];
        end
      end
      if (last_count) begin
        gap_q[DEPTH-1] <= gap_q[DEPTH-1] + 1'b1;
      end
      count_q <= count_q - {2'd0, release_now} + {2'd0, write_valid};
      released_q <= release_now;
      if (release_now) begin
        released_gap_q <= gap_q[0];
      end

      if (tail_load) begin
        tail_valid_q <= 1'b1;
        tail_q <= item;
        tail_gap_q <= '0;
      end else if (write_valid && tail_valid_q) begin
        tail_valid_q <= 1'b0;
      end else if (tail_count) begin
        tail_gap_q <= tail_gap_q + 1'b1;
      end
    end
  end

  // Drops gather behind one entry only between two releases. Every point comes from a sample
  // that has been received, so while the head waits for its last tap hardly any point arrives.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((last_count && (gap_q[DEPTH-1] == '1)) || (tail_count && (tail_gap_q == '1))))
        else $error("event queue: the count of events dropped behind an entry overflows");
    end
  end

  // registered release, and in the cycle after it the count of events dropped behind the
  // released item, which the resampler passes on as a drop
  logic gap_now;

  assign gap_now = released_q && (released_gap_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_item <= '0;
    end else begin
      release_valid <= release_now || gap_now;
      if (release_now) begin
        release_item <= head;
        if (head_point && !taps_ready) begin
          release_item.kind <= ITEM_DROP;
          release_item.value <= 34'd1;
        end
      end else if (gap_now) begin
        release_item.kind <= ITEM_DROP;
        release_item.value <= 34'(released_gap_q);
      end
    end
  end

endmodule
