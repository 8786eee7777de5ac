r20 and r20b: two builds from empty folders, and release 1.0.1
===============================================================

How the runs were made
----------------------

Runs r20 and r20b are two fresh clones of commit ``3c8a159``, each with an empty build folder,
started together at eight threads on the 15 cores. r20 ran ``make -j2 signoff
SIGNOFF_BASE_FLAGS= SIGNOFF_GUARD_FLAGS= SIGNOFF_FLAGS=--record``, so that its sign-off runs
write both revisions' figures to ``runs/signoff.csv``. r20b ran ``make gds`` and then ``make eco``.
Stage reruns of run r19 (doc/physical.rst, Repeatable builds) shared the cores at first.

#. ``3c8a159``: synthesis to the GDS in both clones, with equal digests at all 15 stages. r20's
   base sign-off then failed two checks: ``rebuilt``, because ``views/base`` still held run r19's
   views, and ``electrical``, with six byte-mask inputs of bank 5 at 0.609 ns against 0.595 ns at
   the slow corner (``g_lane[5].u_sample_bank.u_macro/A_BM[17:22]``). Both clones were stopped.
#. ``635761f``: the last-repair stage buffers such pins. Both clones were fast-forwarded to it, and
   their content stamps kept every stage up to the useful-skew stage. Both built the last-repair
   stage, the final stage and the GDS again (equal digests at all 15 stages), and then the change
   order (equal databases and GDS). r20 ran its two sign-off runs with ``--record``.
#. ``be4a508``: r20's base views copied to ``views/base`` and its base figures to
   ``runs/signoff.csv``. r20b was fast-forwarded to it and ran ``make signoff-base``, the base half
   of ``make -j2 signoff`` with the release bars, against them.
#. ``8aaa39f``: r20's guard views copied to ``views/guard`` and its guard figures to
   ``runs/signoff.csv``. r20b was fast-forwarded to it and ran ``make signoff-guard``, the guard
   half with the release bars, against them.

No single ``make -j2 signoff`` from a fresh clone was run in r20 or r20b. Run r21
(``runs/r21_release.rst``) is that run, at commit ``5eaf165``: both revisions end in ``SIGNOFF
PASS``, and its digests equal r20's at every stage.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless named)
     - clk_acq setup
     - clk_fab setup
     - hold, fast
     - time (r20)
   * - global placement
     - -1.243 ns
     - -0.201 ns
     -
     - 1,194 s
   * - detailed placement
     - -0.400 ns
     - +0.102 ns
     -
     - 492 s
   * - clock tree
     - -0.219 ns
     - +0.030 ns
     - +0.051 ns
     - 1,139 s
   * - global routing
     - -1.103 ns
     - +0.004 ns
     - +0.065 ns
     - 858 s
   * - detailed routing
     -
     -
     -
     - 3,662 s
   * - post-route round (62 cells added, 180 resized, 754 nets rerouted)
     - -0.415 ns
     - +0.208 ns
     - +0.053 ns
     - 2,180 s
   * - useful-skew stage (40 cells, 26 memory pin buffers, 71 nets rerouted)
     - +0.064 ns
     - +0.194 ns
     - +0.048 ns
     - 1,461 s
   * - last-repair stage (one memory pin buffer)
     - +0.064 ns
     - +0.194 ns
     - +0.048 ns
     - 1,035 s

The stages shared the cores with the other clone and, up to the useful-skew stage, with the
stage reruns, so their times are longer than run r19's. The figures up to global routing equal
run r19's but for global routing's clk_acq (-1.103 against -1.101 ns), since the pass-through
fences' member order now follows the cell names.

