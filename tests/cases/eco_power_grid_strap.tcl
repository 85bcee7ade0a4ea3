read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# ONE STRAP LESS
# The first VDD shape on the grid's top layer is taken out.
set top ""
set top_level 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level > $top_level} {
      set top $box
      set top_level $level
    }
  }
}
puts "removed a VDD shape on [[$top getTechLayer] getName] at [$top xMin] [$top yMin] [$top xMax] [$top yMax]"
odb::dbSBox_destroy $top

source [file join [file dirname [info script]] .. .. scripts eco_checks.tcl]
