Saintes-ACQ specification
=========================

Saintes-ACQ (``saintes_acq``) is the swept-wavelength acquisition engine of a
wafer-prober optical test controller. Each acquisition clock it takes ten
12-bit ADC samples: eight device photodiodes (channels 0 to 7), the reference
interferometer (channel 8) and the gas cell (channel 9). It locks a grid of
uniform optical frequency to the interferometer's zero crossings, resamples
the eight photodiode channels onto that grid with 3-tap polyphase filters,
finds the gas cell's absorption lines, and streams the result to the DMA
engine as 128-bit beats. Software configures it over AHB-Lite.

The block is flat and built in IHP SG13G2. Ports, registers and records are
in the interface description (:doc:`interface`). This document gives the
function, the number formats and the timing that the reference model
(``model/saintes_model.py``) and the testbench follow bit for bit.

Clocks and units
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Logic
   * - ``clk_acq``
     - 8.695 ns (115 MHz, the ADC sample clock)
     - 40 ns
     - input stage, crossing detector, tracking loop, line finder, delay
       lines, coefficient table, lanes, FIFO write ports
   * - ``clk_fab``
     - 10.0 ns (100 MHz)
     - 40 ns
     - register file, AHB-Lite slave, FIFO read ports, drain, pass-through

The clocks are asynchronous to each other. The design's throughput is one
grid point per two acquisition clocks, 57.5 M points/s. Each clock may run at
up to its rated frequency. At full rate the drain keeps up only while
``clk_fab`` is at least five eighths of ``clk_acq`` (72 MHz at 115 MHz),
since it passes at most four beats in five ``clk_fab`` cycles. ``clk_acq``
must run faster than ``clk_fab``, so that after ``rst_fab_n`` falls the
acquisition side is in reset before the settings copy that it takes can
change. ``clk_fab`` must run at no less than a fourteenth of ``clk_acq``.
A status handshake, at most 4 ``clk_acq`` plus 4 ``clk_fab`` cycles, then
takes no more than the 60 ``clk_acq`` cycles by which two accepted sweeps are
at least apart, which the metal revision's ``LOCK_LOST`` relies on
(:doc:`metal`).

Positions are counted in samples. A sample index ``n`` is a 16-bit count of
valid samples since the acquisition reset, which wraps. An absolute position
is a Q16.18 number (34 bits): the sample index in bits 33:18 and a fraction
of a sample in bits 17:0. All position arithmetic is modulo 2^34.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - ADC sample, each channel
     - two's complement, 12 bits
     - -2048 to 2047
   * - ``D``, distance from the next sample to the next grid point
     - signed Q10.18, 28 bits
     - -512 to 512 - 2^-18
   * - ``T``, grid period
     - unsigned Q8.18, 26 bits
     - held between 2.0 and 256 - 2^-18
   * - error ``e`` and correction ``c``
     - signed, 18 fraction bits
     - ``c`` is limited to -0.5 to 0.5 - 2^-18
   * - coefficient, ``TAPS`` of 3 or 4
     - two's complement Q2.14, 16 bits
     - 1.0 is 16384
   * - coefficient, ``TAPS`` of 5
     - two's complement Q2.10, 12 bits
     - 1.0 is 1024
   * - lane output
     - two's complement, 16 bits
     - saturated to -32767 to 32767

Channel ``i`` of ``adc_data`` is ``adc_data[12*i+11:12*i]``.

Cycle numbering
~~~~~~~~~~~~~~~

The timing rules below count acquisition clock cycles from the cycle in which
a sample is held in the input register, which is cycle 0 of that sample.
``adc_data``, ``adc_valid`` and ``sweep_start`` are registered together, so a
``sweep_start`` pulse has a cycle 0 of its own in the same way. The tracking
loop's recurrence handles the sample of cycle 0 in cycle 2. A crossing
completed by the sample of cycle 0 acts on the recurrence in cycle 8.

Crossing detector
-----------------

Channel 8 less the offset ``REF_OFFSET`` gives ``r[n] = x8[n] - REF_OFFSET``
(13 bits, signed), formed with the ``REF_OFFSET`` in force when sample ``n``
arrives, so a change of ``REF_OFFSET`` alone can complete a crossing. The sign
bit ``s[n]`` is 1 when ``r[n]`` is negative. A
crossing is completed by sample ``n`` when ``s[n]`` differs from the sign of
the previous valid sample ``s[n-1]``. No crossing is found on the first valid
sample after an acquisition reset.

