# ============================================================================
# floorplan.tcl : node_slice register files and pins
# ============================================================================

source $::env(FLOW_DIR)/common/floorplan_util.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
set sram_width  8.36
set sram_height 33.6

# ============================================================================
# Register files
# ============================================================================

# One row along the edge away from the middle channel, flush with both ends.
# The outer pair turns its pins inward, so every pin edge faces a logic gap.
set banks [sram_instances]
if { [llength $banks] != 4 } {
  utl::error FLW 910 "node_slice needs 4 register files, found [llength $banks]."
}
set row_y [expr { $core_uy - $sram_height }]
set gap [expr { ($core_ux - $core_lx - 4 * $sram_width) / 2.0 }]
set bank_x [list \
  $core_lx \
  [expr { $core_lx + $sram_width + $gap }] \
  [expr { $core_lx + 2 * $sram_width + $gap }] \
  [expr { $core_ux - $sram_width }]]
set bank_orientation {MY R0 MY R0}

foreach bank $banks x $bank_x orientation $bank_orientation {
  place_fixed_macro $bank $x $row_y $orientation
}

# ============================================================================
# Pins
# ============================================================================

set band_low  [expr { $core_ly + 0.5 }]
set band_high [expr { $row_y - 1.0 }]

# Slot buses flow west to east; each east pin sits level with its west partner
set west_buses {
  ack_in_valid ack_in_data ack_in_credit
  vrd_out_valid vrd_out_accept vrd_out_complete vrd_out_total vrd_out_first
  res_in_valid res_in_cfg res_in_data
  op_in_valid op_in_cfg op_in_data op_in_slice op_in_index op_in_status
  op_in_msg_id op_in_endpoint op_in_count op_in_total op_in_first
}
set east_buses {
  ack_out_valid ack_out_data ack_out_credit
  vrd_in_valid vrd_in_accept vrd_in_complete vrd_in_total vrd_in_first
  res_out_valid res_out_cfg res_out_data
  op_out_valid op_out_cfg op_out_data op_out_slice op_out_index op_out_status
  op_out_msg_id op_out_endpoint op_out_count op_out_total op_out_first
}
# M4 alone: the south row is mirrored at the top, where M4 pins stay on track
# in both orientations and M6 pins cannot
place_edge_pins west [bus_ports $west_buses] {M4 1} $band_low $band_high
place_edge_pins east [bus_ports $east_buses] {M4 1} $band_low $band_high

# Middle-channel edge: configuration either side of the clock and controls
set middle [expr { ($core_lx + $core_ux) / 2.0 }]

place_edge_pins south [bus_ports {cfg_req_valid cfg_req_write cfg_req_addr cfg_req_wdata}] \
  {M5 4} [expr { $core_lx + 2.0 }] [expr { $middle - 10.0 }]
place_edge_pins south [bus_ports {rst_n scan_en test_mode scan_in scan_out}] \
  {M5 4} [expr { $middle - 8.0 }] [expr { $middle - 1.0 }]
place_edge_pins south [bus_ports {clk}] {M5 1} $middle [expr { $middle + 0.1 }]
place_edge_pins south [bus_ports {slice_id init_done}] \
  {M5 4} [expr { $middle + 1.0 }] [expr { $middle + 3.0 }]
place_edge_pins south [bus_ports {cfg_rsp_valid cfg_rsp_rdata}] \
  {M5 4} [expr { $middle + 10.0 }] [expr { $core_ux - 2.0 }]
