source [file join [file dirname [info script]] settings.tcl]

# DETAILED ROUTE OF AN ECO, IN A SESSION OF ITS OWN
# Reads ${eco_to}_global.odb, which a repair stage (route_eco.tcl, final_eco.tcl, eco.tcl) writes
# after its incremental global route, routes in detail the nets that have no wires, by default
# with every other net free to the router as well (ECO_PLAIN_ROUTE, flow/backend.mk), and writes
# ${eco_to}.odb and its extraction.
#
# A pin without an access point (DRT-1231). The router can stop on a pin of a net whose wires were
# kept, where its rip-up of a neighbouring changed net reaches that pin: in the sixth pass the
# post-route round stopped so four times, about three minutes into its route, at
# g_lane[5].u_lane.key_q[32]$_DFF_P_/SE. The router cannot go on in the same session, so the make
# recipe (eco_detail in flow/backend.mk) writes the pin that it names to ${eco_to}_blocked.txt and
# starts this script again, up to three times. Each start reads the same global-route database
# and first takes the wires off every signal net of each listed pin's cell, the clock net
# excepted, so that the router draws them with the changed nets. With that flop's four signal
# nets unrouted, a detailed route of the sixth pass's round went from 232 violations to 0 in 28
# minutes at 14 threads.
set eco_to $::env(ECO_TO)
read_db $::env(FLOW_BUILD)/${eco_to}_global.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set blocked_file $::env(FLOW_BUILD)/${eco_to}_blocked.txt
if {[file exists $blocked_file]} {
  set handle [open $blocked_file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    # The router names the pin as inst/term with the database's own escapes.
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "blocked pin $pin: no instance $name in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      puts "blocked pin $pin: wires of [$net getName] taken off"
    }
  }
}

# Kept nets that an earlier session's held route left in violation (flow/eco_route.tcl) lose their
# wires here and are routed with the changed nets.
set rerouted_file $::env(FLOW_BUILD)/${eco_to}_rerouted.txt
if {[file exists $rerouted_file]} {
  set handle [open $rerouted_file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net to route again $name: no such net in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "kept net $name: wires taken off to route it again"
    }
  }
}

# The nets to route: every signal net with two pins or more and no wire.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "$unrouted signal nets without wires"

source [file join [file dirname [info script]] eco_route.tcl]
if {$unrouted} {
  route_changed_nets $block $::env(FLOW_BUILD)/${eco_to}_drc.rpt
} else {
  puts "nothing to route"
}

# ANTENNAS
# The kit's LEF has no antenna rules today. Should one appear, diodes go in and their nets are
# routed like the changed ones.
for {set round 0} {$round < 3 && [check_antennas -report_file $::env(FLOW_BUILD)/${eco_to}_antenna.rpt]} {incr round} {
  repair_antennas
  route_changed_nets $block $::env(FLOW_BUILD)/${eco_to}_drc_antenna.rpt
}
if {[check_antennas -report_file $::env(FLOW_BUILD)/${eco_to}_antenna.rpt]} {
  error "antenna violations are left ($::env(FLOW_BUILD)/${eco_to}_antenna.rpt)"
}

# FILLERS AND SUPPLIES
filler_placement [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
check_placement -verbose
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supplies
write_db $::env(FLOW_BUILD)/$eco_to.odb

# NETLIST AND DEF, where the stage delivers a revision (B0). Fillers and taps carry no logic and
# stay out of the netlist, as in A0's.
if {[info exists ::env(ECO_VIEWS)] && $::env(ECO_VIEWS)} {
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_def $::env(FLOW_BUILD)/$eco_to.def
  write_verilog -remove_cells $physical_masters $::env(FLOW_BUILD)/$eco_to.v
}

# REPORTS
source [file join [file dirname [info script]] extract.tcl]
extract_with_vias $::env(FLOW_BUILD)/$eco_to.spef
read_spef -corner ss $::env(FLOW_BUILD)/$eco_to.spef
read_spef -corner ff $::env(FLOW_BUILD)/$eco_to.spef
# The constraints follow the extraction, as in sign-off, so that the ports' reference register
# is chosen on the extracted clock nets.
set ::clock_tree_built 1
if {[info exists ::env(ECO_FUNC_SDC)]} {
  set func_sdc $::env(ECO_FUNC_SDC)
}
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
set report_name $eco_to
source [file join [file dirname [info script]] stage_report.tcl]
