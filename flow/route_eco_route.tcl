source [file join [file dirname [info script]] settings.tcl]

# DETAILED ROUTE AFTER THE POST-ROUTE REPAIR
# Reads ${eco_to}_global.odb, which route_eco.tcl wrote after its global route. The router can stop
# with DRT-1231 on a pin that a moved or new neighbour left without an access point, on a net that
# kept its wires. This script then writes those pins to ${eco_to}_noaccess.txt and exits with
# status 3; the make rule starts it again in a new session, which takes the wires off those pins'
# nets as well before it routes. A retry in the same session, after the router had stopped, left
# 1,005 violations that 40 iterations did not reduce.
set eco_round $::env(ECO_ROUND)
set eco_to [dict get {1 route_eco 2 route_eco2} $eco_round]
read_db $::env(FLOW_BUILD)/${eco_to}_global.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set noaccess_file $::env(FLOW_BUILD)/${eco_to}_noaccess.txt
set noaccess {}
if {[file exists $noaccess_file]} {
  set channel [open $noaccess_file]
  set noaccess [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach name $noaccess {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "pin $name: no such instance"
  }
  set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "[$net getName] is routed again, for $name"
}

utl::redirectStringBegin
set failed [catch {detailed_route -output_drc $::env(FLOW_BUILD)/${eco_to}_drc.rpt -droute_end_iter 40 -verbose 1} error]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$failed} {
  set pins [lmap {line name} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
    set name
  }]
  if {![llength $pins]} {
    error $error
  }
  set channel [open $noaccess_file a]
  puts $channel [join $pins "\n"]
  close $channel
  puts "DRT-1231 on [llength $pins] pins, written to $noaccess_file"
  exit 3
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
