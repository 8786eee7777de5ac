Verification
============

The block is checked against a bit-exact reference model of the acquisition
side, written from the specification (:doc:`spec`) and the interface
(:doc:`interface`) alone. The model produces the expected points, axis
records and status flags for a set of generated stimuli, and the top-level
testbench plays the same stimuli into the RTL and compares what the drain
delivers.

Reference model
---------------

``model/saintes_model.py`` is plain Python 3.11 with numpy. It steps once per
``clk_acq`` cycle with the cycle numbering of the specification: a stimulus
line is held in the input register in its cycle 0, the recurrence handles it
in cycle 2, and a crossing that it completes reads the pairing list in
cycle 5 and acts in cycle 8. It models the crossing detector, the tracking
loop with anchor, skipped points, pairing by grid index with the points
issued up to cycle 3, ``PAIR_MISS`` only once the list has held a point, the
in-flight correction term, the correction limit and period clamp, the results
discarded at a take or sweep end, the refusal of a ``sweep_start`` less than
64 cycles after the last take, lock and sweep end, the event queue, the lanes for ``TAPS`` of 3, 4 and 5, the line
finder, and the order and stamps of the axis records. In the cases the
settings are in force from the first stimulus cycle, as the testbench applies
them before it starts; the hand-worked checks can also give register writes
with the cycle from which they are in force. The start record is issued in
the cycle of the take. A refused start is counted as a skipped sweep. The
sample and axis FIFOs are taken as never full, so no point is dropped, no
sweep is skipped for want of record slots and no line record is lost. What the
drain delivers under back-pressure is judged by the testbench from these
expectations.

``python3 model/saintes_model.py tests/cases/NAME`` runs one case, compares
it with the case's files and writes the grid events (cycle, sweep, grid
index, position) and the corrections to ``build/model/NAME/``. ``make
model-test`` runs ``tests/test_model.py``, which checks the model against
examples worked by hand from the specification and checks that three
committed cases still match it. The check of the pairing window, where a
point issued in cycle 3 of the crossing's sample is paired and one issued in
cycle 4 misses, was seen to fail with the window moved one cycle either way.
The checks of ``PAIR_MISS``, which an empty list leaves clear and a list that
holds an earlier point sets, were seen to fail with the flag set on an empty
list and with the flag never set. The check of starts 63 and 64 cycles after
a take, the first refused and counted while the running sweep goes on, the
second taken, was seen to fail with the spacing set to 63 and to 65 cycles.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the specification leaves a choice, the model takes the reading below.
The generator checks that no case depends on the rows marked as avoided, so
that an implementation with another reading of those rows still passes.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Point
     - Reading
     - Cases
   * - ``sweep_start`` in a cycle in which the running sweep would issue a
       grid event or skip a point
     - The start acts first. The old sweep issues nothing in that cycle and
       the line finder does not take that cycle's sample.
     - avoided
   * - Crossing that is not the anchor and does not follow it (its sample is
       older than the ``sweep_start``, the sweep waits for its anchor, or no
       sweep is running)
     - Ignored, with no correction, no change of ``T`` and no ``PAIR_MISS``.
     - used
   * - Status after a sweep ends
     - ``ANCHORED`` and ``LOCKED`` read 0 until the next anchor.
       ``RATE_LIMIT`` and ``PAIR_MISS`` stay set until the next take.
     - used
   * - ``PAIR_MISS`` when the list is empty at the read but has held a
       point of the sweep (the entries were discarded by earlier crossings)
     - The list counts as holding a point once a point of the sweep has
       entered it, so the flag is set. An entry that a crossing paired stays
       until a later crossing discards it.
     - avoided
   * - Run of 255 samples
     - The 255th sample belongs to the run and ends it. A following sample
       below the level starts a new run. Invalid cycles neither extend nor
       end a run.
     - used
   * - Place of a line record in the queue
     - Among the start, gap and end records, by the cycle in which it
       follows its run. Every case keeps it at least 32 cycles from any
       start, gap or end record, so the order does not depend on the latency
       of either path.
     - avoided
   * - Event queue
     - An event enters at the end of its cycle and can leave in a later
       one. Every case keeps at most two events waiting, so none is dropped
       for a full queue.
     - avoided
   * - Point still waiting for its last tap when the stimulus ends
     - Not written, and not listed in ``points.hex``. No record follows it.
     - used
   * - Sweep ended before its anchor
     - It writes its end record with 0 grid indices and 0 points.
     - used
   * - Word 2 of an end record
     - Points written in the sweep. Skipped points count only in word 1.
     - used
   * - Error ``e``
     - The 34-bit position difference less the corrections in flight, at
       full width before the shifts.
     - used
   * - Final flags
     - Read after the pipelines are empty, 64 cycles after the last
       stimulus line.
     - used

Test cases
----------

``tests/gen_cases.py`` writes every case folder under ``tests/cases/`` from
fixed seeds (``make cases``, ``--taps`` 3, 4 or 5, 4 by default). Each case
holds the settings and a 64-phase coefficient table of Lagrange weights for
the fraction phase/64 over the taps ``x[m-1]`` to ``x[m+TAPS-2]``, rounded
to Q2.14 (Q2.10 for ``TAPS`` of 5). ``D_INIT`` is 0 in every case but
``k1_step``, where it is 0.75 sample. The generator checks each case for the
allowed ``D_INIT``, the avoided readings above, takes at least 64 cycles
apart, the number of refused starts it intends (one in ``mid_sweep``, none
elsewhere), at most two items queued behind a point that waits for its last
tap (the model keeps records outside the event queue, so it cannot say what
a fuller queue does), and its own purpose, and stops if one fails. The two cases
of the last rows are judged by rules rather than by their exact stream, so
the generator checks them only for ``D_INIT``, starts on grid events, refused
starts and the line divider. Where a case needs an
anchor long after a start, the interferometer stands still for a multiple of
eight samples after the start, which keeps the later crossings on their
grid.

