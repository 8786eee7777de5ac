kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[timing.clock]]
name = ["clk_acq"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_acq", "clk_fab"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["adc_*", "sweep_start"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["ahb_*", "drain_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_throughput_mpoints_per_s"
min = 57.5

# outline fixed at RTL freeze: 52% starting utilization (standard cells after scan
# replacement plus macros, over the core) at 1.6 to 1 with TAPS = 3;
# die 2,790.72 x 1,753.92 um
[[goal]]
figure = "die_area_um2"
max = 4895000
