r09: wire estimates against extraction, and the first full sign-off from a clean checkout
=========================================================================================

Run r08 timed the routed block at -5.20 ns where the flow's own estimate after routing had said
-0.99 ns. This run finds the cause, changes the flow, rebuilds the block from a clean checkout
with ``make signoff``, and takes the whole sign-off.

Wire estimates
--------------

The flow set ``set_wire_rc`` from the technology LEF's layer values. On 401 signal nets of run
r07's routed database (every 97th net with two or more pins), the placement estimate gave 1.97 pF
of wire capacitance in all, and the sign-off extraction (OpenRCX with the kit's rules) gave
4.09 pF, 2.08 times more. With the platform's correlated layer values
(``$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl``) the estimate is 3.77 pF, 8% under. Every repair
before routing had therefore sized and buffered for half the load. ``load_stage`` now reads the
correlated values for every stage from placement on.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Wire capacitance of 401 nets
     - Extracted over estimated
   * - LEF layer values (runs r02 to r08)
     - 1.97 pF
     - 2.08
   * - Platform's correlated values (from this run)
     - 3.77 pF
     - 1.08
   * - Extraction
     - 4.09 pF
     -

With real loads, placement showed paths that the old estimate hid::

   u_writer.u_axis_read_sync.stage2_q[7]_reg -> u_writer.dropped_points_q[10]_reg   -2.742 ns (scan stitch)
   u_loop.stepped_q_reg -> u_loop.distance_q[31]_reg                               -2.140 ns (detail placement)

The first is 45 levels behind the Gray decode of the axis read pointer, the second a 32-bit
ripple-carry subtract. Both are fixed in the RTL and synthesis after this run (commit
``de0c26a``), and neither fix is in the database signed off here.

Detailed placement strung 50 one-load ``rebuffer`` cells on the loop path (5 ns), after the last
chain removal. The last repair pass now only sizes (``-skip_buffering``).

Clock tree
----------

The tree stage gave 198 registers that hung on trunk nets their own buffers, and put four delay
cells in front of clock gates (one each for the input stage and lanes 1 and 4, whose registers
were 0.2 to 0.3 ns early against a mean of 2.02 ns for clk_acq at the slow corner). The first
attempt stopped in legalization::

   [INFO DPL-0035]  clkbuf_leaf_18_clk_fab_regs
   [ERROR DPL-0036] Detailed placement failed.

Clock and repair buffers had landed inside the pass-through fences, where only members may stand,
and the nearest rows outside lay beyond the 100 um limit. Every cell inside a fence now joins it
before each legalization (131 joined). The stage took 2,334 s on 8 threads, most of it in the
third setup repair.

Routing
-------

The first repair round on extracted parasitics, tried on run r07's routed database, taught three
things. Pin swaps change a net's pins without moving a cell, so the changed nets must be found by
their pins. The router cannot read back its own jogs onto off-grid macro and port pins::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2124.31, 1512.13) end=(2124.48, 1510.32), layer Metal2 on net shared_tie_542_net

and removing rebuffer chains under incremental global routing stops it::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

With those fixed, the detailed router redid the whole block (494,923 violations after its first
pass, 10.9 minutes) and had not converged 22 minutes in, so the round was dropped. Repair moved to
global routing, where slew, capacitance and hold are repaired (setup repair there had not ended
its first pass over 2,162 endpoints in 10 minutes).

Global routing ended without overflow after extra iterations. Repair inserted 63 buffers for
slew and capacitance and 26 hold cells, and antenna repair took 336 violations to none with 190
jumpers and 284 diodes. The stage took 642 s. Detailed routing went from 16,413 violations after
the first pass to 0; 40 nets still broke the antenna rule on the detailed routes, and the rounds
that follow repair them and route again. The routes of the 2,046 nets on macro and port pins are
removed before each of these rounds, which avoids DRT-1010.

Timing through the stages
-------------------------

Slow corner, setup uncertainty 0.3 ns. The routed figures come from ``flow/route_final.tcl`` on
the block's own extraction, with one nominal extraction for both corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_acq setup (ns)
     - clk_fab setup (ns)
     - Hold slow / fast (ns)
     - Wires
   * - Detailed placement
     - -2.140
     - +0.065
     -
     - estimated
   * - Clock tree
     - -2.025
     - +0.104
     - +0.173 / +0.050
     - estimated
   * - Global route, after repair
     - -3.247
     - -1.256
     - +0.241 / +0.049
     - global routes
   * - Detailed route
     - -2.283
     - -0.914
     - +0.037 / -0.198
     - extracted