Sign-off of the base revision, r20 with ``--record`` at ``635761f``:
``SIGNOFF FAIL saintes_acq (not signed off): 28 passed; failed: rebuilt``. Every other check
passed, DRC with the kit's extra rules among them (3,618 s). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20
     - Run r19
   * - setup, slow
     - +0.064 ns (``g_lane[5].u_lane.current_sum[15]``)
     - +0.050 ns
   * - hold, fast
     - +0.048 ns (``u_writer.gap_count_q[31]``, scan input)
     - +0.043 ns
   * - shift-mode recovery, slow
     - +0.492 ns (``rst_fab_n`` to ``u_settings.held_q[138]``)
     - +0.531 ns
   * - port-register skew, slow
     - clk_acq 0.199 ns, clk_fab 0.214 ns
     - 0.254 ns, 0.474 ns
   * - clock-pin slew, typical
     - 68.6 ps
     - 68.6 ps
   * - worst memory input slew, slow
     - 0.562 ns (bank 3, ``A_DIN[1]``) against 0.595
     - 0.550 ns
   * - static IR drop
     - 0.131% (VSS), 0.118% (VDD)
     - 0.131%
   * - power, typical, workload
     - 142.0 mW
     - 142.1 mW
   * - wire
     - 4.80 m
     - 4.82 m
   * - standard-cell area
     - 1,237,530 um2
     - 1,239,620 um2

Sign-off of the base revision with the release bars, r20b at ``be4a508`` (``make signoff-base``,
31 min): ``SIGNOFF PASS saintes_acq: 30 passed; not applicable: lock, frozen, levels, faults``.
``rebuilt`` compared r20b's views with r20's committed ones: the abstract and both SDC files are
equal, and 0 entries of the three timing models differ. ``record`` found all 16 figures within
2% of r20's (they are equal). The release run's DRC ran the kit's main deck (590 rules) and found
no marker. ``lock`` is not applicable in a clone outside the project's own folder, where the
specification's lock files are not at hand; ``signoff run signoff/saintes_acq.toml --only lock``
in the project's folder passes. The own checks passed on r20b's database (scan shift through all
8 chains, four-state, TopMetal2, clock report, clock-path slew) and the view checks gave 26 of 26.

Guard revision
--------------

The change order stage on r20's base made 233 cells and resized 1, 234 of the 250 allowed, with 6
antenna diodes beside them, in about 63 min at four threads; r20b made the same database. The
stage's own extraction gave -0.048 ns before its repair round and passed after it.

Sign-off of the guard revision, r20 with ``--record`` at ``635761f``:
``SIGNOFF FAIL saintes_acq_eco (not signed off): 29 passed; failed: rebuilt``. ``rebuilt`` compared
against release 1.0's guard views. Every other check passed: frozen 7 of 7, goals 6 of 6, the
bench with the guard cases, DRC with the kit's extra rules (862 rules, 0 markers) and LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20
     - Run r19
   * - setup, slow
     - +0.064 ns (``g_lane[5].u_lane.current_sum[15]``)
     - +0.069 ns
   * - hold, fast
     - +0.046 ns (``u_writer.gap_count_q[31]``, scan input)
     - +0.040 ns
   * - port-register skew, slow
     - clk_acq 0.198 ns, clk_fab 0.217 ns
     - 0.254 ns, 0.469 ns
   * - clock-pin slew, typical
     - 102.8 ps (``u_loop.u_guard.reference_q[3]``)
     - 95.5 ps
   * - cells changed
     - 234 of 250 (233 added, 1 resized)
     - 241 of 250
   * - power, typical, workload
     - 142.2 mW
     - 142.3 mW

The guard revision's views from r20 and r20b are equal byte for byte and are committed in
``views/guard`` with its figures (``8aaa39f``). r20b was fast-forwarded to that commit and ran
``make signoff-guard SIGNOFF_CORES=8``, the guard half of ``make -j2 signoff`` with the release bars
(its change order stage kept by its content stamp). Sign-off:
``SIGNOFF PASS saintes_acq_eco: 31 passed; not applicable: lock, levels, faults``, with ``rebuilt``
6 of 6 (0 Liberty entries differ), ``record`` 17 of 17, frozen 7 of 7, goals 6 of 6, and the main
DRC deck (590 rules) clean, in 22 min. The own checks passed on the guard database (scan shift
through all 8 chains at their new lengths, four-state, TopMetal2, clock report, clock-path slew),
the view checks gave 26 of 26, and ``make signoff-guard`` exited 0 after 30 min.
