FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
ROUTE_ODB ?= $(FLOW_BUILD)/7_route.odb
FINAL_GDS ?= $(FLOW_BUILD)/8_final.gds
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
CHECKS_MODE_SDC ?= $(filter-out %_shared.sdc,$(wildcard constraints/*.sdc))
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

CHECKS_OPENROAD = $(TOOL_ENV) openroad -no_init -threads $(CHECKS_THREADS) -exit
CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SRAM_MODELS = $(addprefix $(CHECKS_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: own-checks scan-shift scan-shift-broken four-state four-state-broken check-topmetal2 check-topmetal2-broken \
  clock-report clock-path-slew clock-path-slew-broken

own-checks: scan-shift four-state check-topmetal2 clock-report clock-path-slew

# The checks test for their inputs and never make them, so that a check does not start the flow.
checks_need = @for file in $(1); do test -f $$file || { echo "$@: $$file not found"; exit 1; }; done

# run a step with its log, and show the log's end when it fails
checks_step = $(2) > $(1) 2>&1 || { tail -20 $(1); echo "$@: failed, see $(1)"; exit 1; }

# scan shift
# The routed netlist is written from the database without fill and diodes. Verilator takes the cells
# from the kit's Liberty, because the kit's Verilog models clock their flops through $setuphold's
# delayed signals, which Verilator leaves undriven.
define scan_shift
	$(call checks_need,$(ROUTE_ODB) $(SCAN_CHAINS))
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@$(call checks_step,$(CHECKS_BUILD)/$(1)/netlist.log,ROUTE_ODB=$(ROUTE_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BREAK=$(2) \
	  NETLIST=$(CHECKS_BUILD)/$(1)/7_route.v $(CHECKS_OPENROAD) scripts/scan_shift/write_netlist.tcl)
	@$(call checks_step,$(CHECKS_BUILD)/$(1)/cells.log,yosys -q -p "read_liberty -ignore_miss_func \
	  $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $(CHECKS_BUILD)/$(1)/cells.v")
	@$(call checks_step,$(CHECKS_BUILD)/$(1)/verilator.log,verilator --binary --timing -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL -j $(CHECKS_THREADS) --top-module scan_shift_tb -Mdir $(CHECKS_BUILD)/$(1)/obj \
	  scripts/scan_shift/scan_shift_tb.sv $(CHECKS_BUILD)/$(1)/7_route.v $(CHECKS_BUILD)/$(1)/cells.v \
	  scripts/scan_shift/sg13g2_slgcp_1.v $(CHECKS_SRAM_MODELS))
	@$(call checks_step,$(CHECKS_BUILD)/$(1)/simulation.log,$(CHECKS_BUILD)/$(1)/obj/Vscan_shift_tb +trace=$(CHECKS_BUILD)/$(1)/trace.txt)
	python3 scripts/scan_shift/check_chains.py $(SCAN_CHAINS) $(CHECKS_BUILD)/$(1)/trace.txt $(CHECKS_BUILD)/$(1).txt
endef

scan-shift:
	$(call scan_shift,scan_shift,)

scan-shift-broken:
	$(call scan_shift,scan_shift_broken,swap)

# four-state simulation
# Icarus runs the kit's own models. A copy gives each flop's Q a delay of 0.1 ns, because with zero
# delay a flop behind a deeper branch of the clock tree takes the value that its driver has just loaded.
define four_state
	$(call checks_need,$(ROUTE_ODB))
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@$(call checks_step,$(CHECKS_BUILD)/$(1)/netlist.log,ROUTE_ODB=$(ROUTE_ODB) SCAN_BREAK= \
	  NETLIST=$(CHECKS_BUILD)/$(1)/7_route.v $(CHECKS_OPENROAD) scripts/scan_shift/write_netlist.tcl)
	@sed -E 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.1 (\1, \2);/' $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  > $(CHECKS_BUILD)/$(1)/sg13g2_stdcell.v
	@grep -q 'buf #0.1 (Q, int_fwire_IQ)' $(CHECKS_BUILD)/$(1)/sg13g2_stdcell.v || { echo "$@: no flop output found to delay"; exit 1; }
	@$(call checks_step,$(CHECKS_BUILD)/$(1)/iverilog.log,iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $(CHECKS_BUILD)/$(1)/four_state.vvp \
	  scripts/four_state/four_state_tb.sv $(CHECKS_BUILD)/$(1)/7_route.v $(CHECKS_BUILD)/$(1)/sg13g2_stdcell.v \
	  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_SRAM_MODELS))
	vvp -n $(CHECKS_BUILD)/$(1)/four_state.vvp $(2) > $(CHECKS_BUILD)/$(1).txt 2>&1 || { cat $(CHECKS_BUILD)/$(1).txt; exit 1; }
	@cat $(CHECKS_BUILD)/$(1).txt
	@grep -qx "four-state: pass" $(CHECKS_BUILD)/$(1).txt
endef

four-state:
	$(call four_state,four_state,)

four-state-broken:
	$(call four_state,four_state_broken,+ahb_unknown)

# TopMetal2
check-topmetal2:
	$(call checks_need,$(FINAL_GDS))
	@mkdir -p $(CHECKS_BUILD)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(FINAL_GDS) $(CHECKS_BUILD)/check_topmetal2.txt

check-topmetal2-broken:
	$(call checks_need,$(FINAL_GDS))
	@mkdir -p $(CHECKS_BUILD)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(FINAL_GDS) $(CHECKS_BUILD)/check_topmetal2_broken.txt \
	  --broken $(CHECKS_BUILD)/topmetal2_broken.gds

# utilization and clock arrival at each corner
clock-report:
	$(call checks_need,$(ROUTE_ODB))
	@mkdir -p $(CHECKS_BUILD)/clock_report
	@rm -f $(CHECKS_BUILD)/clock_report.txt
	@first=1; for corner in slow typ fast; do \
	  echo "clock-report: $$corner"; \
	  CORNER=$$corner FIRST_SESSION=$$first ROUTE_ODB=$(ROUTE_ODB) SPEF=$(CHECKS_BUILD)/clock_report/7_route.spef \
	    REPORT=$(CHECKS_BUILD)/clock_report.txt $(CHECKS_OPENROAD) scripts/clock_report.tcl \
	    > $(CHECKS_BUILD)/clock_report/$$corner.log 2>&1 || { tail -20 $(CHECKS_BUILD)/clock_report/$$corner.log; exit 1; }; \
	  first=0; \
	done
	@cat $(CHECKS_BUILD)/clock_report.txt
	@grep -q "^area utilization" $(CHECKS_BUILD)/clock_report.txt && test $$(grep -c "^clock clk_" $(CHECKS_BUILD)/clock_report.txt) -eq 12 \
	  || { echo "clock-report: a section is missing"; exit 1; }

# clock-path slew, measured only where an SDC limits it
define clock_path_slew
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@rm -f $(CHECKS_BUILD)/$(1).txt
	@status=0; for sdc in $(2); do \
	  MODE_SDC=$$sdc ROUTE_ODB=$(ROUTE_ODB) SPEF=$(CHECKS_BUILD)/$(1)/7_route.spef REPORT=$(CHECKS_BUILD)/$(1).txt \
	    $(CHECKS_OPENROAD) scripts/clock_path_slew.tcl > $(CHECKS_BUILD)/$(1)/$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	done; cat $(CHECKS_BUILD)/$(1).txt; exit $$status
endef

clock-path-slew:
	$(call clock_path_slew,clock_path_slew,$(CHECKS_MODE_SDC))

# a copy of the constraints with a clock-path limit of 150 ps in both modes
clock-path-slew-broken:
	@mkdir -p $(CHECKS_BUILD)/clock_path_slew_broken/constraints
	@cp constraints/*.sdc $(CHECKS_BUILD)/clock_path_slew_broken/constraints/
	@echo 'set_max_transition 0.15 -clock_path [all_clocks]' >> $(CHECKS_BUILD)/clock_path_slew_broken/constraints/saintes_acq_shared.sdc
	$(call clock_path_slew,clock_path_slew_broken,$(addprefix $(CHECKS_BUILD)/clock_path_slew_broken/,$(CHECKS_MODE_SDC)))

# placement picture of the routed block with a legend, for runs/
LAYOUT_PICTURE ?= build/layout.png
.PHONY: layout-picture
layout-picture:
	$(TOOL_ENV) $(KLAYOUT_PYTHON) scripts/layout_picture.py $(FLOW_BUILD)/7_route.def $(LAYOUT_PICTURE)

# The strict antenna probe (not part of make signoff: it takes about 30 min a GDS). The kit's antenna
# deck counts a gate as protected when a diode is anywhere on its net, even one that only a higher
# metal joins. The copy written here at run time counts a diode only where it is joined at or below
# the layer being checked. scripts/antenna_strict.py groups the markers by gate and exits non-zero
# on any marker; doc/physical.rst (Antennas) lists what it found.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-strict
antenna-strict:
	$(call checks_need,$(FINAL_GDS) $(ANTENNA_DECKS)/antenna.drc)
	@mkdir -p $(CHECKS_BUILD)/antenna_strict
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(CHECKS_BUILD)/antenna_strict/strict.drc
	@test $$(diff $(ANTENNA_DECKS)/antenna.drc $(CHECKS_BUILD)/antenna_strict/strict.drc | grep -c '^>') -eq 4 \
	  || { echo "antenna-strict: the kit's deck no longer matches the four edits"; exit 1; }
	@$(call checks_step,$(CHECKS_BUILD)/antenna_strict/klayout.log,$(TOOL_ENV) klayout -b -r $(CHECKS_BUILD)/antenna_strict/strict.drc \
	  -rd input=$(abspath $(FINAL_GDS)) -rd topcell=saintes_acq -rd report=$(abspath $(CHECKS_BUILD))/antenna_strict/antenna.lyrdb)
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py $(CHECKS_BUILD)/antenna_strict/antenna.lyrdb $(CHECKS_BUILD)/antenna_strict.txt

# instances by kind, the spare cells apart from the logic cells, and the spares by kind
.PHONY: cell-report
cell-report:
	$(call checks_need,$(ROUTE_ODB))
	@mkdir -p $(CHECKS_BUILD)
	@ROUTE_ODB=$(ROUTE_ODB) REPORT=$(CHECKS_BUILD)/cell_report.txt $(CHECKS_OPENROAD) scripts/cell_report.tcl \
	  > $(CHECKS_BUILD)/cell_report.log 2>&1 || { tail -20 $(CHECKS_BUILD)/cell_report.log; exit 1; }
	@cat $(CHECKS_BUILD)/cell_report.txt
