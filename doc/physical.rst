Physical design
===============

The block is placed as the plan's Floorplan section draws it: a west zone for the input stage,
the crossing detector, the line finder and the tables, two columns of sample banks facing each other in pairs
across the lanes' corridors, a pass-through channel between the columns, and an east zone for the
drain and the register file. Every number below is a setting in ``flow/config.tcl`` under
``# floorplan``, and ``flow/floorplan.tcl`` fails when a stack, halo, zone or channel does not fit
the outline.

Outline
-------

Utilization counts standard cells and macros over the core, with every flop counted as its scan
twin. The outline was fixed at RTL freeze from the netlist of the final RTL (``TAPS`` = 3), as
``build/flow/reports/floorplan.txt`` reports it, at 52% starting utilization and 1.6 to 1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Macros, 9 x 685.49 x 219.77 um and 2 x 784.48 x 64.36 um
     - 1.457 mm2
   * - Standard cells after scan replacement
     - 1.038 mm2
   * - Core at 52% utilization and 1.6 to 1
     - 4.797 mm2, 2,770.4 x 1,731.5 um
   * - Core on the site grid, 5,772 sites by 458 rows
     - 2,770.56 x 1,731.24 um (52.0%)
   * - Die, with 10.08 um and 11.34 um margins on the site grid
     - 2,790.72 x 1,753.92 um, 4,894,700 um2

The standard cells came out at 1.60 times the plan's 0.65 mm2, so the core is 18% larger than the
plan's 4.05 mm2. The bank stack below needs 1,729.1 um of height with its end halos, which the
core's 1,731.24 um holds with 16.1 um at each end.

Bank stack and corridors
------------------------

A column holds, from south to north, bank 0 (MX), a corridor, bank 1 (R0), the middle gap,
bank 4 (MX), a corridor and bank 5 (R0). The east column holds banks 2, 3, 6 and 7 in the same
order. Each pair faces its pins into the corridor that holds its two lanes and their write
logic.

The corridor is 380 um from pin edge to pin edge, which leaves 300 um between the 40 um pin-edge
halos, or 0.215 mm2 of rows for two lanes. The resampler and the FIFO writer hold 4,603 of the
9,440 registers, and the corridors together take about 0.86 mm2 of rows, so the lanes sit at
about 50% density. The stack is 4 x 219.77 + 2 x 380 + 60 = 1,699.1 um, which leaves 16.1 um at
each end for the 15 um end halos. The 60 um middle gap keeps 30 um of rows between its two side
halos for the coefficient and event copies.

Zones and channel
-----------------

.. list-table::
   :header-rows: 1

   * - Zone
     - Width (um)
     - Contents
   * - West
     - 815.0
     - axis bank (R0, top), coefficient table (R0), line table (MX, bottom), input stage, crossing detector, line finder
   * - Bank column
     - 715.49
     - 685.49 um banks with 15 um side halos
   * - Pass-through channel
     - 160.0
     - both pass-through stages, free of macros from the south to the north edge
   * - Bank column
     - 715.49
     -
   * - East
     - 364.6
     - drain, register file, status and settings bridges

The east zone takes the width that the outline adds over the plan, because the drain alone holds
1,351 registers. The 784.48 um tables fit the west zone with their side halos (814.48 um).

Halos, blockages and fences
---------------------------

Halos are 40 um at a macro's pin edge and 15 um on its other sides. They are cut out of the rows
and also carry hard placement blockages. Soft blockages 20 um long close the mouths of each
corridor and of the middle gap.

Two exclusive fences hold the pass-through stages near their ports. The first stage, with its
port buffers, sits in the channel within 150 um of the south edge and the second stage within
150 um of the north edge (160 x 150 um each, 52% full).

The loop is not fenced, and the plan's loop region in the west zone is dropped. A fence of the
loop's registers and the logic that only they read (5,062 cells at 42% density) could not be
placed well: mapped into the fence after a free placement, its members overlapped, and
legalization moved them 150 um on average and lost 9 ns (run r04). Placed by timing alone, the
loop's core sits in the east zone beside the settings registers that it reads, and the crossing
detector and line finder stay in the west zone (run r05). On the routed block of run r12 at the
slow corner, with extracted wires and propagated clocks, the recurrence (the ``D`` register's 28
endpoints) meets with 0.189 ns to spare and the correction (18 endpoints) with 0.373 ns
(``scripts/loop_slack.tcl``). The floorplan check therefore no longer places the loop.

Pins
----

West edge, between the two tables' halos, on Metal3: ``adc_*``, ``sweep_start``, ``clk_acq``,
``rst_acq_n``, ``test_mode``, ``scan_en`` and the scan ports of chains 0 to 5. East edge on
Metal3: the AHB-Lite, drain and interrupt ports, ``clk_fab``, ``rst_fab_n`` and the scan ports of
chains 6 and 7. ``pt_in`` on the south edge and ``pt_out`` on the north edge, on Metal2, in bit
order within the channel's span. Every port has a ``sg13g2_buf_4`` beside it.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps 4 um wide run north to south in VDD and VSS pairs
every 100.8 um and are the block's supply pins. They stay under 5 um wide, so no wide-metal
spacing rule applies to them. Metal5 straps 2 um wide run east to west every 151.2 um over the
standard-cell areas. They lie between two rails, because a strap over a rail blocks the rail's via
stack to TopMetal1. Over each macro, Metal5 carries only three stripes: VDD at two mirrored heights,
so that one crosses the ``VDD!`` pins in the lower part of the macro and one the ``VDDARRAY!`` pins
above them in either orientation, and VSS in the middle across ``VSS!``. Nothing is drawn on
TopMetal2.

Scan
----

Synthesis maps every flop to ``sg13g2_dfrbpq_1``. Before the grid is built, ``flow/scan_replace.tcl``
rebuilds each flop as ``sg13g2_sdfrbpq_1`` under its own name and ties its ``SCE`` to the buffered
``scan_en``. After global placement, ``flow/scan_stitch.tcl`` traces each flop's clock back to its
port, reads each domain in a serpentine of 50 um bands and cuts it into equal chains: six on
``clk_acq`` (0 to 5) and two on ``clk_fab`` (6 and 7). A chain whose last flop would be a first
stage of ``sync2`` or ``rst_sync`` swaps that flop with the nearest earlier one. The order is
written to ``build/flow/scan_chains.txt``, one header line per chain followed by its flops from
``scan_in`` to ``scan_out``.

