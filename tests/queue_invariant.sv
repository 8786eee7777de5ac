module queue_invariant (
  input logic clk,
  input logic rst_n,
  input logic head_valid,
  input logic head_point,
  input logic taps_ready,
  input logic tail_valid,
  input logic tail_load
);

  // an item held back behind a point that waits for its last tap is the fourth behind it, and
  // the queue would release that point as a drop
  items_behind_waiting_point: assert property (
    @(posedge clk) disable iff (!rst_n) !(head_valid && head_point && !taps_ready && tail_valid))
    else $error("an item is held back behind a point that waits for its last tap");

  // no start, end or anchor drop ever finds the queue full, so the tail is never loaded
  no_item_held_back: assert property (
    @(posedge clk) disable iff (!rst_n) !tail_load)
    else $error("an item other than a point finds the queue full and is held back");

endmodule

bind event_queue queue_invariant u_invariant (
  .clk        (clk),
  .rst_n      (rst_n),
  .head_valid (head_valid),
  .head_point (head_point),
  .taps_ready (taps_ready),
  .tail_valid (tail_valid_q),
  .tail_load  (tail_load)
);
