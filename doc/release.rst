Release 1.2
===========

Release 1.2 of ``saintes_acq`` repairs functional defects of release 1.1's RTL. The base revision
is laid out again from synthesis, and the guard and metal revisions are rebuilt on its routed
database with the same change order and metal change as before. The revisions, their ``ID``
values and what each one is are those of release 1.1.

Changes from release 1.1
------------------------

Each defect below was shown at the ports of release 1.1, and the bench has a check for each that
fails on release 1.1's RTL (:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Defect
     - Repair
   * - Grid events slightly faster than the lanes kept the event queue full: taps were read after
       they had been overwritten, and each dropped event took an entry and a release slot, so gaps
       of about 50 points followed
     - An event that finds the queue full is counted behind the entry ahead of it and takes no
       entry or release slot. The delay lines keep 19 samples instead of 16 (:doc:`spec`, Event
       queue and lanes).
   * - A point that closed an open gap or invalid span was dropped while the record writer held
       any record
     - The gap record queues behind at most two buffered records (:doc:`spec`, Gaps), in the base
       and the guard revision.
   * - The AHB-Lite slave held ``ahb_hreadyout`` low during ``rst_fab_n`` and answered the first
       transfers after the release OKAY without doing them
     - The slave is held in reset with the registers and drives ``ahb_hreadyout`` high with OKAY
       during the reset, also when the reset is held from power-up. IDLE and BUSY get OKAY with
       no wait state in every cycle, and the first transfer after ``rst_fab_n`` starts at the
       third rising edge of ``clk_fab`` after the pin rises (:doc:`interface`, Responses).
   * - A line dropped for want of a record slot took a line number and a line-table row
     - The FIFO writer numbers a line when it queues its record and then has the line finder
       write the row.
   * - The start record could carry another ``T_INIT`` than its take loaded
     - The take keeps a copy of ``T_INIT`` for its start record.
   * - A sweep ended in its anchor's cycle 8 showed ``ANCHORED`` without using a grid index
     - ``ANCHORED`` is 0 in that cycle when the sweep ends in it.
   * - A reset of one domain, asserted at any time against the other clock, reached registers
       that it does not reset through their sources
     - Each domain's shared logic takes the other pin's assertion through its synchronizer, so its
       clear lands just after its own clock edge. The copies that the other domain takes across
       the handshakes have no reset. ``make reset-cones`` checks the structure on the RTL.
   * - The table macros' inputs were cleared by a reset asserted at any time against
       ``clk_acq``
     - The macro inputs and their request sources are on the acquisition side's shared reset,
       whose assertion is synchronized to ``clk_acq``, so they all change at one edge.

Other changes:

- The specification and interface state when a line record is queued, that a late line record
  can follow points of the next sweep, the drain's read-ahead of the next record, the status,
  settings and window latencies, the order of a take and a sweep end, the lowest ``clk_fab``, and
  that ``clk_acq`` must run faster than ``clk_fab``.
- The spare stage moves a kept hook that global placement leaves without room for a cluster within
  100 um a short way past its nearest free site, with the read register that it feeds.
- The post-route, useful-skew and last-repair stages leave a cell that lies across a fence's edge
  free for legalization (``flow/fences.tcl``). The last-repair stage sizes cells only, buffers
  each memory output over 80% of its 64 fF limit at the macro edge, and brings a port register
  whose clock is over 90% of the 0.5 ns port skew bound in by sizing its clock path and moving its
  far-register buffer beside the leaf driver (:doc:`physical`, Routing).
- The change order reads the resampler's result valid from its two flops, moves base loads behind
  its buffer where a base net is at the fanout limit, and ties new registers' held resets to any
  non-spare tie with room. Its repair on its own extraction sizes cells only.
- The unit bench ``power_up_tb`` starts every flip-flop at 1 with both resets held from time 0
  and checks the idle-slave rule at every edge.

The change order, the metal change and their patches of release 1.1 are all used again, with the
context of their patches following the new RTL. Release 1.1's versions build from commit
``5fc34ec``.