Synthesis
---------

Every flop of the kit has an asynchronous reset and none has an enable. ``flow/synth.tcl`` maps
each register enable to an ``sg13g2_mux2_1`` ahead of abc, because abc otherwise builds most of
them from two gates. The logic is then mapped with abc's own delay script to 6.0 ns, which leaves
the clk_acq period room for clock-to-output, setup, uncertainty and wires.

Under that target abc recovers area on long carry and borrow chains until they ripple, and its
delay model, without wires, still passes them. Two cones are therefore mapped first, each on its
own, with abc's SOP balancing (``if -g``) ahead of the mapping and a tighter target:

.. list-table::
   :header-rows: 1

   * - Cone (to the D pins of)
     - Target
     - Slack on the netlist alone, before and after (run r25)
   * - ``u_loop.distance_q``, the crossing distance
     - 3.0 ns
     - 1.254 ns, 3.025 ns
   * - ``u_resampler.g_lane*.u_lane.result``, each lane's final add
     - 5.0 ns
     - 0.893 ns, 2.381 ns
   * - ``u_writer.gap_count_q``, the gap count's add
     - 5.0 ns
     - 0.739 ns, 2.509 ns

The distance's select comes from the sweep limit (``limit_next_q`` through ``end_now``, ``flush``
and ``paired_arrival``) and rode a 32-bit borrow chain. That path limited clk_acq in every build
up to run r24, which closed it at +0.036 ns in the base. In run r24's guard revision the routes of
the change beside it took 0.057 ns from it and the revision missed setup by 0.021 ns. With the
first two cones alone, the gap count became the worst clk_acq path after the tree (-0.377 ns), and
in run r18 the guard's routes had taken it to -0.024 ns. The slack figures above are from a static
timing run on the synthesized netlist at the slow corner with ideal clocks. The three cones cost
1,321 logic cells.
Each synthesis reports its logic cells without abc's buffers and the tie cells against the
32,000-cell estimate in ``build/flow/reports/synth_cells.txt``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Logic cells
     - Against 32,000
     - Cell area after scan replacement
   * - ``TAPS`` = 4, abc area script, enables as gates (run r02)
     - 55,299
     - 173%
     - 1.085 mm2
   * - ``TAPS`` = 3, abc delay script, enables as mux2 (run r05)
     - 42,785
     - 134%
     - 1.040 mm2
   * - as r05, with the three delay cones (run r25)
     - 44,068
     - 138%
     - 1.045 mm2

Synthesis gives each constant pin its own tie cell: the ``RESET_B`` of the flops that the RTL
does not reset and the test, enable and delay inputs of the macros (5,912 in run r05). The
floorplan lets one tie serve up to eight pins of one register word or one macro, within the
kit's fanout limit of 8, which leaves 784 ties.

Placement
---------

The global placer diverges when fences and placement blockages exist together (it counts every
blockage against every region), so ``flow/global_place.tcl`` lifts the fences and places in one
timing-driven pass. The fences' members are then mapped into their fences, keeping their
arrangement, and the fences are restored for legalization. ``repair_design`` then buffers for
slew, capacitance and fanout.

Every design-rule repair of the flow works to a slew of 1.0 ns, against the cells' own limit of
2.5 ns at the slow corner. Run r12 kept x1 gates at 1.0 to 2.6 ns of slew on 130 to 190 fF of
routed wire, and two such nets cost 4 ns on its worst clk_acq path. The limit is set in the
repair's own session, so reports and views keep the specification's constraints. For the same
repair, case analysis on ``test_mode`` and ``scan_en`` is lifted, since ``repair_design`` skips a
constant net. Run r12's ``test_mode`` net, which also reaches a bank's read enable, had 3.2 ns of
slew at 27 loads.

Scan stitching adds a load to every flop output, so ``flow/detail_place.tcl`` repairs setup on
every violating endpoint before legalization, and again on the legal placement. After each
repair it removes chains of one-load ``rebuffer`` cells, which ``repair_timing`` can string on a
side path and then fail on. Every cell that
lies inside a fence before legalization joins that fence.

Each stage of ``flow/flow.mk`` depends on a stamp that lists the sha256 of its scripts and
settings and the stamp of the stage before it. A stage reruns when that content changes, not
when a file is only touched.

Spare cells and the revision field
----------------------------------

The base revision carries spare cells in clusters, so that a later fix can be made with metal and
vias only. ``flow/spares.tcl`` places them after global placement and before scan stitching and the
clock tree (stage ``5_1_spares``), so that legalization and the tree see them. A cluster holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Each
     - Connections
   * - ``sg13g2_sdfrbpq_1``
     - 4
     - ``CLK`` on the port's clock net of the domain around it, ahead of every clock gate; ``D``
       tied low, ``RESET_B`` tied high, ``SCE`` on the scan enable of the nearest register, and
       stitched into that domain's chains
   * - NAND2, NOR2, AND2, OR2, XOR2, MUX2, AOI21, OAI21, inverter (all x1), ``sg13g2_buf_4``
     - 2
     - every input tied low, output open
   * - ``sg13g2_antennanp``
     - 8 in the zones, 2 elsewhere
     - tied low
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - as needed
     - at most eight pins each, the kit's fanout limit

The domain around a cluster is the one that most of its 16 nearest registers belong to. Gates, ties
and diodes are ``dont_touch``, so that repair neither removes nor sizes them. The flops stay free,
because a ``dont_touch`` flop stops the tree builder, and they count in the skew and clock-pin slew
figures like any other sink.

Clusters stand on a grid of 300 um over the core and of 100 um over three zones where late changes
land: the read data and interrupt registers of the register file (``hrdata_q``, ``irq_q``), the
cells on the AHB ports (the middle half of them) and the middle half of the loop's registers, each
zone widened by 50 um. The two hooks below each get a cluster at the free site nearest to them. A grid point is dropped when a cluster there would come within 25 um of a
macro, a halo or soft blockage, a fence or the core's edge. The stage finds every one of these by
query. ``reports/5_1_spares.txt`` gives the spare cells by kind, their area, the utilization before
and after, and the spares within 150 um of ``hrdata_q[6]``, ``irq_q`` and the hooks below.

