r13: post-route repair round on the routed block of run r09
===========================================================

The stage ``7_3_post_route`` (``flow/post_route.tcl``, rule in ``flow/post_route.mk``) repairs the
detailed-routed block on its extracted parasitics and routes again only what it changed. This run
takes run r09's ``7_2_detail_route.odb``, copied to ``build/pr_dev``, through the stage on four
threads and compares the result with ``signoff run --only slack,electrical,clocks,routing,antenna``
on a copy of the configuration that names the new database.

Why run r07's round rerouted the whole block
--------------------------------------------

The round tried on run r07's database (``flow/route_repair.tcl``, removed in commit ``336f18f``)
extracted parasitics on the database that it then routed. ``extract_parasitics`` rewrites every
net's wire in connected order. Written out as DEF, run r09's block holds 109,625 patch rectangles
before extraction and 735 after, and the jogs onto off-grid pins become diagonal steps. Fillers,
guides and the incremental global router are not the cause: with no repair, an empty
``global_route -start_incremental`` and ``-end_incremental`` left all 57,770 routed nets with their
wires and guides.

Three probes on run r09's block, each without any repair, each reading the database fresh and
running one pass of ``detailed_route`` (``build/pr_dev/probe``, two threads):

.. list-table::
   :header-rows: 1

   * - Before the router
     - First pass
   * - nothing
     - 0 violations (6 min 35 s)
   * - extraction
     - stopped on 59 nets: ``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2344.63, 627.61) end=(2344.8, 625.8), layer Metal2 on net net20952``
   * - extraction, then the routes on macro and port pins removed (2,063 nets)
     - 531,098 violations (11 min 16 s)

The last probe repeats run r07's round without its repair and gives the same picture as its
494,923 violations::

   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
   Metal Spacing    20296      0   1780   2696    113
   Min Area        148332      0  24592   6763    112
   Short            20160      2 206698  48773  49901

So the whole-block reroute came from the extracted database, and the DRT-1010 errors that
``release_edge_routes`` was written for came from it as well. Read fresh and unextracted, the
routed block gives the router no error and no violation.

The stage extracts, writes the SPEF, and then copies every net's wire back from a second,
untouched copy of ``7_2_detail_route.odb`` (``dbWire append``, matched by net id), so the router
reads the block as it wrote it. Its final database is written before the closing extraction.

Parasitics and libraries
------------------------

The sign-off extracts once with the kit's OpenRCX rules and scales the capacitance by 1.12 at the
slow corner and 0.88 at the fast one (``*C_UNIT`` in its SPEF files); the stage does the same. It
times the standard cells with the platform's Liberty files, as the sign-off does. With the kit's
own files (revision 0.1.4, whose pin capacitances are ranges) the same block read -2.589 ns on
clk_acq against the sign-off's -2.206 ns. The SDC is read again once the SPEF is in, because the
port budgets count from the registers' mean clock arrival when the SDC is read; read before the
parasitics it hid a hold miss of 0.122 ns at ``adc_data[45]`` (trial 7 below). With these three
settings the stage's figures before repair equal the sign-off's of run r09 to the picosecond.

What the round did
------------------

The stage first balances the clock gates' branches against the extracted tree, since the input
stage and the lanes were clocked 0.6 to 0.9 ns ahead of the free registers (2.26 ns against a mean
of 3.13 ns on clk_acq at the slow corner), and reads the SDC again. It then repairs slew and
capacitance, setup by sizing and pin swaps, and hold with a margin of 0.05 ns, with the slow, fast
and typical corners loaded. Unchanged cells are locked while the new ones are legalized, and only
the nets whose pins moved or changed lose their routes::

   cells added 153, resized 115, moved 0, removed 0
   nets rerouted 843 (routes removed for changed pins 662)
   router violations 0, antenna nets 0

The 153 cells are 40 delay cells in front of the gates, 25 design-rule buffers and 88 hold buffers.
The router's first pass found 1,450 violations and the fourth none. Two antenna rounds followed
(9 nets and 9 diodes, then 1 net and 2 diodes). The stage took 4,557 s on four threads while the
machine was shared (3,497 s in trial 8), about 18 minutes of it in the first detailed
route and 20 minutes in each antenna round, most of those in pin access.

