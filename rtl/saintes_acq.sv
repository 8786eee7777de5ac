module saintes_acq #(
  parameter int TAPS = 3
) (
  // acquisition clock domain, west
  input  logic          clk_acq,
  input  logic          rst_acq_n,
  input  logic [119:0]  adc_data,
  input  logic          adc_valid,
  input  logic          sweep_start,

  // fabric clock domain, east
  input  logic          clk_fab,
  input  logic          rst_fab_n,
  input  logic          ahb_hsel,
  input  logic [31:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic          ahb_hmastlock,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [127:0]  drain_data,
  output logic          drain_kind,
  output logic          drain_valid,
  input  logic          drain_ready,
  output logic          irq,

  // pass-through result bus, south in and north out
  input  logic [159:0]  pt_in,
  output logic [159:0]  pt_out,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  import saintes_pkg::*;

  // resets
  // The pins clear the kept registers of their own domain at once. Everything else sees both pins
  // through a synchronizer that also delays the assertion, so it is cleared just after an edge of
  // its own clock and never between the edges of the registers that it feeds.
  logic acq_rst_n;
  logic acq_any_rst_n;
  logic fab_rst_n;
  logic fab_any_rst_n;
  logic both_rst_n;

  assign both_rst_n = rst_acq_n & rst_fab_n;

  rst_sync u_rst_acq (
    .clk       (clk_acq),
    .rst_n_in  (rst_acq_n),
    .test_mode (test_mode),
    .rst_n_out (acq_rst_n)
  );

  rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_acq_any (
    .clk       (clk_acq),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (acq_any_rst_n)
  );

  rst_sync u_rst_fab (
    .clk       (clk_fab),
    .rst_n_in  (rst_fab_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n)
  );

  rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_fab_any (
    .clk       (clk_fab),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_any_rst_n)
  );

  // settings and status, both domains
  settings_t settings_fab;
  settings_t settings_acq;
  logic      settings_delivered;
  status_t   status_acq;
  status_t   status_fab;

  // input stage
  logic         sample_valid;
  logic         sample_start;
  logic [15:0]  sample_index;
  logic [119:0] sample_data;

  input_stage u_input (
    .clk          (clk_acq),
    .rst_n        (acq_any_rst_n),
    .test_mode    (test_mode),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .sweep_start  (sweep_start),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .sample_index (sample_index),
    .sample_data  (sample_data)
  );

  // crossing detector
  logic        cross_valid;
  logic [33:0] cross_position;

  crossing_detector u_crossing (
    .clk            (clk_acq),
    .rst_n          (acq_any_rst_n),
    .sample_valid   (sample_valid),
    .sample_index   (sample_index),
    .reference      (sample_data[8*12 +: 12]),
    .ref_offset     (settings_acq.ref_offset),
    .cross_valid    (cross_valid),
    .cross_position (cross_position)
  );

  // tracking loop
  logic       item_valid;
  grid_item_t item;
  logic       sweep_accept;
  logic       sweep_slots_ok;
  logic       line_sample_valid;
  logic [31:0] line_sample_grid;
  logic [11:0] line_sample_sweep;
  logic       line_search;
  logic       loop_sweep_active;
  logic       loop_anchored;
  logic       loop_locked;
  logic       loop_rate_limit;
  logic       loop_pair_miss;
  logic [11:0] loop_sweep_number;
  logic [25:0] loop_period;
  logic [7:0] loop_skipped_sweeps;

  tracking_loop u_loop (
    .clk               (clk_acq),
    .rst_n             (acq_any_rst_n),
    .settings          (settings_acq),
    .sample_valid      (sample_valid),
    .sample_start      (sample_start),
    .sample_index      (sample_index),
    .cross_valid       (cross_valid),
    .cross_position    (cross_position),
    .sweep_slots_ok    (sweep_slots_ok),
    .item_valid        (item_valid),
    .item              (item),
    .sweep_accept      (sweep_accept),
    .line_sample_valid (line_sample_valid),
    .line_sample_grid  (line_sample_grid),
    .line_sample_sweep (line_sample_sweep),
    .line_search       (line_search),
    .sweep_active      (loop_sweep_active),
    .anchored          (loop_anchored),
    .locked            (loop_locked),
    .rate_limit        (loop_rate_limit),
    .pair_miss         (loop_pair_miss),
    .sweep_number      (loop_sweep_number),
    .period            (loop_period),
    .skipped_sweeps    (loop_skipped_sweeps)
  );

  // event queue
  logic [15:0] ring_count;
  logic        release_valid;
  grid_item_t  release_item;

  event_queue #(
    .TAPS (TAPS)
  ) u_queue (
    .clk           (clk_acq),
    .rst_n         (acq_any_rst_n),
    .item_valid    (item_valid),
    .item          (item),
    .ring_count    (ring_count),
    .release_valid (release_valid),
    .release_item  (release_item)
  );

  // software table requests, clk_acq side
  logic           coef_request_valid;
  table_request_t coef_request;
  logic           coef_request_done;
  logic [31:0]    coef_request_data;
  logic           line_request_valid;
  table_request_t line_request;
  logic           line_request_done;
  logic [31:0]    line_request_data;

  // coefficient table
  logic        coef_table_en;
  logic        coef_table_we;
  logic [5:0]  coef_table_addr;
  logic [63:0] coef_table_wdata;
  logic [63:0] coef_table_wmask;
  logic [63:0] coef_table_rdata;

  sram_1p_table u_coef_table (
    .clk       (clk_acq),
    .test_mode (test_mode),
    .en        (coef_table_en),
    .we        (coef_table_we),
    .addr      (coef_table_addr),
    .wdata     (coef_table_wdata),
    .wmask     (coef_table_wmask),
    .rdata     (coef_table_rdata)
  );

  // delay lines, coefficient distribution and lanes
  logic                     result_valid;
  grid_item_t               result_item;
  logic [LANES*16-1:0]      result_data;

  resampler #(
    .TAPS (TAPS)
  ) u_resampler (
    .clk                (clk_acq),
    .rst_n              (acq_any_rst_n),
    .test_mode          (test_mode),
    .sample_valid       (sample_valid),
    .sample_index       (sample_index),
    .sample_data        (sample_data[LANES*12-1:0]),
    .ring_count         (ring_count),
    .release_valid      (release_valid),
    .release_item       (release_item),
    .coef_request_valid (coef_request_valid),
    .coef_request       (coef_request),
    .coef_request_done  (coef_request_done),
    .coef_request_data  (coef_request_data),
    .coef_table_en      (coef_table_en),
    .coef_table_we      (coef_table_we),
    .coef_table_addr    (coef_table_addr),
    .coef_table_wdata   (coef_table_wdata),
    .coef_table_wmask   (coef_table_wmask),
    .coef_table_rdata   (coef_table_rdata),
    .result_valid       (result_valid),
    .result_item        (result_item),
    .result_data        (result_data)
  );

  // line finder and line table
  logic         line_valid;
  line_record_t line_record;
  logic         line_drop;
  logic         line_written;
  line_record_t written_line;
  logic         line_table_en;
  logic         line_table_we;
  logic [5:0]   line_table_addr;
  logic [63:0]  line_table_wdata;
  logic [63:0]  line_table_wmask;
  logic [63:0]  line_table_rdata;

  line_finder u_line (
    .clk                (clk_acq),
    .rst_n              (acq_any_rst_n),
    .settings           (settings_acq),
    .sample_valid       (sample_valid),
    .gas                (sample_data[9*12 +: 12]),
    .line_sample_valid  (line_sample_valid),
    .line_sample_grid   (line_sample_grid),
    .line_sample_sweep  (line_sample_sweep),
    .line_search        (line_search),
    .line_valid         (line_valid),
    .line_record        (line_record),
    .line_drop          (line_drop),
    .line_written       (line_written),
    .written_line       (written_line),
    .line_request_valid (line_request_valid),
    .line_request       (line_request),
    .line_request_done  (line_request_done),
    .line_request_data  (line_request_data),
    .line_table_en      (line_table_en),
    .line_table_we      (line_table_we),
    .line_table_addr    (line_table_addr),
    .line_table_wdata   (line_table_wdata),
    .line_table_wmask   (line_table_wmask),
    .line_table_rdata   (line_table_rdata)
  );

  sram_1p_table u_line_table (
    .clk       (clk_acq),
    .test_mode (test_mode),
    .en        (line_table_en),
    .we        (line_table_we),
    .addr      (line_table_addr),
    .wdata     (line_table_wdata),
    .wmask     (line_table_wmask),
    .rdata     (line_table_rdata)
  );

  // sample and axis FIFOs
  logic                  sample_write_en;
  logic [8:0]            sample_write_addr;
  logic [LANES*16-1:0]   sample_write_data;
  logic [31:0]           sample_write_mask;
  logic [10:0]           sample_write_gray;
  logic                  sample_read_en;
  logic [8:0]            sample_read_addr;
  logic [LANES*32-1:0]   sample_read_data;
  logic [10:0]           sample_read_gray;
  logic                  axis_write_en;
  logic [8:0]            axis_write_addr;
  logic [31:0]           axis_write_data;
  logic [7:0]            axis_write_gray;
  logic                  axis_read_en;
  logic [8:0]            axis_read_addr;
  logic [31:0]           axis_read_data;
  logic [7:0]            axis_read_gray;
  logic [15:0]           writer_dropped_points;
  logic [7:0]            writer_dropped_lines;

  fifo_writer u_writer (
    .clk               (clk_acq),
    .rst_n             (acq_any_rst_n),
    .count_rst_n       (acq_rst_n),
    .result_valid      (result_valid),
    .result_item       (result_item),
    .result_data       (result_data),
    .line_valid        (line_valid),
    .line_record       (line_record),
    .line_drop         (line_drop),
    .line_written      (line_written),
    .written_line      (written_line),
    .sweep_accept      (sweep_accept),
    .sweep_slots_ok    (sweep_slots_ok),
    .sample_write_en   (sample_write_en),
    .sample_write_addr (sample_write_addr),
    .sample_write_data (sample_write_data),
    .sample_write_mask (sample_write_mask),
    .sample_write_gray (sample_write_gray),
    .sample_read_gray  (sample_read_gray),
    .axis_write_en     (axis_write_en),
    .axis_write_addr   (axis_write_addr),
    .axis_write_data   (axis_write_data),
    .axis_write_gray   (axis_write_gray),
    .axis_read_gray    (axis_read_gray),
    .dropped_points    (writer_dropped_points),
    .dropped_lines     (writer_dropped_lines)
  );

  // each bank holds one lane, two points to a word
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0] bank_write_data;

    assign bank_write_data = {2{sample_write_data[16*i +: 16]}};

    sram_2p_bank u_sample_bank (
      .write_clk  (clk_acq),
      .read_clk   (clk_fab),
      .test_mode  (test_mode),
      .write_en   (sample_write_en),
      .write_addr (sample_write_addr),
      .write_data (bank_write_data),
      .write_mask (sample_write_mask),
      .read_en    (sample_read_en),
      .read_addr  (sample_read_addr),
      .read_data  (sample_read_data[32*i +: 32])
    );
  end

  sram_2p_bank u_axis_bank (
    .write_clk  (clk_acq),
    .read_clk   (clk_fab),
    .test_mode  (test_mode),
    .write_en   (axis_write_en),
    .write_addr (axis_write_addr),
    .write_data (axis_write_data),
    .write_mask (32'hffff_ffff),
    .read_en    (axis_read_en),
    .read_addr  (axis_read_addr),
    .read_data  (axis_read_data)
  );

  // drain
  logic sweep_done;

  drain u_drain (
    .clk               (clk_fab),
    .rst_n             (fab_any_rst_n),
    .out_rst_n         (fab_rst_n),
    .test_mode         (test_mode),
    .sample_read_en    (sample_read_en),
    .sample_read_addr  (sample_read_addr),
    .sample_read_data  (sample_read_data),
    .sample_write_gray (sample_write_gray),
    .sample_read_gray  (sample_read_gray),
    .axis_read_en      (axis_read_en),
    .axis_read_addr    (axis_read_addr),
    .axis_read_data    (axis_read_data),
    .axis_write_gray   (axis_write_gray),
    .axis_read_gray    (axis_read_gray),
    .drain_data        (drain_data),
    .drain_kind        (drain_kind),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .sweep_done        (sweep_done)
  );

  // status, assembled on clk_acq
  always_comb begin
    status_acq.sweep_active = loop_sweep_active;
    status_acq.anchored = loop_anchored;
    status_acq.locked = loop_locked;
    status_acq.rate_limit = loop_rate_limit;
    status_acq.pair_miss = loop_pair_miss;
    status_acq.sweep_number = loop_sweep_number;
    status_acq.period = loop_period;
    status_acq.dropped_points = writer_dropped_points;
    status_acq.dropped_lines = writer_dropped_lines;
    status_acq.skipped_sweeps = loop_skipped_sweeps;
  end

  // crossings
  logic           status_valid;
  logic           table_request_valid;
  logic           table_request_line;
  table_request_t table_request;
  logic           table_request_done;
  logic [31:0]    table_request_data;

  settings_bridge u_settings (
    .fab_clk            (clk_fab),
    .fab_rst_n          (fab_any_rst_n),
    .settings_fab       (settings_fab),
    .settings_delivered (settings_delivered),
    .acq_clk            (clk_acq),
    .acq_rst_n          (acq_any_rst_n),
    .settings_acq       (settings_acq)
  );

  status_bridge u_status (
    .acq_clk      (clk_acq),
    .acq_rst_n    (acq_any_rst_n),
    .status_acq   (status_acq),
    .fab_clk      (clk_fab),
    .fab_rst_n    (fab_any_rst_n),
    .status_fab   (status_fab),
    .status_valid (status_valid)
  );

  table_bridge u_tables (
    .fab_clk            (clk_fab),
    .fab_rst_n          (fab_any_rst_n),
    .request_valid      (table_request_valid),
    .request_line       (table_request_line),
    .request            (table_request),
    .request_done       (table_request_done),
    .request_data       (table_request_data),
    .acq_clk            (clk_acq),
    .acq_rst_n          (acq_any_rst_n),
    .coef_request_valid (coef_request_valid),
    .coef_request       (coef_request),
    .coef_request_done  (coef_request_done),
    .coef_request_data  (coef_request_data),
    .line_request_valid (line_request_valid),
    .line_request       (line_request),
    .line_request_done  (line_request_done),
    .line_request_data  (line_request_data)
  );

  // register file
  register_file u_regs (
    .clk                 (clk_fab),
    .rst_n               (fab_rst_n),
    .test_mode           (test_mode),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr[11:0]),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hready          (ahb_hready),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .settings            (settings_fab),
    .acq_ready           (settings_delivered),
    .status              (status_fab),
    .status_valid        (status_valid),
    .table_request_valid (table_request_valid),
    .table_request_line  (table_request_line),
    .table_request       (table_request),
    .table_request_done  (table_request_done),
    .table_request_data  (table_request_data),
    .sweep_done          (sweep_done),
    .irq                 (irq)
  );

  // pass-through
  pass_through #(
    .WIDTH (160)
  ) u_pt (
    .clk    (clk_fab),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // scan insertion connects the chains
  assign scan_out = '0;

endmodule
