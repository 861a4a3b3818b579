# ============================================================================
# flow.mk : layout stages of every level, floorplan to views
# ============================================================================

LAYOUT_LEVELS    := node_slice msg_unit kullun_e2e
VIEWER           ?= openroad
PYTHON_EXE       ?= python3

layout_dir        = $(BUILD)/$(1)/place
results_dir       = $(BUILD)/$(1)/place/results/asap7/$(1)/base
NETLIST_node_slice ?= $(BUILD)/node_slice/synth/node_slice.v
NETLIST_msg_unit   ?= $(BUILD)/msg_unit/synth/msg_unit.v
NETLIST_kullun_e2e ?= $(BUILD)/kullun_e2e/synth/kullun_e2e.v
SDC_node_slice     ?= constraints/node_slice.sdc
SDC_msg_unit       ?= constraints/msg_unit.sdc
SDC_kullun_e2e     ?= constraints/kullun_e2e.sdc

# Scan flops are placed as SDFH and never as the falling-edge or Q-only flops
LAYOUT_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

layout_make       = $(MAKE) --no-print-directory -C $(call layout_dir,$(1)) -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(call layout_dir,$(1))) \
                    BUILD_DIR=$(abspath $(BUILD)) NUM_CORES=$(THREADS) \
                    SYNTH_NETLIST_FILES=$(abspath $(NETLIST_$(1))) SDC_FILE=$(abspath $(SDC_$(1))) \
                    FLOW_SDC=$(abspath $(SDC_$(1))) \
                    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(PNR_FLOW_VARS)

layout_def        = $(call layout_make,$(1)) run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) RUN_LOG_NAME_STEM=write_def \
                    LAYOUT_DB=$(abspath $(call results_dir,$(1)))/$(2).odb LAYOUT_DEF=$(abspath $(call layout_dir,$(1)))/$(1).$(3).def $(4) \
                    && test $(call layout_dir,$(1))/$(1).$(3).def -nt $(call results_dir,$(1))/$(2).odb

.PHONY: $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix place-,$(LAYOUT_LEVELS)) place pictures
.PHONY: $(addprefix cts-,$(LAYOUT_LEVELS)) $(addprefix route-,$(LAYOUT_LEVELS)) $(addprefix final-,$(LAYOUT_LEVELS))
.PHONY: layout layout-partitions layout-FORCE

# ============================================================================
# Stage inputs by content
# ============================================================================

# Each stage database depends on a list of its inputs' checksums, which is
# rewritten only when a checksum changes. A resynthesis that gives the same
# netlist, or inputs whose dates alone changed, then redo no stage.
stamp_dir         = $(call layout_dir,$(1))/inputs
LEVEL_SETTINGS    = flow/common/platform.mk flow/common/clock_rc.tcl flow/flow.mk $(PNR_SETTINGS_FILES)

define content_stamp
	@mkdir -p $(@D)
	@sha1sum $(filter-out layout-FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

layout-FORCE:

# Top inputs from the partitions
PARTITION_FILES   = $(foreach level,node_slice msg_unit,$(BUILD)/$(level)/views/$(level).lef \
                      $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).lib) \
                      $(call layout_dir,$(level))/reports/asap7/$(level)/base/scan_chains.rpt)
partition_inputs  = $(if $(filter kullun_e2e,$(1)),$(PARTITION_FILES))
partition_reports = $(if $(filter kullun_e2e,$(1)),$(foreach level,node_slice msg_unit,$(BUILD)/$(level)/views/$(level).clock.rpt))
partition_layouts = $(if $(filter kullun_e2e,$(1)),$(foreach level,node_slice msg_unit,$(BUILD)/$(level)/final/$(level).gds))

# Every stage also stamps the level's settings, since a setting such as a
# repair margin may leave the earlier stages' databases unchanged
define layout_stages

