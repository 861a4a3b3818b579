# ============================================================================
# pnr.mk : place-and-route tool for the layout flow
# ============================================================================

PNR_EXE        := /usr/local/bin/laypnr

# The stock flow runs on this tool in place of openroad
PNR_FLOW_VARS  := OPENROAD_EXE=$(PNR_EXE)

