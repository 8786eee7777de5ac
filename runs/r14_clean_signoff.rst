r14 and r15: design rules at 1.0 ns, post-route balance behind the gates, and the useful-skew stage
=================================================================================================

Run r14 builds the block in a fresh clone with its own empty build folder at eight threads and takes
the whole sign-off with ``--record``. Run r15 is the same database taken through the useful-skew
stage (``flow/skew_eco.tcl``) and signed off again.

Causes found on run r12
-----------------------

Run r12's worst paths were not long in logic. They ran through x1 gates driving 130 to 190 fF of
routed wire at 1.0 to 2.6 ns of slew, which the cells' 2.5 ns limit allows: two such nets of lane
5's booth encoder cost 4 ns on the worst clk_acq path, and the reset fan-out cost the shift mode's
8 ns bound to the input stage's clock gate. The ``test_mode`` net (27 loads, a bank read enable
among them) had 3.2 ns of slew and a ``scan_en`` buffer 4.3 ns, because ``repair_design`` skips a
net that case analysis holds constant. The tree hung the input stage's index registers 750 to 890
um from their buffers (235 ps of clock slew at typical). Commit ``4a43cf4`` therefore repairs to a
slew of 1.0 ns in every stage with ``test_mode`` and ``scan_en`` released for the repair, and
gives far registers a buffer of their own.

A trial of the post-route round on run r12's routed block with these settings showed a second
fault: the trunk feeding lane 7's clock gate, rerouted because a balance cell had replaced the
gate's clock pin on it, grew from 2.0 to 3.6 mm and clocked the lane 1 ns late (hold -0.473 ns at
the slow corner). Commit ``c209574`` puts the post-route balance cells behind the gate's output, so
that only the gate's short output net changes.

How the runs went
-----------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clone of commit ``4a43cf4``. The clone was brought
to commit ``c209574`` during detailed routing, before the post-route stage started, so the stages up
to detailed routing ran at ``4a43cf4`` and the post-route, final and GDS stages at ``c209574``.
``c209574`` changes only the post-route call of the balance, and the tree stage's call behaves as
before. Sign-off (run r14) left setup at -0.212 ns on two endpoints.

Commit ``cfd620b`` adds the useful-skew stage. The clone was brought to it, and the stage, the final
stage and the GDS stream were run by hand with the flow's own command lines, because ``make`` would
have rebuilt from the tree stage: the tree's stamp lists ``flow/clock_balance.tcl``, which
``c209574`` changed. Then ``signoff run signoff/saintes_acq.toml -j 8 --record --out
build/signoff/r15`` (run r15) and the own checks ran on that database.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless named)
     - clk_acq setup
     - clk_fab setup
     - hold, fast
     - time
   * - detailed placement
     - -0.400 ns
     - +0.102 ns
     -
     - 387 s
   * - tree
     - -0.229 ns
     - +0.030 ns
     - +0.050 ns
     - 1,118 s
   * - global routes, repaired
     - -0.937 ns
     - -0.013 ns
     - +0.062 ns
     - 1,431 s
   * - detailed routes, extracted (platform Liberty, as sign-off)
     - -2.572 ns
     - -0.607 ns
     - -0.267 ns
     - 3,340 s
   * - post-route round
     - -0.212 ns
     - +0.061 ns
     - +0.017 ns
     - 2,604 s
   * - useful-skew stage
     - +0.021 ns
     - +0.061 ns
     - +0.050 ns
     - 1,541 s

Global routing had no overflow, with Metal2 at 43.2%, Metal3 at 45.5%, Metal4 at 17.5% and Metal5
at 15.7% of their derated capacity (5.98 m of global routes). Against run r12, detailed routing
started from -2.572 ns instead of -3.301 ns, and the flow's count of pins over the 1.0 ns repair
limit fell from 3,235 to 744 before the post-route round.

The post-route round balanced six clock gates (11 delay cells behind their outputs), repaired 270
slew, 26 capacitance and 13 fanout violations (51 buffers, 208 resized), repaired setup by sizing
and added 226 hold buffers: 288 cells added and 225 resized, 1,376 nets routed again with 0 router
violations and no antenna violation.

