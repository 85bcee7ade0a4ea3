source [file join [file dirname [info script]] settings.tcl]

# Two rounds, each on the extracted database of the stage before: the first reads the routed
# database, the second the first round's. Each round repairs what the round before left on its
# extracted parasitics, since the repair's own estimate of the new wires misses some of them.
set eco_round $::env(ECO_ROUND)
set eco_from [dict get {1 route 2 route_eco} $eco_round]
set eco_to [dict get {1 route_eco 2 route_eco2} $eco_round]
read_db $::env(FLOW_BUILD)/$eco_from.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so one extraction serves both corners.
read_spef -corner ss $::env(FLOW_BUILD)/$eco_from.spef
read_spef -corner ff $::env(FLOW_BUILD)/$eco_from.spef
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
source [file join [file dirname [info script]] clock_drivers.tcl]
puts "[upsize_clock_drivers 66.0] clock drivers resized"

# REPAIR
# Transitions first, then setup at SS and hold at both corners. The second pass's first round
# estimated setup at +0.2 ps and no transition misses, and its extraction read -35.9 ps and 55
# pins over 160 ps, so both repairs work to a margin: 20% of the transition limit and 30 ps of setup. The
# hold margin covers the same difference for hold.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -verbose
repair_timing -setup -setup_margin 30 -verbose -repair_tns 100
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
detailed_route -output_drc $::env(FLOW_BUILD)/${eco_to}_drc.rpt -droute_end_iter 40 -verbose 1

# FILLERS
filler_placement [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
check_placement -verbose

# SUPPLIES
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supplies

write_db $::env(FLOW_BUILD)/$eco_to.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/$eco_to.spef
read_spef -corner ss $::env(FLOW_BUILD)/$eco_to.spef
read_spef -corner ff $::env(FLOW_BUILD)/$eco_to.spef
set report_name $eco_to
source [file join [file dirname [info script]] stage_report.tcl]
