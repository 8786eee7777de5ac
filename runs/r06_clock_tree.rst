r06: clock trees, early macro clocks and repair at two corners
==============================================================

This run builds the clock trees on the placement of run r05 with ``flow/clock_tree.tcl``, hangs
the macros' clock pins on the upper tree, and repairs setup and hold with the slow corner
(1.08 V, 125 C, macros' slow views) and the fast corner (1.32 V, -40 C, macros' fast views at
-55 C) loaded together. The stage took 336 s on 8 threads.

Buffer spacing
--------------

The tree builder was first run with a buffer every 100 um, the value that fits the fanout limit at
the root. clk_acq then took 20 levels and the tool reported::

   [INFO CTS-0098] Clock net "clk_acq_regs"
   [INFO CTS-0100]  Leaf buffers 1025
   [INFO CTS-0102]  Path depth 19 - 20

.. list-table::
   :header-rows: 1

   * - Spacing (um)
     - clk_acq levels
     - clk_acq latency, slow (ns)
     - Largest buffer fanout
   * - 100
     - 19 to 20
     - 1.05 to 3.21
     - 8
   * - 200
     - not read
     - 0.76 to 2.38
     - 32
   * - 300
     - 8 to 9
     - 0.64 to 2.07
     - 32

At 200 and 300 um the first buffer behind each clock gate drives 16 to 32 buffers, against the
kit's fanout limit of 8 (``clkbuf_0_u_resampler.g_lane[1].u_lane.gclk`` 32). The flow keeps 300 um
and splits every clock net of more than 8 loads by position into groups of at most 8, each behind
a new ``sg13g2_buf_8`` (34 buffers). ``-balance_levels`` changed nothing at 200 um.

Leaves are clustered at 6 sinks everywhere, which meets the plan's 6 in the loop and
register-file regions and the limit of 8 elsewhere. The report reads at most 6 register clock
pins per leaf net.

Scan enable
-----------

The placement left all 9,400 ``SCE`` pins on the ``scan_en`` port buffer, at a slew of 92 ns,
because case analysis holds ``scan_en`` at 0 and ``repair_design`` skips a constant net. The stage
releases the case analysis for one ``repair_design``, which built a tree of 1,672 buffers
(``Inserted 1672 buffers in 4 nets``), and sets it again.

Macro clocks
------------

The 20 macro clock pins (11 on clk_acq, 9 on clk_fab) are disconnected before the tree is built.
Each then gets an ``sg13g2_buf_8`` beside it, fed from the nearest net of its own register tree
that the clock reaches within 1.0 ns at the slow corner and that has fewer than 8 loads. The taps
lie 258 to 1,781 um from their tree buffer (``u_axis_bank`` B_CLK the longest).

Results
-------

Slack with propagated clocks after ``estimate_parasitics -placement``, from
``reports/6_cts_tree_corners.txt`` (before repair) and ``reports/6_cts_corners.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal (r05)
     - Tree, before repair
     - After repair
   * - Setup clk_acq, slow (ns)
     - -0.16
     - -0.27
     - -0.40
   * - Setup clk_fab, slow (ns)
     - +0.86
     - +0.50
     - +0.50
   * - Setup clk_acq and clk_fab, fast (ns)
     -
     - +2.86, +3.58
     - +2.86, +3.58
   * - Hold clk_acq, clk_fab, slow (ns)
     -
     - -0.19, +0.04
     - +0.13, +0.13
   * - Hold clk_acq, clk_fab, fast (ns)
     -
     - -0.14, -0.02
     - +0.05, +0.05
   * - Hold at macro inputs, slow and fast (ns)
     -
     - -0.11, -0.06
     - +0.13, +0.05
   * - Standard cells, utilization
     - 50,115, 52.0%
     -
     - 55,109, 54.0%

Hold repair found 888 violating endpoints and inserted 561 ``sg13g2_dlygate4sd3_1``
(9,161 um2), against the plan's estimate of up to two delay cells for each of about 1,050 macro
inputs. The setup repair ended with ``[WARNING RSZ-0062] Unable to repair all setup violations``
at -0.167 ns on ``u_writer.dropped_points_q[0]``; hold repair and legalization took that to
-0.40 ns. A further setup pass after hold repair ended at -0.36 ns with a TNS of -3.8 ns against
-2.4 ns, and was not kept.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency, slow (ns)
     - Spread, slow (ns)
     - Latency, fast (ns)
     - Spread, fast (ns)
   * - clk_acq
     - 0.95 to 2.30
     - 1.35
     - 0.44 to 1.03
     - 0.59
   * - clk_fab
     - 0.84 to 1.89
     - 1.04
     - 0.37 to 0.82
     - 0.45

Open
----

The spread comes from the gated branches. The tree builder builds each clock gate's net as a tree
of its own and balances it against the main tree only coarsely, so the input stage's registers
behind ``u_input.u_gate`` are clocked about 1.3 ns before the latest registers. Sign-off's port
register skew (300 ps of the mean) will likely fail on the west and east ports. clk_acq misses
setup by 0.40 ns at the slow corner. The macro taps have long unbuffered wires from the trunk.
Not checked in this run: clock-pin slew, shift mode, and sign-off's own timing on extracted
parasitics.
