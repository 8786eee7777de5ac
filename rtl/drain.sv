module drain
  import saintes_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 out_rst_n,
  input  logic                 test_mode,

  // sample banks, port B
  output logic                 sample_read_en,
  output logic [8:0]           sample_read_addr,
  input  logic [LANES*32-1:0]  sample_read_data,
  input  logic [10:0]          sample_write_gray,
  output logic [10:0]          sample_read_gray,

  // axis bank, port B
  output logic                 axis_read_en,
  output logic [8:0]           axis_read_addr,
  input  logic [31:0]          axis_read_data,
  input  logic [7:0]           axis_write_gray,
  output logic [7:0]           axis_read_gray,

  // stream to the DMA engine
  output logic [127:0]         drain_data,
  output logic                 drain_kind,
  output logic                 drain_valid,
  input  logic                 drain_ready,
  output logic                 sweep_done
);

  localparam int BEAT_DEPTH = 4;
  localparam int BEAT_WIDTH = 129;
  localparam logic [3:0] BEAT_CREDITS = 4'd4;

  // write pointers from the FIFO writer
  logic [10:0] sample_write_gray_sync;
  logic [10:0] sample_write_pointer;
  logic [7:0]  axis_write_gray_sync;
  logic [7:0]  axis_write_pointer;

  sync2 #(
    .WIDTH (11)
  ) u_sample_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_write_gray),
    .q     (sample_write_gray_sync)
  );

  gray_to_binary #(
    .WIDTH (11)
  ) u_sample_write_decode (
    .gray   (sample_write_gray_sync),
    .binary (sample_write_pointer)
  );

  sync2 #(
    .WIDTH (8)
  ) u_axis_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (axis_write_gray),
    .q     (axis_write_gray_sync)
  );

  gray_to_binary #(
    .WIDTH (8)
  ) u_axis_write_decode (
    .gray   (axis_write_gray_sync),
    .binary (axis_write_pointer)
  );

  // points present
  // a word whose second half is not written yet is read only after the write pointer has
  // been still for eight cycles, which is how the last point of a sweep is delivered
  logic [31:0] points_issued_q;
  logic [10:0] sample_level;
  logic        word_partial;
  logic [10:0] write_pointer_seen_q;
  logic [3:0]  still_cycles_q;
  logic        point_ready;

  assign sample_level = sample_write_pointer - points_issued_q[10:0];
  assign word_partial = !points_issued_q[0] && (sample_level == 11'd1);
  assign point_ready = (sample_level != 11'd0) && (!word_partial || still_cycles_q[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_seen_q <= '0;
      still_cycles_q <= '0;
    end else begin
      write_pointer_seen_q <= sample_write_pointer;
      if (sample_write_pointer != write_pointer_seen_q) begin
        still_cycles_q <= '0;
      end else if (!still_cycles_q[3]) begin
        still_cycles_q <= still_cycles_q + 4'd1;
      end
    end
  end

  // axis record prefetch into the head register
  logic [7:0]   record_pointer_q;
  logic         fetch_active_q;
  logic [1:0]   fetch_word_q;
  logic         prefetch_busy_q;
  logic         head_valid_q;
  logic [127:0] head_q;
  logic         fetch_start;
  logic         records_waiting;

  assign records_waiting = record_pointer_q != axis_write_pointer;
  assign fetch_start = !head_valid_q && !prefetch_busy_q && records_waiting;

  logic         axis_stage1_q;
  logic [1:0]   axis_word1_q;
  logic         axis_stage2_q;
  logic [1:0]   axis_word2_q;
  logic         axis_stage3_q;
  logic [1:0]   axis_word3_q;
  logic [31:0]  axis_capture_q;
  logic         axis_read_en_q;
  logic [8:0]   axis_read_addr_q;
  logic         axis_issue;

  assign axis_issue = fetch_active_q;

  // stream order
  logic        sample_stage1_q;
  logic        sample_half1_q;
  logic        sample_stage2_q;
  logic        sample_half2_q;
  logic        sample_stage3_q;
  logic        sample_half3_q;
  logic [2:0]  beat_count_q;
  logic [2:0]  in_flight;
  logic        credit;
  logic signed [31:0] stamp_distance;
  logic        record_due;
  logic        issue_record;
  logic        issue_point;
  logic        beat_pop;

  assign in_flight = {2'd0, sample_stage1_q} + {2'd0, sample_stage2_q} + {2'd0, sample_stage3_q};
  assign credit = ({1'b0, beat_count_q} + {1'b0, in_flight}) < BEAT_CREDITS;
  assign stamp_distance = $signed(points_issued_q - head_q[127:96]);
  assign record_due = head_valid_q && (stamp_distance >= 0);

  // a record enters the beat queue directly once the reads ahead of it have landed, and a
  // point waits while a record is still being fetched, since that record may come first
  assign issue_record = record_due && (in_flight == 3'd0) && credit;
  assign issue_point = !record_due && point_ready && credit && (head_valid_q || (!records_waiting && !prefetch_busy_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pointer_q <= '0;
      fetch_active_q <= 1'b0;
      fetch_word_q <= '0;
      prefetch_busy_q <= 1'b0;
      head_valid_q <= 1'b0;
      axis_stage1_q <= 1'b0;
      axis_stage2_q <= 1'b0;
      axis_stage3_q <= 1'b0;
      axis_word1_q <= '0;
      axis_word2_q <= '0;
      axis_word3_q <= '0;
    end else begin
      if (fetch_start) begin
        fetch_active_q <= 1'b1;
        prefetch_busy_q <= 1'b1;
        fetch_word_q <= '0;
      end else if (fetch_active_q) begin
        fetch_word_q <= fetch_word_q + 2'd1;
        if (fetch_word_q == 2'd3) begin
          fetch_active_q <= 1'b0;
        end
      end

      axis_stage1_q <= axis_issue;
      axis_word1_q <= fetch_word_q;
      axis_stage2_q <= axis_stage1_q;
      axis_word2_q <= axis_word1_q;
      axis_stage3_q <= axis_stage2_q;
      axis_word3_q <= axis_word2_q;

      if (axis_stage3_q && (axis_word3_q == 2'd3)) begin
        head_valid_q <= 1'b1;
        prefetch_busy_q <= 1'b0;
        record_pointer_q <= record_pointer_q + 8'd1;
      end else if (issue_record) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // one constant slice per word: a variable part-select write is emitted by Yosys in a form
  // that Verilator simulates wrongly, which the mutant runs would then inherit
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (axis_stage3_q && (axis_word3_q == 2'(word))) begin
        head_q[32*word +: 32] <= axis_capture_q;
      end
    end
  end

  // sample read pipeline: address, macro access, capture, beat queue
  logic                sample_read_en_q;
  logic [8:0]          sample_read_addr_q;
  logic [LANES*32-1:0] sample_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points_issued_q <= '0;
      sample_stage1_q <= 1'b0;
      sample_stage2_q <= 1'b0;
      sample_stage3_q <= 1'b0;
      sample_half1_q <= 1'b0;
      sample_half2_q <= 1'b0;
      sample_half3_q <= 1'b0;
    end else begin
      if (issue_point) begin
        points_issued_q <= points_issued_q + 32'd1;
      end
      sample_stage1_q <= issue_point;
      sample_half1_q <= points_issued_q[0];
      sample_stage2_q <= sample_stage1_q;
      sample_half2_q <= sample_half1_q;
      sample_stage3_q <= sample_stage2_q;
      sample_half3_q <= sample_half2_q;
    end
  end

  // macro inputs, cleared synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_read_en_q <= 1'b0;
      axis_read_en_q <= 1'b0;
    end else begin
      sample_read_en_q <= issue_point;
      axis_read_en_q <= axis_issue;
    end
  end

  always_ff @(posedge clk) begin
    sample_read_addr_q <= points_issued_q[9:1];
    axis_read_addr_q <= {record_pointer_q[6:0], fetch_word_q};
  end

  // capture at the macro outputs
  always_ff @(posedge clk) begin
    sample_capture_q <= sample_read_data;
    axis_capture_q <= axis_read_data;
  end

  assign sample_read_en = sample_read_en_q;
  assign sample_read_addr = sample_read_addr_q;
  assign axis_read_en = axis_read_en_q;
  assign axis_read_addr = axis_read_addr_q;

  // read pointers to the writer
  logic [10:0] sample_read_gray_q;
  logic [7:0]  axis_read_gray_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_read_gray_q <= '0;
      axis_read_gray_q <= '0;
    end else begin
      sample_read_gray_q <= points_issued_q[10:0] ^ (points_issued_q[10:0] >> 1);
      axis_read_gray_q <= record_pointer_q ^ (record_pointer_q >> 1);
    end
  end

  assign sample_read_gray = sample_read_gray_q;
  assign axis_read_gray = axis_read_gray_q;

  // beat queue
  logic [127:0]          sample_beat;
  logic                  beat_push;
  logic [BEAT_WIDTH-1:0] beat_in;
  logic [BEAT_WIDTH-1:0] beat_q [BEAT_DEPTH];
  logic [1:0]            beat_head_q;
  logic [1:0]            beat_tail_q;
  logic                  beat_clk;
  logic                  skid_ready;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample_beat[16*lane +: 16] = sample_half3_q ? sample_capture_q[32*lane+16 +: 16] : sample_capture_q[32*lane +: 16];
    end
  end

  assign beat_push = sample_stage3_q || issue_record;
  assign beat_in = issue_record ? {1'b1, head_q} : {1'b0, sample_beat};
  assign beat_pop = (beat_count_q != 3'd0) && skid_ready;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_push),
    .test_mode (test_mode),
    .gclk      (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (beat_push) begin
      beat_q[beat_tail_q] <= beat_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_head_q <= '0;
      beat_tail_q <= '0;
      beat_count_q <= '0;
    end else begin
      if (beat_push) begin
        beat_tail_q <= beat_tail_q + 2'd1;
      end
      if (beat_pop) begin
        beat_head_q <= beat_head_q + 2'd1;
      end
      beat_count_q <= beat_count_q + {2'd0, beat_push} - {2'd0, beat_pop};
    end
  end

  // output stage, kept through an acquisition reset
  logic [BEAT_WIDTH-1:0] out_beat;

  skid_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_skid (
    .clk         (clk),
    .rst_n       (out_rst_n),
    .flush_rst_n (rst_n),
    .in_valid    (beat_count_q != 3'd0),
    .in_ready    (skid_ready),
    .in_data     (beat_q[beat_head_q]),
    .out_valid   (drain_valid),
    .out_ready   (drain_ready),
    .out_data    (out_beat)
  );

  assign drain_kind = out_beat[128];
  assign drain_data = out_beat[127:0];

  // end record transferred
  logic sweep_done_q;

  always_ff @(posedge clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      sweep_done_q <= 1'b0;
    end else begin
      sweep_done_q <= drain_valid && drain_ready && drain_kind && (drain_data[31:28] == 4'd4);
    end
  end

  assign sweep_done = sweep_done_q;

endmodule