$(call stamp_dir,$(1))/floorplan.sha: $(NETLIST_$(1)) $(SDC_$(1)) flow/$(1)/config.mk flow/$(1)/floorplan.tcl \
    $(LEVEL_SETTINGS) flow/common/floorplan_util.tcl flow/common/tapcell.tcl flow/common/pdn.tcl \
    flow/common/scan_replace.tcl flow/common/post_floorplan.tcl flow/common/flow_exceptions.tcl \
    $(call partition_inputs,$(1)) layout-FORCE
	$$(content_stamp)

$(call stamp_dir,$(1))/place.sha: $(call results_dir,$(1))/2_floorplan.odb $(call results_dir,$(1))/2_floorplan.sdc flow/common/scan_stitch.tcl \
    flow/common/report_place.tcl flow/common/write_def.tcl flow/$(1)/config.mk $(LEVEL_SETTINGS) layout-FORCE
	$$(content_stamp)

$(call stamp_dir,$(1))/cts.sha: $(call results_dir,$(1))/3_place.odb $(call results_dir,$(1))/3_place.sdc flow/common/pre_cts.tcl \
    flow/common/post_cts.tcl flow/common/clock_util.tcl flow/common/flow_exceptions.tcl $(call partition_reports,$(1)) \
    flow/$(1)/config.mk $(LEVEL_SETTINGS) layout-FORCE
	$$(content_stamp)

$(call stamp_dir,$(1))/route.sha: $(call results_dir,$(1))/4_cts.odb $(call results_dir,$(1))/4_cts.sdc flow/$(1)/config.mk $(LEVEL_SETTINGS) layout-FORCE
	$$(content_stamp)

$(call stamp_dir,$(1))/final.sha: $(call results_dir,$(1))/5_route.odb $(call results_dir,$(1))/5_route.sdc flow/common/report_final.tcl \
    flow/common/upper_layer_rc.tcl flow/common/clock_util.tcl $(call partition_reports,$(1)) $(call partition_layouts,$(1)) \
    flow/$(1)/config.mk $(LEVEL_SETTINGS) layout-FORCE
	$$(content_stamp)

$(call results_dir,$(1))/2_floorplan.odb: $(call stamp_dir,$(1))/floorplan.sha
	$$(MAKE) --no-print-directory do-floorplan-$(1)

$(call results_dir,$(1))/3_place.odb: $(call stamp_dir,$(1))/place.sha
	$$(MAKE) --no-print-directory do-place-$(1)

$(call results_dir,$(1))/4_cts.odb: $(call stamp_dir,$(1))/cts.sha
	$$(MAKE) --no-print-directory do-cts-$(1)

$(call results_dir,$(1))/5_route.odb: $(call stamp_dir,$(1))/route.sha
	$$(MAKE) --no-print-directory do-route-$(1)

$(call results_dir,$(1))/6_final.odb: $(call stamp_dir,$(1))/final.sha
	$$(MAKE) --no-print-directory do-final-$(1)

$(call layout_dir,$(1))/reports/asap7/$(1)/base/scan_chains.rpt: $(call results_dir,$(1))/3_place.odb

$(foreach stage,2_floorplan 3_place 4_cts 5_route,$(call results_dir,$(1))/$(stage).sdc): \
  $(call results_dir,$(1))/%.sdc: $(call results_dir,$(1))/%.odb

$(BUILD)/$(1)/final/$(1).gds: $(call results_dir,$(1))/6_final.odb

floorplan-$(1): $(call results_dir,$(1))/2_floorplan.odb
place-$(1): $(call results_dir,$(1))/3_place.odb
cts-$(1): $(call results_dir,$(1))/4_cts.odb
route-$(1): $(call results_dir,$(1))/5_route.odb
final-$(1): $(call results_dir,$(1))/6_final.odb

endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stages,$(level))))

# ============================================================================
# Netlist import and floorplan
# ============================================================================

.PHONY: $(addprefix do-floorplan-,$(LAYOUT_LEVELS)) $(addprefix do-place-,$(LAYOUT_LEVELS))
.PHONY: $(addprefix do-cts-,$(LAYOUT_LEVELS)) $(addprefix do-route-,$(LAYOUT_LEVELS)) $(addprefix do-final-,$(LAYOUT_LEVELS))

