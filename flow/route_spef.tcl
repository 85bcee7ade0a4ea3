source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/route.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]

# EXTRACTION
# The post-route repair reads this extraction, made the same way as its own rounds'.
source [file join [file dirname [info script]] extract.tcl]
extract_with_vias $::env(FLOW_BUILD)/route_vias.spef
read_spef -corner ss $::env(FLOW_BUILD)/route_vias.spef
read_spef -corner ff $::env(FLOW_BUILD)/route_vias.spef
set report_name route_vias
source [file join [file dirname [info script]] stage_report.tcl]
