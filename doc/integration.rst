Integration notes
=================

``saintes_acq`` is a flat hard block of 2,790.72 x 1,753.92 um in IHP SG13G2.
Its signal pins lie on the die edges on Metal2 and Metal3 as :doc:`interface`
places them, its supplies are the TopMetal1 straps, and TopMetal2 above it is
left to the chip. It is delivered in three revisions with the same outline,
pins, clock tree, macros and power grid. The guard and metal revisions are
both made on the base revision's routed database, and neither contains the
other's change.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 44

   * - Revision
     - ``ID``
     - Routed database
     - Contents
   * - base (``saintes_acq``)
     - 0x5341_0001
     - ``build/flow``
     - the frozen RTL with spare cells, without the mode-hop guard
   * - guard (``saintes_acq_eco``)
     - 0x5341_0002
     - ``build/eco_route``
     - the change order of :doc:`guard`, applied to the base as an ECO
   * - metal (``saintes_acq_metal``)
     - 0x5341_0003
     - ``build/metal_route``
     - the loss-of-lock interrupt of :doc:`metal`, made from the base's
       spare cells with metal and vias only

The figures below come from run r29 of release 1.2. Run r28 built the base
revision from synthesis with the RTL of commit ``f019b21`` and the flow of
``8909f00``. Run r29 took its database up to the useful-skew stage, where the
stage digests of the two runs are equal, and ran the last-repair stage, the
route and the GDS again at commit ``06a057f``. The base revision's views,
built on that database, are those committed at ``d9a85c0``, and its sign-off
with the release bars passed. The metal revision was made on run r29's base
and passed the same sign-off. Where no sign-off output gives a figure, it was
measured with OpenSTA or the project's own scripts on run r29's databases and
views, and the text says so. The guard revision's change order was made on
run r29's base too. All three revisions passed sign-off with the release bars.

Views
-----

``make views`` writes the hand-off views of each revision that has a routed
database: the base revision from ``$(FLOW_BUILD)`` into ``build/views/base``,
the guard revision from ``build/eco_route`` into ``build/views/guard`` and the
metal revision from ``build/metal_route`` into ``build/views/metal``. The make
variables ``VIEWS_BASE``, ``VIEWS_GUARD``, ``VIEWS_METAL`` and ``VIEWS_BUILD``
move these folders. A revision without a routed database is skipped, and
``make views`` fails when none has one. The views follow the content
of the database, the GDS and the scripts in ``flow/views/``, and they are
written again only when that changes.

The abstract, the three timing models and the two SDC files of each revision
are committed under ``views/base``, ``views/guard`` and ``views/metal``
(``make views-commit``). Those of all three revisions are built from run r29's
databases. The sign-off's ``rebuilt`` check compares them with the views just
built by ``make views-base``, ``make views-guard`` and ``make views-metal``,
and in run r29's release sign-offs all six files of each were equal.
The three revisions' committed abstracts are equal byte for byte. The GDS, the
netlists and the SPEF files are large and are rebuilt by ``make views`` rather
than committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``saintes_acq.gds``
     - the stream of the routed block, standard cells and macros included
   * - ``saintes_acq.lef``
     - abstract: signal pins on their edges, ``VDD`` and ``VSS`` on the
       TopMetal1 straps, obstructions over the whole block on Metal1 to
       Metal5 and none above
   * - ``saintes_acq_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - timing models of the functional mode, one for each corner
   * - ``saintes_acq.v``
     - netlist without fill cells and antenna diodes (the block has no tap
       cells), for simulation and timing with the models of the kit
   * - ``saintes_acq.pg.v``
     - netlist with every cell and with the supply connections, for LVS and
       for timing with the SPEF
   * - ``saintes_acq_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - parasitics of each corner, which name the antenna diodes, so they go
       with ``saintes_acq.pg.v``
   * - ``saintes_acq_func.sdc``, ``saintes_acq_shift.sdc``
     - the block's constraints of each mode, in one file each, with every
       value resolved and nothing sourced

