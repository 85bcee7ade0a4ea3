read_db build/flow/global_place.odb
set block [ord::get_db_block]

# FIRST TWO NORTH PINS SWAPPED
set first [[$block findBTerm update_valid] getBPins]
set second [[$block findBTerm update_ready] getBPins]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach box [$first getBoxes] {
  odb::dbBox_create $first [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]
}
foreach box [$second getBoxes] {
  odb::dbBox_create $second [$box getTechLayer] [expr {[$box xMin] - $shift}] [$box yMin] [expr {[$box xMax] - $shift}] [$box yMax]
}
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box

# FIRST MACRO TURNED TO R0
foreach inst [$block getInsts] {
  if {[string match {g_bank*0*.g_column*0*.u_sram.u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# A PIN, A SUPPLY STRAP AND A SIGNAL WIRE ON M8
set m8 [[ord::get_db_tech] findLayer M8]
set scan_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set pin_box [lindex [$scan_pin getBoxes] 0]
odb::dbBox_create $scan_pin $m8 [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap $m8 0 0 20000 800 STRIPE
set net [[$block findBTerm lookup_valid] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m8 ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 30000 10000
$encoder end

write_db build/flow/fpcheck_broken.odb
