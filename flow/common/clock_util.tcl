# ============================================================================
# clock_util.tcl : clock arrival queries shared by the stage scripts
# ============================================================================

# Mean of the early and late arrival of a clock's rising edge at a pin, or
# an empty string if that clock does not reach it
proc ::pin_arrival { pin corner { clock clk } } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { [regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# Arrivals at the clock pins of a level's own flops, by clock
proc ::register_arrivals { block corner clock } {
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match SDFH* $master] && ![string match DFF* $master] } {
      continue
    }
    set arrival [pin_arrival [get_pins [$inst getName]/CLK] $corner $clock]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc ::mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Mean register latency inside a partition, from its own final report
proc ::partition_insertion { master corner } {
  set reports $::env(PARTITION_CLOCK_REPORTS)
  if { ![dict exists $reports $master] } {
    utl::error FLW 943 "No clock report for partition $master."
  }
  set channel [open [dict get $reports $master] r]
  set text [read $channel]
  close $channel
  if { ![regexp -line "^$corner\\s+clock\\s+clk\\s+registers\\s+\\d+\\s+insertion_mean_ps\\s+(\\S+)" $text -> mean] } {
    utl::error FLW 944 "No $corner insertion delay in the report of $master."
  }
  return $mean
}

# Hardened partitions among the instances
proc ::partition_instances { block } {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [$master getName] ne "fakeregfile_128x64" } {
      lappend found $inst
    }
  }
  return $found
}
