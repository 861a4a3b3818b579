# ============================================================================
# flat_clock.tcl : register clock latency of every level, timed flat
# ============================================================================

set corner $::env(FLAT_CORNER)
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier kullun_e2e

# The flow's mode leaves scan_en free, so clock gates whose enables the top
# ties off still pass the clock, and every register is measured
catch { unset ::env(SIGNOFF_MODE) }
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach {path spef} $::env(FLAT_SPEF) {
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
set_propagated_clock [all_clocks]

# ============================================================================
# Arrival by level
# ============================================================================

# Registers are grouped by the partition instance they lie in, or the top
proc ::level_of { name } {
  set head [lindex [split $name /] 0]
  if { [regexp {^u_(msg|slice[0-9])$} $head] } {
    return $head
  }
  return top
}

set arrivals [dict create]
set unclocked [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match fakeregfile* $master] || [string match ICG* $master] } {
    continue
  }
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if { ![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    dict incr unclocked [level_of [get_full_name $pin]]
    continue
  }
  dict lappend arrivals [level_of [get_full_name $pin]] [expr { ($early + $late) / 2.0 }]
}

set report [open $::env(FLAT_REPORT) w]
set means {}
foreach level [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $level]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  lappend means $mean
  set closed [expr { [dict exists $unclocked $level] ? [dict get $unclocked $level] : 0 }]
  puts $report [format "%-6s %-9s registers %5d  mean_ps %6.1f  min_ps %6.1f  max_ps %6.1f  unclocked %4d" $corner $level \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $closed]
}
puts $report [format "%-6s levels    mean_spread_ps %6.1f" $corner \
  [expr { [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] }]]
close $report
