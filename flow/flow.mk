FLOW_BUILD ?= build/flow
export FLOW_BUILD
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_THREADS ?= 8
export FLOW_THREADS
# One environment for every tool call of the flow, the change order and the views: no address space
# randomisation (setarch -R), so that anything a tool orders by object address comes out the same, a
# fixed hash seed for Python, the C locale and one time zone. doc/physical.rst, "Repeatable builds",
# records the experiments behind it.
TOOL_ENV := setarch $(shell uname -m) -R env LC_ALL=C TZ=UTC PYTHONHASHSEED=0
export TOOL_ENV
OPENROAD_RUN := $(TOOL_ENV) openroad -no_init -threads $(FLOW_THREADS) -exit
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

# A digest of each stage's database beside it (scripts/db_digest.py): instances with master, place and
# orientation, nets with their pins, wires and vias, guides, sorted, so that equal blocks give equal files.
# make digest-compare DIGEST_A=folder DIGEST_B=folder names the first stage and objects that differ.
FLOW_DIGESTS := $(FLOW_BUILD)/digests
define flow_digest
	@$(TOOL_ENV) bash scripts/db_digest.sh $(FLOW_BUILD)/$(1).odb $(FLOW_DIGESTS)/$(1)
endef

# Stages rerun when the content of their inputs changes, not their dates. Each stamp lists the sha256 of a
# stage's inputs, the stamp of the stage before it among them, and is rewritten only when that list changes.
FLOW_STAMPS := $(FLOW_BUILD)/stamps
define flow_stamp
$(FLOW_STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(2); env | grep '^OUTLINE_' | sort; echo 'tool environment: $(TOOL_ENV)'; true; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

# design.json also lists the bench runs, which synthesis does not read, so the stamp follows only the RTL
# files that it names
$(eval $(call flow_stamp,1_synth,$(FLOW_RTL) flow/synth.tcl flow/enable_map.v flow/config.tcl))
$(eval $(call flow_stamp,2_floorplan,$(FLOW_STAMPS)/1_synth.sha256 flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC)))
$(eval $(call flow_stamp,3_scan,$(FLOW_STAMPS)/2_floorplan.sha256 flow/scan_replace.tcl))
$(eval $(call flow_stamp,4_pdn,$(FLOW_STAMPS)/3_scan.sha256 flow/pdn.tcl))
$(eval $(call flow_stamp,5_1_global_place,$(FLOW_STAMPS)/4_pdn.sha256 flow/global_place.tcl flow/report.tcl))
$(eval $(call flow_stamp,5_1_spares,$(FLOW_STAMPS)/5_1_global_place.sha256 flow/spares.tcl flow/spare_report.tcl flow/clock_domain.tcl flow/report.tcl))
$(eval $(call flow_stamp,5_2_scan_stitch,$(FLOW_STAMPS)/5_1_spares.sha256 flow/scan_stitch.tcl flow/clock_domain.tcl flow/report.tcl))
$(eval $(call flow_stamp,5_3_detail_place,$(FLOW_STAMPS)/5_2_scan_stitch.sha256 flow/detail_place.tcl flow/report.tcl))
$(eval $(call flow_stamp,6_cts,$(FLOW_STAMPS)/5_3_detail_place.sha256 flow/clock_tree.tcl flow/clock_balance.tcl flow/legalize.tcl flow/corners.tcl flow/report.tcl))
$(eval $(call flow_stamp,7_1_global_route,$(FLOW_STAMPS)/6_cts.sha256 flow/global_route.tcl flow/macro_pins.tcl flow/legalize.tcl flow/corners.tcl flow/report.tcl))
$(eval $(call flow_stamp,7_2_detail_route,$(FLOW_STAMPS)/7_1_global_route.sha256 flow/detail_route.tcl flow/legalize.tcl))
$(eval $(call flow_stamp,7_route,$(FLOW_STAMPS)/7_5_repair.sha256 flow/route_final.tcl flow/corners.tcl flow/signoff_corners.tcl flow/report.tcl))
$(eval $(call flow_stamp,8_gds,$(FLOW_STAMPS)/7_route.sha256 flow/gds.py))

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/1_synth.sha256
	$(call flow_stage,1_synth,$(TOOL_ENV) TMPDIR=/tmp yosys -c flow/synth.tcl)
	@mkdir -p $(FLOW_DIGESTS) && echo "all $$(sha256sum < $@ | cut -c1-64) netlist" > $(FLOW_DIGESTS)/1_synth.digest.sum
	@cat $(FLOW_BUILD)/reports/synth_cells.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/2_floorplan.sha256 | $(FLOW_BUILD)/1_synth.v
	$(call flow_stage,2_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)
	$(call flow_digest,2_floorplan)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_STAMPS)/3_scan.sha256 | $(FLOW_BUILD)/2_floorplan.odb
	$(call flow_stage,3_scan,$(OPENROAD_RUN) flow/scan_replace.tcl)
	$(call flow_digest,3_scan)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_STAMPS)/4_pdn.sha256 | $(FLOW_BUILD)/3_scan.odb
	$(call flow_stage,4_pdn,$(OPENROAD_RUN) flow/pdn.tcl)
	$(call flow_digest,4_pdn)

