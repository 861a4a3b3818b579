# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

set level     $::env(CHECK_LEVEL)
set def_file  $::env(CHECK_DEF)
set flow_dir  $::env(CHECK_FLOW_DIR)
set failures  0

proc ::verdict { ok item text } {
  if { $ok } {
    puts [format "PASS  %-22s %s" $item $text]
  } else {
    puts [format "FAIL  %-22s %s" $item $text]
    incr ::failures
  }
}

# Boxes as lists {xmin ymin xmax ymax} in database units
proc ::box_of { object } {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::boxes_overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# ============================================================================
# Targets by level
# ============================================================================

set targets {
  node_slice {
    utilization 54  macros 4  chains 4  top_layer M6  supply_layer M6
    orientations {R0 MY}
    edges {
      west   {op_in_* res_in_* vrd_out_* ack_in_*}
      east   {op_out_* res_out_* vrd_in_* ack_out_*}
      south  {cfg_* clk rst_n scan_* test_mode slice_id* init_done}
    }
  }
  msg_unit {
    utilization 52  macros 12  chains 4  top_layer M6  supply_layer M6
    orientations {R0 MY MX R180}
    edges {
      west   {op_in_*}
      east   {op_out_* vrd_in_* cfg_* clk rst_n scan_* test_mode init_done}
    }
  }
  kullun_e2e {
    utilization 0  macros 5  chains 8  top_layer M7  supply_layer {M8 M9}
    orientations {R0 MX}
    edges {
      west   {op_*}
      east   {res_* ack_*}
      north  {clk rst_n ring_* scan_* test_mode}
    }
  }
}
if { ![dict exists $targets $level] } {
  puts "FAIL  level                  no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set utilization_window 2.0
set hold_buffers_per_pin 5
set halo             1.0
set pin_gap          8.0
set channel_limit    12.0
set slvt_limit       32.0

# ============================================================================
# Flow settings
# ============================================================================

set settings [dict create]
foreach file [list $flow_dir/common/platform.mk $flow_dir/$level/config.mk] {
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $channel
}
foreach {name expected} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER [dict get $target top_layer]] {
  set value [expr { [dict exists $settings $name] ? [dict get $settings $name] : "unset" }]
  verdict [expr { $value eq $expected }] routing_layers "$name is $value, target $expected"
}

# ============================================================================
# Layout
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [split [string trim $::env(CHECK_LEFS)]] {
  read_lef $lef
}
read_def $def_file

if { [info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne "" } {
  source $::env(CHECK_FAULT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr { [$core dx] * [$core dy] / ($dbu * $dbu) }]

# ============================================================================
# Utilization and threshold-voltage mix
# ============================================================================

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / ($dbu * $dbu) }]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
    continue
  }

  # Fill of a routed level is no part of its utilization
  if { [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
verdict [expr { $unplaced == 0 }] placed "$unplaced instances unplaced"

# Hold repair later adds about five buffers on every register-file input that
# logic drives, so these count towards the placed utilization.
set hold_pins 0
foreach macro $macros {
  if { [[$macro getMaster] getName] ne "fakeregfile_128x64" } { continue }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {rclk wclk} } { continue }
    set tied 0
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]] } { set tied 1 }
    }
    if { !$tied } { incr hold_pins }
  }
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_area [expr { $hold_pins * $hold_buffers_per_pin * [$buffer getWidth] * [$buffer getHeight] / ($dbu * $dbu) }]
if { [dict get $target utilization] > 0 } {
  set utilization [expr { 100.0 * ($cell_area + $macro_area + $hold_area) / $core_area }]
  set goal [dict get $target utilization]
  verdict [expr { abs($utilization - $goal) <= $utilization_window }] utilization \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f, hold buffers for %d pins %.0f), target %.0f%%" \
      $utilization $core_area $cell_area $macro_area $hold_pins $hold_area $goal]
}
set slvt_share [expr { $cells > 0 ? 100.0 * $slvt / $cells : 100.0 }]
verdict [expr { $slvt_share <= $slvt_limit }] slvt_share [format "%.1f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]

# ============================================================================
# Macros: count, orientation, keep-outs, pin edges
# ============================================================================

verdict [expr { [llength $macros] == [dict get $target macros] }] macro_count \
  "[llength $macros] macros, target [dict get $target macros]"

foreach macro $macros {
  set name [$macro getName]
  set orientation [$macro getOrient]
  lassign [box_of $macro] x0 y0 x1 y1
  verdict [expr { $orientation in [dict get $target orientations] }] macro_orientation "$name $orientation"

  foreach other $macros {
    if { $other ne $macro && [boxes_overlap [box_of $macro] [box_of $other]] } {
      verdict 0 macro_overlap "$name overlaps [$other getName]"
    }
  }

  # A register file's pins lie on its west edge, east once mirrored in y. The
  # lane in front of them must be core, and the next macro across it must
  # turn its own pins back, never its body.
  if { [[$macro getMaster] getName] eq "fakeregfile_128x64" } {
    set facing_east [expr { $orientation in {MY R180} }]
    set reach [expr { int($pin_gap * $dbu) }]
    if { $facing_east } {
      set lane [list $x1 $y0 [expr { $x1 + $reach }] $y1]
    } else {
      set lane [list [expr { $x0 - $reach }] $y0 $x0 $y1]
    }
    set clear [expr { [lindex $lane 0] >= [$core xMin] && [lindex $lane 2] <= [$core xMax] }]
    set nearest ""
    set nearest_distance ""
    foreach other $macros {
      if { $other eq $macro } { continue }
      lassign [box_of $other] ox0 oy0 ox1 oy1
      if { $oy0 >= $y1 || $oy1 <= $y0 } { continue }
      set distance [expr { $facing_east ? $ox0 - $x1 : $x0 - $ox1 }]
      if { $distance >= 0 && ($nearest_distance eq "" || $distance < $nearest_distance) } {
        set nearest $other
        set nearest_distance $distance
      }
    }
    if { $nearest ne "" } {
      set other_east [expr { [$nearest getOrient] in {MY R180} }]
      if { $other_east == $facing_east || $nearest_distance < $reach } {
        set clear 0
      }
    }
    # Pins on M4 tracks, and x modulo 144 nm at a place that routed clean
    set residue [expr { int(round($x0)) % int(round(0.144 * $dbu)) }]
    set clean_residues [expr { $facing_east ? {0 36 72} : {28 136} }]
    set on_grid [expr { int(round($y0)) % int(round(0.048 * $dbu)) == 0 && $residue in $clean_residues }]
    verdict $on_grid sram_pin_access [format "%s at x %.3f um (%d nm modulo 144), y %.3f um" $name \
      [expr { $x0 / $dbu }] $residue [expr { $y0 / $dbu }]]
    verdict $clear sram_pins_face_logic [format "%s pins face %s, %s" $name \
      [expr { $facing_east ? "east" : "west" }] \
      [expr { $nearest eq "" ? "core edge beyond" : [format "%s at %.1f um" [$nearest getName] [expr { $nearest_distance / $dbu }]] }]]
  }
}

# No standard cell inside a macro's halo
if { [dict exists $settings MACRO_ROWS_HALO_X] } {
  set halo [expr { min([dict get $settings MACRO_ROWS_HALO_X], [dict get $settings MACRO_ROWS_HALO_Y]) }]
}
set halo_dbu [expr { int($halo * $dbu) }]
set keep_outs {}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  lappend keep_outs [list [expr { $x0 - $halo_dbu + 1 }] [expr { $y0 - $halo_dbu + 1 }] \
                          [expr { $x1 + $halo_dbu - 1 }] [expr { $y1 + $halo_dbu - 1 }]]
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set cell_box [box_of $inst]
  foreach keep_out $keep_outs {
    if { [boxes_overlap $cell_box $keep_out] } {
      incr intruders
    }
  }
}
verdict [expr { $intruders == 0 }] keep_out "$intruders cells inside a $halo um macro halo"

