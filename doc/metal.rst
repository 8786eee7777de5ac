Loss-of-lock interrupt (metal revision)
=======================================

The metal revision of ``saintes_acq``, ``saintes_acq_metal``, raises an
interrupt when the tracking loop loses lock in the middle of a sweep. In the
base revision software must poll ``STATUS`` for that. The revision is made on
the base revision's routed database with metal and via layers only: it uses
the base's spare cells (:doc:`physical`, "Spare cells and the revision
field") and adds, removes, moves or resizes no cell, fill included.

Everything not described here behaves as in :doc:`spec` and :doc:`interface`.
The metal revision does not carry the mode-hop guard of :doc:`guard`.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - ``IRQ_STATUS`` (0x030)
     - 6
     - ``LOCK_LOST``
     - W1C
     - 0
     - the loop lost lock in mid-sweep
   * - ``IRQ_ENABLE`` (0x034)
     - 6
     - ``LOCK_LOST``
     - RW
     - 0
     - enables ``LOCK_LOST`` onto ``irq``
   * - ``ID`` (0x000)
     - 7:0
     - ``REVISION``
     - RO
     - 0x03
     - the metal revision; ``ID`` reads 0x5341_0003

Bit 6 of both registers is unused in the base and guard revisions and reads 0
there.

Setting ``LOCK_LOST``
---------------------

The fabric domain holds a copy of the acquisition domain's status, renewed
continuously by the status handshake (Registers in :doc:`interface`). As for
the other status interrupts, two status values are compared only when both
the previous cycle's copy and this cycle's copy are valid, so a copy that a
reset of either domain clears or refills sets nothing.

``LOCK_LOST`` is set in a cycle in which

- ``LOCKED`` was 1 in the previous cycle's copy and is 0 in this cycle's copy,
- ``ANCHORED`` is 1 in this cycle's copy, and
- the sweep number is the same in both copies.

Consecutive copies are one status handshake apart, five or six acquisition
clocks, and sweeps are accepted at least 64 acquisition clocks apart, so the
sweep number changes at most once between two copies. Bit 0 therefore decides
"the same", and the implementation keeps that bit only.

The conditions make the bit mean a loss of lock in the middle of a sweep.
``LOCKED`` is ``ANCHORED`` with the lock count at ``LOCK_COUNT``, so at the
normal end of a sweep (the grid index reaches ``SWEEP_POINTS``, or the sweep
ends at ``sweep_start``), on a restart by ``sweep_start``, and when ``ACQ_EN``
is cleared, ``LOCKED`` and ``ANCHORED`` fall in the same acquisition clock and
nothing is set. On a restart ``ANCHORED`` can be 0 for fewer clocks than the
copy spacing, so two copies can show a locked, anchored sweep N followed by an
unlocked, anchored sweep N + 1. The sweep number keeps that from setting the
bit. A reset of either domain sets nothing: the fabric reset clears the bit and
its enable, and the acquisition reset clears ``LOCKED`` and ``ANCHORED``
together and refills the copy.

A loss is seen only when ``LOCKED`` stays 1 and then 0 long enough to reach a
copy each. With ``LOCK_COUNT`` at 0 ``LOCKED`` follows ``ANCHORED`` and the bit
is never set, and raising ``LOCK_COUNT`` above the lock count in mid-sweep
takes ``LOCKED`` to 0 and sets the bit.

A write of 1 to ``IRQ_STATUS`` bit 6 clears the bit; a set in the same cycle
wins, as for bits 0 to 5. A read of ``IRQ_STATUS`` or ``IRQ_ENABLE`` returns
the value after the write of the same cycle, as for the other bits.

Interrupt
---------

``irq`` is ``IRQ_STATUS & IRQ_ENABLE`` reduced by OR over bits 0 to 6, from a
register, so it rises one cycle after ``LOCK_LOST`` is set with its enable at
1, and not at all with the enable at 0.

Registers of the change
-----------------------

Four ``clk_fab`` registers, each reset by the fabric reset:

.. list-table::
   :header-rows: 1

   * - Register
     - Next value
   * - previous ``LOCKED``
     - ``LOCKED`` of this cycle's copy
   * - previous sweep number bit 0
     - sweep number bit 0 of this cycle's copy
   * - ``LOCK_LOST``
     - ``(LOCK_LOST & !clear) | set``
   * - ``LOCK_LOST`` enable
     - the written bit 6 on a write to ``IRQ_ENABLE``, else unchanged

All four are clocked by the ungated ``clk_fab``, since in the routed base they
are four of the spare flops beside the register file, which sit on ungated
clock leaves. Each one's reset pin is moved from its tie to the fabric reset
net.
