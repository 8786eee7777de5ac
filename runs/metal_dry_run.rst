Metal revision dry runs
=======================

The loss-of-lock change (Loss-of-lock interrupt, Implementation) is tried on the base with spares
before the base is released. Each dry run is ``make metal-dry-run METAL_DRY_DB=...``, which maps the
change on the spare gate kinds, takes the spares and connects them on a copy in memory, and times
the change's endpoints on placement estimates, or ``make metal`` on a routed base.

Dry run D1: placed base, full read decode
-----------------------------------------

Database: the base's ``5_1_spares.odb`` built from commit ``c4cfef5`` (the ID tie pairs, no read
strobes) with the spare stage of commit ``ca8b1e3``: 44 clusters, 16 of them fine.
Timing is on placement estimates ahead of the clock tree, with ideal clocks. The change's read
decode took the 21 AHB and phase nets and mapped, with the rest, to 47 gates:

.. list-table::
   :header-rows: 1

   * - Kind
     - NAND2
     - NOR2
     - INV
     - AOI21
     - OAI21
     - OR2
     - AND2
     - MUX2
   * - gates
     - 13
     - 14
     - 9
     - 3
     - 3
     - 3
     - 1
     - 1

A cluster holds two of each, so the NAND2s and NOR2s came from 11 clusters (spare_20 to spare_43),
and the four flops, taken nearest to the middle of ``hrdata_q[6]``, ``irq_q`` and the status copy's
``LOCKED``, stood 330 to 350 um from ``irq_q``. The fabric reset leaf of ``irq_q`` had 7 loads, so
a spare ``buf_4`` would drive the four flops' resets.

.. code-block:: text

   before  u_regs.hrdata_q[6]_reg/D   setup 0.746  hold 0.248
   after   u_regs.hrdata_q[6]_reg/D   setup -0.007 hold 0.476
   before  u_regs.irq_q_reg/D         setup 7.899  hold 0.579
   after   u_regs.irq_q_reg/D         setup 7.127  hold 0.441

The read path to ``hrdata_q[6]``, the block's AHB read path, lost its whole margin before a clock
tree or a route. A change in metal cannot size or buffer, so the base was changed as the plan
allows: two kept nets, ``u_regs.read_irq_status`` and ``u_regs.read_irq_enable``, carry the read
strobes of ``IRQ_STATUS`` and ``IRQ_ENABLE`` (commit ``ca8b1e3``), the change maps to 23 gates (4
AOI21, 6 NAND2, 3 NOR2, 4 INV, 3 OR2, 2 OAI21, 1 MUX2), and the flops are taken nearest to
``hrdata_q[6]`` and ``irq_q``.

Dry run D2: base after the clock tree, with the read strobes
------------------------------------------------------------

Database: run r22's ``6_cts.odb`` (commit ``ca8b1e3``: 39 clusters, 11 of them in the zones, the
kept read strobes). The change mapped to 23 gates (6 NAND2, 4 AOI21, 4 INV, 3 NOR2, 3 OR2, 2
OAI21, 1 MUX2) from six clusters, with its four flops 25 to 61 um from ``irq_q``. The fabric reset
leaf of ``irq_q`` had 8 loads, so a spare ``buf_4`` would drive the four resets. Timing is on
placement estimates with the built tree:

.. code-block:: text

   before  u_regs.hrdata_q[6]_reg/D   setup 0.318  hold 0.290
   after   u_regs.hrdata_q[6]_reg/D   setup -0.799 hold 0.515
   before  u_regs.irq_q_reg/D         setup 7.632  hold 0.325
   after   u_regs.irq_q_reg/D         setup 7.234  hold 0.367

The worst path after the change is the base's own read path from ``ahb_haddr[4]``, which now ends
in the change's OR, built as an AOI21 and a NAND2 from two clusters with 0.53 ns of slew at the D
pin. The OR itself costs 0.86 ns, because spare x1 gates drive the wires between the clusters and a
change in metal cannot size them. The base was changed again, as the plan allows: a kept OR2 ahead
of ``hrdata_q[6]`` and one ahead of ``irq_q``, each with its second input on a ``tielo`` of its own
(``rtl/metal_hook.sv``, commit ``4f5734a``), so that the base's flow places and sizes the OR on the
read path and the change only drives the tied input. The change then maps to 21 gates.

