r05: placed timing within the budget
====================================

The RTL of this run has ``TAPS`` = 3 and 9,359 flops. It was synthesized with enables as mux2
cells and abc's delay script, placed in one timing-driven pass without the loop fence, and
repaired before and after legalization (doc/physical.rst, Placement).

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_acq (ns)
     - clk_fab (ns)
     - TNS (ns)
   * - Global placement, after ``repair_design``
     - -0.62
     - +0.87
     - -36.1
   * - Scan stitching
     - -0.71
     - +0.86
     - -45.9
   * - Detailed placement
     - -0.16
     - +0.86
     - -2.0

Slow corner, ideal clocks, scan flops and clock gates in, 5% derates and 0.3 ns setup
uncertainty. The worst clk_acq paths run from the synchronized Gray read pointer of the axis FIFO
(``u_writer.u_axis_read_sync.stage2_q[6]``) through its Gray-to-binary chain, the free-slot count
and the drop decision to ``u_writer.dropped_points_q[*]``, 8.2 ns of logic with short wires. The
worst clk_fab path is ``ahb_haddr[4]`` to ``u_regs.hrdata_q[31]``.

On the previous netlist, the first version of this flow ended at -0.49 ns after legalization,
because ``repair_timing`` had strung 30 one-load ``rebuffer`` cells (3 ns) on the side path of
``u_writer.dropped_points_q[4]``. Such chains are now removed after each repair. On that netlist
the removal alone gave -0.54 ns, so its gain is not shown apart from this run.

Cells and area (``build/flow/reports``): 42,785 logic cells without abc's buffers (134% of the
32,000 estimate), 784 tie cells for 5,899 constant pins, 1.040 mm2 of cells after scan
replacement (51.1% utilization with the macros), 1.086 mm2 and 52.0% at detailed placement.
Global routing of the placed design on Metal2 to Metal5 with the flow's layer adjustments ended
without overflow (Metal2 35%, Metal3 40%, Metal4 12%, Metal5 11% used).

.. figure:: r05_placement.png

   Run r05 after detailed placement. Macros in dark grey, registers coloured by unit (front end
   red, lanes green, FIFO writer orange, drain blue, register file and bridges violet,
   pass-through brown), logic and buffers light grey.

The loop's registers sit in the east zone, so the floorplan check fails on them::

   FAIL loop_region                  870 loop registers, 869 outside the west zone
   FLOORPLAN CHECK FAIL (1)

The early sign-off run on this database fails on port budgets that the limits do not give::

   fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 3.5] ns)
   fail output_delay/func: scan_out[0], ... no [[timing.port]] gives output_ns (the SDC has [0, 4.5] ns)
   fail input_delay/shift: adc_data[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 20] ns)
   fail output_delay/shift: ahb_hrdata[0], ... no [[timing.port]] gives output_ns (the SDC has [0, 20] ns)

Not checked in this run: hold, shift-mode slack, timing after the clock tree, the loop region's
density and clock leaves for the change order.
