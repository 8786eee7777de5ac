ECO_BUILD := build/eco
ECO_PYTHON ?= $(TOOL_ENV) python3
ECO_ROUTED ?= $(firstword $(wildcard $(or $(FLOW_BUILD),build/flow)/7_route.odb) build/route/7_route.odb)
ECO_THREADS := 4
ECO_BASE_TESTS := workload nonlinear_lines backpressure sweep_lengths mid_sweep corrections k1_step valid_gaps \
                  registers resets reservations reset_transfers
ECO_GUARD_TESTS := guard_hop guard_release guard_start guard_off guard_line
# each bad variant of the guard and the run that must catch it
ECO_MUTANTS := no_reanchor:guard_hop no_lock:guard_start

# the stage: the base revision's build folder, the commit whose sources built it (empty for the
# work tree), and the output folder
ECO_BASE ?= $(or $(FLOW_BUILD),build/flow)
ECO_RTL_REV ?=
ECO_OUT ?= build/eco_route
ECO_RTL_FILES = $(addprefix $(ECO_BUILD)/rtl/,$(notdir $(FLOW_RTL))) $(ECO_BUILD)/rtl/loop_guard.sv
# the runs that signoff takes from the guard revision's bench, twelve at most; nonlinear_lines,
# valid_gaps, reset_transfers and guard_off run as its extra bench
ECO_SIGNOFF_RUNS := workload backpressure sweep_lengths mid_sweep corrections k1_step registers resets reservations \
                    $(addsuffix :$(ECO_BUILD)/cases/,guard_hop guard_release guard_start)
ECO_OPENROAD = $(TOOL_ENV) openroad -no_init -threads $(ECO_THREADS) -exit
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco-rtl eco-cases eco-bench eco-bench-mutants eco-dry-run eco eco-route eco-compare eco-compare-broken eco-scan-shift

