package saintes_pkg;

  localparam int LANES = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int RESULT_BITS = 16;

  // width of the count of events dropped behind one queue entry
  localparam int GAP_BITS = 3;

  // settings written on clk_fab, copied to clk_acq
  typedef struct packed {
    logic        acq_en;
    logic        line_en;
    logic [4:0]  kp;
    logic [4:0]  ki;
    logic [7:0]  k;
    logic [5:0]  guard_threshold;
    logic [27:0] d_init;
    logic [25:0] t_init;
    logic [11:0] ref_offset;
    logic [5:0]  lock_tol;
    logic [3:0]  lock_count;
    logic [11:0] line_level;
    logic [7:0]  line_width;
    logic [31:0] sweep_points;
  } settings_t;

  // status kept on clk_acq, copied to clk_fab
  typedef struct packed {
    logic        sweep_active;
    logic        anchored;
    logic        locked;
    logic        rate_limit;
    logic        pair_miss;
    logic [11:0] sweep_number;
    logic [25:0] period;
    logic [15:0] dropped_points;
    logic [7:0]  dropped_lines;
    logic [7:0]  skipped_sweeps;
  } status_t;

  // items of the point stream, kept in grid order from the loop to the FIFO writer
  typedef enum logic [1:0] {
    ITEM_POINT = 2'd0,
    ITEM_DROP  = 2'd1,
    ITEM_START = 2'd2,
    ITEM_END   = 2'd3
  } item_kind_t;

  // point: grid index, Q16.18 position
  // drop:  first grid index, count in value[31:0]
  // start: grid 0, T_INIT in value[25:0]
  // end:   grid indices used, value 0
  typedef struct packed {
    item_kind_t  kind;
    logic [11:0] sweep;
    logic [31:0] grid;
    logic [33:0] value;
  } grid_item_t;

  // line record from the line finder
  typedef struct packed {
    logic [11:0] sweep;
    logic [15:0] number;
    logic [31:0] grid;
    logic [15:0] centroid;
    logic [7:0]  width;
  } line_record_t;

  // software access to a 64x64 table, one 32-bit half at a time
  typedef struct packed {
    logic        write;
    logic [5:0]  row;
    logic        high;
    logic [31:0] data;
  } table_request_t;

  // acq_en, line_en, kp, ki, k, guard threshold, d_init, t_init, ref_offset,
  // lock_tol, lock_count, line_level, line_width, sweep_points
  localparam settings_t SETTINGS_RESET = {
    1'b0,
    1'b0,
    5'd2,
    5'd4,
    8'd4,
    6'd0,
    28'd0,
    26'h0080000,
    12'd0,
    6'd8,
    4'd4,
    12'd0,
    8'd4,
    32'd0
  };

endpackage
