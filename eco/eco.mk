# ============================================================================
# eco.mk : B0 timing ECO of each level from its frozen A0 layout
# ============================================================================

ECO_LEVELS          := node_slice msg_unit kullun_e2e
ECO_PARTITIONS      := node_slice msg_unit
B0_PERIOD_PS        := 1023.9
ECO_DISTURBANCE_PCT := 3

# Setup is repaired 15 ps past zero, so that flat timing with the top keeps
# some room; hold is repaired only where it misses
ECO_SETUP_MARGIN_PS ?= 15
ECO_HOLD_MARGIN_PS  ?= 0
ECO_ROUNDS          ?= size_vt1 size_vt2 buffers1 hold1

# Trials of other settings go into a folder of their own (ECO_RUN=NAME)
ECO_RUN             ?= b0

frozen_dir        = $(BUILD)/$(1)/a0_frozen
eco_dir           = $(BUILD)/$(1)/$(ECO_RUN)
eco_results       = $(BUILD)/$(1)/$(ECO_RUN)/results/asap7/$(1)/$(ECO_RUN)
eco_reports       = $(BUILD)/$(1)/$(ECO_RUN)/reports/asap7/$(1)/$(ECO_RUN)
eco_final         = $(BUILD)/$(1)/$(ECO_RUN)/final
eco_stamp_dir     = $(BUILD)/$(1)/$(ECO_RUN)/inputs

# The top reads the partitions' B0 views, layouts and clock reports in place
# of their A0 ones
ECO_PARTITION_VARS_kullun_e2e = \
  VIEW_DIRS="$(foreach level,$(ECO_PARTITIONS),$(abspath $(call eco_dir,$(level)))/views)" \
  ADDITIONAL_GDS="$(foreach level,$(ECO_PARTITIONS),$(abspath $(call eco_final,$(level)))/$(level).gds)" \
  PARTITION_CLOCK_REPORTS="$(foreach level,$(ECO_PARTITIONS),$(level) $(abspath $(call eco_dir,$(level)))/views/$(level).clock.rpt)"

eco_make          = CORE_PERIOD_PS=$(B0_PERIOD_PS) $(MAKE) --no-print-directory -C $(call eco_dir,$(1)) \
                    -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
                    WORK_HOME=$(abspath $(call eco_dir,$(1))) FLOW_VARIANT=$(ECO_RUN) \
                    BUILD_DIR=$(abspath $(BUILD)) NUM_CORES=$(THREADS) \
                    SYNTH_NETLIST_FILES=$(abspath $(call frozen_dir,$(1)))/$(1).synth.v \
                    SDC_FILE=$(abspath $(SDC_$(1))) FLOW_SDC=$(abspath $(SDC_$(1))) \
                    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(PNR_FLOW_VARS) $(ECO_PARTITION_VARS_$(1))

.PHONY: $(addprefix freeze-a0-,$(ECO_LEVELS)) $(addprefix eco-,$(ECO_LEVELS))
.PHONY: $(addprefix views-b0-,$(ECO_PARTITIONS)) $(addprefix disturbance-,$(ECO_LEVELS))
.PHONY: $(addprefix supply-b0-,$(ECO_LEVELS)) disturbance-fault supply-b0-fault

# ============================================================================
# Frozen A0 start
# ============================================================================

# The copy is taken from the routed A0 files as they stand, without asking
# the A0 flow to rebuild them first
frozen_sources    = $(foreach kind,odb def v spef gds summary.rpt,$(call final_dir,$(1))/$(1).$(kind)) \
                    $(NETLIST_$(1)) $(call layout_dir,$(1))/reports/asap7/$(1)/base/scan_chains.rpt

define eco_freeze_rules
$(call frozen_dir,$(1))/inputs.sha: layout-FORCE
	@mkdir -p $$(@D)
	@sha1sum $(call frozen_sources,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "frozen A0 start changed: $$@"; fi

$(call frozen_dir,$(1))/$(1).odb: $(call frozen_dir,$(1))/inputs.sha
	$$(MAKE) --no-print-directory do-freeze-a0-$(1)

freeze-a0-$(1): $(call frozen_dir,$(1))/$(1).odb
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_freeze_rules,$(level))))

