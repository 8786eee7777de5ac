ECO trial: the mode-hop guard on run r12's routed block
=======================================================

This trial applies the change order (``doc/guard.rst``) to the final routed database of run r12,
read from its build folder and not written, with the stage's own outputs in
``build/eco_route_r12``::

   make eco ECO_BASE=<run r12 build folder> ECO_OUT=build/eco_route_r12

The stage ran on four threads from the work tree that was then committed as ``909f1fa`` (which
changed only a comment after the run) and took 70 min 25 s: 122 s for the guard revision's
synthesis, under 1 s to map the patch and 68 min 18 s for insertion, placement, routing and
extraction, of which about 7 min went to pin access in each of the four detailed routes. It
stopped at its last line because one net still broke an antenna rule (below), after writing every
output. The GDS, the comparison and the scan shift were therefore run by hand
with the same commands that make gives them (``flow/gds.py``, ``make eco-compare`` and ``make
eco-scan-shift`` with the same ``ECO_OUT``).

Result
------

::

   cells added 220, resized 0, moved 0: 220 of the 250 allowed; removed 0
   antenna repair rounds: 3, nets over their ratio after them: 1
   router markers after the last pass: 0
   cells added 226, resized 0, moved 0: 226 of the 250 allowed; removed 0

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Patch
     - 218 cells (188 gates, 30 flops), 3,542 um2 before scan replacement
   * - Cells added, resized, moved
     - 220 (the patch and 2 fanout buffers), 0, 0, as the sign-off's ``frozen`` counts them; 226
       with the 6 antenna diodes, as the stage counts them
   * - Guard netlist against the patched database
     - 0 base registers missing, 0 registers without a match
   * - Dead gates removed
     - 0
   * - Legalization
     - all 220 placed with every base cell locked, 34 more than 20 um from their start (at most
       82 um, FIFO writer gates between the sample banks)
   * - Existing nets touched, nets routed
     - 154, and 374 nets without wires after the edits; the sign-off counts 484 rerouted nets
   * - Detailed routing
     - 1,117, 246, 200 and 0 markers after passes 0 to 3, then 0 after each antenna round
   * - Antenna rounds
     - 4 nets (4 diodes), then ``net159`` twice (1 diode each); ``net159`` is left at a ratio of
       384.63 against 200 at ``_78665_/A1``
   * - Wire length
     - 4,854,919 um and 525,603 vias (router)
   * - Scan chains
     - 30 registers inserted: 11 ahead of ``u_loop.error_valid_q_reg``, 6 each ahead of
       ``u_regs.k_q[0]_reg``, ``u_settings.held_q[127]_reg`` and
       ``u_settings.settings_q[127]_reg``, 1 ahead of ``u_writer.gap_open_q_reg``
   * - Clock leaves
     - every new register on a leaf at its reference register's depth (11 buffers on clk_acq,
       9 on clk_fab, 3 below the register file's write gate), leaves at 8 sinks at most and 6 in
       the loop and register file; no clock cell added. The guard's 11 registers hang on leaves
       whose drivers are 226 to 304 um away, because no nearer leaf had room.