The fast-corner hold miss after detailed routing is on clk_acq and comes from hold repaired on
global routes with a margin of 0.05 ns. Antennas ended at none: ``check_antennas`` on the final
database finds no net over its ratio.

How the run was made
--------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ``336f18f``, with
``flow/global_route.tcl`` as in commit ``3b53546`` (setup repair at global route taken out while
the run waited for its tree stage). Three things departed from one clean pass, and each is
written here:

* The clone carried the build link, which was committed by mistake and pointed at this machine's
  shared build folder. A placement experiment (run r10) wrote to the same folder for about 40
  minutes. The run's own stages read their own inputs, since each read its predecessor before the
  experiment overwrote it, but the experiment left its synthesized netlist, its chain list and its
  placed databases in the folder. These were rebuilt from commit ``336f18f`` in a folder of their
  own (synthesis to scan stitching, the same 51,449 cells and 1,105,053 um2 as the run's own scan
  stitch) and copied back before sign-off. The link is no longer committed (commit ``f3446b4``).
* The final stage stopped on names that the tree stage had built with a stray backslash::

     [ERROR STA-1670] build/flow/7_route.spef line 56752, syntax error

  The final stage now strips such backslashes (four names) and the tree stage no longer makes
  them (commit ``d0cd402``). The final stage, the GDS, the floorplan check, ``signoff`` and the own
  checks were then run by hand with the recipes' own commands, since the build folder's stamps
  no longer matched the clone.
* ``signoff`` ran with ``-j 14`` and ``--record``.

Sign-off
--------

``signoff run signoff/saintes_acq.toml -j 14 --record`` on the routed block, both modes, three
corners, took 3,872 s. The verdict line::

   SIGNOFF FAIL saintes_acq (not signed off): 23 passed; failed: routing, antenna, drc; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, structure, coverage, mutants, gatesim (22 of 22), equiv, rtl
     - pass
   * - crossings, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions,
       power, ir, lvs, goals
     - pass
   * - antenna
     - the block passes; the item failed on the stale pending row of run r08, now removed
   * - slack
     - open: setup -2.206 ns (clk_acq, 729 endpoints) and -1.365 ns (clk_fab) at the slow
       corner; hold -0.146 ns at the fast corner (84 endpoints) and -0.059 ns at typical
   * - clocks
     - open: port-register skew 0.764 ns on clk_acq (slow), 0.511 ns (typical); 4 register
       clock pins at up to 164 ps at typical
   * - electrical
     - open: 67 slew and 19 capacitance pins at the slow corner, 2 macro pins over slew at
       typical and fast
   * - routing
     - fail: 8,709 Metal2, 909 Metal3 and 254 Metal4 minimum-area markers, 8 Metal2 spacing,
       1 NS_Metal
   * - drc
     - fail: M2.d 50,584, M3.d 6,298, M4.d 2,360, M2.a 4, M2.b 5
   * - final_layout (patches kept): routing, antenna, drc, lvs
     - pass (DRC in 3,636 s)

Against run r08 the setup miss fell from -5.20 to -2.21 ns, the slew and capacitance misses
from 761 and 325 pins to 67 and 19, the antenna nets from 32 to none, and gatesim, power, IR drop,
DRC and LVS ran for the first time. The own checks all pass (doc/verification.rst).

The routing check's misses are the flow's own fault. ``flow/route_final.tcl`` wrote the database
after ``extract_parasitics``, which drops the router's patch wires, so the minimum-area patches
were lost::

   fail rules/Min_Area/Metal2: 8709 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage now writes the database first (commit ``90117c4``). The same stage run again on
the run's detailed-routed database, and ``signoff --only routing,antenna,drc,lvs`` on the result
(``final_layout`` in the table), pass routing, antenna, DRC and LVS.

The worst setup paths are the FIFO writer's drop count behind the Gray decode of the axis read
pointer (-2.206 ns, ``u_writer.u_axis_read_sync.stage2_q[6]_reg`` to
``u_writer.dropped_points_q[8]_reg``), and the loop's pairing subtract. Commit ``de0c26a``
registers the decoded pointers and maps adders to Han-Carlson trees. Its placement (run r10,
stopped after detailed placement to free the cores for this sign-off) reached -1.797 ns on
clk_acq against this run's -2.140 ns. The hold misses at the fast corner come from detailed
routing after hold repair on global routes with a 0.05 ns margin.

Not run or not finished: the run with the patch wires restored was not taken through the whole
sign-off, only through routing, antennas, DRC and LVS, which it passes.
