module fifo_writer
  import saintes_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   count_rst_n,

  // grid items and lane results
  input  logic                   result_valid,
  input  grid_item_t             result_item,
  input  logic [LANES*16-1:0]    result_data,
  input  logic                   line_valid,
  input  line_record_t           line_record,
  input  logic                   line_drop,
  output logic                   line_written,
  output line_record_t           written_line,
  input  logic                   sweep_accept,
  output logic                   sweep_slots_ok,

  // sample banks, port A
  output logic                   sample_write_en,
  output logic [8:0]             sample_write_addr,
  output logic [LANES*16-1:0]    sample_write_data,
  output logic [31:0]            sample_write_mask,
  output logic [10:0]            sample_write_gray,
  input  logic [10:0]            sample_read_gray,

  // axis bank, port A
  output logic                   axis_write_en,
  output logic [8:0]             axis_write_addr,
  output logic [31:0]            axis_write_data,
  output logic [7:0]             axis_write_gray,
  input  logic [7:0]             axis_read_gray,

  output logic [15:0]            dropped_points,
  output logic [7:0]             dropped_lines
);

  localparam logic [3:0] RECORD_START = 4'd1;
  localparam logic [3:0] RECORD_LINE = 4'd2;
  localparam logic [3:0] RECORD_GAP = 4'd3;
  localparam logic [3:0] RECORD_END = 4'd4;
  localparam int BUFFER_DEPTH = 4;

  // read pointers from the drain
  logic [10:0] sample_read_gray_sync;
  logic [10:0] sample_read_pointer;
  logic [7:0]  axis_read_gray_sync;
  logic [7:0]  axis_read_pointer;

  sync2 #(
    .WIDTH (11)
  ) u_sample_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_read_gray),
    .q     (sample_read_gray_sync)
  );

  gray_to_binary #(
    .WIDTH (11)
  ) u_sample_read_decode (
    .gray   (sample_read_gray_sync),
    .binary (sample_read_pointer)
  );

  sync2 #(
    .WIDTH (8)
  ) u_axis_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (axis_read_gray),
    .q     (axis_read_gray_sync)
  );

  gray_to_binary #(
    .WIDTH (8)
  ) u_axis_read_decode (
    .gray   (axis_read_gray_sync),
    .binary (axis_read_pointer)
  );

  // The decoded pointers are registered, so the fill levels start from a flop rather than
  // behind the Gray decode. Each pointer is then seen one cycle later, which only delays a free slot.
  logic [10:0] sample_read_pointer_q;
  logic [7:0]  axis_read_pointer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_read_pointer_q <= '0;
      axis_read_pointer_q <= '0;
    end else begin
      sample_read_pointer_q <= sample_read_pointer;
      axis_read_pointer_q <= axis_read_pointer;
    end
  end

  // state
  logic [31:0]  points_written_q;
  logic [31:0]  sweep_points_q;
  logic         overflow_q;
  logic         gap_open_q;
  logic [31:0]  gap_first_q;
  logic [31:0]  gap_count_q;
  logic [11:0]  gap_sweep_q;
  logic [2:0]   reserved_q;
  logic [7:0]   record_tail_q;
  logic         start_pending_q;
  logic         start_buffered_q;
  logic         sweep_slots_ok_q;
  logic         gap_queued_q;
  logic         line_pending_q;
  line_record_t line_q;
  logic [15:0]  line_count_q;
  logic [11:0]  count_sweep_q;
  logic [15:0]  dropped_points_q;
  logic [7:0]   dropped_lines_q;

  logic [127:0] buffer_q [BUFFER_DEPTH];
  logic [1:0]   buffer_head_q;
  logic [1:0]   buffer_tail_q;
  logic [2:0]   buffer_count_q;
  logic [1:0]   word_q;
  logic [7:0]   axis_write_pointer_q;

  // item decode
  logic is_point;
  logic is_drop;
  logic is_start;
  logic is_end;

  assign is_point = result_valid && (result_item.kind == ITEM_POINT);
  assign is_drop = result_valid && (result_item.kind == ITEM_DROP);
  assign is_start = result_valid && (result_item.kind == ITEM_START);
  assign is_end = result_valid && (result_item.kind == ITEM_END);

  // fill levels
  logic [10:0]       sample_level;
  logic              sample_full;
  logic              sample_half_empty;
  logic [7:0]        records_used;
  logic signed [9:0] spare;
  logic              buffer_empty;

  // a word is free only when both of its points have been read, so the drain never reads a
  // word while its other half is rewritten
  assign sample_level = points_written_q[10:0] - {sample_read_pointer_q[10:1], 1'b0};
  assign sample_full = sample_level[10];
  assign sample_half_empty = sample_level <= 11'd512;
  assign records_used = record_tail_q - axis_read_pointer_q;
  assign buffer_empty = buffer_count_q == 3'd0;

  // free record slots beyond every reservation, including one made in this cycle
  always_comb begin
    spare = 10'sd128 - $signed({2'b00, records_used}) - $signed({7'd0, reserved_q});
    if (sweep_accept) begin
      spare = spare - 10'sd3;
    end
  end

  // point, gap and line decisions
  logic gap_ready;
  logic point_write;
  logic point_drop;
  logic gap_with_point;
  logic gap_at_end;
  logic line_try;
  logic line_push;
  logic line_refused;
  logic line_overrun;
  logic [15:0] line_number;

  // a gap record queues behind at most two records, and behind others only once until the buffer
  // runs empty, so that an end with its gap and the next start still fit; it also needs a further
  // slot to reserve for the next gap, otherwise the point joins the open gap, which keeps one slot
  // reserved at all times
  assign gap_ready = (buffer_empty || ((buffer_count_q <= 3'd2) && !gap_queued_q)) && (spare >= 10'sd1);
  assign point_write = is_point && !sample_full && !overflow_q && (!gap_open_q || gap_ready);
  assign point_drop = is_point && !point_write;
  assign gap_with_point = point_write && gap_open_q;
  assign gap_at_end = is_end && gap_open_q;

  assign line_try = line_pending_q && buffer_empty && !result_valid;
  assign line_push = line_try && (spare >= 10'sd1);
  assign line_refused = line_try && !line_push;
  assign line_overrun = line_valid && line_pending_q && !line_try;
  assign line_number = (line_q.sweep == count_sweep_q) ? line_count_q : 16'd0;

  // records to queue, at most two in one cycle
  logic [127:0] gap_record;
  logic [127:0] start_record;
  logic [127:0] end_record;
  logic [127:0] line_entry;
  logic         push_first;
  logic         push_second;
  logic [127:0] first_record;
  logic [127:0] second_record;

  assign gap_record = {points_written_q, gap_count_q, gap_first_q, RECORD_GAP, gap_sweep_q, 16'd0};
  assign start_record = {points_written_q, 6'd0, result_item.value[25:0], 32'd0, RECORD_START, result_item.sweep, 16'd0};
  assign end_record = {points_written_q, sweep_points_q, result_item.grid, RECORD_END, result_item.sweep, 16'd0};
  assign line_entry = {points_written_q, line_q.centroid, line_q.width, 8'd0, line_q.grid, RECORD_LINE, line_q.sweep, line_number};

  always_comb begin
    push_first = 1'b0;
    push_second = 1'b0;
    first_record = gap_record;
    second_record = end_record;
    if (gap_with_point) begin
      push_first = 1'b1;
    end else if (is_start) begin
      push_first = 1'b1;
      first_record = start_record;
    end else if (is_end) begin
      push_first = 1'b1;
      push_second = gap_open_q;
      if (!gap_open_q) begin
        first_record = end_record;
      end
    end else if (line_push) begin
      push_first = 1'b1;
      first_record = line_entry;
    end
  end

  // record buffer write-out, one word per cycle
  logic [127:0] head_record;
  logic         head_done;
  logic         head_is_start;
  logic [31:0]  head_word;
  logic [1:0]   second_slot;

  assign head_record = buffer_q[buffer_head_q];
  assign head_done = !buffer_empty && (word_q == 2'd3);
  assign head_is_start = head_record[31:28] == RECORD_START;
  always_comb begin
    case (word_q)
      2'd0: head_word = head_record[31:0];
      2'd1: head_word = head_record[63:32];
      2'd2: head_word = head_record[95:64];
      default: head_word = head_record[127:96];
    endcase
  end
  assign second_slot = buffer_tail_q + 2'd1;

  always_ff @(posedge clk) begin
    if (push_first) begin
      buffer_q[buffer_tail_q] <= first_record;
    end
    if (push_second) begin
      buffer_q[second_slot] <= second_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head_q <= '0;
      buffer_tail_q <= '0;
      buffer_count_q <= '0;
      word_q <= '0;
      axis_write_pointer_q <= '0;
      record_tail_q <= '0;
      gap_queued_q <= 1'b0;
    end else begin
      buffer_tail_q <= buffer_tail_q + {1'b0, push_first} + {1'b0, push_second};
      record_tail_q <= record_tail_q + {7'd0, push_first} + {7'd0, push_second};
      buffer_count_q <= buffer_count_q + {2'd0, push_first} + {2'd0, push_second} - {2'd0, head_done};
      if (!buffer_empty) begin
        word_q <= word_q + 2'd1;
      end
      if (head_done) begin
        buffer_head_q <= buffer_head_q + 2'd1;
        axis_write_pointer_q <= axis_write_pointer_q + 8'd1;
      end
      if (gap_with_point && !buffer_empty) begin
        gap_queued_q <= 1'b1;
      end else if (buffer_empty) begin
        gap_queued_q <= 1'b0;
      end
    end
  end

  // reservations: start, gap and end slot for each accepted sweep
  logic [2:0] reserved_next;
  logic [7:0] record_tail_next;
  logic       start_pending_next;
  logic       start_buffered_next;
  logic signed [9:0] spare_next;

  always_comb begin
    reserved_next = reserved_q;
    if (sweep_accept) begin
      reserved_next = reserved_next + 3'd3;
    end
    if (is_start) begin
      reserved_next = reserved_next - 3'd1;
    end
    if (is_end) begin
      reserved_next = reserved_next - 3'd2;
    end
  end

  assign record_tail_next = record_tail_q + {7'd0, push_first} + {7'd0, push_second};
  assign start_pending_next = sweep_accept || (start_pending_q && !is_start);
  assign start_buffered_next = is_start || (start_buffered_q && !(head_done && head_is_start));
  assign spare_next = 10'sd128 - $signed({2'b00, record_tail_next - axis_read_pointer_q}) - $signed({7'd0, reserved_next});

  // a new sweep also waits until the start record of the previous one has left the buffer,
  // which with the gap rule above keeps the buffer within its four records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
      start_pending_q <= 1'b0;
      start_buffered_q <= 1'b0;
      sweep_slots_ok_q <= 1'b0;
    end else begin
      reserved_q <= reserved_next;
      start_pending_q <= start_pending_next;
      start_buffered_q <= start_buffered_next;
      sweep_slots_ok_q <= (spare_next >= 10'sd3) && !start_pending_next && !start_buffered_next;
    end
  end

  assign sweep_slots_ok = sweep_slots_ok_q;

  // points, gap and overflow
  logic [31:0] drop_amount;

  assign drop_amount = is_drop ? result_item.value[31:0] : 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points_written_q <= '0;
      sweep_points_q <= '0;
      overflow_q <= 1'b0;
      gap_open_q <= 1'b0;
      gap_first_q <= '0;
      gap_count_q <= '0;
      gap_sweep_q <= '0;
    end else begin
      if (point_write) begin
        points_written_q <= points_written_q + 32'd1;
        sweep_points_q <= sweep_points_q + 32'd1;
      end
      if (is_start) begin
        sweep_points_q <= '0;
      end

      if (point_drop && sample_full) begin
        overflow_q <= 1'b1;
      end else if (sample_half_empty) begin
        overflow_q <= 1'b0;
      end

      if (point_drop || is_drop) begin
        gap_open_q <= 1'b1;
        if (gap_open_q) begin
          gap_count_q <= gap_count_q + drop_amount;
        end else begin
          gap_first_q <= result_item.grid;
          gap_count_q <= drop_amount;
          gap_sweep_q <= result_item.sweep;
        end
      end else if (gap_with_point || gap_at_end) begin
        gap_open_q <= 1'b0;
      end
    end
  end

  // line records wait for an empty buffer, and only a recorded line takes a number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pending_q <= 1'b0;
      line_q <= '0;
      line_count_q <= '0;
      count_sweep_q <= '0;
    end else begin
      if (line_valid && (!line_pending_q || line_try)) begin
        line_pending_q <= 1'b1;
        line_q <= line_record;
      end else if (line_try) begin
        line_pending_q <= 1'b0;
      end
      if (line_push) begin
        line_count_q <= line_number + 16'd1;
        count_sweep_q <= line_q.sweep;
      end
    end
  end

  // the line finder writes the table row of a recorded line
  always_comb begin
    written_line = line_q;
    written_line.number = line_number;
  end

  assign line_written = line_push;

  // drop counts, cleared by the acquisition reset alone
  logic [32:0] points_sum;
  logic [9:0]  lines_sum;

  // the drop decision comes late through the fill levels, so it selects the finished sum
  assign points_sum = {17'd0, dropped_points_q} + {1'b0, drop_amount};
  assign lines_sum = {2'b00, dropped_lines_q} + {9'd0, line_refused} + {9'd0, line_overrun} + {9'd0, line_drop};

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      dropped_points_q <= '0;
      dropped_lines_q <= '0;
    end else begin
      if (point_drop || is_drop) begin
        dropped_points_q <= (points_sum > 33'h0_0000_ffff) ? 16'hffff : points_sum[15:0];
      end
      dropped_lines_q <= (lines_sum > 10'd255) ? 8'hff : lines_sum[7:0];
    end
  end

  assign dropped_points = dropped_points_q;
  assign dropped_lines = dropped_lines_q;

  // bank inputs, cleared synchronously so that a reset never moves them between edges
  logic                 sample_write_en_q;
  logic [8:0]           sample_write_addr_q;
  logic [LANES*16-1:0]  sample_write_data_q;
  logic [31:0]          sample_write_mask_q;
  logic                 axis_write_en_q;
  logic [8:0]           axis_write_addr_q;
  logic [31:0]          axis_write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_write_en_q <= 1'b0;
      axis_write_en_q <= 1'b0;
    end else begin
      sample_write_en_q <= point_write;
      axis_write_en_q <= !buffer_empty;
    end
  end

  always_ff @(posedge clk) begin
    sample_write_addr_q <= points_written_q[9:1];
    sample_write_data_q <= result_data;
    sample_write_mask_q <= points_written_q[0] ? 32'hffff_0000 : 32'h0000_ffff;
    axis_write_addr_q <= {axis_write_pointer_q[6:0], word_q};
    axis_write_data_q <= head_word;
  end

  assign sample_write_en = sample_write_en_q;
  assign sample_write_addr = sample_write_addr_q;
  assign sample_write_data = sample_write_data_q;
  assign sample_write_mask = sample_write_mask_q;
  assign axis_write_en = axis_write_en_q;
  assign axis_write_addr = axis_write_addr_q;
  assign axis_write_data = axis_write_data_q;

  // write pointers
  // the point pointer is held at the stamp of the oldest record still in the buffer and is
  // published two cycles after the axis pointer, so the drain never sees a point ahead of a
  // record that must precede it, and it steps by one point per cycle to stay a Gray code
  logic [10:0] point_limit;
  logic [10:0] point_limit_q;
  logic [10:0] point_published_q;
  logic [10:0] sample_write_gray_q;
  logic [7:0]  axis_write_gray_q;

  assign point_limit = buffer_empty ? points_written_q[10:0] : head_record[106:96];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_limit_q <= '0;
      point_published_q <= '0;
      sample_write_gray_q <= '0;
      axis_write_gray_q <= '0;
    end else begin
      point_limit_q <= point_limit;
      if (point_published_q != point_limit_q) begin
        point_published_q <= point_published_q + 11'd1;
      end
      sample_write_gray_q <= point_published_q ^ (point_published_q >> 1);
      axis_write_gray_q <= axis_write_pointer_q ^ (axis_write_pointer_q >> 1);
    end
  end

  assign sample_write_gray = sample_write_gray_q;
  assign axis_write_gray = axis_write_gray_q;

endmodule
