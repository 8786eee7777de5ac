# Saintes-ACQ

`saintes_acq` is the swept-wavelength acquisition engine of a wafer-prober optical test
controller. Each 115 MHz acquisition clock it takes ten 12-bit ADC samples, locks a grid of
uniform optical frequency to the reference interferometer's zero crossings, resamples the eight
photodiode channels onto that grid with polyphase filters, finds the gas cell's absorption
lines, and streams grid points and axis records to the DMA engine as 128-bit beats. Software
configures it over AHB-Lite on the 100 MHz fabric clock. It is one flat block in IHP SG13G2 with
eleven SRAM macros, built with its own Yosys and OpenROAD scripts.

![Placement of run r05](runs/r05_placement.png)

The design is **not signed off**. It is placed, clock trees are built, it is routed with no router
violations and a GDS is streamed (runs r06 and r07); setup misses at the slow corner, fast-corner
hold misses by 0.05 ns after routing, 32 nets break the antenna rule, and the full sign-off run
has not been made.

## Targets and results

Figures come from the runs named, on the commit given. Timing is at the slow corner (1.08 V,
125 C) with 5% derates and 0.3 ns setup uncertainty, after detailed placement with estimated
wire parasitics and ideal clocks.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| clk_acq period | 8.695 ns | worst setup slack -0.16 ns placed (goal at placement: -0.43 ns or better) | r05, `d07f667` |
| clk_fab period | 10.0 ns | worst setup slack +0.86 ns placed | r05, `d07f667` |
| Loop recurrence | one cycle | slack -0.012 ns placed; loop closure test 0 mismatches over 40,110 cycles | `runs/loop_closure.rst` |
| Correction latency | 12 cycles at most | 8 cycles | doc/spec.rst |
| Throughput | 57.5 M points/s or more | 57.504 M points/s (`bench_throughput_mpoints_per_s`) | bench workload run, `b3e4560` |
| Cells | 64,000 ceiling, estimate 32,000 | 42,785 logic cells without ABC buffers (134% of the estimate), 50,229 in all | r05 |
| `TAPS` | 3 to 5, nearest the estimate | 3 | `runs/s01_taps_choice.rst` |
| Starting utilization, aspect | 52%, about 1.6:1 | 52.0% after scan replacement; core 2,798.40 x 1,746.36 um | r05, doc/physical.rst |
| Routing layers | signals Metal1 to Metal5 | routed on Metal2 to Metal5, no overflow, 0 router violations, 5.02 m of wire | r07, `6de381c` |
| Setup after routing | 0 or better | clk_acq -0.99 ns, clk_fab -0.83 ns (slow, estimated parasitics, no repair after routing) | r07 |
| Hold after routing | 0 or better | slow +0.09 / +0.02 ns, fast -0.05 / -0.05 ns | r07 |
| Antennas | none | 32 nets, 34 pins after detailed routing | r07, r08 |
| Sign-off timing on the routed block, extracted | 0 or better | setup -5.20 ns, hold -0.19 ns at the slow corner; 761 slew and 325 capacitance violations | r08 |
| Setup after the clock tree | 0 or better | clk_acq -0.40 ns, clk_fab +0.50 ns at the slow corner, estimated wires | r06, `3459a0f` |
| Hold at the slow and fast corners, uncertainty 50 ps | met | +0.13 / +0.05 ns after 561 delay cells; macro inputs +0.13 / +0.05 ns | r06, `3459a0f` |
| Clock latency spread | registers at ports within 300 ps of the mean | clk_acq 1.35 ns, clk_fab 1.04 ns at the slow corner (gated branches) | r06 |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS | clean | not run on the streamed GDS | |

## Sign-off state

`signoff` (the machine's sign-off command) is a tool this project needs; its configuration is
`signoff/saintes_acq.toml`, which includes the specification's limits
`signoff/saintes_acq.limits.toml`. Checks run so far and their results:

| Check | Result |
|---|---|
| lock, design, bench (11 runs) | pass |
| coverage | pass (90% lines and branches) |
| mutants | pass; three survivors are being answered with better tests |
| size, structure | pass on the synthesized netlist and the placed database |
| crossings | pass on the placed database |
| early (sdc, constrained, exceptions) | pass on the placed database |
| placement, macros, grid, routing, corners, parasitics, sdc, constrained, exceptions | pass on the routed database (run r08) |
| slack, clocks, electrical, antenna | fail on the routed database (run r08), listed in `signoff/pending` |
| gatesim, equiv, rtl, power, ir, drc, lvs | not run |

Open items stand in `signoff/pending`. The block is flat, so flat timing across a hierarchy does
not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `saintes_acq.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | case generator, generated cases (`tests/cases/`), model checks, unit benches, loop closure test |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | synthesis, floorplan, scan, power grid, placement and scan stitching scripts |
| `scripts/` | floorplan and scan target check, loop slack report, layout picture |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, physical design, verification, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Use

The test command, which CI runs, is

    make ci

It runs the model checks, the unit benches, the loop closure test, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with the
floorplan check, and `signoff run --early` on the placed database (about 12 minutes on 15 cores).
`make place` builds the flow through detailed placement; `make cases` regenerates the test cases.

Tools used as installed: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`.