Builds
------

Run r28 built the base revision from synthesis in 3 h 11 min at eight threads. Its ``--record``
sign-offs of the base and metal revisions failed ``electrical`` on two loaded read data pins of the
coefficient table and ``clocks`` on one port register's clock, and its guard change order stopped
in its repair on its own extraction. Run r29 ran the last-repair stage, the route and the GDS
again on r28's database with the repairs of ``ab13db4``, ``06a057f`` and ``5a23700``
(``runs/r29_record.rst``). The views in ``views/base`` and ``views/metal`` come from r29
(``d9a85c0``, ``8504af4``), and the recorded figures in ``runs/signoff.csv`` from r28's
``--record`` sign-offs of the base and metal revisions and from r29's of the guard revision. All
three were built in one build folder on this machine; no fresh-clone rebuild of release 1.2 has
been made.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Revision
     - Run and commit
     - Sign-off
   * - base
     - r29, ``8504af4``
     - ``SIGNOFF PASS saintes_acq: 31 passed; not applicable: frozen, levels, faults`` with the
       release bars (``lock`` 2 of 2, ``rebuilt`` 6 of 6, ``record`` 16 of 16), the own checks and
       the view checks (26 of 26) passing, in 39 min at six cores
   * - metal
     - r29, ``8504af4``
     - the metal stage used 21 spares, one of them a fanout buffer, and 6 spare diodes, with 0
       router violations; ``SIGNOFF PASS saintes_acq_metal: 32 passed; not applicable: levels,
       faults`` with the release bars (``rebuilt`` 6 of 6, ``record`` 16 of 16, ``frozen`` 8 of 8
       with the base layers and placement unchanged, goals 6 of 6 with 0 cells added, removed,
       resized or moved), the own checks and the view checks (26 of 26) passing, in 43 min
   * - guard
     - r29, ``bde15b5``
     - the change order made 241 of the 250 changes allowed (239 added, 1 resized, 1 moved), the
       spares unchanged; ``SIGNOFF PASS saintes_acq_eco: 32 passed; not applicable: levels,
       faults`` with the release bars (``rebuilt`` 6 of 6, ``record`` 17 of 17, ``frozen`` 7 of 7,
       goals 6 of 6), the own checks and the view checks (26 of 26) passing. The first release
       sign-off failed ``record`` alone against release 1.1's figures, and a ``--record`` sign-off
       then recorded r29's

Figures of run r29's base revision (sign-off's, slow corner unless named): setup +0.058 ns, hold
+0.055 ns at the fast corner, shift-mode recovery +0.013 ns, port-register skew 0.310 ns, clock-pin
slew 112.2 ps at typical, 140.2 mW on the workload at typical, static IR drop 0.187%, 4.96 m of
wire, 97.98% of lines and 96.79% of branches covered.

Open items
----------

- Thin margins on the base: setup +0.058 ns on the loop's correction, shift-mode recovery
  +0.013 ns at the slow corner, hold +0.055 ns at the fast corner.
- Synthesized logic is 148% of the 32,000-cell estimate (47,520 logic cells).
- The guard's change takes 241 of the 250 cells allowed.
- ``clk_acq`` must run faster than ``clk_fab``, and a transfer that ``rst_fab_n`` meets is answered
  OKAY without being done (:doc:`interface`, Responses).
- The strict antenna probe was not run on release 1.2's GDS, and the last-repair stage's diode list
  still names release 1.0.1's gates.
- Survivor 0 of the mutant set and survivor 94 of the control set stay, both in the event queue's
  path for an item held back, which ``make queue-invariant`` shows no input reaches.
- Release 1.2 has been built in one build folder on one host; no fresh-clone rebuild was made.

Release 1.1
===========

