METAL_BUILD := build/metal
METAL_PYTHON ?= $(TOOL_ENV) python3
# the commit whose sources are patched, empty for the work tree
METAL_RTL_REV ?=
# the runs that signoff takes from the metal revision's bench, twelve at most, each on the metal cases;
# nonlinear_lines, valid_gaps, reset_transfers and four lock runs run as its extra bench
METAL_SIGNOFF_RUNS ?= $(addsuffix :build/metal/cases/,workload backpressure sweep_lengths mid_sweep corrections \
  k1_step registers resets reservations lock_lost lock_sweep_end lock_restart)

.PHONY: metal-rtl metal-model-test

# patched copies of the RTL, the bench and the model, and the design file that names them; the
# frozen sources stay as they are
metal-rtl:
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/tb $(METAL_BUILD)/model
	mkdir -p $(METAL_BUILD)
	if [ -n "$(METAL_RTL_REV)" ]; then git archive $(METAL_RTL_REV) rtl tb model | tar -x -C $(METAL_BUILD); \
	else cp -r rtl tb model $(METAL_BUILD)/; fi
	patch -d $(METAL_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < eco/metal/rtl.patch
	if [ -f eco/metal/tb.patch ]; then \
	  patch -d $(METAL_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < eco/metal/tb.patch; fi
	patch -d $(METAL_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < eco/metal/model.patch
	$(METAL_PYTHON) eco/metal/design_metal.py --metal-build $(METAL_BUILD) --out $(METAL_BUILD)/design_metal.json \
	  $(if $(METAL_SIGNOFF_RUNS),--runs $(METAL_SIGNOFF_RUNS))

# The base cases hold no ID read, so the patched model must match every one of them in full. Its ID is
# held against the one that the patched register file ties instead.
metal-model-test: metal-rtl
	@$(METAL_PYTHON) -c 'import re, sys; sys.path.insert(0, "$(METAL_BUILD)/model"); import saintes_model; \
	  text = open("$(METAL_BUILD)/rtl/register_file.sv").read(); \
	  parts = re.findall(r"ID_(?:FIXED|REVISION) = \d+.h([0-9A-Fa-f_]+);", text); \
	  value = int("".join(parts).replace("_", ""), 16); \
	  print(f"metal-model-test: ID 0x{value:08x} in the RTL, 0x{saintes_model.ID_VALUE:08x} in the model"); \
	  sys.exit(len(parts) != 2 or value != saintes_model.ID_VALUE)'
	@mkdir -p $(METAL_BUILD)/model_check
	@fail=0; for folder in tests/cases/*/; do \
	  log=$(METAL_BUILD)/model_check/$$(basename $$folder).log; \
	  $(METAL_PYTHON) $(METAL_BUILD)/model/saintes_model.py $$folder --debug $(METAL_BUILD)/model_debug > $$log 2>&1 \
	    || { fail=1; cat $$log; continue; }; tail -2 $$log; \
	done; test $$fail -eq 0 || { echo "metal-model-test: the metal revision's model differs from a base case"; exit 1; }