.. list-table::
   :header-rows: 1

   * - Release 1.1 (run r26)
     - Figure
   * - clusters
     - 48
   * - spare cells (flops, gates, diodes, ties)
     - 1,731 (192, 960, 222, 357)
   * - spare area
     - 25,921 um2, 2.31% of the other standard cells
   * - utilization at global placement, without and with spares
     - 53.78%, 54.32%
   * - spare gates and flops within 150 um of the read hook, of the interrupt hook
     - 72, 164
   * - spare gates and flops within 150 um of ``hrdata_q[6]``
     - 110

The plan's estimate of about 35 clusters and 1% of the cell area counted fewer ties: a cluster's
42 gate inputs, four ``D`` pins and its diodes take six or seven ``tielo`` cells at eight pins each,
which with the flops' scan area gives about 530 um2 a cluster. The spare cells are counted apart from
the logic cells: they are added after synthesis and do not belong to the function's estimate. The
floorplan check (``make check-floorplan``) counts the clusters and their share of the area, requires
every spare gate, tie and diode to be ``dont_touch`` and every spare flop on an ungated clock with
its ``D`` and reset tied, every tie at eight pins or fewer, and at least 40 spare gates and flops
within 150 um of each hook below; its chain check covers the spare flops with every other register.
On run r23's placed block without spares the cluster and reach checks fail.

The spare flops stay free of ``dont_touch``, since a ``dont_touch`` flop stops the clock tree
builder, so the design-rule repair after scan stitching may size them: in run r24 it took four of
the 188 to ``sg13g2_sdfrbpq_2``, each on a long scan hop. They remain spares; the metal stage takes
only x1 flops. In release 1.1 it sized three of the 192. The routed block of release 1.1 (``make cell-report`` on
run r25, whose database r26 rebuilt equal by digest) holds the same 1,731 spare cells (25,926 um2,
2.10% of the other standard cells after the tree and repairs; utilization 56.15% without the
spares and 56.69% with them).

``ID`` bits 7:0 hold the revision (Registers in :doc:`interface`). Each bit comes from its own pair
of ``sg13g2_tiehi`` and ``sg13g2_tielo`` cells in ``rtl/revision_tie.sv``, which synthesis sees as
black boxes, so the constant is not folded into the read logic: the bit's one read pin sits on the
output of one cell of its pair (``u_regs.g_revision[k].u_tie``). A revision made in metal moves that
pin to the other cell. The floorplan's tie sharing leaves these pairs alone, since their loads are
gates.

The register file also keeps hooks for the metal revision (``rtl/metal_hook.sv``): the read strobes
of ``IRQ_STATUS`` and ``IRQ_ENABLE`` as nets, a kept AND-OR ahead of ``hrdata_q[6]`` that takes both
strobes, each ANDed with a tied-low input, and a kept OR with a tied-low input ahead of ``irq_q``.
The spare stage gives each of the two hooks a cluster at the free site nearest to it. Without the
hooks the metal revision's read decode took 47 spare gates and the AHB read path's whole margin
(:doc:`metal`, Hooks in the base).

Clock tree
----------

``flow/clock_tree.tcl`` builds one tree for each clock from its west or east port, with the
gated branches behind the clock gates. Leaves hold at most 6 register clock pins everywhere,
which meets the change order's limit of 6 in the loop and register-file regions and leaves room
for new flops under the kit's fanout limit of 8. Trunk buffers stand every 300 um. Any clock net
that the tree builder leaves with more than 8 loads, as it does behind each clock gate, is split
by position into groups of at most 8 behind new buffers. A register that the tree builder hangs
directly on a trunk net, which also feeds leaf buffers hundreds of microns away, gets a buffer of
its own, because such registers saw 332 ps of clock slew at typical in run r08. A register more
than 200 um from the buffer that drives it gets a buffer at the centre of the far registers within
100 um of it. Run r12's tree hung the input stage's index registers 750 to 890 um from their
buffers, with 235 ps of clock slew at typical against the specification's 150 ps. Clock gates are
left out of this step: in run r14 it put a buffer in front of the register file's write gate, 550
um from its driver, and after routing that gate's branch came 0.8 ns late.

The tree builder balances the gated branches against the free ones only coarsely. Each clock gate
therefore gets ``sg13g2_dlygate4sd1_1`` cells in front of its clock pin, one at a time, until the
mean arrival at its registers is within 0.15 ns of the mean at the registers that no gate drives
(slow corner, estimated wires). This keeps the input stage's port registers and the lanes in step
with the delay lines that feed them.

The macros' clock pins are taken off the clock nets before the tree is built. Each is then fed
from the nearest net of its register tree that the clock reaches within 1.0 ns at the slow
corner, through a buffer beside that net's driver and a repeater every 400 um, the last one
beside the macro. The macros are thus clocked before the registers, which covers part of their
0.85 to 1.03 ns input hold (slow corner) and gives the read data more time. In run r10 the taps
were single buffers beside the macros, hung on trunk nets with up to 1,800 um of wire, and they
delayed the registers below those trunks by 0.3 ns on average.

The tree builder can place a cell outside the core. Before the first legalization after the tree,
each such cell is moved into the core and, where it then lies in a macro's halo, to the halo's
nearest edge. Run r25's tree put five leaf buffers and a dummy load 3.7 um below the core, under
the line table's halo, 120 um from the first free row, and legalization, which reaches 100 um
vertically, stopped on the dummy load (``DPL-0036``).

Once the tree stands, the stage sets ``clock_tree_built`` and reads the mode SDC again, so that
the port budgets count from the mean arrival at the registers. Slew and capacitance are repaired,
then setup and hold with the slow and fast corners loaded (``flow/corners.tcl``), with a hold
margin of 0.05 ns, and slew and capacitance once more. Every cell that lands inside a
pass-through fence joins it before each legalization.

The stage also buffers ``scan_en``, whose 9,400 loads ``repair_design`` would skip while case
analysis holds the port constant.

Wire estimates
--------------

