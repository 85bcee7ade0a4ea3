read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# LARGE HOLD BUFFERS
# Three in a hundred standard cells are added as BUFx24 hold buffers, under the 4% budget but
# with 0.437 um2 each, six times a BUFx2, which takes the hold buffer area over 8%.
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set count [expr {3 * $cells / 100}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold_eco_$index
}
puts "$count BUFx24_ASAP7_75t_R added as hold buffers to $cells standard cells"

source [file join [file dirname [info script]] .. .. scripts eco_checks.tcl]
