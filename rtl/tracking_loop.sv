module tracking_loop
  import saintes_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  settings_t   settings,
  input  logic        sample_valid,
  input  logic        sample_start,
  input  logic [15:0] sample_index,
  input  logic        cross_valid,
  input  logic [33:0] cross_position,
  input  logic        sweep_slots_ok,
  output logic        item_valid,
  output grid_item_t  item,
  output logic        sweep_accept,
  output logic        line_sample_valid,
  output logic [31:0] line_sample_grid,
  output logic [11:0] line_sample_sweep,
  output logic        line_search,
  output logic        sweep_active,
  output logic        anchored,
  output logic        locked,
  output logic        rate_limit,
  output logic        pair_miss,
  output logic [11:0] sweep_number,
  output logic [25:0] period,
  output logic [7:0]  skipped_sweeps
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_ANCHOR,
    PHASE_SKIP,
    PHASE_RUN
  } phase_t;

  localparam logic [25:0] PERIOD_MIN = 26'h0080000;
  localparam logic [25:0] PERIOD_MAX = 26'h3FFFFFF;
  localparam logic [17:0] CORRECTION_MAX = 18'h1FFFF;
  localparam logic [17:0] CORRECTION_MIN = 18'h20000;
  localparam logic [26:0] PERIOD_STEP_MAX = 27'h3FFFFFF;
  localparam logic [26:0] PERIOD_STEP_MIN = 27'h4000000;

  // sample and sweep start, cycles 1 and 2
  logic valid_1_q;
  logic valid_2_q;
  logic start_1_q;
  logic start_2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      start_1_q <= 1'b0;
      start_2_q <= 1'b0;
    end else begin
      valid_1_q <= sample_valid;
      valid_2_q <= valid_1_q;
      start_1_q <= sample_start;
      start_2_q <= start_1_q;
    end
  end

  // loop registers
  phase_t             phase_q;
  logic               pending_q;
  logic               anchor_wait_q;
  logic [1:0]         blind_q;
  logic [27:0]        d_q;
  logic [25:0]        period_q;
  logic [17:0]        c_q;
  logic [33:0]        csum_q;
  // n_q counts valid samples in step with the input stage, so sample_index is not needed
  logic [15:0]        n_q;
  logic [31:0]        grid_q;
  logic               grid_zero_q;
  logic [7:0]         k_q;
  logic [7:0]         k_count_q;
  logic [31:0]        multiple_q;
  logic [27:0]        anchor_q;
  logic [31:0]        crossing_q;
  logic [3:0]         lock_count_q;
  logic               rate_limit_q;
  logic [25:0]        start_t_init_q;
  logic               pair_miss_q;
  logic [11:0]        sweep_number_q;
  logic               sweep_seen_q;
  logic [7:0]         skipped_q;

  // sweep control
  logic valid_now;
  logic take;
  logic active;
  logic limit_reached;
  logic end_now;
  logic flush;
  logic running;
  logic accept_now;

  logic [5:0] since_take_q;
  logic       start_request;
  logic       start_early;

  // a sweep_start within 63 cycles of the last take is refused and counted,
  // which keeps the record writer's buffer of four records from overflowing
  assign valid_now = valid_2_q;
  assign start_request = start_2_q && settings.acq_en;
  assign start_early = start_request && (since_take_q != 6'd63);
  assign take = start_request && !start_early;
  assign active = (phase_q != PHASE_IDLE) && !pending_q;
  assign end_now = (active && (take || !settings.acq_en || limit_reached)) || (accept_now && take);
  assign flush = take || end_now;
  assign running = ((phase_q == PHASE_SKIP) || (phase_q == PHASE_RUN)) && !end_now;

  // item slots and their release, one item per cycle in grid order
  logic        drop_valid_q;
  logic        point_valid_q;
  logic [15:0] point_n_q;
  logic [27:0] point_dc_q;
  logic        end_valid_q;
  logic        item_last_q;

  logic        drop_ready;
  logic        point_ready;
  logic        end_ready;
  logic        start_ready;
  logic        reject_now;
  logic [31:0] grid_adjusted;
  logic [11:0] start_number;
  logic [33:0] point_position;

  // an item other than a point never follows another item in the next cycle,
  // so that the event queue can always place it; a start that is due when the
  // next sweep_start is taken is still issued, and that sweep ends at once
  assign drop_ready = drop_valid_q && !item_last_q;
  assign point_ready = point_valid_q && !drop_valid_q;
  assign end_ready = end_valid_q && !drop_valid_q && !point_valid_q && !item_last_q;
  assign start_ready = pending_q && !drop_valid_q && !point_valid_q && !end_valid_q && !item_last_q;
  assign accept_now = start_ready && sweep_slots_ok && settings.acq_en;
  assign reject_now = start_ready && !(sweep_slots_ok && settings.acq_en);

  // the grid counter is one ahead of a waiting point and of a drop that a point follows
  assign grid_adjusted = grid_q - {31'd0, point_valid_q};
  assign start_number = sweep_seen_q ? sweep_number_q + 12'd1 : 12'd0;
  assign point_position = {point_n_q, 18'd0} + {{6{point_dc_q[27]}}, point_dc_q};

  always_comb begin
    item = '0;
    item.sweep = sweep_number_q;
    if (drop_valid_q) begin
      item.kind = ITEM_DROP;
      item.value = {2'b00, grid_adjusted};
    end else if (point_valid_q) begin
      item.kind = ITEM_POINT;
      item.grid = grid_adjusted;
      item.value = point_position;
    end else if (end_valid_q) begin
      item.kind = ITEM_END;
      item.grid = grid_adjusted;
    end else begin
      item.kind = ITEM_START;
      item.sweep = start_number;
      item.value = {8'd0, start_t_init_q};
    end
  end

  assign item_valid = drop_ready || point_ready || end_ready || accept_now;
  assign sweep_accept = accept_now;

  // recurrence
  logic [27:0] correction_wide;
  logic [27:0] dc;
  logic [27:0] d_base;
  logic [27:0] d_period;
  logic        negative;
  logic        below_one;
  logic        skip;
  logic        grid_event;
  logic        step;

  assign correction_wide = {{10{c_q[17]}}, c_q};
  assign dc = d_q + correction_wide;
  assign d_base = d_q + correction_wide - {9'd0, valid_now, 18'd0};
  assign d_period = d_q + correction_wide - {9'd0, valid_now, 18'd0} + {2'b00, period_q};
  assign negative = dc[27];
  assign below_one = negative || (dc[26:18] == 9'd0);
  assign skip = running && (phase_q == PHASE_SKIP) && negative;
  assign grid_event = running && valid_now && below_one && !skip;
  assign step = skip || grid_event;

  // anchor
  logic        anchor_capture;
  logic        anchor_load;
  logic [9:0]  anchor_sample;
  logic [27:0] anchor_value;

  assign anchor_capture = cross_valid && !flush && !blind_q[0] && !blind_q[1] && (phase_q == PHASE_WAIT);
  assign anchor_load = (phase_q == PHASE_ANCHOR) && anchor_wait_q && (!pending_q || accept_now) && !end_now;
  assign anchor_sample = n_q[9:0] + {9'd0, valid_now};
  assign anchor_value = {anchor_q[27:18] - anchor_sample, anchor_q[17:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_q <= '0;
    end else if (anchor_load) begin
      d_q <= anchor_value;
    end else if (step) begin
      d_q <= d_period;
    end else begin
      d_q <= d_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      pending_q <= 1'b0;
      anchor_wait_q <= 1'b0;
      blind_q <= '0;
      anchor_q <= '0;
      n_q <= '0;
      since_take_q <= 6'd63;
    end else begin
      blind_q <= {blind_q[0], take};
      if (take) begin
        since_take_q <= '0;
      end else if (since_take_q != 6'd63) begin
        since_take_q <= since_take_q + 6'd1;
      end
      n_q <= n_q + {15'd0, valid_now};

      if (anchor_capture) begin
        anchor_q <= cross_position[27:0] + settings.d_init;
      end

      if (take) begin
        phase_q <= PHASE_WAIT;
        pending_q <= 1'b1;
      end else if (reject_now) begin
        phase_q <= PHASE_IDLE;
        pending_q <= 1'b0;
      end else if (end_now) begin
        phase_q <= PHASE_IDLE;
      end else begin
        if (accept_now) begin
          pending_q <= 1'b0;
        end
        case (phase_q)
          PHASE_WAIT: begin
            if (anchor_capture) begin
              phase_q <= PHASE_ANCHOR;
              anchor_wait_q <= 1'b0;
            end
          end
          PHASE_ANCHOR: begin
            anchor_wait_q <= 1'b1;
            if (anchor_load) begin
              phase_q <= PHASE_SKIP;
            end else if (anchor_wait_q) begin
              phase_q <= PHASE_WAIT;
            end
          end
          PHASE_SKIP: begin
            if (!negative) begin
              phase_q <= PHASE_RUN;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // skipped sweeps, saturating
  logic [8:0] skipped_sum;

  assign skipped_sum = {1'b0, skipped_q} + {8'd0, (take && pending_q && !accept_now) || reject_now} + {8'd0, start_early};

  // grid index, multiples of K and sweep numbers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_q <= '0;
      grid_zero_q <= 1'b1;
      k_q <= 8'd1;
      k_count_q <= '0;
      multiple_q <= '0;
      sweep_number_q <= '0;
      sweep_seen_q <= 1'b0;
      skipped_q <= '0;
    end else begin
      if (take) begin
        k_q <= (settings.k == 8'd0) ? 8'd1 : settings.k;
      end

      if (accept_now) begin
        grid_q <= '0;
        grid_zero_q <= 1'b1;
        k_count_q <= '0;
        multiple_q <= '0;
        sweep_number_q <= start_number;
        sweep_seen_q <= 1'b1;
      end else if (step) begin
        grid_q <= grid_q + 32'd1;
        grid_zero_q <= 1'b0;
        k_count_q <= (k_count_q + 8'd1 == k_q) ? 8'd0 : k_count_q + 8'd1;
        if (k_count_q == 8'd0) begin
          multiple_q <= multiple_q + 32'd1;
        end
      end

      skipped_q <= (skipped_sum[8]) ? 8'hFF : skipped_sum[7:0];
    end
  end

  // the limit is decided from the grid index of the previous cycle, for both outcomes
  // of that cycle's step, to keep the compare off the recurrence
  logic        limit_same_q;
  logic        limit_next_q;
  logic        stepped_q;
  logic        cleared_q;
  logic [32:0] grid_plus_one;

  assign grid_plus_one = {1'b0, grid_q} + 33'd1;
  assign limit_reached = !cleared_q && (stepped_q ? limit_next_q : limit_same_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_same_q <= 1'b0;
      limit_next_q <= 1'b0;
      stepped_q <= 1'b0;
      cleared_q <= 1'b0;
    end else begin
      limit_same_q <= (settings.sweep_points != 32'd0) && (grid_q >= settings.sweep_points);
      limit_next_q <= (settings.sweep_points != 32'd0) && (grid_plus_one >= {1'b0, settings.sweep_points});
      stepped_q <= step;
      cleared_q <= accept_now;
    end
  end

  // item slots
  logic drop_set;

  assign drop_set = (phase_q == PHASE_SKIP) && !grid_zero_q && (end_now || (running && !negative));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid_q <= 1'b0;
      point_valid_q <= 1'b0;
      point_n_q <= '0;
      point_dc_q <= '0;
      end_valid_q <= 1'b0;
      item_last_q <= 1'b0;
    end else begin
      drop_valid_q <= drop_set || (drop_valid_q && !drop_ready);
      point_valid_q <= grid_event || (point_valid_q && !point_ready);
      if (!point_valid_q || point_ready) begin
        point_n_q <= n_q;
        point_dc_q <= dc;
      end
      end_valid_q <= end_now || (end_valid_q && !end_ready);
      item_last_q <= item_valid;
    end
  end

  // pairing list, one slot per multiple of K modulo 8
  // consecutive multiples are entered in order, so a valid slot holds one of the
  // eight latest and its multiple follows from the latest one
  logic [33:0] entry_q [8];
  logic [7:0]  entry_valid_q;
  logic [31:0] latest_q;
  logic        insert_valid_q;
  logic [33:0] insert_value_q;
  logic [2:0]  insert_slot;

  assign insert_slot = multiple_q[2:0] - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry_q[i] <= '0;
      end
      entry_valid_q <= '0;
      latest_q <= '0;
      insert_valid_q <= 1'b0;
      insert_value_q <= '0;
    end else begin
      // the entry keeps the point's position less the corrections up to its cycle
      insert_valid_q <= grid_event && (k_count_q == 8'd0) && !grid_zero_q;
      insert_value_q <= {n_q, 18'd0} + {{6{d_q[27]}}, d_q} - csum_q;

      if (insert_valid_q) begin
        entry_q[insert_slot] <= insert_value_q;
        latest_q <= multiple_q;
      end
      if (take) begin
        entry_valid_q <= '0;
      end else if (insert_valid_q) begin
        entry_valid_q <= entry_valid_q | (8'd1 << insert_slot);
      end
    end
  end

  // crossing, cycle 5
  logic        paired_arrival;
  logic [2:0]  crossing_slot;
  logic [31:0] distance_q;
  logic        hit;
  logic [31:0] latest_next;
  logic [31:0] crossing_next;
  logic [31:0] distance_next;

  assign paired_arrival = cross_valid && !flush && ((phase_q == PHASE_ANCHOR) || (phase_q == PHASE_SKIP) || (phase_q == PHASE_RUN));
  assign crossing_slot = crossing_q[2:0];
  assign hit = entry_valid_q[crossing_slot] && (distance_q != 32'd0) && (distance_q <= 32'd8);

  // error, cycles 5 to 7
  logic        measure_valid_q;
  logic [33:0] measure_q;
  logic [33:0] entry_selected_q;
  logic        error_valid_q;
  logic [33:0] error_partial_q;
  logic        update_q;
  logic [26:0] period_step_q;
  logic        small_q;

  logic [33:0] correction_long;
  logic [33:0] error;
  logic [33:0] correction_shifted;
  logic [33:0] period_shifted;
  logic [17:0] correction_limited;
  logic [26:0] period_step;
  logic [33:0] tolerance;
  logic        error_small;
  logic        correction_apply;

  assign correction_long = {{16{c_q[17]}}, c_q};

  // latest multiple entered less the crossing number, kept ready for the next crossing
  assign latest_next = insert_valid_q ? multiple_q : latest_q;

  always_comb begin
    if (anchor_capture) begin
      crossing_next = 32'd1;
      distance_next = latest_next - 32'd1;
    end else if (paired_arrival) begin
      crossing_next = crossing_q + 32'd1;
      distance_next = latest_next + ~crossing_q;
    end else begin
      crossing_next = crossing_q;
      distance_next = latest_next - crossing_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_q <= '0;
      distance_q <= '0;
      measure_valid_q <= 1'b0;
      measure_q <= '0;
      entry_selected_q <= '0;
      error_valid_q <= 1'b0;
      error_partial_q <= '0;
      pair_miss_q <= 1'b0;
    end else begin
      crossing_q <= crossing_next;
      distance_q <= distance_next;

      measure_valid_q <= paired_arrival && hit;
      measure_q <= cross_position + {{6{settings.d_init[27]}}, settings.d_init};
      entry_selected_q <= entry_q[crossing_slot];

      // corrections applied in cycles 5 and 6 of the crossing
      error_valid_q <= measure_valid_q && !flush;
      error_partial_q <= measure_q - entry_selected_q - csum_q - correction_long;

      // a crossing that finds the list still empty belongs to a point skipped
      // at the anchor, so it is no pairing fault
      if (take) begin
        pair_miss_q <= 1'b0;
      end else if (paired_arrival && !hit && (entry_valid_q != '0)) begin
        pair_miss_q <= 1'b1;
      end
    end
  end

  // the correction applied in cycle 7 is the last one the error must leave out
  assign error = error_partial_q - correction_long;
  assign correction_shifted = $signed(error) >>> settings.kp;
  assign period_shifted = $signed(error) >>> settings.ki;
  assign tolerance = {16'd0, settings.lock_tol, 12'd0};
  assign error_small = ($signed(error) < $signed(tolerance)) && ($signed(error) > -$signed(tolerance));
  assign correction_apply = error_valid_q && !flush;

  always_comb begin
    if ($signed(correction_shifted) > $signed({{16{1'b0}}, CORRECTION_MAX})) begin
      correction_limited = CORRECTION_MAX;
    end else if ($signed(correction_shifted) < $signed({{16{1'b1}}, CORRECTION_MIN})) begin
      correction_limited = CORRECTION_MIN;
    end else begin
      correction_limited = correction_shifted[17:0];
    end

    if ($signed(period_shifted) > $signed({7'd0, PERIOD_STEP_MAX})) begin
      period_step = PERIOD_STEP_MAX;
    end else if ($signed(period_shifted) < $signed({{7{1'b1}}, PERIOD_STEP_MIN})) begin
      period_step = PERIOD_STEP_MIN;
    end else begin
      period_step = period_shifted[26:0];
    end
  end

  // correction, taken by the recurrence in cycle 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_q <= '0;
    end else if (correction_apply) begin
      c_q <= correction_limited;
    end else begin
      c_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csum_q <= '0;
      update_q <= 1'b0;
      period_step_q <= '0;
      small_q <= 1'b0;
    end else begin
      csum_q <= csum_q + correction_long;
      update_q <= correction_apply;
      period_step_q <= period_step;
      small_q <= error_small;
    end
  end

  // period update, cycle 8
  logic [27:0] period_sum;
  logic        period_update;
  logic        period_low;
  logic        period_high;
  logic [25:0] period_next;

  assign period_sum = {2'b00, period_q} + {period_step_q[26], period_step_q};
  assign period_update = update_q && !flush;
  assign period_low = $signed(period_sum) < $signed({2'b00, PERIOD_MIN});
  assign period_high = $signed(period_sum) > $signed({2'b00, PERIOD_MAX});

  always_comb begin
    if (take) begin
      period_next = (settings.t_init < PERIOD_MIN) ? PERIOD_MIN : settings.t_init;
    end else if (period_low) begin
      period_next = PERIOD_MIN;
    end else if (period_high) begin
      period_next = PERIOD_MAX;
    end else begin
      period_next = period_sum[25:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_q <= PERIOD_MIN;
    end else if (take || period_update) begin
      period_q <= period_next;
    end
  end

  // rate limit, lock, and T_INIT as the take loaded it for the start record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_limit_q <= 1'b0;
      lock_count_q <= '0;
      start_t_init_q <= '0;
    end else if (take) begin
      rate_limit_q <= settings.t_init < PERIOD_MIN;
      lock_count_q <= '0;
      start_t_init_q <= settings.t_init;
    end else if (period_update) begin
      if (period_low) begin
        rate_limit_q <= 1'b1;
      end
      if (!small_q) begin
        lock_count_q <= '0;
      end else if (lock_count_q != 4'hF) begin
        lock_count_q <= lock_count_q + 4'd1;
      end
    end
  end

  // outputs
  assign line_sample_valid = valid_now;
  assign line_sample_grid = grid_q;
  assign line_sample_sweep = sweep_number_q;
  assign line_search = running && settings.line_en;
  assign sweep_active = active;
  // an end in the anchor's own cycle acts first, so that cycle does not show the sweep anchored
  assign anchored = (phase_q == PHASE_RUN) || ((phase_q == PHASE_SKIP) && !(grid_zero_q && end_now));
  assign locked = anchored && (lock_count_q >= settings.lock_count);
  assign rate_limit = rate_limit_q;
  assign pair_miss = pair_miss_q;
  assign sweep_number = sweep_number_q;
  assign period = period_q;
  assign skipped_sweeps = skipped_q;

endmodule
