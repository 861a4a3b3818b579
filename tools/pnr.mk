# ============================================================================
# pnr.mk : place-and-route tool for the layout flow
# ============================================================================

PNR_EXE        := /usr/local/bin/laypnr

# The stock flow runs on this tool in place of openroad, and the floorplan
# stage applies the tool's own settings, which later stages read back
PNR_FLOW_VARS  := OPENROAD_EXE=$(PNR_EXE) PNR_SETTINGS_TCL=$(abspath tools/pnr_settings.tcl)

# Files whose change redoes every layout stage
PNR_SETTINGS_FILES := tools/pnr.mk tools/pnr_settings.tcl