Every stage from placement on reads the platform's layer resistance and capacitance, which are
correlated with extraction, and estimates wires on Metal2 to Metal4 (clocks on Metal4 and Metal5).
The technology LEF's own values gave half the extracted wire capacitance (run r09). Global routing
keeps clock nets on Metal4 and Metal5, as the tree was estimated. Routed on Metal2 to Metal5, the
clock arrivals at the clk_acq registers spread over 1.195 ns at the slow corner (run r09), against
0.5 ns estimated when the tree was built.

The final stage extracts once with the sign-off rules and reads the result at each corner with
the capacitance scaled as sign-off scales it (1.12 at the slow corner, 0.88 at the fast one).
Read unscaled, the flow's slow-corner slack on clk_fab was 0.45 ns better than sign-off's
(run r09).

Routing
-------

Routing runs in five stages, each with its own database. ``flow/global_route.tcl`` routes signals
on Metal2 to Metal5 and clocks on Metal4 and Metal5, with Metal1 for pin access only. It derates
Metal2 by 0.65, Metal3 by 0.5 and Metal4 and Metal5 by 0.15, since a crowded Metal2 slows detailed
routing most, and gives the most critical fifth of the nets the upper layers first with their
resistance weighed. Before routing, each memory pin whose net reaches far gets its own buffer
just outside the pin edge (``flow/macro_pins.tcl``): an input whose driver stands more than 250 um
away is driven from a ``sg13g2_buf_2`` there, and an output with a load more than 150 um away
drives only a ``sg13g2_buf_4`` there. The memory pins allow 0.595 ns of slew and 64 fF, and
every repair judges a net by a straight Steiner tree that runs through the macro. In run r14 the
byte-mask inputs of banks 1 and 3, driven from beyond their macros, were estimated at 0.376 ns
and extracted at 1.662 ns, and 18 read-data outputs at up to 88.3 fF. The long wire is now a
standard-cell net with its 2.5 ns limit. On run r14's tree the step added 336 input and 145
output buffers. On the global routes' parasitics the stage then repairs slew and capacitance, setup
on the worst paths by sizing only and without buffer removal, which would take the pin buffers
away, then hold at both corners with a 0.1 ns margin, and routes the
changed nets again. Antennas are then repaired with ``sg13g2_antennanp`` diodes. The SRAM LEFs
give their inputs' gate areas, so the nets into the macros are covered.

``flow/detail_route.tcl`` fills the rows with ``sg13g2_fill_*`` cells only, because the kit's
decap cells break M1.b, connects the supplies again, and routes in detail. Up to three rounds
follow, each repairing the antennas that the detailed routes still break and routing again.
Before each of them the routes of nets on macro and port pins are removed, since the router
cannot read back its own jogs onto those off-grid pins (DRT-1010).

``flow/post_route.tcl`` repairs the routed block on its own extraction. It extracts with the
sign-off's rules, reads the result at the slow, fast and typical corners with the capacitance
scaled as sign-off scales it, and copies every route back from an untouched copy of the database,
because extraction rewrites the wires and drops the router's patches. It then balances the clock
gates' branches again against the extracted tree, repairs slew and capacitance, setup by sizing
and pin swaps, and hold, with unchanged cells locked while the new and resized ones are
legalized. Setup is repaired to 0.1 ns here and in the two stages after it (``route_setup_margin``
in ``flow/config.tcl``), so that a change order routed beside a path leaves it positive. In run
r24 the guard revision's routes took 0.057 ns from a base path closed at +0.036 ns, while the
stages repaired to 0 and 0.05 ns. Only the nets whose pins changed lose their routes and are routed again, in detail,
with the same antenna rounds. A first round of this kind on run r07's database had the router
redo the whole block (494,923 violations after its first pass).

``flow/skew_eco.tcl`` first gives every memory input whose extracted slew is within 15% of its
0.595 ns limit its own buffer at the pin edge. The pin buffers before global routing go by the
driver's distance, and in run r16 seven memory inputs on long nets with a near driver reached 0.61
to 0.83 ns. The stage then takes the endpoints whose setup slack is under 0.05 ns after that round.
Nearly failing endpoints are included, because routing the changed nets again moved slacks by up to
20 ps (run r17). Their paths are long in logic and start at registers clocked later than their
ends, and sizing has already been tried on them. Each such endpoint register gets ``sg13g2_dlygate4sd1_1`` cells ahead of its clock
pin, one at a time, until its slack reaches 0.05 ns, as long as the paths that it launches keep
0.35 ns of setup slack. Sizing to the post-route margin, hold repair with a 0.05 ns margin, legalization with the unchanged
cells locked and the routing of the changed nets follow, as in the post-route round. Only the
register's own leaf net loses its route.

``flow/last_repair.tcl`` (stage 7_5) repairs the last setup violations on the routed database.
Routing the useful-skew stage's changed nets again moves other paths: run r19 left that stage with
every endpoint positive on its own extraction and then, routed, with ``u_regs.hrdata_q[8]`` at
-0.003 ns behind an O21AI that has no larger size. The stage extracts again and, only when a setup
slack at the slow corner is under the post-route margin, repairs by sizing to it, keeping the
hold delay cells, legalizes the changed cells with every other cell locked and routes their nets
again with the antenna rounds. Buffering is left out because it builds its trees from the
incremental global routes, and in run r27 a net whose route reached one of its two pins stopped it
(``RSZ-0074``). In run r19 it sized one cell
(``ahb_haddr[2]``'s input buffer) and clk_fab went from -0.003 ns to +0.104 ns. The repair runs
before the stage's hand-made cells (memory pin buffers and strict-antenna diodes): made first,
they leave nets that the estimator holds as invalid, and in run r24 the repair then stopped at
once (``EST-0104``). In run r24 the repair found nothing to gain on the worst path
(``u_loop.distance_q[31]``, +0.036 ns).

The stage judges each memory input at every corner against that corner's limit (0.5952 ns slow,
0.476 ns typical, 0.38 ns fast), and gives a pin buffer to each group of pins over 95% of it at
any corner, tie nets included. The limit falls faster than the slew: in run r25 eight byte-mask
pins of bank 1 on one shared tie cell read 0.538 ns at the slow corner, 90% of its limit, and
0.445 ns at the fast corner against 0.38 ns, which failed sign-off's ``electrical`` check. The
stage had judged the slow corner alone and left tie nets out.

