# ============================================================================
# flat_timing.tcl : top timed flat with its partitions' netlists
# ============================================================================

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set report  [open $::env(FLAT_REPORT) w]

proc note { text } {
  global report
  puts $report $text
  puts $text
}

# ============================================================================
# Design and parasitics
# ============================================================================

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# Behind a built tree the port budgets count from the registers' mean arrival
set ::env(SIGNOFF_MODE) $mode
if { $::env(FLAT_CLOCKS) eq "propagated" } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

set spef_count 0
foreach {path spef} $::env(FLAT_SPEF) {
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  incr spef_count
}

if { $::env(FLAT_CLOCKS) eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# Drivers left without parasitics, by output pin; before the clock tree the
# clock gate outputs are ideal, and tie outputs are constant
set unannotated [dict create]
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).unannotated
set file [open $::env(FLAT_REPORT).unannotated r]
set listing [read $file]
close $file
foreach line [split $listing "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> driver] } {
    set pin [lindex [split $driver /] end]
    if { [llength [split $driver /]] == 1 } {
      set pin port
    }
    dict incr unannotated $pin
  }
}

# ============================================================================
# Totals
# ============================================================================

set instances [llength [get_cells -hierarchical *]]
note [format "corner %-5s mode %-6s clocks %-10s spef_files %d  leaf_and_hier_instances %d" \
  $corner $mode $::env(FLAT_CLOCKS) $spef_count $instances]
note "drivers without parasitics by pin: [expr { [dict size $unannotated] ? $unannotated : "none" }]"
note [format "setup_wns_ps %9.1f  setup_tns_ps %11.1f  hold_wns_ps %9.1f  hold_tns_ps %11.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# ============================================================================
# Paths by start and end partition
# ============================================================================

set partitions {u_msg u_slice0 u_slice1 u_slice2 u_slice3}

proc place_of { pin } {
  global partitions
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if { [lsearch -exact $partitions $first] >= 0 } {
    return $first
  }
  if { [llength [split $name /]] == 1 } {
    return port
  }
  return top
}

set limit $::env(FLAT_PATHS)
foreach {kind label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $kind -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    note "$label: no constrained path found"
    continue
  }

  set worst [dict create]
  set crossing {}
  foreach end $ends {
    set from [place_of [$end startpoint]]
    set to   [place_of [$end endpoint]]
    set slack [sta::time_sta_ui [$end slack]]
    set pair "$from -> $to"
    if { ![dict exists $worst $pair] } {
      dict set worst $pair [list $slack 1 [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
    } else {
      dict set worst $pair [lreplace [dict get $worst $pair] 1 1 [expr { [lindex [dict get $worst $pair] 1] + 1 }]]
    }
    set boundary [expr { [lsearch -exact $partitions $from] >= 0 || [lsearch -exact $partitions $to] >= 0 }]
    if { $from ne $to && $boundary && [llength $crossing] < 8 } {
      lappend crossing $end
    }
  }

  # Paths come sorted by slack, so each pair's first path is its worst
  note "\n$label: worst path of each start -> end pair, over [llength $ends] endpoints"
  note [format "%-22s %10s %9s  %s" pair slack_ps endpoints "worst startpoint -> endpoint"]
  dict for {pair entry} $worst {
    lassign $entry slack count from to
    note [format "%-22s %10.1f %9d  %s -> %s" $pair $slack $count $from $to]
  }

  note "\n$label: worst paths that cross a partition boundary"
  foreach end $crossing {
    set from [get_full_name [$end startpoint]]
    set to   [get_full_name [$end endpoint]]
    note [format "slack_ps %8.1f  %s -> %s" [sta::time_sta_ui [$end slack]] $from $to]
  }
  if { [llength $crossing] > 0 } {
    set end [lindex $crossing 0]
    puts $report "\n$label: detail of the worst crossing path"
    close $report
    report_checks -path_delay $kind -from [$end startpoint] -to [$end endpoint] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
    set report [open $::env(FLAT_REPORT) a]
  }
}

close $report
