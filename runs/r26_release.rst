Run r26: release 1.1 from one clean checkout
============================================

How the run was made
--------------------

Run r26 is a fresh clone of commit ``5fc34ec`` beside the project's folder, with its build folder
an empty folder under ``/var/cache``. It ran, unchanged and in one pass::

   make -j2 signoff

with the default flags: the release bars on all three revisions (``SIGNOFF_BASE_FLAGS``,
``SIGNOFF_GUARD_FLAGS`` and ``SIGNOFF_METAL_FLAGS`` at ``--release``), the flow at its pinned
eight threads, the change order and the metal stage at four, and each sign-off at six cores, on
the 15-core machine with nothing else running but three loop slack reports and the loop closure
test on run r25's databases (a few minutes during the base flow, four threads). The clone was not fast-forwarded
and no stage was rerun or copied in. Started 19:59:48 UTC; ``make`` exited 0 at 21:57:05 UTC
after 7,037 s (1 h 57 min).

Commits after ``5fc34ec`` add this record, the run table's rows, the guard and metal digests and
documentation; none of them changes a file that ``make -j2 signoff`` reads.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis
     - 51 s
   * - floorplan, scan, power grid
     - 6 s
   * - global placement, spare clusters
     - 240 s
   * - scan stitching, floorplan check, detailed placement
     - 58 s
   * - clock tree
     - 168 s
   * - global routing
     - 292 s
   * - detailed routing
     - 1,094 s
   * - post-route round
     - 919 s
   * - useful-skew stage
     - 632 s
   * - last-repair stage
     - 395 s
   * - final stage, GDS
     - 75 s
   * - base: views, sign-off, own checks and view checks
     - 21:06 to 21:22 UTC; the sign-off 11 min (21:09 to 21:20)
   * - guard: synthesis and the change order stage (beside the base's sign-off)
     - 49 s and 1,605 s, 21:07 to 21:34 UTC
   * - metal: synthesis and the metal stage
     - 53 s and 928 s, 21:23 to 21:40 UTC
   * - guard: views, sign-off, own checks and view checks
     - 21:35 to 21:52 UTC; the sign-off 11 min (21:38 to 21:49)
   * - metal: views, sign-off, own checks and view checks (beside the guard's)
     - 21:40 to 21:57 UTC; the sign-off 10 min (21:43 to 21:54)

The base flow took 1 h 07 min, against run r21's 2 h 35 min for release 1.0.1.

Repeatability
-------------

``make digest-compare`` of r26's build folder against run r25's: all 16 stages equal, from the
netlist (``d130cdd8``) through the spare stage (``91e310c8``) to the GDS (``cec42942``), so the
stage digests equal ``runs/digests/r25_flow.txt`` line for line. The guard's and the metal
revision's routed databases and GDS files have digests equal to run r25's as well
(``runs/digests/r26_guard.txt`` and ``runs/digests/r26_metal.txt``, compared with r25's digest
files directly, since ``make digest-compare`` reads only the base flow's stage list and stops on a
revision folder). The 18 views that ``rebuilt`` compares equal the committed ones in
``views/base``, ``views/guard`` and ``views/metal``, which were taken from run r25.

Base revision
-------------

::

   signoff 1.6d: saintes_acq (block, ihp-sg13g2)
   PASS  lock         2 of 2      N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6      PASS  design      14 of 14     PASS  size         2 of 2
   PASS  structure    7 of 7      PASS  bench       16 of 16     PASS  placement    3 of 3
   PASS  antenna      1 of 1      PASS  crossings    5 of 5      PASS  equiv        6 of 6
   PASS  grid         7 of 7      PASS  coverage     3 of 3      PASS  parasitics   3 of 3
   PASS  electrical  19 of 19     PASS  corners     12 of 12     PASS  slack       39 of 39
   PASS  constrained 19 of 19     PASS  exceptions   3 of 3      PASS  clocks      16 of 16
   PASS  sdc         21 of 21     PASS  power        4 of 4      PASS  routing      6 of 6
   PASS  macros      11 of 11     PASS  ir           2 of 2      PASS  lvs         11 of 11
   PASS  gatesim     24 of 24     PASS  drc          3 of 3      PASS  rtl          6 of 6
   PASS  mutants      2 of 2      N/A   levels       PASS  goals        2 of 2
   N/A   faults                   PASS  record      16 of 16
   SIGNOFF PASS saintes_acq: 31 passed; not applicable: frozen, levels, faults

(The check lines are folded three to a line.) The release DRC ran the kit's main deck (590
rules) and noted that the extra rules are not run for a release of over 10,000 cells and that
density is not checked; run r25's ``--record`` sign-off of the same database ran 862 rules clean.
The equivalence and RTL checks compare with ``scan_en`` at 0 only, and the mutants check names
survivor 0 (``rtl/event_queue.sv:130``), which doc/verification.rst answers.

Own checks: scan shift through all 8 chains (0 wrong), four-state, TopMetal2 (no shape on layer
134), the clock report and the clock-path slew passed; the view checks gave 26 of 26.

Figures (sign-off's, slow corner unless named), equal to run r25's:

- setup +0.104 ns (``u_writer.record_tail_q[0]`` to ``u_writer.sweep_slots_ok_q``), hold at fast
  +0.043 ns (typical +0.068, slow +0.100), shift-mode recovery at slow +1.879 ns and setup
  +2.179 ns
- port-register skew 0.270 ns at worst, clock-pin slew 68.2 ps at typical, the worst memory
  input 0.560 ns against 0.595 ns
- static IR drop 0.205% (VDD), 0.156% (VSS), power 143.6 mW (typical, workload)
- 4.81 m of wire, 1,262,427 um2 of standard cells (utilization 56.7%), 61,498 placed cells,
  51,921 synthesized, 44,068 logic cells
- 97.97% of lines and 96.41% of branches covered, mutants 29 of 30 and control set 20 of 20

Guard revision
--------------

The change order stage gave the same database as run r25's (236 added, 2 resized, 1 moved: 239 of
250, the spares unchanged).

::

   signoff 1.6d: saintes_acq_eco (block, ihp-sg13g2)
   PASS  lock         1 of 1      PASS  rebuilt      6 of 6      PASS  design      14 of 14
   PASS  size         2 of 2      PASS  structure    7 of 7      PASS  bench       16 of 16
   PASS  antenna      1 of 1      PASS  crossings    5 of 5      PASS  equiv        6 of 6
   PASS  placement    3 of 3      PASS  parasitics   3 of 3      PASS  electrical  19 of 19
   PASS  corners     12 of 12     PASS  slack       39 of 39     PASS  grid         7 of 7
   PASS  frozen       7 of 7      PASS  coverage     3 of 3      PASS  constrained 19 of 19
   PASS  clocks      16 of 16     PASS  exceptions   3 of 3      PASS  sdc         21 of 21
   PASS  power        4 of 4      PASS  lvs         11 of 11     PASS  routing      6 of 6
   PASS  macros      11 of 11     PASS  gatesim     24 of 24     PASS  ir           2 of 2
   PASS  drc          3 of 3      PASS  rtl          6 of 6      PASS  mutants      2 of 2
   N/A   levels                   PASS  goals        6 of 6      N/A   faults
   PASS  record      17 of 17
   SIGNOFF PASS saintes_acq_eco: 32 passed; not applicable: levels, faults

Goals: 236 cells added, 2 resized, 1 moved, 239 changed (each at most 250). Setup +0.093 ns
(``u_resampler.valid_delay[7]`` to ``u_writer.dropped_points_q[4]``), hold at fast +0.043 ns,
143.8 mW, 4.84 m of wire, 97.99% of lines and 96.30% of branches (the guard's own bench alone,
as a release counts it; r25's ``--record`` run gave 96.50%). Own checks passed (scan shift 0 of 8
chains wrong) and the view checks gave 26 of 26.

Metal revision
--------------

The metal stage gave the same database as run r25's: 22 spares (16 gates, two buffers, four
flops) and 13 spare diodes, 54 nets rerouted, no cell added (``runs/metal_dry_run.rst``).

