# ============================================================================
# config.mk : msg_unit layout settings by stage
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME        = msg_unit
export DESIGN_NICKNAME    = msg_unit
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/msg_unit/synth/msg_unit.v
export VERILOG_FILES      = $(SYNTH_NETLIST_FILES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/msg_unit.sdc

export ADDITIONAL_LEFS    = $(SRAM_LEF)
export ADDITIONAL_LIBS    = $(SRAM_LIB)

# ============================================================================
# Floorplan
# ============================================================================

# Height from the plan, 150.12 um, since u_msg spans both slice rows. The width
# gives 52% utilization on the routed cell and register-file area with the
# retirement queue: 7,137 um2 over a core of 92.76 x 147.96 um (13,725 um2)
export DIE_AREA           = 0 0 94.92 150.12
export CORE_AREA          = 1.08 1.08 93.84 149.04
export FOOTPRINT_TCL      = $(FLOW_DIR)/msg_unit/floorplan.tcl

# The core's M5 straps stop 1 um short of each register file. At 5.4 um the
# logic on the pin edge of each row's east register file reached a strap on
# one side only, over up to 3 um of 18 nm rails.
export CORE_M5_PITCH      = 2.7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY      = 0.66

# ============================================================================
# Routing
# ============================================================================

export MAX_ROUTING_LAYER  = M6
