# the metal revision's stage: the change mapped to the spares' kinds, connected on the base revision's
# routed database, and only the nets whose pins changed routed again
METAL_ROUTE ?= build/metal_route
METAL_BASE ?= $(or $(FLOW_BUILD),build/flow)
METAL_THREADS := 4
METAL_OPENROAD = $(TOOL_ENV) openroad -no_init -threads $(METAL_THREADS) -exit
# a database with spares for the dry run, placed or routed
METAL_DRY_DB ?= $(METAL_BASE)/7_route.odb
METAL_DRY ?= build/metal_dry

.PHONY: metal metal-map metal-dry-run metal-dry-run-broken metal-route

# the change mapped with the spare clusters' gate kinds, as a Tcl list for the stage
define metal_map
	@mkdir -p $(1)
	$(TOOL_ENV) METAL_OUT=$(1) TMPDIR=/tmp yosys -c eco/metal/metal_synth.tcl > $(1)/metal_synth.log 2>&1 \
	  || { tail -20 $(1)/metal_synth.log; exit 1; }
	$(TOOL_ENV) python3 eco/metal/netlist_tcl.py $(1)/metal_logic.json $(1)/metal_logic.tcl
	@grep -A12 "cells" $(1)/metal_logic_stat.txt | grep sg13g2
endef

metal-map:
	$(call metal_map,$(METAL_ROUTE))

# the change on a copy of a database in memory, timed on placement estimates; nothing is written back
metal-dry-run:
	@test -f $(METAL_DRY_DB) || { echo "metal-dry-run: no database $(METAL_DRY_DB)"; exit 1; }
	rm -rf $(METAL_DRY)
	$(call metal_map,$(METAL_DRY))
	env METAL_OUT=$(METAL_DRY) METAL_STAGE=dry METAL_BASE_DB=$(METAL_DRY_DB) FLOW_THREADS=$(METAL_THREADS) \
	  $(METAL_OPENROAD) eco/metal/metal.tcl > $(METAL_DRY)/metal_dry.log 2>&1 || { tail -30 $(METAL_DRY)/metal_dry.log; exit 1; }
	@cat $(METAL_DRY)/reports/metal_dry.txt

# the same with one used spare moved by a site, which the stage's cell check must refuse
metal-dry-run-broken:
	@test -f $(METAL_DRY_DB) || { echo "metal-dry-run-broken: no database $(METAL_DRY_DB)"; exit 1; }
	rm -rf $(METAL_DRY)_broken
	$(call metal_map,$(METAL_DRY)_broken)
	@if env METAL_OUT=$(METAL_DRY)_broken METAL_STAGE=dry METAL_BREAK=1 METAL_BASE_DB=$(METAL_DRY_DB) FLOW_THREADS=$(METAL_THREADS) \
	  $(METAL_OPENROAD) eco/metal/metal.tcl > $(METAL_DRY)_broken/metal_dry.log 2>&1; then \
	  echo "metal-dry-run-broken: a moved spare went unseen"; exit 1; fi
	@grep "the change added, moved or resized" $(METAL_DRY)_broken/metal_dry.log \
	  || { echo "metal-dry-run-broken: the stage stopped for another reason"; tail -5 $(METAL_DRY)_broken/metal_dry.log; exit 1; }
	@echo "metal-dry-run-broken: the cell check refused the moved spare"

# run one step of the stage with its log and time
define metal_step
	@echo "metal: $(1)"
	@/usr/bin/time -f "metal: $(1) took %e s" $(2) > $(METAL_ROUTE)/logs/$(1).log 2>&1 || { tail -25 $(METAL_ROUTE)/logs/$(1).log; exit 1; }
	@tail -1 $(METAL_ROUTE)/logs/$(1).log
endef

# The stage runs again only when the content of its inputs changes: the base's routed database and
# chain list, and the scripts, RTL patch and constraints that it reads (the bench files are not among them).
METAL_STAMP_FILES = $(sort $(addprefix eco/metal/,metal.tcl metal_synth.tcl metal_logic.sv netlist_tcl.py route.mk \
  rtl.patch metal.mk) $(wildcard flow/*.tcl flow/*.py rtl/*.sv constraints/*.sdc))
METAL_INPUTS := $(METAL_ROUTE).inputs.sha256
METAL_RTL_FILES = $(addprefix $(METAL_BUILD)/rtl/,$(notdir $(FLOW_RTL)))
metal: metal-cases
	@for file in $(METAL_BASE)/7_route.odb $(METAL_BASE)/scan_chains.txt; do \
	  test -f $$file || { echo "metal: $$file not found"; exit 1; }; done
	@{ for file in 7_route.odb scan_chains.txt; do \
	    echo "$$(sha256sum < $(METAL_BASE)/$$file | cut -c1-64)  base/$$file"; done; sha256sum $(METAL_STAMP_FILES); } > $(METAL_INPUTS)
	@if test -f $(METAL_ROUTE)/8_final.gds && cmp -s $(METAL_INPUTS) $(METAL_ROUTE)/inputs.sha256; then \
	  echo "metal: inputs unchanged since $(METAL_ROUTE) was built, stage kept"; \
	else $(MAKE) --no-print-directory metal-route; fi
	@cat $(METAL_ROUTE)/reports/metal_route.txt
	@$(MAKE) --no-print-directory scan-shift ROUTE_ODB=$(METAL_ROUTE)/7_route.odb SCAN_CHAINS=$(METAL_ROUTE)/scan_chains.txt \
	  CHECKS_BUILD=$(METAL_ROUTE)/checks CHECKS_THREADS=$(METAL_THREADS)

metal-route:
	rm -rf $(METAL_ROUTE)
	mkdir -p $(METAL_ROUTE)/logs
	$(call metal_step,1_synth,$(TOOL_ENV) RTL_FILES="$(METAL_RTL_FILES)" FLOW_BUILD=$(METAL_ROUTE) TMPDIR=/tmp yosys -c flow/synth.tcl)
	$(call metal_step,metal_map,$(TOOL_ENV) METAL_OUT=$(METAL_ROUTE) TMPDIR=/tmp yosys -c eco/metal/metal_synth.tcl)
	$(TOOL_ENV) python3 eco/metal/netlist_tcl.py $(METAL_ROUTE)/metal_logic.json $(METAL_ROUTE)/metal_logic.tcl
	$(call metal_step,7_route,env METAL_OUT=$(METAL_ROUTE) METAL_STAGE=route METAL_BASE_DB=$(METAL_BASE)/7_route.odb \
	  FLOW_THREADS=$(METAL_THREADS) $(METAL_OPENROAD) eco/metal/metal.tcl)
	cp $(METAL_BASE)/scan_chains.txt $(METAL_ROUTE)/scan_chains.txt
	$(TOOL_ENV) bash scripts/db_digest.sh $(METAL_ROUTE)/7_route.odb $(METAL_ROUTE)/digests/7_route
	$(call metal_step,8_gds,$(TOOL_ENV) $(KLAYOUT_PYTHON) flow/gds.py $(METAL_ROUTE)/7_route.def $(METAL_ROUTE)/8_final.gds saintes_acq)
	echo "all $$(sha256sum < $(METAL_ROUTE)/8_final.gds | cut -c1-64) gds" > $(METAL_ROUTE)/digests/8_gds.digest.sum
	cp $(METAL_INPUTS) $(METAL_ROUTE)/inputs.sha256