$(addprefix do-floorplan-,$(LAYOUT_LEVELS)): do-floorplan-%:
	mkdir -p $(call results_dir,$*)
	cp $(NETLIST_$*) $(call results_dir,$*)/1_2_yosys.v
	cp $(SDC_$*) $(call results_dir,$*)/1_2_yosys.sdc
	$(call layout_make,$*) do-1_synth do-floorplan
	$(call layout_def,$*,2_floorplan,floorplan)

# ============================================================================
# Placement
# ============================================================================

$(addprefix do-place-,$(LAYOUT_LEVELS)): do-place-%:
	$(call layout_make,$*) do-place do-3_6_place_repair_timing
	cp $(call results_dir,$*)/3_6_place_repair_timing.odb $(call results_dir,$*)/3_place.odb
	$(call layout_def,$*,3_place,place,LAYOUT_VERILOG=$(abspath $(call layout_dir,$*))/$*.place.v)
	test -s $(call layout_dir,$*)/$*.place.v
	$(call layout_make,$*) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) RUN_LOG_NAME_STEM=report_place
	test $(call layout_dir,$*)/reports/asap7/$*/base/place_timing.rpt -nt $(call results_dir,$*)/3_place.odb
	head -12 $(call layout_dir,$*)/reports/asap7/$*/base/place_timing.rpt

# The top is placed against the partitions' views, which are written from
# their routed databases
place:
	$(MAKE) --no-print-directory place-node_slice place-msg_unit views-node_slice views-msg_unit
	$(MAKE) --no-print-directory place-kullun_e2e

# ============================================================================
# Clock tree, routing and final stage
# ============================================================================

final_dir         = $(BUILD)/$(1)/final

$(addprefix do-cts-,$(LAYOUT_LEVELS)): do-cts-%:
	$(call layout_make,$*) do-cts
	grep -h "FLW-0942" $(call layout_dir,$*)/logs/asap7/$*/base/4_1_cts.log || true

$(addprefix do-route-,$(LAYOUT_LEVELS)): do-route-%:
	$(call layout_make,$*) do-route

# Final report and GDS, copied under final/ for the hand-off
$(addprefix do-final-,$(LAYOUT_LEVELS)): do-final-%:
	$(call layout_make,$*) do-finish do-gds
	test $(call layout_dir,$*)/reports/asap7/$*/base/final_summary.rpt -nt $(call results_dir,$*)/6_final.odb
	test $(call results_dir,$*)/6_final.gds -nt $(call results_dir,$*)/6_final.odb
	mkdir -p $(call final_dir,$*)
	for kind in odb def v spef gds; do \
	  cp $(call results_dir,$*)/6_final.$$kind $(call final_dir,$*)/$*.$$kind || exit 1; \
	done
	cp $(call layout_dir,$*)/reports/asap7/$*/base/final_summary.rpt $(call final_dir,$*)/$*.summary.rpt
	cat $(call final_dir,$*)/$*.summary.rpt

# ============================================================================
# Partition views for the top
# ============================================================================

VIEW_STAGE       ?= 6_final
VIEW_CORNERS     := slow fast typ

.PHONY: views-node_slice views-msg_unit

views_of          = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

define view_rules
$(call stamp_dir,$(1))/views.sha: $(call results_dir,$(1))/$(VIEW_STAGE).odb flow/common/write_views.tcl $(SDC_$(1)) layout-FORCE
	$$(content_stamp)

$(BUILD)/$(1)/views/$(1).lef: $(call stamp_dir,$(1))/views.sha
	$$(MAKE) --no-print-directory do-views-$(1)

$(filter %.lib,$(call views_of,$(1))) $(BUILD)/$(1)/views/$(1).clock.rpt: $(BUILD)/$(1)/views/$(1).lef

