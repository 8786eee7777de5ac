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