Release 1.1 of ``saintes_acq`` adds what a block needs for fixes after tape-out and proves it with
one: spare cells in the base revision, a revision field in ``ID`` that metal and vias can change,
and a third revision made with metal and vias only.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Revision
     - ``ID``
     - What it is
   * - base (``saintes_acq``)
     - 0x5341_0001
     - the frozen RTL with the tie pairs of ``ID`` and the hooks for the metal change, built from
       synthesis with spare clusters (:doc:`physical`, Spare cells and the revision field)
   * - guard (``saintes_acq_eco``)
     - 0x5341_0002
     - the change order of :doc:`guard` on the base's routed database, unchanged in function, with
       the read pins of ``ID`` bits 0 and 1 moved within their tie pairs
   * - metal (``saintes_acq_metal``)
     - 0x5341_0003
     - the loss-of-lock interrupt of :doc:`metal`, made from the base's spares on its routed
       database with metal and vias only

Changes from release 1.0.1
--------------------------

- ``ID`` bits 7:0 come from one ``tiehi``/``tielo`` pair a bit, which synthesis cannot fold.
- The spare stage places 39 to 48 clusters after global placement, and the floorplan check covers
  them. The cell report (``make cell-report``) counts them apart from the logic cells.
- The register file keeps three hooks for the metal change (the IRQ read strobes, a kept AND-OR
  ahead of ``hrdata_q[6]`` and a kept OR ahead of ``irq_q``), each set by a dry run of the change
  (``runs/metal_dry_run.rst``).
- The clock tree stage no longer mirrors cells at its end. Its choice differed on another host and
  the next stage undid it (:doc:`physical`, Repeatable builds).
- The last-repair stage puts a diode beside the three gates that the strict antenna probe found
  in release 1.0.1, and repairs timing before it makes those diodes and its memory pin buffers.
- Global routing keeps 90% of Metal5's tracks instead of 85%.
- The guard's change order finds the loop control strobe and the hold muxes in the forms that the
  new base's netlist has (run r24).
- ``make signoff`` builds the guard and metal revisions on the base's routed database and fails
  unless all three end in ``SIGNOFF PASS``. CI runs the metal revision's model, bench and bad
  variants.
- Synthesis maps three cones first, each with abc's SOP balancing and a tighter target: the loop's
  crossing distance, each lane's result and the writer's gap count. Each was a ripple chain that
  abc's wireless model passed, and the distance had limited clk_acq in every build; in run r24 the
  guard revision's routes beside it took it to -0.021 ns (:doc:`physical`, Synthesis).
- The stages after detailed routing repair setup to 0.1 ns instead of 0 and 0.05 ns, so that a
  change order routed beside a path leaves it positive.
- The clock tree stage moves cells that the tree builder places outside the core into it before
  legalization.
- The last-repair stage judges memory inputs at every corner against that corner's limit, tie nets
  included, and sizes the buffers on the read hook's strobe and output paths, which the hook's
  ties hide from every timing of the base, to x4.
- The metal revision's bench has two more runs (``LOCK_COUNT`` raised in mid-sweep, and
  ``LOCK_COUNT`` at 0) and ten bad variants (:doc:`metal`, Verification).

Builds
------

Run r25 built the base from synthesis, the guard and metal revisions on its routed database, each
revision's views, and a ``--record`` sign-off of each (``runs/r25_record.rst``). The committed
views in ``views/base``, ``views/guard`` and ``views/metal`` and the figures in
``runs/signoff.csv`` come from r25.

