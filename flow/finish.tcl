source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/route_eco2.odb
source [file join [file dirname [info script]] libraries.tcl]

# FINAL VIEWS
# Fillers and taps carry no logic and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog -remove_cells $physical_only $::env(FLOW_BUILD)/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/final.spef