The read hook's strobe inputs (``u_regs.u_hrdata_hook.u_aoi``, A1 and B1) sit beside inputs held
by tie cells, so no timing of the base sees the paths that the metal change turns on, and the
repairs leave small buffers there. The stage sizes every buffer of x2 or less within three cells
ahead of those pins, and between the hook and its register, to ``sg13g2_buf_4``. In run r25 two
``sg13g2_buf_1`` there drove 148 fF and 116 fF of wire, and the metal revision's stage left
``hrdata_q[6]`` at -0.043 ns.

The same stage checks the memory inputs on its extraction. The useful-skew stage buffers the
memory pins within 15% of their 0.595 ns slew limit before it routes its changed nets again, and a
net that it changed can come out slower. In run r20 it gave ``A_BM[16]`` of bank 5 its own buffer,
and the net that kept ``A_BM[17:22]`` was routed again to 0.609 ns at those six pins, which
sign-off failed. Every group of memory inputs on one net over 95% of the limit now gets one
``sg13g2_buf_2`` at the macro edge beside the group, legalized and routed with the other changes.
With it, run r20's worst memory input is 0.562 ns (bank 3, ``A_DIN[1]``) and setup is unchanged.

The memories' outputs allow 64 fF, and no earlier stage judges them on routed wires. In run r28 the
coefficient table's ``A_DOUT[55]`` and ``A_DOUT[20]`` drove 101.1 fF and 74.1 fF at the slow
corner, which failed sign-off's ``electrical`` check. Each memory output whose net carries more
than 80% of the limit at any corner now drives only a ``sg13g2_buf_4`` at the macro edge beside the
pin (three in run r29).

Sign-off holds the registers on port paths within 0.5 ns of their mean clock arrival. The tree
stage gives registers more than 200 um from their leaf driver a far-register buffer of their own
(``clkfar_*``), which stands among them at the end of the long wire. In run r28
``u_input.sample_data[96]``'s far buffer stood 1,062 um from its driver, and the register's clock
came 0.544 ns after the mean. For each port register over 90% of the bound (the stage counts a
register whose D input an input port reaches, or whose output reaches an output port, through
buffers, inverters and delay cells only), the stage sizes the buffer with the largest output
slew on its clock path to ``sg13g2_buf_16``, and moves a far buffer that clocks it beside its leaf
driver, sized the same, so that it drives the long wire itself. In run r29 that moved five far
buffers and sized two leaf drivers, and the furthest port register of clk_acq went from 0.573 ns
to 0.332 ns from the mean on the stage's own count. Sizing the driver alone had gained 0.067 ns.
Without any of these cases the database passes through unchanged.

``flow/route_final.tcl`` writes ``7_route.odb``, ``7_route.def`` and ``7_route.v`` before it
extracts, then extracts, writes ``7_route.spef`` and a copy a corner with the sign-off's
capacitance scale, reads the mode SDC again on them, reports slack at the slow and fast corners
and the antennas left. The post-route and final stages time the standard cells with the
platform's Liberty, as sign-off does (``flow/signoff_corners.tcl``). The earlier stages use the
kit's, which read about 0.4 ns pessimistic on run r09's block.

Antennas in a strict reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's antenna check (``check_antennas``) and the sign-off's DRC pass both revisions. The
kit's antenna deck counts a gate as protected when a diode of more than 0.16 um2 is anywhere on its
net, even one that only a higher metal joins. ``make antenna-strict`` runs a copy of the kit's deck,
written at run time with four edits, that counts a diode only where it is joined at or below the
layer being checked, and ``scripts/antenna_strict.py`` groups its markers by gate. It exits
non-zero on any marker and is not part of ``make signoff`` (about 30 min a GDS, single-threaded).

``make antenna-strict`` on run r21's base GDS (25 min), and the same deck on run r20b's GDS of
both revisions (equal to run r21's by digest), found the same 30 markers on three gates, all on
rule Ant.b (cumulative metal area over gate area, limit 200):

.. list-table::
   :header-rows: 1

   * - Gate (um)
     - First layer over
     - Worst ratio
     - Where
   * - (2083.70, 202.16)
     - Metal2
     - 213.1
     - inside bank 2's macro (``g_lane[2].u_sample_bank.u_macro``), 48 um under its pin
       ``A_ADDR[2]``, the nearest input pin in x
   * - (639.35, 1518.13)
     - Metal3
     - 201.4
     - inside the axis bank's macro (``u_axis_bank.u_macro``), 14 um from its pin ``A_DIN[22]``,
       the nearest input pin in x
   * - (1386.19, 1385.93)
     - Metal4
     - 200.3
     - the scan input ``SCD`` of ``u_resampler.u_coef.g_pair[3].first_copy[21]_reg``

The router reads the technology LEF's rule, which counts the driver's diffusion from 0.16 um2 as
protection (``ANTENNACUMDIFFAREARATIO``), and the macro LEF's gate area for each memory input, and
it repairs with a margin of 10%. The strict reading counts neither. The two memory gates lie in the
macros' own layout, whose internal Metal2 and Metal3 the deck adds to the routes'. ``signoff help
closing`` says, for this kit, that ratios up to 220 against the limit of 200 found by this strict
copy may stand; all three are below 220. Release 1.0.1 left them. From release 1.1 the last-repair
stage puts an ``sg13g2_antennanp`` beside each of the three pins, found by name
(``strict_antenna_pins`` in ``flow/last_repair.tcl``), and lists a pin that it does not find. A
rebuilt base places and routes differently, so the probe must run again on its GDS.

On run r24's base GDS (release 1.1's base, 17 min) the probe found 18 markers on three other gates,
again all on rule Ant.b; the three gates above are not among them:

.. list-table::
   :header-rows: 1

   * - Gate (um)
     - First layer over
     - Worst ratio
     - Where
   * - (50.85, 82.94)
     - Metal2
     - 203.0
     - inside the line table's macro (``u_line_table.u_macro``)
   * - (10.70, 972.05), (10.70, 974.01)
     - Metal5
     - 200.1
     - the hold delay cell ``hold28996`` on the input ``adc_data[65]``, at the west edge

