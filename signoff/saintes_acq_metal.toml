include = "signoff/saintes_acq.limits.toml"
# written by make metal-rtl (eco/metal/design_metal.py): design.json with the patched copies in build/metal
design = "build/metal/design_metal.json"

# base: the base revision's build folder; metal: the output folder of make metal
[vars]
base = "build/flow"
metal = "build/metal_route"

[files]
synth = "$metal/1_synth.v"
odb = "$metal/7_route.odb"
gds = "$metal/8_final.gds"

# a change in metal and vias only: every cell, fill included, stays as the base placed it
[frozen]
start = "$base/7_route.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers", "placement"]
layers = ["TopMetal1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# hand-off views of the metal revision committed under views/metal (make views-commit), each
# compared with the one that make views-metal has just built from the metal revision's routed block
[[rebuilt]]
committed = "views/metal/saintes_acq.lef"
built = "build/views/metal/saintes_acq.lef"

[[rebuilt]]
committed = "views/metal/*.lib"
built = "build/views/metal/*.lib"

[[rebuilt]]
committed = "views/metal/*.sdc"
built = "build/views/metal/*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/saintes_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saintes_acq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the spare flops that the change uses are already in them"

[power]
workload = "+test=workload +cases=build/metal/cases/"

# runs that the design file's twelve leave out
[[extra_bench]]
top = "saintes_acq_tb"
files = ["build/metal/tb/saintes_acq_tb.sv"]
plusargs = ["+test=nonlinear_lines +cases=build/metal/cases/", "+test=valid_gaps +cases=build/metal/cases/", "+test=reset_transfers +cases=build/metal/cases/", "+test=lock_clear +cases=build/metal/cases/", "+test=lock_restart_slow_fabric +cases=build/metal/cases/", "+test=lock_acq_en +cases=build/metal/cases/", "+test=lock_resets +cases=build/metal/cases/", "+test=lock_count_raise +cases=build/metal/cases/", "+test=lock_count_zero +cases=build/metal/cases/"]

# scan ports in functional mode take the budgets of their side
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in[6]", "scan_in[7]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# shift mode: half of the 40 ns cycle outside the block (doc/physical.rst, shift-mode budgets)
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.sample_write_gray_q[*]_reg", "u_writer.axis_write_gray_q[*]_reg", "u_drain.sample_read_gray_q[*]_reg", "u_drain.axis_read_gray_q[*]_reg", "u_settings.request_q_reg", "u_settings.acknowledge_q_reg", "u_status.request_q_reg", "u_status.acknowledge_q_reg", "u_tables.request_q_reg", "u_tables.acknowledge_q_reg"]
reason = "FIFO pointers in Gray code, which change one bit per step, and handshake toggles"

[[crossing]]
scheme = "qualified"
from = ["u_settings.held_q[*]_reg", "u_status.held_q[*]_reg", "u_tables.held_q[*]_reg", "u_tables.held_line_q_reg", "u_tables.response_q[*]_reg"]
reason = "held stable from the toggle until its acknowledgement returns, and loaded only when the synchronized toggle differs"

[[crossing]]
scheme = "reset"
from = ["rst_acq_n", "rst_fab_n"]
modes = ["func"]
reason = "reset pins, each released through a two-flop synchronizer in each domain; the kept registers of a pin's own domain are cleared asynchronously, the logic that either pin clears through synchronizers that delay the assertion as well"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave decodes a 4 KiB window, takes every transfer as single, and needs only the NONSEQ or SEQ bit of htrans; the fabric decoder uses the upper address bits"