$(FLOW_BUILD)/5_1_global_place.odb: $(FLOW_STAMPS)/5_1_global_place.sha256 | $(FLOW_BUILD)/4_pdn.odb
	$(call flow_stage,5_1_global_place,$(OPENROAD_RUN) flow/global_place.tcl)
	$(call flow_digest,5_1_global_place)
	@cat $(FLOW_BUILD)/reports/5_1_global_place_summary.txt

# spare-cell clusters on the placed block, ahead of scan stitching and the clock tree
$(FLOW_BUILD)/5_1_spares.odb: $(FLOW_STAMPS)/5_1_spares.sha256 | $(FLOW_BUILD)/5_1_global_place.odb
	$(call flow_stage,5_1_spares,$(OPENROAD_RUN) flow/spares.tcl)
	$(call flow_digest,5_1_spares)
	@cat $(FLOW_BUILD)/reports/5_1_spares.txt

$(FLOW_BUILD)/5_2_scan_stitch.odb: $(FLOW_STAMPS)/5_2_scan_stitch.sha256 | $(FLOW_BUILD)/5_1_spares.odb
	$(call flow_stage,5_2_scan_stitch,$(OPENROAD_RUN) flow/scan_stitch.tcl)
	$(call flow_digest,5_2_scan_stitch)
	@cat $(FLOW_BUILD)/reports/5_2_scan_stitch_summary.txt

$(FLOW_BUILD)/5_3_detail_place.odb: $(FLOW_STAMPS)/5_3_detail_place.sha256 | $(FLOW_BUILD)/5_2_scan_stitch.odb
	$(call flow_stage,5_3_detail_place,$(OPENROAD_RUN) flow/detail_place.tcl)
	$(call flow_digest,5_3_detail_place)
	@cat $(FLOW_BUILD)/reports/5_3_detail_place_summary.txt

$(FLOW_BUILD)/6_cts.odb: $(FLOW_STAMPS)/6_cts.sha256 | $(FLOW_BUILD)/5_3_detail_place.odb
	$(call flow_stage,6_cts,$(OPENROAD_RUN) flow/clock_tree.tcl)
	$(call flow_digest,6_cts)
	@cat $(FLOW_BUILD)/reports/6_cts_corners.txt

$(FLOW_BUILD)/7_1_global_route.odb: $(FLOW_STAMPS)/7_1_global_route.sha256 | $(FLOW_BUILD)/6_cts.odb
	$(call flow_stage,7_1_global_route,$(OPENROAD_RUN) flow/global_route.tcl)
	$(call flow_digest,7_1_global_route)
	@cat $(FLOW_BUILD)/reports/7_1_repaired_corners.txt

$(FLOW_BUILD)/7_2_detail_route.odb: $(FLOW_STAMPS)/7_2_detail_route.sha256 | $(FLOW_BUILD)/7_1_global_route.odb
	$(call flow_stage,7_2_detail_route,$(OPENROAD_RUN) flow/detail_route.tcl)
	$(call flow_digest,7_2_detail_route)

-include flow/post_route.mk