Dry run D3: placed base with the kept ORs
-----------------------------------------

Database: the spare stage run on run r23's first global placement (the read
strobes and a kept OR with a tied input ahead of ``hrdata_q[6]`` and ``irq_q``). That placement put
``hrdata_q[6]`` and its OR in the middle gap between the bank stacks, 850 um west of the other read
registers, so the spare stage gives each hook a cluster at the free site nearest to it (commit
``c15590b``). The change mapped to 21 gates. Timing on placement estimates with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Flops taken nearest to
     - ``hrdata_q[6]`` setup before
     - after
   * - the middle of ``hrdata_q[6]`` and ``irq_q``
     - +1.163 ns
     - -4.124 ns
   * - the OR ahead of ``hrdata_q[6]``
     - +1.163 ns
     - -0.755 ns

With the flops beside the read hook the worst path runs from ``ahb_haddr[3]`` through the base's
decode to the kept read strobe ``read_irq_status``, whose driver, a NOR3 of size 1 that drove
nothing in the base, now drives a wire to a spare NAND2 (1.65 ns of slew, 1.56 ns), and on through
an OAI21 to the OR. The strobe's driver is the base's, sized for no load, and the change cannot size
it. The base was changed once more: the hook ahead of ``hrdata_q[6]`` is a kept AND-OR
(``sg13g2_a221oi_1`` and an inverter) that takes the two strobes itself, each ANDed with an input on
a ``tielo`` of its own (commit ``8a02782``). The base's flow then loads, places and sizes the strobes
like any read path, and the change drives only the two tied inputs with bit 6's read values. It
maps to 16 gates.

Dry run D4: globally routed base with the AND-OR
------------------------------------------------

Database: run r23's ``7_1_global_route.odb`` (commit ``acf4d17``, RTL of ``8a02782``): 47 clusters,
the read hook's own among them. Timing on placement estimates with the built clock tree. The change
took 21 spares: 16 gates (5 NAND2, 3 AND2, 3 OAI21, 1 each of OR2, NOR2, INV, AOI21 and MUX2), the
four flops of one ``clk_fab`` cluster beside the read hook, and one ``buf_4`` for their resets,
since the fabric reset leaf of ``irq_q`` already had 8 loads. 17 nets were made and 49 nets changed
pins.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup before
     - after
     - Hold before
     - after
   * - ``u_regs.hrdata_q[6]_reg/D``
     - +1.104
     - +0.981
     - +0.206
     - +0.206
   * - ``u_regs.irq_q_reg/D``
     - +7.204
     - +7.204
     - +0.357
     - +0.358
   * - the four flops' D pins
     - (tied)
     - +3.217 to +8.774
     - (tied)
     - +0.226 to +0.335

The change costs the read path 0.12 ns, and every endpoint keeps its margin. The routed dry run,
with rerouting, antenna repair and extraction at the sign-off corners, follows on r23's routed
database.

Stage trial T1: routed stage on r23's detailed route
----------------------------------------------------

The routed stage (``eco/metal/metal.tcl`` with ``METAL_STAGE=route``, four threads) ran on run r23's
``7_2_detail_route.odb``, the routed base ahead of its post-route repairs, to try the stage before
the final base exists. That database has no extraction of its own, so the before figures are on
placement estimates and the after figures on the stage's extraction. It took 1,567 s, most of it in
the detailed router, which reached 0 violations. No changed net failed the antenna check, so no
spare diode was used, and the stage's cell check found every instance as it was.

.. code-block:: text

   spares used: 1 mux2_1, 3 and2_1, 3 o21ai_1, 1 or2_1, 5 nand2_1, 1 nor2_1, 1 inv_1, 1 a21oi_1, 1 buf_4, 4 sdfrbpq_1
   nets created 17, nets whose pins changed 49
   router violations 0, antenna nets 0
   after   u_regs.hrdata_q[6]_reg/D   setup -0.198 hold 0.439
   after   u_regs.irq_q_reg/D         setup 7.237 hold 0.519
   after   spare_23_flop_*/D          setup +3.086 to +8.740, hold +0.211 to +0.314

The worst path to ``hrdata_q[6]`` is the base's own read path from ``ahb_haddr[4]``: the base
placed the read hook's AND-OR 300 um from its inverter and flop, and a ``buf_2`` drives 211 fF
between them. The change's inputs to the hook are not on that path. At this stage the base itself
reads -1.107 ns on clk_acq and -0.358 ns on clk_fab, before its post-route repairs, so the trial
judges the stage's mechanics, not the timing; the dry run on the final base does that.

