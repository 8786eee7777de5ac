r02: first placement of the real RTL
====================================

The first run of the real RTL (``TAPS`` = 4) through global placement and scan stitching, on the
outline of 2,798.40 x 1,746.36 um that 52% utilization gives (doc/physical.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells without buffers and ties
     - 55,054 (172% of the 32,000 estimate)
   * - Flops, clock gates, ties
     - 9,440, 11, 5,987
   * - Cells after scan replacement, macros
     - 1.085 mm2, 1.457 mm2
   * - Starting utilization
     - 52.0%
   * - Setup slack after global placement and repair_design, clk_acq / clk_fab
     - -12.49 ns / -1.57 ns
   * - After scan stitching
     - -12.52 ns / -1.62 ns, TNS -9,045 ns

The worst clk_acq path runs from ``u_loop.phase_q[1]_reg`` to ``u_line.weight_sum_q[12]_reg``
and arrives at 20.5 ns. Its first six stages are ``inv_1`` and ``nor2_1`` cells, each driving
about 0.18 pF, which is about a millimetre of wire per stage::

     3    0.187    1.174    1.109    1.109 ^ u_loop.phase_q[1]_reg/Q (sg13g2_sdfrbpq_1)
     2    0.183    1.099    1.538    2.647 v _052146_/Y (sg13g2_inv_1)
     2    0.184    2.356    2.301    4.948 ^ _052147_/Y (sg13g2_nor2_1)
     4    0.188    1.419    2.020    6.968 v _052148_/Y (sg13g2_inv_1)

The global placer diverges when fences and blockages exist together (GPL-0304 and GPL-0305: it
counts every blockage against every region), so the fences were lifted during global placement
and their members were mapped into them afterwards. The loop's registers and their own logic
moved into the loop fence, while the logic that they share with the line finder stayed where
the placer had put it, far from the fence. The worst clk_fab path is the drain's 32-bit point
count after the write pointer's synchronizer (``u_drain.points_issued_q[31]_reg``), which no
repair had touched yet.

Fix: the fence members are now held in their fences during an incremental global placement, so
the rest of the logic follows them, and ``repair_timing -setup`` runs before legalization. The
floorplan check passed on this run's stitched database: 8 chains holding all 9,435 scan flops,
every pin on its side, 159.5 um of channel, 52.0% utilization.

Not checked in this run: hold, shift-mode timing, congestion after global routing.
