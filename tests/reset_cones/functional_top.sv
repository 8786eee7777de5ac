// the block in functional mode, with test_mode and scan_en tied low, so that the reset
// synchronizers' scan bypass is folded away
module reset_cones_top (
  input  logic         clk_acq,
  input  logic         rst_acq_n,
  input  logic [119:0] adc_data,
  input  logic         adc_valid,
  input  logic         sweep_start,
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [127:0] drain_data,
  output logic         drain_kind,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic         irq,
  input  logic [159:0] pt_in,
  output logic [159:0] pt_out,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  saintes_acq dut (
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .*
  );

endmodule
