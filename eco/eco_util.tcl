# ============================================================================
# eco_util.tcl : change count, round table and routing of ECO rounds
# ============================================================================

namespace eval eco {}

# ============================================================================
# Instances and their changes
# ============================================================================

# Fillers, decaps and taps carry no logic, and the fillers are placed anew
# in every round, so none of them is counted
proc eco::physical_only { master } {
  set name [$master getName]
  return [expr { [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name] }]
}

proc eco::snapshot { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [eco::physical_only $master] } {
      continue
    }
    dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Function, size and threshold flavour of a kit cell; a macro is its own function
proc eco::cell_parts { master_name } {
  if { [regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(SL|L|R)$} $master_name -> function size flavour] } {
    return [list $function $size $flavour]
  }
  return [list $master_name "" ""]
}

# Class of each changed instance against the frozen state
proc eco::changes { block frozen } {
  set result [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [eco::physical_only $master] } {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if { ![dict exists $frozen $name] } {
      dict set result $name added
      continue
    }
    lassign [dict get $frozen $name] old_master location orient
    set new_master [$master getName]
    if { $old_master ne $new_master } {
      lassign [eco::cell_parts $old_master] old_function old_size old_flavour
      lassign [eco::cell_parts $new_master] new_function new_size new_flavour
      if { $old_function ne $new_function } {
        dict set result $name replaced
      } elseif { $old_size ne $new_size } {
        dict set result $name resized
      } else {
        dict set result $name swapped
      }
    } elseif { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
      dict set result $name moved
    }
  }
  foreach name [dict keys $frozen] {
    if { ![dict exists $present $name] } {
      dict set result $name removed
    }
  }
  return $result
}

proc eco::class_counts { changes } {
  set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0 replaced 0]
  dict for {name class} $changes {
    dict incr counts $class
  }
  return $counts
}

proc eco::slvt_percent { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [eco::physical_only $master] || [$master isBlock] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [expr { 100.0 * $slvt / $cells }]
}

# ============================================================================
# Round table
# ============================================================================

proc eco::failing_endpoints { kind corner } {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max -1e-6]
  return [llength $paths]
}

proc eco::table_header { table } {
  puts $table [format "%-22s %9s %10s %6s %9s %10s %6s %6s %6s %6s %6s %6s %6s %7s %6s" \
    round ss_wns_ps ss_tns_ps ss_end ff_hold_ps ff_hold_tns ff_end \
    added remov resize swap moved other total_pct slvt]
}

proc eco::table_row { table label block frozen counted } {
  set counts [eco::class_counts [eco::changes $block $frozen]]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set line [format "%-22s %9.1f %10.1f %6d %9.1f %10.1f %6d %6d %6d %6d %6d %6d %6d %7.2f %6.1f" \
    $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [eco::failing_endpoints max slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [eco::failing_endpoints min fast] \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $counts swapped] [dict get $counts moved] [dict get $counts replaced] \
    [expr { 100.0 * $total / $counted }] [eco::slvt_percent $block]]
  puts $table $line
  flush $table
  utl::info ECO 20 $line
  return $total
}

# ============================================================================
# Frozen clock tree
# ============================================================================

# Buffers and gates that drive a clock net, and the clock nets, stay as built
proc eco::hold_clock_tree { block } {
  set held 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set_dont_touch [get_nets -quiet [$net getName]]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
        incr held
      }
    }
  }
  return $held
}

# ============================================================================
# Placement and routing of a round
# ============================================================================

# Unchanged cells are locked, so that only new and resized cells move
proc eco::legalize { block frozen } {
  set changed [eco::changes $block $frozen]
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# Nets whose pins were added, changed in shape or moved lose their wires.
# A swap of threshold flavour keeps the cell's layout and its wires.
proc eco::destroy_touched_wires { block frozen } {
  set nets [dict create]
  dict for {name class} [eco::changes $block $frozen] {
    if { $class eq "swapped" || $class eq "removed" } {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