Run r09's sign-off is the block before the round, ``build/pr_dev/signoff_final`` the block after
it, both with the sign-off's own extraction. The flow's figures come from
``build/pr_dev/reports/7_3_post_route.txt`` (log ``build/pr_dev/logs/7_3_post_route.log``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, run r09
     - Sign-off, after the round
     - Flow, after the round
   * - Setup, slow, worst (clk_acq)
     - -2.206 ns, 729 endpoints
     - -2.085 ns, 622 endpoints, 255.7 ns in all
     - -2.085 ns, 622 endpoints, 255.750 ns
   * - Setup, slow, clk_fab
     - -1.365 ns
     - met
     - +0.236 ns
   * - Hold, slow / fast / typical
     - +0.033 / -0.146 (84) / -0.059 ns
     - +0.026 / +0.028 / +0.028 ns
     - +0.026 / +0.022 / +0.028 ns
   * - Pins over slew, slow corner
     - 67
     - 19
     - 19
   * - Pins over capacitance, slow corner
     - 19
     - 16
     - 16
   * - Pins over slew, typical / fast
     - 2 / 2
     - 3 / 2
     -
   * - Port-register skew clk_acq, slow / typical
     - 0.764 / 0.511 ns
     - 0.155 / 0.171 ns
     -
   * - Clock-pin slew at typical
     - 164 ps on 4 pins
     - 164 ps on 4 pins
     -
   * - Routing, antenna
     - routing failed on the lost patches
     - pass, pass
     - 0 router violations, 0 antenna nets

Recovery, removal and hold pass in both modes at every corner. The setup miss is the FIFO writer's
drop count behind the Gray decode (``u_writer.u_axis_read_sync.stage2_q[6]`` to
``u_writer.dropped_points_q[8]``), which sizing cannot close.

Trial rounds
------------

.. list-table::
   :header-rows: 1

   * - Trials
     - Change
     - Outcome
   * - 1
     - repair on the extracted parasitics with no estimate for changed nets
     - flow -2.082 ns, sign-off -2.082 ns; ``A_BM[15:14]`` of lanes 1 and 4 at 1.615 ns of slew
       behind ``sg13g2_buf_1`` cells that repair_design had sized for no wire
   * - 2 to 5
     - changed nets estimated from placement, then from incremental global routes
     - placement estimates beside the SPEF stopped repair_design (EST-0104); the global-route
       estimates crashed without the router's nets loaded (signal 11), then stopped on buffer
       removal (GRT-0013), and without it setup repair went from -2.206 to -2.517 ns on its own
       estimates and the next repair_design stopped (RSZ-0074)
   * - 7
     - gate balancing added, SDC read before the SPEF
     - flow hold at the slow corner -0.002 ns where the sign-off found -0.122 ns at ``adc_data[45]``
   * - 8
     - SDC read after the SPEF, ``buf_1`` and ``buf_2`` kept out of design-rule repair
     - flow equal to the sign-off, but repair_design took ``sg13g2_dlygate4sd3_1`` for a buffer:
       ``A_BM[15]`` at 1.871 ns, and shift-mode recovery -0.050 ns on ``rst_fab_n`` through one
   * - 9
     - delay cells kept out of design-rule repair too
     - this record

Trial 6 was stopped to take in the gate balancing.

Open and not checked
--------------------

A net that repair changes is timed without wire until it is routed, because the extracted
parasitics of a changed net are dropped (EST-0027). Setup repair therefore expected -1.438 ns and
got -2.085 ns after routing. repair_design counts antenna diodes as fanout (11 nets), which the
sign-off does not, and so buffers nets that were within the limit (``wire27095``, which drives
``A_BM[15:14]`` of lanes 1 and 4, has 7 loads and 16 diodes). ``B_MEN`` of lane 7 (1.24 ns
at the slow corner), the ``scan_en`` buffers (3.14 ns, skipped while case analysis holds the port)
and five register outputs over 300 fF (up to 352 fF) were left as they were. Shift mode is not
timed by the stage, only by the sign-off. The fanout count is missing from the stage's report, since
``sta::max_fanout_violation_count`` crashed (signal 11). Not run on the result: DRC, LVS, GDS,
gate-level simulation and equivalence, and the stage on a block built by the current flow.