views-$(1): $(BUILD)/$(1)/views/$(1).lef
endef

$(foreach level,node_slice msg_unit,$(eval $(call view_rules,$(level))))

# One session a corner, so no view takes another corner's clock-to-output
do-views-node_slice do-views-msg_unit: do-views-%:
	mkdir -p $(BUILD)/$*/views
	rm -f $(BUILD)/$*/views/$*.clock.rpt
	for corner in $(VIEW_CORNERS); do \
	  $(call layout_make,$*) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) VIEW_SDC=$(abspath $(SDC_$*)) \
	    VIEW_DIR=$(abspath $(BUILD)/$*/views) || exit 1; \
	  test -s $(BUILD)/$*/views/$*_$$corner.lib || exit 1; \
	done
	test -s $(BUILD)/$*/views/$*.lef
	test $$(grep -c insertion_mean_ps $(BUILD)/$*/views/$*.clock.rpt) -eq $(words $(VIEW_CORNERS))
	touch $(BUILD)/$*/views/$*.lef

# ============================================================================
# Clock latency of every level, timed flat
# ============================================================================

FLAT_CLOCK_DIR    := $(BUILD)/kullun_e2e/final/flat_clock
FLAT_CLOCK_COPIES := u_msg:msg_unit u_slice0:node_slice u_slice1:node_slice u_slice2:node_slice u_slice3:node_slice

.PHONY: flat-clock