# slack and antennas on extracted parasitics, and the final database, DEF and netlist
$(FLOW_BUILD)/7_route.odb: $(FLOW_STAMPS)/7_route.sha256 | $(FLOW_BUILD)/7_5_repair.odb
	$(call flow_stage,7_route,$(OPENROAD_RUN) flow/route_final.tcl)
	$(call flow_digest,7_route)
	@cat $(FLOW_BUILD)/reports/7_route_corners.txt

# the klayout module comes with the interpreter that PYTHON_EXE names
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(FLOW_BUILD)/8_final.gds: $(FLOW_STAMPS)/8_gds.sha256 | $(FLOW_BUILD)/7_route.odb
	$(call flow_stage,8_gds,$(TOOL_ENV) $(KLAYOUT_PYTHON) flow/gds.py $(FLOW_BUILD)/7_route.def $@ saintes_acq)
	@echo "all $$(sha256sum < $@ | cut -c1-64) gds" > $(FLOW_DIGESTS)/8_gds.digest.sum

.PHONY: FORCE synth floorplan scan pdn spares place cts global-route detail-route route gds ci-flow check-floorplan signoff-early flow-clean
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
spares: $(FLOW_BUILD)/5_1_spares.odb
place: $(FLOW_BUILD)/5_3_detail_place.odb
cts: $(FLOW_BUILD)/6_cts.odb
global-route: $(FLOW_BUILD)/7_1_global_route.odb
detail-route: $(FLOW_BUILD)/7_2_detail_route.odb
route: $(FLOW_BUILD)/7_route.odb
gds: $(FLOW_BUILD)/8_final.gds

# placed design against the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/5_2_scan_stitch.odb
	$(call flow_stage,check_floorplan,$(OPENROAD_RUN) scripts/check_floorplan.tcl)
	@cat $(FLOW_BUILD)/reports/check_floorplan.txt

ci-flow: check-floorplan

signoff-early: $(FLOW_BUILD)/5_3_detail_place.odb
	signoff run signoff/saintes_acq.toml --early $(FLOW_BUILD)/5_3_detail_place.odb

# compare two build folders' digests stage by stage; fails at the first stage that differs
DIGEST_STAGES := 1_synth 2_floorplan 3_scan 4_pdn 5_1_global_place 5_1_spares 5_2_scan_stitch 5_3_detail_place 6_cts \
  7_1_global_route 7_2_detail_route 7_3_post_route 7_4_skew 7_5_repair 7_route 8_gds
.PHONY: digest-compare digest-check
digest-compare:
	@test -n "$(DIGEST_A)" -a -n "$(DIGEST_B)" || { echo "digest-compare needs DIGEST_A and DIGEST_B"; exit 1; }
	python3 scripts/db_digest.py stages $(DIGEST_A) $(DIGEST_B) $(DIGEST_STAGES)

# the comparison seen to fail: a copy of the placed database with one cell moved by one site
digest-check: $(FLOW_BUILD)/5_2_scan_stitch.odb
	@mkdir -p build/digest_check
	$(TOOL_ENV) bash scripts/db_digest.sh $(FLOW_BUILD)/5_2_scan_stitch.odb build/digest_check/good
	$(TOOL_ENV) DIGEST_DB=$(FLOW_BUILD)/5_2_scan_stitch.odb DIGEST_OUT=build/digest_check/moved.odb \
	  openroad -no_init -exit scripts/db_digest_move.tcl > build/digest_check/move.log 2>&1
	$(TOOL_ENV) bash scripts/db_digest.sh build/digest_check/moved.odb build/digest_check/moved
	python3 scripts/db_digest.py compare build/digest_check/good.digest build/digest_check/good.digest
	@if python3 scripts/db_digest.py compare build/digest_check/good.digest build/digest_check/moved.digest \
	    > build/digest_check/moved.txt; then echo "digest-check: a moved cell went unseen"; exit 1; fi
	@cat build/digest_check/moved.txt
	@grep -q "^  comp $$(cat build/digest_check/moved.name)$$" build/digest_check/moved.txt \
	  || { echo "digest-check: the moved cell is not named"; exit 1; }
	@echo "digest-check: the comparison names the moved cell"

flow-clean:
	rm -rf $(FLOW_BUILD)
