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
# Transitions and hold are repaired here, setup is not. Setup repair inside the incremental
# global route stopped with GRT-0229 (edge usage 65535) after 500 passes. The hold margin is
# 15 ps because the first routed database lost up to 48 ps of hold against these estimates.
# What remains is repaired after detailed routing.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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
