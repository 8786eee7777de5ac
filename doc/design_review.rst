Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported faults that they could show with
a failing case. A second set of cases came later from a reading of the plan
and the requirements. The table keeps every case that held, its fix, and the
bench run (``+test=NAME`` of the top-level bench) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 18

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A negative correction at T = 2.0 (event at D = 0.25, c = -0.5) gave a
       second event one cycle later while the lane was busy. At T = 3.0 a
       non-event cycle with D = 1.25 and c = -0.5 gave -0.25, which an
       unsigned D wrapped to 255.75. A correction whose cycle had no valid
       sample was lost.
     - ``D`` is signed Q10.18. Corrections are applied in every cycle, valid
       or not. The plan's limiter with carry was replaced (see S1 below):
       each correction, limited to half a sample, is applied at once, and the
       event queue keeps the lanes' two-cycle spacing.
     - ``corrections`` (steps landing in every cycle of a grid period at
       T = 2.0 and 3.0), ``valid_gaps``
   * - R2
     - medium
     - With K = 1 and T = 2.0, four crossings arrived before the first
       correction reached D, each measured the same error, and the grid
       oscillated.
     - The error subtracts every correction applied or in flight since the
       paired grid point was placed (Pairing and error in the specification).
     - ``k1_step``
   * - R3
     - high
     - Records released by grid index stalled or reordered: the last sweep's
       end record was never sent, a mid-sweep start overtook old points, the
       index wrapped, and an odd last point stayed in a half word.
     - Records are stamped with the count of points written and sent when the
       drain's count reaches the stamp, with a signed compare. The FIFO
       pointers count points, so a half word is never pending.
     - ``sweep_lengths``, ``mid_sweep``, ``nonlinear_lines``
   * - R4
     - high
     - A reset of one domain alone made the Gray pointer jump and left
       handshake toggles half done.
     - Each reset is synchronized into the other domain and clears that
       side's pointers, synchronizers and toggles; settings are sent again;
       ``drain_valid`` and window accesses wait for the release; minimum
       length 8 cycles of each clock.
     - ``resets``
   * - R5
     - medium
     - One reserved slot could not hold the gap records of a sustained
       overflow at 40% ready.
     - The open gap is merged in registers, drops continue until the FIFO is
       half empty, slots are reserved for gap and end records, and line
       records are dropped first and counted.
     - ``backpressure``, ``reservations``
   * - R6
     - high (change order)
     - The mode-hop guard as first prepared never released.
     - Clean crossings are counted against the phase re-anchored at the
       trip, the guard is armed only after lock, and the release correction
       passes the same limiter.
     - guard revision's bench runs ``guard_hop``, ``guard_start``, ``guard_release``
       and ``guard_off`` (``make eco-bench``), and the dry run on the routed
       database: 218 cells of 250 (``runs/eco_dry_run.rst``)
   * - R7
     - medium
     - Macro input hold of 0.85 to 1.03 ns (slow) and 0.34 to 0.40 ns (fast)
       against a flop's clock-to-output had no budget.
     - Macro clocks tapped early, delay cells counted in the corridor area,
       hold repaired at both corners.
     - clock tree run r06: hold +0.13 ns (slow) and +0.05 ns (fast) at the
       macro inputs, 561 delay cells of 9,161 um2
   * - R8
     - high
     - The first floorplan sketch did not fit its outline.
     - Axis bank and tables in the west zone, 300 um corridors, 715 um bank
       columns; the floorplan script fails when a stack, halo or channel does
       not fit.
     - floorplan fit check and its failing run in ``runs/``
   * - R9
     - medium
     - The throughput goal sat on the design's ceiling when counted from the
       first sample in to the last beat out.
     - The figure is points delivered over valid input time of the sweep on
       a linear sweep at T = 2.0 with the DMA engine ready.
     - ``workload`` (FIGURE line), ``backpressure`` (drops give a lower
       figure)
   * - R10
     - medium, not adopted
     - The ``cells`` ceiling of 64,000 lets the size check pass 96,000.
     - No change: the ceiling guards against a runaway netlist; the distance
       from 32,000 is reported at every synthesis and ``TAPS`` is chosen
       within 3 to 5.
     - synthesis cell report in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 18

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Near full rate the plan's limiter (D at least 1 after an event) let a
       negative correction in by 0.01 sample per two cycles, so it took about
       100 cycles against the allowed 12, and never got in at T = 2.0.
     - Corrections are applied at once in cycle 8, limited to half a sample.
       Grid events carry their position and may leave the loop one cycle
       apart; a four-entry event queue releases them to the lanes two cycles
       apart.
     - ``corrections``, ``k1_step``
   * - S2
     - medium
     - An acquisition reset asserted near a clock edge moved the coefficient
       table's address and enable inside its hold window, and the table was
       never reloaded.
     - Every macro input is driven by flip-flops cleared synchronously, and
       their reset and that of the requests feeding them is asserted through
       a synchronizer on ``clk_acq``. They all change at one edge, so a reset
       never moves a macro pin between clock edges nor writes a row, and the
       tables keep their contents.
     - ``resets`` (sweep after ``rst_acq_n`` without reloading the table)
   * - S3
     - medium
     - After gaps in ``adc_valid``, two grid points could need the same lane
       one cycle apart.
     - The event queue releases a point only when its last tap has arrived
       and two cycles after the previous release.
     - ``valid_gaps``
   * - S4
     - medium
     - The drain could send the unused half of a sweep's last word as a point.
     - The FIFO pointers count points, so the drain never reads an unwritten
       half.
     - ``sweep_lengths`` (five-point sweep with the drain caught up)
   * - S5
     - medium
     - An acquisition reset alone withdrew a beat already offered to the DMA
       engine.
     - An offered beat is held until transferred; only then does
       ``drain_valid`` stay low.
     - ``resets``
   * - S6
     - medium
     - Sweep records had no reserved space: with the DMA engine stalled, a
       sweep's end record and the next start record found no slot.
     - A sweep is accepted only with three free slots beyond the
       reservations, else skipped and counted; gap and end slots are
       reserved.
     - ``reservations``

