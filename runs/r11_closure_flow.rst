r11: placed setup, clock tree and routing layers
================================================

Run r10 had the prefix adders and the registered read pointers and still missed by 1.797 ns after
detailed placement. This run reads its worst paths, changes synthesis, one RTL line group, the
macro clock taps and the routing of clock nets, and takes the block to the routed database with
the flow's own extraction. Build folder ``build/r11``, six threads, commits ``003a901`` (synthesis
and RTL) and ``fb31ac6`` (tree and routing) with the working tree as those commits left it.

Placed setup
------------

The worst 60 clk_acq endpoints of run r10 after the tree were two families, both deep in logic
with little wire delay::

   -1.405  u_loop.stepped_q_reg/Q -> u_loop.distance_q[31]_reg/D          cell 9.07 ns, wire 0.08 ns, 39 levels
   -0.958  u_writer.record_tail_q[1]_reg/Q -> u_writer.dropped_points_q[7]_reg/D   cell 7.92 ns, wire 0.11 ns, 43 levels

The loop's three pairing subtracts (``latest - 1``, ``latest + ~crossing`` and ``latest - crossing``)
had been merged by ``opt_share`` into one adder behind their select, so the sweep-limit select rode
the carry chain. The synthesis script now runs ``opt`` without ``-full`` before the prefix-adder
map, which keeps the three apart. abc was given the full period as its delay target and recovered
area on the prefix adders until they were ripple chains again; the target is now 6.0 ns (4.5 and
6.5 ns gave the same netlist). In the writer, the drop decision comes through the fill levels, so
the drop count now selects its finished saturating sum instead of adding a selected amount.

.. list-table::
   :header-rows: 1

   * - Netlist, no wires (slow corner)
     - r10
     - r11
   * - ``u_loop.distance_q[31]``
     - +0.003 ns
     - +0.849 ns
   * - ``u_writer.dropped_points_q[7]``
     - -0.805 ns
     - +1.363 ns
   * - logic cells without buffers and ties
     - 42,638
     - 42,797
   * - detailed placement, clk_acq / clk_fab
     - -1.797 / +0.011 ns
     - -0.400 / +0.062 ns

``make loop-closure`` on the new RTL: 40,110 cycles, 14,020 grid events, 0 mismatches; the bench
gives 57.504 M points/s.

Clock tree
----------

With the tree built on r10's placement (experiment folders ``build/cts_v0`` and ``build/cts_v1``),
the clk_acq registers' arrival at the slow corner was 1.85 to 2.37 ns right after the tree, 1.89 to
2.61 ns once the macro taps were in, and 2.39 to 3.82 ns when the same tree was estimated on Metal2
and Metal3. The taps hung single buffers beside the macros on trunk nets up to 1,776 um away; with
a buffer beside the trunk's driver and a repeater every 400 um the mean moved by 0.08 ns instead of
0.29 ns. Routing had put clock wires on Metal2 to Metal5, so the tree built for Metal4 and Metal5
spread over 1.195 ns after routing in run r09. Clock nets are now routed on Metal4 and Metal5.

The tree stage took 1,026 s (2,334 s in run r09) and ended at -0.212 ns on clk_acq and +0.017 ns on
clk_fab at the slow corner, with hold met at both corners after 381 hold cells.

Routing
-------

On global routes the slack was -1.763 ns (clk_acq). Global routing with ``-critical_nets_percentage
20 -resistance_aware``, tried on the same tree (folder ``build/grt_x``), read -0.880 ns, and is in the
flow from commit ``f5ea572``; this run's own global route did not have it. Setup repair without
buffering moved clk_acq only from -1.236 to -1.225 ns. Hold repair with a 0.1 ns margin added 572
cells. Global routing had no overflow (Metal2 43%, Metal3 46%, Metal4 17%, Metal5 16%).

Detailed routing ended with 0 violations and took 4,404 s, most of it in three antenna rounds, each
of which releases and reroutes every net at a macro or port pin. The final check found no antenna
violation.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless named)
     - clk_acq setup
     - clk_fab setup
     - hold, fast
   * - detailed placement
     - -0.400 ns
     - +0.062 ns
     -
   * - tree
     - -0.212 ns
     - +0.017 ns
     - +0.050 ns
   * - global routes, repaired
     - -1.225 ns
     - -0.147 ns
     - -0.006 ns
   * - extracted, capacitance scaled as sign-off scales it
     - -2.363 ns
     - -0.760 ns
     - -0.071 ns

After routing the worst paths run from the delay lines in the west zone into lane 5, with the
capture clock 0.72 ns early::

   -2.363  u_resampler.u_delay.g_group[2].g_port[0].tap[15]_reg/Q -> u_resampler.g_lane[5].u_lane.current_sum[13]_reg/D
   -0.760  ahb_haddr[4] -> u_regs.hrdata_q[12]_reg/D

The extracted clock arrivals at the clk_acq registers were 2.09 to 3.21 ns (mean 2.53 ns), against
1.90 to 2.34 ns (mean 2.10 ns) estimated on Metal4 and Metal5 for the same database. The free tree
came out 0.4 to 0.5 ns slower than estimated and the gated branches less, so the lanes' branches,
balanced to the free registers at the tree, ended 0.03 to 0.47 ns early (lane 5 at 2.16 ns against a
free mean of 2.57 ns) and the input stage 0.38 ns early. Balancing the gates again on the extracted
database (``flow/clock_balance.tcl``) put 11 delay cells in front of the gates and brought every
branch within 0.13 ns of the free mean; that step is for the post-route round.

Not done in this run: sign-off, the post-route round, and GDS.
