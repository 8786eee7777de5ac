Run r24: release 1.1's base, guard and metal revisions, recorded
================================================================

Run r24 builds the base revision from synthesis in ``build/flow`` at eight threads, then the guard
change order and the metal change on its routed database, each revision's views, and a ``--record``
sign-off of each (``SIGNOFF_FLAGS=--record`` with the release bars off, ``make signoff-base``,
``signoff-guard`` and ``signoff-metal`` run side by side). Run r23's build folder did not survive
the move to a new machine, so r24 starts from an empty folder.

Commits
-------

The flow stages up to the useful-skew stage ran at commit ``610e98d``; their inputs are those of
run r23 (commit ``acf4d17``), and their slack figures equal r23's at every stage that r23's record
gives (tree stage -0.884 ns, repair on global routes -1.534 ns, useful-skew stage +0.036 ns). The
stage digests of r24 are in ``runs/digests/r24_flow.txt``; r23's were not kept, so the two builds
are not compared by digest.

The last-repair stage then stopped (``EST-0104``, inconsistent parasitics state): the slack of
+0.036 ns lay under the stage's repair margin of 0.05 ns, so for the first time since the
strict-antenna diodes came in, the stage ran ``repair_timing``, after it had made the memory pin
buffers and diodes by hand. Commit ``0c37b04`` repairs first and makes those cells after; the stage
and everything after it ran at that commit (``make`` redoes only the stages whose inputs changed).
The repair found nothing to gain on the worst path, and the stage put in the three strict-antenna
diodes and its memory pin buffers.

The guard and metal stages ran at commit ``b905a70`` (below).

Flow times at eight threads
---------------------------

.. code-block:: text

   1_synth            72 s    5_3_detail_place  409 s    7_3_post_route   1284 s
   5_1_global_place  253 s    6_cts             590 s    7_4_skew         1162 s
   5_1_spares         11 s    7_1_global_route  432 s    7_5_repair        489 s
   5_2_scan_stitch    26 s    7_2_detail_route 1437 s    7_route           106 s

About 1 h 45 min from synthesis to GDS.

Base revision
-------------

``make signoff-base`` with ``--record``: ``SIGNOFF PASS saintes_acq: 30 passed``; not applicable:
frozen, levels, faults, record. Its own checks passed and the view checks gave 26 of 26.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run r21 (release 1.0.1)
     - Run r24
   * - setup slack, slow corner
     - +0.064 ns
     - +0.036 ns (``u_loop.limit_next_q`` to ``u_loop.distance_q[31]``)
   * - hold slack, fast corner
     - +0.048 ns
     - +0.049 ns
   * - power
     - 142.01 mW
     - 143.15 mW
   * - cell area
     - 1,237,533 um2
     - 1,263,030 um2
   * - synthesized cells
     - 50,642
     - 50,627
   * - wire length
     - 4.80 m
     - 4.80 m