# patched copies of the RTL, the bench and the model, and the design file that names them; the
# frozen sources stay as they are
eco-rtl:
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/model
	mkdir -p $(ECO_BUILD)
	if [ -n "$(ECO_RTL_REV)" ]; then git archive $(ECO_RTL_REV) rtl tb model | tar -x -C $(ECO_BUILD); \
	else cp -r rtl tb model $(ECO_BUILD)/; fi
	cp eco/rtl/*.sv $(ECO_BUILD)/rtl/
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < eco/tb.patch
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < eco/model.patch
	$(ECO_PYTHON) eco/design_eco.py --eco-build $(ECO_BUILD) --out $(ECO_BUILD)/design_eco.json --runs $(ECO_SIGNOFF_RUNS)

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
	env ECO_BUILD=$(ECO_BUILD) ECO_ROUTED=$(ECO_ROUTED) ECO_STAGE=dry_run FLOW_THREADS=$(ECO_THREADS) \
	  $(ECO_OPENROAD) eco/eco.tcl > $(ECO_BUILD)/eco_dry_run.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco_dry_run.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco_dry_run.txt

# run one step of the stage with its log and time
define eco_step
	@echo "eco: $(1)"
	@/usr/bin/time -f "eco: $(1) took %e s" $(2) > $(ECO_OUT)/logs/$(1).log 2>&1 || { tail -25 $(ECO_OUT)/logs/$(1).log; exit 1; }
	@tail -1 $(ECO_OUT)/logs/$(1).log
endef

# the change order on the base revision's routed database: the guard revision's netlist, the patch
# inserted, placed and routed, the chain list, the GDS, then the frozen macros and straps compared and
# every chain shifted. The stage runs again only when the content of its inputs changes: the base's
# routed database, extraction and chain list, and the scripts, RTL and constraints that it reads.
ECO_STAMP_FILES = $(sort $(wildcard eco/*.tcl eco/*.py eco/*.patch eco/*.sv eco/rtl/*.sv flow/*.tcl flow/*.py flow/*.v \
  rtl/*.sv constraints/*.sdc) eco/eco.mk)
ECO_INPUTS := $(ECO_OUT).inputs.sha256
eco: eco-cases
	@for file in $(ECO_BASE)/7_route.odb $(ECO_BASE)/7_route.spef $(ECO_BASE)/scan_chains.txt; do \
	  test -f $$file || { echo "eco: $$file not found"; exit 1; }; done
	@{ for file in 7_route.odb 7_route.spef scan_chains.txt; do \
	    echo "$$(sha256sum < $(ECO_BASE)/$$file | cut -c1-64)  base/$$file"; done; sha256sum $(ECO_STAMP_FILES); } > $(ECO_INPUTS)
	@if test -f $(ECO_OUT)/8_final.gds && cmp -s $(ECO_INPUTS) $(ECO_OUT)/inputs.sha256; then \
	  echo "eco: inputs unchanged since $(ECO_OUT) was built, stage kept"; \
	else $(MAKE) --no-print-directory eco-route; fi
	@cat $(ECO_OUT)/reports/eco_route.txt $(ECO_OUT)/reports/eco_after_corners.txt
	@$(MAKE) --no-print-directory eco-compare eco-scan-shift

eco-route:
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_OUT)/logs
	$(call eco_step,1_synth,$(TOOL_ENV) RTL_FILES="$(ECO_RTL_FILES)" FLOW_BUILD=$(ECO_OUT) TMPDIR=/tmp yosys -c flow/synth.tcl)
	$(call eco_step,eco_synth,$(TOOL_ENV) ECO_BUILD=$(ECO_BUILD) ECO_OUT=$(ECO_OUT) TMPDIR=/tmp yosys -c eco/eco_synth.tcl)
	$(call eco_step,7_route,$(TOOL_ENV) ECO_BUILD=$(ECO_BUILD) ECO_OUT=$(ECO_OUT) ECO_STAGE=route ECO_ROUTED=$(ECO_BASE)/7_route.odb \
	  ECO_BASE_SPEF=$(ECO_BASE)/7_route.spef ECO_CHAINS=$(ECO_BASE)/scan_chains.txt ECO_SYNTH=$(ECO_OUT)/1_synth.v \
	  FLOW_THREADS=$(ECO_THREADS) $(ECO_OPENROAD) eco/eco.tcl)
	$(TOOL_ENV) bash scripts/db_digest.sh $(ECO_OUT)/7_route.odb $(ECO_OUT)/digests/7_route
	$(call eco_step,8_gds,$(TOOL_ENV) $(KLAYOUT_PYTHON) flow/gds.py $(ECO_OUT)/7_route.def $(ECO_OUT)/8_final.gds saintes_acq)
	echo "all $$(sha256sum < $(ECO_OUT)/8_final.gds | cut -c1-64) gds" > $(ECO_OUT)/digests/8_gds.digest.sum
	cp $(ECO_INPUTS) $(ECO_OUT)/inputs.sha256

# macro places and Metal5 straps of the base and the guard revision
ECO_COMPARE = $(ECO_OUT)/compare
define eco_compare
	@mkdir -p $(ECO_COMPARE)
	@ROUTE_ODB=$(ECO_BASE)/7_route.odb LIST=$(ECO_COMPARE)/base.txt BREAK= $(ECO_OPENROAD) eco/frozen_shapes.tcl \
	  > $(ECO_COMPARE)/base.log 2>&1 || { tail -20 $(ECO_COMPARE)/base.log; exit 1; }
	@ROUTE_ODB=$(ECO_OUT)/7_route.odb LIST=$(ECO_COMPARE)/$(1).txt BREAK=$(2) $(ECO_OPENROAD) eco/frozen_shapes.tcl \
	  > $(ECO_COMPARE)/$(1).log 2>&1 || { tail -20 $(ECO_COMPARE)/$(1).log; exit 1; }
	$(ECO_PYTHON) eco/compare_frozen.py $(ECO_COMPARE)/base.txt $(ECO_COMPARE)/$(1).txt
endef

eco-compare:
	$(call eco_compare,guard,)

# a copy with one macro moved by a site and one Metal5 strap removed, which must fail
eco-compare-broken:
	$(call eco_compare,guard_broken,1)

# the project's scan shift check on the guard revision's database and chain list
eco-scan-shift:
	@$(MAKE) --no-print-directory scan-shift ROUTE_ODB=$(ECO_OUT)/7_route.odb SCAN_CHAINS=$(ECO_OUT)/scan_chains.txt \
	  CHECKS_BUILD=$(ECO_OUT)/checks CHECKS_THREADS=$(ECO_THREADS)
