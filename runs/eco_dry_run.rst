ECO dry run: the mode-hop guard on the routed database
======================================================

This run applies the guard revision (``doc/guard.rst``) to a copy of the routed database of run
r07 (``build/route/7_route.odb``, commit ``6de381c``) with ``make eco-dry-run``, to count its
cells against the change order's limit of 250 before netlist freeze. ``build/flow/7_route.odb``
did not exist when it ran. The run took 100 s on 4 threads, most of it in the timing reports
before and after.

``eco/eco_synth.tcl`` maps ``eco/eco_logic.sv`` and the guard with the flow's Liberty, flop and
ABC settings, to 218 cells (188 gates and 30 flops, 3,977 um2 with the flops' scan twins).
``eco/eco.tcl`` creates them in the database, connects them to the nets that it finds by register
and port name, legalizes them with every other cell locked, hangs the new registers on clock
leaves and scan chains, and reroutes the changed nets by incremental global routing. The result
is ``build/eco/eco_route.odb`` and the figures below are from ``build/eco/reports/``.

Count
-----

::

   cells added 218, resized 0, moved 0: 218 of the 250 allowed

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells added, resized, moved
     - 218, 0, 0
   * - Clock cells added
     - 0: each of the 30 registers joined the nearest leaf of its reference register's tree that
       had room, ending at 5 sinks (1 leaf), 6 (4), 7 (15) and 8 (10), with leaf drivers up to
       58.6 um away
   * - Scan
     - five insertions ahead of ``u_loop.error_valid_q_reg`` (11 registers),
       ``u_regs.k_q[0]_reg``, ``u_settings.held_q[127]_reg``, ``u_settings.settings_q[127]_reg``
       (6 each) and ``u_writer.gap_open_q_reg`` (1), no cell added
   * - Existing nets touched
     - 115, their wires destroyed and rerouted
   * - Legalization
     - all 218 placed, 29 more than 20 um from their start; the three farthest (76 to 141 um)
       are FIFO writer gates between the sample banks, where the rows are full
   * - Global routes
     - all 333 unwired nets of two or more pins (218 new, 115 touched) have guides

Cause and fix
-------------

The first insertion slowed the FIFO writer. The type 5 record needs to know when the gap record
is queued, and the patch read that from ``u_writer.point_write``, whose path to
``dropped_points_q`` is the writer's longest. The new load, legalized about 100 um away, took slow
setup on clk_acq from -0.399 to -0.592 ns. The patch now reads the gap flag's next state
(``gap_open_q``'s D net) instead, which is off that path, and lost four cells (222 to 218).

The decode that ORs the threshold into ``hrdata_q[29:24]`` first started at the mean of all its
pins, far from the registers it drives, and took clk_fab setup from +0.423 to -0.371 ns on the
address-to-read-data path. New cells now start at the drivers of the nets they read and three
times as strongly at the pins they drive, and registers stay by their reference register, which
also keeps the clock leaves that they join close.

Timing
------

Both columns come from the same session, at the flow's slow and fast corners with wires estimated
from placement (``estimate_parasitics -placement``), so they do not match r07's figures, which
used the global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup clk_acq, clk_fab, slow (ns)
     - -0.399, +0.423
     - -0.409, +0.011
   * - Hold clk_acq, clk_fab, slow (ns)
     - +0.125, +0.129
     - +0.125, +0.129
   * - Setup clk_acq, clk_fab, fast (ns)
     - +2.863, +3.552
     - +2.863, +3.386
   * - Hold clk_acq, clk_fab, fast (ns)
     - +0.050, +0.049
     - +0.050, +0.049
   * - Register clock pins per leaf, at most
     - 6
     - 8

The guard's own path, from ``u_loop.u_guard.tripped_q_reg`` through the gated correction strobe to
``u_loop.c_q[2]_reg``, has +1.635 ns at the slow corner. The worst hold on a new register is
+0.142 ns.

Seen to fail
------------

On ``build/flow/5_3_detail_place.odb``, a placed database of a later synthesis with no clock
tree, every hook was found and the cells legalized, and the run then stopped::

   Error: eco.tcl, 512 no leaf of clk_acq has room for u_writer.gap_invalid_q_reg

With ``ECO_CELL_LIMIT=200`` on the routed database it stopped after writing its reports::

   Error: eco.tcl, 603 the patch takes 218 cells, over the limit of 200

Both exited with status 1.

Not done
--------

Detailed routing of the changed nets, fill, ``check_antennas``, extraction and sign-off of the
patched database were not run, and ``scan_chains.txt`` was not rewritten for the longer chains.
No equivalence check compares the patched database with the guard revision's RTL. A gate-level
run of the patched netlist (``write_verilog``) with Verilator and the kit's cell models was
built, but its pass-through registers never captured (``pt_out`` stayed 0 from the first cycles),
which points at the simulation set-up rather than the patch, and it was stopped with no result.
The guard's function rests on the RTL bench (``make eco-bench``) and on the hooks being the ones
that the patched RTL describes.