do-freeze-a0-%:
	for kind in odb def v spef gds summary.rpt; do \
	  cp $(call final_dir,$*)/$*.$$kind $(call frozen_dir,$*)/$*.$$kind || exit 1; \
	done
	cp $(NETLIST_$*) $(call frozen_dir,$*)/$*.synth.v
	cp $(call layout_dir,$*)/reports/asap7/$*/base/scan_chains.rpt $(call frozen_dir,$*)/scan_chains.rpt
	touch $(call frozen_dir,$*)/$*.odb
	cd $(call frozen_dir,$*) && sha1sum $*.* scan_chains.rpt

# ============================================================================
# Repair rounds and the final stage
# ============================================================================

ECO_SCRIPTS       = eco/eco.mk eco/eco_timing.tcl eco/eco_util.tcl
ECO_FINAL_SCRIPTS = flow/common/report_final.tcl flow/common/upper_layer_rc.tcl flow/common/clock_util.tcl \
                    flow/common/flow_exceptions.tcl
eco_partition_inputs = $(if $(filter kullun_e2e,$(1)),$(foreach level,$(ECO_PARTITIONS), \
                         $(call eco_dir,$(level))/views/$(level).lef $(call eco_final,$(level))/$(level).gds))

define eco_rules
$(call eco_stamp_dir,$(1))/eco.sha: $(call frozen_dir,$(1))/$(1).odb $(ECO_SCRIPTS) $(ECO_FINAL_SCRIPTS) \
    $(SDC_$(1)) flow/$(1)/config.mk $(LEVEL_SETTINGS) $(call eco_partition_inputs,$(1)) layout-FORCE
	$$(content_stamp)

$(call eco_final,$(1))/$(1).odb: $(call eco_stamp_dir,$(1))/eco.sha
	$$(MAKE) --no-print-directory do-eco-$(1)

$(call eco_final,$(1))/$(1).gds $(call eco_final,$(1))/$(1).summary.rpt: $(call eco_final,$(1))/$(1).odb

eco-$(1): $(call eco_final,$(1))/$(1).odb
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# Each round is placed, routed and extracted in the ECO session, which writes
# 5_route.odb of the b0 variant; the stock final stage then reports, extracts
# and merges the GDS as for A0
do-eco-%:
	rm -rf $(call eco_results,$*) $(call eco_reports,$*) $(call eco_final,$*)
	mkdir -p $(call eco_results,$*) $(call eco_reports,$*) $(call eco_final,$*)
	$(call eco_make,$*) run RUN_SCRIPT=$(abspath eco/eco_timing.tcl) RUN_LOG_NAME_STEM=eco_timing \
	  ECO_DIR=$(abspath eco) ECO_START_DB=$(abspath $(call frozen_dir,$*))/$*.odb \
	  ECO_START_SPEF=$(abspath $(call frozen_dir,$*))/$*.spef ECO_ROUNDS="$(ECO_ROUNDS)" \
	  ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  ECO_DISTURBANCE_PCT=$(ECO_DISTURBANCE_PCT)
	! grep -E "^\[ERROR" $(call eco_dir,$*)/logs/asap7/$*/$(ECO_RUN)/eco_timing.log
	test -s $(call eco_results,$*)/5_route.odb && test -s $(call eco_results,$*)/5_route.sdc
	$(call eco_make,$*) do-finish do-gds
	test $(call eco_reports,$*)/final_summary.rpt -nt $(call eco_results,$*)/5_route.odb
	test $(call eco_results,$*)/6_final.gds -nt $(call eco_results,$*)/6_final.odb
	for kind in def v spef gds odb; do \
	  cp $(call eco_results,$*)/6_final.$$kind $(call eco_final,$*)/$*.$$kind || exit 1; \
	done
	cp $(call eco_reports,$*)/final_summary.rpt $(call eco_final,$*)/$*.summary.rpt
	cp $(call eco_reports,$*)/eco_rounds.rpt $(call eco_final,$*)/$*.eco_rounds.rpt
	cp $(call eco_reports,$*)/eco_changes.rpt $(call eco_final,$*)/$*.eco_changes.rpt
	cat $(call eco_final,$*)/$*.eco_rounds.rpt $(call eco_final,$*)/$*.summary.rpt

# ============================================================================
# Partition views at the B0 period
# ============================================================================

define eco_view_rules
$(call eco_stamp_dir,$(1))/views.sha: $(call eco_final,$(1))/$(1).odb flow/common/write_views.tcl $(SDC_$(1)) layout-FORCE
	$$(content_stamp)

$(call eco_dir,$(1))/views/$(1).lef: $(call eco_stamp_dir,$(1))/views.sha
	$$(MAKE) --no-print-directory do-views-b0-$(1)

views-b0-$(1): $(call eco_dir,$(1))/views/$(1).lef
endef