All are under 220. A base that is built again will place and route differently, so the pins that
the last-repair stage protects by name follow the probe's result on the previous build; these
three were not added for r24, whose base was already signed off when the probe ended.

Layout
------

``flow/gds.py`` streams ``8_final.gds`` from the routed DEF with KLayout, taking every standard
cell and macro from the kit's GDS. The kit's technology file names its LEF and layer map relative
to the DEF's folder, and a DEF read from another folder then loses its vias with only a warning,
so the script gives every path in full. It fails when an instance finds no layout or a layer has
no GDS number.

Repeatable builds
-----------------

Two builds of one commit from empty build folders, at the pinned thread count, must give the same
database at every stage, because the committed views and the recorded figures are compared with a
rebuild at sign-off. Every stage therefore writes a digest of its database beside it
(``digests/STAGE.digest``, made by ``scripts/db_digest.tcl`` and ``scripts/db_digest.py``). It lists
each instance with its master, location and orientation, each net with its pins and a hash of its
sorted wires and vias, each net's global-routing guides, the power wiring, rows, regions and
groups, one line an object and sorted by name, so that equal blocks give equal files.
``digests/STAGE.digest.sum`` holds a hash of the whole and one a kind of object. The synthesized
netlist and the GDS are hashed as files, and the GDS is written without time stamps. ``make
digest-compare DIGEST_A=folder DIGEST_B=folder`` compares two build folders stage by stage, stops at
the first stage that differs and names its differing objects. ``make digest-check``, which CI runs,
moves one cell of the placed block by one site and fails unless the comparison names that cell.

Every tool call of the flow, the change order and the views runs in one environment, ``TOOL_ENV``
in ``flow/flow.mk``: ``setarch -R`` (no address-space randomisation), ``PYTHONHASHSEED=0``, the C
locale and UTC. The environment is part of every stage's content stamp.

Cause
~~~~~

Runs r16 and r19 were built from the same stage inputs. Their digests differ first at the
floorplan, where only the member order of the two pass-through fences (``pt_stage1``,
``pt_stage2``) differs. ``flow/floorplan.tcl`` collected the port buffers of those fences with
``lsort -unique`` on a list of odb handles, and a handle's text holds the object's address, so
the order followed the memory layout of the run. Global placement then gave equal locations, but
detailed placement follows the member order, and 16 port buffers of the fences changed places.
From there the differences grow (53 instances after the clock tree, 1,391 after global routing and
23,686 nets after the final stage). A rebuild of release 1.0 from a fresh clone gave timing reports
equal to run r19's up to global routing and a different block from detailed routing on. Its
databases are not at hand, so its first difference was not digested, but port buffers that trade
equal slots leave the timing reports as they were, which fits. The script now sorts the port
buffers by name.

Experiments
~~~~~~~~~~~

Each experiment reran one stage of run r19 from r19's own input database, at 8 threads, and
compared the digest with r19's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Stage rerun
     - Environment
     - Result
   * - Detailed routing, fill and antenna rounds (``7_2``)
     - address randomisation on
     - equal to r19 (324,521 objects), so the router's 8 threads give one answer
   * - Detailed routing (``7_2``)
     - ``setarch -R``
     - equal to r19
   * - Post-route round (``7_3``): extraction, repair, incremental routing
     - address randomisation on
     - equal to r19 (324,696 objects)
   * - Useful-skew stage (``7_4``)
     - address randomisation on
     - equal to r19 (324,793 objects)
   * - Last-repair stage (``7_5``)
     - address randomisation on
     - equal to r19 (324,791 objects)
   * - Final stage (``7_route``): database, DEF, netlist
     - address randomisation on
     - equal to r19 (324,791 objects); DEF and netlist equal byte for byte
   * - Change order (``eco/eco.tcl``, 4 threads) on r19's base
     - ``setarch -R``
     - equal to r19's guard revision (325,281 objects), which was built with address randomisation on

Global placement's OpenMP threads gave equal locations in r16 and r19 (only the fences' member
order differs at ``5_1``). No flow or change-order script draws a random number or reads the clock.
A search of the Tcl scripts for lists of odb handles that are sorted, and for arrays that are
iterated, found only the fence list above; dictionaries keyed by handles are iterated in the
order in which they were filled. The Python scripts that write files for the flow or the change
order (``flow/gds.py``, ``eco/design_eco.py``, ``eco/guard_cases.py``) were not run with two hash
seeds. The fixed seed in ``TOOL_ENV`` covers them.

Two builds
~~~~~~~~~~

Runs r20 and r20b are two clones of commit ``3c8a159``, each with an empty build folder, run side
by side at 8 threads on the 15 cores. Their digests were equal at all 15 stages from the synthesized
netlist to the GDS. Sign-off then failed r20's memory-pin slew (see the last-repair stage), and both
clones were brought to commit ``635761f``, which changes only the last-repair stage. The content
stamps kept every stage before it, both clones built the last-repair stage, the final stage and the
GDS again, and their digests were again equal at all 15 stages. The change order stage
(``make eco``, 4 threads) then gave equal databases and GDS in both (325,015 objects).
``runs/digests/r20_flow.txt``, ``r20b_flow.txt``, ``r20_guard.txt`` and ``r20b_guard.txt`` hold
each stage's hashes. The flow took 3 h 27 min in r20 from synthesis to the GDS, sharing the cores
with r20b and with the experiments above (detailed routing 61 min, the post-route round 36 min).

Another host
~~~~~~~~~~~~