.. list-table::
   :header-rows: 1
   :widths: 16 9 8 8 59

   * - Case
     - Cycles
     - Points
     - Records
     - Exercises
   * - ``workload``
     - 40,092
     - 20,000
     - 11
     - One linear sweep at ``T`` = 2.0 with lines, ending after 20,007 grid
       indices, of which seven are skipped at the anchor. It gives the
       throughput figure and the activity for power.
   * - ``nonlinear_lines``
     - 20,040
     - 6,998
     - 28
     - Chirped sweep with ``T`` from 2.3 to 3.5, a noisy interferometer with
       an offset, absorption lines of many widths and depths, full-scale and
       saturating photodiode signals, one line just before a restart, and a
       second sweep that locks.
   * - ``loop_closure``
     - 40,040
     - 14,019
     - 51
     - The same over 40,000 samples, with a line longer than 255 samples.
       Used by the loop closure comparison, not by the testbench.
   * - ``backpressure``
     - 30,032
     - 14,900
     - 10
     - One long sweep at ``T`` = 2.0 that overflows the sample FIFO when the
       drain is ready 40% of the time.
   * - ``sweep_lengths``
     - 6,064
     - 1,963
     - 24
     - ``SWEEP_POINTS`` of 301 with seven points skipped at the anchor, or
       six where an ``adc_valid`` gap follows the anchor sample, so sweeps
       write 294 or 295 points, two sweeps cut short, one of five points,
       and a last sweep followed by 1,500 idle cycles. The interferometer
       stands still for 40 samples after the start of the five-point sweep,
       whose late anchor lets the next start come 66 cycles after its take.
   * - ``mid_sweep``
     - 6,046
     - 2,892
     - 19
     - ``sweep_start`` in mid-sweep, two cycles after an anchor, on the
       sample that completes the anchor crossing, and before an anchor, and
       one start 63 cycles after a take, which is refused while that sweep
       goes on. The interferometer stands still for 56 samples after the
       second start, so the start two cycles after its anchor is taken
       exactly 64 cycles after it, and for 72 samples after the fifth, so
       that sweep ends before its anchor at a start 66 cycles later. A gap
       of six cycles after the second sweep's anchor sample puts its skip in
       an invalid cycle, so it issues one point before the next start.
   * - ``corrections``
     - 19,202
     - 7,095
     - 5
     - Phase steps of 0.2 to 0.7 sample of both signs with ``KP`` of 0, so
       corrections up to the limit land in every cycle of a grid period,
       at ``T`` = 2.0 and, after a smooth change, at ``T`` = 3.0. Short
       ``adc_valid`` gaps vary the cycle of each correction. The eight
       photodiode channels carry random full-scale values, so that every
       lane's multipliers and adders see all bit patterns over many phases.
   * - ``k1_step``
     - 3,041
     - 1,483
     - 2
     - ``K`` = 1 at ``T`` = 2.0 and ``D_INIT`` = 0.75 with three corrections
       in flight, and phase steps of -0.6 and +0.6 sample. After the first
       step, points are issued in cycle 3 of their crossing's sample and
       paired, and one ``adc_valid`` gap delays one to cycle 4, so that its
       crossing misses.
   * - ``valid_gaps``
     - 11,050
     - 4,481
     - 5
     - ``adc_valid`` gaps of 1 to 100 cycles, corrections that take effect
       in invalid cycles, and grid events in consecutive cycles after a gap.
   * - ``reservations``
     - 17,700
     - 7,720
     - 360
     - Forty sweeps of 200 grid indices with six lines each, for a run in
       which the drain is held off long enough to skip sweeps.
   * - ``short``
     - 3,064
     - 1,398
     - 5
     - Short linear sweep used as traffic by the register and reset runs.
   * - ``stall``
     - 1,840
     - 775
     - 5
     - Random full-scale photodiode values. Samples stop for 200 cycles
       after a sample whose grid point waits for its last tap, and a start
       in the pause queues the end record of sweep 0 and the start record of
       sweep 1 behind that point. When sampling resumes the point is written
       with the first new sample as its last tap, before both records, and
       sweep 1 anchors and runs to the end.
   * - ``queue_full``
     - 4,040
     - 1,983
     - 19
     - The interferometer's fringe period is 15.84 samples at ``T`` = 2.0
       with the reset loop settings, so the laser sweeps 1% faster than the
       grid, ``T`` stays at 2.0 with ``RATE_LIMIT`` and the event queue
       stays full. The generator checks that the model drops one event at a
       time, 0.5 to 1.5% of them.
   * - ``queue_overload``
     - 4,040
     - 1,958
     - 51
     - As ``queue_full`` with a fringe period of 15.6 samples, so the laser
       sweeps 2.5% faster than the grid, and six sweeps. Each take after the
       first comes while three or four points of the running sweep wait in
       the queue, so its end and start records queue behind them. The
       generator checks that 1.5 to 3.5% of the events are dropped.
   * - ``line_drops``
     - 10,040
     - 4,981
     - 330
     - One long sweep with a line every 30 samples (4 samples below
       ``LINE_LEVEL``, ``LINE_WIDTH`` 0), for a drain held off after the
       start until the axis FIFO is full and lines are dropped.

With ``D_INIT`` near 0, grid point 0 lies about 6.5 samples behind ``N`` in
the anchor cycle, and at ``T`` = 2.0 the recurrence catches up one sample per
cycle, so points 0 to 6 are skipped. Crossing 1 then pairs with a skipped
point while the pairing list is still empty, which sets nothing. Only
``k1_step`` sets ``PAIR_MISS``, where a point issued in cycle 4 of its
crossing's sample misses after earlier points were listed. The final flags
are therefore 0 where the last sweep has ended, and ``LOCKED`` with
``ANCHORED`` where it runs on. ``k1_step`` adds ``PAIR_MISS``, and
``k1_step`` and ``valid_gaps`` also end with ``RATE_LIMIT``, because at
``T`` = 2.0 any negative error asks for a faster sweep.

The throughput window of a sweep (line 5 of ``meta.hex``) counts one grid
period per point: the samples from the base sample of the sweep's first
point to that of its last, plus the period in whole samples. In
``workload`` it is 40,000 samples for 20,000 points, so the figure is 57.504
M points/s with no point lost and falls below 57.5 once two points are
lost. Counting from sample ``N`` of the anchor cycle would add the six
samples in which the recurrence skips the points behind it, and 20,000
points would give at most 57.496 M points/s.

Case files
~~~~~~~~~~

Every file is ``$readmemh`` text with one value per line after a first
comment line.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Contents
   * - ``meta.hex``
     - Stimulus cycles, register writes, expected points, expected records,
       final flags (bit 0 ``LOCKED``, 1 ``RATE_LIMIT``, 2 ``PAIR_MISS``,
       3 ``ANCHORED``), the throughput window (0 where not used) and the
       number of ``sweep_start`` pulses that the model refuses, 32 bits
       each.
   * - ``regs.hex``
     - Register writes in order, ``{offset[11:0], data[31:0]}``: the loop,
       line and sweep settings, the 128 coefficient window words of rows 0
       to 63 at 0x100 + 8r and 0x104 + 8r, and last ``CTRL``.
   * - ``stim.hex``
     - One line per ``clk_acq`` cycle, ``{2'b00, sweep_start, adc_valid,
       adc_data[119:0]}``. Invalid cycles carry random data.
   * - ``points.hex``
     - Every point written, in grid order, ``{sweep[11:0], grid[31:0],
       lane7, ..., lane0}``.
   * - ``records.hex``
     - Every axis record in queue order as it appears on ``drain_data``. The
       stamp of a line record is written as ``FFFFFFFF``.

Top-level testbench
-------------------

``tb/saintes_acq_tb.sv`` (top ``saintes_acq_tb``) is written from the
specification and the interface alone. It instantiates the design once as
``dut``, drives ``clk_acq`` at the period given by ``+period_ns`` and
``clk_fab`` at 10.0 ns with a phase that differs from run to run, and starts
from both resets asserted. Each run reads one case folder with
``$readmemh``, performs its register writes, waits for
``STATUS.ACQ_READY`` and 64 more ``clk_fab`` cycles, and plays ``stim.hex``
one line per ``clk_acq`` cycle. A watchdog ends every run. The last line is
``BENCH PASS`` only when no check has failed.

