# ============================================================================
# report_place.tcl : placed timing, area and worst paths by module
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.rpt w]

# ============================================================================
# Slack by corner
# ============================================================================

foreach corner $::env(CORNERS) {
  puts $report [format "%-6s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# ============================================================================
# Cells and area
# ============================================================================

set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}
puts $report [format "cells %d  cell_area_um2 %.1f  slvt_pct %.1f" $cells $area [expr { 100.0 * $slvt / $cells }]]

# ============================================================================
# Worst setup paths and their modules
# ============================================================================

puts $report "\nworst setup endpoints (slow corner)"
set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack \
  -corner slow]
set modules [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if { $slack >= 0 } {
    break
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  foreach side [list $from $to] {
    set module [lindex [split $side "./"] 0]
    dict incr modules $module
  }
  if { [dict size $modules] < 200 } {
    puts $report [format "  %8.1f  %s -> %s" $slack $from $to]
  }
}
puts $report "\nfailing endpoints per top-level name"
dict for {module count} $modules {
  puts $report [format "  %6d  %s" $count $module]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/place_paths.rpt
