LOOP_BUILD := build/loop_closure
LOOP_CURRENT := rtl/saintes_pkg.sv rtl/clock_gate.sv rtl/input_stage.sv rtl/crossing_divider.sv rtl/crossing_detector.sv rtl/tracking_loop.sv rtl/event_queue.sv
LOOP_REFERENCE := $(wildcard tests/loop_closure/reference/*.sv)
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: loop-closure

$(LOOP_BUILD)/Vloop_closure_tb: $(LOOP_CURRENT) $(LOOP_REFERENCE) tests/loop_closure/loop_closure_tb.sv
	@mkdir -p $(LOOP_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module loop_closure_tb \
	  --Mdir $(LOOP_BUILD) -o Vloop_closure_tb \
	  $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
	  $(LOOP_CURRENT) $(LOOP_REFERENCE) tests/loop_closure/loop_closure_tb.sv > $(LOOP_BUILD)/build.log 2>&1 || { tail -30 $(LOOP_BUILD)/build.log; exit 1; }

loop-closure: $(LOOP_BUILD)/Vloop_closure_tb
	$(LOOP_BUILD)/Vloop_closure_tb +case=tests/cases/loop_closure | tee $(LOOP_BUILD)/run.log
	@grep -q "^1 passed, 0 failed" $(LOOP_BUILD)/run.log

# The guard revision's loop units (make eco-rtl) against the same reference and case. The bench sets
# the settings from their reset value, whose guard threshold is 0, and the case's register writes
# leave that field alone, so the guard is off and the result must equal the base revision's, but for
# bit 0 of a point's position, which carries the guard's invalid mark and must be 0 (GUARD_REVISION).
LOOP_GUARD_BUILD := build/loop_closure_guard
# LOOP_GUARD_DEFINES=-DGUARD_THRESHOLD=1 turns the guard on at 1/64 sample, which must fail
LOOP_GUARD_DEFINES ?=
LOOP_GUARD_CURRENT = $(addprefix build/eco/rtl/,$(notdir $(LOOP_CURRENT))) build/eco/rtl/loop_guard.sv

.PHONY: loop-closure-guard loop-slack
loop-closure-guard:
	@test -f build/eco/rtl/loop_guard.sv || $(MAKE) --no-print-directory eco-rtl
	@mkdir -p $(LOOP_GUARD_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module loop_closure_tb -DGUARD_REVISION $(LOOP_GUARD_DEFINES) \
	  --Mdir $(LOOP_GUARD_BUILD) -o Vloop_closure_tb \
	  $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
	  $(LOOP_GUARD_CURRENT) $(LOOP_REFERENCE) tests/loop_closure/loop_closure_tb.sv > $(LOOP_GUARD_BUILD)/build.log 2>&1 || { tail -30 $(LOOP_GUARD_BUILD)/build.log; exit 1; }
	$(LOOP_GUARD_BUILD)/Vloop_closure_tb +case=tests/cases/loop_closure | tee $(LOOP_GUARD_BUILD)/run.log
	@grep -q "^1 passed, 0 failed" $(LOOP_GUARD_BUILD)/run.log

# loop slack on a routed database: LOOP_DB_DIR the folder of 7_route.odb and its extraction
# (the base's build/flow or the guard's build/eco_route); the report goes to its reports/
LOOP_DB_DIR ?= $(or $(FLOW_BUILD),build/flow)
loop-slack:
	env FLOW_BUILD=$(LOOP_DB_DIR) LOOP_STAGE=7_route openroad -no_init -threads 4 -exit scripts/loop_slack.tcl > $(LOOP_DB_DIR)/logs/loop_slack.log 2>&1 \
	  || { tail -20 $(LOOP_DB_DIR)/logs/loop_slack.log; exit 1; }
	cat $(LOOP_DB_DIR)/reports/loop_slack_7_route.txt
