// The clock gate has no function in the kit's Liberty that read_liberty can use, so the scan shift
// simulation takes this model of it: a latch open while CLK is low, then an AND.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always @(*)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
