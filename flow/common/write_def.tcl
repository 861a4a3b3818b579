# ============================================================================
# write_def.tcl : layout database to DEF and netlist
# ============================================================================

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)

# Taps carry no logic, so the netlist for equivalence leaves them out
if { [info exists ::env(LAYOUT_VERILOG)] } {
  write_verilog -remove_cells {TAPCELL*} $::env(LAYOUT_VERILOG)
}
