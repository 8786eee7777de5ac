Mode-hop guard
==============

The guard revision of ``saintes_acq`` protects the tracking loop against a
laser that mode-hops. After a hop the interferometer's crossings move by a
fixed offset, and the base revision's loop would pull the grid across it with
a run of large corrections while the points in between are resampled at the
wrong optical frequency. The guard watches each crossing's error once the loop
is locked. A crossing beyond a threshold trips it: the loop then drops its
corrections, holds its period, and the grid points issued meanwhile are marked
invalid in the axis records, until four clean crossings show that the
interferometer is steady again.

The base revision ships without the guard. The guard revision is the same
design with the change order applied as an ECO on the routed database
(Implementation, below). Everything not described here behaves as in
:doc:`spec`, and a threshold of 0 gives exactly the base revision's behaviour.

Threshold
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``LOOP_CTRL`` (0x008)
     - 29:24
     - ``GUARD_THRESHOLD``
     - RW
     - 0
     - threshold ``G`` in 1/64 sample; 0 disables the guard

The field was reserved in the base revision and read 0. It travels to the
acquisition domain with the other settings (the settings handshake) and acts
from the first crossing after it arrives. ``G`` should be at least
``LOCK_TOL``, because the release below normally clears the lock count, which
keeps the guard disarmed while the loop pulls in the hop.

Normal operation
----------------

The guard is armed while the loop is locked and ``G`` is not 0. The lock is
taken as it stands in cycle 7 of the crossing, so an update made by another
crossing in that same cycle is not yet counted. An armed guard compares every
paired crossing's error with ``G`` in its cycle 7, and a crossing within the
threshold passes: its correction and period update act in cycle 8 exactly as
in the base revision.

The error compared is the loop's partial error

.. code-block:: text

   g   = e + c7                        e as in Pairing and error of the specification
   g64 = g >>> 12                      whole 1/64 sample, rounded toward minus infinity

where ``c7`` is the correction that takes effect in the crossing's cycle 7.
``c7`` is 0 unless another paired crossing acts one cycle earlier, and it is
at most half a sample. ``g64`` is judged in a window of 8 bits, -128 to 127
(two samples either way). A crossing lies outside the threshold when ``g64``
is outside the window or when ``|g64 - r| > G``, with the reference ``r``
taken as 0 while the guard is clear.

Trip and release
----------------

A crossing outside the threshold trips an armed guard. From then on, every
paired crossing is measured against the reference ``r``, which the trip sets
to the trip crossing's ``g64`` in the 8-bit window (that is, modulo four
samples):

- A crossing within ``G`` of ``r`` is clean and adds one to the clean count.
- A crossing outside re-anchors the guard: ``r`` takes its ``g64`` and the
  clean count restarts at 0.
- The fourth clean crossing in a row releases the guard.

A crossing without a pairing entry is not judged: it leaves the clean count as
it is, and sets ``PAIR_MISS`` as in the base revision.

The trip crossing and every crossing while tripped are dropped: the
correction, the period update, the lock count and ``RATE_LIMIT`` stay as they
were, as for a crossing discarded at a take. The releasing crossing passes.
Its correction ``c = clamp(e >>> KP, -0.5, 0.5 - 2^-18)`` and its period
update go through the same limiter as every other crossing's, so a release
after a large hop moves ``D`` by half a sample at most and the event queue
keeps the lanes' two-cycle spacing. The release crossing also updates the lock
count, which a hop larger than ``LOCK_TOL`` clears, so the guard stays
disarmed until the loop has locked again.

After a hop every later crossing shows about the same offset, because the
loop runs on its held period with no corrections. Those crossings are clean
against ``r``, so the guard releases after four of them. A hop of more than
two samples leaves every crossing outside the window, and the guard then
stays tripped until the sweep ends.

Invalid grid points
-------------------

A grid point issued by the recurrence while the guard is tripped (from the
trip crossing's cycle 8 up to and including the release crossing's cycle 7)
is invalid. It runs through the event queue and the lanes like any point, and
is not written to the sample FIFO. The grid indices that are not written form
spans as in Gaps of the specification, and a span that holds at least one
invalid point is reported as an invalid span, type 5, instead of a gap,
type 3. Its record has the gap record's layout:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Invalid span (type 5)
   * - 0
     - 31:28
     - 5
   * - 0
     - 27:16
     - sweep number
   * - 0
     - 15:0
     - 0
   * - 1
     - 31:0
     - first grid index of the span
   * - 2
     - 31:0
     - number of grid indices in the span
   * - 3
     - 31:0
     - stamp

A span of dropped points that merges with invalid points, before or after
them, becomes one type 5 record. Invalid points count as dropped points in
``DROPS`` and raise ``POINT_DROP``. The record takes the gap record's reserved
slot, so it is never lost.

Sweep start, sweep end and resets
---------------------------------