# ============================================================================
# Pins: sides and layers
# ============================================================================

proc ::pin_edge { box die } {
  set distances [list \
    west  [expr { [$box xMin] - [$die xMin] }] \
    east  [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] \
    north [expr { [$die yMax] - [$box yMax] }]]
  set best ""
  set least ""
  foreach {edge distance} $distances {
    if { $least eq "" || $distance < $least } {
      set least $distance
      set best $edge
    }
  }
  return $best
}

set top_layer_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set wrong_side {}
set high_pins {}
set unmatched {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { $type in {POWER GROUND} } {
        dict set supply_layers [$layer getName] 1
        continue
      }
      if { [$layer getRoutingLevel] > $top_layer_level } {
        lappend high_pins $name
      }
      set edge [pin_edge $box $die]
      set wanted ""
      dict for {side patterns} [dict get $target edges] {
        foreach pattern $patterns {
          if { [string match $pattern $name] && $wanted eq "" } {
            set wanted $side
          }
        }
      }
      if { $wanted eq "" } {
        lappend unmatched $name
      } elseif { $wanted ne $edge } {
        lappend wrong_side "$name on $edge, wanted $wanted"
      }
    }
  }
}
verdict [expr { [llength $unmatched] == 0 }] pin_sides_known "[llength $unmatched] ports with no side: [lrange $unmatched 0 4]"
verdict [expr { [llength $wrong_side] == 0 }] pin_sides "[llength $wrong_side] pins off their edge: [lrange $wrong_side 0 2]"
verdict [expr { [llength $high_pins] == 0 }] pin_layers "[llength $high_pins] signal pins above [dict get $target top_layer]"
if { $level ne "kullun_e2e" } {
  set layers [dict keys $supply_layers]
  verdict [expr { $layers eq [dict get $target supply_layer] }] supply_pins "supply pins on $layers"
}