The abstract is written by OpenROAD's ``write_abstract_lef
-bloat_occupied_layers``, which covers every used layer, and the TopMetal1
obstruction is then removed, because TopMetal1 holds only the supply
straps. The netlists leave out cells by their LEF class (``CORE SPACER``,
``CORE WELLTAP``, ``CORE ANTENNACELL``).

The kit's OpenRCX rules hold a single model. The block is extracted once
with them and with the via resistances of sign-off (``rcx_rules`` and
``via_ohms`` in ``flow/config.tcl``), which gives the typical SPEF. Sign-off
derives its slow and fast parasitics from that one extraction by scaling the
capacitance unit by 1.12 and 0.88, with the resistance unchanged, and the
views do the same. In run r29 the three files of each revision equal
sign-off's own in every line but the date.

Each timing model is written by ``write_timing_model`` in an OpenROAD
session that loads only its own corner's Liberty (cells and macros) and
SPEF. With several corners loaded, the fast model would take the slow
corner's clock-to-output and hide hold misses at the chip. The session reads
the functional constraints with no driving cell on ``clk_acq`` and
``clk_fab``, since that cell would be counted into every arc. The models
carry the block's 5% derates and its clock insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``, so the chip must time
the block with propagated clocks. Each arc holds one table, used for both
early and late paths. ``VDD`` and ``VSS`` appear as plain pins.

The stand-alone SDC of each mode is written from the mode's SDC after it is
read on the routed database with every corner and its parasitics loaded. The
files that it sources from ``constraints/`` are copied in, the helper that
sign-off supplies is dropped, and each port budget names the register whose
clock pin it counts from (``-reference_pin``). That register is the one
nearest the mean clock arrival over all three corners, so it can differ
between revisions, and the SDC files of the three revisions differ in these
names only. In run r29 they are:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Revision
     - ``clk_acq``
     - ``clk_fab``
   * - base
     - ``u_resampler.g_lane[3].u_lane.previous_sum[17]_reg/CLK``
     - ``u_tables.held_q[19]_reg/CLK``
   * - guard
     - ``u_resampler.g_lane[3].u_lane.previous_sum[17]_reg/CLK``
     - ``u_tables.held_q[19]_reg/CLK``
   * - metal
     - ``u_resampler.g_lane[3].u_lane.previous_sum[17]_reg/CLK``
     - ``u_tables.held_q[18]_reg/CLK``

Sign-off reads the mode's SDC in one session for each corner and so may pick
another register at each corner (on the base in run r29,
``u_resampler.g_lane[4].u_lane.current_carry[26]_reg`` for ``clk_acq`` and
``u_tables.held_q[18]_reg`` for ``clk_fab`` at the slow corner), which moves
the budgets by the difference of the two arrivals.

Checks
~~~~~~

``make views-check`` checks the views of each revision and writes
``check.txt`` in its folder. Every check runs even when an earlier one fails,
and a check that stops without a result fails.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Check
   * - every file
     - exists
   * - GDS
     - KLayout reads it, its one top cell is ``saintes_acq``, its outline
       equals the abstract's size, every pin of the abstract has a label,
       and ``VDD`` and ``VSS`` are labelled on TopMetal1
   * - abstract
     - OpenROAD reads it with the netlist without physical cells: class
       ``BLOCK``, one pin for each port with the port's direction, on
       Metal2 to Metal4 at an edge, no pin without a port, ``VDD`` and
       ``VSS`` only on TopMetal1, and obstructions on Metal1 to Metal5 only
   * - netlists
     - each links, the first without fill or antenna cells and the second
       with them
   * - SPEF
     - OpenSTA reads each on the netlist with physical cells without a
       warning, and every net that has a load is annotated
   * - SDC
     - OpenSTA reads each on the netlist without physical cells without a
       warning, and ``write_sdc`` then gives exactly what it gave for the
       mode's own SDC on the routed database
   * - Liberty
     - OpenSTA reads each without a warning and links it under a top that
       wires every port of the netlist, with ``VDD`` and ``VSS`` as its only
       extra pins. Every output has a clock-to-output arrival, and at the
       fast corner each output's arrival is earlier than at the slow corner

