source [file join [file dirname [info script]] settings.tcl]

# DETAILED ROUTE AFTER THE POST-ROUTE REPAIR
# Reads ${eco_to}_global.odb, which route_eco.tcl wrote after its global route, and routes every
# net again in detail from its global-route guides. Routed on top of the wires that the repair had
# kept, the third pass stayed at about 1,000 violations for 40 iterations, most of them metal
# spacing of clock nets to the M1 and M2 rails on nets that the repair had not touched; the
# router's own check of the routed database (drt::check_drc) found none of that kind in the
# densest 20 um window of them. The router also stopped twice on the same two untouched pins
# without access (DRT-1231), and a retry in the same session did not converge.
set eco_round $::env(ECO_ROUND)
set eco_to [dict get {1 route_eco 2 route_eco2} $eco_round]
read_db $::env(FLOW_BUILD)/${eco_to}_global.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Every wire goes; the guides stay.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$destroyed nets are routed again from their guides"

detailed_route -output_drc $::env(FLOW_BUILD)/${eco_to}_drc.rpt -droute_end_iter 40 -verbose 1

# The route must end clean: the report lists every violation that is left.
set report [open $::env(FLOW_BUILD)/${eco_to}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "detailed route ended with $violations violations ($::env(FLOW_BUILD)/${eco_to}_drc.rpt)"
}
puts "detailed route: 0 violations"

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
# The constraints follow the extraction, as in sign-off, so that the ports' reference register
# is chosen on the extracted clock nets.
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
set report_name $eco_to
source [file join [file dirname [info script]] stage_report.tcl]
