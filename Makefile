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

ci-early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_2_scan_stitch.odb --out build/signoff/ci_early

ci: model-test unit loop-closure ci-bench ci-early

# the whole sign-off on the routed block; the scan shift and four-state simulations are not written yet
signoff: gds check-floorplan
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/flow build/signoff
