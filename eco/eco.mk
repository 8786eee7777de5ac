ECO_BUILD := build/eco
ECO_PYTHON ?= python3
ECO_ROUTED ?= $(firstword $(wildcard $(or $(FLOW_BUILD),build/flow)/7_route.odb) build/route/7_route.odb)
ECO_THREADS := 4
ECO_BASE_TESTS := workload nonlinear_lines backpressure sweep_lengths mid_sweep corrections k1_step valid_gaps \
                  registers resets reservations
ECO_GUARD_TESTS := guard_hop guard_release guard_start guard_off
# each bad variant of the guard and the run that must catch it
ECO_MUTANTS := no_reanchor:guard_hop no_lock:guard_start

.PHONY: eco-rtl eco-cases eco-bench eco-bench-mutants eco-dry-run

# patched copies of the RTL, the bench and the model; the frozen sources stay as they are
eco-rtl:
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/model
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb model $(ECO_BUILD)/
	cp eco/rtl/*.sv $(ECO_BUILD)/rtl/
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < eco/tb.patch
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < eco/model.patch

eco-cases: eco-rtl
	rm -rf $(ECO_BUILD)/cases
	$(ECO_PYTHON) eco/guard_cases.py --model $(ECO_BUILD)/model --out $(ECO_BUILD)/cases

# the guard revision against the base cases at threshold 0, then against its own cases
eco-bench: eco-cases
	@fail=0; for folder in tests/cases/*/; do \
	  $(ECO_PYTHON) $(ECO_BUILD)/model/saintes_model.py $$folder --debug $(ECO_BUILD)/model_debug \
	    > $(ECO_BUILD)/model_check.log 2>&1 || fail=1; tail -1 $(ECO_BUILD)/model_check.log; \
	done; test $$fail -eq 0 || { echo "eco-bench: the guard revision's model differs from a base case"; exit 1; }
	bash eco/bench.sh $(ECO_BUILD)/rtl $(ECO_BUILD)/tb/saintes_acq_tb.sv $(ECO_BUILD)/bench pass \
	  $(ECO_BASE_TESTS) $(addsuffix :$(ECO_BUILD)/cases/,$(ECO_GUARD_TESTS))

# every bad variant must fail the run named for it
eco-bench-mutants: eco-cases
	@for mutant in $(ECO_MUTANTS); do \
	  name=$${mutant%%:*}; test=$${mutant#*:}; copy=$(ECO_BUILD)/mutants/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_BUILD)/rtl $$copy/rtl || exit 1; \
	  patch -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch < eco/mutants/$$name.patch || exit 1; \
	  echo "mutant $$name, run $$test:"; \
	  bash eco/bench.sh $$copy/rtl $(ECO_BUILD)/tb/saintes_acq_tb.sv $$copy/bench fail $$test:$(ECO_BUILD)/cases/ || exit 1; \
	done

# the patch mapped to the kit's cells and inserted into a copy of the routed database
eco-dry-run: eco-rtl
	@test -f $(ECO_ROUTED) || { echo "eco-dry-run: no routed database $(ECO_ROUTED)"; exit 1; }
	rm -rf $(ECO_BUILD)/reports
	env ECO_BUILD=$(ECO_BUILD) TMPDIR=/tmp yosys -c eco/eco_synth.tcl > $(ECO_BUILD)/eco_synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_synth.log; exit 1; }
	env ECO_BUILD=$(ECO_BUILD) ECO_ROUTED=$(ECO_ROUTED) FLOW_THREADS=$(ECO_THREADS) \
	  openroad -no_init -threads $(ECO_THREADS) -exit eco/eco.tcl > $(ECO_BUILD)/eco_dry_run.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_dry_run.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco_dry_run.txt
