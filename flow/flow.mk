# ============================================================================
# flow.mk : floorplan and placement targets for every level
# ============================================================================

LAYOUT_LEVELS    := node_slice msg_unit kullun_e2e
VIEWER           ?= openroad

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

# ============================================================================
# Netlist import and floorplan
# ============================================================================

$(addprefix floorplan-,$(LAYOUT_LEVELS)): floorplan-%:
	mkdir -p $(call results_dir,$*)
	cp $(NETLIST_$*) $(call results_dir,$*)/1_2_yosys.v
	cp $(SDC_$*) $(call results_dir,$*)/1_2_yosys.sdc
	$(call layout_make,$*) do-1_synth do-floorplan
	$(call layout_def,$*,2_floorplan,floorplan)

# ============================================================================
# Placement
# ============================================================================

$(addprefix place-,$(LAYOUT_LEVELS)): place-%:
	$(call layout_make,$*) do-place do-3_6_place_repair_timing
	cp $(call results_dir,$*)/3_6_place_repair_timing.odb $(call results_dir,$*)/3_place.odb
	$(call layout_def,$*,3_place,place,LAYOUT_VERILOG=$(abspath $(call layout_dir,$*))/$*.place.v)
	test -s $(call layout_dir,$*)/$*.place.v
	$(call layout_make,$*) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) RUN_LOG_NAME_STEM=report_place
	test $(call layout_dir,$*)/reports/asap7/$*/base/place_timing.rpt -nt $(call results_dir,$*)/3_place.odb
	head -12 $(call layout_dir,$*)/reports/asap7/$*/base/place_timing.rpt

# Partitions first, since the top reads their views and chain lengths
place:
	for level in node_slice msg_unit; do \
	  $(MAKE) --no-print-directory floorplan-$$level place-$$level views-$$level || exit 1; \
	done
	$(MAKE) --no-print-directory floorplan-kullun_e2e place-kullun_e2e

# ============================================================================
# Partition views for the top
# ============================================================================

VIEW_STAGE       ?= 3_place
VIEW_CORNERS     := slow fast typ

.PHONY: views-node_slice views-msg_unit

views-node_slice views-msg_unit: views-%:
	mkdir -p $(BUILD)/$*/views
	for corner in $(VIEW_CORNERS); do \
	  $(call layout_make,$*) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) VIEW_SDC=$(abspath $(SDC_$*)) \
	    VIEW_DIR=$(abspath $(BUILD)/$*/views) || exit 1; \
	  test -s $(BUILD)/$*/views/$*_$$corner.lib || exit 1; \
	done
	test -s $(BUILD)/$*/views/$*.lef

# ============================================================================
# Static drop estimate
# ============================================================================

ir_report         = $(call layout_dir,$(1))/reports/asap7/$(1)/base/ir_estimate.rpt
ir_power          = $(shell awk '/^power_w/ {print $$2}' $(call ir_report,$(1)) 2>/dev/null)

.PHONY: $(addprefix ir-estimate-,$(LAYOUT_LEVELS))

ir-estimate-node_slice ir-estimate-msg_unit: ir-estimate-%:
	$(call layout_make,$*) run RUN_SCRIPT=$(abspath flow/common/ir_estimate.tcl) RUN_LOG_NAME_STEM=ir_estimate \
	  IR_FEED_LAYER=M6
	test $(call ir_report,$*) -nt $(call results_dir,$*)/3_place.odb
	cat $(call ir_report,$*)

ir-estimate-kullun_e2e:
	test -s $(call ir_report,node_slice) && test -s $(call ir_report,msg_unit)
	$(call layout_make,kullun_e2e) run RUN_SCRIPT=$(abspath flow/common/ir_estimate.tcl) RUN_LOG_NAME_STEM=ir_estimate \
	  IR_FEED_LAYER=M9 IR_PARTITION_POWER="node_slice $(call ir_power,node_slice) msg_unit $(call ir_power,msg_unit)"
	test $(call ir_report,kullun_e2e) -nt $(call results_dir,kullun_e2e)/3_place.odb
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

# The check must fail on a slice with a pin moved off its edge and a register file turned
check-floorplan-fault:
	test -f $(call layout_dir,node_slice)/node_slice.place.def
	if $(call check_floorplan,node_slice,$(call layout_dir,node_slice)/node_slice.place.def,tests/cases/floorplan_fault.tcl) \
	    > $(BUILD)/check_floorplan_fault.log 2>&1; then \
	  echo "the floorplan check passed a faulty layout"; exit 1; fi
	grep -q "FAIL  pin_sides" $(BUILD)/check_floorplan_fault.log
	grep -q "FAIL  sram_pins_face_logic" $(BUILD)/check_floorplan_fault.log
	grep "^FAIL" $(BUILD)/check_floorplan_fault.log
