Run r25: margin for the change orders, recorded
===============================================

Run r24's guard revision missed setup by 0.021 ns on the base's loop path
``u_loop.limit_next_q`` to ``u_loop.distance_q[31]``, which its change order does not touch: the
routes of the change around it moved its clocks and data by 0.057 ns, and the base had closed the
path at +0.036 ns. Run r25 rebuilds the base from synthesis in ``build/flow`` at eight threads with
more margin, then the guard change order and the metal change on its routed database, each
revision's views, and a ``--record`` sign-off of each, without the release bars.

Cause
-----

The path was a 32-bit borrow chain of about 40 gates behind a late select: the sweep limit
reaches ``end_now``, ``flush`` and ``paired_arrival`` and then the carry of the distance subtract.
Synthesis had mapped the Han-Carlson prefix adders, but abc, working to its 6.0 ns target with its
own wireless delay model, recovered area until the chain rippled. On the netlist alone (slow
corner, ideal clocks) the path had 1.254 ns of slack; routed, with the placement buffers on its
long nets, it had none. The same held for each lane's final add and for the writer's gap count,
which the guard's routes had taken to -0.024 ns in run r18. Every repair of the flow worked to 0 or
0.05 ns, so the routed base had no margin left anywhere for a change order.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``c603620``, ``0ddedc8``
     - synthesis maps three cones first, each with abc's SOP balancing (``if -g``): the distance
       to 3.0 ns, the lanes' result and the gap count to 5.0 ns. On the netlist alone their slack
       goes from 1.254 to 3.025 ns, 0.893 to 2.381 ns and 0.739 to 2.509 ns, for 1,321 more logic
       cells (44,068, 138% of the estimate). The stages after detailed routing repair setup to
       0.1 ns.
   * - ``7cf1c6c``
     - the tree stage moves cells that the tree builder placed outside the core into it. The
       second build stopped there: five leaf buffers and a dummy load lay 3.7 um below the core,
       under the line table's halo and 120 um from a free row, and legalization reaches 100 um
       (``DPL-0036``).
   * - ``d2ce07f``
     - the last-repair stage judges memory inputs at every corner, tie nets included, and sizes
       the buffers on the read hook's strobe and output paths to x4. The third build's base failed
       sign-off's ``electrical`` check on eight byte-mask pins of bank 1 on one shared tie (0.445 ns
       at the fast corner against 0.38 ns, 0.538 ns at the slow corner, 90% of its limit), and its
       metal stage left ``hrdata_q[6]`` at -0.043 ns behind two ``sg13g2_buf_1`` on 148 fF and
       116 fF. The hook's ties hold those paths constant in every timing of the base, so no repair
       had seen them.

The first build, with the first two cones alone, was stopped after the tree stage, where the gap
count was the worst path (-0.377 ns). A first version of the last-repair fix judged every corner
but still left tie nets out, so it missed the byte-mask pins, and the stage ran once more. The second and third builds gave equal digests at every stage
up to detailed placement; the final stage digests are in ``runs/digests/r25_flow.txt``. The base's
stages up to the useful-skew stage come from the third build (commit ``7cf1c6c``), the last-repair
stage and after from commit ``d2ce07f``, and the guard and metal stages ran at ``d2ce07f``.

Base timing by stage
--------------------

Worst setup slack at the slow corner on the flow's own estimate or extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r24, clk_acq
     - Run r25, clk_acq
     - Run r25, clk_fab
   * - detailed placement
     - -0.577 ns
     - -0.077 ns
     - +0.070 ns
   * - clock tree
     - -0.884 ns
     - -0.006 ns
     - +0.108 ns
   * - global route, repaired
     - -1.534 ns
     - -0.567 ns
     - -0.168 ns
   * - post-route round
     - -0.546 ns
     - +0.081 ns
     - +0.037 ns
   * - useful skew
     - +0.036 ns
     - +0.104 ns
     - +0.102 ns
   * - last repair
     - +0.036 ns
     - +0.104 ns
     - +0.110 ns

Flow times at eight threads
---------------------------

.. code-block:: text

   1_synth            68 s    5_3_detail_place   39 s    7_3_post_route   1022 s
   5_1_global_place  271 s    6_cts             209 s    7_4_skew          701 s
   5_1_spares         10 s    7_1_global_route  362 s    7_5_repair        405 s
   5_2_scan_stitch    28 s    7_2_detail_route 1285 s    7_route            76 s

