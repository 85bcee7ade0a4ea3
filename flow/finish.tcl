source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/final_eco.odb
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
source [file join [file dirname [info script]] extract.tcl]
extract_with_vias $::env(FLOW_BUILD)/final.spef