Run r26 is the release run: a fresh clone of ``5fc34ec`` beside the project's folder with an empty
build folder, which ran ``make -j2 signoff`` once with the default flags, without any
fast-forward, and exited 0 after 1 h 57 min (``runs/r26_release.rst``). Its digests equal r25's at
all 16 stages, and its guard and metal databases and GDS files equal r25's. The views that it built
equal the committed ones, and every recorded figure lies within the release bar's 2%.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Revision
     - Run and commit
     - Sign-off
   * - base
     - r26, ``5fc34ec``
     - ``SIGNOFF PASS saintes_acq: 31 passed; not applicable: frozen, levels, faults`` with the
       release bars (``lock`` 2 of 2, ``rebuilt`` 6 of 6, ``record`` 16 of 16), the own checks and
       the view checks (26 of 26) passing
   * - guard
     - r26, ``5fc34ec``
     - the change order stage made 239 of the 250 changes allowed (236 added, 2 resized, 1 moved),
       the spares unchanged; ``SIGNOFF PASS saintes_acq_eco: 32 passed; not applicable: levels,
       faults`` with the release bars (``rebuilt`` 6 of 6, ``record`` 17 of 17, ``frozen`` 7 of 7,
       goals 6 of 6), the own checks and the view checks (26 of 26) passing
   * - metal
     - r26, ``5fc34ec``
     - the metal stage used 22 spares and 13 spare diodes and rerouted 54 nets; ``SIGNOFF PASS
       saintes_acq_metal: 32 passed; not applicable: levels, faults`` with the release bars
       (``rebuilt`` 6 of 6, ``record`` 16 of 16, ``frozen`` 8 of 8 with the base layers and
       placement unchanged, goals 6 of 6 with 0 cells added, removed, resized or moved), the own
       checks and the view checks (26 of 26) passing
   * - base, metal
     - r25, ``d2ce07f``
     - ``--record``: ``SIGNOFF PASS``, 30 and 31 passed
   * - guard
     - r25, ``d2ce07f``
     - ``--record``: ``SIGNOFF FAIL`` on ``electrical`` alone (a clock leaf at 10 pins against 8);
       the change order's leaf count was fixed at ``a835dff``
   * - guard
     - r25, ``a835dff``
     - ``--record``: ``SIGNOFF PASS``, 31 passed

Figures of run r26 (sign-off's, slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Guard
     - Metal
   * - setup
     - +0.104 ns
     - +0.093 ns
     - +0.104 ns
   * - hold, fast corner
     - +0.043 ns
     - +0.043 ns
     - +0.043 ns
   * - power (typical, workload)
     - 143.6 mW
     - 143.8 mW
     - 143.6 mW
   * - static IR drop
     - 0.205%
     - 0.205%
     - 0.205%
   * - wire
     - 4.81 m
     - 4.84 m
     - 4.81 m
   * - lines, branches covered
     - 97.97%, 96.41%
     - 98.01%, 96.30%
     - 97.99%, 96.25%

Contents
--------

- RTL (``rtl/``), the reference model (``model/``), the top-level bench (``tb/``) and the unit,
  loop closure and queue invariant tests (``tests/``).
- The flow (``flow/``), with the spare stage after global placement. ``make gds`` rebuilds the
  base revision from synthesis.
- The change order (``eco/``) and the metal change (``eco/metal/``): RTL, model and bench patches
  and their stages, ``make eco`` and ``make metal``.
- The hand-off views of the three revisions in ``views/base``, ``views/guard`` and
  ``views/metal`` (:doc:`integration`).
- Sign-off configurations ``signoff/saintes_acq.toml``, ``signoff/saintes_acq_eco.toml`` and
  ``signoff/saintes_acq_metal.toml``, each including the specification's limits
  ``signoff/saintes_acq.limits.toml`` unchanged. ``signoff/pending`` is empty.

Open items
----------

- Thin margins: hold at the fast corner +0.043 ns on all three revisions, setup +0.093 ns on the
  guard revision, and the worst memory input at 0.560 ns against 0.595 ns.
- The strict antenna probe (``make antenna-strict``, not part of sign-off) finds seven gates at
  cumulative ratios of 200.4 to 217.4 against the kit's 200 on the base GDS (run r25, which r26
  rebuilt equal by digest), all under 220. The last-repair stage's diodes sit at release 1.0.1's
  three gates, two of which are not in this netlist. They were not repaired.
- Synthesized logic is 138% of the 32,000-cell estimate (44,068 logic cells); the three delay cones
  added 1,321.
- The guard revision's change takes 239 of the 250 cells allowed, so a further change on that
  database has little room.
