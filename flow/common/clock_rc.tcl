# ============================================================================
# clock_rc.tcl : wire estimates with clock nets on M5
# ============================================================================

# The platform takes clock wires at 51 ohm/um, nearly three times M5's, and
# the tree builder then spends cells and latency on wires it will not get
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