$(foreach level,$(ECO_PARTITIONS),$(eval $(call eco_view_rules,$(level))))

# One session a corner, as for the A0 views
do-views-b0-%:
	mkdir -p $(call eco_dir,$*)/views
	for corner in $(VIEW_CORNERS); do \
	  $(call eco_make,$*) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEW_SDC=$(abspath $(SDC_$*)) \
	    VIEW_DIR=$(abspath $(call eco_dir,$*))/views || exit 1; \
	  test -s $(call eco_dir,$*)/views/$*_$$corner.lib || exit 1; \
	done
	test -s $(call eco_dir,$*)/views/$*.lef
	touch $(call eco_dir,$*)/views/$*.lef

# ============================================================================
# Disturbance count and the frozen supply grid
# ============================================================================

DISTURBANCE_CASES := $(BUILD)/eco_work/disturbance_cases

$(addprefix disturbance-,$(ECO_LEVELS)): disturbance-%:
	python3 eco/disturbance.py --limit-pct $(ECO_DISTURBANCE_PCT) \
	  $(call frozen_dir,$*)/$*.def $(call eco_final,$*)/$*.def > $(call eco_final,$*)/$*.disturbance.rpt; \
	  status=$$?; cat $(call eco_final,$*)/$*.disturbance.rpt; exit $$status

$(addprefix supply-b0-,$(ECO_LEVELS)): supply-b0-%:
	python3 eco/supply_compare.py $(call frozen_dir,$*)/$*.def $(call eco_final,$*)/$*.def

# The count must pass one instance in 40 changed, and fail on four in 40, on
# a DEF cut off inside its components and on a missing file
$(DISTURBANCE_CASES)/frozen.def: tests/cases/disturbance_fault/make_cases.py
	python3 tests/cases/disturbance_fault/make_cases.py $(DISTURBANCE_CASES)

disturbance-fault: $(DISTURBANCE_CASES)/frozen.def
	python3 eco/disturbance.py --limit-pct $(ECO_DISTURBANCE_PCT) \
	  $(DISTURBANCE_CASES)/frozen.def $(DISTURBANCE_CASES)/within.def
	@for bad in over_limit.def truncated.def missing.def; do \
	  if python3 eco/disturbance.py --limit-pct $(ECO_DISTURBANCE_PCT) $(DISTURBANCE_CASES)/frozen.def \
	      $(DISTURBANCE_CASES)/$$bad > $(BUILD)/eco_work/disturbance_fault.log 2>&1; then \
	    echo "disturbance-fault FAIL: the count passed $$bad"; exit 1; fi; \
	  echo "disturbance-fault: $$bad refused: $$(tail -1 $(BUILD)/eco_work/disturbance_fault.log)"; \
	done
	@echo "disturbance-fault PASS"

# The comparison must pass an unchanged grid, and fail on a strap moved by
# one site with a via left out, and on a DEF cut off
supply-b0-fault: $(DISTURBANCE_CASES)/frozen.def
	python3 eco/supply_compare.py $(DISTURBANCE_CASES)/frozen.def $(DISTURBANCE_CASES)/within.def
	@for bad in supply_moved.def truncated.def; do \
	  if python3 eco/supply_compare.py $(DISTURBANCE_CASES)/frozen.def $(DISTURBANCE_CASES)/$$bad \
	      > $(BUILD)/eco_work/supply_fault.log 2>&1; then \
	    echo "supply-b0-fault FAIL: the comparison passed $$bad"; exit 1; fi; \
	  echo "supply-b0-fault: $$bad refused: $$(tail -1 $(BUILD)/eco_work/supply_fault.log)"; \
	done
	@echo "supply-b0-fault PASS"

# ============================================================================
# Pictures of the B0 layouts
# ============================================================================

# The slice's picture marks the instances that its ECO changed; msg_unit's B0
# layout is its A0 one
.PHONY: pictures-b0

pictures-b0:
	test -s $(call eco_final,node_slice)/node_slice.eco_changes.rpt
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=720 $(PYTHON_EXE) flow/common/picture_gds.py \
	  $(call eco_final,node_slice)/node_slice.gds runs/node_slice.b0.route.png \
	  $(call eco_final,node_slice)/node_slice.def $(call eco_final,node_slice)/node_slice.eco_changes.rpt
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=720 $(PYTHON_EXE) flow/common/picture_gds.py \
	  $(call eco_final,kullun_e2e)/kullun_e2e.gds runs/kullun_e2e.b0.route.png
