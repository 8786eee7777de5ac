Runs r27 to r29: release 1.2 from synthesis
===========================================

Release 1.2 changes the RTL, so the base revision is built again from synthesis in ``build/flow``
at eight threads, then the guard change order and the metal change on its routed database, each
revision's views, and sign-off. Run r27 stopped in the last-repair stage. Run r28 built the base
from synthesis to GDS and failed its sign-off on two checks, which the last-repair stage of run
r29 repairs on r28's database from the useful-skew stage on.

Run r27, stopped
----------------

Run r27 built the repaired RTL of ``1e6774a``. The spare stage found the ``hrdata`` hook in the
26 um channel between sample banks 3 and 6, with no cluster site within 100 um, and moved it with
``hrdata_q[6]`` 500 um east to the middle of the register file's zone, while the hook's inputs
stayed where global placement had put them. After detailed routing the read data paths missed
setup by up to 1.817 ns (43 endpoints, ``u_regs.hrdata_q[6]`` worst). The post-route round and the
useful-skew stage brought them to -0.107 ns, and the last-repair stage then stopped in
``repair_timing``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_49429_/Y' and net
   '_07090_' at grid (1926000, 882000): found route to 1 pins, expected 2

Run r28, from synthesis
-----------------------

The RTL is that of ``f019b21`` (the AHB-Lite slave held in reset with the registers). The flow
ran at ``8909f00``: a hook without a cluster site within 100 um moves 40 um past its nearest free
site instead of to the zone's middle, and the last-repair stage sizes cells only.

.. list-table:: Run r28's stages (eight threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 105 s
     - 55,986 cells, 47,520 logic cells without ABC buffers and ties (148% of the 32,000-cell
       estimate), 9,717 flip-flops
   * - global placement, spares, scan stitch
     - 445 s, 16 s, 45 s
     - 41 spare clusters
   * - detailed placement
     - 157 s
     - clk_acq -0.100 ns, clk_fab +0.316 ns (estimate from placement), 59,910 cells, 55.2%
   * - clock tree
     - 834 s
     - clk_acq -0.253 ns, clk_fab +0.147 ns
   * - global route and repair
     - 624 s
     - clk_acq -0.959 ns (``u_loop.c_q[16]``), clk_fab +0.034 ns
   * - detailed route
     - 3,345 s
     - clk_acq +0.032 ns, clk_fab -0.349 ns (``u_regs.hrdata_q[10]``) on extraction
   * - post-route round
     - 2,824 s
     - +0.001 ns, +0.315 ns (82 cells added, 166 resized, 3 moved)
   * - useful skew
     - 1,589 s
     - +0.058 ns, +0.303 ns, fast hold +0.052 ns (35 cells added, 28 of them memory pin buffers)
   * - last repair, route, GDS
     - 1,159 s, 140 s, 10 s
     - one cell resized; +0.058 ns (``u_loop.c_q[9]``), +0.303 ns
   * - total
     - 3 h 11 min
     - loop recurrence +0.197 ns, correction +0.058 ns (``make loop-slack``)

Sign-off of r28's base and metal revisions with ``--record`` (``runs/signoff.csv`` holds their
figures): ``SIGNOFF FAIL`` on each, on three checks.

- ``electrical``: the coefficient table's read data pins ``A_DOUT[55]`` and ``A_DOUT[20]`` drove
  101.1 fF and 74.1 fF at the slow corner against the memories' 64 fF. No stage before the last
  repair judges a macro output's load on routed wires.
- ``clocks``: port-register skew 0.544 ns against 0.5 ns at ``u_input.sample_data[96]``. Its
  clock runs through a far-register buffer of the tree stage, which stands among its registers at
  the end of a 1,062 um wire from its leaf driver (0.434 pF on that net, 0.495 ns of slew at the
  far buffer).
- ``rebuilt``: the committed views were still release 1.1's.

Setup +0.058 ns and fast hold +0.052 ns passed on both. The guard revision's change order stopped
after its detailed route, at its repair on its own extraction, which failed at -0.422 ns
(``u_loop.u_guard.reference_q[1]`` through the guard's compare into ``u_loop.c_q[9]``, 17
endpoints):

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_loop.c_q\[0\]_reg/Q' and
   net 'u_loop.c_q\[0\]' at grid (2703600, 471600): found route to 2 pins, expected 3

Run r29, last repair again
--------------------------

