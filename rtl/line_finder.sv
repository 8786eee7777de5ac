module line_finder
  import saintes_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  settings_t      settings,
  input  logic           sample_valid,
  input  logic [11:0]    gas,
  input  logic           line_sample_valid,
  input  logic [31:0]    line_sample_grid,
  input  logic [11:0]    line_sample_sweep,
  input  logic           line_search,
  output logic           line_valid,
  output line_record_t   line_record,
  output logic           line_drop,
  input  logic           line_written,
  input  line_record_t   written_line,
  input  logic           line_request_valid,
  input  table_request_t line_request,
  output logic           line_request_done,
  output logic [31:0]    line_request_data,
  output logic           line_table_en,
  output logic           line_table_we,
  output logic [5:0]     line_table_addr,
  output logic [63:0]    line_table_wdata,
  output logic [63:0]    line_table_wmask,
  input  logic [63:0]    line_table_rdata
);

  localparam logic [7:0] RUN_LIMIT = 8'd255;
  localparam logic [4:0] DIVIDE_CYCLES = 5'd19;

  // weight, cycles 1 and 2
  logic        valid_1_q;
  logic [11:0] gas_q;
  logic [12:0] weight_q;
  logic        below_q;
  logic [12:0] weight_next;

  assign weight_next = {settings.line_level[11], settings.line_level} - {gas_q[11], gas_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      gas_q <= '0;
      weight_q <= '0;
      below_q <= 1'b0;
    end else begin
      valid_1_q <= sample_valid;
      if (sample_valid) begin
        gas_q <= gas;
      end
      if (valid_1_q) begin
        weight_q <= weight_next;
        below_q <= !weight_next[12] && (weight_next != 13'd0);
      end
    end
  end

  // runs below the level, in the cycle the loop handles the sample
  logic        run_q;
  logic [7:0]  length_q;
  logic [31:0] first_grid_q;
  logic [11:0] run_sweep_q;
  logic [19:0] weight_sum_q;
  logic [26:0] moment_q;
  logic [19:0] product_q;
  logic        product_valid_q;

  logic        handle;
  logic        run_start;
  logic        run_extend;
  logic [7:0]  length_next;
  logic        run_full;
  logic        run_stop;
  logic        run_end;
  logic [7:0]  width_min;
  logic [26:0] moment_total;

  assign handle = line_search && line_sample_valid;
  assign run_start = handle && below_q && !run_q;
  assign run_extend = handle && below_q && run_q;
  assign length_next = run_q ? length_q + 8'd1 : 8'd1;
  assign run_full = handle && below_q && (length_next == RUN_LIMIT);
  assign run_stop = handle && !below_q && run_q;
  assign run_end = run_full || run_stop;
  assign width_min = (settings.line_width == 8'd0) ? 8'd1 : settings.line_width;
  assign moment_total = moment_q + (product_valid_q ? {7'd0, product_q} : 27'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      length_q <= '0;
      first_grid_q <= '0;
      run_sweep_q <= '0;
      weight_sum_q <= '0;
      moment_q <= '0;
      product_q <= '0;
      product_valid_q <= 1'b0;
    end else begin
      if (!line_search) begin
        run_q <= 1'b0;
      end else if (line_sample_valid) begin
        run_q <= below_q && !run_full;
        if (below_q) begin
          length_q <= length_next;
          weight_sum_q <= (run_q ? weight_sum_q : 20'd0) + {8'd0, weight_q[11:0]};
        end
      end

      if (run_start) begin
        first_grid_q <= line_sample_grid;
        run_sweep_q <= line_sample_sweep;
      end

      // the product of a sample is added one cycle later
      product_q <= weight_q[11:0] * length_q;
      product_valid_q <= run_extend;
      moment_q <= run_start ? 27'd0 : moment_total;
    end
  end

  // end of a line, divider start in the next cycle
  logic        end_valid_q;
  logic [7:0]  end_width_q;
  logic [31:0] end_grid_q;
  logic [11:0] end_sweep_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid_q <= 1'b0;
      end_width_q <= '0;
      end_grid_q <= '0;
      end_sweep_q <= '0;
    end else begin
      end_valid_q <= run_end && ((run_full ? RUN_LIMIT : length_q) >= width_min);
      end_width_q <= run_full ? RUN_LIMIT : length_q;
      end_grid_q <= first_grid_q;
      end_sweep_q <= run_sweep_q;
    end
  end

  // centroid = floor(256 * moment / weight_sum), below 2^16, so eighteen
  // restoring steps start from the numerator shifted right by 18; the record
  // follows 20 cycles after the end of the run and the divider stays busy
  // until then
  logic [4:0]  divide_count_q;
  logic [20:0] remainder_q;
  logic [19:0] divisor_q;
  logic [17:0] numerator_low_q;
  logic [17:0] quotient_q;
  logic [7:0]  divide_width_q;
  logic [31:0] divide_grid_q;
  logic [11:0] divide_sweep_q;

  logic        busy;
  logic        divide_load;
  logic        divide_step;
  logic        divide_finish;
  logic [21:0] remainder_shifted;
  logic [21:0] remainder_trial;
  logic        quotient_bit;
  logic [20:0] remainder_next;
  logic [17:0] quotient_next;

  assign busy = divide_count_q != 5'd0;
  assign divide_load = end_valid_q && !busy;
  assign divide_step = divide_count_q > 5'd1;
  assign divide_finish = divide_count_q == 5'd2;
  assign line_drop = end_valid_q && busy;

  assign remainder_shifted = {remainder_q, numerator_low_q[17]};
  assign remainder_trial = remainder_shifted - {2'b00, divisor_q};
  assign quotient_bit = !remainder_trial[21];
  assign remainder_next = quotient_bit ? remainder_trial[20:0] : remainder_shifted[20:0];
  assign quotient_next = {quotient_q[16:0], quotient_bit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count_q <= '0;
      remainder_q <= '0;
      divisor_q <= '0;
      numerator_low_q <= '0;
      quotient_q <= '0;
      divide_width_q <= '0;
      divide_grid_q <= '0;
      divide_sweep_q <= '0;
    end else if (divide_load) begin
      divide_count_q <= DIVIDE_CYCLES;
      remainder_q <= {4'd0, moment_total[26:10]};
      divisor_q <= weight_sum_q;
      numerator_low_q <= {moment_total[9:0], 8'd0};
      quotient_q <= '0;
      divide_width_q <= end_width_q;
      divide_grid_q <= end_grid_q;
      divide_sweep_q <= end_sweep_q;
    end else if (busy) begin
      divide_count_q <= divide_count_q - 5'd1;
      if (divide_step) begin
        remainder_q <= remainder_next;
        numerator_low_q <= {numerator_low_q[16:0], 1'b0};
        quotient_q <= quotient_next;
      end
    end
  end

  // line record, numbered by the FIFO writer when it is recorded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_record <= '0;
    end else begin
      line_valid <= divide_finish;
      if (divide_finish) begin
        line_record.sweep <= divide_sweep_q;
        line_record.grid <= divide_grid_q;
        line_record.centroid <= quotient_next[15:0];
        line_record.width <= divide_width_q;
      end
    end
  end

  // table rows of recorded lines 0 to 63
  logic [15:0] line_number;
  logic        table_write;

  assign line_number = written_line.number;
  assign table_write = line_written && (line_number[15:6] == 10'd0);

  // software reads of the line table, one outstanding
  logic        request_pending_q;
  logic [5:0]  request_row_q;
  logic        request_high_q;
  logic        table_read;
  logic        read_issue_q;
  logic        read_return_q;
  logic        issue_high_q;
  logic        return_high_q;
  logic        done_high_q;
  logic [63:0] read_data_q;

  assign table_read = request_pending_q && !table_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending_q <= 1'b0;
      request_row_q <= '0;
      request_high_q <= 1'b0;
      read_issue_q <= 1'b0;
      read_return_q <= 1'b0;
      issue_high_q <= 1'b0;
      return_high_q <= 1'b0;
      done_high_q <= 1'b0;
      line_request_done <= 1'b0;
      read_data_q <= '0;
    end else begin
      if (line_request_valid && !request_pending_q) begin
        request_pending_q <= 1'b1;
        request_row_q <= line_request.row;
        request_high_q <= line_request.high;
      end else if (table_read) begin
        request_pending_q <= 1'b0;
      end

      read_issue_q <= table_read;
      issue_high_q <= request_high_q;
      read_return_q <= read_issue_q;
      return_high_q <= issue_high_q;
      line_request_done <= read_return_q;
      if (read_return_q) begin
        read_data_q <= line_table_rdata;
        done_high_q <= return_high_q;
      end
    end
  end

  assign line_request_data = done_high_q ? read_data_q[63:32] : read_data_q[31:0];

  // macro inputs come straight from flops without an asynchronous reset, so a
  // reset never moves a pin between clock edges
  logic        table_en_q;
  logic        table_we_q;
  logic [5:0]  table_addr_q;
  logic [63:0] table_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_en_q <= 1'b0;
      table_we_q <= 1'b0;
    end else begin
      table_en_q <= table_write || table_read;
      table_we_q <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      table_addr_q <= line_number[5:0];
      table_wdata_q <= {written_line.centroid, written_line.width, 8'd0, written_line.grid};
    end else if (table_read) begin
      table_addr_q <= request_row_q;
    end
  end

  assign line_table_en = table_en_q;
  assign line_table_we = table_we_q;
  assign line_table_addr = table_addr_q;
  assign line_table_wdata = table_wdata_q;
  assign line_table_wmask = {64{table_we_q}};

endmodule
