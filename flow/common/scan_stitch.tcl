# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Helpers
# ============================================================================

# Clock port behind a register's clock pin, through buffers and gates
proc ::scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net eq "NULL" } {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return "none"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] } {
        lappend inputs $pin
      }
    }
    set gate_clock [$inst findITerm CLK]
    if { $gate_clock ne "NULL" && [string match ICG* [[$inst getMaster] getName]] } {
      set net [$gate_clock getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "logic:[$inst getName]"
    }
  }
  return "none"
}

proc ::scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Up one half of a strip and down the other, in bands that alternate direction
proc ::scan_order { items band } {
  if { [llength $items] < 2 } {
    return $items
  }
  set by_x [lsort -integer -index 1 $items]
  set half [expr { [llength $by_x] / 2 }]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] direction {up down} {
    set bands [dict create]
    foreach item $part {
      dict lappend bands [expr { [lindex $item 2] / $band }] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if { $direction eq "down" } {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if { $flip } {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set flip [expr { !$flip }]
    }
  }
  return $ordered
}

# Output net of a chain element, made if the pin drives nothing
proc ::scan_output_net { block iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc ::scan_port_bits { block base } {
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${base}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index] } {
      lappend bits [list $index $bterm]
    }
  }
  return [lsort -integer -index 0 $bits]
}

# ============================================================================
# Chain elements
# ============================================================================

set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [scan_location $inst] x y
  set root [scan_clock_root [$inst findITerm CLK]]
  dict lappend domains $root [list flop $x $y $inst 1]
}

# Hardened partitions bring chains of their own, with lengths from their runs
set segments {}
if { [info exists ::env(SCAN_PARTITION_CHAINS)] } {
  set lengths [dict create]
  foreach {master report} $::env(SCAN_PARTITION_CHAINS) {
    set file [open $report r]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^chain\s+(\d+)\s+length\s+(\d+)} $line -> chain length] } {
        dict set lengths $master $chain $length
      }
    }
    close $file
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $lengths $master] } {
      continue
    }
    dict for {chain length} [dict get $lengths $master] {
      set pin [$inst findITerm "scan_in\[$chain\]"]
      set box [$pin getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      lappend segments [list segment $x $y [list $inst $chain] $length]
    }
  }
}

set scan_inputs [scan_port_bits $block scan_in]
set scan_outputs [scan_port_bits $block scan_out]
set chain_count [llength $scan_inputs]
if { $chain_count == 0 || $chain_count != [llength $scan_outputs] } {
  utl::error FLW 930 "Scan ports do not pair up: $chain_count inputs, [llength $scan_outputs] outputs."
}

# ============================================================================
# Assignment of elements to chains
# ============================================================================

set band [expr { 5 * $dbu }]
set chains {}

if { [llength $segments] == 0 } {
  # Partition: one clock, equal strips from west to east
  if { [dict size $domains] != 1 } {
    utl::error FLW 931 "A partition's scan flops see [dict size $domains] clocks: [dict keys $domains]."
  }
  set items [lsort -integer -index 1 [lindex [dict values $domains] 0]]
  set total [llength $items]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set first [expr { $chain * $total / $chain_count }]
    set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
    lappend chains [scan_order [lrange $items $first $last] $band]
  }
} else {
  # Top: the ring clock's flops take the last chain alone, so no chain changes clock
  set core_items {}
  set ring_items {}
  dict for {root items} $domains {
    switch $root {
      clk      { set core_items $items }
      ring_clk { set ring_items $items }
      default  { utl::error FLW 932 "[llength $items] scan flops on clock root $root." }
    }
  }
  set shared [expr { $chain_count - 1 }]
  set total [llength $core_items]
  foreach segment $segments {
    incr total [lindex $segment 4]
  }
  set target [expr { double($total) / $shared }]

  # Partition chains in order west to east, then north to south, filling each chain to the target
  set segments [lsort -integer -index 1 $segments]
  set fill {}
  set chain_segments {}
  set current {}
  set current_length 0
  foreach segment $segments {
    if { $current_length + [lindex $segment 4] > $target && [llength $current] > 0 \
         && [llength $chain_segments] < $shared - 1 } {
      lappend chain_segments $current
      lappend fill $current_length
      set current {}
      set current_length 0
    }
    lappend current $segment
    incr current_length [lindex $segment 4]
  }
  lappend chain_segments $current
  lappend fill $current_length
  while { [llength $chain_segments] < $shared } {
    lappend chain_segments {}
    lappend fill 0
  }

  # The top's own flops top each chain up to the same length
  set ordered [scan_order $core_items $band]
  set position 0
  for { set chain 0 } { $chain < $shared } { incr chain } {
    set need [expr { max(0, int(round($target)) - [lindex $fill $chain]) }]
    if { $chain == $shared - 1 } {
      set need [expr { [llength $ordered] - $position }]
    }
    set piece [lrange $ordered $position [expr { $position + $need - 1 }]]
    incr position [llength $piece]
    lappend chains [concat $piece [lindex $chain_segments $chain]]
  }
  lappend chains [scan_order $ring_items $band]
}

# ============================================================================
# Stitching
# ============================================================================

set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set input_port [lindex $scan_inputs $chain 1]
  set output_port [lindex $scan_outputs $chain 1]
  set previous [$input_port getNet]
  set length 0

  foreach item [lindex $chains $chain] {
    lassign $item kind x y element count
    if { $kind eq "flop" } {
      [$element findITerm SI] connect $previous
      set previous [scan_output_net $block [$element findITerm QN]]
    } else {
      lassign $element inst index
      set scan_in_pin [$inst findITerm "scan_in\[$index\]"]
      $scan_in_pin disconnect
      $scan_in_pin connect $previous
      set previous [scan_output_net $block [$inst findITerm "scan_out\[$index\]"]]
    }
    incr length $count
  }

  # The RTL ties each scan output low; a gate from the chain's end replaces the tie
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$driver getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
          incr loads
        }
      }
      if { $loads == 0 } {
        odb::dbInst_destroy $driver
      }
    }
  }
  # The chain's last flop has no reset, so scan_out would leave reset unknown
  # in the functional mode. An AND with scan_en holds it at 0 there and passes
  # the chain in shift, without a reset flop at the end of every chain. The
  # port keeps a buffer of its own, as every port does.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $output_net
  set box [$output_port getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $dbu) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - $dbu) }]
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  puts $report "chain $chain length $length"
}
close $report

# New gates join the supply nets as every other cell
global_connect
utl::info FLW 933 "Stitched $chain_count scan chains."
