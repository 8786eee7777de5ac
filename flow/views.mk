VIEWS_BUILD ?= build/views
VIEWS_THREADS ?= 4
# folders that hold each revision's 7_route.odb and 8_final.gds
VIEWS_BASE ?= $(or $(FLOW_BUILD),build/flow)
VIEWS_GUARD ?= build/eco_route
VIEWS_METAL ?= build/metal_route
VIEWS_SOURCE_base = $(VIEWS_BASE)
VIEWS_SOURCE_guard = $(VIEWS_GUARD)
VIEWS_SOURCE_metal = $(VIEWS_METAL)
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEWS_OPENROAD = $(TOOL_ENV) openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_STA = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_SCRIPTS := $(filter-out flow/views/check_%,$(wildcard flow/views/*.tcl)) flow/config.tcl flow/load.tcl $(wildcard constraints/*.sdc)

# the revisions that have a routed database
VIEWS_REVISIONS := $(foreach revision,base guard metal,$(if $(wildcard $(VIEWS_SOURCE_$(revision))/7_route.odb),$(revision)))

# every view of a revision folder
views_files = $(addprefix $(1)/saintes_acq,.gds .lef .v .pg.v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

.PHONY: FORCE views views-base views-guard views-metal views-commit views-check views-check-broken $(addprefix views-check-,base guard metal)
FORCE:

# The views that are committed under views/REVISION and compared by the sign-off's rebuilt check with
# the ones just built: the abstract, the timing models and the constraints. The GDS, netlists and
# parasitics are rebuilt by make and not committed.
VIEWS_COMMITTED := saintes_acq.lef $(foreach corner,$(VIEWS_CORNERS),saintes_acq_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),saintes_acq_$(mode).sdc)

# run a step with its log and time, and show the log's end when it fails
define views_step
	@mkdir -p $(1)/logs
	@echo "views: $(notdir $(1)) $(2)"
	@/usr/bin/time -o $(1)/logs/$(2).time -f "$(2) %e s" $(3) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -25 $(1)/logs/$(2).log; echo "views: $(notdir $(1)) $(2) failed, see $(1)/logs/$(2).log"; exit 1; }
	@cat $(1)/logs/$(2).time
endef

# A revision's views follow the content of its database, its GDS and the scripts. The stamp lists their
# sha256 and is rewritten only when that list changes.
define views_revision
$(1)_VIEWS_ENV := VIEWS_OUT=$(VIEWS_BUILD)/$(1) VIEWS_ODB=$(2)/7_route.odb FLOW_THREADS=$(VIEWS_THREADS)

$(VIEWS_BUILD)/$(1)/work/inputs.sha256: FORCE
	@test -f $(2)/8_final.gds || { echo "views: $(1) has a routed database but no $(2)/8_final.gds"; exit 1; }
	@mkdir -p $$(@D)/check
	@sha256sum $(2)/7_route.odb $(2)/8_final.gds $(VIEWS_SCRIPTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(VIEWS_BUILD)/$(1)/saintes_acq.gds: $(VIEWS_BUILD)/$(1)/work/inputs.sha256
	cp $(2)/8_final.gds $$@

$(VIEWS_BUILD)/$(1)/saintes_acq.lef $(VIEWS_BUILD)/$(1)/saintes_acq.v $(VIEWS_BUILD)/$(1)/saintes_acq.pg.v &: $(VIEWS_BUILD)/$(1)/work/inputs.sha256
	$$(call views_step,$(VIEWS_BUILD)/$(1),abstract,env $$($(1)_VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/abstract.tcl)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(1)/saintes_acq_$(corner).spef) &: $(VIEWS_BUILD)/$(1)/work/inputs.sha256
	$$(call views_step,$(VIEWS_BUILD)/$(1),parasitics,env $$($(1)_VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/parasitics.tcl)

# the functional mode also writes the timing models' constraints
$(VIEWS_BUILD)/$(1)/saintes_acq_func.sdc $(VIEWS_BUILD)/$(1)/work/saintes_acq_func_model.sdc &: \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(1)/saintes_acq_$(corner).spef)
	$$(call views_step,$(VIEWS_BUILD)/$(1),constraints_func,env $$($(1)_VIEWS_ENV) VIEWS_MODE=func $(VIEWS_OPENROAD) flow/views/constraints.tcl)

$(VIEWS_BUILD)/$(1)/saintes_acq_shift.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(1)/saintes_acq_$(corner).spef)
	$$(call views_step,$(VIEWS_BUILD)/$(1),constraints_shift,env $$($(1)_VIEWS_ENV) VIEWS_MODE=shift $(VIEWS_OPENROAD) flow/views/constraints.tcl)

$(VIEWS_BUILD)/$(1)/saintes_acq_%.lib: $(VIEWS_BUILD)/$(1)/saintes_acq_%.spef $(VIEWS_BUILD)/$(1)/work/saintes_acq_func_model.sdc
	$$(call views_step,$(VIEWS_BUILD)/$(1),model_$$*,env $$($(1)_VIEWS_ENV) VIEWS_CORNER=$$* $(VIEWS_OPENROAD) flow/views/timing_model.tcl)
endef
$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(revision),$(VIEWS_SOURCE_$(revision)))))

views: $(foreach revision,$(VIEWS_REVISIONS),$(call views_files,$(VIEWS_BUILD)/$(revision)))
	@test -n "$(VIEWS_REVISIONS)" || { echo "views: no routed database in $(VIEWS_BASE), $(VIEWS_GUARD) or $(VIEWS_METAL)"; exit 1; }
	@for revision in base guard metal; do \
	  case " $(VIEWS_REVISIONS) " in *" $$revision "*) cat $(VIEWS_BUILD)/$$revision/logs/*.time | sed "s/^/views: $$revision /";; \
	  *) echo "views: $$revision has no routed database, no views written";; esac; \
	done

# one revision's views, which must have a routed database
views-base views-guard views-metal: views-%:
	@test -n "$(filter $*,$(VIEWS_REVISIONS))" || { echo "views: $* has no routed database in $(VIEWS_SOURCE_$*)"; exit 1; }
	@$(MAKE) --no-print-directory $(call views_files,$(VIEWS_BUILD)/$*)

# copies the built views of the three revisions to views/, to be committed
views-commit: views-base views-guard views-metal
	@for revision in base guard metal; do \
	  mkdir -p views/$$revision; \
	  for file in $(VIEWS_COMMITTED); do cp $(VIEWS_BUILD)/$$revision/$$file views/$$revision/$$file; done; \
	done
	@echo "views-commit: $(words $(VIEWS_COMMITTED)) views of each revision copied to views/base, views/guard and views/metal"

# Every check runs even when an earlier one fails, and a step that stops without a verdict fails too.
# The model check of the fast corner compares with the slow corner's figures, so the corners run in that order.
define views_check
	@rm -rf $(1)/work/check && mkdir -p $(1)/work/check
	@status=0; report=$(1)/check.txt; : > $$report; \
	for file in $(call views_files,$(1)); do \
	  test -f $$file || { echo "FAIL exists: $$file not found" >> $$report; status=1; }; \
	done; \
	step() { name=$$1; shift; \
	  "$$@" > $(1)/work/check/$$name.log 2>&1 || { status=1; grep -q '^FAIL' $(1)/work/check/$$name.log \
	    || echo "FAIL $$name: stopped, see $(1)/work/check/$$name.log" >> $$report; }; \
	  grep '^\(pass\|FAIL\) ' $(1)/work/check/$$name.log >> $$report; }; \
	step gds $(KLAYOUT_PYTHON) flow/views/check_gds.py $(1)/saintes_acq.gds $(1)/saintes_acq.lef saintes_acq; \
	step layout env VIEWS_OUT=$(1) $(VIEWS_OPENROAD) flow/views/check_layout.tcl; \
	for mode in $(VIEWS_MODES); do step sdc_$$mode env VIEWS_OUT=$(1) VIEWS_MODE=$$mode $(VIEWS_STA) flow/views/check_constraints.tcl; done; \
	for corner in $(VIEWS_CORNERS); do \
	  step spef_$$corner env VIEWS_OUT=$(1) VIEWS_CORNER=$$corner $(VIEWS_STA) flow/views/check_parasitics.tcl; \
	  step lib_$$corner env VIEWS_OUT=$(1) VIEWS_CORNER=$$corner $(VIEWS_STA) flow/views/check_model.tcl; \
	done; \
	cat $$report; \
	echo "views-check: $(1): $$(grep -c '^pass' $$report) passed, $$(grep -c '^FAIL' $$report) failed"; \
	exit $$status
endef

views-check: $(addprefix views-check-,$(VIEWS_REVISIONS))
	@test -n "$(VIEWS_REVISIONS)" || { echo "views-check: no routed database in $(VIEWS_BASE), $(VIEWS_GUARD) or $(VIEWS_METAL)"; exit 1; }

views-check-base:
	$(call views_check,$(VIEWS_BUILD)/base)

views-check-guard:
	$(call views_check,$(VIEWS_BUILD)/guard)

views-check-metal:
	$(call views_check,$(VIEWS_BUILD)/metal)

# A copy of the base views with one fault in each kind of view. It must fail.
VIEWS_BROKEN := $(VIEWS_BUILD)/broken
views-check-broken:
	@test -f $(VIEWS_BUILD)/base/saintes_acq.lef || { echo "views-check-broken: build the base views first"; exit 1; }
	rm -rf $(VIEWS_BROKEN) && mkdir -p $(VIEWS_BROKEN)/work
	cp $(addprefix $(VIEWS_BUILD)/base/saintes_acq,.lef .v .pg.v _func.sdc _shift.sdc) $(VIEWS_BUILD)/base/saintes_acq_*.lib $(VIEWS_BROKEN)/
	cp $(VIEWS_BUILD)/base/work/*.sdc $(VIEWS_BROKEN)/work/
	cp $(VIEWS_BUILD)/base/saintes_acq_slow_1p08V_125C.spef $(VIEWS_BUILD)/base/saintes_acq_fast_1p32V_m40C.spef $(VIEWS_BROKEN)/
	sed -i '/^  PIN irq$$/,/^  END irq$$/d' $(VIEWS_BROKEN)/saintes_acq.lef
	head -c 30000000 $(VIEWS_BUILD)/base/saintes_acq_typ_1p20V_25C.spef > $(VIEWS_BROKEN)/saintes_acq_typ_1p20V_25C.spef
	sed -i 's/\birq\b/irq_out/' $(VIEWS_BROKEN)/saintes_acq_func.sdc
	sed 's/^library (saintes_acq_slow_1p08V_125C)/library (saintes_acq_fast_1p32V_m40C)/' \
	  $(VIEWS_BUILD)/base/saintes_acq_slow_1p08V_125C.lib > $(VIEWS_BROKEN)/saintes_acq_fast_1p32V_m40C.lib
	$(call views_check,$(VIEWS_BROKEN))