The guard is cleared, with no release correction, in the cycle after the
sweep stops being anchored, and when ``G`` is 0:

- A sweep that ends while tripped (``SWEEP_POINTS`` reached, ``ACQ_EN`` at 0,
  or a take) closes its open span with the sweep's last point, and the type 5
  record comes just before the end record.
- A new sweep starts with the guard clear and disarmed. Its first crossings,
  which are often far outside ``G`` while the loop pulls in, never trip it.
- An acquisition reset clears the guard, and a fabric reset returns
  ``GUARD_THRESHOLD`` to 0 as it does the other settings.

Verification
------------

The reference model carries the guard as specified here, and the top-level
testbench compares the guard revision with it bit for bit, as for the base
revision. Cases are generated by ``eco/guard_cases.py`` into
``build/eco/cases``, and each generator run checks that its case shows what
it is for.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``guard_hop``
     - Hops of +0.6 and -0.45 samples in a locked linear sweep (``G`` = 16).
       The first is followed 20 samples later by a second hop of +0.5
       samples, which re-anchors the tripped guard. Both release after four
       clean crossings and leave one type 5 span each.
   * - ``guard_release``
     - Hops of +0.9 and -0.9 samples with ``KP`` = 0 (``G`` = 20): the release
       corrections are the limits 0.5 - 2^-18 and -0.5.
   * - ``guard_start``
     - Three sweeps at T = 2.1 from a ``T_INIT`` of 2.0, whose first crossings
       lie up to 0.8 sample out and never trip the guard before lock. A hop
       trips the first sweep just before the next take, and a hop of 2.5
       samples keeps the second tripped until ``SWEEP_POINTS`` ends it. Each
       span's record precedes its end record.
   * - ``guard_off``
     - The hops of ``guard_hop`` with ``G`` = 0. The generator checks that the
       model gives the base model's stream, and the bench compares the
       design with it.
   * - ``guard_line``
     - Five hops of 0.6 samples at ``T`` = 2.5 (``KP`` 2, ``KI`` 5,
       ``LOCK_COUNT`` 6, ``G`` = 16), each release followed by a line record
       queued 3 to 7 cycles after the release crossing's cycle 8. The records
       lie too close together for an exact order, so the bench matches them
       by content, and each type 5 record must count exactly its 16 invalid
       points.
   * - base runs
     - The twelve runs of the base bench on the base cases with the field at
       0, and ``registers`` with the field in its read and write mask.

The model of the guard revision also reproduces every base case exactly. Two
variants of the guard are run to show that the cases catch the faults of the
design review's item R6 (``make eco-bench-mutants``). Without re-anchoring
(``eco/mutants/no_reanchor.patch``) the guard never releases and
``guard_hop`` fails. Armed before lock (``eco/mutants/no_lock.patch``) the
guard trips on the first crossings of a sweep and ``guard_start`` fails.

Implementation
--------------

The change is kept in ``eco/`` and applied by make to copies, so that the
frozen sources still build the base revision's database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/rtl/loop_guard.sv``
     - the guard, one module instantiated in ``tracking_loop``
   * - ``eco/rtl.patch``
     - the field in ``register_file`` and its revision 0x02 in ``ID``, the
       guard's connections in ``tracking_loop``, the type 5 span in
       ``fifo_writer``
   * - ``eco/model.patch``, ``eco/tb.patch``
     - the guard in the reference model, type 5 records, the field's mask
       and ``ID`` 0x5341_0002 in the testbench, and ``+cases=DIR`` to read
       cases from another folder
   * - ``eco/guard_cases.py``, ``eco/bench.sh``, ``eco/mutants/``
     - the guard's cases, the bench runner and the bad variants
   * - ``eco/eco_logic.sv``, ``eco/eco_synth.tcl``
     - the change as new logic between existing nets, and its mapping to the
       kit's cells
   * - ``eco/eco.tcl``
     - its insertion into the routed database, placement and routing
   * - ``eco/frozen_shapes.tcl``, ``eco/compare_frozen.py``
     - the list of macro places and Metal5 supply shapes of a database, and
       the comparison of two such lists
   * - ``eco/design_eco.py``
     - the design file of the guard revision for the sign-off
   * - ``eco/eco.mk``
     - the make targets
   * - ``signoff/saintes_acq_eco.toml``
     - the guard revision's sign-off configuration

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``eco-rtl``
     - copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco/``, applies
       the patches there (``patch --fuzz=0``, so a patch that no longer fits
       fails), and writes ``build/eco/design_eco.json``
   * - ``eco-bench``
     - runs the patched model on every base case, then the bench on the base
       and guard cases (about a minute)
   * - ``eco-bench-mutants``
     - runs each bad variant on the case that must catch it, and fails if a
       variant passes
   * - ``eco``
     - the change on the base revision's routed database (Routed stage,
       below)
   * - ``eco-compare``, ``eco-compare-broken``
     - compares the macro places and Metal5 straps of the output with the
       base's; the second moves one macro by a site and removes one strap in
       a copy of the output first, and must fail
   * - ``eco-scan-shift``
     - the project's scan shift check (``make scan-shift``) on the output
       database and chain list
   * - ``eco-dry-run``
     - inserts the patch into a copy of a routed database (``ECO_ROUTED``)
       and routes it globally only, with wires estimated from placement

