# ============================================================================
# scan_replace.tcl : swap plain flops for scan flops
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 920 "No scan_en net."
}

# Synchronizer first stages, the reset synchronizers and the ring-side
# request, which the ring reset clears without a clock, stay plain flops
set excluded_patterns {*sync_stage1* *release_stage* *u_ring_bridge.request*}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor] } {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded_patterns {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if { $scan_master eq "NULL" } {
    utl::error FLW 921 "No scan flop for $master_name."
  }

  # A scan flop has two more pins, so the cell is rebuilt under its own name
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $::env(REPORTS_DIR)/scan_replace.rpt w]
puts $report "scan flops        $swapped"
puts $report "plain flops kept  [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
utl::info FLW 922 "Swapped $swapped flops for scan flops, kept [llength $kept] plain."