The useful-skew stage found two failing endpoints, ``u_writer.gap_count_q[31]`` (-0.212 ns) and
``[30]`` (-0.149 ns), on the writer's gap count: a 32-bit ripple sum of 7.5 ns of cells behind the
late select between one and the dropped amount, launched 0.39 ns later than it is captured. Two
delay cells ahead of each register's clock pin took them to +0.152 and +0.215 ns while the
registers' own paths kept 5.9 ns; hold repair added 27 cells, and 60 nets were routed again with
0 router violations.

Sign-off, run r14
-----------------

Verdict::

   SIGNOFF OPEN saintes_acq (not signed off): 26 passed; open: slack, clocks, electrical; not
   applicable: frozen, rebuilt, levels, faults, record

Slack failed only on setup in functional mode at the slow corner (-0.212 ns, 2 of 19,755
endpoints, the path above). Hold (+0.019 ns at fast), recovery, removal and the shift mode's reset
bounds passed at every corner. Clock-pin slew passed. Port-register skew failed on clk_fab: 0.617 ns at slow and
0.503 ns at typical against 0.5 (``u_regs.d_init_q[13]``, 154 of 826 port registers over). The
tree stage's new far-register step took the register file's write gate for a far register and put
a buffer in front of it, 550 um from its driver; after routing that buffer's arc read 0.909 ns, and
the gate's branch came 0.8 ns after the free registers, which the post-route balance cannot mend
by adding delay. Electrical failed only on macro pins: 8 byte-mask and enable inputs at up to
1.662 ns of slew against 0.595 ns (slow), driven from buffers 480 um away, and 18 read-data
outputs at up to 88.3 fF against 64 fF, whose first buffer stands 250 to 440 um from the pin.
Standard-cell pins passed. The post-route repair buffers against new nets that have no extracted
parasitics yet (EST-0027), so these nets were repaired only on paper. DRC (3 of 3, 4,013 s),
LVS, antenna, routing, IR drop (0.135%) and power (143.0 mW) passed.

Sign-off, run r15
-----------------

Verdict::

   SIGNOFF OPEN saintes_acq (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack passed all 39 items. Worst paths at the slow corner, as sign-off's report gives them::

   func   clk_acq  +0.021  u_loop.stepped_q_reg -> u_loop.distance_q[30]_reg
   func   clk_acq  +0.072  u_resampler.valid_delay[7]_reg -> u_writer.gap_count_q[29]_reg
   func   clk_acq  +0.073  u_loop.stepped_q_reg -> u_loop.distance_q[31]_reg
   func   clk_acq  +0.084  u_resampler.u_delay.g_group[2].g_port[0].tap[19]_reg -> u_resampler.g_lane[5].u_lane.current_carry[21]_reg
   func   clk_fab  +0.060  ahb_hwdata[1] -> u_regs.hrdata_q[1]_reg
   func   clk_fab  +0.097  ahb_hwdata[9] -> u_regs.hrdata_q[9]_reg
   shift  path     +0.485  rst_fab_n -> u_settings.held_q[138]_reg (8 ns bound)

Hold is met at every corner in both modes (+0.051 ns at fast, +0.085 ns at typical, +0.116 ns at
slow). Clocks and electrical stay open with run r14's figures, since the useful-skew stage changed
neither the gate's branch nor the macro nets. The own checks passed on this database: 8 scan chains
shift at their listed lengths, no control output is unknown after reset, nothing on TopMetal2, and
the clock report gives clk_acq registers at 2.338 to 3.142 ns (skew 0.804 ns) and clk_fab at 2.141
to 2.843 ns (0.703 ns) at the slow corner. The loop: recurrence +0.223 ns, correction +0.378 ns,
worst loop register -0.224 ns on the kit's Liberty (runs/loop_closure.rst), +0.021 ns at sign-off.

Trials after the run
--------------------

One more ``repair_design`` in the useful-skew stage, on run r14's post-route database, took the
flow's count of pins over the repair limit from 86 to 75 and left the 18 over capacitance as they
were (38 cells added, 13 resized, 125 nets routed again, setup and hold unchanged). It does not reach
the macro pins and was not kept. Their buffers need to stand at the macro's pin edge, which the
repair does not choose.

Commit ``0bcd166`` leaves clock gates out of the tree stage's far-register buffers. It has not been
through a full run.

Not done
--------

The hand-off views of this database, and the own checks of run r14: they were started by ``make``
after r14's sign-off but were stopped, because the final stage of run r15 had by then rewritten the
database they read. The change order was applied to run r15's database (runs/eco_r15_trial.rst) but
not signed off.
