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

write_db build/flow/fpcheck_broken.odb