The routed stage on the final base (run r24)
--------------------------------------------

The stage ran on run r24's routed base (``build/flow/7_route.odb``, its final database, with its
own extraction for the before figures) as ``make metal``, at four threads in 15 min. The third of
its three runs (``runs/r24_record.rst``, Metal revision) is the metal revision of run r24:

.. code-block:: text

   revision field: bit 1's 1 read pins from u_regs.g_revision\[1\].u_tie.low to u_regs.g_revision\[1\].u_tie.high
   fanout: net20033 would drive 12 pins; spare buffer spare_23_buf_4_1 drives the change's 4 and u_regs.irq_q_reg/RESET_B
   fanout: u_regs.write_index_q[2] would drive 9 pins; spare buffer spare_22_buf_4_1 drives the change's 1 and _44276_/A
   spares used: 1 mux2_1, 3 and2_1, 3 o21ai_1, 1 or2_1, 5 nand2_1, 1 nor2_1, 1 inv_1, 1 a21oi_1, 2 buf_4, 4 sdfrbpq_1
   nets created 18, nets whose pins changed 53
   antenna round 1: 0 of the changed nets fail
   router violations 0, antenna nets 0
   before  u_regs.hrdata_q[6]_reg/D   setup 0.544 hold 0.616
   after   u_regs.hrdata_q[6]_reg/D   setup 0.444 hold 0.441
   after   u_regs.irq_q_reg/D         setup 7.029 hold 0.538
   after   spare_23_flop_*/D          setup +3.030 to +8.762, hold +0.207 to +0.335
   worst clk_acq setup 0.035 ns, hold 0.052 ns; worst clk_fab setup 0.141 ns, hold 0.056 ns

The figures are on the stage's extraction, each the worst over the three corners. The change costs the read path 0.10 ns, the nets it reroutes pass the router's antenna
check without a diode, and each clock's worst slack stays within 0.009 ns of the base's
(clk_acq +0.036, clk_fab +0.150 ns).

The routed stage on run r25's base
----------------------------------

Run r25 rebuilt the base (``runs/r25_record.rst``). On its third build the stage, unchanged,
moved the read path past its margin:

.. code-block:: text

   before  u_regs.hrdata_q[6]_reg/D   setup 0.484 hold 0.707
   after   u_regs.hrdata_q[6]_reg/D   setup -0.043 hold 0.522

The worst path after the change runs from ``ahb_haddr[7]`` through the IRQ_STATUS read strobe
into the hook's A1 pin, all of it base cells. With the hook's A2 on its tie, that path is constant
in the base, so no timing of the base had seen it, and two ``sg13g2_buf_1`` on it drove 148 fF and
116 fF (0.79 ns and 0.58 ns). The base was changed, not the stage: the last-repair stage now sizes
the buffers on the hook's strobe and output paths to x4 (commit ``d2ce07f``). On the final base
the stage gives:

.. code-block:: text

   fanout: net19080 would drive 12 pins; spare buffer spare_23_buf_4_0 drives the change's 4 and u_regs.hrdata_q[0]_reg/RESET_B
   fanout: u_regs.write_index_q[2] would drive 9 pins; spare buffer spare_24_buf_4_0 drives the change's 1 and _45583_/A
   spares used: 1 mux2_1, 3 and2_1, 3 o21ai_1, 1 or2_1, 5 nand2_1, 1 nor2_1, 1 inv_1, 1 a21oi_1, 2 buf_4, 4 sdfrbpq_1
   nets created 18, nets whose pins changed 54
   spare diodes used 13
   router violations 0, antenna nets 0
   before  u_regs.hrdata_q[6]_reg/D   setup 0.878 hold 0.604
   after   u_regs.hrdata_q[6]_reg/D   setup 0.858 hold 0.428
   after   u_regs.irq_q_reg/D         setup 7.396 hold 0.414
   worst clk_acq setup 0.104 ns, hold 0.040 ns; worst clk_fab setup 0.110 ns, hold 0.052 ns

The change costs the read path 0.020 ns. Two nets needed diodes in the first antenna round, which
the stage took from the spare clusters (13 in all, on the fanout branch and the reset net).
