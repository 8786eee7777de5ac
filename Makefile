SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/saintes_acq.toml

.PHONY: all cases model-test unit bench queue-invariant reset-cones reset-cones-broken ci-bench ci-early ci signoff signoff-base signoff-guard signoff-metal clean

all: place

cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

unit:
	bash tests/unit/run.sh
	bash tests/unit/run_resampler.sh
	$(MAKE) -f tests/unit/front_end.mk front_end_unit front_end_cases

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# the event queue's invariant bound into the RTL over the bench's runs, and on a bad copy, where it
# must fail
queue-invariant:
	$(PYTHON) tests/queue_invariant.py --out build/queue_invariant
	$(PYTHON) tests/queue_invariant.py --broken --out build/queue_invariant_broken

# no reset pin may reach a kept register or a table macro's input between clock edges, checked on the
# generic netlist of the RTL; the RTL of commit 920ffe6, whose resets did, must fail it
RESET_CONES_BUILD ?= build/reset_cones
RESET_CONES_BAD_REV ?= 920ffe6
reset-cones:
	@mkdir -p $(RESET_CONES_BUILD)
	RESET_CONES_RTL=rtl RESET_CONES_OUT=$(RESET_CONES_BUILD)/netlist.json yosys -q -c tests/reset_cones/synth.tcl \
	  > $(RESET_CONES_BUILD)/synth.log 2>&1 || { tail -20 $(RESET_CONES_BUILD)/synth.log; exit 1; }
	$(PYTHON) tests/reset_cones/check.py $(RESET_CONES_BUILD)/netlist.json

reset-cones-broken:
	@rm -rf $(RESET_CONES_BUILD)/bad && mkdir -p $(RESET_CONES_BUILD)/bad
	git archive $(RESET_CONES_BAD_REV) rtl | tar -x -C $(RESET_CONES_BUILD)/bad
	RESET_CONES_RTL=$(RESET_CONES_BUILD)/bad/rtl RESET_CONES_OUT=$(RESET_CONES_BUILD)/bad/netlist.json \
	  yosys -q -c tests/reset_cones/synth.tcl > $(RESET_CONES_BUILD)/bad/synth.log 2>&1 \
	  || { tail -20 $(RESET_CONES_BUILD)/bad/synth.log; exit 1; }
	@if $(PYTHON) tests/reset_cones/check.py $(RESET_CONES_BUILD)/bad/netlist.json; then \
	  echo "reset-cones-broken: the check passed on the RTL of $(RESET_CONES_BAD_REV)"; exit 1; fi

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

-include flow/flow.mk
-include tests/loop_closure/loop_closure.mk
-include scripts/checks.mk
-include eco/eco.mk
-include eco/metal/metal.mk
-include eco/metal/bench.mk
-include eco/metal/route.mk
-include flow/views.mk

ci-early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_2_scan_stitch.odb --out build/signoff/ci_early

ci: model-test unit loop-closure loop-closure-guard metal-model-test metal-bench metal-bench-mutants queue-invariant reset-cones reset-cones-broken ci-bench ci-early digest-check

# the three revisions: each one's views, its whole sign-off and the project's own checks. The guard and
# metal revisions are changes on the base revision's routed block and need only that block, so that
# make -j2 signoff runs them beside the base revision's sign-off.
SIGNOFF_CORES ?= 6
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, to be committed
SIGNOFF_FLAGS ?=
# Every revision is signed off with the release bars, on which nothing may be open and the figures
# must lie within 2% of runs/signoff.csv. A release run cannot record, so the figures are recorded
# with SIGNOFF_BASE_FLAGS= SIGNOFF_GUARD_FLAGS= SIGNOFF_METAL_FLAGS= SIGNOFF_FLAGS=--record.
SIGNOFF_BASE_FLAGS ?= --release
SIGNOFF_GUARD_FLAGS ?= --release
SIGNOFF_METAL_FLAGS ?= --release
OWN_CHECKS := scan-shift four-state check-topmetal2 clock-report clock-path-slew
ECO_CONFIG := signoff/saintes_acq_eco.toml
GUARD_BUILD := build/eco_route
GUARD_CHECKS := ROUTE_ODB=$(GUARD_BUILD)/7_route.odb FINAL_GDS=$(GUARD_BUILD)/8_final.gds \
  SCAN_CHAINS=$(GUARD_BUILD)/scan_chains.txt CHECKS_BUILD=build/checks_guard
METAL_CONFIG := signoff/saintes_acq_metal.toml
METAL_CHECKS := ROUTE_ODB=$(METAL_ROUTE)/7_route.odb FINAL_GDS=$(METAL_ROUTE)/8_final.gds \
  SCAN_CHAINS=$(METAL_ROUTE)/scan_chains.txt CHECKS_BUILD=build/checks_metal

# own checks, $(1) the variables and $(2) the revision's view check; a failing one must be listed in
# signoff/pending
define own_checks
	@failed=""; \
	for check in $(OWN_CHECKS) $(2); do $(MAKE) --no-print-directory $$check $(1) || failed="$$failed $$check"; done; \
	for check in $$failed; do \
	    grep -q "^$$check " signoff/pending || { echo "own check $$check failed and is not in signoff/pending"; exit 1; }; \
	    echo "own check $$check failed and is listed in signoff/pending"; \
	done
endef
signoff_verdict = $(PYTHON) -c 'import json, sys; verdict = json.load(open("build/signoff/$(1)/report.json"))["verdict"]; \
  print("signoff verdict $(1):", verdict); sys.exit(verdict != "PASS")'

signoff: signoff-base signoff-guard signoff-metal

signoff-base: gds check-floorplan
	$(MAKE) --no-print-directory views-base
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_BASE_FLAGS) $(SIGNOFF_FLAGS) || true
	$(call own_checks,,views-check-base)
	$(call signoff_verdict,saintes_acq)

signoff-guard: gds
	$(MAKE) --no-print-directory eco ECO_BASE=$(FLOW_BUILD) ECO_OUT=$(GUARD_BUILD)
	$(MAKE) --no-print-directory views-guard
	$(SIGNOFF) run $(ECO_CONFIG) -D base=$(FLOW_BUILD) -D eco=$(GUARD_BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_GUARD_FLAGS) $(SIGNOFF_FLAGS) || true
	$(call own_checks,$(GUARD_CHECKS),views-check-guard)
	$(call signoff_verdict,saintes_acq_eco)

signoff-metal: gds
	$(MAKE) --no-print-directory metal METAL_BASE=$(FLOW_BUILD) METAL_ROUTE=$(METAL_ROUTE)
	$(MAKE) --no-print-directory views-metal
	$(SIGNOFF) run $(METAL_CONFIG) -D base=$(FLOW_BUILD) -D metal=$(METAL_ROUTE) -j $(SIGNOFF_CORES) $(SIGNOFF_METAL_FLAGS) $(SIGNOFF_FLAGS) || true
	$(call own_checks,$(METAL_CHECKS),views-check-metal)
	$(call signoff_verdict,saintes_acq_metal)

clean:
	rm -rf build/flow build/signoff
