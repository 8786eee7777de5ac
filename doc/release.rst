Release 1.0
===========

Release 1.0 of ``saintes_acq`` is the swept-wavelength acquisition engine as one flat hard block
in IHP SG13G2, in two revisions with the same outline, pins, macros, clock tree and power grid:

- the base revision, built from the frozen RTL (:doc:`spec`, RTL freeze and outline);
- the guard revision, the base revision's routed database with the change order of :doc:`guard`
  (the mode-hop guard) applied as an ECO.

Both were built and signed off in run r19 (``runs/r19_release.rst``), from one clone whose build
folder started empty.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Revision
     - Commit
     - Sign-off
   * - base
     - ``e592dd4``
     - ``SIGNOFF PASS saintes_acq: 31 passed`` with the release bars
       (``signoff run signoff/saintes_acq.toml --release``), the own checks and the view checks
       passing on the same database
   * - guard
     - ``6934df5``
     - ``SIGNOFF PASS saintes_acq_eco: 31 passed`` (``signoff/saintes_acq_eco.toml``), frozen
       check 7 of 7 and 241 of the 250 cells changed, the own checks and view checks on the guard
       revision's database passing

Contents
--------

- RTL (``rtl/``), the reference model (``model/``), the top-level bench (``tb/``) and the unit
  and loop closure tests (``tests/``).
- The flow (``flow/``): synthesis, floorplan, scan, power grid, placement, clock tree, global and
  detailed routing, the post-route round, the useful-skew stage, the last-repair stage, the final
  stage and the GDS; ``make gds`` rebuilds the base revision from synthesis.
- The change order (``eco/``): guard RTL, model and bench patches and the ECO stage, ``make eco``.
- The hand-off views of both revisions. ``views/base`` and ``views/guard`` hold the committed
  abstract, timing models at the slow, typical and fast corners, and the stand-alone SDC of each
  mode; ``make views`` writes them with the GDS, both netlists and the SPEF of each corner into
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
and own checks. Run r19 took about 2 h 40 min for the base flow at eight threads on 15 shared cores, 22 min for the
base sign-off at six cores, and about 45 min for the change order stage.

Items still listed
------------------

No item is pending. The following weaknesses are known and stay in the record:

- Thin margins: base setup +0.050 ns (held there by the useful-skew stage's target), hold at the
  fast corner +0.043 ns, clk_fab port-register skew 0.474 ns against 0.5 ns, and the guard
  revision's figures below.
- The flow does not repeat bit for bit: runs r16 and r19, with the same inputs, differ from the
  detailed placement on (a few output buffers trade places), and their routed figures differ. The
  source was not looked for. Each revision is judged on its own database.
- Mutant 104 of the control set (a bank read enable stuck at 1) survives the bench.
- The sign-off's equivalence check compares outputs with ``scan_en`` at 0 only; the scan outputs
  rest on the project's own scan shift check.
- Sign-off's release run of the base revision runs the kit's main deck (590 rules) and leaves the
  extra rules out at this size; the guard revision's run, not a release run, ran 862 rules with
  them and found no marker. Density is not checked by sign-off.
- The guard revision's change takes 241 of the 250 cells allowed (234 added, 5 resized, 2 moved;
  6 antenna diodes beside them), so a further change on this database has little room.
- The guard revision's base-path margins: setup +0.069 ns, hold at fast +0.040 ns, clk_fab
  port-register skew 0.469 ns against 0.5 ns.
