Interface
=========

This is what is seen at the ports and registers of ``saintes_acq``. Function
and timing are in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Side
     - Description
   * - ``clk_acq``
     - 1
     - in
     -
     - west
     - acquisition clock, 115 MHz
   * - ``rst_acq_n``
     - 1
     - in
     - async
     - west
     - acquisition reset, active low
   * - ``adc_data``
     - 120
     - in
     - ``clk_acq``
     - west
     - ten 12-bit samples, channel ``i`` in bits ``12*i+11:12*i``
   * - ``adc_valid``
     - 1
     - in
     - ``clk_acq``
     - west
     - ``adc_data`` holds a sample in this cycle
   * - ``sweep_start``
     - 1
     - in
     - ``clk_acq``
     - west
     - one-cycle pulse that starts a sweep
   * - ``clk_fab``
     - 1
     - in
     -
     - east
     - fabric clock, 100 MHz
   * - ``rst_fab_n``
     - 1
     - in
     - async
     - east
     - fabric reset, active low
   * - ``ahb_hsel`` .. ``ahb_hwdata``
     - 
     - in
     - ``clk_fab``
     - east
     - AHB-Lite slave inputs (``hsel``, ``haddr[31:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hmastlock``, ``hready``, ``hwdata[31:0]``)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 32, 1, 1
     - out
     - ``clk_fab``
     - east
     - AHB-Lite slave outputs, registered
   * - ``drain_data``
     - 128
     - out
     - ``clk_fab``
     - east
     - beat to the DMA engine, registered
   * - ``drain_kind``
     - 1
     - out
     - ``clk_fab``
     - east
     - 0 for a sample beat, 1 for an axis record
   * - ``drain_valid``
     - 1
     - out
     - ``clk_fab``
     - east
     - a beat is offered
   * - ``drain_ready``
     - 1
     - in
     - ``clk_fab``
     - east
     - the DMA engine takes the beat
   * - ``irq``
     - 1
     - out
     - ``clk_fab``
     - east
     - interrupt, active high, registered
   * - ``pt_in``
     - 160
     - in
     - ``clk_fab``
     - south
     - result bus from the electrical-test sequencer
   * - ``pt_out``
     - 160
     - out
     - ``clk_fab``
     - north
     - ``pt_in`` two cycles later
   * - ``test_mode``
     - 1
     - in
     - static
     - west
     - scan test mode
   * - ``scan_en``
     - 1
     - in
     - static in function
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - shift
     - west (0 to 5), east (6, 7)
     - scan chains

Outside shift, ``scan_out`` follows the last register of its chain and
carries no meaning. The RTL ties it to 0, and the chains are stitched after
placement.

Sample beat
-----------

``drain_kind`` is 0. Lane ``i`` of one grid point is in
``drain_data[16*i+15:16*i]``. Points are sent in grid order, without their
index: software counts them from the sweep's start record and its gap
records.

Axis records
------------

``drain_kind`` is 1. A record is four 32-bit words, word ``w`` in
``drain_data[32*w+31:32*w]``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Start (type 1)
     - Line (type 2)
     - Gap (type 3)
     - End (type 4)
   * - 0
     - 31:28
     - 1
     - 2
     - 3
     - 4
   * - 0
     - 27:16
     - sweep number
     - sweep number
     - sweep number
     - sweep number
   * - 0
     - 15:0
     - 0
     - line number
     - 0
     - 0
   * - 1
     - 31:0
     - 0
     - grid position of the line's first sample
     - first dropped grid index
     - grid indices used by the sweep
   * - 2
     - 31:0
     - ``T_INIT``
     - centroid (31:16, Q8.8 samples), width (15:8), 0 (7:0)
     - number of dropped points
     - points written in the sweep
   * - 3
     - 31:0
     - stamp
     - stamp
     - stamp
     - stamp

Type 5 is reserved for invalid grid spans. The sweep number counts accepted
sweeps from 0 after a reset of either domain, 12 bits wrapping. The stamp is
the number of points written to the sample FIFO since the last reset of
either domain when the record was queued.

Registers
---------

Registers are on ``clk_fab`` at word offsets of ``ahb_haddr[11:0]``;
``ahb_haddr[31:12]`` is ignored. Accesses are 32 bits wide (``ahb_hsize`` = 2)
and aligned. Unused register bits read 0. Register accesses have no
wait state. A write takes effect at the end of its data phase and is sent to
the acquisition domain by the settings handshake, which repeats until the
acquisition copy equals the registers. A write reaches the acquisition domain
within 8 ``clk_acq`` plus 4 ``clk_fab`` cycles after its data phase, also when
the handshake was busy with an earlier write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5341_0001
     - 31:8 identification (0x5341_00), 7:0 ``REVISION`` (see below)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``ACQ_EN``, 1 ``LINE_EN``
   * - 0x008
     - ``LOOP_CTRL``
     - RW
     - 0x0004_0402
     - 4:0 ``KP``, 12:8 ``KI``, 23:16 ``K`` (0 acts as 1), 29:24 reserved for
       the mode-hop guard threshold (reads 0)
   * - 0x00C
     - ``D_INIT``
     - RW
     - 0
     - 27:0, signed Q10.18
   * - 0x010
     - ``T_INIT``
     - RW
     - 0x0080000
     - 25:0, unsigned Q8.18 (2.0)
   * - 0x014
     - ``REF_OFFSET``
     - RW
     - 0
     - 11:0, signed
   * - 0x018
     - ``LOCK_CTRL``
     - RW
     - 0x0000_0408
     - 5:0 ``LOCK_TOL`` (1/64 sample), 11:8 ``LOCK_COUNT``
   * - 0x01C
     - ``LINE_CTRL``
     - RW
     - 0x0004_0000
     - 11:0 ``LINE_LEVEL`` (signed), 23:16 ``LINE_WIDTH`` (0 acts as 1)
   * - 0x020
     - ``SWEEP_POINTS``
     - RW
     - 0
     - grid indices per sweep, 0 for no limit
   * - 0x024
     - ``STATUS``
     - RO
     - 0
     - 0 ``ACQ_READY``, 1 ``SWEEP_ACTIVE``, 2 ``ANCHORED``, 3 ``LOCKED``,
       4 ``RATE_LIMIT``, 5 ``PAIR_MISS``, 27:16 number of the latest
       accepted sweep, as in its records (0 before the first)
   * - 0x028
     - ``PERIOD``
     - RO
     - 0
     - 25:0, current ``T``
   * - 0x02C
     - ``DROPS``
     - RO
     - 0
     - 15:0 dropped points (points skipped at an anchor included), 23:16
       dropped lines, 31:24 skipped sweeps; each saturates; dropped points
       and lines are cleared by the acquisition reset, skipped sweeps by
       either reset
   * - 0x030
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``SWEEP_DONE``, 1 ``POINT_DROP``, 2 ``RATE_LIMIT``, 3 ``LINE_DROP``,
       4 ``SWEEP_SKIP``, 5 ``PAIR_MISS``
   * - 0x034
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``
   * - 0x100 to 0x2FC
     - coefficient window
     - RW
     -
     - row ``r`` bits 31:0 at 0x100 + 8r, bits 63:32 at 0x104 + 8r
   * - 0x400 to 0x5FC
     - line window
     - RO
     -
     - line ``r``: word 1 of its record at 0x400 + 8r, word 2 at 0x404 + 8r

``STATUS`` bits 1 to 5, ``PERIOD`` and ``DROPS`` are copies from the
acquisition domain, renewed continuously by the status handshake. A change in
the acquisition domain reaches ``STATUS``, ``PERIOD``, ``DROPS`` and the
``IRQ_STATUS`` bits that follow them within 4 ``clk_acq`` plus 9 ``clk_fab``
cycles, and a state that lasts less than that may not be seen. A skipped or
dropped point is counted in ``DROPS`` when its drop reaches the FIFO writer,
at most 19 ``clk_acq`` cycles after the drop, or after the last skip at the
anchor, while a sample arrives in every cycle. ``RATE_LIMIT``
and ``PAIR_MISS`` in ``STATUS`` are sticky from a sweep's start to the next.
``ACQ_READY`` is 1 when the fabric domain has seen the acquisition domain's
reset released and the settings have been delivered since. It stays 1 through
later settings writes. While it is 0, reads of ``STATUS``, ``PERIOD`` and
``DROPS`` answer ERROR, so software polls ``STATUS`` until it answers OKAY.
``PERIOD`` reads 2.0 after a reset until the first sweep is taken.

``IRQ_STATUS`` bits are set by: ``SWEEP_DONE`` at the first ``clk_fab`` edge
after the one at which the drain transfers an end record, ``POINT_DROP``,
``LINE_DROP`` and ``SWEEP_SKIP`` when the matching
count in ``DROPS`` changes between two status copies (a reset that clears a
count sets nothing), ``RATE_LIMIT`` and ``PAIR_MISS`` when the status flag
rises. A write of 1 clears a bit; a set in the same cycle wins. ``irq`` is
``IRQ_STATUS & IRQ_ENABLE`` reduced by OR, from a register.

``ID`` bits 7:0, ``REVISION``, tell the delivered revisions apart. Each bit
comes from a tie-cell pair of its own, so a revision made with metal and vias
only can change it (:doc:`physical`, "Spare cells and the revision field").

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Differs from the base revision in
   * - base (``saintes_acq``)
     - 0x5341_0001
     -
   * - guard (``saintes_acq_eco``)
     - 0x5341_0002
     - the mode-hop guard (:doc:`guard`)
   * - metal (``saintes_acq_metal``)
     - 0x5341_0003
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 6, ``LOCK_LOST`` (:doc:`metal`)

In the base and guard revisions ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 6 is
unused and reads 0.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - register read or write
     - OKAY, no wait state; writes to RO registers are ignored
   * - coefficient window read or write, line window read
     - OKAY after wait states while the access crosses to ``clk_acq``
       (at most 7 ``clk_fab`` plus 10 ``clk_acq`` cycles, 15 wait states at
       the rated clocks)
   * - window access while ``ACQ_READY`` is 0
     - ERROR, two cycles
   * - line window write, unmapped offset, ``ahb_hsize`` other than 2,
       ``ahb_haddr[1:0]`` not 0
     - ERROR, two cycles
   * - access in its data phase when ``rst_fab_n`` falls
     - ``ahb_hreadyout`` rises at once and the access ends OKAY with
       ``ahb_hrdata`` 0. A register write is not done. A coefficient window
       write may have been done if it had already reached ``clk_acq``.
   * - access whose address phase is at an edge of ``clk_fab`` while
       ``rst_fab_n`` is low, or at one of the first two rising edges after it
       rises
     - OKAY, no wait state, ``ahb_hrdata`` 0; the access is not done

``ahb_htrans`` IDLE and BUSY get OKAY with no wait state in every cycle,
during a reset too. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are
ignored.

The slave is held in reset with the registers, from the fall of ``rst_fab_n``
to the second rising edge of ``clk_fab`` after it rises. Meanwhile it drives
``ahb_hreadyout`` high with OKAY in every cycle, whatever state its
flip-flops start in at power-up, and does no transfer. A master may start a
transfer from the third rising edge of ``clk_fab`` after ``rst_fab_n`` rises,
and every transfer from that edge on is done. Edges are counted here from the
first one that comes at least 1 ns after the pin changes, which the reset
synchronizers need to see the change.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - lane read and software access of the coefficient table, same cycle
     - the lane read goes first, the software access takes the next free
       cycle (at most two cycles later)
   * - line finder write and software read of the line table, same cycle
     - the write goes first, the read takes the next free cycle
   * - a point and a full sample FIFO
     - the point is dropped and joins the open gap
   * - a line record and no free record slot beyond the reservations
     - the record is dropped and counted
   * - ``sweep_start`` and fewer than three free record slots
     - the sweep is skipped and counted
   * - ``sweep_start`` less than 64 cycles after the last take
     - the start is refused, the running sweep goes on, and the refused
       sweep is counted as skipped
   * - a grid event and a full event queue
     - the point is dropped and joins the open gap
   * - ``rst_acq_n`` during a window access
     - the access ends with ERROR; a coefficient write may or may not have
       been done, so software writes it again, as it does a coefficient write
       that ``rst_fab_n`` meets
   * - ``rst_acq_n`` while a beat is offered
     - the beat is held until transferred, then no beat until the release is
       seen
   * - ``rst_fab_n`` during any access
     - the access ends as given under Responses
   * - a settings write while the handshake is busy
     - the newer value is sent when the handshake is free; the acquisition
       domain only ever sees register values that software wrote
