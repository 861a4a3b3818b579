# ============================================================================
# flow_exceptions.tcl : layout-only exceptions for the free scan enable
# ============================================================================

# The flow leaves scan_en free, so the AND that ends each chain gives paths
# from scan_en to scan_out, and at the top through each partition's scan_out
# pins, with half the period as input and half as output delay, which no
# layout meets. Both sign-off modes hold scan_en constant, and the tester
# strobes scan_out only in shift cycles of 10 ns, so the flow does not time
# them. Repair on them had taken setup slack and SLVT cells from the others.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

set partition_scan_outputs [get_pins -quiet */scan_out*]
if { [llength $partition_scan_outputs] > 0 } {
  set_false_path -from [get_ports scan_en] -through $partition_scan_outputs
}