The settings handshake needs no change: ``settings_t`` already holds the
field, and the base netlist lacks its copies only because the register file
tied it to 0. Position bit 0 of a point item carries the guard's invalid mark
to the FIFO writer, since the lanes read the position only to 1/64 sample.

In the routed database the patch reads existing nets and takes over a few
pins, found by query from register and port names:

- the correction strobe (``error_valid_q``), which the guard gates, so that a
  dropped crossing reaches neither ``c_q``, ``update_q``, the period nor the
  lock count
- ``error_partial_q[33:12]``, ``loop_locked`` and ``loop_anchored``
- the data input of the hold mux of ``point_dc_q[0]``, for the invalid mark
- the settings handshake's load enable, widened at its driver so that a change
  of the field alone starts a transfer, and the acquisition copy's enable
- the write select and ``ahb_hwdata[29:24]`` of the ``LOOP_CTRL`` field, the
  D pins of ``hrdata_q[29:24]`` for its read value, and the register file's
  phase, which synthesis recodes one-hot (a read is taken when none of
  ``phase_q[3:1]`` is set)
- in the FIFO writer, every use of ``overflow_q`` except its own hold, and
  the D pins of bits 30 and 29 of the four record buffer slots

An AHB input is read behind its input buffer. Where hold repair has put delay
cells between the port and that buffer, they are passed over.

The guard revision reads ``ID`` 0x5341_0002. Going from the base's 0x01
changes bits 0 and 1, so the change order moves the one read pin of bit 0
from the ``tiehi`` to the ``tielo`` of its pair and that of bit 1 the other
way (``u_regs.g_revision[k].u_tie``, Physical design). No cell is added, and
the four tie nets are routed again with the patch's nets. The base's spare
cells (``spare_*``) are kept for the metal revision: the change order holds
them ``dont_touch`` for the whole stage, leaves them out of the register
match and of the sweep of dead gates, and stops if any of them differs from
the base before the outputs are written.

Routed stage
------------

``make eco ECO_BASE=DIR ECO_OUT=DIR`` applies the change to the base
revision's final routed database in ``ECO_BASE`` (default ``build/flow``),
which must hold ``7_route.odb``, ``7_route.spef`` and ``scan_chains.txt``.
Nothing is written there and nothing of the base is rebuilt. The outputs go to
``ECO_OUT`` (default ``build/eco_route``), and every step keeps its log in
``ECO_OUT/logs``. The steps are:

#. The guard revision's RTL (the patched copies) is synthesized by the flow's
   own script into ``1_synth.v``, and ``eco/eco_synth.tcl`` maps the patch
   with the same Liberty, flop and ABC settings.
#. ``eco/eco.tcl`` reads the routed database and the base's extraction,
   scaled to each corner as the flow's final stage scales it, removes the
   fill and inserts the patch. Its registers take the names that they have
   in ``1_synth.v``, and the stage stops unless the registers of the patched
   database and of ``1_synth.v`` are exactly the same. Gates left without a
   load are removed with their diodes.
#. A net that would drive more than 8 pins (the kit's fanout limit) moves
   patch loads onto buffered copies of the same signal that have room, or
   behind a new ``sg13g2_buf_2``. A new register's output counts the scan
   link that it will drive.
#. A new gate that drives existing pins (the OR ahead of ``hrdata_q``, the
   gate on the correction strobe and the like) is drawn to their mean with a
   weight of 12, or 48 where they had less than 0.5 ns of setup slack, so
   that the base path that it joins keeps its length. Every other new cell
   is drawn to the nearest existing pin of each net that it reads, with a
   weight of 6 against 1 for a link to another new cell, and 48 where the
   net's driver had less than 0.5 ns of setup slack before the change. The
   long wires of the change therefore lie on its own nets.
   ``detailed_placement`` legalizes the new cells with every base cell
   LOCKED, and the base cells are PLACED again afterwards, so no base cell
   moves.