About 1 h 15 min from synthesis to GDS.

Base revision
-------------

``make signoff-base`` with ``--record``: ``SIGNOFF PASS saintes_acq: 30 passed``; not applicable:
frozen, levels, faults, record. Its own checks passed and the view checks gave 26 of 26.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run r24
     - Run r25
   * - setup slack, slow corner
     - +0.036 ns
     - +0.104 ns
   * - hold slack, fast corner
     - +0.049 ns
     - +0.043 ns
   * - power
     - 143.15 mW
     - 143.64 mW
   * - cell area
     - 1,263,030 um2
     - 1,262,400 um2
   * - synthesized cells
     - 50,627
     - 51,921
   * - wire length
     - 4.80 m
     - 4.81 m

``make cell-report``: 44,057 logic cells (138% of the 32,000 estimate), 11,148 buffers and delay
cells, 3,323 clock tree cells and clock gates, 808 tie cells, 431 antenna diodes, 1,731 spare cells
in 48 clusters (2.10% of the other standard cells' area; utilization 56.15% without them and
56.69% with them) and 11 macros. Three spare flops are ``sg13g2_sdfrbpq_2``, sized by the scan
stitch's design-rule repair.

The strict antenna probe (``make antenna-strict`` on the base GDS) found 50 markers on 7 gates, all
Ant.b and first over the limit on Metal3, at cumulative ratios of 217.4, 205.1, 201.6, 200.9 (two),
200.4 (two) against 200; all are under 220. The nearest input pins are bank 5's ``A_BIST_DIN[8]``
and ``A_BIST_DIN[2]`` (one shared tie net), ``_78844_/A0`` (a mux2 on ``u_queue.release_item[7]``),
bank 6's ``A_DIN[18]``, and ``_80863_/A0`` and ``A1``. They were not repaired.

Metal revision
--------------

``make metal`` ran the stage on the final base at four threads in 18 min; its report is in
``runs/metal_dry_run.rst`` (The routed stage on run r25's base). It uses 22 spares (16 gates, two
buffers and four flops) and 13 spare diodes, reroutes 54 nets and leaves 0 router violations.
``make signoff-metal`` with ``--record``: ``SIGNOFF PASS saintes_acq_metal: 31 passed``; not
applicable: levels, faults, record. ``frozen`` passed 8 of 8 with 0 cells added, removed, resized
or moved. Setup +0.104 ns, hold +0.043 ns at the fast corner, 143.63 mW. Its own checks passed and
the view checks gave 26 of 26. The bench behind it has 21 runs and 10 bad variants
(``LOCK_COUNT`` raised in mid-sweep and ``LOCK_COUNT`` at 0 are new).

Guard revision
--------------

The first change order stage ran at ``d2ce07f``: 235 cells added, 2 resized and 1 moved (238 of
250), the spares unchanged, setup +0.093 ns on sign-off's extraction. Its ``--record`` sign-off
failed ``electrical`` alone: ``clkbuf_leaf_713_clk_acq_regs`` drove 10 pins against 8. That net
feeds three register buffers and a dummy load; the change order counted the dummy load as its one
sink and joined six new registers to it. Commit ``a835dff`` counts every pin of a leaf within the
fanout limit, and the stage ran again there (30 min at four threads):

.. code-block:: text

   cells added 236, resized 2, moved 1: 239 of the 250 allowed; removed 0; antenna diodes added 24
   spare cells unchanged: 1731
   slow setup slack clk_acq 0.093 ns, clk_fab 0.106 ns; fast hold slack clk_acq 0.041 ns

``make signoff-guard`` with ``--record``: ``SIGNOFF PASS saintes_acq_eco: 31 passed``; not
applicable: levels, faults, record. ``frozen`` 7 of 7, setup +0.093 ns (the base's +0.104 ns less
0.011 ns, at ``u_writer.dropped_points_q[4]``), hold +0.043 ns at the fast corner, 143.83 mW.
The loop path that failed in run r24 is not among the sign-off report's worst endpoints.

Not done
--------

No release-bar sign-off and no clean-checkout ``make -j2 signoff`` were run on this build. The
second and third builds were compared by digest up to detailed placement only.
