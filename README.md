# Saintes-ACQ

`saintes_acq` is the swept-wavelength acquisition engine of a wafer-prober optical test
controller. Each 115 MHz acquisition clock it takes ten 12-bit ADC samples, locks a grid of
uniform optical frequency to the reference interferometer's zero crossings, resamples the eight
photodiode channels onto that grid with polyphase filters, finds the gas cell's absorption
lines, and streams grid points and axis records to the DMA engine as 128-bit beats. Software
configures it over AHB-Lite on the 100 MHz fabric clock. It is one flat block in IHP SG13G2 with
eleven SRAM macros, built with its own Yosys and OpenROAD scripts.

![Routed base revision, run r19](runs/r19_layout.png)

**Release 1.0** (doc/release.rst): both revisions are signed off from run r19, built in one clone
whose build folder started empty (runs/r19_release.rst).

- The **base revision** ends in `SIGNOFF PASS saintes_acq: 31 passed` with the release bars
  (`signoff run signoff/saintes_acq.toml --release`), in both modes at every corner, with the
  committed views equal to the ones just built, and the project's own checks and view checks pass
  on the same database. Commit `e592dd4`.
- The **guard revision** (the change order of doc/guard.rst, applied by `make eco` to the base's
  routed database) ends in `SIGNOFF PASS saintes_acq_eco: 31 passed`, in both modes at every corner, the guard
  bench's four cases and the base cases included, the frozen check passing (7 of 7) and the
  change counted at 241 of the 250 cells allowed; the own checks and view checks pass on its
  database (scan shift through all 8 chains, with 30 more registers, four-state, TopMetal2, clock
  report, clock-path slew, views 26 of 26). Commit `6934df5` (the stage itself from commit `1303973`).

