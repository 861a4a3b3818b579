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

# Height set by msg_unit's 150 um less a 10 um middle channel, width grown from
# the plan's 100 um to hold the trial netlist at 54% with scan and hold buffers.
# The core keeps 1.08 um (four rows) to the die.
export DIE_AREA           = 0 0 111.24 70.2
export CORE_AREA          = 1.08 1.08 110.16 69.12
export FOOTPRINT_TCL      = $(FLOW_DIR)/node_slice/floorplan.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY      = 0.66

# ============================================================================
# Routing
# ============================================================================

export MAX_ROUTING_LAYER  = M6
