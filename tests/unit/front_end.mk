# unit bench of the acquisition front end: make -f tests/unit/front_end.mk [FRONT_END_TESTS="loop lines"]

FRONT_END_BUILD ?= build/front_end
FRONT_END_SEED ?= 1
FRONT_END_TESTS ?= loop kone gaps lines limits stall offset
FRONT_END_RTL = rtl/saintes_pkg.sv rtl/input_stage.sv rtl/crossing_divider.sv rtl/crossing_detector.sv \
  rtl/tracking_loop.sv rtl/event_queue.sv rtl/line_finder.sv
FRONT_END_BENCH = tests/unit/queue_checker.sv tests/unit/queue_stress.sv tests/unit/front_end_tb.sv

.PHONY: front_end_unit front_end_cases front_end_synth

front_end_unit: $(FRONT_END_BUILD)/obj/Vfront_end_tb
	@passed=0; failed=0; for test in $(FRONT_END_TESTS); do \
	  $(FRONT_END_BUILD)/obj/Vfront_end_tb +test=$$test +seed=$(FRONT_END_SEED) > $(FRONT_END_BUILD)/$$test.log 2>&1; \
	  if grep -qx "BENCH PASS" $(FRONT_END_BUILD)/$$test.log && ! grep -q "BENCH FAIL" $(FRONT_END_BUILD)/$$test.log; then \
	    passed=$$((passed + 1)); echo "$$test: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "$$test: FAIL"; grep -E "mismatch|queue_checker|errors" $(FRONT_END_BUILD)/$$test.log | head -5; \
	  fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the clock gate cell has no model that Verilator reads, so the bench uses a latch model
$(FRONT_END_BUILD)/clock_gate_model.sv:
	@mkdir -p $(FRONT_END_BUILD)
	@printf '%s\n' 'module clock_gate (input logic clk, input logic enable, input logic test_mode, output logic gclk);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!clk) enable_latched = enable | test_mode;' \
	  '  assign gclk = clk & enable_latched;' \
	  'endmodule' > $@

$(FRONT_END_BUILD)/obj/Vfront_end_tb: $(FRONT_END_RTL) $(FRONT_END_BENCH) tests/unit/front_end_model.svh $(FRONT_END_BUILD)/clock_gate_model.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 --top-module front_end_tb \
	  -Itests/unit -Mdir $(FRONT_END_BUILD)/obj $(FRONT_END_RTL) $(FRONT_END_BUILD)/clock_gate_model.sv \
	  $(FRONT_END_BENCH) > $(FRONT_END_BUILD)/verilator.log 2>&1 || { tail -40 $(FRONT_END_BUILD)/verilator.log; exit 1; }

front_end_synth:
	@set -e; for unit in input_stage crossing_detector tracking_loop event_queue line_finder; do \
	  UNIT_TOP=$$unit FRONT_END_BUILD=$(FRONT_END_BUILD) yosys -q -c tests/unit/front_end_synth.tcl > $(FRONT_END_BUILD)/synth_$$unit.log 2>&1; \
	  grep -E "cells$$" $(FRONT_END_BUILD)/stat_$$unit.txt | sed "s/^/$$unit /"; \
	done

# grid events and positions against the reference model on the project's cases
front_end_cases: $(FRONT_END_BUILD)/case_obj/Vfront_end_case_tb
	python3 tests/unit/front_end_cases.py $(FRONT_END_BUILD)/case_obj/Vfront_end_case_tb

$(FRONT_END_BUILD)/case_obj/Vfront_end_case_tb: $(FRONT_END_RTL) tests/unit/front_end_case_tb.sv $(FRONT_END_BUILD)/clock_gate_model.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 --top-module front_end_case_tb \
	  -Mdir $(FRONT_END_BUILD)/case_obj $(FRONT_END_RTL) $(FRONT_END_BUILD)/clock_gate_model.sv \
	  tests/unit/front_end_case_tb.sv > $(FRONT_END_BUILD)/verilator_cases.log 2>&1 || { tail -40 $(FRONT_END_BUILD)/verilator_cases.log; exit 1; }
