source [file join [file dirname [info script]] settings.tcl]

# Two rounds, each on the extracted database of the stage before: the first reads the routed
# database, the second the first round's. Each round repairs what the round before left on its
# extracted parasitics, since the repair's own estimate of the new wires misses some of them.
set eco_round $::env(ECO_ROUND)
set eco_from [dict get {1 route 2 route_eco} $eco_round]
set eco_to [dict get {1 route_eco 2 route_eco2} $eco_round]
set eco_spef [dict get {1 route_vias 2 route_eco} $eco_round]
read_db $::env(FLOW_BUILD)/$eco_from.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so one extraction serves both corners. The repair takes
# wire-load models for the nets that it changes (EST-0027), which in this kit means no wire, so its
# own slack runs ahead of the extraction. A placement estimate made first, for the changed nets to
# fall back on, stopped repair_design with EST-0104 (inconsistent parasitics state).
read_spef -corner ss $::env(FLOW_BUILD)/$eco_spef.spef
read_spef -corner ff $::env(FLOW_BUILD)/$eco_spef.spef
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

# REPAIR
# Transitions first, then setup at SS and hold at both corners. The repair estimates the wires
# that it changes, so both repairs keep a margin for them (10% of the transition limit, 15 ps of
# setup), and the hold margin covers the same difference for hold.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 15 -verbose -repair_tns 100
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets are routed again"
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/congestion_$eco_to.rpt

# DETAILED ROUTE
# A pin beside a moved cell can be left without an access point (DRT-1231) on a net that kept its
# wires, and the route stops. The nets of such pins lose their wires too, and the route runs
# again, three times at most.
for {set attempt 1} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $::env(FLOW_BUILD)/${eco_to}_drc.rpt -droute_end_iter 40 -verbose 1} error]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  if {$attempt == 3 || ![llength $pins]} {
    error $error
  }
  foreach {line name} $pins {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "[$net getName] is routed again, for $name"
  }
}

# FILLERS
filler_placement [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
check_placement -verbose

# SUPPLIES
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supplies

write_db $::env(FLOW_BUILD)/$eco_to.odb

# REPORTS
source [file join [file dirname [info script]] extract.tcl]
extract_with_vias $::env(FLOW_BUILD)/$eco_to.spef
read_spef -corner ss $::env(FLOW_BUILD)/$eco_to.spef
read_spef -corner ff $::env(FLOW_BUILD)/$eco_to.spef
set report_name $eco_to
source [file join [file dirname [info script]] stage_report.tcl]
