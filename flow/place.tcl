source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/global_place.odb
source [file join [file dirname [info script]] libraries.tcl]
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] read_constraints.tcl]

# TIE CELLS
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR AT SS
repair_timing -setup -verbose

# Timing repair moves and resizes cells, so transitions are checked once more.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
# Tie cells and repair buffers join the supply nets here.
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supplies

write_db $::env(FLOW_BUILD)/placed.odb

# REPORTS
source [file join [file dirname [info script]] timing_report.tcl]
