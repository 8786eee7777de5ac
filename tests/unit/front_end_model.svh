  // reference model, written from the specification with the readings in
  // the unit test plan: it keeps the pairing list as an ordered list,
  // takes the error with the exact correction sum in cycle 8 and issues
  // items in grid order as they arise

  typedef enum int {
    MODEL_IDLE,
    MODEL_WAIT,
    MODEL_ANCHOR,
    MODEL_SKIP,
    MODEL_RUN
  } model_phase_t;

  typedef struct {
    longint index;
    longint position;
    longint csum_issue;
    longint visible;
  } model_entry_t;

  typedef struct {
    longint apply;
    longint position;
    longint measured;
    longint csum_issue;
  } model_pair_t;

  typedef struct {
    longint       cycle;
    line_record_t record;
  } model_line_t;

  typedef struct {
    longint      cycle;
    logic [5:0]  row;
    logic [63:0] data;
  } model_row_t;

  localparam longint MASK16 = 64'hFFFF;
  localparam longint MASK34 = 64'h3_FFFF_FFFF;
  localparam longint PERIOD_LOW = 64'h80000;
  localparam longint PERIOD_HIGH = 64'h3FF_FFFF;
  localparam longint TAKE_SPACING = 64;

  bit           hist_valid [longint];
  bit           hist_start [longint];
  int           hist_gas [longint];
  longint       arrival [longint];

  model_phase_t m_phase = MODEL_IDLE;
  longint       m_cycle = 0;
  longint       m_take_cycle = -100;
  longint       m_anchor_cycle = 0;
  longint       m_anchor_x = 0;
  longint       m_d = 0;
  longint       m_t = PERIOD_LOW;
  longint       m_g = 0;
  longint       m_n = 0;
  longint       m_csum = 0;
  longint       m_k = 1;
  longint       m_j = 0;
  int           m_lock = 0;
  bit           m_rate = 0;
  bit           m_miss = 0;
  bit           m_listed = 0;
  int           m_sweep = 0;
  bit           m_seen = 0;
  int           m_skipped = 0;
  longint       m_previous_level = 0;
  bit           m_previous_seen = 0;
  longint       m_samples = 0;
  model_entry_t m_list [$];
  model_entry_t m_incoming [$];
  model_pair_t  m_pairs [$];
  grid_item_t   m_items [$];

  bit           l_run = 0;
  longint       l_length = 0;
  longint       l_sum = 0;
  longint       l_moment = 0;
  longint       l_first = 0;
  int           l_sweep = 0;
  longint       l_busy_until = -1;
  int           l_drops = 0;
  model_line_t  l_pending [$];
  model_row_t   l_rows [$];

  int errors = 0;
  int checked_items = 0;
  int checked_points = 0;
  int checked_crossings = 0;
  int checked_lines = 0;
  int checked_rows = 0;
  int checked_reads = 0;
  int checked_pairs = 0;
  int dut_line_drops = 0;

  table_request_t read_requests [$];
  logic [31:0]    read_expected [$];

  function automatic longint sign_extend(longint value, int width);
    longint mask;
    longint result;
    mask = (64'sd1 <<< width) - 1;
    result = value & mask;
    if (result[width-1]) begin
      result = result - (64'sd1 <<< width);
    end
    return result;
  endfunction

  function automatic longint limit(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20) begin
      $display("mismatch at cycle %0d: %s", m_cycle, text);
    end
  endfunction

  function automatic void push_item(item_kind_t kind, longint grid, longint value, int sweep);
    grid_item_t entry;
    entry = '0;
    entry.kind = kind;
    entry.sweep = 12'(sweep);
    entry.grid = 32'(grid);
    entry.value = 34'(value);
    m_items.push_back(entry);
  endfunction

  // crossing detector, cycle 0 of each sample
  task automatic model_crossing(longint t);
    longint level;
    longint magnitude_before;
    longint magnitude_after;
    longint fraction;
    if (sample_valid) begin
      level = sign_extend(longint'(sample_data[8*12 +: 12]), 12) - sign_extend(longint'(settings.ref_offset), 12);
      if (m_previous_seen && ((level < 0) != (m_previous_level < 0))) begin
        magnitude_before = (m_previous_level < 0) ? -m_previous_level : m_previous_level;
        magnitude_after = (level < 0) ? -level : level;
        fraction = (64 * magnitude_before) / (magnitude_before + magnitude_after);
        if (fraction > 63) begin
          fraction = 63;
        end
        arrival[t + 5] = ((((m_samples - 1) & MASK16) << 18) + (fraction << 12)) & MASK34;
      end
      m_previous_level = level;
      m_previous_seen = 1;
      m_samples++;
    end
  endtask

  // tracking loop, one cycle
  task automatic model_loop(longint t);
    bit           valid_now;
    bit           start_now;
    bit           take;
    bit           early;
    bit           active;
    bit           at_limit;
    bit           end_now;
    bit           flush;
    bit           running;
    bit           has_arrival;
    longint       measured;
    longint       correction;
    bit           update;
    longint       period_step;
    bit           error_small;
    longint       dc;
    bit           negative;
    bit           below_one;
    bit           skip;
    bit           grid_event;
    longint       position;
    model_phase_t next_phase;
    longint       tolerance;
    longint       d_init;

    valid_now = hist_valid.exists(t - 2) ? hist_valid[t - 2] : 1'b0;
    start_now = hist_start.exists(t - 2) ? hist_start[t - 2] : 1'b0;
    has_arrival = arrival.exists(t);
    measured = has_arrival ? arrival[t] : 0;
    d_init = sign_extend(longint'(settings.d_init), 28);
    tolerance = longint'(settings.lock_tol) << 12;

    // a start less than 64 cycles after the last take is refused and counted
    early = start_now && settings.acq_en && (t - m_take_cycle < TAKE_SPACING);
    take = start_now && settings.acq_en && !early;
    active = m_phase != MODEL_IDLE;
    at_limit = (settings.sweep_points != 0) && (m_g >= longint'(settings.sweep_points));
    end_now = active && (take || !settings.acq_en || at_limit);
    flush = take || end_now;
    running = ((m_phase == MODEL_SKIP) || (m_phase == MODEL_RUN)) && !end_now;
    next_phase = m_phase;

    // entries join the list in their cycle 2
    while ((m_incoming.size() != 0) && (m_incoming[0].visible <= t)) begin
      if (m_list.size() == 8) begin
        void'(m_list.pop_front());
      end
      m_list.push_back(m_incoming.pop_front());
      m_listed = 1;
    end

    // correction of cycle 8
    correction = 0;
    update = 0;
    period_step = 0;
    error_small = 0;
    if ((m_pairs.size() != 0) && (m_pairs[0].apply == t)) begin
      model_pair_t pair;
      longint err;
      pair = m_pairs.pop_front();
      err = sign_extend(pair.measured + d_init - pair.position - (m_csum - pair.csum_issue), 34);
      correction = limit(err >>> settings.kp, -(64'sd1 <<< 17), (64'sd1 <<< 17) - 1);
      period_step = err >>> settings.ki;
      error_small = (err < tolerance) && (err > -tolerance);
      update = !flush;
      checked_pairs++;
    end

    // recurrence
    dc = sign_extend(m_d + correction, 28);
    negative = dc < 0;
    below_one = dc < (64'sd1 <<< 18);
    skip = running && (m_phase == MODEL_SKIP) && negative;
    grid_event = running && valid_now && below_one && !skip;

    if ((m_phase == MODEL_SKIP) && (m_g != 0) && (end_now || (running && !negative))) begin
      push_item(ITEM_DROP, 0, m_g, m_sweep);
    end
    if (grid_event) begin
      position = ((m_n << 18) + dc) & MASK34;
      push_item(ITEM_POINT, m_g, position, m_sweep);
      if (((m_g % m_k) == 0) && (m_g != 0)) begin
        model_entry_t entry;
        entry.index = m_g;
        entry.position = position;
        entry.csum_issue = m_csum + correction;
        entry.visible = t + 2;
        m_incoming.push_back(entry);
      end
    end
    if (running && (m_phase == MODEL_SKIP) && !negative) begin
      next_phase = MODEL_RUN;
    end

    // anchor, loaded in cycle 7 for cycle 8
    if ((m_phase == MODEL_ANCHOR) && (t == m_anchor_cycle + 2) && !end_now) begin
      m_d = sign_extend(m_anchor_x + d_init - (((m_n + valid_now) & MASK16) << 18), 28);
      next_phase = MODEL_SKIP;
    end else if (skip || grid_event) begin
      m_d = sign_extend(dc + m_t - (longint'(valid_now) << 18), 28);
    end else begin
      m_d = sign_extend(dc - (longint'(valid_now) << 18), 28);
    end
    if (skip || grid_event) begin
      m_g++;
    end
    m_n = (m_n + valid_now) & MASK16;
    m_csum = m_csum + correction;

    // period, rate limit and lock
    if (take) begin
      m_t = (longint'(settings.t_init) < PERIOD_LOW) ? PERIOD_LOW : longint'(settings.t_init);
      m_rate = longint'(settings.t_init) < PERIOD_LOW;
      m_lock = 0;
    end else if (update) begin
      longint sum;
      sum = m_t + period_step;
      if (sum < PERIOD_LOW) begin
        m_t = PERIOD_LOW;
        m_rate = 1;
      end else if (sum > PERIOD_HIGH) begin
        m_t = PERIOD_HIGH;
      end else begin
        m_t = sum;
      end
      m_lock = error_small ? ((m_lock == 15) ? 15 : m_lock + 1) : 0;
    end

    // crossings of cycle 5
    if (has_arrival && !flush) begin
      if (m_phase == MODEL_WAIT) begin
        if (t >= m_take_cycle + 3) begin
          m_anchor_x = measured;
          m_anchor_cycle = t;
          m_j = 1;
          next_phase = MODEL_ANCHOR;
        end
      end else if (m_phase != MODEL_IDLE) begin
        longint target;
        target = m_j * m_k;
        while ((m_list.size() != 0) && (m_list[0].index < target)) begin
          void'(m_list.pop_front());
        end
        if ((m_list.size() != 0) && (m_list[0].index == target)) begin
          model_pair_t pair;
          pair.apply = t + 3;
          pair.position = m_list[0].position;
          pair.measured = measured;
          pair.csum_issue = m_list[0].csum_issue;
          m_pairs.push_back(pair);
        end else if (m_listed) begin
          // an empty list means a point skipped at the anchor
          m_miss = 1;
        end
        m_j++;
      end
    end

    // sweep end and start
    if (flush) begin
      while ((m_pairs.size() != 0) && (m_pairs[m_pairs.size() - 1].apply > t)) begin
        void'(m_pairs.pop_back());
      end
    end
    if (end_now) begin
      push_item(ITEM_END, m_g, 0, m_sweep);
      next_phase = MODEL_IDLE;
    end
    if (take) begin
      m_list.delete();
      m_incoming.delete();
      m_miss = 0;
      m_listed = 0;
      m_k = (settings.k == 0) ? 1 : longint'(settings.k);
      m_take_cycle = t;
      if (sweep_slots_ok) begin
        m_sweep = m_seen ? ((m_sweep + 1) & 12'hFFF) : 0;
        m_seen = 1;
        m_g = 0;
        push_item(ITEM_START, 0, longint'(settings.t_init), m_sweep);
        next_phase = MODEL_WAIT;
      end else begin
        if (m_skipped != 255) begin
          m_skipped++;
        end
        next_phase = MODEL_IDLE;
      end
    end
    if (early && (m_skipped != 255)) begin
      m_skipped++;
    end
    m_phase = next_phase;
  endtask

  // line finder, one cycle, from the loop outputs
  task automatic model_lines(longint t);
    longint weight;
    bit     ended;
    longint width;
    longint width_min;
    ended = 0;
    width = 0;
    if (!line_search) begin
      l_run = 0;
    end else if (line_sample_valid) begin
      weight = sign_extend(longint'(settings.line_level), 12) - longint'(hist_gas[t - 2]);
      if (weight > 0) begin
        if (!l_run) begin
          l_run = 1;
          l_length = 0;
          l_sum = 0;
          l_moment = 0;
          l_first = line_sample_grid;
          l_sweep = line_sample_sweep;
        end
        l_sum += weight;
        l_moment += weight * l_length;
        l_length++;
        if (l_length == 255) begin
          ended = 1;
          width = l_length;
          l_run = 0;
        end
      end else if (l_run) begin
        ended = 1;
        width = l_length;
        l_run = 0;
      end
    end
    width_min = (settings.line_width == 0) ? 1 : settings.line_width;
    if (ended && (width >= width_min)) begin
      if (t + 1 <= l_busy_until) begin
        l_drops++;
      end else begin
        model_line_t line;
        l_busy_until = t + 20;
        line.cycle = t + 20;
        line.record.sweep = 12'(l_sweep);
        line.record.number = '0;
        line.record.grid = 32'(l_first);
        line.record.centroid = 16'((256 * l_moment) / l_sum);
        line.record.width = 8'(width);
        l_pending.push_back(line);
      end
    end
  endtask

  // every cycle: compare, then advance the model
  always @(posedge clk) begin
    if (!rst_n) begin
      m_cycle = 0;
    end else begin
      longint t;
      t = m_cycle;
      hist_valid[t] = sample_valid;
      hist_start[t] = sample_start;
      hist_gas[t] = int'(sign_extend(longint'(sample_data[9*12 +: 12]), 12));

      // crossing detector
      if (cross_valid != arrival.exists(t)) begin
        error($sformatf("crossing valid %0d, model %0d", cross_valid, arrival.exists(t)));
      end else if (cross_valid) begin
        checked_crossings++;
        if (longint'(cross_position) != arrival[t]) begin
          error($sformatf("crossing at %h, model %h", cross_position, arrival[t]));
        end
      end

      // loop state seen in this cycle
      if (period != 26'(m_t)) begin
        error($sformatf("period %h, model %h", period, m_t));
      end
      if (anchored != ((m_phase == MODEL_SKIP) || (m_phase == MODEL_RUN))) begin
        error($sformatf("anchored %0d, model phase %0d", anchored, m_phase));
      end
      if (locked != (anchored && (m_lock >= settings.lock_count))) begin
        error($sformatf("locked %0d, model count %0d", locked, m_lock));
      end
      if (rate_limit != m_rate) begin
        error($sformatf("rate limit %0d, model %0d", rate_limit, m_rate));
      end
      if (pair_miss != m_miss) begin
        error($sformatf("pair miss %0d, model %0d", pair_miss, m_miss));
      end
      if (line_search != (((m_phase == MODEL_SKIP) || (m_phase == MODEL_RUN)) && settings.line_en &&
                          settings.acq_en && !(hist_start.exists(t - 2) && hist_start[t - 2] &&
                                               (t - m_take_cycle >= TAKE_SPACING)) &&
                          !((settings.sweep_points != 0) && (m_g >= longint'(settings.sweep_points))))) begin
        error($sformatf("line search %0d", line_search));
      end
      if (line_search && line_sample_valid && (longint'(line_sample_grid) != m_g)) begin
        error($sformatf("grid %0d, model %0d", line_sample_grid, m_g));
      end

      // items in grid order
      if (item_valid) begin
        if (m_items.size() == 0) begin
          error($sformatf("item kind %0d grid %0d without a model item", item.kind, item.grid));
        end else begin
          grid_item_t expected;
          expected = m_items.pop_front();
          if (item != expected) begin
            error($sformatf("item %0d/%0d/%0d/%h, model %0d/%0d/%0d/%h", item.kind, item.sweep, item.grid,
                            item.value, expected.kind, expected.sweep, expected.grid, expected.value));
          end
          checked_items++;
          if (item.kind == ITEM_POINT) begin
            checked_points++;
          end
        end
      end

      // lines
      if (line_drop) begin
        dut_line_drops++;
      end
      if ((l_pending.size() != 0) && (l_pending[0].cycle == t)) begin
        model_line_t line;
        line_record_t seen;
        line = l_pending.pop_front();
        seen = line_record;
        seen.number = '0;
        if (!line_valid) begin
          error("line missing");
        end else if (seen != line.record) begin
          error($sformatf("line %0d/%0d/%h/%0d, model %0d/%0d/%h/%0d", line_record.sweep, line_record.grid,
                          line_record.centroid, line_record.width, line.record.sweep, line.record.grid,
                          line.record.centroid, line.record.width));
        end
        checked_lines++;
      end else if (line_valid) begin
        error("line without a model line");
      end

      // table rows, written in the cycle after the writer records lines 0 to 63
      if (line_table_en && line_table_we) begin
        if ((l_rows.size() == 0) || (l_rows[0].cycle != t)) begin
          error($sformatf("line table write of row %0d without a recorded line", line_table_addr));
        end else begin
          model_row_t row;
          row = l_rows.pop_front();
          if ((line_table_addr != row.row) || (line_table_wdata != row.data)) begin
            error($sformatf("line table write %0d/%h, model %0d/%h", line_table_addr, line_table_wdata, row.row,
                            row.data));
          end
          checked_rows++;
        end
      end else if ((l_rows.size() != 0) && (l_rows[0].cycle == t)) begin
        void'(l_rows.pop_front());
        error("line table write missing");
      end
      if (line_written && (written_line.number < 64)) begin
        model_row_t row;
        row.cycle = t + 1;
        row.row = written_line.number[5:0];
        row.data = {written_line.centroid, written_line.width, 8'd0, written_line.grid};
        l_rows.push_back(row);
      end

      // line table reads, checked against the macro contents at the access
      if (line_request_valid && !u_line.request_pending_q) begin
        read_requests.push_back(line_request);
      end
      if (line_table_en && !line_table_we) begin
        if (read_requests.size() == 0) begin
          error("table read without a request");
        end else begin
          table_request_t request;
          request = read_requests.pop_front();
          if (line_table_addr != request.row) begin
            error("table read of the wrong row");
          end
          read_expected.push_back(request.high ? table_memory[line_table_addr][63:32] :
                                                 table_memory[line_table_addr][31:0]);
        end
      end
      if (line_request_done) begin
        if (read_expected.size() == 0) begin
          error("read done without a read");
        end else if (line_request_data != read_expected.pop_front()) begin
          error("read data");
        end
        checked_reads++;
      end

      model_crossing(t);
      model_loop(t);
      model_lines(t);
      m_cycle++;
    end
  end

  task automatic finish_check();
    int failed;
    failed = 0;
    if (skipped_sweeps != 8'(m_skipped)) begin
      error($sformatf("skipped sweeps %0d, model %0d", skipped_sweeps, m_skipped));
    end
    if (dut_line_drops != l_drops) begin
      error($sformatf("line drops %0d, model %0d", dut_line_drops, l_drops));
    end
    $display("crossings %0d, pairs %0d, items %0d, points %0d, lines %0d, line drops %0d, reads %0d, skipped sweeps %0d",
             checked_crossings, checked_pairs, checked_items, checked_points, checked_lines, l_drops, checked_reads,
             m_skipped);
    $display("table rows %0d, lines refused by the writer %0d, dropped behind a held one %0d", checked_rows,
             writer_refused, writer_overruns);
    $display("queue: releases %0d, points %0d, dropped %0d; stress: releases %0d, points %0d, dropped %0d",
             queue_releases, queue_points, queue_dropped, stress_releases, stress_points, stress_dropped);
    $display("stress queue: cycles with a held item %0d, waiting points released as drops %0d", stress_held,
             stress_converted);
    if ((checked_crossings == 0) || ((checked_pairs == 0) && (test != "limits") && (test != "offset")) || (checked_points == 0) || (checked_lines == 0) ||
        (checked_rows == 0) || (checked_reads == 0) || (stress_releases == 0)) begin
      $display("no activity in a checked unit");
      failed = 1;
    end
    if ((errors != 0) || (queue_errors != 0) || (stress_errors != 0)) begin
      $display("errors: model %0d, queue %0d, stress queue %0d", errors, queue_errors, stress_errors);
      failed = 1;
    end
    if (failed != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask
