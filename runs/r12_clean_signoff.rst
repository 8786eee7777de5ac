r12: clean-checkout build with the post-route round, and its sign-off
======================================================================

Run r12 builds the block in a fresh clone with its own empty build folder, eight threads, and takes
the whole sign-off with ``--record``. It is the first run with the critical-net layer assignment on
global routes and with the post-route round (``flow/post_route.tcl``).

How the run went
----------------

``make detail-route`` ran in a clone of commit ``f5ea572`` (1 h 53 min to the detailed routes).
The clone was then brought to commit ``59aa32f``, which adds the post-route stage, and ``make signoff
SIGNOFF_FLAGS=--record`` was started. Two departures from one clean pass, both by hand:

- Commit ``bbca3ae`` takes ``design.json`` out of the synthesis stamp, because a new bench run had
  changed that file and would have rebuilt the block. The clone's synthesis stamp was rewritten to
  the new form (the same sha256 lines less the ``design.json`` line), and the first ``make signoff``
  then rebuilt floorplan, scan replacement and power grid, since each stamp holds the one before it.
  It was stopped during global placement, the later stamps were left as that make wrote them, and the
  placed and routed databases, built before from the same inputs, were given newer dates. Nothing
  from floorplan on was therefore built after the rewritten stamps, and the floorplan, scan and grid
  databases in the folder are a second build of the same inputs.
- The first post-route attempt (commit ``7515a3d``) stopped in ``repair_design`` with RSZ-0074 on a
  net estimated from incremental global routes. Commit ``59aa32f`` times changed nets without that
  estimate, and its stage ran to the end.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless named)
     - clk_acq setup
     - clk_fab setup
     - hold, fast
     - time
   * - detailed placement
     - -0.400 ns
     - +0.062 ns
     -
     - 358 s
   * - tree
     - -0.212 ns
     - +0.017 ns
     - +0.050 ns
     - 1,171 s
   * - global routes, repaired
     - -0.993 ns
     - -0.013 ns
     - +0.061 ns
     - 966 s
   * - detailed routes, extracted (platform Liberty, as sign-off)
     - -3.301 ns
     - -0.770 ns
     - -0.059 ns
     - 3,182 s
   * - post-route round
     - -1.532 ns
     - -0.451 ns
     - +0.027 ns
     - 1,437 s

Global routing had no overflow, with Metal2 at 43.2%, Metal3 at 45.3%, Metal4 at 17.4% and Metal5
at 16.2% of their derated capacity.

The post-route round balanced seven of the eleven clock gates again against the extracted tree (12
delay cells),
repaired slew and capacitance (26 buffers, 12 resized), sized 58 cells and swapped pins on 63 for
setup, and added 12 hold buffers. It added 50 cells and resized 63, routed 353 nets again with 0
router violations and no antenna violation, and took the flow's own count of slew and capacitance
pins from 80 and 35 to 39 and 22. Before it, the worst path ran through two nets of lane 5's booth
encoder at 2.4 to 2.7 ns of slew (an ``sg13g2_o21ai_1`` and an ``sg13g2_xnor2_1`` driving 181 and
190 fF); the encoder stands beside the delay lines at x = 540 um, 450 um from its lane.

The flow's figure after the round, -1.532 ns, equals sign-off's.

Sign-off
--------

The run took 91 min from the post-route stage to the end of the own checks, 3,628 s of it in DRC.
Its verdict::

   SIGNOFF FAIL saintes_acq (not signed off): 24 passed; failed: routing, drc; open: slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing and DRC failed only on the rows of run r09 that ``signoff/pending`` still held ("nothing
fails under the pending row"): the router's checker and every DRC deck found no marker, and LVS
passed. Both rows are removed. With the rows removed, ``signoff run --only routing,drc`` on the same
database (folder ``build/signoff/r12_recheck`` of the clone) passed both: routing 6 of 6 items in
505 s, DRC 3 of 3 in 4,129 s. The own checks passed: 8 scan chains shift, no control output is
unknown after reset, nothing on TopMetal2, and the clock report gives, at the slow corner, clk_acq
registers at 2.330 to 3.061 ns (skew 0.732 ns, against 1.195 ns in run r09) and clk_fab at 1.960 to
2.476 ns (0.515 ns). Worst paths at the slow corner, five per
group as sign-off's report gives them::

   func  clk_acq  -1.532  u_resampler.u_delay.g_group[2].g_port[0].tap[13]_reg -> u_resampler.g_lane[5].u_lane.current_sum[13]_reg
   func  clk_acq  -1.495  (same start)                                          -> u_resampler.g_lane[5].u_lane.current_carry[14]_reg
   func  clk_acq  -1.434  (same start)                                          -> u_resampler.g_lane[5].u_lane.current_sum[11]_reg
   func  clk_fab  -0.450  u_drain.sample_half3_q_reg -> u_drain.beat_q[0][9]_reg
   func  clk_fab  -0.380  ahb_hwdata[8] -> u_regs.hrdata_q[8]_reg
   shift path     -0.489  rst_fab_n -> u_input.u_gate.u_cell (8 ns bound)
   shift path     -0.055  rst_fab_n -> u_resampler.g_lane[5].u_lane.u_gate.u_cell (8 ns bound)

Hold passes at every corner in both modes, and the port registers are within the skew limit at
every corner. The shift-mode misses run from ``rst_fab_n`` through a reset net that placement
buffered with ``sg13g2_buf_1`` chains into the clock gates' enables; the flow repairs with the
functional constraints only, where that bound does not bind.

The routing check passed on its own and failed only because ``signoff/pending`` still listed run
r09's routing fault; that row is removed.

The loop on this database: recurrence +0.189 ns, correction +0.373 ns, worst loop register -0.290 ns
(``u_loop.distance_q[30]``), from ``scripts/loop_slack.tcl`` (runs/loop_closure.rst).

Not done: the change order on this database, and the hand-off views from it.

A second post-route round
-------------------------

The same stage was run once more on this run's final database (folder ``build/pr2``, six threads,
by hand). It balanced one gate, added 12 cells and resized 10, and left clk_acq at -1.560 ns while
clk_fab fell from -0.451 to -1.140 ns (36 endpoints). Sizing and pin swaps alone therefore do not
converge on these paths, and the flow runs one round.
