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

Consecutive copies are one status handshake apart, five to eight acquisition
clocks at the rated frequencies, and sweeps are accepted at least 60
acquisition clocks apart, so the sweep number changes at most once between two
copies. Bit 0 therefore decides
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

Verification
------------

The reference model of the metal revision records every change of ``ANCHORED``, ``LOCKED`` and the
sweep number, and lists each fall of ``LOCKED`` in mid-sweep. ``eco/metal/metal_cases.py`` copies
the base cases with the spans of ``LOCKED`` that the model gives (``lock.hex``) and writes five
cases of its own. The bench (``make metal-bench``, about a minute) runs the twelve base runs on
those cases, where five base cases lose lock in mid-sweep and must set the bit, and nine runs of
its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``lock_lost``
     - a loss with only bit 6 enabled sets the bit within 24 acquisition cycles and raises ``irq``;
       a later loss with every other source enabled and bit 6 disabled leaves ``irq`` low
   * - ``lock_clear``
     - a write of 1 to bit 6 in every fabric cycle across each loss: the set wins for one cycle
   * - ``lock_sweep_end``
     - four locked sweeps that end at ``SWEEP_POINTS`` set nothing
   * - ``lock_restart``, ``lock_restart_slow_fabric``
     - 60 restarts of a locked sweep, anchored at the earliest cycle allowed, set nothing; the
       second run has ``clk_fab`` at 15 ns, where the short unanchored gap always falls between
       two copies
   * - ``lock_acq_en``
     - ``ACQ_EN`` cleared in each locked sweep sets nothing
   * - ``lock_resets``
     - each reset alone and both together at their minimum length inside a locked span: nothing
       set, and the fabric reset returns the bit and its enable from 1 to 0
   * - ``lock_count_raise``
     - one locked sweep with ``K`` at 64, so that the lock count rises once in 128 cycles, and four
       ``LOCK_CTRL`` writes between its updates (``lock_writes.hex``): ``LOCK_COUNT`` raised above
       the count, lowered, set equal to it and raised one above it. After each raise ``LOCKED``
       reads 0 within 64 acquisition cycles with ``ANCHORED`` at 1 and the sweep number unchanged,
       and the bit is then set. ``irq`` rises for the first raise, with only bit 6 enabled, and
       stays low for the second, with every other source enabled. The other two writes set nothing.
   * - ``lock_count_zero``
     - ``LOCK_COUNT`` at 0 over 13 sweeps: two end at ``SWEEP_POINTS``, ten are restarted,
       ``ACQ_EN`` is cleared in the middle of the last, and four phase steps clear the lock count.
       ``STATUS`` is read all through the pass. ``LOCKED`` must equal ``ANCHORED`` in every read and
       agree with the model away from its changes, the bit stays 0, and ``irq`` stays low with only
       bit 6 enabled.

``make metal-bench-mutants`` runs ten bad variants, each on the run that must catch it:
``no_anchored`` (``lock_sweep_end``), ``no_sweep_number`` (``lock_restart_slow_fabric``),
``clear_wins`` (``lock_clear``), ``no_reset`` (``lock_resets``), ``no_irq``, ``no_enable`` and
``rising_lock`` (``lock_lost``), ``base_id`` (``registers``), ``count_at_take``
(``lock_count_raise``) and ``zero_count_as_one`` (``lock_count_zero``). All ten are caught. At
10 ns the restart cases catch ``no_sweep_number`` with some seeds only, which is why the 15 ns run
exists.

The first eight alter the change itself. A raise reaches the change as an ordinary fall of
``LOCKED``, and with ``LOCK_COUNT`` at 0 the change sees ``LOCKED`` equal to ``ANCHORED``, so what
the two ``LOCK_COUNT`` runs add is a check of ``LOCKED`` itself. The last two variants therefore
alter the loop's lock compare: ``count_at_take`` latches ``LOCK_COUNT`` at the take, as ``K`` is
latched, and ``zero_count_as_one`` reads a ``LOCK_COUNT`` of 0 as 1, as ``K`` and ``LINE_WIDTH``
are read. Both pass every other run of the bench.

Implementation
--------------

The change is kept in ``eco/metal/`` and applied by make to copies, as the
guard revision's is (:doc:`guard`, Implementation):

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the register file of this document: ``ID_REVISION`` 0x03, the four
       registers, the set and clear terms, bit 6 of both reads and of ``irq``;
       bit 6 of the two reads enters through the kept AND-OR's tied inputs
       (``metal_read_hook`` gains two inputs), as the change wires it, and
       not through the read multiplexer (Read path below)
   * - ``model.patch``
     - the same change in the reference model
   * - ``tb.patch``, ``metal_cases.py``, ``mutants/``
     - the bench runs of Verification above, their generated cases and the
       bad variants that they must catch
   * - ``metal_logic.sv``
     - the change as logic between nets of the base: its inputs are register
       outputs and ``ahb_hwdata[6]``, its outputs the D pins of the four
       spare flops and the tied inputs of the hooks ahead of ``hrdata_q[6]``
       and ``irq_q``
   * - ``metal_synth.tcl``
     - maps ``metal_logic.sv`` with abc on the spare clusters' gate kinds only
   * - ``metal.tcl``
     - the routed stage
   * - ``metal.mk``, ``bench.mk``, ``route.mk``
     - the make targets

``make metal-rtl`` writes the patched copies and ``build/metal/design_metal.json``,
the design file that the sign-off reads.

Hooks in the base
~~~~~~~~~~~~~~~~~

The base revision keeps three hooks for this change (``rtl/metal_hook.sv``):