The crossing lies between samples ``n-1`` and ``n`` at

.. code-block:: text

   q = min(63, floor(64 * |r[n-1]| / (|r[n-1]| + |r[n]|)))
   x = ((n - 1) << 18) + (q << 12)          Q16.18

The divider is pipelined, and the position ``x`` is known in cycle 5 of
sample ``n``. Both rising and falling crossings are used.

Tracking loop
-------------

The loop keeps ``D``, ``T``, the grid index ``g`` (32 bits, the index of the
next grid point in the sweep) and ``N``, the index of the next valid sample
that the recurrence will handle. In each cycle, ``v`` is 1 if the recurrence
handles a valid sample in that cycle (sample ``N``).

Recurrence
~~~~~~~~~~

In every cycle of an anchored sweep the recurrence forms ``Dc``, where ``c``
is the correction that takes effect in this cycle (0 in most cycles):

.. code-block:: text

   Dc = D + c

   if v and Dc < 1:                 grid event at position P = (N << 18) + Dc
       D = Dc - 1 + T               g = g + 1
   elif v:
       D = Dc - 1
   else:
       D = Dc

   N = N + v

A grid event carries its grid index ``g`` (before the increment) and its
position ``P``. The lanes interpolate it between sample ``m = P[33:18]`` and
sample ``m+1`` at phase ``P[17:12]``. Because ``c`` is limited to half a
sample, ``Dc`` stays at -0.5 or above outside the anchor when one correction
lands between two valid samples, so ``m`` is then never more than one sample
behind ``N``. ``T`` is at least 2.0 and ``c`` at least
-0.5, so consecutive grid events are at least 1.5 samples apart. They may
still leave the recurrence in consecutive cycles, and the event queue spaces
them out for the lanes.

A correction that takes effect in a cycle without a valid sample is added to
``D`` all the same, so no correction is lost. Corrections that land in
consecutive cycles without a valid sample add up, so ``Dc`` can fall below
-0.5 in that case. The delay lines keep 19 samples, which covers a grid
point up to three samples behind ``N`` after its longest wait in the event
queue (see Event queue and lanes), and an assertion in the delay lines
flags a tap that was read before it was written or after it was overwritten.

``T`` changes at the end of the cycle in which its update takes effect, so
that cycle's ``D`` update uses the
old ``T``.

Sweep start and anchor
~~~~~~~~~~~~~~~~~~~~~~

A ``sweep_start`` pulse is taken in cycle 2 of its own cycle 0, when
``ACQ_EN`` is 1. A pulse while ``ACQ_EN`` is 0 is not taken and is not
counted as a skipped sweep. A pulse less than 64 cycles after the last take
is refused: the running sweep goes on, and the refused sweep is counted as
skipped. A take counts here even when its sweep is then skipped for want of
record slots. This keeps the record writer's four-record buffer from overflowing,
and no real sweep is that short (64 cycles are 0.56 us). A take ends a running sweep (the sweep end record
follows the sweep's last point), loads ``T = T_INIT`` (held at 2.0 or above;
a lower value sets ``RATE_LIMIT``, which is otherwise cleared), latches
``K``, clears ``g``, the crossing count, the lock count, the pairing list and
``PAIR_MISS``, and makes the sweep wait for its anchor. A change of ``K``
during a sweep therefore applies from the next sweep. No grid event is
issued before the anchor.

A crossing whose result is still in flight (cycles 5 to 8 of its sample) at a
take or at a sweep end is discarded: it changes neither ``D``, ``T``, the
lock count nor ``RATE_LIMIT``. ``T_INIT`` wins over a period update in the
same cycle.

The anchor is the first crossing completed by a sample whose cycle 0 is at or
after the ``sweep_start`` cycle 0. In cycle 8 of that sample the phase is set
directly, with no correction:

.. code-block:: text

   Dc = x0 + D_INIT - (N << 18)             x0 is the anchor crossing