Slack from the stage's own reports, at the flow's corners with extracted parasitics scaled as the
sign-off scales them (``eco_before_corners.txt`` on the base's extraction, ``eco_after_corners.txt``
on the stage's):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Run r12
     - Guard revision
   * - Setup clk_acq, clk_fab, slow
     - -1.532, -0.450
     - -1.532, -0.567
   * - Hold clk_acq, clk_fab, slow
     - +0.096, +0.285
     - +0.096, +0.285
   * - Hold clk_acq, clk_fab, fast
     - +0.027, +0.057
     - +0.025, +0.058
   * - Register clock pins per leaf, at most
     - 6
     - 8

The guard's own path, from ``u_loop.u_guard.tripped_q_reg`` through the gated correction strobe
to ``u_loop.c_q[2]_reg``, has +0.074 ns at the slow corner (+1.635 ns in the dry run on run r07's
database, with placement estimates). The worst hold into a new register is +0.256 ns.

Cause and fix
-------------

The first run of the stage (``build/eco_route_r12_try1``) joined two of the new ``held_q``
registers to the clock net of a sample bank's macro tap, the nearest leaf of clk_fab with room.
The macro taps run 0.7 ns ahead of the register tree, so the scan path from ``held_q[128]`` to
``held_q[129]`` missed hold::

   1.414 ^ clkmacro_g_lane__3___u_sample_bank_u_macro_B_CLK_0/X (sg13g2_buf_8)
   ...
  -0.024   slack (VIOLATED)

A leaf that clocks anything but registers is now left out, and a new register takes the nearest
leaf at its reference register's depth in buffers. The same run named its fanout buffers like
their output nets, which no Verilog reader accepts (``Cannot add cell `\eco_fanout_0' because a
signal with the same name was already created``, in both the scan shift build and the sign-off);
the buffers are now ``eco_fanout_buffer_N``. The second run, recorded here, has hold met at
every corner.

``net159`` (``ahb_hwdata[27]`` from its input buffer at the east edge to the register file, about
1.15 mm, which the patch reads for the threshold field) was routed again with the patch's load. The router joined
each new diode, placed beside ``_78665_``, by a Metal3 jog, and ``check_antennas`` still counts the
Metal3 run against the gate. Two rounds with one diode each did not change the ratio (382.13,
then 384.63). The stage routed the net again only where its wires had to change.

Comparison and scan shift
-------------------------

::

   base:  11 macros, 7603 Metal5 strap shapes
   guard: 11 macros, 7603 Metal5 strap shapes
   eco compare: pass, macro places and Metal5 straps unchanged

``make eco-compare-broken`` on the same output moved ``g_lane[0].u_sample_bank.u_macro`` by one
site and removed one VSS strap, and failed (``eco compare: FAIL, 2 lines only in base, 1 only in
guard``, exit status 2).

The scan shift check on the guard revision's database and chain list (``make eco-scan-shift
ECO_OUT=build/eco_route_r12``) passed: 8 chains, 4,000 shift cycles, every chain at its listed
length (chain 1 grew from 1,184 to 1,201, chain 3 from 1,184 to 1,185, chain 6 from 1,137 to
1,149), ``scan shift: pass, 0 of 8 chains wrong``. The bench of the guard revision (``make
eco-bench``, 16 runs with ``reset_transfers``) passed before that commit and again after the fixes
below.

Sign-off
--------

The configuration was run on the trial's outputs with the folders as variables::

   signoff run signoff/saintes_acq_eco.toml -j 4 -v -D base=<run r12 build folder> \
     -D eco=build/eco_route_r12 --out build/eco_signoff_r12

A first run with ``--only lock,design,size,structure,frozen,goals,placement,macros,grid,routing,antenna``
took 7 min 7 s. The whole run was stopped after 44 min, while the DRC decks were still running, to
free the threads for the checks below, so ``drc``, ``rtl``, ``record`` and ``goals`` have no result
from it. ``gatesim``, ``mutants``, ``goals`` and ``rtl`` were then run with ``--only`` on the same
outputs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, crossings, placement, grid, parasitics, power, ir, corners,
       sdc, constrained, exceptions, lvs, coverage, bench (16 items)
     - pass
   * - frozen
     - pass: ports, pins, pin order, outline, clock tree and TopMetal1 unchanged; ``clock_tree: frozen.except
       allows 30 changes``, the 30 new registers
   * - goals
     - pass, 6 of 6 (``--only bench,frozen,placement,goals``, 2 min 33 s): ``cells_added`` 220,
       ``cells_resized`` 0, ``cells_moved`` 0 and their sum 220, within 250; throughput 57.504 M
       points/s; die area within its goal. ``nets_rerouted`` 484, ``cells_removed`` 0
   * - routing, macros
     - pass (quick run): 0 markers, no open or short, 4.855 m of wire
   * - gatesim
     - pass, 24 of 24: the twelve runs on the guard netlist and on the routed netlist
   * - antenna
     - fail: ``net159 on Metal2 at _78665_/A1 (ratio 384.63, at most 200.00)``
   * - equiv
     - fail: ``6 of 9407 registers' next states differ from the synthesised netlist:
       u_regs.hrdata_q[24]_reg`` to ``[29]``; ports, outputs, clocks, resets and macro inputs proved equal
   * - electrical
     - fail: run r12's 39 slew and 22 capacitance pins, and one new fanout miss,
       ``u_loop.u_guard.tripped_q_reg/Q 9 (at most 8)``
   * - slack
     - fail: setup -1.532 ns on clk_acq (lane 5, as in run r12), 49 of 19,815 endpoints against
       22; clk_fab -0.566 ns from ``ahb_hwdata[8]`` to ``u_regs.hrdata_q[8]_reg`` against run
       r12's -0.450 ns; shift mode as in run r12; hold met
   * - clocks
     - fail: run r12's 12 input-stage clock pins at 235 ps of slew at typical
   * - mutants
     - pass: 96.7% of all mutants and 95.0% of control mutants caught (alone, 18 min)
   * - rtl
     - pass, 6 of 6 (alone, 2 min): outputs, 9,604 register next states, clocks, resets and macro
       inputs proved equal to the guard RTL
   * - drc, record
     - not run to the end

Slack, electrical (except the new fanout miss) and clocks fail on run r12's own misses, which its
``signoff/pending`` rows hold for ``saintes_acq``; the guard revision's configuration has no rows of
its own.

Fixes after the sign-off
------------------------

The three findings of the ECO's own making are fixed in the stage. The full stage was not run
again with the fixes; what was run for each is named.

The equivalence check leaves register states free. Synthesis recodes the register file's transfer
phase one-hot (``phase_q[3:0]``, the idle bit inverted), and the patch decoded the read of the
threshold field from ``phase_q[1:0]`` as the RTL's two-bit code. That agrees in every reachable
state, which ``gatesim`` confirms, but not in the states that the check leaves free. Reading the
inverted idle bit alone failed the same way, because the netlist takes the RTL's default branch
when none of the other phases' bits is set. The patch now reads ``phase_q[3:1]``. The patch was
inserted by ``eco/eco.tcl`` in its dry-run form into a copy of run r12's database
(``build/eco_dry_r12``, one thread, 2 min) and ``signoff run --only equiv`` on it passed (6 of 6
items, 35 s). The patch is now 215 cells.

The new registers are stitched into their chains after the fanout step, so ``tripped_q``'s output
(``eco_point_mark``) ended at 9 loads. The fanout step now counts each new register's scan link;
in the same dry run the net counts 15 pins and moves 8 patch loads behind buffers, which leaves 8.
The dry run adds 215 + 3 = 218 cells before routing.

The antenna net needed more rounds. A session on the trial's database (``build/eco_antenna_test``,
three threads, 20 min) ran one more round like the stage's: ``repair_antennas`` added a third
diode to ``net159``, detailed routing ended with 0 markers (42 after its first pass), and
``check_antennas`` then found no net over its ratio. The stage now runs up to five rounds. Its
database was not written, so the trial's outputs keep the violation.

Open
----

- A full ``make eco`` with the three fixes, and the whole sign-off on its outputs, including the
  DRC decks, which no run here completed.
- The trial's outputs keep the antenna violation on ``net159``, so ``make eco`` stopped on its
  own check and its last steps were run by hand. A fourth round cleared it in a separate session.
- The guard's 11 registers hang on clock leaves 226 to 304 um away, because no leaf nearer to them
  had room. The guard's path to ``c_q`` keeps +0.074 ns.
- clk_fab setup moved from -0.450 to -0.566 ns; the path was not analysed.
- ``reset_transfers`` runs in the guard bench (``make eco-bench``) and in the configuration's extra
  bench, since the design file's twelve runs are taken, so ``gatesim`` does not run it.
- The run table (``runs/runs.csv``) has no row for this trial.