# Each corner in a session of its own, from the routed netlists and their extraction
flat-clock:
	mkdir -p $(FLAT_CLOCK_DIR)
	for corner in slow fast; do \
	  libraries=$$($(call layout_make,node_slice) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'); \
	  test -n "$$libraries" || exit 1; \
	  FLAT_CORNER=$$corner FLAT_LIBS="$$libraries" FLAT_SDC=$(SDC_kullun_e2e) \
	  FLAT_REPORT=$(FLAT_CLOCK_DIR)/flat_clock_$$corner.rpt \
	  FLAT_NETLISTS="$(foreach level,$(LAYOUT_LEVELS),$(call final_dir,$(level))/$(level).v)" \
	  FLAT_SPEF="- $(call final_dir,kullun_e2e)/kullun_e2e.spef $(foreach pair,$(FLAT_CLOCK_COPIES),$(word 1,$(subst :, ,$(pair))) $(call final_dir,$(word 2,$(subst :, ,$(pair))))/$(word 2,$(subst :, ,$(pair))).spef)" \
	    $(PNR_EXE) -exit -no_splash flow/common/flat_clock.tcl > $(FLAT_CLOCK_DIR)/flat_clock_$$corner.log 2>&1 || exit 1; \
	  test -s $(FLAT_CLOCK_DIR)/flat_clock_$$corner.rpt || exit 1; \
	  cat $(FLAT_CLOCK_DIR)/flat_clock_$$corner.rpt; \
	done

# ============================================================================
# Every level from synthesis to GDS and views
# ============================================================================

# The top's synthesis reads the partitions' slow views, so it follows them
layout-partitions:
	for level in node_slice msg_unit; do \
	  $(MAKE) --no-print-directory synth-$$level final-$$level views-$$level || exit 1; \
	done

layout: layout-partitions
	$(MAKE) --no-print-directory synth-kullun_e2e final-kullun_e2e

# ============================================================================
# Static drop estimate
# ============================================================================

IR_STAGE         ?= 6_final
ir_report         = $(call layout_dir,$(1))/reports/asap7/$(1)/base/ir_estimate.rpt
ir_power          = $(shell awk '/^power_w/ {print $$2}' $(call ir_report,$(1)) 2>/dev/null)

.PHONY: $(addprefix ir-estimate-,$(LAYOUT_LEVELS))

ir-estimate-node_slice ir-estimate-msg_unit: ir-estimate-%:
	$(call layout_make,$*) run RUN_SCRIPT=$(abspath flow/common/ir_estimate.tcl) RUN_LOG_NAME_STEM=ir_estimate \
	  IR_FEED_LAYER=M6 IR_STAGE=$(IR_STAGE)
	test $(call ir_report,$*) -nt $(call results_dir,$*)/$(IR_STAGE).odb
	cat $(call ir_report,$*)

ir-estimate-kullun_e2e:
	test -s $(call ir_report,node_slice) && test -s $(call ir_report,msg_unit)
	$(call layout_make,kullun_e2e) run RUN_SCRIPT=$(abspath flow/common/ir_estimate.tcl) RUN_LOG_NAME_STEM=ir_estimate \
	  IR_FEED_LAYER=M9 IR_STAGE=$(IR_STAGE) IR_PARTITION_POWER="node_slice $(call ir_power,node_slice) msg_unit $(call ir_power,msg_unit)"
	test $(call ir_report,kullun_e2e) -nt $(call results_dir,kullun_e2e)/$(IR_STAGE).odb
	cat $(call ir_report,kullun_e2e)

# ============================================================================
# Pictures
# ============================================================================

pictures:
	for level in $(LAYOUT_LEVELS); do \
	  if [ -f $(BUILD)/$$level/place/$$level.place.def ]; then \
	    QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/$$level/place/$$level.place.def \
	      VIEW_LEFS="$(wildcard $(BUILD)/node_slice/views/*.lef $(BUILD)/msg_unit/views/*.lef)" \
	      PICTURE=$(abspath runs)/$$level.place.png $(VIEWER) -exit flow/common/picture.tcl || exit 1; \
	    test -s runs/$$level.place.png || exit 1; \
	  fi; \
	done

# Routed levels from their GDS, with the partitions' own cells and wires
.PHONY: pictures-routed

pictures-routed:
	for level in $(LAYOUT_LEVELS); do \
	  test -s $(call final_dir,$$level)/$$level.gds || exit 1; \
	  QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=720 $(PYTHON_EXE) flow/common/picture_gds.py \
	    $(call final_dir,$$level)/$$level.gds runs/$$level.route.png || exit 1; \
	done

# ============================================================================
# Floorplan and scan check
# ============================================================================

check_floorplan   = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_FLOW_DIR=flow CHECK_FAULT=$(3) \
                    CHECK_SEGMENTS="$(if $(filter kullun_e2e,$(1)),$(foreach level,node_slice msg_unit,$(level) \
                      $(call layout_dir,$(level))/reports/asap7/$(level)/base/scan_chains.rpt))" \
                    CHECK_LEFS="$(wildcard $(BUILD)/node_slice/views/node_slice.lef $(BUILD)/msg_unit/views/msg_unit.lef)" \
                    $(VIEWER) -exit -no_splash scripts/check_floorplan.tcl

.PHONY: $(addprefix check-floorplan-,$(LAYOUT_LEVELS)) check-floorplan-fault

$(addprefix check-floorplan-,$(LAYOUT_LEVELS)): check-floorplan-%:
	test -f $(call layout_dir,$*)/$*.place.def
	$(call check_floorplan,$*,$(call layout_dir,$*)/$*.place.def,)

# The check must fail on a slice with a pin moved off its edge, a register file
# turned and a chain ending on a gate that scan_en does not open
check-floorplan-fault:
	test -f $(call layout_dir,node_slice)/node_slice.place.def
	if $(call check_floorplan,node_slice,$(call layout_dir,node_slice)/node_slice.place.def,tests/cases/floorplan_fault.tcl) \
	    > $(BUILD)/check_floorplan_fault.log 2>&1; then \
	  echo "the floorplan check passed a faulty layout"; exit 1; fi
	grep -q "FAIL  pin_sides" $(BUILD)/check_floorplan_fault.log
	grep -q "FAIL  sram_pins_face_logic" $(BUILD)/check_floorplan_fault.log
	grep -q "FAIL  scan_chains" $(BUILD)/check_floorplan_fault.log
	grep "^FAIL" $(BUILD)/check_floorplan_fault.log