so grid point 0 lies at ``x0 + D_INIT``. Points that would lie before sample
``N`` are skipped: while ``Dc`` is negative, in this cycle and the ones that
follow, the point ``g`` is not issued, ``g`` is incremented,
``D = Dc + T - v`` and ``N = N + v``. The skipped points are reported as a
gap (see Gaps). The first point at or after sample ``N`` is issued by the
ordinary recurrence. The anchor crossing counts as crossing 0.

Pairing and error
~~~~~~~~~~~~~~~~~

Every ``K``-th grid point is expected on an interferometer crossing: crossing
``j`` (``j`` = 1, 2, ...) after the anchor is paired with the grid point of
index ``j*K``. Each issued grid point whose index is a non-zero multiple of
``K`` is kept in a pairing list of eight entries with its position ``p`` and
the sum of all corrections applied up to and including its own cycle
(``Csum_issue``). The list drops its oldest entry when full.

The list is read in cycle 5 of the crossing's sample and holds the points
issued by the recurrence up to and including cycle 3 of that sample. For
crossing ``j`` at position ``x``, entries with an index below ``j*K`` are
discarded. If the next entry has index ``j*K``, the error is

.. code-block:: text

   e = (x + D_INIT) - p - (Csum - Csum_issue)

where ``Csum`` is the sum of all corrections that take effect before the
crossing's cycle 8. The last term removes the corrections that were issued
after the grid point was placed, so that a crossing which arrives while a
correction is in flight does not count it twice. If the entry is missing
(the point was skipped, dropped from the list, or not issued by cycle 3),
the crossing gives no update. It sets the sticky flag ``PAIR_MISS`` only if
a point of the sweep has entered the list since the take (entries are only
cleared at a take). A crossing that finds the list
empty belongs to a point skipped at the anchor, which is normal at the start
of every sweep, so it sets nothing. The first listed point of a sweep that is
issued late therefore goes unreported.

A grid point whose crossing lies more than about 1.5 samples ahead of it is
therefore never paired, so ``D_INIT`` must lie between -1.5 and 1.5 samples.
Pairing counts crossings, so a noise crossing shifts every later pair of the
sweep by one and the sweep then reports ``PAIR_MISS`` for most crossings.
Reading the list later would allow a larger ``D_INIT`` but would take the
correction past the 12-cycle limit.

Corrections and period update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A paired crossing's error takes effect in its cycle 8:

.. code-block:: text

   c = clamp(e >>> KP, -0.5, 0.5 - 2^-18)
   T = clamp(T + (e >>> KI), 2.0, 256 - 2^-18)

``>>>`` is an arithmetic shift, which rounds toward minus infinity. When the
unclamped ``T`` is below 2.0 the sticky flag ``RATE_LIMIT`` is set. ``Csum``
adds the clamped ``c``. The correction latency is 8 cycles against the
allowed 12.

Lock
~~~~

After each paired crossing, a 4-bit count is incremented (saturating at 15)
if ``|e|`` is below ``LOCK_TOL`` sixty-fourths of a sample, and cleared
otherwise. The loop is locked while the count is at least ``LOCK_COUNT``
and the sweep is anchored.

Sweep end
~~~~~~~~~

A sweep ends at the next ``sweep_start`` that is taken, when ``ACQ_EN`` is
0, or after ``SWEEP_POINTS`` grid indices have been used (issued or
skipped), when ``SWEEP_POINTS`` is not 0. ``ACQ_EN`` at 0 also ends a sweep
that waits for its anchor. The limit is seen in the cycle after the one in
which the count of used indices reaches it, and the count is compared as
at or above ``SWEEP_POINTS``, so lowering ``SWEEP_POINTS`` below the count
during a sweep ends the sweep. No grid event is issued for an ended sweep.
A take, or a sweep end by ``ACQ_EN`` or ``SWEEP_POINTS``, acts first in its
cycle: the ended sweep issues and skips no point in that cycle, and the line
finder does not take that cycle's sample.

Event queue and lanes
---------------------

Grid events enter a queue of four entries, in order with the sweep's start
and end items and the drop of the points skipped at the anchor, which take
an entry each. The head is released to the lanes when its last tap, sample
``m + TAPS - 2``, has been received (an item other than a grid event needs
no sample) and at least two cycles have passed since the previous release.

