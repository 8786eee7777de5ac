FLOW_BUILD ?= build/flow
export FLOW_BUILD
FLOW_LOGS := $(FLOW_BUILD)/logs
OPENROAD_RUN := openroad -no_init -threads 8 -exit
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FLOW_SETTINGS := flow/config.tcl flow/load.tcl
FLOW_SDC := $(wildcard constraints/*.sdc)

# run one stage, keep its log, and show the log's end when it fails
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@/usr/bin/time -f "flow: $(1) took %e s" $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -25 $(FLOW_LOGS)/$(1).log; exit 1; }
	@tail -1 $(FLOW_LOGS)/$(1).log
endef

$(FLOW_BUILD)/1_synth.v: $(FLOW_RTL) flow/synth.tcl flow/abc.script flow/config.tcl
	$(call flow_stage,1_synth,env TMPDIR=/tmp yosys -c flow/synth.tcl)
	@cat $(FLOW_BUILD)/reports/synth_cells.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_stage,2_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb flow/scan_replace.tcl
	$(call flow_stage,3_scan,$(OPENROAD_RUN) flow/scan_replace.tcl)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb flow/pdn.tcl
	$(call flow_stage,4_pdn,$(OPENROAD_RUN) flow/pdn.tcl)

$(FLOW_BUILD)/5_1_global_place.odb: $(FLOW_BUILD)/4_pdn.odb flow/global_place.tcl flow/report.tcl
	$(call flow_stage,5_1_global_place,$(OPENROAD_RUN) flow/global_place.tcl)
	@cat $(FLOW_BUILD)/reports/5_1_global_place_summary.txt

$(FLOW_BUILD)/5_2_scan_stitch.odb: $(FLOW_BUILD)/5_1_global_place.odb flow/scan_stitch.tcl
	$(call flow_stage,5_2_scan_stitch,$(OPENROAD_RUN) flow/scan_stitch.tcl)
	@cat $(FLOW_BUILD)/reports/5_2_scan_stitch_summary.txt

$(FLOW_BUILD)/5_3_detail_place.odb: $(FLOW_BUILD)/5_2_scan_stitch.odb flow/detail_place.tcl
	$(call flow_stage,5_3_detail_place,$(OPENROAD_RUN) flow/detail_place.tcl)
	@cat $(FLOW_BUILD)/reports/5_3_detail_place_summary.txt

.PHONY: synth floorplan scan pdn place ci-flow check-floorplan signoff-early flow-clean
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_3_detail_place.odb

# placed design against the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/5_2_scan_stitch.odb
	$(call flow_stage,check_floorplan,$(OPENROAD_RUN) scripts/check_floorplan.tcl)
	@cat $(FLOW_BUILD)/reports/check_floorplan.txt

ci-flow: check-floorplan

signoff-early: $(FLOW_BUILD)/5_3_detail_place.odb
	signoff run signoff/saintes_acq.toml --early $(FLOW_BUILD)/5_3_detail_place.odb

flow-clean:
	rm -rf $(FLOW_BUILD)