Inputs change 0.5 ns after the rising edge, and outputs are judged at the
falling edge of their clock, where they hold the value that the next rising
edge sees. Every task with timing runs in one server process, because
Verilator inlines such tasks into each caller and the bench would otherwise
take many minutes to compile.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Check
   * - ``drain_*``
     - Every beat is taken into the sweep that its start record opened. The
       grid index is counted from the start record and advanced by each gap
       record, whose first index must equal it. Each point is compared with
       ``points.hex`` at its sweep and grid index, and each record with
       ``records.hex`` (line stamps excepted). Every stamp equals the number
       of sample beats sent since the last reset. An end record must state
       the grid indices that points and gaps account for and the points
       sent. A beat outside a sweep, a start record before the previous end
       record, or a change of an offered beat before it is taken fails. In
       runs without overflow the stream must equal the model's exactly.
       Line records of a sweep must be numbered 0, 1, 2 and so on in the
       order in which they arrive, and runs with overflow match a line
       record to the model's by its words 1 and 2 alone.
   * - ``ahb_hrdata``, ``ahb_hresp``, ``ahb_hreadyout``
     - Every access is checked for its response, its wait states (none for
       registers, at least one for window accesses) and its read data.
       ERROR must take exactly two cycles. The slave must show
       ``hreadyout`` 1 and ``hresp`` 0 whenever none of its transfers is in
       its data phase, also while another slave holds ``hready`` low, and at
       every edge while ``rst_fab_n`` is low, from the power-up on. After
       ``rst_fab_n`` the bench starts its first transfer at the third rising
       edge of ``clk_fab`` after the pin rises, the first that the interface
       allows, counting from the first edge at least 1 ns after the pin
       rises, and that transfer must be done.
   * - ``irq``
     - Low while ``IRQ_ENABLE`` is 0, high within three cycles after an end
       record is taken with ``SWEEP_DONE`` enabled, and at the end of each
       run equal to each pending ``IRQ_STATUS`` bit enabled alone, before
       and after each bit is cleared by W1C.
   * - ``pt_out``
     - Equal to ``pt_in`` of two ``clk_fab`` cycles earlier, with random
       ``pt_in`` in every run.
   * - ``scan_out``
     - Never unknown in functional mode. Its value is not checked there,
       because it follows the last register of its chain once the chains
       are stitched. Only a four-state simulator can see an unknown value
       (see ``scan_out`` in a four-state simulator below).
   * - Registers
     - Reset values at the first transfer after the reset. At the end of a
       pass, ``STATUS`` flags against the case's final flags, ``DROPS``
       against the dropped points that gap records account for (with or
       without the points skipped at an anchor), the dropped lines and the
       skipped sweeps (the refused starts of line 6 of ``meta.hex``, plus
       the sweeps not sent in ``reservations``), and ``IRQ_STATUS`` against
       the events seen, ``SWEEP_SKIP`` against the expected skipped
       sweeps.
   * - Bank reads
     - In every ``clk_fab`` cycle the eight sample banks have been read
       equally often. Counted from the last reset, they have been read once
       for each point sent and at most eight times more, and the axis bank
       four times for each record sent and at most 32 times more. At the
       end of each pass, with the drain empty, both counts must be exact.

The bench may not reach inside the design, so it sees the bank reads through
its own model of the two-port macro (``RM_IHPSG13_2P_512x32_c2_bm_bist``).
The model is the kit's functional one, built on the kit's behavioural core,
and counts the cycles in which port B reads. The macros keep their instance
names in the RTL, in the mutant builds and in the netlists, so each copy of
the model finds its bank in its own path (``u_axis_bank`` or
``g_lane[i].u_sample_bank``) and the check runs on all of them. A copy that
finds no bank prints ``BENCH FAIL``. The count starts again while either
reset pin is low, since a reset empties the drain. A beat that stays offered
through ``rst_acq_n`` alone was read before the reset and is left out of the
new count.

Under back-pressure, an overflow gap must last at least half as long as
the time the drain took to send 480 points, since the FIFO drops points
until it holds 512 or fewer. With sweeps skipped, each delivered sweep is
matched to the first later model sweep whose points and records agree, and
the skipped count in ``DROPS`` must equal the sweeps not sent plus the
refused starts.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Case
     - Purpose
   * - ``workload``
     - ``workload``
     - Drain always ready. Prints ``FIGURE throughput_mpoints_per_s``, the
       points delivered over line 5 of ``meta.hex`` times the period.
   * - ``nonlinear_lines``
     - ``nonlinear_lines``
     - Drain ready 80% of cycles. The line window is read back against the
       line records of the last sweep with lines.
   * - ``backpressure``
     - ``backpressure``
     - Drain ready 40% of cycles: overflow, gap records, the grid index of
       every point, and the drop hysteresis.
   * - ``sweep_lengths``, ``mid_sweep``, ``corrections``, ``k1_step``,
       ``valid_gaps``
     - same name
     - Drain ready 80% of cycles, exact comparison.
   * - ``mid_sweep``, second pass
     - ``stall``
     - After the ``mid_sweep`` pass and its final status, both resets, the
       case's register writes and an exact pass over ``stall`` with its own
       final status.
   * - ``registers``
     - ``short``
     - Read-back of every register, writes to read-only registers, ERROR for
       unmapped offsets, sizes other than word, unaligned addresses and line
       window writes, IDLE and BUSY transfers, back-to-back accesses with
       read after write, ``hready`` held low by another slave, and W1C.
       During the sweep, coefficient rows are written with their own values
       and read back while the lanes read the table, and the line window is
       read while lines are written.
   * - ``resets``
     - ``short``
     - ``rst_acq_n`` alone while a beat waits with ``drain_ready`` low (the
       beat must stay offered unchanged), then a pass without reloading the
       coefficient table. ``rst_fab_n`` alone in mid-traffic, then a pass.
       24 resets (acquisition, fabric, both in turn) asserted 1.37 ns later
       each time after a window read has started in mid-traffic. Both
       together, then a pass on the retained table. Each reset lasts 8 cycles
       of the slower clock. At the first transfer after each reset a
       register read must get OKAY, a window access ERROR, and
       ``drain_ready`` is high.
       Window accesses must end with ERROR until ``STATUS.ACQ_READY`` reads 1,
       and the first start record after each reset must name sweep 0.
   * - ``reset_transfers``
     - ``short``
     - 72 resets of minimum length, each after random traffic and settings,
       in each cycle of a settings handshake, a status handshake and a FIFO
       pointer step, with an access at the first edge allowed after each
       reset on both sides and the checks described under Resets of minimum
       length.
       The last trial plays the whole case.
   * - ``reservations``
     - ``reservations``
     - ``drain_ready`` low for three quarters of the stimulus, so sweeps are
       skipped and lines dropped. No start, gap or end record may be lost.

