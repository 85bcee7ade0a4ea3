source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/route.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so one extraction serves both corners.
read_spef -corner ss $::env(FLOW_BUILD)/route.spef
read_spef -corner ff $::env(FLOW_BUILD)/route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# PLACEMENT BEFORE REPAIR
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Transitions first, then setup at SS and hold at both corners. The hold margin covers the
# difference between the repair's estimate of the new wires and their extraction.
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100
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
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_BUILD)/route_eco_drc.rpt -droute_end_iter 40 -verbose 1

# FILLERS
filler_placement [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
check_placement -verbose

# SUPPLIES
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supplies

write_db $::env(FLOW_BUILD)/route_eco.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/route_eco.spef
read_spef -corner ss $::env(FLOW_BUILD)/route_eco.spef
read_spef -corner ff $::env(FLOW_BUILD)/route_eco.spef
set report_name route_eco
source [file join [file dirname [info script]] stage_report.tcl]