#. Each new register joins a leaf of its reference register's clock tree at
   the reference's depth in buffers, the nearest one that clocks registers
   only (the macros' taps run ahead of the register tree) and drives fewer
   than 8 sinks, or fewer than 6 where it clocks the loop (``u_loop``) or
   the register file (``u_regs``), and fewer than 8 pins in all, buffers
   that it feeds included. In run r25 a net with three register buffers and
   a dummy load counted one sink, took six new registers and drove 10 pins.
   No clock cell is added, moved or resized. Reset and scan enable come from the
   nearest net of the reference register's buffer tree with fewer than 8
   loads, and the register goes into the reference's scan chain just ahead
   of it.
#. The new cells alone are sized for setup (``repair_timing`` with a margin
   of 0.2 ns, sizing only) on wires estimated from placement with the
   platform's layer values, while every base cell is dont_touch, and are
   legalized again. A sized new cell still counts once, as added.
#. Wires are destroyed only on nets whose pins changed. Incremental global
   routing (``global_route -start_incremental`` before the edits,
   ``-end_incremental`` after them) routes those nets and the new ones on
   the flow's layers (clock nets on Metal4 and Metal5).
#. The new cells are sized again for setup on parasitics from the global
   routes, every base cell dont_touch. Placement estimates run straight
   through the memory macros: on run r18's block an inverter of the new
   read decode sat above lane 3's sample bank and the NOR4 that it feeds
   below it, placement gave that net 67 fF, extraction 215 fF, and the
   path to ``hrdata_q[28]`` failed sign-off by 0.390 ns. The global route
   goes round the macro (188 fF). A net driven by a new cell that still
   has more than 0.6 ns of slew on the global routes after sizing gets an
   ``sg13g2_buf_4`` next to its driver, worst slew first while the count
   stays 8 cells under the limit, since a NOR4 or an O21AI has no larger
   size; the buffers are sized with the other new cells, legalized, and
   their nets routed globally. The report lists the slow nets before and
   after.
#. ``detailed_route`` then routes only nets without wires. Up to five
   antenna rounds follow, in which diodes are placed with every other cell
   locked and then routed. Fill and ``global_connect`` come before each
   detailed route.
#. The block is extracted (``eco_routed.spef``) and timed at the slow
   corner. Detailed routing reroutes base nets beside the new cells, and the
   new loads slow the base nets that they read: on run r18's block, with the
   new cells already sized and buffered on the global routes, the change
   left ``hrdata_q[8]`` at -0.077 ns (``ahb_haddr[4]``'s input buffer with a
   third load and two nets of the read mux rerouted longer) and
   ``gap_count_q[30]`` at -0.024 ns. When the slow corner fails,
   ``repair_timing`` repairs setup with a margin of 0.05 ns by sizing and
   buffering, base cells included and the hold delay cells kept; each
   change counts against the limit (resized, added, or moved when
   legalization moves it). The changed cells are legalized with every
   other cell locked, their nets lose their wires and are routed again
   globally and in detail, with the antenna rounds. The routes are first
   copied back by net id from the database written before extraction,
   which drops the router's patch wires.
#. ``7_route.odb``, ``7_route.def`` and ``7_route.v`` are written before
   the final extraction. The chain list
   ``scan_chains.txt`` is the base's with the new registers inserted. The
   extraction gives ``7_route.spef`` and its slow, fast and typical copies,
   and the reports compare slack before and after.
#. ``flow/gds.py`` streams ``8_final.gds`` from the DEF, and make then runs
   ``eco-compare`` and ``eco-scan-shift`` on the outputs.

``1_synth.v`` in the output folder is the guard revision's netlist, which the
sign-off's equivalence check compares with the routed one. The stage fails
when a hook is not found, when the change takes more than 250 cells (added,
resized and moved, ``ECO_CELL_LIMIT`` to see it fail), or when router
markers or antenna violations remain. Its figures are in
``ECO_OUT/reports/eco_route.txt``, the slack before and after in
``eco_before_corners.txt`` and ``eco_after_corners.txt``, and the paths of
the new logic in ``eco_timing.txt``.

Sign-off
--------

``signoff/saintes_acq_eco.toml`` includes the specification's limits
unchanged and reads the design file that ``make eco-rtl`` writes
(``build/eco/design_eco.json``): design.json with the patched copies, the
guard's cases and twelve bench runs, nine base runs and ``guard_hop``,
``guard_release`` and ``guard_start``. ``nonlinear_lines``, ``valid_gaps``,
``reset_transfers`` and ``guard_off`` run as its extra bench. Its
``[frozen]`` table starts from the base's ``7_route.odb`` and keeps the
ports, pins, pin order, outline, clock tree and the TopMetal1 grid. The
guard's 30 registers are listed as exceptions, since they are new sinks of
the clock tree. Goals hold ``cells_added``, ``cells_resized`` and
``cells_moved`` and their sum to 250. The folders are variables:

::

   make eco-rtl
   signoff run signoff/saintes_acq_eco.toml -D base=BASE_DIR -D eco=ECO_OUT -j 4

Trials of the stage are recorded in ``runs/eco_r12_trial.rst`` (run r12's
block) and ``runs/eco_dry_run.rst`` (the dry run on run r07's).