The runs below go on after the pass described above, with scenarios that the
model cannot give exactly and that the bench judges by their rule. The
scenarios of ``sweep_lengths`` and ``k1_step`` follow both resets and drive
their own stimulus: a valid sample in every cycle, the interferometer a
square wave of +-1000 with ``REF_OFFSET`` 0 (a crossing every 8 samples, half
a sample before the sample that completes it, so an anchor with ``D_INIT`` 0
puts ``Dc`` at -6.5), the gas cell at 1500 or -500, and ``drain_ready`` always
1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Scenarios and checks
   * - ``workload``
     - Both resets and a pass over ``queue_full``, then both resets and a
       pass over ``queue_overload``. The model drops the same events as the
       event queue, so each stream is compared exactly: every point at its
       grid index, and every record with its stamp, which holds each gap
       record's first index and count. No tap may be read after it was
       overwritten (the delay lines' own assertion stops the run otherwise).
       Every gap record after the anchor's must be of one point, and the
       points dropped must equal the model's.
   * - ``backpressure``
     - Both resets and a pass over ``line_drops`` with ``drain_ready`` low
       for 6,000 ``clk_fab`` cycles from the start, then always 1. Line
       numbers must be contiguous, and rows 0 to 63 of the line window must
       read as the line records of those numbers that were sent.
   * - ``sweep_lengths``
     - Reset loop settings, ``T_INIT`` 2.0, ``LINE_CTRL`` level 0 and width
       1: 18 takes 150 cycles apart, each 1 to 9 cycles after a gas cell dip
       of 5 samples, whose line record follows the new start record. Then
       ``K`` 255 and 26 pairs of takes, the first at ``T_INIT`` 12.0, the
       second at 7.5 and moved by one cycle from pair to pair over the old
       grid. Every gap record must start at grid 0 and count exactly the
       points that the anchor skips, 7 and then 1.
   * - ``k1_step``
     - ``K`` 255 and ``SWEEP_POINTS`` 6: 48 takes with ``T_INIT`` 7.29, each
       with a write of 3.29 issued from 80 ns before the take to 10 ns after
       it in steps of 1.9 ns. ``PERIOD`` after the sweep must equal the
       ``T_INIT`` of its start record. Then ``D_INIT`` -1.5 and 48 sweeps
       whose anchor crossing comes 60 samples after the take, ended in the
       anchor's cycle 8 by the next take, or 20 samples after the take with
       a ``CTRL`` write of 0 moved by one cycle from sweep to sweep, with
       ``STATUS`` read back to back meanwhile. A sweep that a copy of
       ``STATUS`` shows anchored must state at least one grid index used in
       its end record.
   * - ``resets``
     - 18 resets of ``rst_fab_n`` alone of minimum length, each released 1.2
       to 9.2 ns before a ``clk_fab`` edge, with IDLE or BUSY transfers to the
       slave in every cycle or the bus on another slave with ``hready`` high,
       and in the last 9 a window read in its data phase when the pin falls,
       which must end at the next edge with OKAY and data 0. From the third
       edge after the pin rises the bench reads ``ID``, writes ``D_INIT``,
       reads ``STATUS`` and ``D_INIT``, writes and reads ``D_INIT`` again
       and reads ``LOOP_CTRL``, with no wait state: ``ID`` must read
       0x5341_0001, a ``STATUS`` read that answers OKAY must show
       ``ACQ_READY``, and both writes must answer OKAY and read back.

Every check of this table, the line numbering and the idle-slave rule
during ``rst_fab_n`` was seen to fail on the RTL of commit ``920ffe6``, in
the run named: the delay lines' assertion (``sample 599 read after 616
samples were written``), and with it removed gaps of 53 points, in
``workload``; line 229 or 230 recorded after line 126 in ``backpressure``;
anchor gaps of 8 and 2 points in 2 of the 44 takes of ``sweep_lengths``; a
start record with ``T_INIT`` 3.29 after a take that loaded 7.29 in 6 of 48
takes, and 6 sweeps shown anchored with no grid index used, in ``k1_step``;
``hreadyout`` low during ``rst_fab_n`` in every run, ``resets`` included
with its first transfer at the third edge after the release (376 errors).

Each kind of check was seen to fail once on a wrong expectation: point
data, record fields, stamps, gap first index, end record accounting, beat
stability, sweep numbering, read data, response, wait states, the idle
slave, ``irq``, ``pt_out``, final flags, ``DROPS`` points and
skipped sweeps, drop hysteresis, line window, coefficient read-back, the
held beat through ``rst_acq_n``, and the window access after a reset. The
skipped sweeps in ``DROPS`` and the ``SWEEP_SKIP`` bit were seen to fail with
line 6 of ``meta.hex`` changed to 0 in ``mid_sweep`` and to 1 in
``k1_step``, and in ``reservations`` with it changed to 1. With two points
taken off, the workload figure reads 57.499. The ``stall`` pass was seen to
fail with lane 0 of the waiting point changed in
``points.hex`` and with the grid indices of the end record of sweep 0
lowered by one in ``records.hex``.
The bank read check was seen to fail in every run on a copy of the RTL
whose axis bank has its read enable tied to 1, about 470 ns after the start
(``axis bank read 33 times more than four words per record sent``).
The ``scan_out`` check expected 0 until the gate-level runs on the routed
netlist failed it in every run, since the stitched chains drive ``scan_out``
from their last registers. It now rejects only unknown values, which only a
four-state simulator shows (see ``scan_out`` in a four-state simulator).

Three changes that the sign-off mutant check draws are not shown at the ports.
The axis bank's read port enabled in every cycle reaches no output, because
the drain loads its record register only from the reads that it enables and
a read never changes what the bank holds. The specification limits the bank
reads for the sake of power, and the bank read check catches the change in
every run. The mutant check reports it caught by the ``registers`` run.

