# Saintes-ACQ

`saintes_acq` is the swept-wavelength acquisition engine of a wafer-prober optical test
controller. Each 115 MHz acquisition clock it takes ten 12-bit ADC samples, locks a grid of
uniform optical frequency to the reference interferometer's zero crossings, resamples the eight
photodiode channels onto that grid with polyphase filters, finds the gas cell's absorption
lines, and streams grid points and axis records to the DMA engine as 128-bit beats. Software
configures it over AHB-Lite on the 100 MHz fabric clock. It is one flat block in IHP SG13G2 with
eleven SRAM macros, built with its own Yosys and OpenROAD scripts.

![Routed block of run r09](runs/r09_layout.png)

The design is **not signed off**. The first full sign-off run (run r09, `make signoff` in a clean
clone of commit `336f18f`, resumed by hand at the last routing stage as `runs/r09_clean_signoff.rst`
describes) reached its verdict with setup misses at the slow corner, hold misses at the fast
corner, port-register skew and clock-slew misses, and a routing fault of the flow's last stage
that dropped the router's minimum-area patches. Every miss stands in `signoff/pending` with its
figure. The RTL is frozen (doc/spec.rst, RTL freeze and outline); the fixes that the run calls
for are in later commits and not yet in a signed-off database.

## Targets and results

Figures come from the runs named. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.3 ns setup uncertainty. Run r09 is the clean-checkout run at commit `336f18f`; its
sign-off figures are `signoff`'s own, on extracted parasitics.

| Target | Specification | Result | Run |
|---|---|---|---|
| clk_acq period | 8.695 ns | worst setup slack -2.206 ns (sign-off, FIFO writer drop count); -2.283 ns on the flow's extraction | r09 |
| clk_fab period | 10.0 ns | worst setup slack -1.365 ns (sign-off); -0.914 ns on the flow's own extraction | r09 |
| Hold, every corner | 0 or better | slow met; fast -0.146 ns (84 endpoints) and typical -0.059 ns, both modes | r09 |
| Loop recurrence | one cycle | the pairing subtract of the loop misses by 2.14 ns after placement (ripple carry); -0.023 ns without wires once adders are prefix trees (commit `de0c26a`) | r09, r10 |
| Correction latency | 12 cycles at most | 8 cycles | doc/spec.rst |
| Throughput | 57.5 M points/s or more | 57.504 M points/s (`bench_throughput_mpoints_per_s`) | bench, every commit |
| Cells | 64,000 ceiling, estimate 32,000 | 42,490 logic cells without ABC buffers and ties (133% of the estimate), 50,358 synthesized, 57,854 placed and routed without fill | r09 |
| `TAPS` | 3 to 5, nearest the estimate | 3 | `runs/s01_taps_choice.rst` |
| Starting utilization, aspect | 52%, 1.6:1 | 52.0% after scan replacement; core 2,770.56 x 1,731.24 um, die 2,790.72 x 1,753.92 um (4,894,700 um2); 55.8% after routing | r09, doc/physical.rst |
| Routing layers | signals Metal1 to Metal5 | Metal2 to Metal5, no overflow, 0 router violations | r09 |
| Antennas | none | none (sign-off antenna check passes) | r09 |
| Port-register skew | within 0.5 ns of the mean (macros) | clk_acq 0.764 ns at slow, 0.511 ns at typical (input stage early); clk_fab met | r09 |
| Clock-pin slew | 150 ps at typical | 164 ps on 4 input-stage register pins; every other pin within 150 ps | r09 |
| Static IR drop | 3% per rail | passes (static, supplies on the TopMetal1 pins) | r09 |
| DRC, LVS | clean | LVS passes; with the patch wires kept (commit `90117c4`) DRC passes too; the verdict run's DRC fails on minimum area (M2.d 50,584, M3.d 6,298, M4.d 2,360) and 9 Metal2 width and space markers, from the lost patch wires | r09 |
| Change order | 250 cells at most | 218 added, 0 resized, 0 moved in the dry run on run r07's database | `runs/eco_dry_run.rst` |
| Coverage | 90% of lines and branches | 97.95% of lines, 96.11% of branches, no exclusions | CI (`make ci-bench`) |

## Sign-off state

`signoff` (the machine's sign-off command) is a tool this project needs; its configuration is
`signoff/saintes_acq.toml`, which includes the specification's limits
`signoff/saintes_acq.limits.toml`. The block is flat, so flat timing across a hierarchy does not
apply. Results of run r09, the full run on the routed block in both modes at every corner:

Verdict: `SIGNOFF FAIL saintes_acq (not signed off): 23 passed; failed: routing, antenna, drc;
open: slack, clocks, electrical` (3,872 s on 14 cores).

| Check | Result in run r09 |
|---|---|
| lock, design, size, bench, structure, coverage, mutants, gatesim (22 of 22), equiv, rtl | pass |
| crossings, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions | pass |
| power, ir, lvs, goals | pass |
| antenna | the block passes; the item failed only because `signoff/pending` still listed run r08's antenna miss, now removed |
| slack, clocks, electrical | open, listed in `signoff/pending` with their figures |
| routing, drc | fail on the patch wires that the flow's last stage lost; with the database written before extraction (commit `90117c4`) the same block passes routing, antenna, DRC and LVS |
| record | run with `--record`; `runs/signoff.csv` holds its 14 figures |

The project's own checks (`make own-checks`, doc/verification.rst) ran on the same database:
every scan chain shifts at its listed length (8 chains), no control output is unknown after
reset in the four-state simulation, the GDS holds no shape on TopMetal2, the clock report gives
skew and insertion delay per clock and corner, and the SDC sets no clock-path transition, so the
clock-path slew check has nothing to measure.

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
`make route` builds the flow to the routed database, `make gds` streams it, and `make signoff`
rebuilds everything from synthesis to GDS, runs the whole sign-off and then the project's own
checks (about two and a half hours for the flow and 80 minutes for sign-off on 15 cores).
`make eco-bench` and `make eco-dry-run` run the change order's bench and dry run.

Tools used as installed: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`.
