read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# LANE READ GATES BYPASSED
# Every load of a read gate's output is moved to the gate's own clock input, so the read data
# registers of all lanes hang on the ungated tree.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_lane.u_read_gate* [$inst getName]]} continue
  set output [$inst findITerm GCLK]
  set gated [$output getNet]
  set clock [[$inst findITerm CLK] getNet]
  $output disconnect
  foreach iterm [$gated getITerms] {
    $iterm disconnect
    $iterm connect $clock
    incr moved
  }
}
puts "moved $moved loads from the lane read gates to their clock nets"

source [file join [file dirname [info script]] .. .. scripts layout_checks.tcl]