# Supply straps end on M6 in a partition; at the top M8 and M9 carry the mesh
set strap_layers [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    verdict 0 supply_straps "no $net_name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        dict set strap_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set highest [lindex [lsort -dictionary [dict keys $strap_layers]] end]
if { $level eq "kullun_e2e" } {
  verdict [expr { [dict exists $strap_layers M8] && [dict exists $strap_layers M9] }] supply_straps \
    "supply straps on [lsort -dictionary [dict keys $strap_layers]]"
} else {
  verdict [expr { $highest eq [dict get $target supply_layer] }] supply_straps \
    "supply straps on [lsort -dictionary [dict keys $strap_layers]]"
}

# Feedthrough band: no macro level with the west-edge slot pins
set band_low ""
set band_high ""
foreach bterm [$block getBTerms] {
  if { ![string match op_in_* [$bterm getName]] } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { $band_low eq "" || [$box yMin] < $band_low } { set band_low [$box yMin] }
      if { $band_high eq "" || [$box yMax] > $band_high } { set band_high [$box yMax] }
    }
  }
}
if { $level ne "kullun_e2e" } {
  set blocking {}
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if { $y1 > $band_low && $y0 < $band_high } {
      lappend blocking [$macro getName]
    }
  }
  verdict [expr { $band_low ne "" && [llength $blocking] == 0 }] feedthrough_clear \
    [format "slot pins from %.1f to %.1f um, macros across: %s" [expr { $band_low / $dbu }] \
      [expr { $band_high / $dbu }] [expr { [llength $blocking] ? $blocking : "none" }]]
}

# ============================================================================
# Channels between partitions
# ============================================================================

if { $level eq "kullun_e2e" } {
  set widest 0.0
  foreach macro $macros {
    lassign [box_of $macro] ax0 ay0 ax1 ay1
    foreach other $macros {
      if { $other eq $macro } { continue }
      lassign [box_of $other] bx0 by0 bx1 by1
      # Nearest neighbour east across a vertical channel, and north across a horizontal one
      if { $bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0 } {
        set nearest 1
        foreach third $macros {
          lassign [box_of $third] cx0 cy0 cx1 cy1
          if { $cx0 >= $ax1 && $cx0 < $bx0 && $cy0 < $ay1 && $cy1 > $ay0 } { set nearest 0 }
        }
        if { $nearest } { set widest [expr { max($widest, ($bx0 - $ax1) / $dbu) }] }
      }
      if { $by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0 } {
        set nearest 1
        foreach third $macros {
          lassign [box_of $third] cx0 cy0 cx1 cy1
          if { $cy0 >= $ay1 && $cy0 < $by0 && $cx0 < $ax1 && $cx1 > $ax0 } { set nearest 0 }
        }
        if { $nearest } { set widest [expr { max($widest, ($by0 - $ay1) / $dbu) }] }
      }
    }
  }
  verdict [expr { $widest > 0 && $widest <= $channel_limit }] channel_width [format "widest channel %.2f um, limit %.0f um" $widest $channel_limit]
}

