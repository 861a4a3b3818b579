# ============================================================================
# floorplan.tcl : msg_unit register files and pins
# ============================================================================

source $::env(FLOW_DIR)/common/floorplan_util.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
set sram_width  8.36
set sram_height 33.6

# ============================================================================
# Register files
# ============================================================================

# Six along the north edge and six along the south edge keep the middle free
# for the slot path. Message banks take the west four places of each row,
# since the message read comes first; endpoint banks take the east two.
set message_banks {}
set endpoint_banks {}
foreach bank [sram_instances] {
  if { [string match *message_bank* $bank] } {
    lappend message_banks $bank
  } elseif { [string match *endpoint_bank* $bank] } {
    lappend endpoint_banks $bank
  }
}
if { [llength $message_banks] != 8 || [llength $endpoint_banks] != 4 } {
  utl::error FLW 911 "msg_unit needs 8 message and 4 endpoint banks, found [llength $message_banks] and [llength $endpoint_banks]."
}
set north_row [concat [lrange $message_banks 0 3] [lrange $endpoint_banks 0 1]]
set south_row [concat [lrange $message_banks 4 7] [lrange $endpoint_banks 2 3]]

# Back-to-back pairs, flush with both ends, pins into three equal gaps
set gap [expr { ($core_ux - $core_lx - 6 * $sram_width) / 3.0 }]
set row_x [list \
  $core_lx \
  [expr { $core_lx + $sram_width + $gap }] \
  [expr { $core_lx + 2 * $sram_width + $gap }] \
  [expr { $core_lx + 3 * $sram_width + 2 * $gap }] \
  [expr { $core_lx + 4 * $sram_width + 2 * $gap }] \
  [expr { $core_ux - $sram_width }]]
set row_orientation {MY R0 MY R0 MY R0}

set north_y [expr { $core_uy - $sram_height }]
set south_y [expr { ceil($core_ly / 0.048) * 0.048 }]
foreach bank $north_row x $row_x orientation $row_orientation {
  place_fixed_macro $bank $x $north_y $orientation
}
foreach bank $south_row x $row_x orientation $row_orientation {
  place_fixed_macro $bank $x $south_y $orientation
}

# ============================================================================
# Pins
# ============================================================================

set band_low  [expr { $south_y + $sram_height + 1.0 }]
set band_high [expr { $north_y - 1.0 }]
set middle    [expr { ($core_ly + $core_uy) / 2.0 }]

place_edge_pins west [bus_ports {op_in_valid op_in_cfg op_in_data op_in_slice op_in_index op_in_status}] \
  {M4 2} [expr { $middle - 30.0 }] [expr { $middle + 30.0 }]

# Queue places and drain request go back to the ingress in the west strip
place_edge_pins west [bus_ports {queue_release queue_drain}] \
  {M4 2} [expr { $middle + 31.0 }] [expr { $middle + 33.0 }]

# Pins on M4 alone keep M6 free for the top's supply straps in the channel.
# East edge: the slot leaves level with the middle channel, with the clock and
# controls at its centre and each verdict chain on the side of its row
set slot_out [bus_ports {op_out_valid op_out_cfg op_out_data op_out_slice op_out_index op_out_status
                         op_out_msg_id op_out_endpoint op_out_count op_out_total op_out_first}]
set half [expr { [llength $slot_out] / 2 }]

place_edge_pins east [bus_ports {vrd_in_south_valid vrd_in_south_accept vrd_in_south_complete
                                 vrd_in_south_total vrd_in_south_first}] \
  {M4 2} $band_low [expr { $band_low + 7.0 }]
place_edge_pins east [bus_ports {cfg_req_valid cfg_req_write cfg_req_addr cfg_req_wdata}] \
  {M4 2} [expr { $band_low + 8.0 }] [expr { $middle - 22.0 }]
place_edge_pins east [lrange $slot_out 0 [expr { $half - 1 }]] \
  {M4 2} [expr { $middle - 21.0 }] [expr { $middle - 2.0 }]
place_edge_pins east [bus_ports {rst_n scan_en test_mode scan_in}] \
  {M4 3} [expr { $middle - 1.5 }] [expr { $middle - 0.3 }]
place_edge_pins east [bus_ports {clk}] {M4 1} $middle [expr { $middle + 0.05 }]
place_edge_pins east [bus_ports {scan_out init_done}] \
  {M4 3} [expr { $middle + 0.3 }] [expr { $middle + 1.5 }]
place_edge_pins east [lrange $slot_out $half end] \
  {M4 2} [expr { $middle + 2.0 }] [expr { $middle + 21.0 }]
place_edge_pins east [bus_ports {cfg_rsp_valid cfg_rsp_rdata}] \
  {M4 2} [expr { $middle + 22.0 }] [expr { $band_high - 8.0 }]
place_edge_pins east [bus_ports {vrd_in_north_valid vrd_in_north_accept vrd_in_north_complete
                                 vrd_in_north_total vrd_in_north_first}] \
  {M4 2} [expr { $band_high - 7.0 }] $band_high
