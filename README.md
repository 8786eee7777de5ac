# Saintes-ACQ

`saintes_acq` is the swept-wavelength acquisition engine of a wafer-prober optical test
controller. Each 115 MHz acquisition clock it takes ten 12-bit ADC samples, locks a grid of
uniform optical frequency to the reference interferometer's zero crossings, resamples the eight
photodiode channels onto that grid with polyphase filters, finds the gas cell's absorption
lines, and streams grid points and axis records to the DMA engine as 128-bit beats. Software
configures it over AHB-Lite on the 100 MHz fabric clock. It is one flat block in IHP SG13G2 with
eleven SRAM macros, built with its own Yosys and OpenROAD scripts.

![Routed base revision of release 1.2 (run r29), with each unit's registers coloured, the SRAM macros named and the 41 spare clusters framed](runs/r29_layout.png)

**Release 1.2 is signed off** (doc/release.rst). It repairs eight functional defects of release
1.1's RTL, and the base revision was laid out again from synthesis (runs r28 and r29,
`runs/r29_record.rst`). All three revisions of run r29 end in `SIGNOFF PASS` with the release bars,
the base and metal revisions at commit `8504af4` and the guard revision at `bde15b5`, in one build
folder on this machine; no fresh-clone `make -j2 signoff` of release 1.2 has been made. Every
figure below comes from run r29 unless its row names another. Release 1.1 (commit `5fc34ec`) is
the previous release. Its change order and metal change are used again for release 1.2, with the
context of their patches following the new RTL, so no script or patch of release 1.1 was left out
of the build.

| Revision | `ID` | Run r29 sign-off |
|---|---|---|
| base `saintes_acq` | 0x5341_0001 | **SIGNOFF PASS** with the release bars, 31 passed (lock 2 of 2, rebuilt 6 of 6, record 16 of 16); own checks pass, view checks 26 of 26 |
| guard `saintes_acq_eco` | 0x5341_0002 | **SIGNOFF PASS** with the release bars, 32 passed (frozen 7 of 7, goals 6 of 6 with 239 added, 1 resized, 1 moved, rebuilt 6 of 6, record 17 of 17); own checks pass, view checks 26 of 26 |
| metal `saintes_acq_metal` | 0x5341_0003 | **SIGNOFF PASS** with the release bars, 32 passed (frozen 8 of 8, goals 6 of 6 with 0 cells added, removed, resized or moved, rebuilt 6 of 6, record 16 of 16); own checks pass, view checks 26 of 26 |

The recorded figures that the release bars compare with (`runs/signoff.csv`) are those of run
r28's `--record` sign-offs of the base and metal revisions, whose databases r29 changed only in
its last-repair stage, and of r29's `--record` sign-off of the guard revision. Every figure of the
release sign-offs lies within the bars' 2% of them.

## Targets and results (release 1.2)

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty, from
`signoff`'s own extraction, unless the row says otherwise.

