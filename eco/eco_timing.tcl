# ============================================================================
# eco_timing.tcl : B0 timing repair rounds on the frozen A0 layout
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_DIR)/eco_util.tcl

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# ============================================================================
# B0 constraints and the frozen extraction
# ============================================================================

# CORE_PERIOD_PS in the environment gives the B0 period, and the port
# budgets follow it as shares
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/flow_exceptions.tcl
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
set period [get_property [get_clocks clk] period]
utl::info ECO 1 [format "clk period %.1f ps." $period]

# ============================================================================
# Frozen state and worst paths before repair
# ============================================================================

set frozen [eco::snapshot $block]
set counted [dict size $frozen]
set budget [expr { int(floor($::env(ECO_DISTURBANCE_PCT) * $counted / 100.0)) }]
utl::info ECO 2 "$counted instances counted, at most $budget may change."

report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/eco_before_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/eco_before_hold.rpt

set table [open $::env(REPORTS_DIR)/eco_rounds.rpt w]
puts $table [format "B0 ECO of %s at clk %.1f ps, %d instances counted, budget %d (%.1f%%)" \
  $::env(DESIGN_NAME) $period $counted $budget $::env(ECO_DISTURBANCE_PCT)]
puts $table ""
eco::table_header $table
eco::table_row $table "frozen A0" $block $frozen $counted

# ============================================================================
# Frozen clock tree
# ============================================================================

utl::info ECO 3 "[eco::hold_clock_tree $block] clock tree cells held."

# ============================================================================
# Repair rounds
# ============================================================================

# Setup first by sizing and threshold swaps in place, then with buffers, and
# hold last. A round runs only while its class has work left; each is placed,
# routed and extracted before the next one is judged.
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin  $::env(ECO_HOLD_MARGIN_PS)
set reports      $::env(REPORTS_DIR)
set last_round   ""

foreach round $::env(ECO_ROUNDS) {
  regsub {[0-9]+$} $round {} class
  if { $class eq "hold" } {
    if { [worst_slack -min -corner fast] >= $hold_margin } {
      continue
    }
  } elseif { [worst_slack -max -corner slow] >= 0 } {
    continue
  }

  remove_fillers
  global_route -start_incremental
  switch $class {
    size_vt {
      repair_timing -setup -sequence "sizeup,vt_swap,swap" -setup_margin $setup_margin -skip_last_gasp
    }
    buffers {
      repair_timing -setup -sequence "sizeup,vt_swap,swap,buffer,clone,split" \
        -setup_margin $setup_margin -skip_last_gasp
    }
    hold {
      repair_timing -hold -hold_margin $hold_margin
    }
    default {
      utl::error ECO 4 "Unknown round class $class."
    }
  }
  eco::table_row $table "$round repaired" $block $frozen $counted

  # Placement with the unchanged cells locked
  set locked [eco::legalize $block $frozen]
  utl::info ECO 5 "$round: $locked cells locked in legalization."
  set rerouted [eco::destroy_touched_wires $block $frozen]
  utl::info ECO 6 "$round: wires of $rerouted nets destroyed."
  global_route -end_incremental

  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # The database is written ahead of the extraction, which drops the
  # router's patches
  write_db $::env(RESULTS_DIR)/eco_$round.odb
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_$round.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$round.spef
  }
  set total [eco::table_row $table "$round routed" $block $frozen $counted]
  set last_round $round
  if { $total > $budget } {
    close $table
    utl::error ECO 7 "Round $round leaves $total changed instances, over the budget of $budget."
  }
}

# ============================================================================
# Result for the final stage
# ============================================================================

if { $last_round eq "" } {
  utl::warn ECO 8 "No round was needed; the frozen layout is written unchanged."
  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
  write_db $::env(RESULTS_DIR)/5_route.odb
} else {
  file copy -force $::env(RESULTS_DIR)/eco_$last_round.odb $::env(RESULTS_DIR)/5_route.odb
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_after_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/eco_after_hold.rpt

# Changed instances by class, for the record
set changes [open $reports/eco_changes.rpt w]
dict for {name class} [eco::changes $block $frozen] {
  set inst [$block findInst $name]
  set master [expr { $inst eq "NULL" ? "-" : [[$inst getMaster] getName] }]
  set old [expr { [dict exists $frozen $name] ? [lindex [dict get $frozen $name] 0] : "-" }]
  puts $changes [format "%-8s %-40s %-26s %s" $class $name $old $master]
}
close $changes
close $table
