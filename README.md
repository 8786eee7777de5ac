# Saintes-ACQ

`saintes_acq` is the swept-wavelength acquisition engine of a wafer-prober optical test
controller. Each 115 MHz acquisition clock it takes ten 12-bit ADC samples, locks a grid of
uniform optical frequency to the reference interferometer's zero crossings, resamples the eight
photodiode channels onto that grid with polyphase filters, finds the gas cell's absorption
lines, and streams grid points and axis records to the DMA engine as 128-bit beats. Software
configures it over AHB-Lite on the 100 MHz fabric clock. It is one flat block in IHP SG13G2 with
eleven SRAM macros, built with its own Yosys and OpenROAD scripts.

![Routed base revision of release 1.1 (run r25, equal by digest to the release run r26), with each unit's registers coloured, the SRAM macros named and the 48 spare clusters framed](runs/r25_layout.png)

**Release 1.1 is signed off** (doc/release.rst). Run r26 (`runs/r26_release.rst`), one
`make -j2 signoff` in a fresh clone of commit `5fc34ec` with an empty build folder, ended in
`SIGNOFF PASS` with the release bars on all three revisions in 1 h 57 min. Every figure below
comes from that run unless its row names another. Release 1.1 adds spare-cell clusters to the base
revision, a revision field in `ID` that metal can change, and a third revision,
`saintes_acq_metal`, that adds a loss-of-lock interrupt with metal and vias only (doc/metal.rst).
The guard revision (doc/guard.rst) is rebuilt on the new base.

| Revision | `ID` | Run r26 sign-off with the release bars |
|---|---|---|
| base `saintes_acq` | 0x5341_0001 | **SIGNOFF PASS**, 31 passed (lock 2 of 2, rebuilt 6 of 6, record 16 of 16); own checks pass, view checks 26 of 26 |
| guard `saintes_acq_eco` | 0x5341_0002 | **SIGNOFF PASS**, 32 passed (frozen 7 of 7, goals 6 of 6, rebuilt 6 of 6, record 17 of 17); own checks pass, view checks 26 of 26 |
| metal `saintes_acq_metal` | 0x5341_0003 | **SIGNOFF PASS**, 32 passed (frozen 8 of 8, goals 6 of 6 with 0 cells added, removed, resized or moved, rebuilt 6 of 6, record 16 of 16); own checks pass, view checks 26 of 26 |

Every stage digest of run r26, and the guard's and metal revision's databases, equal run r25's
(`runs/r25_record.rst`), from which the committed views and `runs/signoff.csv` were taken.
Release 1.0.1 (commit `00bd949`) is the previous release.

## Targets and results (release 1.1)

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty, from
`signoff`'s own extraction, unless the row says otherwise.

| Target | Specification | Base revision | Guard revision | Metal revision |
|---|---|---|---|---|
| clk_acq period | 8.695 ns | met, worst setup +0.104 ns (`u_writer.record_tail_q[0]` to `u_writer.sweep_slots_ok_q`) | met, +0.093 ns (`u_resampler.valid_delay[7]` to `u_writer.dropped_points_q[4]`) | met, +0.104 ns (the base's path) |
| clk_fab period | 10.0 ns | met, +0.110 ns (the flow's final stage, on its own extraction; sign-off reports the worst over both clocks) | met, +0.106 ns (the change order stage's extraction) | met (sign-off's worst over both clocks is the clk_acq path) |
| Hold, every corner | 0 or better | met in both modes: +0.043 ns fast, +0.068 ns typical, +0.100 ns slow | met in both modes: +0.043 ns fast, +0.068 ns typical, +0.100 ns slow | met in both modes: +0.043 ns fast, +0.068 ns typical, +0.100 ns slow |
| Shift mode | 8 ns bound on the resets, 40 ns shift clock | met: recovery +1.879 ns (`rst_acq_n` to `u_queue.tail_q[9]`), setup +2.179 ns | met: recovery +1.881 ns, setup +2.179 ns | met: recovery +1.880 ns, setup +2.179 ns |
| Loop recurrence | one cycle | +0.307 ns; correction +0.316 ns (`make loop-slack`, platform Liberty, on run r25's equal database) | +0.259 ns; correction +0.313 ns | +0.305 ns; correction +0.316 ns |
| Loop behaviour | matches the reference | loop closure test: 40,110 cycles, 0 mismatches | 0 mismatches with the guard off (threshold 0); 185,499 with it on at 1/64 sample, as it must (`make loop-closure-guard`) | the metal change touches only the register file, so the loop is the base's |
| Correction latency | 12 cycles at most | 8 cycles (doc/spec.rst) | 8 cycles | 8 cycles |
| Throughput | 57.5 M points/s or more | 57.504 M points/s | 57.504 M points/s | 57.504 M points/s |
| Cells | 64,000 ceiling, estimate 32,000 | 44,068 logic cells without ABC buffers and ties (138% of the estimate), 51,921 synthesized, 61,498 placed without fill, 1,731 of them spares | 44,644 logic cells, 52,551 synthesized, 61,758 placed | 43,931 logic cells, 51,786 synthesized (the metal netlist), 61,498 placed, the base's cells |
| Change order | 250 cells added, resized or moved (guard); none (metal) | (not applicable) | 236 added, 2 resized, 1 moved: 239 of 250, spares unchanged | 0 added, removed, resized or moved; 22 spares and 13 spare diodes connected, 54 nets rerouted |
| Spare cells | clusters on a 300 um grid, 100 um in three zones (doc/physical.rst, Spare cells and the revision field) | 48 clusters, 1,731 cells, 25,926 um2 (2.10% of the other cells' area; utilization 56.15% without, 56.69% with them; `make cell-report` on run r25) | unchanged | 22 used |
| Starting utilization, aspect | 52%, 1.6:1 | 52.2% after scan replacement; die 2,790.72 x 1,753.92 um (4,894,700 um2, goal 4,895,000 at most) | same outline | same outline |
| Routing | signals Metal1 to Metal5, no antenna | Metal2 to Metal5, 4.81 m of wire, 0 router violations, 0 opens, 0 shorts, no antenna violation | 4.84 m, 0 violations, opens or shorts, no antenna violation | 4.81 m, 0 violations, opens or shorts, no antenna violation |
| Port-register skew | 0.5 ns | clk_acq 0.270 ns, clk_fab 0.269 ns | clk_acq 0.270 ns, clk_fab 0.265 ns | clk_acq 0.270 ns, clk_fab 0.269 ns |
| Clock-pin slew | 150 ps at typical | 68.2 ps | 68.2 ps | 68.2 ps |
| Slew, capacitance | Liberty and SDC limits | met; memory pins at worst 0.560 ns against 0.595 and 34.4 fF against 64 | met; the same worst pins | met; the same worst pins |
| Static IR drop | 3% per rail | 0.205% (VDD), 0.156% (VSS) at 143.6 mW | 0.205% at 143.8 mW | 0.205% at 143.6 mW |
| DRC, LVS | clean | 0 DRC markers from the kit's main deck (590 rules), LVS pass; run r25 with `--record`: 0 markers with the kit's extra rules (862 rules) | the same | the same |
| Coverage | 90% of lines and branches | 97.97% of lines, 96.41% of branches, no exclusions | 98.01% of lines, 96.30% of branches (own bench), no exclusions | 97.99% of lines, 96.25% of branches, no exclusions |
| Mutants | caught or answered | control set 20 of 20 caught; 29 of 30 of the full set, survivor 0 unreachable and answered by the queue invariant (doc/verification.rst) | as the base | as the base |
| Hand-off views | GDS, LEF, Liberty x3, netlists, SPEF x3, SDC per mode | LEF, Liberty and SDC of run r25 committed in `views/base`; r26 built the same files (`rebuilt` 6 of 6) | the same in `views/guard` | the same in `views/metal` |

## Sign-off state

`signoff` (the machine's sign-off command) is a tool this project needs; its configurations are
`signoff/saintes_acq.toml` (base), `signoff/saintes_acq_eco.toml` (guard) and
`signoff/saintes_acq_metal.toml` (metal), which include the specification's limits
`signoff/saintes_acq.limits.toml` unchanged. `signoff/pending` is empty. The block is flat, so the
hierarchy levels do not apply; the base configuration lists no fault of its own (the general ones
are signoff's). `make signoff` fails unless all three revisions end in `SIGNOFF PASS`, each with
the release bars. At this commit the three revisions' latest sign-offs are run r26's release-bar
runs; the recorded figures in `runs/signoff.csv` and the views in `views/base`, `views/guard` and
`views/metal` come from run r25, whose databases r26 rebuilt equal by digest.

The project's own checks (`make own-checks`, doc/verification.rst) check the scan chains, the
four-state reset, TopMetal2, the clock report and the clock-path slew on each revision's database.
In run r26 they all passed on the three revisions, and the view checks gave 26 of 26 on each. The
event queue's invariant (`make queue-invariant`) and the digest comparison (`make digest-check`)
run in CI.

Known weaknesses (also in doc/release.rst): hold at the fast corner is +0.043 ns on all three
revisions and setup +0.093 ns on the guard; the sign-off's equivalence check compares outputs with
`scan_en` at 0 only, so the scan outputs rest on the project's own scan shift check; survivor 0 of
the mutants stays, since no input reaches it; the strict antenna probe (not part of sign-off) finds
seven gates at cumulative ratios of 200.4 to 217.4 against 200 on the base GDS (run r25, equal to
r26's by digest; `runs/r25_record.rst`), all under the 220 that the kit's note lets stand; the
synthesized logic is 138% of the 32,000-cell estimate (44,068 cells); a release sign-off runs the
kit's main DRC deck only, and density is not checked.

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
| `eco/` | the change order (mode-hop guard): RTL, model and bench patches, ECO script and dry run; `eco/metal/` the metal revision's patches, bench, mapping and routed stage |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, guard, metal revision, physical design, verification, integration notes, design review, release notes |
| `views/` | the committed hand-off views (LEF, Liberty at three corners, SDC of both modes) of run r25's base, guard and metal revisions (generated, `make views-commit`) |
| `runs/` | run table, run records and layout pictures |

## Use

The test command, which CI runs, is

    make ci

It runs the model checks, the unit benches, the loop closure tests of the base and guard revisions,
the metal revision's model check, bench and bad variants, the event
queue's invariant over the bench's runs and on a bad copy (`make queue-invariant`), `signoff run
--only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching
with the floorplan check, `signoff run --early` on the placed database, and the digest comparison
on that database with one cell moved (`make digest-check`).
`make route` builds the flow to the routed database (detailed routing, the post-route round, the
useful-skew stage and the last-repair stage), `make gds` streams it, and `make -j2 signoff` builds
and signs off the three revisions: the base revision from synthesis to GDS, its views, its sign-off
with the release bars, its own checks and view checks; beside its sign-off, the change order and
the metal change on its routed database, and each one's views, sign-off and own checks. For
release 1.1 this took 1 h 57 min in run r26, in a fresh clone on an otherwise idle 15-core
machine: 1 h 07 min for the base flow at eight threads, 27 min for the change order stage and
16 min for the metal stage at four threads, and 10 to 11 min for each release sign-off at six
cores. A `--record` sign-off, which runs the kit's extra DRC rules, took 35 to 55 min in run r25.
`make metal` and `make
metal-dry-run` run the metal change's routed stage and dry run (doc/metal.rst), and `make
cell-report` counts a routed block's cells by kind, spares apart. `make antenna-strict` runs the strict antenna
probe on `FINAL_GDS` (17 to 25 min). Every stage writes
a digest of its database to `build/flow/digests/`, and `make digest-compare DIGEST_A=<build
folder> DIGEST_B=<build folder>` names the first stage and the objects in which two base builds
differ. `make views` writes the hand-off views of each revision that has a routed database, `make
views-check` reads them back, and `make views-commit` copies the committed ones to `views/`. `make
eco ECO_BASE=<base build folder>` applies the change order to a routed base database
(doc/guard.rst); `make eco-bench` and `make eco-dry-run` run its bench and dry run; `make
loop-closure-guard` runs the loop closure test on the guard revision's loop, and `make loop-slack
LOOP_DB_DIR=<folder>` times either revision's routed loop.

Tools used as installed: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`.
