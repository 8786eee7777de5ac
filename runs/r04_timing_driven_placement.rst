r04: timing-driven placement and a new netlist
==============================================

Run r02 ended global placement at -12.49 ns on clk_acq. The change that followed it held the
fences' members in place during an incremental placement pass, but that pass never ran::

   [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

so the same database came out again. This run measured each change at global placement, after
``repair_design``, on the same floorplan, before any of them was kept.

.. list-table::
   :header-rows: 1

   * - Global placement
     - clk_acq (ns)
     - clk_fab (ns)
     - TNS (ns)
   * - r02: fences lifted, members mapped in afterwards
     - -12.49
     - -1.57
     - -8,916
   * - free, without the loop fence
     - -9.29
     - -1.57
     - -5,290
   * - free and timing-driven
     - -1.87
     - +0.04
     - -56.0
   * - the same, enables as mux2 cells, shared ties
     - -1.22
     - +0.68
     - -26.9
   * - the same, abc's delay script
     - -0.70
     - +0.90
     - -36.3
   * - the same, two passes with the fences' members fixed in the second
     - -0.27
     - +1.05
     - -13.4

Without timing weights, the worst paths were trees of ``sg13g2_buf_1`` that ``repair_design``
had built on high-fanout enables after placement, four to six levels deep at 0.3 to 0.8 ns
each. Timing-driven placement buffers during placement and pulls those loads together. With
abc's area script, the worst path that was left ran through a 32-bit ripple chain of
alternating ``nand2`` and ``nor2`` cells in the FIFO writer's point counter
(``u_writer.u_sample_read_sync.stage2_q[10]`` to ``u_writer.sweep_points_q[28]``, 9.9 ns).
abc's delay script shortened such chains and gave 15% fewer logic cells. A tighter abc delay
target (6.0 ns in place of the period) gave the same netlist to within 21 cells.

Placed freely, the loop went to the east zone, beside the settings registers that it reads, and
the crossing detector moved to the middle of the core. In the second pass the fences' members are
held in their fences and the rest is placed around them.

The two-pass placement then failed at legalization. After repair before legalization reached
+0.007 ns, detailed placement gave::

   average displacement       37.4 u
   max displacement         1868.9 u
   delta HPWL                   35 %
   setup slack clk_acq -9.357 ns

Two causes were found. The placer puts other cells inside the fences during the second pass,
and legalization pushed them out of the exclusive fences. Every cell inside a fence now joins it
before legalization, which cut the worst displacement to 508 um but left clk_acq at -8.90 ns:
the loop's cells still moved 150 um on average, because the members had been fixed where the
mapping put them, overlapping one another. The next run legalizes the members inside their
fences before fixing them. The adoption of repair buffers into fences before
legalization also took over seven minutes, because it looked at every flop on the clock and
scan-enable nets. It now works from each cell's location alone.

Not checked in this run: hold, shift-mode timing, routing congestion.
