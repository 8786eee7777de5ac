module register_file
  import saintes_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,

  // AHB-Lite slave
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic           ahb_hready,
  input  logic [31:0]    ahb_hwdata,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  // settings, status and table windows
  output settings_t      settings,
  input  logic           acq_ready,
  input  status_t        status,
  input  logic           status_valid,
  output logic           table_request_valid,
  output logic           table_request_line,
  output table_request_t table_request,
  input  logic           table_request_done,
  input  logic [31:0]    table_request_data,

  input  logic           sweep_done,
  output logic           irq
);

  // ID: the fixed part, and the revision in bits 7:0 from one tie-cell pair a bit, which a change in
  // metal and vias can reconnect (base revision 0x01)
  localparam logic [23:0] ID_FIXED = 24'h5341_00;
  localparam logic [7:0]  ID_REVISION = 8'h01;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_LOOP_CTRL = 4'd2;
  localparam logic [3:0] REG_D_INIT = 4'd3;
  localparam logic [3:0] REG_T_INIT = 4'd4;
  localparam logic [3:0] REG_REF_OFFSET = 4'd5;
  localparam logic [3:0] REG_LOCK_CTRL = 4'd6;
  localparam logic [3:0] REG_LINE_CTRL = 4'd7;
  localparam logic [3:0] REG_SWEEP_POINTS = 4'd8;
  localparam logic [3:0] REG_STATUS = 4'd9;
  localparam logic [3:0] REG_PERIOD = 4'd10;
  localparam logic [3:0] REG_DROPS = 4'd11;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd12;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd13;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ERROR,
    PHASE_WINDOW_DATA,
    PHASE_WINDOW_WAIT
  } phase_t;

  // address phase decode
  logic [11:0] offset;
  logic        address_valid;
  logic        is_register;
  logic        is_coef;
  logic        is_line;
  logic [5:0]  coef_row;
  logic        acq_field;
  logic        access_error;

  assign offset = ahb_haddr;
  assign address_valid = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign is_register = (offset[11:6] == 6'd0) && (offset[5:2] <= REG_IRQ_ENABLE);
  assign coef_row = offset[8:3] - 6'd32;
  assign is_coef = (offset >= 12'h100) && (offset < 12'h300);
  assign is_line = offset[11:9] == 3'd2;
  assign acq_field = (offset[5:2] == REG_STATUS) || (offset[5:2] == REG_PERIOD) || (offset[5:2] == REG_DROPS);

  // the line window is read-only, and acquisition resources answer only once ACQ_READY is set
  always_comb begin
    access_error = 1'b0;
    if (ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0) begin
      access_error = 1'b1;
    end else if (!is_register && !is_coef && !is_line) begin
      access_error = 1'b1;
    end else if (is_line && ahb_hwrite) begin
      access_error = 1'b1;
    end else if ((is_coef || is_line) && !acq_ready) begin
      access_error = 1'b1;
    end else if (is_register && acq_field && !ahb_hwrite && !acq_ready) begin
      access_error = 1'b1;
    end
  end

  // data phase state
  phase_t         phase_q;
  logic           hreadyout_q;
  logic           hresp_q;
  logic [31:0]    hrdata_q;
  logic           write_pending_q;
  logic [3:0]     write_index_q;
  logic           window_write_q;
  logic           window_line_q;
  logic [5:0]     window_row_q;
  logic           window_high_q;
  logic           table_request_valid_q;
  table_request_t table_request_q;

  // registers and their values after this cycle's write
  logic [1:0]  ctrl_q;
  logic [4:0]  kp_q;
  logic [4:0]  ki_q;
  logic [7:0]  k_q;
  logic [27:0] d_init_q;
  logic [25:0] t_init_q;
  logic [11:0] ref_offset_q;
  logic [5:0]  lock_tol_q;
  logic [3:0]  lock_count_q;
  logic [11:0] line_level_q;
  logic [7:0]  line_width_q;
  logic [31:0] sweep_points_q;
  logic [5:0]  irq_enable_q;
  logic [5:0]  irq_status_q;

  logic [1:0]  ctrl_next;
  logic [4:0]  kp_next;
  logic [4:0]  ki_next;
  logic [7:0]  k_next;
  logic [27:0] d_init_next;
  logic [25:0] t_init_next;
  logic [11:0] ref_offset_next;
  logic [5:0]  lock_tol_next;
  logic [3:0]  lock_count_next;
  logic [11:0] line_level_next;
  logic [7:0]  line_width_next;
  logic [31:0] sweep_points_next;
  logic [5:0]  irq_enable_next;
  logic [5:0]  irq_status_next;

  logic        write_ctrl;
  logic        write_loop_ctrl;
  logic        write_d_init;
  logic        write_t_init;
  logic        write_ref_offset;
  logic        write_lock_ctrl;
  logic        write_line_ctrl;
  logic        write_sweep_points;
  logic        write_irq_status;
  logic        write_irq_enable;

  assign write_ctrl = write_pending_q && (write_index_q == REG_CTRL);
  assign write_loop_ctrl = write_pending_q && (write_index_q == REG_LOOP_CTRL);
  assign write_d_init = write_pending_q && (write_index_q == REG_D_INIT);
  assign write_t_init = write_pending_q && (write_index_q == REG_T_INIT);
  assign write_ref_offset = write_pending_q && (write_index_q == REG_REF_OFFSET);
  assign write_lock_ctrl = write_pending_q && (write_index_q == REG_LOCK_CTRL);
  assign write_line_ctrl = write_pending_q && (write_index_q == REG_LINE_CTRL);
  assign write_sweep_points = write_pending_q && (write_index_q == REG_SWEEP_POINTS);
  assign write_irq_status = write_pending_q && (write_index_q == REG_IRQ_STATUS);
  assign write_irq_enable = write_pending_q && (write_index_q == REG_IRQ_ENABLE);

  assign ctrl_next = write_ctrl ? ahb_hwdata[1:0] : ctrl_q;
  assign kp_next = write_loop_ctrl ? ahb_hwdata[4:0] : kp_q;
  assign ki_next = write_loop_ctrl ? ahb_hwdata[12:8] : ki_q;
  assign k_next = write_loop_ctrl ? ahb_hwdata[23:16] : k_q;
  assign d_init_next = write_d_init ? ahb_hwdata[27:0] : d_init_q;
  assign t_init_next = write_t_init ? ahb_hwdata[25:0] : t_init_q;
  assign ref_offset_next = write_ref_offset ? ahb_hwdata[11:0] : ref_offset_q;
  assign lock_tol_next = write_lock_ctrl ? ahb_hwdata[5:0] : lock_tol_q;
  assign lock_count_next = write_lock_ctrl ? ahb_hwdata[11:8] : lock_count_q;
  assign line_level_next = write_line_ctrl ? ahb_hwdata[11:0] : line_level_q;
  assign line_width_next = write_line_ctrl ? ahb_hwdata[23:16] : line_width_q;
  assign sweep_points_next = write_sweep_points ? ahb_hwdata : sweep_points_q;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[5:0] : irq_enable_q;

  // settings registers, clocked only by register writes
  // the gate also opens during reset, so the registers take their reset values even when
  // the reset is held from power-up without an edge
  logic      write_clk;
  logic      write_clk_enable;
  settings_t reset_value;

  assign reset_value = SETTINGS_RESET;
  assign write_clk_enable = write_pending_q | !rst_n;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_clk_enable),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= '0;
      kp_q <= reset_value.kp;
      ki_q <= reset_value.ki;
      k_q <= reset_value.k;
      d_init_q <= reset_value.d_init;
      t_init_q <= reset_value.t_init;
      ref_offset_q <= reset_value.ref_offset;
      lock_tol_q <= reset_value.lock_tol;
      lock_count_q <= reset_value.lock_count;
      line_level_q <= reset_value.line_level;
      line_width_q <= reset_value.line_width;
      sweep_points_q <= reset_value.sweep_points;
      irq_enable_q <= '0;
    end else begin
      ctrl_q <= ctrl_next;
      kp_q <= kp_next;
      ki_q <= ki_next;
      k_q <= k_next;
      d_init_q <= d_init_next;
      t_init_q <= t_init_next;
      ref_offset_q <= ref_offset_next;
      lock_tol_q <= lock_tol_next;
      lock_count_q <= lock_count_next;
      line_level_q <= line_level_next;
      line_width_q <= line_width_next;
      sweep_points_q <= sweep_points_next;
      irq_enable_q <= irq_enable_next;
    end
  end

  always_comb begin
    settings = SETTINGS_RESET;
    settings.acq_en = ctrl_q[0];
    settings.line_en = ctrl_q[1];
    settings.kp = kp_q;
    settings.ki = ki_q;
    settings.k = k_q;
    settings.guard_threshold = 6'd0;
    settings.d_init = d_init_q;
    settings.t_init = t_init_q;
    settings.ref_offset = ref_offset_q;
    settings.lock_tol = lock_tol_q;
    settings.lock_count = lock_count_q;
    settings.line_level = line_level_q;
    settings.line_width = line_width_q;
    settings.sweep_points = sweep_points_q;
  end

  // interrupt sources
  // status changes count only between two renewed copies, so a reset of either domain
  // that clears or refills the copy raises nothing
  logic        status_seen_q;
  logic        rate_limit_seen_q;
  logic        pair_miss_seen_q;
  logic [15:0] dropped_points_seen_q;
  logic [7:0]  dropped_lines_seen_q;
  logic [7:0]  skipped_sweeps_seen_q;
  logic        compare;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;

  assign compare = status_seen_q && status_valid;
  assign irq_set[0] = sweep_done;
  assign irq_set[1] = compare && (status.dropped_points != dropped_points_seen_q);
  assign irq_set[2] = compare && status.rate_limit && !rate_limit_seen_q;
  assign irq_set[3] = compare && (status.dropped_lines != dropped_lines_seen_q);
  assign irq_set[4] = compare && (status.skipped_sweeps != skipped_sweeps_seen_q);
  assign irq_set[5] = compare && status.pair_miss && !pair_miss_seen_q;
  assign irq_clear = write_irq_status ? ahb_hwdata[5:0] : 6'd0;
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;

  logic irq_q;
  logic irq_next;

  metal_hook u_irq_hook (.a(|(irq_status_q & irq_enable_q)), .y(irq_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen_q <= 1'b0;
      rate_limit_seen_q <= 1'b0;
      pair_miss_seen_q <= 1'b0;
      dropped_points_seen_q <= '0;
      dropped_lines_seen_q <= '0;
      skipped_sweeps_seen_q <= '0;
      irq_status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      status_seen_q <= status_valid;
      rate_limit_seen_q <= status.rate_limit;
      pair_miss_seen_q <= status.pair_miss;
      dropped_points_seen_q <= status.dropped_points;
      dropped_lines_seen_q <= status.dropped_lines;
      skipped_sweeps_seen_q <= status.skipped_sweeps;
      irq_status_q <= irq_status_next;
      irq_q <= irq_next;
    end
  end

  assign irq = irq_q;

  logic [7:0] id_revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_tie #(.VALUE(ID_REVISION[bit_index])) u_tie (.value(id_revision[bit_index]));
  end

  // read data, taken after this cycle's write so that a read right behind a write sees it
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (offset[5:2])
      REG_ID:           read_value = {ID_FIXED, id_revision};
      REG_CTRL:         read_value = {30'd0, ctrl_next};
      REG_LOOP_CTRL:    read_value = {8'd0, k_next, 3'd0, ki_next, 3'd0, kp_next};
      REG_D_INIT:       read_value = {4'd0, d_init_next};
      REG_T_INIT:       read_value = {6'd0, t_init_next};
      REG_REF_OFFSET:   read_value = {20'd0, ref_offset_next};
      REG_LOCK_CTRL:    read_value = {20'd0, lock_count_next, 2'd0, lock_tol_next};
      REG_LINE_CTRL:    read_value = {8'd0, line_width_next, 4'd0, line_level_next};
      REG_SWEEP_POINTS: read_value = sweep_points_next;
      REG_STATUS:       read_value = {4'd0, status.sweep_number, 10'd0, status.pair_miss, status.rate_limit,
                                      status.locked, status.anchored, status.sweep_active, acq_ready};
      REG_PERIOD:       read_value = {6'd0, status.period};
      REG_DROPS:        read_value = {status.skipped_sweeps, status.dropped_lines, status.dropped_points};
      REG_IRQ_STATUS:   read_value = {26'd0, irq_status_next};
      REG_IRQ_ENABLE:   read_value = {26'd0, irq_enable_next};
      default:          read_value = '0;
    endcase
  end

  // transfer control reset
  // The slave is held in reset with the registers, from the fall of rst_fab_n to the second
  // rising edge of clk_fab after it rises, so that a reset held from power-up clears it whatever
  // state its flip-flops start in. Meanwhile it drives ahb_hreadyout high with OKAY.
  logic slave_rst_n;

  assign slave_rst_n = rst_n;

  // transfer control
  always_ff @(posedge clk or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      phase_q <= PHASE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_pending_q <= 1'b0;
      write_index_q <= '0;
      window_write_q <= 1'b0;
      window_line_q <= 1'b0;
      window_row_q <= '0;
      window_high_q <= 1'b0;
      table_request_valid_q <= 1'b0;
      table_request_q <= '0;
    end else begin
      write_pending_q <= 1'b0;
      table_request_valid_q <= 1'b0;
      case (phase_q)
        PHASE_ERROR: begin
          hreadyout_q <= 1'b1;
          phase_q <= PHASE_IDLE;
        end
        PHASE_WINDOW_DATA: begin
          if (!acq_ready) begin
            hresp_q <= 1'b1;
            phase_q <= PHASE_ERROR;
          end else begin
            table_request_valid_q <= 1'b1;
            table_request_q.write <= window_write_q;
            table_request_q.row <= window_row_q;
            table_request_q.high <= window_high_q;
            table_request_q.data <= ahb_hwdata;
            phase_q <= PHASE_WINDOW_WAIT;
          end
        end
        PHASE_WINDOW_WAIT: begin
          if (!acq_ready) begin
            hresp_q <= 1'b1;
            phase_q <= PHASE_ERROR;
          end else if (table_request_done) begin
            hreadyout_q <= 1'b1;
            phase_q <= PHASE_IDLE;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
          hresp_q <= 1'b0;
          hreadyout_q <= 1'b1;
          if (address_valid) begin
            if (access_error) begin
              hresp_q <= 1'b1;
              hreadyout_q <= 1'b0;
              phase_q <= PHASE_ERROR;
            end else if (is_register) begin
              if (ahb_hwrite) begin
                write_pending_q <= 1'b1;
                write_index_q <= offset[5:2];
              end
            end else begin
              hreadyout_q <= 1'b0;
              window_write_q <= ahb_hwrite;
              window_line_q <= is_line;
              window_row_q <= is_line ? offset[8:3] : coef_row;
              window_high_q <= offset[2];
              phase_q <= PHASE_WINDOW_DATA;
            end
          end
        end
      endcase
    end
  end

  // read strobes of IRQ_STATUS and IRQ_ENABLE, kept as nets for the read data's AND-OR below
  (* keep *) logic read_irq_status;
  (* keep *) logic read_irq_enable;

  assign read_irq_status = (phase_q == PHASE_IDLE) && address_valid && !access_error && is_register && !ahb_hwrite
                           && (offset[5:2] == REG_IRQ_STATUS);
  assign read_irq_enable = (phase_q == PHASE_IDLE) && address_valid && !access_error && is_register && !ahb_hwrite
                           && (offset[5:2] == REG_IRQ_ENABLE);

  // read data
  // Bit 6 passes a kept AND-OR with the read strobes of IRQ_STATUS and IRQ_ENABLE, whose other inputs
  // are tied low, so that a later change in metal can add their bit 6 without a gate on the read path.
  logic [31:0] hrdata_next;
  logic        hrdata_6_next;

  always_comb begin
    hrdata_next = hrdata_q;
    case (phase_q)
      PHASE_ERROR, PHASE_WINDOW_DATA: ;
      PHASE_WINDOW_WAIT: begin
        if (acq_ready && table_request_done) begin
          hrdata_next = window_write_q ? 32'd0 : table_request_data;
        end
      end
      default: begin
        hrdata_next = (address_valid && !access_error && is_register && !ahb_hwrite) ? read_value : 32'd0;
      end
    endcase
  end

  metal_read_hook u_hrdata_hook (
    .a        (hrdata_next[6]),
    .select_0 (read_irq_status),
    .select_1 (read_irq_enable),
    .y        (hrdata_6_next)
  );

  always_ff @(posedge clk or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      hrdata_q <= '0;
    end else begin
      hrdata_q <= {hrdata_next[31:7], hrdata_6_next, hrdata_next[5:0]};
    end
  end

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign table_request_valid = table_request_valid_q;
  assign table_request_line = window_line_q;
  assign table_request = table_request_q;

endmodule