``make cell-report``: 42,736 logic cells (134% of the 32,000 estimate), 11,570 buffers and delay
cells, 3,259 clock tree cells and clock gates, 808 tie cells, 442 antenna diodes, 1,684 spare cells
(2.05% of the other standard cells' area; utilization 56.18% without them and 56.71% with them)
and 11 macros. Four of the 188 spare flops are ``sg13g2_sdfrbpq_2``: the design-rule repair after
scan stitching sized them up, since each drives a long scan hop. No spare lies within 150 um of
``u_regs.hrdata_q[6]``; 72 spare gates and flops lie within 150 um of its hook
``u_regs.u_hrdata_hook.u_aoi`` and 130 within 150 um of ``u_regs.u_irq_hook.u_or``.

The strict antenna probe (``make antenna-strict`` on the base GDS, 17 min) found 18 markers on
three gates: an input of the line table macro at (50.85, 82.94) um, cumulative ratio 203.0 on
Metal2, and the hold delay cell ``hold28996`` on ``adc_data[65]`` at (10.70, 972.05) um, 200.1 on
Metal5 (two markers). The three gates that run r21's probe found, and that the last-repair stage
now protects, are not among them.

Guard revision
--------------

The change order first stopped on r24's base twice, each on a netlist form that r21's base did not
have, and was fixed at commit ``b905a70``:

* ``u_regs.k_q[0]``'s next state is an O21AI in r24's netlist, not a hold mux: synthesis mapped
  bits 0, 2, 4 and 6 of the K field to other gates. The loop control strobe now comes from the
  first K bit with a hold mux (bit 1).
* ``u_settings.settings_q[127]``'s hold mux reads its output through a repair buffer. A hold mux
  is now one whose A0 input's net leads back through buffers to the register's output.

The stage then gave 231 cells added and 1 resized (232 of 250), 34 antenna diodes, the ``ID``
read pins of bits 0 and 1 moved, and the spares unchanged. ``make signoff-guard`` with
``--record``: **SIGNOFF FAIL**, on slack alone: setup -0.021 ns at the slow corner, on
``u_loop.limit_next_q`` to ``u_loop.distance_q[31]`` and ``[30]``, two endpoints, 0.025 ns in all.
Every other check passed, ``frozen`` 7 of 7 among them.

That path is the base's own and the guard changes none of its cells. Against the base, read from
each revision's own extraction, the capture clock of ``distance_q[31]`` arrives 0.023 ns earlier
(``clkbuf_5_22_0`` and ``clkbuf_7_90_0`` of the clk_acq tree are 0.010 and 0.012 ns faster), the
launch clock 0.007 ns later, and the data 0.028 ns later, most of it at ``_53037_``, whose output
net carries 2 fF more. Neither clock buffer nor that gate was changed by the stage; the routes
around them were. The stage's repair on its extraction sized one cell and found nothing on this
path, as the base's last-repair stage found nothing at +0.036 ns. A trial on the guard's routed
database, sizing each gate of the path up one drive and keeping it where the endpoint gains,
kept one (``_53038_``, AND3 x1 to x2) for +0.010 ns; repair with pin swaps or buffering on the
read extraction stopped in OpenROAD (signal 11). The guard revision is therefore open: its
margin on this path comes from the base, whose +0.036 ns is 0.028 ns under run r21's.

A trial for the base (not committed): the useful-skew stage on a copy of r24's post-route database,
with up to five delay cells at an endpoint instead of three. ``distance_q[31]`` took a fourth
(-0.178, +0.001, then +0.180 ns on the stage's extraction before routing), 18 cells in all against
16. After its routing the stage read clk_acq setup +0.057 ns (r24: +0.036 ns), but clk_acq hold at
the fast corner +0.037 ns (r24: +0.052 ns), so the trade is not yet a clear gain.

Metal revision
--------------

The metal stage ran three times on r24's base:

#. ``SIGNOFF FAIL`` in electrical, gatesim and equiv. The stage did not move ``ID`` bit 1, so the
   revision read 0x5341_0001 (gatesim, every run); ``u_regs.write_index_q[2]`` and the fabric
   reset leaf of ``irq_q`` drove 9 pins (the reset's spare buffer took the 9th place on that
   leaf); and the equivalence check found ``hrdata_q[6]``'s next state different (below).
#. With ``ID`` bit 1 moved and a spare buffer taking the change's load off
   ``write_index_q[2]`` (the stage only, read from its report before any sign-off): both nets
   would still drive 9 pins, since each buffer's own input is a pin of the net that it relieves.
#. With the nearest base load moved behind each such buffer (``u_regs.irq_q_reg/RESET_B`` and
   ``_44276_/A``) and the RTL patch reading bit 6 through the kept AND-OR (doc/metal.rst, Read
   path): 1 MUX2, 3 AND2, 3 OAI21, 1 OR2, 5 NAND2, 1 NOR2, 1 inverter, 1 AOI21, 2 BUF4 and 4 flops
   of the spares, 18 nets created and 53 whose pins changed, 0 antenna failures, 0 router
   violations, no cell added, removed, moved or resized. ``hrdata_q[6]`` went from +0.544 to
   +0.444 ns of setup slack on the flow's extraction; the worst slack of each clock stayed within
   0.009 ns of the base's. 15 min at four threads.

``make signoff-metal`` with ``--record`` on the third run: **SIGNOFF FAIL** on power and ir alone;
29 passed, ``frozen`` 8 of 8 (base layers, placement, clock tree, ports, pins, pin order, outline,
with 0 cells added, removed, resized or moved), equiv (the read path as doc/metal.rst, Read path,
gives it), gatesim, bench and slack among them: setup +0.035 ns, hold +0.050 ns. Its own checks
passed (scan shift through all eight chains, four-state, TopMetal2, clock report, clock-path slew)
and the view checks gave 26 of 26. Power and ir could not run: the configuration gave the power
workload as ``test=workload +cases=build/metal/cases/``, a run's name followed by plusargs, which
signoff reads as neither. With the run's own plusargs (``+test=workload
+cases=build/metal/cases/``), ``signoff run --only power,ir`` passed: 143.14 mW on the metal
cases' workload and a static drop of 0.127%.

The full ``make signoff-metal`` with ``--record`` then ran again at the fixed configuration:
**SIGNOFF PASS saintes_acq_metal: 31 passed** (not applicable: levels, faults, record), setup
+0.035 ns, hold +0.050 ns, 143.14 mW; own checks passed and the view checks gave 26 of 26.
