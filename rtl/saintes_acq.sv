module saintes_acq #(
  parameter int TAPS = 4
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

  rst_sync u_rst_acq_any (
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

  rst_sync u_rst_fab_any (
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

endmodule
