# ============================================================================
# floorplan_fault.tcl : faults the floorplan check must find
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]

# Slot input moved to the east edge
set bterm [$block findBTerm "op_in_data\[0\]"]
set old_pin [lindex [$bterm getBPins] 0]
set box [lindex [$old_pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr { [$box xMax] - [$box xMin] }]
set y_min [$box yMin]
set y_max [$box yMax]
odb::dbBPin_destroy $old_pin
set new_pin [odb::dbBPin_create $bterm]
odb::dbBox_create $new_pin $layer [expr { [$die xMax] - $width }] $y_min [$die xMax] $y_max
$new_pin setPlacementStatus PLACED

# East-facing register file at the west core edge turned to face the edge
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# Chain 0 ends in a gate on test_mode in place of scan_en
set gate [$block findInst scan_out_gate_0]
[$gate findITerm B] disconnect
[$gate findITerm B] connect [$block findNet test_mode]