An event that finds the queue full, with no release in the same cycle, is
dropped and reported as a gap. It takes no entry and no release slot. The
queue counts the events dropped behind each entry and sends the count in the
cycle after that entry's release, and the lanes pass it on as a drop in the
cycle after the entry's result, so the gap reaches the record writer in
order with the points. The count holds up to seven events, more than can
gather behind one entry, because drops gather only between two releases and
every event comes from a sample that has already been received. An
assertion in the queue flags an overflow. An item other than a grid event
that finds the queue full is held and written at the next release. An event
that arrives while it is held is dropped as well, and a head that waits for
its last tap meanwhile is released as a drop.

A grid event that enters a full queue leaves the loop in the cycle after its
own and waits four release slots, so it is released at most nine cycles
after its cycle, and its oldest tap, sample ``m - 1``, is read four cycles
later. With a sample in every cycle, the newest sample written by then is
``N + 14``, so a point three samples behind ``N`` needs 19 samples in the
delay lines. The drop of the skipped points delays the first point of a sweep
by one cycle, and that point is never behind ``N``. The reference model
leaves the start and end items out of the queue, which matters only when the
queue is full at a sweep's start or end.

Each of the eight lanes computes, for the event's phase ``p = P[17:12]`` and
base sample ``m``:

.. code-block:: text

   acc = sum over k = 0 .. TAPS-1 of h[p][k] * x[m - 1 + k]
   y   = clamp((acc + 2^(S-1)) >>> S, -32767, 32767)

with ``S = 10`` for 16-bit coefficients and ``S = 6`` for 12-bit ones.
Coefficient ``k`` of row ``p`` occupies bits ``W*k + W-1 : W*k`` of the
64-bit row, with ``W`` the coefficient width. Each lane has ``ceil(TAPS/2)``
radix-4 Booth multipliers with the sample as the recoded operand, and takes
two cycles per point. A sample that the delay lines have never received since
the acquisition reset reads as 0.

``TAPS`` is 3 in this design. The specification accepts 3 to 5 and sizes the
block by it: the value whose synthesized cell count comes nearest the
estimate of 32,000 was chosen. Logic cells without buffers and ties came to
42,709 for 3 taps, 43,096 for 4 and 49,618 for 5 (synthesis runs recorded in
the run table), so every choice is above the estimate. Three taps keep two
multipliers per lane, as four do, so the lanes' throughput is the same.

Line finder
-----------

While ``LINE_EN`` is 1 and the sweep is anchored, channel 9 is compared with
``LINE_LEVEL``. A line is a run of consecutive valid samples below the level.
Each sample of the run has the weight ``w = LINE_LEVEL - x9`` (positive) and
the offset ``k`` from the run's first sample. When the run ends (a valid
sample at or above the level, or the 255th sample of the run), a run of at
least ``LINE_WIDTH`` samples is a line, with

.. code-block:: text

   centroid = floor(256 * sum(w * k) / sum(w))      Q8.8 samples after the first sample

The grid position of a sample is the grid index ``g`` in the cycle in which
the recurrence handles it, that is the index of the next grid point to be
issued. A line record gives the grid position of the run's first sample,
the centroid and the width. The centroid is computed by a sequential divider,
which stays busy for 20 cycles, so a line that ends within 19 cycles after an
accepted line is dropped and counted. The record is queued at the first
cycle, from the 20th after the cycle that ends the run, in which the record
writer holds no other record and receives no item from the lanes; a line
whose record comes due while an earlier one still waits is dropped and
counted. Lines of a sweep are numbered from 0
in the order they are recorded; a dropped line gets no number. Lines 0 to 63
are also written to the line table (row = line number). The search starts
with the sample handled in the anchor's cycle 8; earlier samples of the sweep
are not searched. A run that is open when the search stops,
because ``LINE_EN`` falls or the sweep ends, is abandoned without a record.

FIFOs and records
-----------------

Sample FIFO
~~~~~~~~~~~

The eight sample banks form one FIFO of 1,024 points. A 32-bit word of bank
``i`` holds lane ``i`` of two consecutive points (the even point in bits
15:0). The write pointer on ``clk_acq`` and the read pointer on ``clk_fab``
count points, 11 bits in Gray code, so the drain knows exactly how many points
are present and never reads an unwritten half word. The writer sees a read
pointer three ``clk_acq`` cycles after it changes (two synchronizer stages and
a register after the decode), so space freed by the drain is used three
cycles later.