``make views-check-broken`` copies the base views to
``build/views/broken`` with one fault in every kind of view except the
netlists, and must fail. The GDS is left out, the ``irq`` pin is deleted
from the abstract, the typical SPEF is cut after 30 MB, ``irq`` is renamed
in the functional SDC, and the fast model is replaced by the slow one under
the fast library's name, which is what a session with both corners loaded
gives.

In run r29, at the default four threads and beside the other revisions'
stages and sign-offs, the steps of ``make views`` took on each revision:
abstract and netlists 14 to 19 s, parasitics 38 to 53 s, each SDC session 91
to 125 s and each model 30 to 42 s. ``make views-check`` passed
all 26 items on each revision's views. ``make
views-check-broken`` is not part of sign-off. On run r29's base views it
failed 6 items in 98 s at two threads, one for each fault and one more for
the GDS that could not be read::

   FAIL exists: .../broken/saintes_acq.gds not found
   FAIL gds: Unable to open file: .../broken//saintes_acq.gds (errno=2) in Layout.read
   FAIL lef/pins: 709 signal pins for 710 ports; missing: irq
   FAIL sdc/func: ... Warning 366: saintes_acq_func.sdc line 57, port 'irq_out' not found.
   FAIL spef/typ_1p20V_25C: ... Error: 1670 ... line 1288639, syntax error
   FAIL clock_to_output/fast_against_slow: latest output 3.771 ns at fast, 3.771 ns at slow; ...

Supplies and TopMetal2
----------------------

``VDD`` and ``VSS`` are TopMetal1 straps 4 um wide that run the full height
of the block, 100.8 um apart for each net. ``VSS`` has 28 straps from x =
28.08 um and ``VDD`` 27 from x = 78.48 um (left edges), so the two nets
alternate every 50.4 um. The chip's grid joins them from TopMetal2 with
TopVia2 wherever it crosses them. The block draws nothing on TopMetal2,
which the project's own check ``check-topmetal2`` confirms (no shape on
layer 134 in the GDS of any of the three revisions in run r29).

The chip's TopMetal2 over the block must meet the kit's rule TM2.bR: two
TopMetal2 lines that run side by side for more than 50 um, where one of them
is wider than 5 um, must be at least 5 um apart. This holds for the chip's
power straps and rings as for its signals.

The specification's limit of 3% static drop applies to each rail from the
chip's supply to the cells, so it is shared between the chip and the block.
Fed at its TopMetal1 pins, the block's own drop in run r29 is 0.145%
(1.74 mV) on ``VDD`` and 0.187% (2.24 mV) on ``VSS`` at the sign-off workload
of 140.2 mW, so the chip's grid may drop up to 2.81% of the supply at the
block's straps. The metal revision's sign-off gives the same drops at the
same workload. The guard revision's sign-off gives the same drops at
140.4 mW.

Clocks
------

``clk_acq`` (115 MHz, the ADC's sample clock) and ``clk_fab`` (100 MHz, the
fabric clock) are asynchronous. Every path between them inside the block is
a synchronized crossing bounded to 8.0 ns, so the chip must not time them
against each other either. Both run at 40 ns in scan shift.

