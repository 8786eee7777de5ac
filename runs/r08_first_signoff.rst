r08: first sign-off checks on the routed block
==============================================

``signoff`` ran the layout and timing groups (placement, macros, grid, routing, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions) on the routed database and
GDS of run r07, with a copy of ``signoff/saintes_acq.toml`` whose ``[files]`` named
``build/route/``. It extracts parasitics itself and times both modes at the slow, typical and
fast corners. Decks, power, drop and the function checks on the final netlist were not run.

Passed: placement, macros, grid, routing (no marker, no open or short, 5.02 m of wire), corners,
parasitics, sdc, constrained and exceptions. Failed::

   FAIL  antenna      fail nets: 32 nets break an antenna rule: _02213_ on Metal3 at place16336/A (ratio 365.48, at most 200.00) ...
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 761 pins over; worst u_axis_bank.u_macro/A_MEN 4.246 ns (at most 0.5952)
                      fail capacitance/func/slow_1p08V_125C: 325 pins over; worst hold21075/X 572.2 fF (at most 300)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -5.1972 ns (at least 0), ahb_haddr[3] to u_regs.hrdata_q[26]_reg/D; 2291 of 19720 endpoints miss
                      fail hold/func/slow_1p08V_125C: -0.18907 ns (at least 0), u_input.sample_data[8]_reg/Q to u_resampler.u_delay.ring[1352]_reg/D
                      fail recovery/shift/slow_1p08V_125C: -0.50659 ns (at least 0), rst_acq_n to u_line.run_sweep_q[5]_reg/RESET_B
   FAIL  clocks       fail port_skew/func/slow_1p08V_125C/clk_acq: 0.81705 ns (at most 0.5), u_input.sample_data[27]_reg/CLK at 2.02, mean 2.837
                      fail slew/func/typ_1p20V_25C: 331.62 ps (at most 150), u_writer.reserved_q[0]_reg/CLK; 13 of 9359 pins over

Diagnosis. The flow's own slack after routing (r07, estimated parasitics) was -0.99 ns, against
-5.20 ns here. Most of the gap is electrical: after hold repair the routing stage runs no
``repair_design``, so hold cells drive up to 572 fF and the axis bank's enable, whose flop lies far
from the west-zone macro, rises in 4.2 ns. These slews lengthen the AHB read path and the
register-file decode on the east side. The hold misses sit on the input stage's gated branch,
which the tree clocks about 0.8 ns before the mean, the same cause as the port skew. The shift
mode's recovery misses come from the reset pin reaching the flops directly in test mode.

Next run: ``repair_design`` and ``repair_timing`` after global routing with the slow and fast
corners loaded, buffering of the macro control nets at the floorplan, a clock tree that balances
the gated branches (or gates placed at the tree's root), and antenna repair repeated after
detailed routing. Each miss stands in ``signoff/pending`` with its figure.
