source [file join [file dirname [info script]] settings.tcl]

# POST-ROUTE REPAIR
# One round on the routed database and its extraction (route.odb, route_vias.spef), written as
# route_eco.odb and route_eco.spef. The round repairs on the extracted parasitics, legalizes only
# the new and changed cells, and takes the wires off only the nets that they touch. The detailed
# route that follows starts from every other wire but leaves every net free (eco_detail in
# flow/backend.mk). The fifth pass had two rounds that took every wire off and routed the whole
# design again (1 h 39 min and 1 h 46 min at 14 threads), and that full route moved clock arrivals
# by up to 25 ps after the hold repair.
set eco_from route
set eco_to route_eco
set eco_spef route_vias
read_db $::env(FLOW_BUILD)/$eco_from.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so one extraction serves both corners. The repair takes
# wire-load models for the nets that it changes (EST-0027), which in this kit means no wire, so its
# own slack runs ahead of the extraction. A placement estimate made first, for the changed nets to
# fall back on, stopped repair_design with EST-0104 (inconsistent parasitics state).
read_spef -corner ss $::env(FLOW_BUILD)/$eco_spef.spef
read_spef -corner ff $::env(FLOW_BUILD)/$eco_spef.spef

# CONSTRAINTS
# Read after the extraction, as the sign-off command reads them: at_mean_arrival takes as the
# inputs' and outputs' reference the register nearest the mean clock arrival, and before the
# extraction that is a register chosen on clock nets without wire. In the third pass the repair
# read u_dispatch.key_q[4]/D at +8.0 ps of hold at FF on that reference, and -6.4 ps on the one
# chosen after the extraction (the same database, route_eco.odb); sign-off read -6.0 ps.
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# PLACEMENT BEFORE REPAIR
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CLOCK DRIVERS
# After routing, clock gates and buffers on long routed nets saw up to 140 ps at their loads'
# clock pins at SS, against 80 ps at SS and FF and 60 ps at TT. The driver of every clock net
# with a pin over 66 ps at SS takes the next size up, which keeps TT near 55 ps.
source [file join [file dirname [info script]] clock_tree.tcl]
puts "[upsize_clock_drivers 66.0] clock drivers resized"

# upsize_clock_drivers judges a net by its loads. The SRAM's Liberty measures transition between
# other thresholds than the cells', so in the third pass a macro clock pin read 63.9 ps at SS
# behind a BUFx4 whose own output read 84.8 ps, against 80 ps for every clock pin. A clock driver
# whose output is over the same limit takes the next size up too.
set resized 0
foreach net [clock_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew <= 66.0} continue
    set master [[$inst getMaster] getName]
    set next [clock_next_size $master]
    if {$next eq ""} {
      puts [format "clock driver %s: %.1f ps, %s has no larger size" [$inst getName] $slew $master]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $next]
    puts [format "clock driver %s: %.1f ps, %s becomes %s" [$inst getName] $slew $master $next]
    incr resized
  }
}
puts "$resized clock drivers resized by their own output"

# The resized clock drivers lost their nets' extracted parasitics, and the repair would time those
# nets with wire-load models, that is without wire, and see their clock arrivals early. They are
# the same cells in the same places with the same wires, so the extraction is read again, which
# gives those nets back their parasitics.
read_spef -corner ss $::env(FLOW_BUILD)/$eco_spef.spef
read_spef -corner ff $::env(FLOW_BUILD)/$eco_spef.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# INCREMENTAL GLOBAL ROUTE
# Started before the first new cell, because a net made before it gets no guides: in the run of
# make signoff at 19cd224 a port register's clock buffer made here stopped the stage at the guide
# check.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# PORT REGISTERS
# The port registers must lie within 56 ps of the mean clock arrival of all registers at SS. The
# tree placed them on estimated wires, and in the second pass extraction moved some 60 ps. A port
# register more than 40 ps ahead of the mean gets buffers on its own clock pin, one at a time and
# four at most, until it is within 30 ps.
set means [mean_flop_arrivals]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
set clock_nets_changed {}
foreach inst [port_registers] {
  set iterm [$inst findITerm CLK]
  set clock [clock_source $iterm]
  set mean [dict get $means $clock]
  set arrival [pin_arrival $iterm]
  if {$arrival > $mean + 40} {
    puts [format "%s: %.1f ps, %.1f ps after the mean of %s" [$inst getName] $arrival [expr {$arrival - $mean}] $clock]
  }
  if {$arrival >= $mean - 40} continue
  for {set count 0} {$count < 4 && [pin_arrival $iterm] < $mean - 30} {incr count} {
    set label "[regsub -all {\\?\[|\\?\]|\.|\$} [$inst getName] _]_port_clock_$count"
    set buffer [odb::dbInst_create $block $delay_master $label]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${label}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    incr port_buffers
  }
  puts [format "%s: %.1f ps, now %.1f ps, mean of %s %.1f ps" [$inst getName] $arrival [pin_arrival $iterm] $clock $mean]
}
puts "$port_buffers port register clock buffers"

# CLOCK SPREAD
# Trimmed on the extraction before the repair, which then mends the hold paths into the flops
# that it makes later (trim_clock_spread in clock_tree.tcl).
source [file join [file dirname [info script]] clock_trim.tcl]
lassign [trim_clock_spread clock_trim] clock_buffers rerouted_clock_nets
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# RESISTIVE WIRES
# The nets whose loads lose their transition along the wire are buffered first, on the extracted
# parasitics. This is done inside the incremental global route, where the repair's own edits are
# made: in the third pass it ran before global_route -start_incremental, and three of its 15 new
# nets got no guides and stayed open after the detailed route.
source [file join [file dirname [info script]] route_eco_wires.tcl]

# REPAIR
# Transitions first, then setup at SS and hold at both corners. The repair estimates the wires
# that it changes, so both repairs keep a margin for them (10% of the transition limit, 15 ps of
# setup). Hold at SS and FF is repaired with the plan's 15 ps of margin (Digne-LPM plan, Routing and
# repair): the repair times the nets that it changes without wire, and the detailed route that
# follows frees every net (eco_detail in flow/backend.mk), so the margin covers the repair's
# estimate, a new route of every wire and the difference between this extraction and sign-off's.
set hold_margin 15
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 15 -verbose -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -verbose

# Cells that the repair left as they were are locked while the new and resized ones are legalized,
# so that only those move and fewer wires are routed again.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $placed [$inst getName]] ne $now} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "[llength $locked] cells locked during legalization"
# New and changed cells keep a site clear on each side, so that they take no pin access from
# their locked neighbours.
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend moving [$inst getName]
  }
}
if {[llength $moving]} {
  set_placement_padding -instances [lmap name $moving {sta::find_instance $name}] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
# A net keeps its wires unless one of its cells is new, resized or moved.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $rerouted_clock_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets are routed again"
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/congestion_$eco_to.rpt

# Every signal net with two pins or more needs guides, or the detailed route leaves it open
# without a violation.
source [file join [file dirname [info script]] guides.tcl]
check_guides $block

write_db $::env(FLOW_BUILD)/${eco_to}_global.odb

# The detailed route, fill and extraction run in a session of their own (eco_detail.tcl), which the
# make recipe starts again when the router stops on a pin without access.
