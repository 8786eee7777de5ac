# Saintes-ACQ

`saintes_acq` is the swept-wavelength acquisition engine of a wafer-prober optical test
controller. Each 115 MHz acquisition clock it takes ten 12-bit ADC samples, locks a grid of
uniform optical frequency to the reference interferometer's zero crossings, resamples the eight
photodiode channels onto that grid with polyphase filters, finds the gas cell's absorption
lines, and streams grid points and axis records to the DMA engine as 128-bit beats. Software
configures it over AHB-Lite on the 100 MHz fabric clock. It is one flat block in IHP SG13G2 with
eleven SRAM macros, built with its own Yosys and OpenROAD scripts.

![Routed block of run r12](runs/r12_layout.png)

The design is **not signed off**. The latest full sign-off is run r12: `make detail-route` in a
clean clone of commit `f5ea572`, then `make signoff SIGNOFF_FLAGS=--record` in the same clone at
commit `59aa32f`, which adds the post-route round (runs/r12_clean_signoff.rst gives how the run
departed from one clean pass). Its verdict is `SIGNOFF FAIL`: setup misses by 1.532 ns on clk_acq
(lane 5) and 0.450 ns on clk_fab at the slow corner, a reset bound misses in shift mode, clock-pin
slew at the input stage and slew and capacitance pins remain, and routing and DRC failed only on
run r09's rows that `signoff/pending` still held. Hold, port skew, DRC, LVS and IR drop pass.
Every open item stands in `signoff/pending` with its figure. The RTL is frozen (doc/spec.rst,
RTL freeze and outline, lists the two changes made since).

## Targets and results

Figures come from the runs named. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.3 ns setup uncertainty, from `signoff`'s own extraction unless the row says otherwise. The
change order has not yet been applied to run r12's database.

| Target | Specification | Result | Run |
|---|---|---|---|
| clk_acq period | 8.695 ns | worst setup slack -1.532 ns, 22 endpoints of 19,755 (lane 5's sum from the delay lines); the flow's own figure is the same | r12 |
| clk_fab period | 10.0 ns | worst setup slack -0.450 ns (drain beat queue) | r12 |
| Hold, every corner | 0 or better | met in both modes: +0.027 ns at fast, +0.070 ns at typical, +0.096 ns at slow | r12 |
| Shift mode | 8 ns bound on the resets | `rst_fab_n` to the clock gates' enables -0.489 ns; recovery -0.044 ns on 45 delay-line registers | r12 |
| Loop recurrence | one cycle | met with 0.189 ns to spare after routing; correction path +0.373 ns | r12, runs/loop_closure.rst |
| Correction latency | 12 cycles at most | 8 cycles | doc/spec.rst |
| Throughput | 57.5 M points/s or more | 57.504 M points/s (`bench_throughput_mpoints_per_s`) | bench, every commit |
| Cells | 64,000 ceiling, estimate 32,000 | 42,797 logic cells without ABC buffers and ties (134% of the estimate), 50,642 synthesized, 57,739 placed and routed without fill | r12 |
| `TAPS` | 3 to 5, nearest the estimate | 3 | `runs/s01_taps_choice.rst` |
| Starting utilization, aspect | 52%, 1.6:1 | 52.1% after scan replacement; core 2,770.56 x 1,731.24 um, die 2,790.72 x 1,753.92 um (4,894,700 um2, goal 4,895,000 at most); 55.8% after routing | r12, doc/physical.rst |
| Routing layers | signals Metal1 to Metal5 | Metal2 to Metal5 (clocks on Metal4 and Metal5), no overflow, 0 router violations, 4.82 m of wire | r12 |
| Antennas | none | none | r12 |
| Port-register skew | within 0.5 ns of the mean (macros) | 0.207 ns, every corner within the limit | r12 |
| Clock-pin slew | 150 ps at typical | 235 ps on 12 input-stage register pins (`u_input.sample_index`) | r12 |
| Register clock skew | (no limit) | clk_acq 0.732 ns, clk_fab 0.515 ns at slow (own clock report) | r12 |
| Slew, capacitance | Liberty and SDC limits | 39 slew and 22 capacitance pins over at slow; macro `B_MEN` 0.596 ns against 0.476 at typical | r12 |
| Static IR drop | 3% per rail | 0.129% (supplies on the TopMetal1 pins) at 141.4 mW | r12 |
| DRC, LVS | clean | no DRC marker (density not checked by sign-off), LVS passes | r12 |
| Change order | 250 cells at most | 218 added, 0 resized, 0 moved in the dry run on run r07's database | `runs/eco_dry_run.rst` |
| Coverage | 90% of lines and branches | 97.95% of lines, 96.33% of branches, no exclusions | r12 |

## Sign-off state

`signoff` (the machine's sign-off command) is a tool this project needs; its configuration is
`signoff/saintes_acq.toml`, which includes the specification's limits
`signoff/saintes_acq.limits.toml`. The block is flat, so flat timing across a hierarchy does not
apply. Results of run r12, the full run on the routed block in both modes at every corner:

Verdict: `SIGNOFF FAIL saintes_acq (not signed off): 24 passed; failed: routing, drc; open: slack,
clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record`.

| Check | Result in run r12 |
|---|---|
| lock, design, size, bench (16 items), structure, coverage, mutants, gatesim (24 of 24), equiv, rtl | pass |
| crossings, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions | pass |
| antenna, power, ir, lvs, goals | pass |
| routing, drc | the checks found nothing; each failed only because `signoff/pending` still listed run r09's fault; with the rows removed, `signoff run --only routing,drc` on the same database passes both |
| slack, clocks, electrical | open, listed in `signoff/pending` with their figures |
| record | run with `--record`; `runs/signoff.csv` holds its 14 figures |

The project's own checks (`make own-checks`, doc/verification.rst) ran on the same database:
every scan chain shifts at its listed length (8 chains), no control output is unknown after
reset in the four-state simulation, the GDS holds no shape on TopMetal2, the clock report gives
skew and insertion delay per clock and corner, and the SDC sets no clock-path transition, so the
clock-path slew check has nothing to measure.

What limits setup now: lane 5's booth encoder was placed beside the delay lines, 450 um from its
lane, and sizing alone after routing cannot recover the 1.5 ns (a second post-route round made
clk_fab worse, runs/r12_clean_signoff.rst). The shift-mode reset path is not repaired because the
flow repairs with the functional constraints only. Why 39 slew pins remain after the post-route
round was not found.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `saintes_acq.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | case generator, generated cases (`tests/cases/`), model checks, unit benches, loop closure test |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | synthesis, floorplan, scan, power grid, placement, clock tree, routing and GDS scripts |
| `scripts/` | floorplan and scan target check, own sign-off checks, loop slack report, layout picture |
| `eco/` | the change order (mode-hop guard): RTL, model and bench patches, ECO script and dry run |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, guard, physical design, verification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Use

The test command, which CI runs, is

    make ci

It runs the model checks, the unit benches, the loop closure test, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with the
floorplan check, and `signoff run --early` on the placed database.
`make route` builds the flow to the routed database (detailed routing, then the post-route round),
`make gds` streams it, and `make signoff` rebuilds everything from synthesis to GDS, runs the whole
sign-off and then the project's own checks (in run r12 on 15 shared cores, 1 h 53 min to the
detailed routes, 24 min for the post-route round and about 65 min for sign-off and the own checks).
`make views` writes the hand-off views of each revision that has a routed database and `make
views-check` reads them back. `make eco-bench` and `make eco-dry-run` run the change order's bench
and dry run.

Tools used as installed: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`.
