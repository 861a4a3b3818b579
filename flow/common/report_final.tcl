# ============================================================================
# report_final.tcl : routed slack, clock tree and layout figures
# ============================================================================

# Each corner takes the extracted parasitics on its own, since one read for
# both left fast-corner hold a few ps from sign-off's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/flow_exceptions.tcl
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/final_summary.rpt w]

# ============================================================================
# Slack by corner
# ============================================================================

proc ::final_slack { report label corners } {
  foreach corner $corners {
    puts $report [format "%-6s %-10s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f  hold_tns_ps %10.1f" \
      $corner $label [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# The flow leaves scan_en free; the functional figures, which hold it at 0,
# come last because the case analysis stays
final_slack $report flow $::env(CORNERS)

# ============================================================================
# Clock arrival at registers, register files and partitions
# ============================================================================

source $::env(FLOW_DIR)/common/clock_util.tcl

set block [ord::get_db_block]
set register_files {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lappend register_files [$inst getName]
  }
}

puts $report ""
foreach corner $::env(CORNERS) {
  foreach clock [lmap item [all_clocks] { get_name $item }] {
    set arrivals [register_arrivals $block $corner $clock]
    if { [llength $arrivals] == 0 } {
      utl::error FLW 950 "No arrival of $clock at the registers in corner $corner."
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-6s clock %-8s registers %5d  insertion_mean_ps %6.1f  min_ps %6.1f  max_ps %6.1f  spread_ps %5.1f" \
      $corner $clock [llength $arrivals] [mean_of $arrivals] $low $high [expr { $high - $low }]]
  }
  set mean [mean_of [register_arrivals $block $corner clk]]
  foreach name $register_files {
    foreach pin {rclk wclk} {
      set arrival [pin_arrival [get_pins $name/$pin] $corner]
      if { $arrival eq "" } {
        utl::error FLW 951 "No clock arrival at $name/$pin in corner $corner."
      }
      puts $report [format "%-6s register_file %-40s arrival_ps %6.1f  from_mean_ps %6.1f" \
        $corner $name/$pin $arrival [expr { $arrival - $mean }]]
    }
  }

  # A partition's registers see the arrival at its pin plus its own insertion
  foreach inst [partition_instances $block] {
    set name [$inst getName]
    set arrival [pin_arrival [get_pins $name/clk] $corner]
    if { $arrival eq "" } {
      utl::error FLW 952 "No clock arrival at $name/clk in corner $corner."
    }
    set registers [expr { $arrival + [partition_insertion [[$inst getMaster] getName] $corner] }]
    puts $report [format "%-6s partition %-10s pin_ps %6.1f  registers_mean_ps %6.1f  from_mean_ps %6.1f" \
      $corner $name $arrival $registers [expr { $registers - $mean }]]
  }
}
puts $report ""
with_output_to_variable skew { report_clock_skew -digits 1 }
puts $report [string trim $skew]

# ============================================================================
# Cells, area and router results
# ============================================================================

set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set hold_cells 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  set type [$master getType]
  if { [$master isBlock] || $type eq "CORE_WELLTAP" } {
    set fixed_area [expr { $fixed_area + $area }]
    continue
  }
  if { [string match CORE_SPACER $type] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  if { [string match hold* [$inst getName]] } {
    incr hold_cells
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
puts $report ""
puts $report [format "cells %d  cell_area_um2 %.1f  slvt_pct %.1f  hold_cells %d  utilization_pct %.1f" \
  $cells $cell_area [expr { 100.0 * $slvt / $cells }] $hold_cells \
  [expr { 100.0 * ($cell_area + $fixed_area) / $core_area }]]

# Router markers from the last iteration's report; a missing report is a fault
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $drc_file] } {
  utl::error FLW 953 "No router report $drc_file."
}
set channel [open $drc_file r]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts $report "router_markers $markers"
puts $report "antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.rpt]"

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/final_hold_paths.rpt

puts $report ""
set_case_analysis 0 [get_ports {scan_en test_mode}]
final_slack $report functional $::env(CORNERS)
close $report
