# ============================================================================
# floorplan_util.tcl : pin and macro placement by query
# ============================================================================

# Ports of each named bus in the order given, bits ascending
proc bus_ports { bases } {
  set block [ord::get_db_block]
  set ports {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { $name eq $base } {
        lappend bits [list -1 $name]
      } elseif { [string first "$base\[" $name] == 0 } {
        lappend bits [list [string trim [string range $name [string length $base] end] {[]}] $name]
      }
    }
    if { [llength $bits] == 0 } {
      utl::error FLW 901 "No port matches $base."
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Track positions of a layer across an edge, in microns
proc track_positions { layer_name axis low high stride } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if { $axis eq "y" } {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set kept {}
  set count 0
  foreach position [lsort -integer -unique $positions] {
    set microns [expr { double($position) / $dbu }]
    if { $microns < $low || $microns > $high } {
      continue
    }
    if { $count % $stride == 0 } {
      lappend kept [list $microns $layer_name]
    }
    incr count
  }
  return $kept
}

# Spreads ports evenly over the tracks of an edge between low and high
proc place_edge_pins { edge ports layers low high } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_lx [expr { double([$die xMin]) / $dbu }]
  set die_ly [expr { double([$die yMin]) / $dbu }]
  set die_ux [expr { double([$die xMax]) / $dbu }]
  set die_uy [expr { double([$die yMax]) / $dbu }]

  set axis [expr { $edge in {west east} ? "y" : "x" }]
  set slots {}
  foreach {layer_name stride} $layers {
    lappend slots {*}[track_positions $layer_name $axis $low $high $stride]
  }
  set slots [lsort -real -index 0 $slots]

  set count [llength $ports]
  set room [llength $slots]
  if { $count > $room } {
    utl::error FLW 902 "$count pins on the $edge edge between $low and $high, room for $room."
  }

  set index 0
  foreach port $ports {
    set slot [expr { $count == 1 ? $room / 2 : int(round($index * ($room - 1.0) / ($count - 1))) }]
    lassign [lindex $slots $slot] position layer_name
    switch $edge {
      west  { set location [list $die_lx $position] }
      east  { set location [list $die_ux $position] }
      south { set location [list $position $die_ly] }
      north { set location [list $position $die_uy] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# Register-file instances, sorted by name
proc sram_instances { } {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Core box in microns
proc core_box { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { double([$core xMin]) / $dbu }] [expr { double([$core yMin]) / $dbu }] \
               [expr { double([$core xMax]) / $dbu }] [expr { double([$core yMax]) / $dbu }]]
}

# Fixes a register file with its M4 pins on M4 tracks. Its pins are 24 nm
# squares 24 nm from the macro's own M4 supply bars, and whether the router
# reaches them cleanly depends on where the M3 and M5 tracks cross them, which
# repeats every 144 nm. The x positions below, modulo 144 nm, are those whose
# pins routed without markers in trial routes of both partitions; one other
# left 425 markers. A macro is moved east to the next of them, or west if it
# is flush with the core's east edge, and abuts a fixed neighbour exactly.
proc place_fixed_macro { name x y orientation } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr { double([[$inst getMaster] getWidth]) / $dbu }]
  set height [expr { double([[$inst getMaster] getHeight]) / $dbu }]
  lassign [core_box] core_lx core_ly core_ux core_uy
  set y [expr { floor($y / 0.048 + 1e-6) * 0.048 }]
  set x [expr { round($x * 1000.0) / 1000.0 }]

  foreach other [$block getInsts] {
    if { $other eq $inst || ![[$other getMaster] isBlock] || [$other getPlacementStatus] ne "FIRM" } {
      continue
    }
    set box [$other getBBox]
    set other_lx [expr { double([$box xMin]) / $dbu }]
    set other_ux [expr { double([$box xMax]) / $dbu }]
    set other_ly [expr { double([$box yMin]) / $dbu }]
    set other_uy [expr { double([$box yMax]) / $dbu }]
    if { $other_ly < $y + $height && $y < $other_uy && $other_lx < $x + $width && $x < $other_ux } {
      set x $other_ux
    }
  }

  set period 0.144
  set residues [expr { $orientation in {MY R180} ? {0.000 0.036 0.072} : {0.028 0.136} }]
  set west [expr { $x + $width >= $core_ux - 1e-6 }]
  set best ""
  foreach residue $residues {
    set base [expr { floor($x / $period) * $period + $residue }]
    foreach candidate [list [expr { $base - $period }] $base [expr { $base + $period }]] {
      set candidate [expr { round($candidate * 1000.0) / 1000.0 }]
      if { ($west && $candidate > $x + 1e-6) || (!$west && $candidate < $x - 1e-6) } {
        continue
      }
      if { $best eq "" || abs($candidate - $x) < abs($best - $x) } {
        set best $candidate
      }
    }
  }
  place_macro -macro_name $name -location [list $best $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
