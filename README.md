# Saintes-ACQ

`saintes_acq` is the swept-wavelength acquisition engine of a wafer-prober optical test
controller. Each 115 MHz acquisition clock it takes ten 12-bit ADC samples, locks a grid of
uniform optical frequency to the reference interferometer's zero crossings, resamples the eight
photodiode channels onto that grid with polyphase filters, finds the gas cell's absorption
lines, and streams grid points and axis records to the DMA engine as 128-bit beats. Software
configures it over AHB-Lite on the 100 MHz fabric clock. It is one flat block in IHP SG13G2 with
eleven SRAM macros, built with its own Yosys and OpenROAD scripts.

![Routed block of run r15](runs/r15_layout.png)

The design is **not signed off**. The latest full sign-off is run r15 (runs/r14_clean_signoff.rst):
a clean clone built by `make signoff` through detailed routing at commit `4a43cf4`, the post-route
round and the sign-off of run r14 at `c209574`, and the useful-skew stage, the final stage, the GDS
and the sign-off of run r15 at `cfd620b`. Its verdict is `SIGNOFF OPEN`: every item that failed is
listed in `signoff/pending`. Setup and hold are met at every corner in both modes. Two items stay
open: port-register skew on clk_fab (0.617 ns at slow against 0.5 ns) and slew and capacitance at
macro pins (8 byte-mask and enable inputs, 18 read-data outputs). Commit `0bcd166` changes the
tree stage against the first of them and has not been through a full run. The RTL is frozen
(doc/spec.rst, RTL freeze and outline, lists the two changes made since).

## Targets and results

Figures come from the runs named. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.3 ns setup uncertainty, from `signoff`'s own extraction unless the row says otherwise. The
change order has been applied to run r15's database by `make eco` (runs/eco_r15_trial.rst) but not
signed off.

| Target | Specification | Result | Run |
|---|---|---|---|
| clk_acq period | 8.695 ns | met, worst setup slack +0.021 ns (`u_loop.distance_q[30]`); the flow's own figure is the same | r15 |
| clk_fab period | 10.0 ns | met, worst setup slack +0.060 ns (`ahb_hwdata[1]` to `u_regs.hrdata_q[1]`) | r15 |
| Hold, every corner | 0 or better | met in both modes: +0.051 ns at fast, +0.085 ns at typical, +0.116 ns at slow | r15 |
| Shift mode | 8 ns bound on the resets | met, +0.485 ns (`rst_fab_n` to `u_settings.held_q[138]`); recovery and removal met | r15 |
| Loop recurrence | one cycle | met with 0.223 ns to spare after routing; correction path +0.378 ns (kit Liberty, own script) | r15, runs/loop_closure.rst |
| Correction latency | 12 cycles at most | 8 cycles | doc/spec.rst |
| Throughput | 57.5 M points/s or more | 57.504 M points/s (`bench_throughput_mpoints_per_s`) | bench, every commit |
| Cells | 64,000 ceiling, estimate 32,000 | 42,797 logic cells without ABC buffers and ties (134% of the estimate), 50,642 synthesized, 58,792 placed and routed without fill | r15 |
| `TAPS` | 3 to 5, nearest the estimate | 3 | `runs/s01_taps_choice.rst` |
| Starting utilization, aspect | 52%, 1.6:1 | 52.1% after scan replacement; core 2,770.56 x 1,731.24 um, die 2,790.72 x 1,753.92 um (4,894,700 um2, goal 4,895,000 at most); 56.2% after routing | r15, doc/physical.rst |
| Routing layers | signals Metal1 to Metal5 | Metal2 to Metal5 (clocks on Metal4 and Metal5), no overflow, 0 router violations, 4.88 m of wire | r15 |
| Antennas | none | none | r15 |
| Port-register skew | within 0.5 ns of the mean (macros) | clk_acq 0.230 ns; **clk_fab 0.617 ns at slow, 0.503 ns at typical** (the register file's write-gate branch 0.8 ns late) | r15 |
| Clock-pin slew | 150 ps at typical | met, 70 ps at worst | r15 |
| Register clock skew | (no limit) | clk_acq 0.804 ns, clk_fab 0.703 ns at slow (own clock report) | r15 |
| Slew, capacitance | Liberty and SDC limits | standard-cell pins met; **8 macro byte-mask and enable inputs over their slew limit** (1.662 ns against 0.595 at slow) and **18 macro read-data outputs over 64 fF** (88.3 fF) | r15 |
| Static IR drop | 3% per rail | 0.135% (supplies on the TopMetal1 pins) at 143.1 mW | r15 |
| DRC, LVS | clean | no DRC marker (density not checked by sign-off), LVS passes | r15 |
| Change order | 250 cells at most | 218 added, 0 resized, 0 moved on run r15's database (the stage's count without diodes); 220 on run r12's by sign-off's count; guard database misses setup by 0.356 ns (flow's figure) | `runs/eco_r15_trial.rst`, `runs/eco_r12_trial.rst` |
| Coverage | 90% of lines and branches | 97.95% of lines, 96.33% of branches, no exclusions | r15 |

## Sign-off state

`signoff` (the machine's sign-off command) is a tool this project needs; its configuration is
`signoff/saintes_acq.toml`, which includes the specification's limits
`signoff/saintes_acq.limits.toml`. The block is flat, so flat timing across a hierarchy does not
apply. Results of run r15, the full run on the routed block in both modes at every corner:

Verdict: `SIGNOFF OPEN saintes_acq (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record`.

| Check | Result in run r15 |
|---|---|
| lock, design, size, bench (16 items), structure, coverage, mutants, gatesim (24 of 24), equiv, rtl | pass |
| crossings, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, slack (39 of 39) | pass |
| antenna, routing, power, ir, lvs, drc, goals | pass |
| clocks | open: port-register skew on clk_fab (14 of 16 items pass) |
| electrical | open: slew and capacitance at macro pins only (7 of 19 items pass) |
| record | run with `--record`; `runs/signoff.csv` holds its figures |

The project's own checks (`make own-checks`, doc/verification.rst) ran on the same database:
every scan chain shifts at its listed length (8 chains), no control output is unknown after
reset in the four-state simulation, the GDS holds no shape on TopMetal2, the clock report gives
skew and insertion delay per clock and corner, and the SDC sets no clock-path transition, so the
clock-path slew check has nothing to measure.

What limits closure now: the tree stage of commit `4a43cf4` put a buffer in front of the register
file's write gate, 550 um from its driver, which read 0.9 ns after routing. Commit `0bcd166`
leaves clock gates out of that step. The macro pins are repaired in the post-route round against
new nets that carry no extracted parasitics yet, so the repair holds only on paper; a trial that
repairs them once more in the useful-skew stage is recorded in runs/r14_clean_signoff.rst.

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
`make route` builds the flow to the routed database (detailed routing, the post-route round and the
useful-skew stage), `make gds` streams it, and `make signoff` rebuilds everything from synthesis to
GDS, runs the whole sign-off and then the project's own checks (in run r14 on 15 shared cores,
2 h 7 min to the detailed routes, 43 min for the post-route round, 26 min for the useful-skew stage
of run r15 and about 70 min for sign-off).
`make views` writes the hand-off views of each revision that has a routed database and `make
views-check` reads them back. `make eco ECO_BASE=<base build folder>` applies the change order to a
routed base database (doc/guard.rst), and `make eco-bench` and `make eco-dry-run` run its bench and
dry run.

Tools used as installed: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`.
