# ============================================================================
# config.mk : node_slice layout settings by stage
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME        = node_slice
export DESIGN_NICKNAME    = node_slice
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/node_slice/synth/node_slice.v
export VERILOG_FILES      = $(SYNTH_NETLIST_FILES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/node_slice.sdc

export ADDITIONAL_LEFS    = $(SRAM_LEF)
export ADDITIONAL_LIBS    = $(SRAM_LIB)

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the plan, 100 x 69 um; the core keeps 1.08 um (four rows) to the die
export DIE_AREA           = 0 0 100.008 79.65
export CORE_AREA          = 1.08 1.08 98.928 78.57
export FOOTPRINT_TCL      = $(FLOW_DIR)/node_slice/floorplan.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY      = 0.66

# ============================================================================
# Routing
# ============================================================================

export MAX_ROUTING_LAYER  = M6
