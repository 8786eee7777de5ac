Runs r22 and r23: the base with spare cells
===========================================

Both runs build the base revision from synthesis in ``build/flow`` at eight threads, with the spare
stage (``5_1_spares``) between global placement and scan stitching.

Run r22
-------

Commit ``ca8b1e3``: the ``ID`` tie pairs, the kept IRQ read strobes, 39 spare clusters. Global
placement gave clk_acq -1.521 ns, against run r21's -1.243 ns, and the tree stage -1.520 ns
(r21: -0.219 ns), all on ``u_loop.limit_next_q`` to ``u_loop.distance_q[31:28]``: the sweep limit's
select reaches the loop's pairing subtract ahead of its carry chain. The first global route stopped:

.. code-block:: text

   Metal5          930918        170774           18.34%             3 /  0 / 39
   [ERROR GRT-0116] Global routing finished with congestion.

All 39 overflows lay in the middle gap between the bank stacks (x 979 to 986 um, y 893 to 907 um,
capacity 22, usage 23), where the leaf and macro clock nets cross on Metal5. Metal5 demand was 10%
over r21's. Global routing in every stage and both changes now keeps 90% of Metal5's tracks
instead of 85% (commit ``1ae95e9``).

Run r22b continued r22 from its tree stage in another folder with that setting: global routing
ended without overflow, and clk_acq read -2.085 ns after the repair on global routes (r21:
-1.103 ns). It was stopped there to give the cores to run r23, since r22's base had no hooks for
the metal change (``runs/metal_dry_run.rst``, D2 and D3).

Run r23
-------

Commit ``acf4d17`` (RTL of ``8a02782``): the tie pairs, the read strobes, the kept AND-OR ahead of
``hrdata_q[6]`` and the kept OR ahead of ``irq_q``, and 47 spare clusters including the hooks'
own. The floorplan check passes on its placed block, and ``signoff run --early`` passes on it
(lock, exceptions, constrained, sdc).

.. list-table::
   :header-rows: 1

   * - Stage
     - r21 clk_acq
     - r22 clk_acq
     - r23 clk_acq
     - r23 clk_fab
   * - global placement
     - -1.243
     - -1.521
     - -1.033
     - -0.205
   * - detailed placement
     - -0.400
     - -1.345
     - -0.577
     - +0.012
   * - clock tree
     - -0.219
     - -1.520
     - -0.884
     - +0.013

The worst clk_acq path of r23 is again ``u_loop.limit_next_q`` to ``u_loop.distance_q[31]``: the
sweep limit's register, through the select of the three pairing differences, into a chain of about
35 NAND3, AOI and OAI gates that ends at the distance register, some 40 gates in all. The first
global route ended without overflow after 18 extra iterations (Metal5 15.6% used), and the repair
on global routes left clk_acq at -1.534 ns (r21: -1.103 ns) and clk_fab positive. Detailed routing
took 3,248 s and ended with 0 violations. The post-route round, on its own extraction at the slow
corner:

.. list-table::
   :header-rows: 1

   * - After the post-route round
     - r21
     - r23
   * - clk_acq setup (failing endpoints)
     - -0.415 ns (9)
     - -0.546 ns (7)
   * - clk_fab setup
     - +0.208 ns
     - +0.170 ns
   * - hold, slow and fast
     - +0.159, +0.050 ns
     - +0.111, +0.035 ns
   * - cells added, resized
     - 
     - 118, 165
   * - router violations, antenna nets
     - 0, 0
     - 0, 0

The useful-skew stage then took r23 to positive slack at every corner, on its own extraction:

.. code-block:: text

   after   slow     clk_acq  setup     0.036
   after   slow     clk_acq  hold      0.131
   after   slow     clk_fab  setup     0.150
   after   slow     clk_fab  hold      0.256
   after   fast     clk_acq  hold      0.052
   after   fast     clk_fab  hold      0.056
   memory pin buffers 29
   router violations 0, antenna nets 0

Run r21's useful-skew stage had reached +0.064 ns. The last-repair stage of r23 (which repairs
under a margin of 0.05 ns and puts the strict-antenna diodes in), its final stage, GDS and sign-off
were still running when this record was written, so r23 has no sign-off figures here.
