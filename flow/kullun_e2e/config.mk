# ============================================================================
# config.mk : kullun_e2e layout settings by stage
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME        = kullun_e2e
export DESIGN_NICKNAME    = kullun_e2e
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/kullun_e2e/synth/kullun_e2e.v
export VERILOG_FILES      = $(SYNTH_NETLIST_FILES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/kullun_e2e.sdc

# Partitions enter as placed abstracts, with a timing view per corner
VIEW_DIRS                 = $(BUILD_DIR)/node_slice/views $(BUILD_DIR)/msg_unit/views
export ADDITIONAL_LEFS    = $(foreach dir,$(VIEW_DIRS),$(wildcard $(dir)/*.lef))
export ADDITIONAL_LIBS    = $(foreach dir,$(VIEW_DIRS),$(wildcard $(dir)/*_slow.lib))
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(foreach dir,$(VIEW_DIRS),$(wildcard $(dir)/*_slow.lib))
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(foreach dir,$(VIEW_DIRS),$(wildcard $(dir)/*_fast.lib))
export TYP_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(foreach dir,$(VIEW_DIRS),$(wildcard $(dir)/*_typ.lib))

# ============================================================================
# Floorplan
# ============================================================================

# West strip 12 um, u_msg 94.92 um, a 12 um spine channel, two slice columns
# of 111.24 um 10 um apart, east strip 12 um; u_msg's 150.12 um plus a 12 um
# north strip and 2.1 um to the south edge give the height
export DIE_AREA           = 0 0 363.42 164.232
export CORE_AREA          = 1.08 1.08 362.34 163.08
export FOOTPRINT_TCL      = $(FLOW_DIR)/kullun_e2e/floorplan.tcl
export MACRO_ROWS_HALO_X  = 0.5
export MACRO_ROWS_HALO_Y  = 0.5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY      = 0.55
export SCAN_PARTITION_CHAINS = \
  node_slice $(BUILD_DIR)/node_slice/place/reports/asap7/node_slice/base/scan_chains.rpt \
  msg_unit $(BUILD_DIR)/msg_unit/place/reports/asap7/msg_unit/base/scan_chains.rpt

# ============================================================================
# Clock tree
# ============================================================================

# Register latency inside each partition from its clock pin, written with
# its views, which post_cts.tcl matches
export PARTITION_CLOCK_REPORTS = \
  node_slice $(BUILD_DIR)/node_slice/views/node_slice.clock.rpt \
  msg_unit $(BUILD_DIR)/msg_unit/views/msg_unit.clock.rpt

# ============================================================================
# Routing
# ============================================================================

export MAX_ROUTING_LAYER  = M7

# ============================================================================
# Final report and GDS
# ============================================================================

# The partitions' routed GDS are merged into the top's
export ADDITIONAL_GDS     = $(BUILD_DIR)/node_slice/final/node_slice.gds $(BUILD_DIR)/msg_unit/final/msg_unit.gds

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/common/upper_layer_rc.tcl