Each clock enters the block at its own edge (``clk_acq`` west, ``clk_fab``
east) and drives its own tree. The table gives the late arrival at the
register clock pins from the block's clock pin, with extracted wires and the
functional SDC's derates, from the project's clock report of the base
revision in run r29. The mean is the insertion delay, and the skew is the
largest less the smallest arrival. The tree has 7,563 register clock pins on
``clk_acq`` and 2,318 on ``clk_fab``, and 11 and 9 macro clock pins. The
macros' clock pins are tapped 0.34 to 0.82 ns ahead of the registers (mean
against mean).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers min / mean / max (ns)
     - Skew (ns)
     - Macro clock pins, mean (ns)
   * - ``clk_acq``
     - slow
     - 2.296 / 2.541 / 2.976
     - 0.680
     - 1.724
   * - ``clk_acq``
     - typical
     - 1.508 / 1.692 / 2.026
     - 0.518
     - 1.160
   * - ``clk_acq``
     - fast
     - 1.046 / 1.199 / 1.465
     - 0.420
     - 0.832
   * - ``clk_fab``
     - slow
     - 1.985 / 2.076 / 2.494
     - 0.509
     - 1.321
   * - ``clk_fab``
     - typical
     - 1.321 / 1.377 / 1.726
     - 0.406
     - 0.887
   * - ``clk_fab``
     - fast
     - 0.918 / 0.974 / 1.276
     - 0.359
     - 0.636

The chip's tree must allow for this insertion delay where its own registers
exchange data with the block. The timing models carry it, so the chip's tree
is balanced against the models with propagated clocks.

Port timing
-----------

The port budgets are the specification's, counted from the mean clock
arrival at the block's registers. The chip must meet them at every corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``adc_data``, ``adc_valid``, ``sweep_start``
     - ``clk_acq``
     - 3.5 ns
     -
   * - AHB-Lite inputs, ``drain_ready``
     - ``clk_fab``
     - 4.0 ns
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``drain_data``,
       ``drain_kind``, ``drain_valid``, ``irq``
     - ``clk_fab``
     -
     - 4.5 ns
   * - ``pt_in``, ``pt_out``
     - ``clk_fab``
     - 5.0 ns
     - 5.0 ns

Minimum input and output delays are 0. Each port is driven by a
``sg13g2_buf_4`` and loaded with 20 fF in the block's constraints. Every
input is registered at its edge, with the skid buffer behind ``drain_ready``
as the only logic at an input. Every output is driven by a flip-flop through
an output buffer. ``ahb_hreadyout`` also passes an inverter between the two,
because its register resets high and is built from a flip-flop that resets
low, and 30 bits of ``pt_out`` pass a delay cell (``sg13g2_dlygate4sd3``).
The pass-through bus has exactly two ``clk_fab`` cycles of latency.

The timing models give what the ports need at the block's clock pins. The
table gives the worst setup and hold of each group of inputs and the range of
clock-to-output at 20 fF with propagated clocks, from the earliest early
arrival to the latest late arrival. All are counted from the clock edge at the
block's clock pin. They were measured with OpenSTA on run r29's base models,
each linked under a top that wires every port. ``ahb_haddr[31:12]``,
``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and ``ahb_htrans[0]`` reach
no register and have no arc. The metal revision's models give the same
figures within 0.001 ns but for the setup of the AHB-Lite inputs at the slow
corner, 3.182 ns. The guard revision's models give the same figures within
0.004 ns but for the AHB-Lite ports, whose setup is 3.257 / 1.107 ns, whose
hold is 1.048 ns at the slow corner and whose clock-to-output is 2.535 to
3.335 / 1.099 to 1.361 ns. No port path misses its budget in run r29's
sign-offs of any revision.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow / fast (ns)
     - Hold, slow / fast (ns)
     - Clock to output, slow / fast (ns)
   * - ``adc_data``, ``adc_valid``, ``sweep_start``
     - 0.856 / 0.282
     - 1.676 / 0.748
     -
   * - AHB-Lite inputs, ``drain_ready``
     - 3.156 / 1.038
     - 1.071 / 0.527
     -
   * - ``pt_in``
     - -0.088 / -0.140
     - 0.878 / 0.423
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     -
     -
     - 2.480 to 3.299 / 1.083 to 1.360
   * - ``drain_data``, ``drain_kind``, ``drain_valid``, ``irq``
     -
     -
     - 2.398 to 2.789 / 1.058 to 1.219
   * - ``pt_out``
     -
     -
     - 2.295 to 2.950 / 1.011 to 1.285