How r19 was run, plainly: the clone started at commit `b7bd3e6` and was fast-forwarded to each new
commit before the step that needed it (the last-repair stage, the committed views, the change
order stage's fixes); the content stamps of every stage from synthesis to the useful-skew stage
stayed the same, so those stages were built once, from the empty folder. The two revisions' steps
ran as `make signoff-base` and then `make signoff-guard`, the two parts of `make -j2 signoff`; a
single `make -j2 signoff` in a fresh clone of the final commit has not been run. The RTL is
frozen (doc/spec.rst, RTL freeze and outline).

## Targets and results

Figures come from run r19. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns
setup uncertainty, from `signoff`'s own extraction, unless the row says otherwise.

| Target | Specification | Base revision (commit `e592dd4`) | Guard revision (commit `6934df5`) |
|---|---|---|---|
| clk_acq period | 8.695 ns | met, worst setup +0.050 ns (`u_resampler.g_lane[5].u_lane.current_sum[15]`) | met, +0.082 ns (the change order stage's extraction) |
| clk_fab period | 10.0 ns | met, +0.104 ns (the flow's extraction; sign-off reports the worst over both clocks) | met; sign-off's worst over both clocks +0.069 ns (`ahb_hwdata[2]` to `u_regs.hrdata_q[2]`), the stage's own figure +0.065 ns |
| Hold, every corner | 0 or better | met in both modes: +0.043 ns fast, +0.090 ns typical, +0.158 ns slow | met in both modes: +0.040 ns fast, +0.090 ns typical, +0.158 ns slow |
| Shift mode | 8 ns bound on the resets, 40 ns shift clock | met: recovery +0.531 ns (`rst_fab_n` to `u_settings.held_q[138]`), setup +1.035 ns | met: recovery +0.529 ns, setup +1.038 ns |
| Loop recurrence | one cycle | +0.462 ns; correction +0.503 ns; worst loop register +0.054 ns (own script, platform Liberty) | +0.407 ns; correction +0.114 ns (the guard gates the correction strobe); worst loop register +0.082 ns |
| Loop behaviour | matches the reference | loop closure test: 40,110 cycles, 0 mismatches | 0 mismatches with the guard off (threshold 0); 185,499 with it at 1/64 sample, as it must |
| Correction latency | 12 cycles at most | 8 cycles (doc/spec.rst) | 8 cycles |
| Throughput | 57.5 M points/s or more | 57.504 M points/s | 57.504 M points/s; the guard cases `guard_hop`, `guard_release`, `guard_start` and `guard_off` pass |
| Cells | 64,000 ceiling, estimate 32,000 | 42,797 logic cells without ABC buffers and ties (134% of the estimate), 50,642 synthesized, 58,862 placed without fill | 42,741 logic cells, 50,580 synthesized (the guard netlist), 59,102 placed without fill |
| Change order | 250 cells added, resized or moved | (not applicable) | 234 added, 5 resized, 2 moved: 241 of 250 (6 antenna diodes beside them, which sign-off does not count) |
| `TAPS` | 3 to 5, nearest the estimate | 3 (`runs/s01_taps_choice.rst`) | same |
| Starting utilization, aspect | 52%, 1.6:1 | 52.1% after scan replacement; die 2,790.72 x 1,753.92 um (4,894,700 um2, goal 4,895,000 at most); 56.2% after routing | same outline |
| Routing | signals Metal1 to Metal5, no antenna | Metal2 to Metal5, 4.82 m of wire, 0 router violations, no antenna violation | 4.86 m of wire, 0 router violations, 0 opens, 0 shorts, no antenna violation |
| Port-register skew | 0.5 ns | clk_acq 0.254 ns, clk_fab 0.474 ns | clk_acq 0.254 ns, clk_fab 0.469 ns (`u_regs.guard_threshold_q[3]`) |
| Clock-pin slew | 150 ps at typical | 68.6 ps | 95.5 ps (`u_loop.u_guard.reference_q[6]`) |
| Slew, capacitance | Liberty and SDC limits | met; memory pins at worst 0.550 ns against 0.595 and 50.6 fF against 64 | met; memory pins as the base's |
| Static IR drop | 3% per rail | 0.131% at 142.1 mW | 0.131% at 142.3 mW |
| DRC, LVS | clean | 0 DRC markers (main deck; density and the kit's extra rules not run by sign-off), LVS pass | 0 DRC markers with the kit's extra rules (862 rules), LVS pass |
| Frozen (guard) | clock tree, macros, ports, pins, outline, grid | (not applicable) | frozen check 7 of 7 (the 30 new registers are the listed clock-tree exceptions); 11 macros and 7,603 Metal5 strap shapes unchanged (`eco-compare`) |
| Coverage | 90% of lines and branches | 97.95% of lines, 96.33% of branches, no exclusions | 97.99% of lines, 96.42% of branches, no exclusions |
| Hand-off views | GDS, LEF, Liberty x3, netlists, SPEF x3, SDC per mode | built by `make views`; LEF, Liberty and SDC committed in `views/base`, compared by `rebuilt` (6 of 6); view checks 26 of 26 | same views in `views/guard` (abstract equal to the base's), compared by `rebuilt` (6 of 6); view checks 26 of 26 |

## Sign-off state

`signoff` (the machine's sign-off command) is a tool this project needs; its configurations are
`signoff/saintes_acq.toml` (base) and `signoff/saintes_acq_eco.toml` (guard), which include the
specification's limits `signoff/saintes_acq.limits.toml` unchanged. `signoff/pending` is empty.
The block is flat, so the hierarchy levels do not apply; the base configuration lists no fault of
its own (the general ones are signoff's).

Base revision, run r19, with the release bars: `SIGNOFF PASS saintes_acq: 31 passed; not
applicable: frozen, levels, faults`. The base's figures in `runs/signoff.csv` come from run r19's
record run of the same database (a release run cannot record).

Guard revision, run r19: `SIGNOFF PASS saintes_acq_eco: 31 passed; not applicable: levels, faults, record`
(run with `--record`, so its figures were written to `runs/signoff.csv` rather than compared).
Sign-off's DRC ran 862 rules on the guard revision, the kit's extra rules among them, against 590 on
the base in its release run, which leaves the extra rules out at this size.

The project's own checks (`make own-checks`, doc/verification.rst) ran on each revision's database:
every scan chain shifts at its listed length (8 chains), no control output is unknown after reset
in the four-state simulation, the GDS holds no shape on TopMetal2, the clock report gives skew and
insertion delay per clock and corner, the clock-path slew check finds no clock-path transition in
the SDC, and the view checks read each view back.

Known weaknesses (also in doc/release.rst): thin margins (base setup +0.050 ns, hold +0.043 ns,
clk_fab port skew 0.474 ns against 0.5); the flow does not repeat bit for bit from synthesis
(runs r16 and r19 differ from the detailed placement on, with the same inputs); mutant 104 of the
control set survives (a bank read enable stuck at 1); the sign-off's equivalence check compares
outputs with `scan_en` at 0 only, so the scan outputs rest on the project's own scan shift check.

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
| `views/` | the committed hand-off views of both revisions (generated, `make views-commit`) |
| `runs/` | run table, run records and layout pictures |

## Use

The test command, which CI runs, is

    make ci

It runs the model checks, the unit benches, the loop closure tests of both revisions, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with the
floorplan check, and `signoff run --early` on the placed database.
`make route` builds the flow to the routed database (detailed routing, the post-route round, the
useful-skew stage and the last-repair stage), `make gds` streams it, and `make -j2 signoff` builds
and signs off both revisions: the base revision from synthesis to GDS, its views, its sign-off
with the release bars, its own checks and view checks; beside its sign-off, the change order on
its routed database, the guard revision's views, sign-off and own checks (run r19: about 2 h 40
min for the base flow at eight threads on 15 shared cores, 22 min for the base sign-off at six
cores). `make views` writes the hand-off views of each revision that has a routed database, `make
views-check` reads them back, and `make views-commit` copies the committed ones to `views/`. `make
eco ECO_BASE=<base build folder>` applies the change order to a routed base database
(doc/guard.rst); `make eco-bench` and `make eco-dry-run` run its bench and dry run; `make
loop-closure-guard` runs the loop closure test on the guard revision's loop, and `make loop-slack
LOOP_DB_DIR=<folder>` times either revision's routed loop.

Tools used as installed: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`.