Gaps
~~~~

A point is dropped when the sample FIFO is full, when the event queue is
full, or when it is skipped at the anchor. Once the FIFO has been full,
points keep being dropped until it holds 512 points or fewer. Consecutive
drops form one open gap, kept as the first grid index and a count. When the
next point is written, the gap record is queued first, behind the records that
the record writer still holds. It may queue behind at most two records, and
behind others only once until the writer's buffer has run empty, so that an
end record with its gap and the next start record always fit. A point that
finds the writer busier than that joins the open gap. A sweep's end closes
its open gap before the end record.

Axis FIFO and reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~

The axis bank holds 128 records of four words. A sweep is accepted when its
start record is issued, which is at most 5 cycles after its take, once the
running sweep's last items have been issued. Until then ``STATUS`` shows the
previous sweep's number, and ``ACQ_EN`` seen at 0 skips and counts the new
sweep. The sweep is accepted only if three record slots (start, gap, end) are
free beyond those already reserved, the previous sweep's start record has
reached the record writer, and ``ACQ_EN`` is still 1. Otherwise the whole
sweep is skipped, issues no point or record, and increments the
skipped-sweep count. An accepted sweep writes its start record, which
carries ``T_INIT`` as written rather than the clamped ``T``, and reserves a
gap slot and an end slot, which it keeps for a gap still open at its end. A
gap closed during the sweep needs a free slot beyond all reservations; without
one, points stay dropped and join the open gap. A line record needs a free
slot beyond all reservations, otherwise it is dropped and counted. Sweep and
gap records are therefore never lost.

The record writer buffers four records, which is why it waits for the
previous start record. With samples arriving, the 64-cycle spacing of takes
covers that wait. When samples stop while a grid point waits for its last
tap, the previous start record stays queued behind that point, and a second
start in the pause is skipped even though slots are free. The reference model
does not model this wait, and no case depends on it.

Order
~~~~~

Each record is stamped, when it is queued, with the count of points written
to the sample FIFO since the last reset of either domain (32 bits, wrapping),
since either reset empties the FIFOs on both sides. The drain
sends a record when its own count of points sent has reached the stamp
(compared as a signed 32-bit difference), and a point otherwise. Records keep
the order in which they were queued. The stream of one sweep is therefore:
its start record, its points with line and gap records between them at the
places where they were queued, and its end record, which always follows the
sweep's last point. A line whose run ends less than 20 cycles before its
sweep ends can be recorded after the sweep's end record, and after the next
start record, and points of the next sweep, when a take ended the sweep. Its record carries its own sweep's
number.

Drain
~~~~~

The drain reads points and records on ``clk_fab`` and offers them as
registered beats. A beat is transferred in a cycle in which ``drain_valid``
and ``drain_ready`` are both 1. Once offered, a beat and its ``drain_kind``
are held unchanged until it is transferred, also through an acquisition
reset. ``drain_ready`` feeds only a two-entry skid buffer. The drain holds up
to six fetched beats, the offered one included, and the sample FIFO's 1,024
points are counted from its fetches. It also fetches the next record ahead of
those beats as soon as it is written, which frees that record's slot in the
axis FIFO.

The drain reads a bank only to fetch a beat that it will send, because every
cycle in which a read is enabled costs power. The read enables of the eight
sample banks are asserted together, once for each point, and the read enable
of the axis bank four times for each record, once for each word. They are
asserted in no other cycle, and never in test mode. A point or record that
is not yet offered when a reset reaches the drain is discarded with the FIFOs'
contents.

Coefficient and line tables
---------------------------

The coefficient table holds 64 rows of 64 bits, one per phase. It is written
and read by software through the coefficient window, 32 bits at a time. A
lane read wins over a software access in the same cycle, and the software
access then takes the next free cycle, at most two cycles later. The line
table holds the latest line recorded under each number 0 to 63 (row = line
number), and is read by software. Rows above the current sweep's line count
keep an earlier sweep's lines. The line finder's write wins over a software
read in the
same way. The tables keep their contents through either reset: every macro
input is driven by flip-flops that are cleared synchronously by the
acquisition domain's shared reset, whose assertion is synchronized to
``clk_acq`` (see Resets). The requests and flags that feed those flip-flops
are cleared by the same reset, so they all change at one edge and a reset never
writes a row.