.. list-table::
   :header-rows: 1

   * - Hook
     - In the base
   * - ``u_regs.read_irq_status``, ``u_regs.read_irq_enable``
     - nets that are 1 in a cycle in which a read of ``IRQ_STATUS`` or
       ``IRQ_ENABLE`` is taken (the register file idle, a valid and aligned
       32-bit read of that offset)
   * - ``u_regs.u_hrdata_hook``
     - ahead of the D pin of ``hrdata_q[6]``, an ``sg13g2_a221oi_1`` and an
       inverter that give bit 6's read value ORed with each strobe ANDed
       with an input on a ``sg13g2_tielo`` of its own (``A2`` and ``B2``)
   * - ``u_regs.u_irq_hook``
     - ahead of the D pin of ``irq_q``, an ``sg13g2_or2_1`` whose input
       ``B`` is on a ``sg13g2_tielo`` of its own

Three dry runs on the base set them (``runs/metal_dry_run.rst``). Without
the strobes, the read decode of 21 AHB and phase nets took the change to 47
spare gates from 11 clusters, and ``hrdata_q[6]`` went from +0.746 to -0.007
ns on the placed base. With the strobes, the change's OR at the D pin, two
spare x1 gates in two clusters, took the read path from +0.318 to -0.799 ns
after the clock tree. With a kept OR there, the strobes' own drivers, which
drove nothing in the base and so were never sized, took it from +1.163 to
-0.755 ns. With the AND-OR the strobes stay inside the base's cells, which
its flow places and sizes, and the change drives only the two tied inputs
with ``LOCK_LOST`` and its enable after this cycle's write. It maps to 16
gates.

Read path
~~~~~~~~~

The read strobes decode the register file's transfer phase as its idle value,
while the read multiplexer takes a read in its default branch, which is any
phase but the other three. Synthesis codes the phase one-hot, so the two differ
in states that the register file never reaches (two phase bits set, or none).
The first sign-off of the metal revision (run r24) took bit 6 of both reads
through the read multiplexer in the RTL, and its equivalence check found
``hrdata_q[6]``'s next state different from the routed change, which takes it
through the strobes, from such a state. The RTL patch therefore wires the two
read values into the kept AND-OR's tied inputs, as the change does, and leaves
the read multiplexer's bit 6 as the base has it. In every reachable state the
two forms read the same; the bench runs and bad variants of Verification above
were run again on the patched RTL and gave the same results.

Routed stage
~~~~~~~~~~~~

``make metal METAL_BASE=DIR METAL_ROUTE=DIR`` applies the change to the base
revision's routed database in ``METAL_BASE`` (default ``build/flow``), which
must hold ``7_route.odb`` and ``scan_chains.txt``. Nothing is written there.
The steps are:

#. The metal revision's RTL (the patched copies) is synthesized by the flow's
   own script into ``1_synth.v``, the netlist that the sign-off's equivalence
   check compares with.
#. ``metal_synth.tcl`` maps ``metal_logic.sv`` on the spare gate kinds
   (NAND2, NOR2, AND2, OR2, XOR2, MUX2, AOI21, OAI21 and the inverter).
#. ``metal.tcl`` reads the routed base and finds every net that the change
   reads by the pin that drives it. The four registers are the free
   ``clk_fab`` spare flops nearest to the hook ahead of ``hrdata_q[6]``,
   since the read values end on the read path and the interrupt term has
   most of a cycle to spare. The gates
   are taken in order of how many of their connections are already placed,
   each from the free spare of its kind nearest to those connections. A
   spare's inputs leave their ties for the change's nets, and the tied inputs
   of the two hooks move to the change's terms. The read pins of ``ID`` bit 1
   move from its tie pair's low output to its high output, so that ``ID``
   reads 0x5341_0003. A base net that the change reads and that would then
   drive more than eight pins, the kit's fanout limit, keeps its base loads,
   and a spare ``buf_4`` beside the change's gates drives theirs (run r24:
   ``u_regs.write_index_q[2]`` and an input buffer of the AHB bus, which
   already drove eight). Each used flop's ``RESET_B`` leaves its tie for
   the fabric reset net of ``irq_q``, or for a spare ``buf_4`` driven from it
   where that net's driver would exceed eight loads. Spare flops that the
   base's repair sized up (four ``sg13g2_sdfrbpq_2`` in run r24, on long scan
   hops) are not taken.
#. Only the nets whose pins changed, the ties' nets among them, lose their
   wires and are routed again (incremental global routing, then detailed
   routing). A changed net that fails the router's antenna check takes the
   free spare diode nearest to each of its inputs and is routed again, up to
   three rounds. No cell is added, removed, moved or resized, fill included:
   the stage compares every instance with its start and stops otherwise.
#. The block is extracted as the flow's final stage extracts it, the
   change's endpoints and each clock's worst slack are reported at the
   sign-off corners, and ``7_route.odb``, DEF, netlist and GDS are written to
   ``METAL_ROUTE`` (default ``build/metal_route``).

Sign-off
~~~~~~~~

``signoff/saintes_acq_metal.toml`` includes the specification's limits
unchanged. Its ``[frozen]`` section compares the metal revision with the
base's routed database and keeps the base layers (every cell, fill included,
in its place), the placement, the clock tree, ports, pins, pin order, outline
and the TopMetal1 grid, with goals of 0 on cells added, removed, resized and
moved. ``make signoff-metal`` builds the stage, the revision's views, runs the
sign-off with the release bars and the project's own checks on the revision's
layout: scan shift through every chain (the used spare flops among them),
four-state, TopMetal2, the clock report, clock-path slew and the view checks.
