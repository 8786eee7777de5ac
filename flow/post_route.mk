$(eval $(call flow_stamp,7_3_post_route,$(FLOW_STAMPS)/7_2_detail_route.sha256 flow/post_route.tcl flow/signoff_corners.tcl flow/clock_balance.tcl flow/legalize.tcl flow/fences.tcl flow/report.tcl))

# repair on extracted parasitics, and only the changed nets routed again
$(FLOW_BUILD)/7_3_post_route.odb: $(FLOW_STAMPS)/7_3_post_route.sha256 | $(FLOW_BUILD)/7_2_detail_route.odb
	$(call flow_stage,7_3_post_route,$(OPENROAD_RUN) flow/post_route.tcl)
	$(call flow_digest,7_3_post_route)
	@cat $(FLOW_BUILD)/reports/7_3_post_route.txt

.PHONY: post-route
post-route: $(FLOW_BUILD)/7_3_post_route.odb

$(eval $(call flow_stamp,7_4_skew,$(FLOW_STAMPS)/7_3_post_route.sha256 flow/skew_eco.tcl flow/macro_pins.tcl flow/signoff_corners.tcl flow/legalize.tcl flow/fences.tcl flow/report.tcl))

# useful skew and sizing at the endpoints that still fail, on the routed database
$(FLOW_BUILD)/7_4_skew.odb: $(FLOW_STAMPS)/7_4_skew.sha256 | $(FLOW_BUILD)/7_3_post_route.odb
	$(call flow_stage,7_4_skew,$(OPENROAD_RUN) flow/skew_eco.tcl)
	$(call flow_digest,7_4_skew)
	@cat $(FLOW_BUILD)/reports/7_4_skew.txt

$(eval $(call flow_stamp,7_5_repair,$(FLOW_STAMPS)/7_4_skew.sha256 flow/last_repair.tcl flow/macro_pins.tcl flow/signoff_corners.tcl flow/legalize.tcl flow/fences.tcl flow/report.tcl))

# the last setup violations after routing, repaired on the routed database (unchanged when there are none)
$(FLOW_BUILD)/7_5_repair.odb: $(FLOW_STAMPS)/7_5_repair.sha256 | $(FLOW_BUILD)/7_4_skew.odb
	$(call flow_stage,7_5_repair,$(OPENROAD_RUN) flow/last_repair.tcl)
	$(call flow_digest,7_5_repair)
	@cat $(FLOW_BUILD)/reports/7_5_repair.txt
