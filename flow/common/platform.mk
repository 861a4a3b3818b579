# ============================================================================
# platform.mk : kit and stage settings shared by every level
# ============================================================================

export FLOW_DIR          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR              := $(abspath $(FLOW_DIR)/..)
BUILD_DIR                ?= $(PROJECT_DIR)/build

# ============================================================================
# Kit and libraries
# ============================================================================

export PLATFORM           = asap7
export ASAP7_USE_VT       = LVT RVT SLVT
export LIB_MODEL          = NLDM
export CORNER             = WC

SRAM_LEF                 := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SRAM_LIB                 := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# The register file ships a typical view only, so both corners read it.
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GDS_ALLOW_EMPTY    = fake.*

# ============================================================================
# Run control
# ============================================================================

export NUM_CORES         ?= 4
export SKIP_REPORT_METRICS = 1
export DONT_BUFFER_PORTS  = 0

# ============================================================================
# Floorplan
# ============================================================================

export PLACE_SITE         = asap7sc7p5t
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export TAPCELL_TCL        = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/common/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/post_floorplan.tcl

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================

# Clock wires are estimated on M5 at every stage (clock_rc.tcl)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/clock_rc.tcl
export CTS_ARGS           = -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                            -max_skew $(CTS_MAX_SKEW)
CTS_MAX_SKEW             ?= 20

# Hold is repaired 10 ps past the constraints' own uncertainty, so that
# flat timing of the levels together keeps its 4 to 6 ps
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(FLOW_DIR)/common/pre_cts.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/common/post_cts.tcl

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER  = M2
export MIN_CLK_ROUTING_LAYER = M4

# ============================================================================
# Final report
# ============================================================================

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/report_final.tcl