- Survivor 0 of the mutant set stays: no input reaches it, and ``make queue-invariant`` asserts the
  invariant that makes it unreachable.
- The sign-off's equivalence check compares outputs with ``scan_en`` at 0 only; the scan outputs
  rest on the project's own scan shift check.
- Density is not checked by sign-off, and a release sign-off runs the kit's main DRC deck only;
  the kit's extra rules ran clean in run r25's ``--record`` sign-offs of the same databases.
- Release 1.1 has been built on one host only.

Release 1.0.1 (commit ``00bd949``) is the previous release and builds from that commit.

Release 1.0.1
=============

Release 1.0.1 of ``saintes_acq`` is the swept-wavelength acquisition engine as one flat hard block
in IHP SG13G2, in two revisions with the same outline, pins, macros, clock tree and power grid:

- the base revision, built from the frozen RTL (:doc:`spec`, RTL freeze and outline);
- the guard revision, the base revision's routed database with the change order of :doc:`guard`
  (the mode-hop guard) applied as an ECO.

Release 1.0.1 is release 1.0 made to rebuild. A fresh clone of release 1.0 with an empty build
folder gave a different block from detailed routing on, so that its committed views differed from
the rebuilt ones in about 2,000 Liberty entries and in both SDC files, and sign-off failed
``rebuilt`` on both revisions and ``record`` on the guard revision. Release 1.0's views described
run r19's database, which no committed file rebuilds.

Changes from release 1.0
------------------------

- The floorplan orders the pass-through fences' members by name. It had sorted a list of odb
  handles, whose text holds the object's address, and detailed placement follows the member order
  (:doc:`physical`, Repeatable builds).
- Every tool call of the flow, the change order and the views runs in one environment
  (``TOOL_ENV``: no address randomisation, a fixed Python hash seed, the C locale and UTC), and
  the GDS is written without time stamps.
- Every stage writes a digest of its database, and ``make digest-compare`` names the first stage
  and the objects in which two builds differ. CI checks that the comparison finds a cell moved by
  one site.
- The last-repair stage buffers memory inputs over 95% of their slew limit. Run r20, the first
  build of the repeatable flow, had six byte-mask inputs at 0.609 ns against 0.595 ns.
- The specification states when the sample banks and the axis bank may be read, and the bench
  checks every read, which catches the mutant that holds the axis bank's read enable at 1. The
  event queue's invariant (at most three items behind a point that waits for its taps) is
  asserted over the bench's runs by ``make queue-invariant``, which CI runs (:doc:`verification`).
- ``make signoff`` signs off both revisions with the release bars and fails unless both verdicts
  are ``SIGNOFF PASS``.
- The layout picture has a legend and names the macros.

Builds
------

Runs r20 and r20b built the block from empty folders side by side and gave equal digests at all 15
stages, byte-equal views and an equal change order database (``runs/r20_release.rst``,
``runs/digests/``). The committed views and the figures in ``runs/signoff.csv`` come from r20.