# ============================================================================
# Scan chains
# ============================================================================

# Next chain element behind a net, through any buffers and inverters
proc ::chain_next { net output } {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [lsearch [$net getBTerms] $output] >= 0 } {
      lappend found [list end "" "" ""]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { $pin eq "SI" && [string match SDFH* $master] } {
        lappend found [list flop $inst [[$inst findITerm QN] getNet] ""]
      } elseif { [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
        lappend found [list segment $inst [[$inst findITerm "scan_out\[$index\]"] getNet] $index]
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match AND2* $master] && $pin eq "A"
                 && [clock_root [$inst findITerm B]] eq "scan_en") } {
        set out [$inst findITerm Y]
        if { $out ne "NULL" && [$out getNet] ne "NULL" } {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc ::clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set inst [$candidate getInst]
        set gate [$inst findITerm CLK]
        if { $gate ne "NULL" } {
          set next [$gate getNet]
        } else {
          foreach pin [$inst getITerms] {
            if { [$pin isInputSignal] } { set next [$pin getNet] }
          }
        }
      }
    }
    set net $next
  }
  return "none"
}

# A partition's chains count with the lengths that its own run reported
set segment_lengths [dict create]
foreach {master report} [string trim $::env(CHECK_SEGMENTS)] {
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^chain\s+(\d+)\s+length\s+(\d+)} $line -> index length] } {
      dict set segment_lengths $master $index $length
    }
  }
  close $channel
}

set lengths {}
set chain_clocks {}
set visited [dict create]
set chain_faults {}
for { set chain 0 } { $chain < [dict get $target chains] } { incr chain } {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if { $input eq "NULL" || $output eq "NULL" } {
    lappend chain_faults "chain $chain has no scan ports"
    lappend lengths 0
    continue
  }
  set net [$input getNet]
  set length 0
  set ended 0
  set clocks [dict create]
  while { $net ne "NULL" && $length < 200000 } {
    set found [chain_next $net $output]
    if { [llength $found] != 1 } {
      lappend chain_faults "chain $chain forks or breaks after $length elements ([llength $found] ways)"
      break
    }
    lassign [lindex $found 0] kind inst net index
    if { $kind eq "end" } {
      set ended 1
      break
    }
    if { $kind eq "segment" } {
      set master [[$inst getMaster] getName]
      if { ![dict exists $segment_lengths $master $index] } {
        lappend chain_faults "no length for $master chain $index"
        break
      }
      incr length [dict get $segment_lengths $master $index]
      dict set clocks clk 1
      continue
    }
    incr length
    dict set clocks [clock_root [$inst findITerm CLK]] 1
    if { $kind eq "flop" } {
      if { [dict exists $visited [$inst getName]] } {
        lappend chain_faults "chain $chain meets [$inst getName] twice"
        break
      }
      dict set visited [$inst getName] $chain
    }
  }
  lappend lengths $length
  lappend chain_clocks [dict keys $clocks]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set missing [expr { $scan_flops - [dict size $visited] }]
verdict [expr { [llength $chain_faults] == 0 }] scan_chains "[llength $lengths] chains traced, lengths $lengths [join $chain_faults {; }]"
verdict [expr { $missing == 0 && $scan_flops > 0 }] scan_coverage "$scan_flops scan flops, $missing on no chain"
set mixed {}
set by_clock [dict create]
set index 0
foreach length $lengths clocks $chain_clocks {
  if { [llength $clocks] != 1 } {
    lappend mixed "chain $index: $clocks"
  } else {
    dict lappend by_clock [lindex $clocks 0] $length
  }
  incr index
}
verdict [expr { [llength $mixed] == 0 }] scan_clocks "chains by clock: $by_clock [join $mixed {; }]"
dict for {clock group} $by_clock {
  if { [llength $group] > 1 } {
    set spread [expr { [tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group] }]
    set limit [expr { max(2, int(0.01 * [tcl::mathfunc::max {*}$group])) }]
    verdict [expr { $spread <= $limit }] scan_balance "$clock chains differ by $spread, limit $limit"
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts "check_floorplan $level: $failures failed"
exit [expr { $failures > 0 }]
