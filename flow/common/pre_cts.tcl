# ============================================================================
# pre_cts.tcl : register files off the clock before the tree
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
