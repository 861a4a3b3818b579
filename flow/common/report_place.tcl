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

# The flow leaves scan_en and test_mode free, so their paths are timed at the
# functional period too; the functional figures hold both at 0 as the
# functional mode does.
foreach corner $::env(CORNERS) {
  puts $report [format "%-6s flow        setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach corner $::env(CORNERS) {
  puts $report [format "%-6s functional setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f" $corner \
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

puts $report "\nworst functional setup paths by module pair (slow corner)"
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack \
  -corner slow -slack_max 0]
set pairs [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set key "[lindex [split $from ./] 0] -> [lindex [split $to ./] 0]"
  if { ![dict exists $pairs $key] } {
    dict set pairs $key [list $slack 0 "$from -> $to"]
  }
  lassign [dict get $pairs $key] worst count example
  dict set pairs $key [list $worst [incr count] $example]
}
dict for {key value} $pairs {
  lassign $value worst count example
  puts $report [format "  %8.1f  %5d  %-40s %s" $worst $count $key $example]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/place_paths.rpt

# ============================================================================
# Trial global route
# ============================================================================

# Routed here only to read congestion; the database is not written
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt -verbose
