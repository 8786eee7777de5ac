r21: release 1.0.1 from one clean checkout
==========================================

How the run was made
--------------------

Run r21 is a fresh clone of commit ``5eaf165`` beside the project's folder, with its build folder
an empty folder under ``/var/cache``. It ran, unchanged and in one pass::

   make -j2 signoff

with the default flags: the release bars on both revisions (``SIGNOFF_BASE_FLAGS=--release``,
``SIGNOFF_GUARD_FLAGS=--release``), the flow at its pinned eight threads and each sign-off at six
cores, on the 15-core machine with nothing else running but the strict antenna probe (one
thread, from 20:04 to 20:30). The clone was not fast-forwarded and no stage was rerun or copied
in. Started 16:51:53 UTC; ``make`` exited 0 at 20:57:25 UTC after 14,732 s (4 h 05 min).

Commits after ``5eaf165`` add run records, documentation and the strict antenna probe
(``make antenna-strict``); none of them changes a file that ``make -j2 signoff`` reads.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis
     - 109 s
   * - floorplan, scan, power grid
     - 10 s
   * - global placement
     - 491 s
   * - scan stitching, floorplan check
     - 62 s
   * - detailed placement
     - 286 s
   * - clock tree
     - 792 s
   * - global routing
     - 739 s
   * - detailed routing
     - 2,735 s
   * - post-route round
     - 1,775 s
   * - useful-skew stage
     - 1,211 s
   * - last-repair stage
     - 778 s
   * - final stage, GDS
     - 154 s
   * - base: views, sign-off, own checks and view checks (beside the change order)
     - 19:27 to 20:04 UTC; the sign-off about 23 min
   * - change order: guard synthesis and the ECO stage
     - 122 s and 3,358 s
   * - guard: views, sign-off, own checks and view checks
     - 20:25 to 20:57 UTC; the sign-off 21 min

The base flow took 2 h 35 min, against run r20's 3 h 27 min, which shared the cores with a second
build and with stage reruns.

Repeatability
-------------

``make digest-compare`` of r21's build folder against run r20's: all 15 stages equal, from the
netlist (``2dfdc097``) to the GDS (``ec6bc642``). The change order database's digest
(``14fe9bc4``, 325,015 objects) and its GDS's equal r20's too. ``runs/digests/r21_flow.txt`` and
``runs/digests/r21_guard.txt`` hold r21's hashes; they are equal, line for line, to r20's files.

The twelve views that r21 built and ``rebuilt`` compares (the abstract, the three timing models
and the two mode SDC files of each revision) are equal byte for byte to the committed ones in
``views/base`` and ``views/guard``, which were taken from run r20 (``runs/r20_release.rst``).

Base revision
-------------

::

   signoff 1.6d: saintes_acq (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14    PASS  size         2 of 2     PASS  structure    7 of 7
   PASS  bench        16 of 16    PASS  placement    3 of 3     PASS  antenna      1 of 1
   PASS  crossings    5 of 5      PASS  coverage     3 of 3     PASS  equiv        6 of 6
   PASS  parasitics   3 of 3      PASS  electrical  19 of 19    PASS  grid         7 of 7
   PASS  slack       39 of 39     PASS  corners     12 of 12    PASS  exceptions   3 of 3
   PASS  constrained 19 of 19     PASS  clocks      16 of 16    PASS  sdc         21 of 21
   PASS  routing      6 of 6      PASS  macros      11 of 11    PASS  power        4 of 4
   PASS  ir           2 of 2      PASS  drc          3 of 3     PASS  gatesim     24 of 24
   PASS  lvs         11 of 11     PASS  rtl          6 of 6     PASS  mutants      2 of 2
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   SIGNOFF PASS saintes_acq: 31 passed; not applicable: frozen, levels, faults

(The check lines are folded three to a line here; the notes that sign-off printed are in the
next paragraph.) ``lock`` applies here, since the clone stands beside the project's folder. The
release run's DRC ran the kit's main deck and noted that the extra rules are not run for a release
of over 10,000 cells and that density is not checked; the equivalence and RTL checks compare with
``scan_en`` at 0 only; the mutants check names survivor 0 (``rtl/event_queue.sv:130``), which
doc/verification.rst answers.

Own checks on the base database: scan shift through all 8 chains (0 wrong), four-state,
TopMetal2, the clock report and the clock-path slew passed; the view checks gave 26 of 26.

Figures (sign-off's, slow corner unless named), equal to run r20's:

- setup +0.064 ns, hold at fast +0.048 ns (typical +0.091, slow +0.159), shift-mode setup and
  recovery at slow +0.492 ns
- port-register skew 0.214 ns at worst, clock-pin slew 68.6 ps at typical
- static IR drop 0.131%, power 142.0 mW (typical, workload)
- 4.80 m of wire, 1,237,533 um2 of standard cells, 58,741 placed cells, 50,642 synthesized
- 97.95% of lines and 96.33% of branches covered

Guard revision
--------------

The change order stage on r21's base: 233 cells added and 1 resized, 234 of the 250 allowed,
with 6 antenna diodes beside them, in 3,358 s at four threads.

::

   signoff 1.6d: saintes_acq_eco (block, ihp-sg13g2)
   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14    PASS  size         2 of 2     PASS  structure    7 of 7
   PASS  bench        16 of 16    PASS  antenna      1 of 1     PASS  crossings    5 of 5
   PASS  placement    3 of 3      PASS  grid         7 of 7     PASS  equiv        6 of 6
   PASS  parasitics   3 of 3      PASS  electrical  19 of 19    PASS  slack       39 of 39
   PASS  corners     12 of 12     PASS  coverage     3 of 3     PASS  frozen       7 of 7
   PASS  exceptions   3 of 3      PASS  constrained 19 of 19    PASS  clocks      16 of 16
   PASS  sdc         21 of 21     PASS  routing      6 of 6     PASS  macros      11 of 11
   PASS  power        4 of 4      PASS  ir           2 of 2     PASS  gatesim     24 of 24
   PASS  drc          3 of 3      PASS  rtl          6 of 6     PASS  mutants      2 of 2
   PASS  lvs         11 of 11
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS saintes_acq_eco: 32 passed; not applicable: levels, faults

Own checks on the guard database: scan shift through all 8 chains at their new lengths (0
wrong), four-state, TopMetal2, the clock report and the clock-path slew passed; the view checks
gave 26 of 26.

Figures, equal to run r20's:

- setup +0.064 ns, hold at fast +0.046 ns, shift-mode setup and recovery at slow +0.474 ns
- port-register skew 0.217 ns at worst, clock-pin slew 102.8 ps at typical
- static IR drop 0.131%, power 142.2 mW
- 4.84 m of wire, 1,241,777 um2 of standard cells, 58,980 placed cells, 50,580 synthesized
- cells changed 234 of 250 (233 added, 1 resized)
- 97.99% of lines and 96.22% of branches covered

Strict antenna probe
--------------------

``make antenna-strict FINAL_GDS=<r21>/build/flow/8_final.gds`` (25 min, one thread) found 30
markers on three gates, at cumulative ratios of 213.1, 201.4 and 200.3 against 200, the same as on
run r20b's GDS of both revisions. doc/physical.rst (Antennas in a strict reading) lists them; they
stay open.