Resets
------

``rst_acq_n`` and ``rst_fab_n`` are active low and may be asserted at any
time. Each pin clears the registers that it alone resets as soon as it falls:
``rst_acq_n`` the dropped point and line counts, ``rst_fab_n`` the register
file and the drain's output register. It releases them through a two-flop
synchronizer in its own domain. The rest of each domain is cleared by either
pin through a two-flop synchronizer on that domain's clock, which delays the
assertion as well as the release. That logic is therefore cleared just after
the second or third clock edge after a pin falls and released at the second
edge after the last pin rises, so a register that one pin keeps never loads
from logic that was cleared between its edges.

The held copies of the settings, status and table handshakes have no reset.
The status and table copies are not loaded while their side is in reset. The
settings copy can change during a transfer only once a reset has cleared its
toggle, at the third ``clk_fab`` edge after a pin falls or later, when the
acquisition domain is already in reset. A reset thus never changes a copy that
the other side may be taking, and the other side's shared logic is cleared
before a toggle or pointer step caused by the reset has passed its
synchronizer. The minimum reset pulse is 8 cycles of ``clk_acq`` and 8 cycles
of ``clk_fab`` (80 ns at the functional periods), which covers a two-flop
synchronization in each direction and one handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Acquisition domain
     - Fabric domain
   * - ``rst_acq_n`` alone
     - all state cleared: loop, sweep, line finder, delay lines, FIFO write
       pointers, setting copies; ADC input ignored from the clear to the
       release
     - FIFO read pointers cleared and the FIFOs' contents discarded; an
       offered beat is held until transferred, then ``drain_valid`` stays low
       until the acquisition domain's release has been seen; settings kept
       and sent again after release; window accesses and ``STATUS`` reads of
       acquisition fields end with an ERROR response meanwhile
   * - ``rst_fab_n`` alone
     - all state cleared as for ``rst_acq_n``, except the dropped-point and
       dropped-line counts; the running sweep is abandoned without an end
       record
     - registers to reset values, drain and AHB slave idle,
       ``drain_valid`` low
   * - both
     - as above
     - as above

The pass-through registers have no reset. A domain's reset is released at the
second rising edge of its own clock after its pin rises, and from the next
edge on the domain accepts a transfer in the first cycle. The AHB-Lite slave is
held in reset with the registers, and drives ``ahb_hreadyout`` high with OKAY
meanwhile; a transfer that it meets during the reset is not done
(:doc:`interface`, Responses).

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two ``clk_fab`` cycles, through two
register stages, one near the south edge and one near the north edge.

Test mode
---------

With ``test_mode`` at 1 the reset synchronizers are bypassed (the reset pins
act directly), the macros' enables are held off, and every clock gate is
open. Scan replaces every flip-flop and stitches eight chains: chains 0 to 5
on ``clk_acq`` (``scan_in[5:0]``, ``scan_out[5:0]``, west edge) and chains 6
and 7 on ``clk_fab`` (east edge). ``scan_en`` selects shift. In the RTL
``scan_out`` is tied low; scan insertion connects it.

RTL freeze and outline
----------------------

The RTL is frozen at ``TAPS`` = 3. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the run record that
gives it. The outline was fixed at the freeze from the synthesized netlist at
52% starting utilization (standard cells after scan replacement plus the
macros, over the core) and 1.6 to 1. The core is 2,770.56 x 1,731.24 um and
the die 2,790.72 x 1,753.92 um, 4,894,700 um2. Physical design
(:doc:`physical`) derives both.

Changes after the freeze, each with the run that called for it:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - FIFO writer read pointers registered after their Gray decode (commit ``de0c26a``)
     - -2.742 ns from ``u_writer.u_axis_read_sync.stage2_q[7]`` to ``u_writer.dropped_points_q[10]``
       (run r09)
   * - the writer's drop count selects its finished sum instead of adding a selected amount
       (commit ``003a901``)
     - -0.958 ns from ``u_writer.record_tail_q[1]`` to ``u_writer.dropped_points_q[7]`` (run r10's
       tree, run r11 record)

Both keep every output cycle for cycle, and ``make loop-closure`` and the bench pass unchanged.