Run r21 is the release run: a fresh clone of ``5eaf165`` beside the project's folder with an empty
build folder, which ran ``make -j2 signoff`` once with the default flags, without any
fast-forward, and exited 0 after 4 h 05 min (``runs/r21_release.rst``). Its digests equal r20's at
all 15 stages and for the change order database, and the views that it built equal the committed
ones byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Revision
     - Run and commit
     - Sign-off
   * - base
     - r21, ``5eaf165``
     - ``SIGNOFF PASS saintes_acq: 31 passed; not applicable: frozen, levels, faults`` with the
       release bars (``lock`` 2 of 2, ``rebuilt`` 6 of 6, ``record`` 16 of 16), the own checks and
       the view checks (26 of 26) passing
   * - guard
     - r21, ``5eaf165``
     - the change order stage made 234 of the 250 changes allowed; ``SIGNOFF PASS
       saintes_acq_eco: 32 passed; not applicable: levels, faults`` with the release bars
       (``lock``, ``rebuilt`` 6 of 6, ``record`` 17 of 17, frozen 7 of 7, goals 6 of 6), the own
       checks and the view checks (26 of 26) passing
   * - base
     - r20, ``635761f``
     - ``--record``: ``SIGNOFF FAIL saintes_acq (not signed off): 28 passed; failed: rebuilt``,
       against release 1.0's views, which were then replaced with r20's (``be4a508``)
   * - base
     - r20b, ``be4a508``
     - ``SIGNOFF PASS saintes_acq: 30 passed`` with the release bars against r20's views and
       figures (fast-forwarded clone, outside the project's folder, so ``lock`` not applicable)
   * - guard
     - r20, ``635761f``
     - ``--record``: ``SIGNOFF FAIL saintes_acq_eco (not signed off): 29 passed; failed:
       rebuilt``, against release 1.0's guard views, which were then replaced with r20's
       (``8aaa39f``)
   * - guard
     - r20b, ``8aaa39f``
     - ``SIGNOFF PASS saintes_acq_eco: 31 passed`` with the release bars against r20's views and
       figures (fast-forwarded clone)

Contents
--------

- RTL (``rtl/``), the reference model (``model/``), the top-level bench (``tb/``) and the unit,
  loop closure and queue invariant tests (``tests/``).
- The flow (``flow/``): synthesis, floorplan, scan, power grid, placement, clock tree, global and
  detailed routing, the post-route round, the useful-skew stage, the last-repair stage, the final
  stage and the GDS. ``make gds`` rebuilds the base revision from synthesis.
- The change order (``eco/``): guard RTL, model and bench patches and the ECO stage, ``make eco``.
- The hand-off views of both revisions. ``views/base`` and ``views/guard`` hold the committed
  abstract, timing models at the slow, typical and fast corners, and the stand-alone SDC of each
  mode. ``make views`` writes them with the GDS, both netlists and the SPEF of each corner into
  ``build/views``. The sign-off's ``rebuilt`` check compares the committed views with the ones
  just built. :doc:`integration` gives what the views do not.
- Sign-off configurations: ``signoff/saintes_acq.toml`` (base) and
  ``signoff/saintes_acq_eco.toml`` (guard), both including the specification's limits
  ``signoff/saintes_acq.limits.toml`` unchanged. ``signoff/pending`` is empty.

Building it
-----------

::

   make -j2 signoff

builds the base revision from synthesis, its views, its sign-off with the release bars and the own
checks, and beside the base's sign-off the change order, the guard revision's views, its sign-off
with the release bars and its own checks. In run r21, on an otherwise idle 15-core machine, it
took 4 h 05 min: the base flow 2 h 35 min at eight threads, the change order stage 56 min at four
threads beside the base's sign-off, and each release sign-off 21 to 23 min at six cores.

Open items
----------

- Thin margins: setup +0.064 ns (held there by the useful-skew stage's target), hold at the fast
  corner +0.048 ns (guard +0.046 ns), and the worst memory input at 0.562 ns against 0.595 ns.
- The strict antenna probe (``make antenna-strict``, not part of sign-off) finds three gates at
  cumulative ratios of 213.1, 201.4 and 200.3 against the kit's 200 on both revisions: two inside
  memory macros and one scan input (:doc:`physical`, Antennas in a strict reading). The kit's
  deck, the router's check and the sign-off pass them. They were not repaired.
- The guard revision's change takes 234 of the 250 cells allowed, so a further change on this
  database has little room.
- Survivor 0 of the mutant set stays: no input reaches it, and ``make queue-invariant`` asserts the
  invariant that makes it unreachable.
- The sign-off's equivalence check compares outputs with ``scan_en`` at 0 only; the scan outputs
  rest on the project's own scan shift check.
- Density is not checked by sign-off, and a release sign-off runs the kit's main DRC deck only;
  the kit's extra rules ran clean in run r20's ``--record`` sign-off of the same databases.
