read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# The buffer that drives the pin is swapped to the kit's smallest delay buffer, and so is each
# buffer before it up to the root buffer. Unless whole branches are wanted, the walk stops at the
# first buffer that drives more than the one before. Pins and nets stay as extracted.
proc undersize {pin branches} {
  global weak
  set net [$pin getNet]
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]]} break
    puts "undersized [$driver getName] [[$driver getMaster] getName]"
    $driver swapMaster $weak
    set net $input
    if {!$branches && [llength [$net getITerms]] != 2} break
  }
}

# MACRO 0 AND THE FIRST UNGATED FABRIC FLOP
set macro {}
set flop {}
foreach inst [$block getInsts] {
  if {[string match {g_bank*0*.g_column*0*.u_sram.u_macro} [$inst getName]]} {
    set macro $inst
  }
  if {$flop eq "" && [string match SDFH* [[$inst getMaster] getName]] && [string match u_ahb_port.* [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set flop $inst
      }
    }
  }
}
undersize [$macro findITerm clk] 0
undersize [$flop findITerm CLK] 1

# The weak branch alone spread the fabric flops by 100.5 ps on one database, under the 112 ps
# target. The buffer that drives the flop's own clock net becomes the kit's slowest delay cell,
# which delays that net's flops alone and keeps its extracted wires.
set clock_net [[$flop findITerm CLK] getNet]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    puts "[[$iterm getInst] getName] becomes HB4xp67_ASAP7_75t_R"
  }
}

source [file join [file dirname [info script]] .. .. scripts clock_checks.tcl]