The resets are asynchronous inputs. Their paths to the synchronizers are
bounded to 8.0 ns, and the models give their release a setup arc only.

Resets
------

``rst_acq_n`` and ``rst_fab_n`` are active low. Each may be asserted at any
time, alone or with the other. A pin clears the registers that it alone resets
as soon as it falls (the drop counts for ``rst_acq_n``, the registers, the AHB
slave and ``drain_valid`` for ``rst_fab_n``). The rest of both domains sees
each pin through two-flop synchronizers, assertion included, and is cleared
at the second or third edge of its own clock. Both pins are released through
two-flop synchronizers. The minimum assertion is 8 cycles of ``clk_acq`` and
8 cycles of ``clk_fab`` (80 ns at the functional periods), with both clocks
running. The AHB-Lite slave is held in reset with the registers until the
second rising edge of ``clk_fab`` after ``rst_fab_n`` rises, and drives
``ahb_hreadyout`` high with OKAY meanwhile, also through a reset held from
power-up. A transfer that it meets then is answered OKAY and not done, so the
master starts its first transfer at the third rising edge of ``clk_fab`` after
the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_acq_n`` alone
     - The acquisition domain is cleared and the FIFOs are emptied. The
       registers and both tables keep their contents. A beat already offered
       is held until it is transferred, then ``drain_valid`` stays low, and
       window accesses and reads of ``STATUS``, ``PERIOD`` and ``DROPS`` answer
       ERROR, until
       ``STATUS.ACQ_READY`` is 1 again.
   * - ``rst_fab_n`` alone
     - The registers return to their reset values and the running sweep is
       abandoned without an end record. Software configures the block again.
       The tables keep their contents.
   * - both
     - both of the above

Bring-up
~~~~~~~~

1. Assert both resets for at least the minimum length with both clocks
   running, and release them.
2. Poll ``STATUS`` until it answers OKAY with ``ACQ_READY`` at 1.
3. Write the 64 rows of the coefficient table through the coefficient window.
4. Write ``LOOP_CTRL``, ``D_INIT``, ``T_INIT``, ``REF_OFFSET``,
   ``LOCK_CTRL``, ``LINE_CTRL`` and ``SWEEP_POINTS``.
5. Set ``CTRL.ACQ_EN`` (and ``LINE_EN``).
6. Pulse ``sweep_start`` with the laser's sweep trigger.

The DMA engine takes 128-bit beats on the valid/ready stream and must keep up
with 57.5 M points/s on average. The sample FIFO holds 1,024 points (about
18 us at full rate) to ride out short stalls. Points lost to a longer stall
are reported as gap records.

Scan test
---------

Scan replaces every flip-flop and stitches eight chains, none of which
crosses a clock domain, so the chains need no lockup latches. With
``test_mode`` at 1 the reset synchronizers are bypassed (the reset pins act
directly), every clock gate is open and the macros' enables are held off.
``scan_en`` at 1 selects shift. The tester shifts at 25 MHz (40 ns) on both
clocks, and the shift mode's SDC gives every port 20 ns of the cycle outside
the block, with minimum delays of 0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Side
     - Length (run r29, base)
   * - 0, 2, 4
     - ``clk_acq``
     - ``scan_in[0]``, ``scan_in[2]``, ``scan_in[4]`` and the same
       ``scan_out``
     - west
     - 1,260 each
   * - 1, 3, 5
     - ``clk_acq``
     - ``scan_in[1]``, ``scan_in[3]``, ``scan_in[5]`` and the same
       ``scan_out``
     - west
     - 1,261 each
   * - 6, 7
     - ``clk_fab``
     - ``scan_in[7:6]``, ``scan_out[7:6]``
     - east
     - 1,159 each

