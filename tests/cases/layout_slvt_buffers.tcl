read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# EVERY BUFFER AND INVERTER TO SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)\w*_ASAP7_75t_(L|R)$} $name]} continue
  $inst swapMaster [[ord::get_db] findMaster [regsub {_(L|R)$} $name _SL]]
  incr swapped
}
puts "swapped $swapped buffers and inverters to SLVT"

source [file join [file dirname [info script]] .. .. scripts layout_checks.tcl]
