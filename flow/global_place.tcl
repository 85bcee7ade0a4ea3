source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/grid.odb
source [file join [file dirname [info script]] libraries.tcl]
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] read_constraints.tcl]

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# PORT BUFFERS AT THEIR PINS
# The placer may leave a port buffer anywhere between its pin and its logic, and repair_design
# does not mend the wire to the port. Each one is moved beside its pin, and legalized later.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [$term getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

# SUPPLIES
# Port buffers and the placer's repair buffers join the supply nets here.
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supplies -floorplanning

write_db $::env(FLOW_BUILD)/global_place.odb