A rebuild of release 1.0.1 (commit ``00bd949``) on another host of the same kind gave digests equal
to run r21's at every stage but the clock tree's (``6_cts``), where one component differed:
``u_pt.stage2_q[129]_reg`` stood at the same place in orientation FN instead of N. Nets, pins and
every other section were equal, and from global routing on every stage was equal again. The
orientation came from ``optimize_mirroring``, the last step of ``flow/clock_tree.tcl``. Its choice
for that register is not a tie by half-perimeter wire length (on r21's database FN reads 1.5 um
shorter over the register's six nets, and that host chose it), so the pass's result depends on
something that differs between the hosts. The next stage's legalization puts every cell back in its
row's orientation: run r21's tree stage held 7,192 FN and 7,241 S cells and its global-routing stage
none. The mirroring pass therefore gained nothing after the tree stage and only carried the host's
choice into it. It was removed from the end of the tree stage, so that the spare cells, which that
stage sees first, cannot carry such a difference on. The mirroring pass of the detailed-placement
stage, which the same stage's later legalization undoes, is kept, since the repairs in between read
its pin positions; its result has been equal on every host so far.

Release 1.1
~~~~~~~~~~~

Run r26, the release run of release 1.1, built commit ``5fc34ec`` in a fresh clone with an empty
build folder on the same host as run r25, whose base stages were built at commits ``7cf1c6c`` and
``d2ce07f`` with the same stage inputs. The two builds' digests are equal at all 16 stages, the
spare stage included, and the guard's and metal revision's routed databases and GDS files are
equal too (``runs/digests/r25_flow.txt``, ``r26_guard.txt`` and ``r26_metal.txt``). No rebuild of
release 1.1 on another host has been made.

Shift-mode budgets
------------------

The tester shifts at 25 MHz (40 ns). Every port gets half of the cycle outside the block, as
an input delay or output delay of 20 ns against its domain's clock, with minimum delays of 0.
That leaves 40 - 20 - 0.3 = 19.7 ns inside the block for a scan input to reach its first flop and
for a last flop to reach its scan output. This is four times what any functional port path needs,
so the shift budgets never bind the layout, and the chip keeps an equal share for its pads and
wiring. The functional ports carry the same figure in shift mode, since their paths end on data
pins that shift does not use.

Functional budgets
------------------

The functional SDC takes its port budgets from the limits: 3.5 ns in on ``adc_*`` and
``sweep_start``, 4.0 ns in and 4.5 ns out on ``ahb_*`` and ``drain_*``, 4.5 ns out on ``irq`` and
5.0 ns in and out on ``pt_*``, all counted from the mean clock arrival. The scan ports are idle in
functional mode and carry their side's budgets, so their paths stay timed. Crossings between the
clocks and the two reset ports are bounded by ``set_max_delay -ignore_clock_latency 8.0``, below
the faster period, with hold checks removed.

Global-routing correlation of clk_acq
-------------------------------------

On its global routes the block reads about 0.93 ns worse on clk_acq setup at the slow corner than
after the clock tree, and the post-route stages win that back. ``scripts/grt_correlation.tcl``
explains the loss on the 20 worst clk_acq setup endpoints of the global routes, each with its worst
startpoint::

    env FLOW_BUILD=<build folder> openroad -no_init -threads 4 -exit scripts/grt_correlation.tcl

It loads ``6_cts.odb`` and ``7_1_global_route.odb`` as ``flow/global_route.tcl`` loads a stage (both
corners, the tree built, the mode SDC read again) and times them at the slow corner, the tree stage
on placement estimates and the global-route stage on its global routes. A session holds one
database, so the script times the tree stage in a second run that it starts itself. The tables go to
``grt_correlation.txt`` in the folder that ``CORRELATION_DIR`` names (``build/corr`` by default), and
the slew and delay at every pin of the 20 paths at both stages to ``grt_correlation_pins.txt``. A run
takes about five minutes.

To split the loss by cause on one netlist, the global-route database is also timed on the flow's
placement estimate, and on its global routes with the estimate's resistance and capacitance per
micron on every layer, first without vias and then with them. Clock nets take those values too, so
the last two states judge only the logic between the registers. Both databases are further timed
with the routed layer mix and with a scaled capacitance in the placement estimate.

The script was run on run r20's databases (``/var/cache/saintes_acq/relA_build/flow``, the release
candidate) and on run r19's (``/var/cache/saintes_acq/clean19/flow``). Every figure below is run
r20's unless run r19 is named. The two runs share 19 of the 20 endpoints and agree within 0.35 ns
summed over the 20 paths. The tree
stage's own report reads -0.219 ns in both runs, because it is written after the last legalization
without estimating the parasitics again. The saved databases read -0.173 ns, as the stage summary
does.

.. list-table::
   :header-rows: 1

   * - Worst clk_acq setup slack, slow corner (ns)
     - Run r20
     - Run r19
   * - ``6_cts.odb`` on placement estimates
     - -0.173
     - -0.173
   * - Global-route stage's report before its repair
     - -0.942
     - -0.943
   * - ``7_1_global_route.odb`` on its global routes
     - -1.104
     - -1.100
   * - Loss on the worst path
     - 0.931
     - 0.927

Split by delay
~~~~~~~~~~~~~~

Nearly all of the loss is cell delay. Wire delay is at most 0.11 ns a path on placement estimates
and 0.05 ns on the global routes. The clock reaches both registers of a path 0.04 to 0.12 ns later on
the global routes (0.28 ns on lane 2 in run r19), so latency moves more than skew does.

.. list-table::
   :header-rows: 1

   * - Setup loss on the 20 paths, summed (ns, positive costs slack)
     - Run r20
     - Run r19
   * - Total
     - 13.922
     - 13.592
   * - Per path, least to most
     - 0.541 to 0.940
     - 0.529 to 0.936
   * - Cell delay, clock to output included
     - 13.893
     - 13.574
   * - Wire delay
     - -0.070
     - -0.074
   * - Launch clock latency
     - 1.250
     - 1.616
   * - Capture clock latency
     - -1.111
     - -1.456
   * - Clock reconvergence pessimism
     - -0.065
     - -0.099
   * - Setup time
     - 0.026
     - 0.030

Split by cause
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setup loss on the 20 paths, summed (ns)
     - Run r20
     - Run r19
   * - Cells changed by the global-route stage, on placement estimates
     - 1.744
     - 1.382
   * - of which swapped inputs
     - 1.359
     - 0.912
   * - of which resized cells
     - -0.463
     - -0.457
   * - Routed clock nets (latency and skew)
     - 0.061
     - 0.052
   * - Clock to output and setup on routed nets
     - 0.349
     - 0.339
   * - Routed length at the estimate's resistance and capacitance
     - 15.217
     - 15.170
   * - Vias
     - 0.016
     - 0.016
   * - Routed layers' own resistance and capacitance
     - -3.466
     - -3.367

