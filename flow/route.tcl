source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/cts.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals use M2 to M7 and the clock M4 to M7. Every layer keeps a quarter of its tracks back for
# the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(FLOW_BUILD)/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The global-route estimate is the one that follows the routed extraction. On the fifth pass's
# routed database (route.odb against its extraction route_vias.spef, runs/correlation.rst) it read
# setup -65.9 ps at SS against the extraction's -56.2 ps, hold at FF +7.5 ps against +3.1 ps, and
# 237 signal pins over 160 ps at SS against 453; the placement estimate read -30.1 ps, -5.1 ps and
# no pin over 160 ps. Layer resistance and capacitance scaled by 1.15 gave -113.0 ps and 734 pins,
# so the kit's figures stay and the repair keeps margins instead: 20% of the transition limit,
# 10 ps of setup and 15 ps of hold, of which the global-route estimate reads 4.4 ps too much.
#
# Setup is repaired here too, which the fifth pass did not do (setup fell from +9.6 ps after the
# clock tree to -56.2 ps at the routed extraction). Setup repair inside an incremental global
# route stopped with GRT-0229 (edge usage 65535) after 500 passes, so each of two passes repairs
# on the estimate of a full global route, legalizes, and routes globally again, which takes about
# three minutes; the second pass sees the first pass's new nets on their own global routes.
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -global_routing
  puts "repair pass $pass"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin 10 -verbose -repair_tns 100
  repair_timing -hold -hold_margin 15 -verbose
  detailed_placement
  global_route -congestion_iterations 30 -congestion_report_file $::env(FLOW_BUILD)/congestion_repair_$pass.rpt
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

# ANTENNAS
repair_antennas
check_antennas

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_BUILD)/route_drc.rpt -droute_end_iter 40 -verbose 1

# The routed database is kept before the fillers, so that a failure after routing costs no
# second route.
write_db $::env(FLOW_BUILD)/detailed_route.odb

# FILLERS
# Fillers carry no metal above the rails, so they go in after routing. Each gap takes a filler of
# its neighbours' Vt. Decaps are left out, because their shapes could come too close to the wires.
filler_placement [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
check_placement -verbose

# SUPPLIES
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supplies

write_db $::env(FLOW_BUILD)/route.odb

# REPORTS
# Extraction drops the router's patches from the database, so it comes after the database is
# written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/route.spef
read_spef -corner ss $::env(FLOW_BUILD)/route.spef
read_spef -corner ff $::env(FLOW_BUILD)/route.spef
set report_name route
source [file join [file dirname [info script]] stage_report.tcl]
