# ============================================================================
# floorplan.tcl : kullun_e2e partitions and pins
# ============================================================================

source $::env(FLOW_DIR)/common/floorplan_util.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr { double([$die xMax]) / $dbu }]
set die_uy [expr { double([$die yMax]) / $dbu }]

# ============================================================================
# Partitions
# ============================================================================

# West strip, u_msg at full height, then the slices in two columns. The
# channel east of u_msg holds both copies of the spine stage, so it takes the
# full 12 um; the slot buses between the columns need only their wires. The south
# row is mirrored about x so both rows bring their controls to the middle
# channel. Every corner sits on the 48 nm grid, so that the partitions' M4
# pins land on the top's tracks in either orientation.
set west_strip    12.0
set spine_channel 12.0
set channel       10.0
set south_y       2.112

set msg [lindex [[$block findInst u_msg] getMaster] 0]
set msg_width  [expr { double([$msg getWidth]) / $dbu }]
set msg_height [expr { double([$msg getHeight]) / $dbu }]
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "node_slice" } {
    lappend slices [$inst getName]
  }
}
if { [llength $slices] != 4 } {
  utl::error FLW 912 "The top needs 4 slices, found [llength $slices]."
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width  [expr { double([$slice_master getWidth]) / $dbu }]
set slice_height [expr { double([$slice_master getHeight]) / $dbu }]

set msg_x     $west_strip
set west_x    [expr { floor(($msg_x + $msg_width + $spine_channel) / 0.048) * 0.048 }]
set east_x    [expr { ceil(($west_x + $slice_width + $channel) / 0.048) * 0.048 }]
set north_y   [expr { $south_y + $msg_height - $slice_height }]

place_macro -macro_name u_msg -location [list $msg_x $south_y] -orientation R0 -exact
[$block findInst u_msg] setPlacementStatus FIRM

# Slice positions follow their chain: 0 and 1 north, 2 and 3 south, west first
set slice_places [dict create \
  u_slice0 [list $west_x $north_y R0] \
  u_slice1 [list $east_x $north_y R0] \
  u_slice2 [list $west_x $south_y MX] \
  u_slice3 [list $east_x $south_y MX]]
foreach slice $slices {
  if { ![dict exists $slice_places $slice] } {
    utl::error FLW 913 "No place for slice $slice."
  }
  lassign [dict get $slice_places $slice] x y orientation
  place_macro -macro_name $slice -location [list $x $y] -orientation $orientation -exact
  [$block findInst $slice] setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

set middle_y [expr { $south_y + $msg_height / 2.0 }]
set middle_x [expr { $die_ux / 2.0 }]

# Ops in on the west edge level with u_msg's slot input
place_edge_pins west [bus_ports {op_valid op_data op_credit}] \
  {M4 3 M6 2} [expr { $middle_y - 30.0 }] [expr { $middle_y + 30.0 }]

# Results and ack requests out on the east edge, between the two chains
place_edge_pins east [bus_ports {res_valid res_data}] \
  {M4 3 M6 2} [expr { $middle_y - 30.0 }] [expr { $middle_y + 12.0 }]
place_edge_pins east [bus_ports {ack_valid ack_data ack_ready}] \
  {M4 3 M6 2} [expr { $middle_y + 13.0 }] [expr { $middle_y + 30.0 }]

# North edge: clock at the middle, reset and test beside it. The ring enters
# over u_msg, so its station and the register block sit near the ingress.
place_edge_pins north [bus_ports {clk}] {M5 1} $middle_x [expr { $middle_x + 0.05 }]
place_edge_pins north [bus_ports {rst_n}] {M5 1} [expr { $middle_x - 2.0 }] [expr { $middle_x - 1.9 }]
place_edge_pins north [bus_ports {scan_en test_mode scan_in scan_out}] \
  {M5 4} [expr { $middle_x + 2.0 }] [expr { $middle_x + 12.0 }]
place_edge_pins north [bus_ports {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}] \
  {M5 4} [expr { $msg_x + 10.0 }] [expr { $msg_x + $msg_width - 10.0 }]
