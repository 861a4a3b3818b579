# ============================================================================
# post_cts.tcl : register-file and partition clocks, then repair
# ============================================================================

source $::env(FLOW_DIR)/common/clock_util.tcl

# ============================================================================
# Register-file clock pins
# ============================================================================

# A register file's two clock pins take about 50 fF, which slowed a shared
# leaf by up to 90 ps. Each file gets a buffer of its own, driven from the
# net above the leaf of the nearest flop on the ungated tree, so that it sits
# at the same depth as the flops around it.
proc ::ungated_leaf { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

proc ::nearest_leaf_net { block x y } {
  set best "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { ($best eq "NULL" || $distance < $best_distance) && [ungated_leaf $net] } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

if { [info exists ::register_file_clock_pins] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set files [dict create]
  foreach entry $::register_file_clock_pins {
    lassign $entry inst_name pin
    dict lappend files $inst_name $pin
  }
  set index 0
  dict for {inst_name pins} $files {
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set leaf [nearest_leaf_net $block $x $y]
    if { $leaf eq "NULL" } {
      utl::error FLW 941 "No leaf of the register tree near $inst_name."
    }
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    set loads {}
    foreach pin $pins {
      [$inst findITerm $pin] connect $parent
      lappend loads [get_pins $inst_name/$pin]
    }
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name register_file_clock_$index -net_name register_file_clock_$index]
    utl::info FLW 942 "$inst_name clocked by [get_full_name $buffer] from [$parent getName]."
    incr index
  }
  detailed_placement
}

# ============================================================================
# Partition clock pins
# ============================================================================

# The tree builder balances the top's registers against the latest clock pin
# of each partition's view, register files included, which leaves the
# partitions' registers up to 45 ps ahead of the top's at SS. Buffers go ahead
# of each partition's clock pin, and the last one takes the size that brings
# the partition's register mean nearest to its aim, 12 ps ahead of the top's
# at SS in this estimate, or goes if the partition is nearer without it. Routed and timed flat, the partitions then came
# 6 to 15 ps later than here, which keeps every register of all levels
# within 30 ps.
proc ::partition_ahead { block pin inside } {
  estimate_parasitics -placement
  return [expr { [mean_of [register_arrivals $block slow clk]] - [pin_arrival $pin slow] - $inside }]
}

if { [info exists ::env(PARTITION_CLOCK_REPORTS)] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set aim 12.0
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
             BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set_propagated_clock [all_clocks]
  set index 0
  foreach inst [partition_instances $block] {
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set inside [partition_insertion [[$inst getMaster] getName] slow]
    set box [[$inst findITerm clk] getBBox]
    set location [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]

    # Whole buffers while the partition stays ahead of its aim
    set added {}
    set ahead [partition_ahead $block $pin $inside]
    set before $ahead
    while { $ahead > $aim && [llength $added] < 8 } {
      set before $ahead
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
        -buffer_name partition_clock_$index -net_name partition_clock_$index]
      lappend added [get_full_name $buffer]
      incr index
      set ahead [partition_ahead $block $pin $inside]
    }

    # Size of the last buffer
    if { [llength $added] > 0 } {
      set last [lindex $added end]
      set best_size BUFx4_ASAP7_75t_L
      set best_ahead $ahead
      foreach size $sizes {
        replace_cell $last $size
        set trial [partition_ahead $block $pin $inside]
        if { abs($trial - $aim) < abs($best_ahead - $aim) } {
          set best_size $size
          set best_ahead $trial
        }
      }
      replace_cell $last $best_size
      set ahead [partition_ahead $block $pin $inside]

      # Without the last buffer, if that comes nearer
      if { abs($before - $aim) < abs($ahead - $aim) } {
        remove_buffers [list $last]
        set added [lrange $added 0 end-1]
        set best_size BUFx4_ASAP7_75t_L
        set ahead [partition_ahead $block $pin $inside]
      }
    }
    utl::info FLW 946 [format "%s: %d clock buffers, the last %s, registers %.1f ps ahead of the top's mean at SS." \
      $name [llength $added] [expr { [llength $added] ? $best_size : "none" }] $ahead]
  }
  detailed_placement
}

# ============================================================================
# Constraints behind the tree and repair
# ============================================================================

# Port delays count from the mean clock arrival once the tree exists. Without
# this read the ports keep the ideal clock's arrival, and hold repair put about
# 4,500 buffers into the slice where 600 were needed.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/flow_exceptions.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