Release 1.1 (spare cells and a metal-only change)
-------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 18

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - ``LOCK_LOST`` set whenever ``LOCKED`` falls between two status copies
       is set at the end of every locked sweep (at its ``SWEEP_POINTS``
       limit ``LOCKED`` falls with ``ANCHORED``), on a restart and when
       ``ACQ_EN`` is cleared.
     - The bit is set only when ``LOCKED`` falls while ``ANCHORED`` is 1 in
       the new copy and the sweep number is unchanged, with one more flop
       for bit 0 of the previous sweep number.
     - metal revision's ``lock_lost``, ``lock_sweep_end``, ``lock_restart``,
       ``lock_restart_slow_fabric``, ``lock_acq_en``, ``lock_resets``, and
       the bad variants ``no_anchored`` and ``no_sweep_number``
   * - S2
     - high
     - The change needs more gates than one cluster beside the register
       file holds, and a read strobe for 0x030 and 0x034 alone reads about
       21 AHB and phase nets. Gates from far clusters slow the AHB read path,
       and a change in metal cannot size or buffer.
     - Clusters about 100 um apart over the read registers, the AHB ports
       and the loop, and around each hook. Three dry runs set the hooks
       that the base keeps: the full read decode took 47 gates and
       ``hrdata_q[6]`` from +0.746 to -0.007 ns; with kept read strobes
       the change's OR at the D pin cost 0.86 ns; with a kept OR there the
       strobes' unsized drivers cost the rest. The base now keeps the read
       strobes inside a kept AND-OR ahead of ``hrdata_q[6]`` and a kept OR
       ahead of ``irq_q``, each with tied inputs, and the change maps to 16
       gates.
     - dry runs in ``runs/metal_dry_run.rst``, and the metal revision's
       sign-off
   * - S3
     - high
     - Two diodes per cluster cannot repair the rerouted AHB nets; the guard
       revision's change needed 26 diodes on seven such nets.
     - Clusters in the zones carry eight diodes each. The metal stage
       repairs a failing changed net with the nearest free spare diode and
       routes it again, never with a new cell.
     - the metal stage's antenna rounds, the sign-off's antenna and DRC
       checks of the metal revision
   * - S4
     - medium
     - The guard revision's change order does not touch ``ID``, and its
       patches use the ``REG_ID`` line as context, which the tie pairs
       change.
     - The guard's RTL and bench patches are revised, and its change order
       moves the read pins of ``ID`` bits 0 and 1 to the other cell of their
       tie pairs (0x01 to 0x02 changes both bits), adding no cell.
     - the guard revision's ``registers`` and ``resets`` runs (ID
       0x5341_0002), its sign-off with ``frozen`` and the 250-cell goal
   * - S5
     - medium
     - A used spare flop keeps its reset tied inactive, so a fabric reset
       leaves ``LOCK_LOST`` and its enable at 1 and ``irq`` unknown; one tie
       pair per cluster would drive about 25 pins.
     - The change moves each used flop's ``RESET_B`` to the fabric reset
       net, through a spare ``buf_4`` where that net's driver would exceed
       eight loads. Each cluster has as many ties as keep every one at eight
       pins or fewer.
     - metal revision's ``lock_resets`` and the bad variant ``no_reset``,
       its four-state check, ``electrical`` in its sign-off, and the
       floorplan check's ``tie_fanout``
