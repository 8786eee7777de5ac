Integration notes
=================

``saintes_acq`` is a flat hard block with its supply pins on TopMetal1 and
its signal pins on Metal2 to Metal4 along the edges given in
:doc:`interface`. TopMetal2 is left to the chip.

Clocks and resets
-----------------

``clk_acq`` is the ADC's sample clock and ``clk_fab`` the fabric clock. The
chip must treat them as asynchronous. Every path between them inside the
block is a synchronized crossing bounded to 8.0 ns. Both clocks run at 40 ns
in scan shift.

Each reset may be asserted at any time, alone or with the other, for at
least 8 cycles of each clock. A reset of the acquisition domain alone keeps
the registers and the coefficient table; software only needs to wait for
``STATUS.ACQ_READY`` before it starts the next sweep. A reset of the fabric
domain alone returns the registers to their reset values, so software
configures the block again.

Bring-up sequence
-----------------

1. Release both resets.
2. Write the 64 rows of the coefficient table through the coefficient window.
3. Write ``LOOP_CTRL``, ``D_INIT``, ``T_INIT``, ``REF_OFFSET``,
   ``LOCK_CTRL``, ``LINE_CTRL`` and ``SWEEP_POINTS``.
4. Set ``CTRL.ACQ_EN`` (and ``LINE_EN``) and wait for ``STATUS.ACQ_READY``.
5. Pulse ``sweep_start`` with the laser's sweep trigger.

The DMA engine takes 128-bit beats on the valid/ready stream. It must keep
up with 57.5 M points/s on average. The sample FIFO holds 1,024 points (about
18 us at full rate) to ride out short stalls. Points lost to a longer stall
are reported as gap records, never silently.

Port timing
-----------

The port budgets are those of the specification: ADC bus and sweep start
3.5 ns of input delay on ``clk_acq``; AHB-Lite and drain 4.0 ns in and 4.5 ns
out on ``clk_fab``; pass-through 5.0 ns in and out. They count from the mean
clock arrival at the block's port registers. Every input is registered at
its edge and every output comes straight from a flip-flop, with the skid
buffer behind ``drain_ready`` as the only logic at an input.

The pass-through bus enters on the south edge and leaves on the north edge
inside a 160 um channel free of macros, with exactly two ``clk_fab`` cycles
of latency.
