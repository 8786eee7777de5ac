# Saintes-ACQ

`saintes_acq` is the swept-wavelength acquisition engine of a wafer-prober optical test
controller. Each 115 MHz acquisition clock it takes ten 12-bit ADC samples, locks a grid of
uniform optical frequency to the reference interferometer's zero crossings, resamples the eight
photodiode channels onto that grid with polyphase filters, finds the gas cell's absorption
lines, and streams grid points and axis records to the DMA engine as 128-bit beats. Software
configures it over AHB-Lite on the 100 MHz fabric clock. It is one flat block in IHP SG13G2 with
eleven SRAM macros, built with its own Yosys and OpenROAD scripts.

![Routed base revision of run r25 (release 1.1's base), with each unit's registers coloured, the SRAM macros named and the 48 spare clusters framed](runs/r25_layout.png)

**Release 1.1 is in preparation** (doc/release.rst). It adds spare-cell clusters to the base
revision, a revision field in `ID` that metal can change, hooks for a metal-only change, and a
third revision, `saintes_acq_metal`, that adds a loss-of-lock interrupt with metal and vias only
(doc/metal.rst). The guard revision is rebuilt on the new base and reads `ID` 0x5341_0002.

State at this commit: **release 1.1 is not signed off.** Run r25 (`runs/r25_record.rst`) rebuilt
the base from synthesis with margin for the change orders (flow at commits `7cf1c6c` and
`d2ce07f`), ran the metal stage at `d2ce07f` and the guard change order at `a835dff`, and signed
off each revision with `--record`, without the release bars:

| Revision | Run r25 `--record` sign-off | Setup (slow) | Hold (fast) | Power |
|---|---|---|---|---|
| base `saintes_acq` | **SIGNOFF PASS**, 30 passed; own checks pass, view checks 26 of 26 | +0.104 ns | +0.043 ns | 143.64 mW |
| guard `saintes_acq_eco` | **SIGNOFF PASS**, 31 passed; 236 added, 2 resized and 1 moved (239 of 250), spares unchanged; own checks pass, view checks 26 of 26. A first stage at `d2ce07f` failed `electrical` alone: a clock leaf drove 10 pins against 8, since the change order counted a leaf's sinks and not the buffers it feeds (fixed at `a835dff`) | +0.093 ns | +0.043 ns | 143.83 mW |
| metal `saintes_acq_metal` | **SIGNOFF PASS**, 31 passed, `frozen` 8 of 8 with 0 cells added, removed, resized or moved; own checks pass, view checks 26 of 26 | +0.104 ns | +0.043 ns | 143.63 mW |

No release-bar run of release 1.1 has been made. The one clean-checkout `make -j2 signoff` that
releases 1.1 is still to run. The tables under "Targets and results" still describe **release
1.0.1 (commit `00bd949`), the last signed-off release**, whose figures come from run r21.

## Release 1.1

| Item | State at this commit |
|---|---|
| `ID` revision field from one tie-cell pair a bit (`rtl/revision_tie.sv`) | in the RTL; the base bench reads 0x5341_0001; the guard and metal stages move the read pins of bits 0 and 1, and of bit 1, within their pairs |
| Spare clusters (`flow/spares.tcl`, stage `5_1_spares`) | run r25: 48 clusters, 1,731 cells, 25,926 um2 (2.10% of the other cells' area on the routed block); the floorplan check passes; three spare flops sized to x2 by the scan repair |
| Hooks for the metal change (`rtl/metal_hook.sv`) | in the RTL, set by three dry runs (`runs/metal_dry_run.rst`); the last-repair stage sizes the buffers on the read hook's paths, which its ties hide from the base's timing |
| Metal revision: specification, patches, bench (21 runs, 10 bad variants caught), stage, sign-off configuration | run r25: the stage uses 22 spares (16 gates, 2 buffers, 4 flops) and 13 spare diodes, and no new cell; `hrdata_q[6]` +0.858 ns after the change; `--record` sign-off passes (table above) |
| Guard revision on the new base (`ID` 0x5341_0002, spares left alone) | run r25: change order 236 added, 2 resized and 1 moved (239 of 250), spares unchanged, `frozen` 7 of 7, setup +0.093 ns; `--record` sign-off passes (table above) |
| Base margin for change orders | run r25: three delay cones in synthesis and a post-route setup margin of 0.1 ns; base setup +0.104 ns at the slow corner (r24: +0.036 ns on the loop path `u_loop.distance_q[31]`, which the guard's routes took to -0.021 ns) |
| Tree stage's host-dependent mirroring | cause found, pass removed from the tree stage (doc/physical.rst, Repeatable builds) |
| Diodes at the strict-antenna gates (last-repair stage) | in the flow for release 1.0.1's three gates; on run r25's base GDS the probe finds seven other gates at 200.4 to 217.4 against 200 (all under 220; `runs/r25_record.rst`) |
| Base, guard and metal revisions signed off with the release bars | **open**: the clean-checkout release run |

## Targets and results (release 1.0.1)

Figures come from run r21's release-bar sign-off runs (commit `5eaf165`), which equal run r20's
(`--record`, commit `635761f`) but for the guard's branch coverage, which a release run counts
from the design's own bench alone. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.3 ns setup uncertainty, from `signoff`'s own extraction, unless the row says otherwise.

| Target | Specification | Base revision (run r21) | Guard revision (run r21) |
|---|---|---|---|
| clk_acq period | 8.695 ns | met, worst setup +0.064 ns (`u_resampler.g_lane[5].u_lane.current_sum[15]`) | met, +0.064 ns (the same path) |
| clk_fab period | 10.0 ns | met, +0.194 ns (run r21's final stage, on the flow's extraction; sign-off reports the worst over both clocks) | met (sign-off's worst over both clocks is the clk_acq path) |
| Hold, every corner | 0 or better | met in both modes: +0.048 ns fast, +0.091 ns typical, +0.159 ns slow | met in both modes: +0.046 ns fast, +0.091 ns typical, +0.159 ns slow |
| Shift mode | 8 ns bound on the resets, 40 ns shift clock | met: recovery +0.492 ns (`rst_fab_n` to `u_settings.held_q[138]`), setup +1.038 ns | met: recovery +0.474 ns, setup +1.040 ns |
| Loop recurrence | one cycle | +0.500 ns; correction +0.476 ns; worst loop register +0.116 ns (`make loop-slack` on run r20, whose database r21's equals by digest; platform Liberty) | r20's change order: +0.425 ns; correction +0.379 ns; worst loop register +0.151 ns |
| Loop behaviour | matches the reference | loop closure test: 40,110 cycles, 0 mismatches (RTL unchanged) | 0 mismatches with the guard off (threshold 0); 185,499 with it at 1/64 sample, as it must |
| Correction latency | 12 cycles at most | 8 cycles (doc/spec.rst) | 8 cycles |
| Throughput | 57.5 M points/s or more | 57.504 M points/s | 57.504 M points/s; the guard cases `guard_hop`, `guard_release` and `guard_start` pass in sign-off's bench |
| Cells | 64,000 ceiling, estimate 32,000 | 42,797 logic cells without ABC buffers and ties (134% of the estimate), 50,642 synthesized, 58,741 placed without fill | 42,741 logic cells, 50,580 synthesized (the guard netlist), 58,980 placed without fill |
| Change order | 250 cells added, resized or moved | (not applicable) | 233 added, 1 resized, 0 moved: 234 of 250 (6 antenna diodes beside them, which sign-off does not count) |
| Starting utilization, aspect | 52%, 1.6:1 | 52.1% after scan replacement; die 2,790.72 x 1,753.92 um (4,894,700 um2, goal 4,895,000 at most) | same outline |
| Routing | signals Metal1 to Metal5, no antenna | Metal2 to Metal5, 4.80 m of wire, 0 router violations, 0 opens, 0 shorts, no antenna violation | 4.84 m of wire, 0 router violations, 0 opens, 0 shorts, no antenna violation |
| Port-register skew | 0.5 ns | clk_acq 0.199 ns, clk_fab 0.214 ns | clk_acq 0.198 ns, clk_fab 0.217 ns |
| Clock-pin slew | 150 ps at typical | 68.6 ps | 102.8 ps (`u_loop.u_guard.reference_q[3]`) |
| Slew, capacitance | Liberty and SDC limits | met; memory pins at worst 0.562 ns against 0.595 (run r21's final stage and sign-off) and 43.3 fF against 64 | met; memory pins at worst 0.564 ns |
| Static IR drop | 3% per rail | 0.131% (VSS), 0.118% (VDD) at 142.0 mW | 0.131% at 142.2 mW |
| DRC, LVS | clean | r21, release run: 0 DRC markers from the kit's main deck (590 rules), LVS pass; run r20 with `--record`: 0 markers with the kit's extra rules (862 rules) | the same: 590 rules clean in r21, 862 rules clean in r20 |
| Coverage | 90% of lines and branches | 97.95% of lines, 96.33% of branches, no exclusions | 97.99% of lines, 96.22% of branches (own bench), no exclusions |
| Mutants | caught or answered | control set 20 of 20 caught (the bank read check now catches `u_axis_bank.read_enable` stuck at 1); survivor 0 of the full set is unreachable and answered by the queue invariant (doc/verification.rst) | as the base |
| Hand-off views | GDS, LEF, Liberty x3, netlists, SPEF x3, SDC per mode | LEF, Liberty and SDC of run r20 committed in `views/base`; r20b and r21 built the same files byte for byte (`rebuilt` 6 of 6) | the same views of r20's change order in `views/guard` (abstract equal to the base's); r20b and r21 built the same files byte for byte |

## Sign-off state

`signoff` (the machine's sign-off command) is a tool this project needs; its configurations are
`signoff/saintes_acq.toml` (base), `signoff/saintes_acq_eco.toml` (guard) and
`signoff/saintes_acq_metal.toml` (metal), which include the specification's limits
`signoff/saintes_acq.limits.toml` unchanged. `signoff/pending` is empty. The block is flat, so the
hierarchy levels do not apply; the base configuration lists no fault of its own (the general ones
are signoff's). `make signoff` fails unless all three revisions end in `SIGNOFF PASS`, each with
the release bars. At this commit the three revisions' latest sign-offs are run r25's `--record`
runs in the table at the top; their figures are in `runs/signoff.csv` and their views in
`views/base`, `views/guard` and `views/metal`.

The project's own checks (`make own-checks`, doc/verification.rst) check the scan chains, the
four-state reset, TopMetal2, the clock report and the clock-path slew on each revision's database.
In run r25 they all passed on the three revisions, and the view checks gave 26 of 26 on each. The
event queue's invariant (`make queue-invariant`) and the digest comparison (`make digest-check`)
run in CI.

Known weaknesses (also in doc/release.rst): in release 1.1's base (run r25) hold at the fast
corner is +0.043 ns; the sign-off's equivalence check compares outputs with `scan_en` at 0 only,
so the scan outputs rest on the project's own scan shift check; survivor 0 of the mutants stays,
since no input reaches it; the strict antenna probe finds seven gates at cumulative ratios of
200.4 to 217.4 against 200 on run r25's base GDS (`runs/r25_record.rst`); the synthesized logic
is 138% of the 32,000-cell estimate (44,068 cells).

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
release 1.0.1's two revisions this took 4 h 05 min in run r21, in a fresh clone on an otherwise
idle 15-core machine: 2 h 35 min for the base flow at eight threads, 56 min for the change order
stage at four threads beside the base's sign-off, and 21 to 23 min for each release sign-off; a
`--record` sign-off, which runs the kit's extra DRC rules, took about 60 min in run r20. In run
r25 (release 1.1) the base flow took about 1 h 15 min at eight threads, the metal stage 18 min
and the change order stage 30 min at four threads. `make metal` and `make
metal-dry-run` run the metal change's routed stage and dry run (doc/metal.rst), and `make
cell-report` counts a routed block's cells by kind, spares apart. `make antenna-strict` runs the strict antenna
probe on `FINAL_GDS` (17 to 25 min). Every stage writes
a digest of its database to `build/flow/digests/`, and `make digest-compare DIGEST_A=<build
folder> DIGEST_B=<build folder>` names the first stage and the objects in which two builds
differ. `make views` writes the hand-off views of each revision that has a routed database, `make
views-check` reads them back, and `make views-commit` copies the committed ones to `views/`. `make
eco ECO_BASE=<base build folder>` applies the change order to a routed base database
(doc/guard.rst); `make eco-bench` and `make eco-dry-run` run its bench and dry run; `make
loop-closure-guard` runs the loop closure test on the guard revision's loop, and `make loop-slack
LOOP_DB_DIR=<folder>` times either revision's routed loop.

Tools used as installed: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`.