The length term is the global-route parasitics' model, not detours. They run each net between the
centres of its 7.2 um routing cells and add a wire from every pin to its cell's centre. That adds 2.7
to 3.8 um per pin in every class of net length, close to the 3.6 um mean distance from a point to the
centre of its cell. Most path nets are under 30 um, and their wire capacitance doubles.

.. list-table::
   :header-rows: 1

   * - Steiner length (um)
     - Path nets
     - Routed over Steiner
     - Added per pin (um)
     - Wire capacitance, estimate to routes (fF)
   * - Under 15
     - 174
     - 1.99
     - 3.7
     - 285 to 559
   * - 15 to 30
     - 98
     - 1.57
     - 3.8
     - 344 to 527
   * - 30 to 60
     - 26
     - 1.25
     - 3.3
     - 198 to 238
   * - 60 to 120
     - 17
     - 1.19
     - 3.7
     - 249 to 201
   * - 120 and over
     - 7
     - 1.02
     - 2.7
     - 370 to 234

No path net detours around a macro. Of the 322 path nets, one has a macro within its box (two in run
r19), and none of those is routed more than 20% over its Steiner length. The longest is ``net22261``
at 461 um. The 20 paths are local logic: the writer's gap counter (``u_writer.gap_count_q``), the
loop's distance and recurrence (``u_loop.distance_q``, ``u_loop.d_q``) and the adders of lanes 5
and 2. The nets that lose most are short nets of those adders and of the gap counter.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Steiner to routed (um)
     - Wire capacitance (fF)
     - Added delay per path (ps)
   * - ``_10569_`` (lane 5, 8 paths)
     - ``sg13g2_o21ai_1``
     - 24.6 to 49.0
     - 4.3 to 8.5
     - 53
   * - ``_10571_`` (lane 5, 8 paths)
     - ``sg13g2_o21ai_1``
     - 8.3 to 30.1
     - 1.5 to 5.2
     - 50
   * - ``_03395_`` (gap counter, 4 paths)
     - ``sg13g2_a221oi_1``
     - 14.6 to 37.5
     - 2.5 to 5.8
     - 47
   * - ``_03393_`` (gap counter, 4 paths)
     - ``sg13g2_a221oi_1``
     - 12.1 to 30.0
     - 2.1 to 5.2
     - 44
   * - ``_10579_`` (lane 5, 8 paths)
     - ``sg13g2_o21ai_1``
     - 16.0 to 36.7
     - 2.8 to 6.3
     - 40

The placement estimate routes across on Metal3 and up on the mean of Metal2 and Metal4. Signals are
routed on Metal2 to Metal5, so TopMetal1 carries none. Metal5 has half the capacitance of the lower
layers (0.086 against 0.17 to 0.18 fF/um), which makes the routed layers faster than the estimate's, and
the critical nets get the upper layers first.

.. list-table::
   :header-rows: 1

   * - Routed length share
     - Path nets
     - All signal nets
   * - Metal2
     - 47.2%
     - 18.3%
   * - Metal3
     - 22.6%
     - 36.6%
   * - Metal4
     - 8.1%
     - 19.8%
   * - Metal5
     - 22.2%
     - 25.3%
   * - Capacitance across, estimate 0.183 fF/um
     - 0.135 fF/um
     - 0.143 fF/um
   * - Capacitance up, estimate 0.168 fF/um
     - 0.169 fF/um
     - 0.168 fF/um

Slew grows with the added capacitance and carries part of it into the next cell's delay. Of the
294 path input pins found at both stages, 9 (8 of 298 in run r19) gain more than 0.05 ns, at most 0.090 ns at ``_79176_/A1``
(lane 2, 0.096 to 0.186 ns). No long net on these paths has a slew problem.

The global-route stage's setup repair swaps inputs, and on the gap counter it moved the chain onto
slower pins. On the worst path 15 cells were swapped, among them 13 ``sg13g2_nor3_2`` whose chain
input moved from C to B (11) or A (2). This costs 0.31 to 0.34 ns on each gap-counter endpoint, on
placement estimates and on the global routes alike. With the swapped
inputs of the 20 paths' cells put back as the tree stage left them, the global routes read -0.786 ns
instead of -1.104 ns (the worst becomes ``u_loop.distance_q[30]``), and the other paths move by
-0.08 to +0.01 ns. The stage's own reports show the same, -0.942 ns after routing and -1.103 ns after
its repair.

Extraction sides with the placement estimate. On run r19's 322 path nets, the extraction of the
detail-routed block (``7_3_extracted.spef``, nominal capacitance) gives 1,387 fF of wire, against
1,494 fF estimated at placement and 1,800 fF on the global routes. By length class the extraction is
0.85 to 1.01 of the estimate, while the global routes are 1.95 of it under 15 um and 0.64 over 120 um.

What the placement and tree stages would need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Placement estimate on ``6_cts.odb``
     - Worst slack (ns)
     - Loss not seen, summed over the 20 paths (ns)
   * - The flow's, Metal2 to Metal4
     - -0.173
     - 13.922 (run r19 13.592)
   * - Routed layer mix of all signal nets
     - 0.034
     - 18.335 (run r19 18.131)
   * - Capacitance scaled by 1.22, the path nets' routed over estimated
     - -0.645
     - 6.944 (run r19 6.905)

The routed layer mix makes the estimate more optimistic, because of Metal5, and a macro-aware
estimate would find nothing on these paths. The loss comes from about 3.6 um of wire per pin (0.6 fF
at the estimate's capacitance), and the placement estimate has no term per pin. A uniform scale of
the capacitance sees half of the loss, and a scale that matched the short nets (about 2) would
overstate the long ones.

A margin fits better. On the global-route stage's own netlist the parasitics cost 15.3 ps per cell
stage of a path (13.1 to 20.2 ps), or 8.1 ps per driven pin, which is 0.58 to 0.66 ns on these 38 to
43 stage paths. The tree stage's slack less 15.3 ps per stage predicts the global-route slack within
-0.07 to +0.31 ns per path, and the +0.31 ns is the swapped inputs. Because extraction agrees with
the placement estimate, that margin predicts the global routes and not the sign-off: it can grade a
tree-stage experiment against the global routes without routing, but the tree stage should not
repair to it. The repair at the global-route stage works against wire capacitance that extraction
does not show, and its input swaps must be checked against the slack before them.
