# Stops the stage when a cell has a supply pin off the supply nets, or a supply net's shapes are
# not all connected. Before legalization the grid is checked without the cells.
proc check_supplies {args} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [[$inst getITerm $mterm] getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        lappend loose "[$inst getName]/[$mterm getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not on their supply net, [lrange $loose 0 4] among them"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$args]} {
      error "the $net grid is not connected"
    }
  }
}
