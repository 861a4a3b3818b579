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

# Fixes a macro with its M4 pins on the 48 nm track grid, x on the 1 nm grid
proc place_fixed_macro { name x y orientation } {
  set x [expr { round($x * 1000.0) / 1000.0 }]
  set y [expr { floor($y / 0.048 + 1e-6) * 0.048 }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
