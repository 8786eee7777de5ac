METAL_BUILD ?= build/metal
METAL_PYTHON ?= $(TOOL_ENV) python3
METAL_CASES = $(METAL_BUILD)/cases/
METAL_BASE_TESTS := workload nonlinear_lines backpressure sweep_lengths mid_sweep corrections k1_step valid_gaps \
                    registers resets reservations reset_transfers
METAL_LOCK_TESTS := lock_lost lock_clear lock_sweep_end lock_restart lock_restart_slow_fabric lock_acq_en lock_resets \
                    lock_count_raise lock_count_zero
# each bad variant of the change and the run that must catch it
METAL_MUTANTS := no_anchored:lock_sweep_end no_sweep_number:lock_restart_slow_fabric clear_wins:lock_clear \
                 no_reset:lock_resets no_irq:lock_lost no_enable:lock_lost rising_lock:lock_lost base_id:registers \
                 count_at_take:lock_count_raise zero_count_as_one:lock_count_zero
# mutant builds side by side; each Verilator build takes four threads
METAL_MUTANT_JOBS ?= 4

.PHONY: metal-cases metal-bench metal-bench-mutants

# the base cases, each with the spans of LOCKED that the metal revision's model gives, and the
# metal revision's own cases
metal-cases: metal-rtl
	rm -rf $(METAL_CASES)
	$(METAL_PYTHON) eco/metal/metal_cases.py --model $(METAL_BUILD)/model --out $(METAL_CASES)

metal-bench: metal-cases
	bash eco/metal/bench.sh $(METAL_BUILD)/rtl $(METAL_BUILD)/tb/saintes_acq_tb.sv $(METAL_BUILD)/bench pass \
	  $(addsuffix :$(METAL_CASES),$(METAL_BASE_TESTS) $(METAL_LOCK_TESTS))

# every bad variant must fail the run named for it
metal-bench-mutants: metal-cases
	@rm -rf $(METAL_BUILD)/mutants
	@printf '%s\n' $(METAL_MUTANTS) | xargs -P $(METAL_MUTANT_JOBS) -I{} bash -c '\
	  name=$${1%%:*}; test=$${1#*:}; copy=$(METAL_BUILD)/mutants/$$name; \
	  mkdir -p $$copy && cp -r $(METAL_BUILD)/rtl $$copy/rtl \
	    && patch -s -d $$copy -p1 --fuzz=0 --no-backup-if-mismatch < eco/metal/mutants/$$name.patch \
	    && bash eco/metal/bench.sh $$copy/rtl $(METAL_BUILD)/tb/saintes_acq_tb.sv $$copy/bench fail \
	         $$test:$(METAL_CASES) > $$copy/bench.out 2>&1; \
	  echo $$? > $$copy/status' _ {}
	@fail=0; for mutant in $(METAL_MUTANTS); do \
	  copy=$(METAL_BUILD)/mutants/$${mutant%%:*}; \
	  echo "mutant $${mutant%%:*}, run $${mutant#*:}:"; cat $$copy/bench.out; \
	  test "$$(cat $$copy/status)" = 0 || fail=1; \
	done; test $$fail -eq 0 || { echo "metal-bench-mutants: a bad variant was not caught"; exit 1; }