The chains include the base's spare flops (:doc:`physical`, "Spare cells and
the revision field"). The order of each chain, from ``scan_in`` to
``scan_out``, is written by the flow to ``scan_chains.txt`` beside the routed
database. In run r29 the project's scan shift check shifted every chain of
each revision at its listed length. In the functional mode ``test_mode`` and
``scan_en`` must be held at 0, and the scan ports then carry the budgets of
their side.

Guard revision
--------------

The guard revision adds the mode-hop guard of :doc:`guard`. Its changes at
the ports and registers are the field ``GUARD_THRESHOLD`` and the revision:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``LOOP_CTRL`` (0x008)
     - 29:24
     - ``GUARD_THRESHOLD``
     - RW
     - 0
     - threshold in 1/64 sample; 0 disables the guard
   * - ``ID`` (0x000)
     - 7:0
     - ``REVISION``
     - RO
     - 0x02
     - the guard revision; ``ID`` reads 0x5341_0002

The field reads 0 in the base and metal revisions. With it at 0 the guard
revision behaves exactly as the base revision apart from ``ID``, so the same
software runs on both. With the guard in use, the axis records may also carry
invalid spans (record type 5, with the gap record's layout) in place of gaps,
and the invalid points count as dropped points.

The change order keeps the clock tree, the macros, the ports and the power
grid frozen, so the guard revision's abstract, GDS outline, supply straps
and pins equal the base revision's. Its netlists, SPEF and timing models
differ, and its SDC files can differ in the reference registers only (in run
r29 they equal the base's). Its new registers join existing clock leaves and
scan chains, so chains grow by the registers that the guard adds. Its views and
chain list come from the guard revision's own routed database in
``build/eco_route``. In run r29 the guard revision's scan chains 1, 2 and 6
are longer than the base's by 1, 17 and 12 registers (1,262, 1,277 and
1,171), and its abstract equals the base's byte for byte. Its clock report
gives 7,581 ``clk_acq`` and 2,330 ``clk_fab`` register clock pins, 18 and 12
more than the base. Its mean arrivals are within 1 ps of the base's at every
corner and its other clock figures within 19 ps.

Metal revision
--------------

The metal revision adds the loss-of-lock interrupt of :doc:`metal`. It does
not contain the mode-hop guard. Its changes at the ports and registers are
bit 6 of two registers and the revision:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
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

Bit 6 of both registers reads 0 in the base and guard revisions. With
``IRQ_ENABLE`` bit 6 at 0, ``irq`` behaves as in the base revision, although
``IRQ_STATUS`` bit 6 can still read 1 after a loss of lock.

The revision is made on the base's routed database with metal and vias only,
and no cell is added, removed, moved or resized, fill included. Its abstract,
GDS outline, supply straps, pins and clock tree therefore equal the base
revision's. In run r29 its abstract equals the base's byte for byte, and its
clock report gives the base's register and macro clock pin counts with every
figure within 2 ps of the base's. Its netlists, SPEF and timing models
differ, and its SDC files differ in the reference registers only. Its
sign-off in run r29 compared it with the base's routed database and found
every cell, fill included, in its place with its size, and the clock tree,
ports, pins, outline and TopMetal1 grid unchanged.

The four registers of the change are spare ``sg13g2_sdfrbpq_1`` flops of the
base, which sit on ungated ``clk_fab`` leaves and were stitched into the
base's chains by its flow. The change moves their ``D`` and ``RESET_B`` pins
off their ties and leaves their scan connections alone, so the metal
revision's chain list is the base's. In run r29 they are
``spare_25_flop_0`` to ``spare_25_flop_3`` in chain 6, and the metal
revision's ``scan_chains.txt`` equals the base's line for line. Its views
come from its own routed database in ``build/metal_route``.