Run r29 is r28's database up to the useful-skew stage, with the last-repair stage, the route and
the GDS run again. Its stage digests equal r28's up to the useful-skew stage
(``runs/digests/r28_flow.txt``, ``runs/digests/r29_flow.txt``).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``ab13db4``
     - the last-repair stage buffers each memory output over 80% of its 64 fF limit at any corner
       at the macro edge, and sizes to ``sg13g2_buf_16`` the clock buffer with the largest slew
       on the clock path of each port register over 90% of the 0.5 ns bound
   * - ``06a057f``
     - the stage also moves the far-register buffer that clocks such a register beside its leaf
       driver, sized to ``sg13g2_buf_16``, so that it drives the long wire itself
   * - ``5a23700``
     - the guard change order's repair on its own extraction sizes cells only, with up to 100
       passes

The first version (``ab13db4``) buffered three read data pins (``A_DOUT[55]``, ``[20]`` and
``[18]``, the last at 57.7 fF) and sized two leaf drivers. Sign-off's ``electrical`` check then
passed, but ``clocks`` still failed at 0.512 ns: the driver's delay fell from 0.318 to 0.222 ns,
and the rerouted wire's own delay rose to 0.239 ns. Moving that register's far buffer beside its
driver, routed and extracted in a trial on the same database, made its clock 0.220 ns earlier,
and a trial that put it halfway made it later. The second version moves five far buffers
(``clkfar_56``, ``_57``, ``_58``, ``_63`` and ``_65``, 571 to 1,062 um). The hold paths out of
those five registers had 0.19 to 0.38 ns at the fast corner beforehand.

.. list-table:: The last-repair stage of r29 (1,020 s in its first version, 1,321 s in its second)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, slow corner
     - clk_acq +0.058 ns, clk_fab +0.303 ns
     - +0.058 ns, +0.303 ns
   * - hold, fast corner
     - clk_acq +0.052 ns, clk_fab +0.062 ns
     - +0.055 ns, +0.062 ns (+0.007 ns after the first version, on a scan path into
       ``u_input.sample_index[12]``, whose far buffer it had left in place)
   * - memory outputs over 80% of 64 fF
     - 3
     - 0
   * - port registers of clk_acq, furthest from the mean (the stage's own count of 128)
     - 0.573 ns
     - 0.332 ns (``u_input.sample_data[76]``)
   * - cells changed
     -
     - 16: three output buffers, one memory pin buffer, one diode, four sized logic cells, seven
       clock buffers sized and five of them moved

A trial on r28's guard extraction with the new repair of the change order sized four cells, one
of them a base cell (``_61951_``, ``and2_1`` to ``and2_2``), and reached +0.004 ns. No more
sizing was found with 100 passes.

Sign-off of r29
---------------

The base's views (``make views-base``) and the metal revision's were committed at ``d9a85c0`` and
``8504af4``, and the base and metal revisions were then signed off at ``8504af4`` with the release
bars, whose recorded figures are those of r28's ``--record`` sign-offs.

.. list-table::
   :header-rows: 1

   * - Revision
     - Result
   * - base
     - ``SIGNOFF PASS saintes_acq: 31 passed; not applicable: frozen, levels, faults`` (39 min at
       six cores); setup +0.058 ns, hold +0.055 ns at the fast corner, shift-mode recovery
       +0.013 ns (``rst_acq_n`` to ``u_resampler.u_delay.ring[1028]``, +0.110 ns in r28),
       port-register skew 0.310 ns (clk_acq) and 0.178 ns (clk_fab), clock-pin slew 112.2 ps at
       typical (``u_input.sample_data[96]``, behind its moved far buffer), worst memory output
       48.9 fF, 140.2 mW; own checks pass, view checks 26 of 26
   * - metal
     - the metal stage used 21 spares, one of them a fanout buffer, and 6 spare diodes, with
       0 router violations (52 min); ``SIGNOFF PASS saintes_acq_metal: 32 passed; not
       applicable: levels, faults`` (43 min); setup +0.058 ns, hold +0.055 ns; own checks pass,
       view checks 26 of 26

The guard change order on r29's base read -0.377 ns on its own extraction, sized four cells
(one of them the base's ``_61951_``) and read +0.029 ns after routing again, with 239 cells added,
1 resized and 1 moved (241 of 250) and the spares unchanged (85 min at four threads). Its views
were committed at ``060f808``. Its first release sign-off failed ``record`` alone (31 passed),
against release 1.1's recorded figures. The ``--record`` sign-off of ``make signoff-guard``
(``rebuilt`` failing against the views it replaced, all else passing, with the own checks and 26
of 26 view checks) recorded r29's figures at ``bde15b5``, and the second release sign-off, run as
``signoff run`` with an ``--out`` of its own, passed: ``SIGNOFF PASS saintes_acq_eco: 32 passed;
not applicable: levels, faults`` (24 min at twelve cores). Setup +0.029 ns (``u_loop.u_guard.tripped_q``
to ``u_loop.c_q[9]``), hold +0.055 ns at the fast corner, shift-mode recovery +0.013 ns, 140.4 mW.