The other two lie in the event queue's path for an item other than a point
(a start or end record, or the anchor's drop) that finds the queue full, and
they survive because no input reaches that path. One changes the count of
the drop as which a point that waits for its last tap is released while such
an item is held back. The other also counts such an item as an event dropped
behind the last entry. An item other than a point is never issued in the
cycle after another item, so when it finds four entries, none was written in
the cycle before and none was released in it. The head is then released at
once unless it is a point that waits for its last tap, and the item is the
fourth behind that point. A point's last tap is at most the sample after the
one in whose cycle it is issued, and no point is issued until that sample
arrives, so until then only items other than points follow the waiting
point. A dropped event is counted behind the entry ahead of it and takes no
entry. The record writer accepts a new sweep only after the previous start
record has reached it, which that start record cannot do while it waits
behind the point, and no anchor comes before a sample arrives. So at most
three items follow the point: the end record, one start record and the end
record of that sweep. A second start in the pause is skipped instead. A copy
of the ``stall`` case with eight starts 80 cycles apart in a pause of 700
cycles was played on the RTL with the queue watched. Three items waited
behind the point and none was held back. The copy is not kept as a case,
because the reference model takes every start in the pause (:doc:`spec`,
Axis FIFO and reservations), so its stream cannot be compared. In the
coverage check of the twelve runs, the branches that hold an item back are
never taken.

Two assertions in ``tests/queue_invariant.sv`` check this in every cycle:
``no_item_held_back`` (no item other than a point finds the queue full, the
condition of both survivors) and ``items_behind_waiting_point`` (no item is
held back behind a point that waits for its last tap). The bench may not
reach inside the design, so ``tests/queue_invariant.py`` binds them into the
event queue of the RTL and plays the bench's twelve runs, which all pass.
With ``--broken`` it plays the ``mid_sweep`` run on a copy of the RTL under
``build/`` in which every point waits twelve more samples for its taps, so
that items other than points find the queue full, and
``no_item_held_back`` fails at 61.00 us.

Resets of minimum length
~~~~~~~~~~~~~~~~~~~~~~~~

The ``reset_transfers`` run applies each reset at the specification's minimum
length, 8 cycles of the slower clock (80 ns at the functional periods), alone
and both together, in each cycle of the three transfers between the clocks.
It uses the ``short`` case and consists of 72 trials and a last pass. A trial
starts from a random state, cuts a transfer with the reset, checks the block
in the cycles after the release, and then plays the case from its first line.

The random state comes from random settings and traffic. The settings are
drawn within the limits that software must keep (``D_INIT`` within 1.4
samples, ``T_INIT`` from 1.75 to 5.75 samples, random gains, ``K``, lock and
line settings and ``IRQ_ENABLE``), and one coefficient word is overwritten.
The traffic lasts 60 to 120 ``clk_acq`` cycles after the settings writes. The
interferometer carries a triangle with a period of 4 to 15 samples, so that
crossings come regularly, the gas cell has random dips that make lines, the
photodiodes are random, 8% of the cycles are invalid, and a sweep starts
every 90 to 390 cycles. The drain is ready in 30 to 100% of the cycles. The
model does not know this traffic, so its stream is judged only by the rules
that hold for any input: stamps, sweep numbers, start and end order, gap
first indices and the accounting of end records.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Transfer
     - Event that starts it
     - Reset asserted
     - Traffic at the reset
   * - Settings handshake
     - End of the data phase of a ``CTRL`` write that sets ``ACQ_EN``
     - in ``clk_fab`` cycle 0 to 7 after the event
     - stopped 80 cycles before
   * - Status handshake
     - A ``sweep_start`` pulse, taken in its cycle 2, which changes
       ``STATUS``, ``PERIOD`` and the sweep number
     - in ``clk_acq`` cycle 0 to 7 after the pulse's cycle 0
     - stopped 80 cycles before
   * - FIFO pointer step
     - One beat taken after the drain was held off for 60 to 120 cycles,
       while points are still written every 2 to 3 samples
     - in ``clk_fab`` cycle 0 to 7 after the beat
     - running

The reset is asserted at a random point of its cycle, moved by a few tenths
of a nanosecond where an edge of the reset would meet a clock edge or an
input change. Eight cycles cover each transfer. The settings handshake of
the RTL takes 4 ``clk_fab`` cycles from its request to its acknowledgement,
the status handshake repeats every 6 to 7 ``clk_acq`` cycles, and the writer
sees a read pointer three ``clk_acq`` cycles after it changes. The first two
figures were measured with a probe on the RTL outside the testbench.

At the first ``clk_fab`` edge after ``rst_acq_n`` alone rises, or at the
third after ``rst_fab_n`` rises, the bench starts three reads: ``ID`` (OKAY),
a coefficient window word (ERROR) and ``LOOP_CTRL`` (its reset value, or the
value written before the reset when ``rst_acq_n`` was alone). In the first
``clk_acq`` cycle after the release the case's first stimulus line is
applied, and the lines up to its sweep start follow. After ``rst_fab_n``
(alone or with ``rst_acq_n``) the bench also pulses ``sweep_start`` in every
second cycle of those lines and while the case waits for its settings, and
no such pulse may be taken, because the acquisition copies of the settings
are at their reset values.

.. list-table:: Checks after each reset
   :header-rows: 1
   :widths: 22 39 39

   * - What
     - After ``rst_acq_n`` alone
     - After ``rst_fab_n`` alone or both
   * - Registers
     - Every RW register still holds what software wrote.
     - Every register at its reset value.
   * - ``STATUS``, ``PERIOD``, ``DROPS``, read three times about 10 cycles
       apart once ``ACQ_READY`` is 1
     - ``STATUS`` holds ``ACQ_READY`` alone with sweep number 0,
       ``PERIOD`` is 2.0 and ``DROPS`` is 0.
     - As after ``rst_acq_n``, except that after ``rst_fab_n`` alone
       ``RATE_LIMIT`` and ``PAIR_MISS`` are not judged, and ``DROPS`` keeps
       its dropped points and lines: equal to the value read before the
       reset where the traffic had stopped, not lower where it ran.
   * - ``IRQ_STATUS`` (settings and status trials, cleared before the reset)
     - ``POINT_DROP``, ``LINE_DROP`` and ``SWEEP_SKIP`` stay 0 although the
       counts fall to 0.
     - 0, the reset value.
   * - Drain
     - The beat offered at the reset stays offered until taken, then no beat
       until the case's sweep starts.
     - No beat until the case's sweep starts.
   * - Settings
     - Kept and sent again. In the settings trials the case's settings are
       written before the cut ``CTRL`` write and nothing is written after
       the reset, so the case only starts if that write reaches the
       acquisition domain after the release.
     - Reset values in the acquisition domain: no probe pulse is taken.
   * - Stream of the case
     - The first point and record sent after the reset are the start record
       of sweep 0 with stamp 0 and the case's first points, as the model
       gives them. A trial in which no sweep starts fails.
     - The same.

After these checks the case's settings are written again, except in the
settings trials after ``rst_acq_n`` alone, ``IRQ_ENABLE`` is set to all
sources, and 32 ``clk_fab`` cycles after ``ACQ_READY`` reads 1 the stimulus
goes on from the case's sweep start for 120 lines. What the drain sends is
compared with the model's first points and records, then random traffic
for the next trial follows without a reset. The last trial (both resets in
cycle 7 of a FIFO pointer step) plays the whole case, and the run ends with
the final status checks of the other runs. The run simulates 489 us, which
took 2.1 s in the bench check of ``signoff run signoff/saintes_acq.toml
--only bench,coverage,mutants``. The twelve runs together took 10.3 s of
simulation there (``rtl_simulation_s``), against 7.1 s for the eleven runs in
the last ``make ci-bench`` before this run was added.

Each check of this run was seen to fail on a copy of the RTL with one change.
``tests/reset_mutants.py`` makes each copy under ``build/reset_mutants/``
(``--out``), builds the bench on it with Verilator and runs it, and fails
unless every copy fails its runs and ``first_samples_lost`` passes. ``rtl/``
itself is never written. The whole set takes about 8 minutes with 4 threads. The table names the checks that failed, with one of their lines.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Copy
     - Change
     - Checks that failed
   * - ``regs_cleared_by_acq``
     - register file reset by either reset
     - registers kept through ``rst_acq_n`` (``read 0x004 size 2: read
       0x00000000, expected 0x00000003``) and no sweep started after the
       reset
   * - ``d_init_kept_by_fab``
     - ``D_INIT`` not cleared by a reset
     - register reset values (``read 0x00c size 2: read 0x00057a3e, expected
       0x00000000``)
   * - ``stale_status``
     - fabric side of the status handshake cleared by ``rst_fab_n`` only
     - ``IRQ_STATUS`` after ``rst_acq_n`` (``read 0x030 size 2: read
       0x00000002, expected 0x00000000 under mask 0x0000001a``)
   * - ``irq_on_reset``
     - interrupt sources compare a status copy with the one before a reset
     - ``IRQ_STATUS`` at its reset value after ``rst_fab_n`` (``read 0x030
       size 2: read 0x00000002, expected 0x00000000``)
   * - ``drops_cleared_by_fab``
     - drop counts cleared by ``rst_fab_n`` alone
     - ``DROPS 0x00000000 after rst_fab_n alone, 0x0000000a before``
   * - ``drops_kept_by_acq``
     - drop counts cleared by the ``rst_fab_n`` pin instead of ``rst_acq_n``
     - ``DROPS 0x0000000a after an acquisition reset``
   * - ``sweep_not_abandoned``
     - tracking loop not cleared by ``rst_fab_n``
     - ``STATUS`` and ``PERIOD`` after the reset, sweep 0 after the reset
       (``start record of sweep 1 after sweep -1``, also in the ``resets``
       run) and the case's stream (``model sweep 0 has no further record``)
   * - ``stale_write_pointer``
     - FIFO writer not cleared by ``rst_fab_n``
     - ``beat offered after the reset, before any sample has been written``
   * - ``stale_read_pointer``
     - drain's read pointer not cleared by ``rst_acq_n``
     - the same, and ``new beat offered while the acquisition reset is in
       force``
   * - ``settings_copy_kept``
     - acquisition copy of the settings not cleared by a reset
     - probe pulses taken: ``PERIOD`` not 2.0, skipped sweeps in ``DROPS``,
       ``SWEEP_SKIP`` set
   * - ``settings_not_resent``
     - fabric side of the settings handshake cleared by ``rst_fab_n`` only
     - the window read in the first cycle (``OKAY response, expected
       ERROR``) and ``no sweep started after the reset``
   * - ``table_written_in_reset``
     - each reset cycle writes zeros to the next coefficient row
     - the case's points after the reset (``point of grid N ... expected``)
       and the coefficient read-back
   * - ``first_samples_lost``
     - input stage ignores the first eight cycles after its reset
     - none, as expected (see below)

A reset one cycle shorter than the minimum (``+reset_cycles=7``, 70 ns) and
one of 2 cycles (20 ns) pass the run. Every flop of the RTL is cleared
asynchronously as soon as a reset pin falls, including the flops behind the
other domain's synchronizer, so in a zero-delay simulation a shorter pulse
does the same as a long one. The minimum length therefore cannot be seen to
matter at the ports of the RTL.

Whether the sample of the first ``clk_acq`` cycle after the release is taken
cannot be seen at the ports either. No sweep can start before the settings
have reached the acquisition domain again, the delay lines keep 16 samples,
and the sample index appears in no output. A copy whose input stage ignores
the first eight cycles after its reset (``first_samples_lost``) passes every
check, so the acquisition side's first cycle is checked only in that the
case played from it gives the model's stream.

Reset held from power-up
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/power_up_tb.sv``, which ``make unit`` runs, checks the AHB-Lite
slave through a reset held from power-up, whatever state its flip-flops start
in. Verilator starts every flip-flop of the design at 1 (``--x-initial
unique`` and ``+verilator+rand+reset+1``), so that ``ahb_hresp`` starts high.
Both reset pins fall 0.1 ns later, because a zero-delay simulation clears a
register only on the falling edge of its clear. The pins are held for 82 ns
with both clocks at their rated periods and the bus idle (``ahb_hsel`` 1,
IDLE, ``ahb_hready`` 1), and released 3 ns before a ``clk_fab`` edge.
``ahb_hreadyout`` must be 1 with OKAY before each of the 51 rising edges of
the run, and an ``ID`` read at the third edge after the release must return
0x5341_0001 with no wait state. Assertions are held off until both resets
have been released, because the delay lines' assertion is not qualified by
the reset and would judge the acquisition side's power-up state. On the RTL
of commit ``1e6774a``, whose slave left reset on an edge count that only the
registers' release cleared, the run fails with ``ahb_hresp`` 1 before the
first two edges.

Reset cones
~~~~~~~~~~~

A zero-delay simulation cannot place a falling reset inside a clock edge's
window, so a register that one reset pin keeps is checked on the netlist
instead. ``make reset-cones`` synthesizes the RTL to generic gates with Yosys
(``tests/reset_cones/synth.tcl``, with ``test_mode`` and ``scan_en`` tied to 0
by ``tests/reset_cones/functional_top.sv``), and
``tests/reset_cones/check.py`` follows each reset pin through logic, latches,
clock gates and the asynchronous clear and set pins of registers, which is
what the pin changes before the next clock edge. It stops at a register's
clocked pins and at the macros. The pin may reach none of the clocked pins
(data, enable, synchronous clear, clock) of the registers below, unless it
clears that register itself, and none of the table macros' input pins:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Registers
     - Found by
   * - Drain output register
     - driving ``drain_data``, ``drain_kind`` and ``drain_valid``
   * - Register file response
     - driving ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp``, and
       ``u_regs.phase_q``
   * - ``IRQ_STATUS``
     - ``u_regs.irq_status_q``
   * - Kept drop counts
     - ``u_writer.dropped_points_q`` and ``u_writer.dropped_lines_q``
   * - Table macro inputs
     - driving an input pin of ``RM_IHPSG13_1P_64x64_c2_bm_bist``, whose own
       clear pins count as clocked pins here

A name that matches no register stops the check. Synthesis takes about 25 s
and the check 3 s. ``make reset-cones-broken`` runs it on the RTL of commit
``920ffe6``, in which either pin reaches every group through the combined
resets, and fails unless the check fails there (409 registers and pins
reached). CI runs both.

``scan_out`` in a four-state simulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``scan_out`` check rejects an unknown value in functional mode.
Verilator, which runs the bench for ``signoff`` on the RTL and on the
netlists, has two states only. ``$isunknown`` is always false there, so the
check cannot fail: a copy of the RTL that assigns ``'x`` to ``scan_out``
passes the ``registers`` run in Verilator.

``tests/bench_icarus.sh OUT TEST DESIGN`` runs the bench in Icarus, which has
four states. It builds a copy of the bench in which one line is spelled out,
because Icarus cannot type a conditional between a string and a literal.
``DESIGN`` is a folder of RTL, simulated with the project's model of the
clock gate, or a netlist, simulated with the kit's cell models with 0.1 ns
on each flop output as in the four-state check. ``ICARUS_SECONDS`` ends a
gate-level run early and keeps its output. The ``registers`` run passes on
the RTL in Icarus in 21 s, and fails on each bad copy:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Design
     - ``registers`` run in Icarus
   * - RTL
     - ``BENCH PASS``
   * - RTL copy with ``assign scan_out = 'x;``
     - ``BENCH FAIL 65.735 ns registers: scan_out xx unknown in functional mode``
   * - RTL copy with no assignment to ``scan_out``
     - the same, since an undriven output variable reads X
   * - Routed netlist of run r09 with the output buffer of ``scan_out[6]``
       disconnected
     - ``BENCH FAIL 65.735 ns registers: scan_out ZX unknown in functional mode``
   * - Routed netlist of run r09 as it is
     - ``BENCH FAIL 65.735 ns registers: scan_out XX unknown in functional mode``

The last row is a fault of the check, not of the block. ``scan_out[3]`` and
``scan_out[6]`` follow the last registers of chains 3 and 6
(``u_writer.buffer_q[2][16]`` and ``u_drain.beat_q[0][35]``), which have no
reset and stay unknown until the logic first loads them. A probe added to a
copy of the bench showed ``scan_out`` unknown in that run from the start
until 49,346 ns, when the first sweep's data had reached both registers. The
specification gives ``scan_out`` no meaning outside shift, so an unknown
value there is allowed. The check is therefore empty in Verilator and too
strict for the netlist in a four-state simulator. Rejecting only Z would
keep its purpose, an undriven port, and allow the chains' unknown values,
but would no longer catch a port driven to X. The check has not been
changed.

Readings of the specification in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Reading
   * - Register bits outside the listed fields
     - Read as 0. ``ahb_haddr[31:12]`` is ignored.
   * - ``STATUS``, ``PERIOD`` and ``DROPS`` while ``ACQ_READY`` is 0
     - OKAY or ERROR are both accepted, and bit 0 is then taken as 0.
   * - Stamps after ``rst_fab_n`` alone
     - The stamp counts points since the last reset of either domain,
       because the drain's own count starts again at 0.
   * - Sweep numbers after ``rst_fab_n`` alone
     - They start again from 0, as the interface gives for a reset of either
       domain. The ``resets`` and ``reset_transfers`` runs require sweep 0
       in the first start record after every reset.
   * - ``RATE_LIMIT`` and ``PAIR_MISS`` after ``rst_fab_n`` alone
     - Not stated. They are not judged after ``rst_fab_n`` alone.
   * - ``DROPS`` after ``rst_fab_n`` alone
     - Dropped points and lines are kept, since the interface clears them
       only with the acquisition reset. Skipped sweeps read 0.
   * - Line records in runs with overflow
     - The model drops no line, so its numbers run on where the design drops
       one. A line record is matched by its grid position, centroid and
       width, and its number is judged by the numbering check.
   * - When settings written after a reset reach the acquisition domain
     - Not stated, and ``ACQ_READY`` stays 1 through later writes. The
       bench starts a case 32 ``clk_fab`` cycles after ``ACQ_READY`` reads 1
       behind its last write.
   * - Line records in random traffic
     - As for the cases, the order of a line record against a start or an
       end of its sweep is left open. The random traffic of
       ``reset_transfers`` starts sweeps only 60 valid samples after a gas
       cell dip has ended, and sets a ``SWEEP_POINTS`` limit only 40 cycles
       after lines are switched off.
   * - ``DROPS`` points
     - Either all points of gap records or those without the points skipped
       at an anchor.
   * - ``IRQ_STATUS`` bits ``RATE_LIMIT`` and ``PAIR_MISS``
     - Must be set when the final flag is set. They may also be set by an
       earlier sweep.

Coverage
--------

``make ci-bench``, which CI runs, takes line and branch coverage of the RTL under the
testbench's 12 runs with ``signoff``'s coverage check, against its bar of 90% of lines and 90%
of branches. The bench covers 97.98% of lines and 96.79% of branches
(``signoff run signoff/saintes_acq.toml --only design,bench,coverage,mutants``). The
project excludes nothing. The command itself leaves out two points in constant functions or in
code that constants switch off, as its note says. The same target also runs the mutants, of
which 29 of 30 and 19 of 20 in control logic are caught. The two survivors, both in the event
queue's path for an item held back, are discussed above. The twelve runs took 20.9 s of
simulation in that command (``rtl_simulation_s``).

Own sign-off scripts
--------------------

``signoff`` judges most of sign-off. Five short scripts of the project cover
what it leaves out, each a target of ``scripts/checks.mk``. ``make
own-checks`` runs all five, and ``make signoff`` runs them after the
command. Each script writes a short report under ``build/checks/`` and exits
non-zero on a miss, a missing input or a tool failure. The inputs are the
make variables ``ROUTE_ODB``, ``FINAL_GDS`` and ``SCAN_CHAINS``, which default
to ``7_route.odb``, ``8_final.gds`` and ``scan_chains.txt`` in
``$(FLOW_BUILD)``. A check tests for its inputs and never builds them, so it
never starts the flow. Each has a target of the same name with ``-broken``
that runs it on a bad input and must fail.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Check
     - Bad input
   * - ``scan-shift``
     - Every chain returns what enters it after exactly its listed length,
       in a zero-delay simulation of the routed netlist in shift mode.
     - Scan inputs of two registers in chains 2 and 4 swapped.
   * - ``four-state``
     - No control output is unknown for 500 ``clk_fab`` cycles after both
       resets, from unknown registers and inputs, in Icarus.
     - ``ahb_hsel`` and ``ahb_htrans`` left unknown.
   * - ``check-topmetal2``
     - The GDS holds no shape on TopMetal2, at any datatype or depth.
     - One box added on TopMetal2 inside the coefficient table macro.
   * - ``clock-report``
     - Report of area, utilization and clock arrival at every corner. It
       fails only when the database or a section is missing.
     - A database path that does not exist.
   * - ``clock-path-slew``
     - Slew at every clock network pin against the SDC's
       ``set_max_transition -clock_path``, in each mode that sets one.
     - A copy of the constraints with a 150 ps clock-path limit.

The figures below come from the routed database of run r07
(``build/route/7_route.odb``, flow at commit ``6de381c``), its GDS
``build/route/8_final.gds`` and chain list ``build/route/scan_chains.txt``,
with the scripts of commit ``8a27d82`` (``make FLOW_BUILD=build/route
own-checks``, 4 threads, 269 s in all). The clock report and the clock-path
slew check were run again at commit ``0e2e042`` with the same figures.
``build/flow/`` held no routed database at the time, and the routing stage
has changed since, so the figures must be taken again on the next routed
database.

They were taken again on the routed database of run r09 (``make own-checks`` in the clean clone
of commit ``336f18f``, on the database before the router's patch wires were restored), and all
five pass. Every chain shifts at its listed length (1,180, 1,181 five times and 1,137 twice), no
control output is unknown in 500 ``clk_fab`` cycles after reset, the GDS has no shape on layer
134 (and 8,407 TopMetal1 drawing shapes), and neither SDC sets a clock-path transition. The
clock report of run r09:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Register arrival min / mean / max (ns)
     - Skew (ns)
     - Macro clock pins, mean (ns)
   * - clk_acq, slow
     - 2.139 / 2.863 / 3.334
     - 1.195
     - 1.800
   * - clk_fab, slow
     - 2.101 / 2.225 / 2.601
     - 0.499
     - 1.264
   * - clk_acq, typical
     - 1.402 / 1.937 / 2.369
     - 0.967
     - 1.251
   * - clk_fab, typical
     - 1.373 / 1.472 / 1.747
     - 0.375
     - 0.877
   * - clk_acq, fast
     - 0.971 / 1.403 / 1.800
     - 0.829
     - 0.934
   * - clk_fab, fast
     - 0.948 / 1.044 / 1.262
     - 0.314
     - 0.654

Utilization after routing is 55.8% (57,854 standard cells, 1,217,588 um2 without fill, and the
11 macros over the 4,796,504 um2 core).

Scan shift
~~~~~~~~~~

``scripts/scan_shift/write_netlist.tcl`` writes the netlist from the
database with ``write_verilog``, without fill cells and antenna diodes
(55,109 cells and 11 macros). Verilator compiles it with cell models that
Yosys writes from the kit's typical Liberty (``read_liberty``), the kit's
behavioural SRAM models and the project's own model of ``sg13g2_slgcp_1``
(``scripts/scan_shift/sg13g2_slgcp_1.v``), which the Liberty does not
describe. The kit's Verilog cell models were tried first and cannot be used
in Verilator: their flops see the clock and data only through the delayed
signals of ``$setuphold``, which Verilator leaves undriven, so every
``scan_out`` stayed 0. The build takes about 2 minutes 20 seconds and the
simulation under a second.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and both resets
released, and clocks both domains at 40 ns. It shifts 4,000 random bits into
each ``scan_in`` and records ``scan_in`` and ``scan_out`` at every falling
edge. ``scripts/scan_shift/check_chains.py`` then finds, for each chain, the
first delay at which ``scan_out`` repeats ``scan_in`` bit for bit to the end
of the run. The check passes when that delay equals the length in the chain
list, which also requires the whole sequence after it to match.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length listed and measured
     - Bits compared
   * - 0
     - ``clk_acq``
     - 1,180
     - 2,820
   * - 1 to 5
     - ``clk_acq``
     - 1,181
     - 2,819
   * - 6, 7
     - ``clk_fab``
     - 1,137
     - 2,863

``make scan-shift-broken`` swaps the scan inputs of register 400 of chain 2
(``u_resampler.g_lane[1].u_lane.previous_sum[22]_reg``) and register 700 of
chain 4 (``u_loop.distance_q[6]_reg``) in the database before the netlist is
written. The head of each chain then feeds the tail of the other, and the
check fails::

       2  clk_acq    1181      none           2819  FAIL, 1444 bits differ at the listed length, scan_in[2] reaches scan_out[4] after 881
       4  clk_acq    1181      none           2819  FAIL, 1432 bits differ at the listed length, scan_in[4] reaches scan_out[2] after 1481
   scan shift: FAIL, 2 of 8 chains wrong

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The routed netlist, written as for the scan shift, runs in Icarus 13 with
the kit's own cell models and primitives and the kit's behavioural SRAM
models. A run of about 30 seconds (9 s to compile) is short enough, so the
RTL is not used. The cell models are copied at run time with a delay of
0.1 ns on every flop output. With zero delay a flop behind a longer branch
of the clock tree would take the value that the flop driving it has just
loaded.

``scripts/four_state/four_state_tb.sv`` starts with every input unknown,
clocks running at 8.695 ns and 10 ns, and every register and memory word
unknown, as Icarus leaves them. After four ``clk_fab`` cycles, with all five
control outputs still unknown, it sets ``test_mode`` and ``scan_en`` to 0 and
asserts both resets for 8 ``clk_fab`` cycles, the specification's minimum
length. The control inputs go idle at the same time (``adc_valid``,
``sweep_start``, ``ahb_hsel`` and ``ahb_htrans`` 0, ``ahb_hready`` and
``drain_ready`` 1). The data inputs stay unknown for the whole run
(``adc_data``, ``pt_in``, ``scan_in`` and the other AHB inputs). After both
resets are released, ``ahb_hreadyout``, ``ahb_hresp``, ``drain_valid``,
``drain_kind`` and ``irq`` are checked for X and Z at each falling edge of
``clk_fab`` for 500 cycles. These are all the control outputs of
:doc:`interface`. The data buses and ``scan_out`` are not checked.

On the r07 netlist no control output was unknown in any of the 500 cycles.
``make four-state-broken`` leaves ``ahb_hsel`` and ``ahb_htrans`` unknown
after the reset, as if no master drove them, and fails::

   control outputs before reset: xxxxx
   first unknown in cycle 4: ahb_hreadyout x ahb_hresp x drain_valid 0 drain_kind 0 irq 0
   500 clk_fab cycles checked after reset release, 497 with an unknown control output
   four-state: FAIL

An unknown ``ahb_hsel`` alone, with ``ahb_htrans`` at IDLE, reached no
output, because the slave only takes a transfer that both select.

TopMetal2
~~~~~~~~~

``scripts/check_topmetal2.py`` runs in the Python of ``$PYTHON_EXE`` with
KLayout's module. It takes the layer numbers from the kit's layer properties
(``sg13g2.lyp``), where TopMetal2 is layer 134 with 14 named datatypes
(drawing 0, label 1, pin 2, net 3, boundary 4, text 25 and others). It
counts the shapes of every datatype of layer 134 through the whole
hierarchy, and fails on any. It also fails when the GDS has no TopMetal1
shape, since the grid is drawn there and a file without it is not the
block's layout. On ``8_final.gds`` of r07 it found 0 shapes on layer 134,
and 8,786 drawing, 168 pin and 2 text shapes on TopMetal1, in 6 seconds.

``make check-topmetal2-broken`` writes a copy of the GDS with one 10 um box
on 134/0 inside ``RM_IHPSG13_1P_64x64_c2_bm_bist`` and checks the copy::

   134/0 TopMetal2.drawing: 2 shapes in RM_IHPSG13_1P_64x64_c2_bm_bist
   layer 134 (TopMetal2), all datatypes: 2 shapes
   check-topmetal2: FAIL

The box counts twice because both tables use that macro.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` runs once for each corner, because OpenSTA's
pin arrival gives the worst over every corner loaded. Each session reads the
kit's Liberty of its corner for the cells and the macros (slow 1.08 V 125 C,
typical 1.20 V 25 C, fast 1.32 V -40 C with the macros at -55 C), the
database and the functional SDC with propagated clocks. The first session
extracts the wires with OpenRCX, with the flow's rules and via resistances
(``rcx_rules`` and ``via_ohms`` in ``flow/config.tcl``), and writes the SPEF
that all three read. The arrival is the late rising arrival, with the SDC's 5%
derates, at every register clock pin and every macro clock pin. Skew is the
largest less the smallest arrival over the registers, and the insertion
delay is the mean. The specification sets no limit on these figures, so the
report has no bar. Sign-off itself judges the skew of the port registers.
The script fails when the database is missing or a clock has no arrival, and
the target fails when the report lacks the area or any of its twelve clock
lines. With ``ROUTE_ODB=build/route/none.odb`` it stopped with
``clock-report: build/route/none.odb not found``.

On r07 the run took 142 to 182 seconds. Standard cells are counted without fill,
and utilization is standard cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells
     - 55,767 cells, 1,185,823 um2
   * - Macros
     - 11, 1,456,830 um2
   * - Core
     - 2,798.40 x 1,746.36 um, 4,887,014 um2
   * - Utilization
     - 54.1%

.. list-table:: Clock arrival (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers min, mean, max
     - Register skew
     - Macros min, mean, max
   * - ``clk_acq``
     - slow
     - 2.052, 2.846, 3.247
     - 1.195
     - 1.499, 1.832, 2.288
   * - ``clk_acq``
     - typical
     - 1.340, 1.878, 2.162
     - 0.823
     - 1.011, 1.244, 1.574
   * - ``clk_acq``
     - fast
     - 0.933, 1.326, 1.550
     - 0.616
     - 0.731, 0.910, 1.170
   * - ``clk_fab``
     - slow
     - 1.855, 2.210, 2.517
     - 0.662
     - 1.437, 1.579, 1.764
   * - ``clk_fab``
     - typical
     - 1.199, 1.442, 1.648
     - 0.449
     - 0.965, 1.063, 1.146
   * - ``clk_fab``
     - fast
     - 0.821, 1.006, 1.162
     - 0.341
     - 0.701, 0.773, 0.852

``clk_acq`` has 7,085 register clock pins and 11 macro clock pins, and
``clk_fab`` has 2,274 and 9.

Clock-path slew
~~~~~~~~~~~~~~~

``scripts/clock_path_slew.tcl`` runs once for each mode SDC. It reads the
SDC and the SDC files that it sources, and looks for
``set_max_transition -clock_path``. A line of that command whose limit it
cannot read fails. Where the mode sets no limit it says so and passes, which
is the case today for both ``func`` and ``shift``. Where a limit is set, the
session loads the slow, typical and fast corners together, reads the mode's
SDC and extracted wires, and reads the slew at every pin that a clock
reaches (14,819 pins: clock buffer and inverter inputs and outputs, clock
gate inputs and outputs, register and macro clock pins, and six antenna
diodes). Each pin's slew is the worst over the three corners, and the check
fails when one exceeds the smallest limit of the mode.

``make clock-path-slew-broken`` copies the constraints under
``build/checks/`` with ``set_max_transition 0.15 -clock_path [all_clocks]``
added to the shared SDC. It fails in both modes, in 3 to 4 minutes::

   func: limit 0.150 ns, 14819 clock network pins, worst 0.735 ns at clkbuf_regs_0_clk_acq/A, 554 over
   shift: limit 0.150 ns, 14819 clock network pins, worst 0.735 ns at clkbuf_regs_0_clk_acq/A, 554 over

Loop closure of the guard revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make loop-closure-guard`` builds the loop closure bench (``tests/loop_closure``) on the guard
revision's loop units (the patched copies that ``make eco-rtl`` writes) with ``GUARD_REVISION``
defined, and compares them cycle by cycle with the same base reference on the same case. The bench
sets the settings from their reset value, whose guard threshold is 0, and the case's register
writes leave that field alone, so the guard is off. Bit 0 of a point's position carries the guard's
invalid mark in the guard revision (:doc:`guard`) and must read 0 there; every other bit of every
compared signal must be equal. On the guard revision's RTL: 40,110 cycles, 14,020 grid events,
0 mismatches. Built with ``LOOP_GUARD_DEFINES=-DGUARD_THRESHOLD=1``, which sets the threshold to
1/64 sample on the case's ``LOOP_CTRL`` write, it fails with 185,499 mismatches; at 32 (half a
sample) the guard never trips on this case and the run passes. CI runs it beside the base's loop
closure test.

Not covered
~~~~~~~~~~~

Both simulations have zero delay in the logic, so they show connectivity and
reset behaviour but not timing. The scan shift does not simulate capture.
The four-state run covers idle inputs only. The scripts have not yet run on
a database of ``build/flow/``.
