SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/saintes_acq.toml

.PHONY: all cases model-test unit bench ci-bench ci-early ci signoff clean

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

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

-include flow/flow.mk
-include tests/loop_closure/loop_closure.mk
-include scripts/checks.mk
-include eco/eco.mk
-include flow/views.mk

ci-early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_2_scan_stitch.odb --out build/signoff/ci_early

ci: model-test unit loop-closure ci-bench ci-early

# the whole sign-off on the routed block, then the project's own checks
SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, to be committed
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-shift four-state check-topmetal2 clock-report clock-path-slew
signoff: gds check-floorplan
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || true
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	for check in $$failed; do \
	    grep -q "^$$check " signoff/pending || { echo "own check $$check failed and is not in signoff/pending"; exit 1; }; \
	    echo "own check $$check failed and is listed in signoff/pending"; \
	done
	$(PYTHON) -c 'import json, sys; verdict = json.load(open("build/signoff/saintes_acq/report.json"))["verdict"]; print("signoff verdict:", verdict); sys.exit(verdict not in ("PASS", "OPEN"))'

clean:
	rm -rf build/flow build/signoff
