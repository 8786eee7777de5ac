module queue_checker
  import saintes_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        item_valid,
  input  grid_item_t  item,
  input  logic [15:0] ring_count,
  input  logic        release_valid,
  input  grid_item_t  release_item,
  output int          errors,
  output int          releases,
  output int          points_released,
  output int          points_dropped
);

  grid_item_t  expected [$];
  logic [15:0] ring_previous;
  logic        release_previous;
  int          covered;

  initial begin
    errors = 0;
    releases = 0;
    points_released = 0;
    points_dropped = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("queue_checker %m: %s at %0t", text, $time);
    end
  endfunction

  // indices covered by the items at the front of the expected stream
  task automatic consume_drop(grid_item_t released);
    longint first;
    longint count;
    longint next;
    first = released.grid;
    count = released.value;
    next = first;
    while ((next < first + count) && (expected.size() != 0)) begin
      if (expected[0].kind == ITEM_POINT) begin
        if (expected[0].grid != next[31:0]) begin
          fail($sformatf("drop at %0d skips point %0d", next, expected[0].grid));
          return;
        end
        next++;
        points_dropped++;
        void'(expected.pop_front());
      end else if (expected[0].kind == ITEM_DROP) begin
        if (expected[0].value[31:0] == 32'd0) begin
          void'(expected.pop_front());
          continue;
        end
        if (expected[0].grid != next[31:0]) begin
          fail($sformatf("drop at %0d does not continue drop %0d", next, expected[0].grid));
          return;
        end
        next += expected[0].value;
        void'(expected.pop_front());
      end else begin
        fail($sformatf("drop %0d+%0d runs into a record item", first, count));
        return;
      end
    end
    if (next != first + count) begin
      fail($sformatf("drop %0d+%0d covers %0d indices", first, count, next - first));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      expected.delete();
      release_previous <= 1'b0;
    end else begin
      if (item_valid) begin
        expected.push_back(item);
      end
      release_previous <= release_valid && !release_previous;
      ring_previous <= ring_count;

      // a release right after another counts the events dropped behind the item released first
      if (release_valid && release_previous) begin
        if ((release_item.kind != ITEM_DROP) || (release_item.value == 34'd0)) begin
          fail("two releases in consecutive cycles");
        end
        for (longint i = 0; i < release_item.value; i++) begin
          if ((expected.size() == 0) || (expected[0].kind != ITEM_POINT)) begin
            fail($sformatf("a count of %0d dropped events finds no point", release_item.value));
            break;
          end
          points_dropped++;
          void'(expected.pop_front());
        end
      end else if (release_valid) begin
        releases++;
        if (expected.size() == 0) begin
          fail("release without an item");
        end else if (release_item.kind == ITEM_POINT) begin
          logic [15:0] margin;
          margin = ring_previous - (release_item.value[33:18] + 16'(TAPS - 2));
          if (margin[15] || (margin == 16'd0)) begin
            fail("point released before its last tap");
          end
          if (expected[0] != release_item) begin
            fail($sformatf("point %0d released, %0d expected", release_item.grid, expected[0].grid));
          end
          points_released++;
          void'(expected.pop_front());
        end else if (release_item.kind == ITEM_DROP) begin
          // a drop in a release slot is the loop's own, or a point that waited for its last tap
          // while an item was held back
          if ((expected[0].kind == ITEM_DROP) && (expected[0] == release_item)) begin
            void'(expected.pop_front());
          end else if ((release_item.value != 34'd1) || (expected[0].kind != ITEM_POINT)) begin
            fail($sformatf("dropped events %0d+%0d take a release slot", release_item.grid, release_item.value));
            consume_drop(release_item);
          end else begin
            logic [15:0] margin;
            margin = ring_previous - (expected[0].value[33:18] + 16'(TAPS - 2));
            if (!margin[15] && (margin != 16'd0)) begin
              fail($sformatf("point %0d released as a drop with its taps received", expected[0].grid));
            end
            consume_drop(release_item);
          end
        end else begin
          if (expected[0] != release_item) begin
            fail($sformatf("item kind %0d released out of order", release_item.kind));
          end
          void'(expected.pop_front());
        end
      end
    end
  end

endmodule
