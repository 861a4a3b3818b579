# ============================================================================
# write_views.tcl : partition abstract and one corner's timing view
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session, so the view never takes another corner's clock-to-output
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Behind a tree, port delays count from the tree and the view carries the
# partition's own clock latency
set behind_tree [expr { [string index $::env(VIEW_STAGE) 0] >= 4 }]
set ::clock_tree_built $behind_tree

# The constraints without driving cells, which would enter every arc
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $behind_tree } {
  set_propagated_clock [all_clocks]
}

# Register latency from the clock pin, which the top's tree balances. The
# pin takes no driving cell here, as in the top, where a tree buffer drives
# it: the BUFx2 of the constraints added 28 ps in the slice and 9 ps in
# msg_unit, and left the registers of all levels 44 ps apart when timed flat.
set block [ord::get_db_block]
set arrivals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDFH* $master] && ![string match DFF* $master] } {
    continue
  }
  with_output_to_variable text { report_arrival -digits 3 [get_pins [$inst getName]/CLK] }
  if { [regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    lappend arrivals [expr { ($early + $late) / 2.0 }]
  }
}
if { [llength $arrivals] == 0 } {
  utl::error FLW 960 "No clock arrival at the registers of $::env(DESIGN_NAME) in corner $corner."
}

# One line a corner in the partition's clock report, the other corners kept
set clock_report $::env(VIEW_DIR)/$::env(DESIGN_NAME).clock.rpt
set lines {}
if { [file exists $clock_report] } {
  set channel [open $clock_report r]
  foreach line [split [string trim [read $channel]] "\n"] {
    if { $line ne "" && [lindex $line 0] ne $corner } {
      lappend lines $line
    }
  }
  close $channel
}
lappend lines [format "%-6s clock clk      registers %5d  insertion_mean_ps %6.1f" \
  $corner [llength $arrivals] [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]]
set channel [open $clock_report w]
puts $channel [join [lsort $lines] "\n"]
close $channel

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