| Target | Specification | Base revision | Guard revision | Metal revision |
|---|---|---|---|---|
| clk_acq period | 8.695 ns | met, worst setup +0.058 ns (`u_loop.c_q[0]` to `u_loop.c_q[9]`) | met, +0.029 ns (`u_loop.u_guard.tripped_q` to `u_loop.c_q[9]`) | met, +0.058 ns (the base's path) |
| clk_fab period | 10.0 ns | met, +0.303 ns (the flow's final stage, on its own extraction; sign-off reports the worst over both clocks) | met, +0.221 ns (the change order stage's extraction) | met (sign-off's worst over both clocks is the clk_acq path) |
| Hold, every corner | 0 or better | met in both modes: +0.055 ns fast, +0.092 ns typical, +0.112 ns slow | met in both modes: +0.055 ns fast | met in both modes: +0.055 ns fast, +0.112 ns slow |
| Shift mode | 8 ns bound on the resets, 40 ns shift clock | met: recovery +0.013 ns (`rst_acq_n` to `u_resampler.u_delay.ring[1028]`), setup +0.812 ns | met: recovery +0.013 ns | met: recovery +0.013 ns, setup +0.812 ns |
| Loop recurrence | one cycle | +0.197 ns; correction +0.058 ns (`make loop-slack`, platform Liberty) | +0.141 ns; correction +0.029 ns | the metal change touches only the register file |
| Correction latency | 12 cycles at most | 8 cycles (doc/spec.rst) | 8 cycles | 8 cycles |
| Throughput | 57.5 M points/s or more | 57.504 M points/s | 57.504 M points/s | 57.504 M points/s |
| Cells | 64,000 ceiling, estimate 32,000 | 47,520 logic cells without ABC buffers and ties (148% of the estimate), 55,975 synthesized, 65,115 placed without fill, 1,451 of them spares (`make cell-report`) | 47,709 logic cells, 56,176 synthesized | 47,244 logic cells, 55,677 synthesized (the metal netlist), the base's cells |
| Change order | 250 cells added, resized or moved (guard); none (metal) | (not applicable) | 239 added, 1 resized, 1 moved: 241 of 250, spares unchanged | 0 added, removed, resized or moved; 21 spares and 6 spare diodes connected |
| Spare cells | clusters on a 300 um grid, 100 um in three zones | 41 clusters, 1,451 cells, 21,989 um2 (1.72% of the other cells' area; utilization 56.96% without, 57.42% with them) | unchanged | 21 used |
| Starting utilization, aspect | 52%, 1.6:1 | 53.0% after scan replacement; die 2,790.72 x 1,753.92 um | same outline | same outline |
| Routing | signals Metal1 to Metal5, no antenna | Metal2 to Metal5, 4.96 m of wire, 0 router violations, 0 opens, 0 shorts, no antenna violation | 5.00 m, 0 violations, opens or shorts, no antenna violation | 4.97 m, 0 violations, opens or shorts, no antenna violation |
| Port-register skew | 0.5 ns | clk_acq 0.310 ns (`u_input.sample_data[76]`), clk_fab 0.178 ns | clk_acq 0.309 ns | clk_acq 0.309 ns |
| Clock-pin slew | 150 ps at typical | 112.2 ps (`u_input.sample_data[96]`) | 112.2 ps | 112.2 ps |
| Slew, capacitance | Liberty and SDC limits | met; memory pins at worst 0.552 ns against 0.595 and 48.9 fF against 64 | met | met; the same worst pins |
| Static IR drop | 3% per rail | 0.187% (VSS), 0.145% (VDD) at 140.2 mW | 0.187% at 140.4 mW | 0.187% at 140.2 mW |
| DRC, LVS | clean | 0 markers from the kit's main deck (590 rules), LVS pass | the same | the same |
| Coverage | 90% of lines and branches | 97.98% of lines, 96.79% of branches, no exclusions | 98.02% of lines, 96.67% of branches (own bench), no exclusions | 98.00% of lines, 96.62% of branches, no exclusions |
| Mutants | caught or answered | control set 19 of 20 caught, 29 of 30 of the full set (doc/verification.rst) | as the base | as the base |
| Hand-off views | GDS, LEF, Liberty x3, netlists, SPEF x3, SDC per mode | LEF, Liberty and SDC of run r29 committed in `views/base` (`rebuilt` 6 of 6) | the same in `views/guard` | the same in `views/metal` |

The guard column comes from the guard revision's release sign-off of r29.

## Sign-off state

`signoff` (the machine's sign-off command) is a tool this project needs; its configurations are
`signoff/saintes_acq.toml` (base), `signoff/saintes_acq_eco.toml` (guard) and
`signoff/saintes_acq_metal.toml` (metal), which include the specification's limits
`signoff/saintes_acq.limits.toml` unchanged. `signoff/pending` is empty. The block is flat, so the
hierarchy levels do not apply; the base configuration lists no fault of its own (the general ones
are signoff's). `make signoff` fails unless all three revisions end in `SIGNOFF PASS`, each with
the release bars.

The guard revision's change order stopped on run r28's base in its repair on its own
extraction (`RSZ-0074`, with the guard's compare into the loop's correction registers at
-0.422 ns); the repair now sizes cells only. On r29's base its extraction read -0.377 ns before
that repair, which sized four cells (one a base cell), and after routing again +0.029 ns, with
239 cells added, 1 resized and 1 moved (241 of 250) and the spares unchanged. Its views are
committed in `views/guard`. Its first release sign-off failed `record` alone (31 passed), against
release 1.1's recorded figures; its `--record` sign-off then wrote r29's figures to
`runs/signoff.csv` (30 passed, `rebuilt` failing against the views that were then committed), and
its second release sign-off passed. That sign-off ran as `signoff run
signoff/saintes_acq_eco.toml -D base=build/flow -D eco=build/eco_route --release` with an `--out`
of its own, beside the `--record` run's folder, and the own checks and view checks on the same
database are those of the `make signoff-guard` run that made the record.

The project's own checks (`make own-checks`, doc/verification.rst) check the scan chains, the
four-state reset, TopMetal2, the clock report and the clock-path slew on each revision's database.
In run r29 they passed on the base and metal revisions, and the view checks gave 26 of 26 on each.
The event queue's invariant (`make queue-invariant`) and the digest comparison (`make
digest-check`) run in CI.

Known weaknesses (also in doc/release.rst):
- Thin margins: setup +0.058 ns on the base's loop correction and +0.029 ns on the guard's,
  shift-mode recovery +0.013 ns and fast-corner hold +0.055 ns on all three revisions.
- The guard revision's change takes 241 of the 250 cells allowed.
- The synthesized logic is 148% of the 32,000-cell estimate (47,520 cells).
- `clk_acq` must run faster than `clk_fab`, and a transfer that `rst_fab_n` meets is answered
  OKAY without being done (doc/interface.rst, Responses): no slave can answer ERROR during a reset
  held from power-up and also be correct from any power-up state.
- The power-up test starts every flip-flop at one value (1), under Verilator only, and the
  delay lines' own assertion is not gated by reset, so that test turns assertions on after the
  reset.
- The top-level bench does not itself flag a transfer started before the third `clk_fab` edge
  after `rst_fab_n` rises.
- Survivor 0 of the mutant set and survivor 94 of the control set stay. Both lie in the event
  queue's path for an item other than a point that finds the queue full, which no input reaches;
  `make queue-invariant` asserts that invariant over the bench's runs (doc/verification.rst).
- The sign-off's equivalence check compares outputs with `scan_en` at 0 only, so the scan outputs
  rest on the project's own scan shift check.
- The strict antenna probe (not part of sign-off) was not run on release 1.2's GDS, and the
  last-repair stage's diode list still names release 1.0.1's gates (one of three found in r29).
- A release sign-off runs the kit's main DRC deck only, and density is not checked.
- Release 1.2 has been built in one build folder on one host; no fresh-clone rebuild was made.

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