::

   signoff 1.6d: saintes_acq_metal (block, ihp-sg13g2)
   PASS  lock         1 of 1      PASS  rebuilt      6 of 6      PASS  design      14 of 14
   PASS  size         2 of 2      PASS  structure    7 of 7      PASS  bench       16 of 16
   PASS  antenna      1 of 1      PASS  crossings    5 of 5      PASS  placement    3 of 3
   PASS  equiv        6 of 6      PASS  parasitics   3 of 3      PASS  electrical  19 of 19
   PASS  slack       39 of 39     PASS  corners     12 of 12     PASS  grid         7 of 7
   PASS  coverage     3 of 3      PASS  frozen       8 of 8      PASS  clocks      16 of 16
   PASS  constrained 19 of 19     PASS  exceptions   3 of 3      PASS  sdc         21 of 21
   PASS  power        4 of 4      PASS  routing      6 of 6      PASS  macros      11 of 11
   PASS  gatesim     24 of 24     PASS  lvs         11 of 11     PASS  ir           2 of 2
   PASS  rtl          6 of 6      PASS  drc          3 of 3      PASS  mutants      2 of 2
   N/A   levels                   PASS  goals        6 of 6      N/A   faults
   PASS  record      16 of 16
   SIGNOFF PASS saintes_acq_metal: 32 passed; not applicable: levels, faults

``frozen``: ports, pins, pin order, outline, clock tree, base layers, placement and TopMetal1, 0
changes each. Goals: 0 cells added, removed, resized and moved (each at most 0). Setup +0.104 ns,
hold at fast +0.043 ns, 143.6 mW, 4.81 m of wire, 97.99% of lines and 96.25% of branches. Own
checks passed (scan shift through all 8 chains with the four used spare flops, 0 wrong) and the
view checks gave 26 of 26. The metal cases were generated from the patched model in the same
run, the five loss-of-lock cases among them (a loss in mid-sweep, locked sweeps that end at
``SWEEP_POINTS``, 60 restarts by ``sweep_start``, ``LOCK_COUNT`` raised in mid-sweep and
``LOCK_COUNT`` at 0).

Other figures on the same databases
-----------------------------------

Measured on run r25's build, whose databases equal r26's by digest:

.. code-block:: text

   make loop-slack (platform Liberty, routed database)
   base    recurrence +0.307 ns, correction +0.316 ns, 870 loop endpoints, worst +0.307 ns
   guard   recurrence +0.259 ns, correction +0.313 ns, 881 loop endpoints, worst +0.259 ns
   metal   recurrence +0.305 ns, correction +0.316 ns, 870 loop endpoints, worst +0.305 ns

   make loop-closure
   loop closure: 40110 cycles compared, 14020 grid events, 0 mismatches

Not run
-------

The strict antenna probe did not run on r26's GDS. The base GDS equals run r25's by digest, on
which it found seven gates at 200.4 to 217.4 against 200 (``runs/r25_record.rst``); those stand.
