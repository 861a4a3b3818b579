# ============================================================================
# pre_cts.tcl : test_mode nets repaired, register files off the clock
# ============================================================================

# The tree builder puts register files on a macro tree of their own, which
# clocks them well ahead of the flops around them. Their clock pins are taken
# off here and hung on the register tree by post_cts.tcl.
set ::register_file_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    lappend ::register_file_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}
utl::info FLW 940 "Took [llength $::register_file_clock_pins] register-file clock pins off the tree."

# ============================================================================
# Nets behind test_mode
# ============================================================================

# The constraints hold test_mode at 0 for the flow, and a constant net carries
# no slew, so placement repair passed over the reset gating that it drives
# across the top. Sign-off limits slew on every net in both modes, so those
# nets are repaired here with test_mode free.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

