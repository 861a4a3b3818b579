# ============================================================================
# ir_estimate.tcl : static drop of a level's grid at B0 power
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc
estimate_parasitics -placement

source $::env(FLOW_DIR)/common/upper_layer_rc.tcl

# B0 clock, typical supply, every register file at 4 mW scaled to B0
set supply       0.70
set b0_period    1023.9
set a0_period    1066.6
set sram_power   [expr { 4.0e-3 * $a0_period / $b0_period }]
create_clock -name clk -period $b0_period [get_ports clk]
set_power_activity -global -activity 0.2
set_case_analysis 0 [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "fakeregfile_128x64" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power -corner slow
  } elseif { [info exists ::env(IR_PARTITION_POWER)] && [dict exists $::env(IR_PARTITION_POWER) $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::env(IR_PARTITION_POWER) $master] -corner slow
  }
}

# ============================================================================
# Feed points
# ============================================================================

# A partition is fed along its M6 supply pins; the top at its bump sites,
# several points along the M9 strap under each 16 um pad.
proc ::feed_points { block net_name layer_name step } {
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $layer_name } { continue }
      set horizontal [expr { [$box getDX] > [$box getDY] }]
      set along [expr { $horizontal ? [$box getDX] : [$box getDY] }]
      for { set offset [expr { $step / 2 }] } { $offset < $along } { incr offset $step } {
        if { $horizontal } {
          lappend points [list [expr { ([$box xMin] + $offset) / double($dbu) }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
        } else {
          lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + $offset) / double($dbu) }]]
        }
      }
    }
  }
  return $points
}

set report [open $::env(REPORTS_DIR)/ir_estimate.rpt w]
set total_power [lindex [sta::design_power [sta::find_corner slow]] 3]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set sta_inst [sta::find_instance [$inst getName]]
  if { $master eq "fakeregfile_128x64" } {
    set own_power $sram_power
  } elseif { [info exists ::env(IR_PARTITION_POWER)] && [dict exists $::env(IR_PARTITION_POWER) $master] } {
    set own_power [dict get $::env(IR_PARTITION_POWER) $master]
  } else {
    continue
  }
  set total_power [expr { $total_power - [lindex [sta::instance_power $sta_inst [sta::find_corner slow]] 3] + $own_power }]
}
puts $report [format "power_w %.4f" $total_power]
foreach net_name {VDD VSS} {
  set voltage [expr { $net_name eq "VDD" ? $supply : 0.0 }]
  if { $::env(IR_FEED_LAYER) eq "M6" } {
    set points [feed_points $block $net_name M6 [expr { 4 * $dbu }]]
  } else {
    # Pads 16 um long every 32 um along each strap, VSS pads midway between VDD pads
    set pad_offset [expr { $net_name eq "VDD" ? 0.0 : 16.0 }]
    set points {}
    foreach point [feed_points $block $net_name M9 [expr { 2 * $dbu }]] {
      lassign $point x y
      if { fmod($y - $pad_offset + 64.0, 32.0) < 16.0 } {
        lappend points $point
      }
    }
  }
  set file [open $::env(REPORTS_DIR)/ir_sources_$net_name.csv w]
  foreach point $points {
    lassign $point x y
    puts $file [format "%.3f, %.3f, 1.0, %.3f" $x $y $voltage]
  }
  close $file
  set_pdnsim_net_voltage -net $net_name -voltage $voltage -corner slow
  analyze_power_grid -net $net_name -corner slow -vsrc $::env(REPORTS_DIR)/ir_sources_$net_name.csv \
    -voltage_file $::env(REPORTS_DIR)/ir_$net_name.csv
  set worst 0.0
  set file [open $::env(REPORTS_DIR)/ir_$net_name.csv r]
  gets $file
  while { [gets $file line] >= 0 } {
    set worst [expr { max($worst, abs([lindex [split $line ,] end] - $voltage)) }]
  }
  close $file
  puts $report [format "%s feed_points %d worst_drop_pct %.2f" $net_name [llength $points] [expr { 100.0 * $worst / $supply }]]
}
close $report
report_power -corner slow > $::env(REPORTS_DIR)/ir_power.rpt
