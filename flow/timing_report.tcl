set report [file join $::env(FLOW_BUILD) placed_timing.txt]

# The report is in functional mode as it is signed off, with scan_en and scan_mode at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "direction == input"]

report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CELLS AND VT MIX
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set table [open $report a]
puts $table "\nstandard cells $total (taps left out)"
dict for {vt count} $counts {
  puts $table [format "  %-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $table

# STAGE R
# Request registers through the bank arbiters to the macro address, enable and write pins.
report_checks -path_delay max -from [get_cells u_request.*] -to $macro_inputs -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report

# GRANT
# Bank arbiters into the registered grant, and the grant on to the lanes.
report_checks -path_delay max -from [get_cells {u_request.g_slot* u_request.pending_q*}] -to [get_pins u_request.granted_q*/D] -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -from [get_cells u_request.granted_q*] -format full_clock_expanded -digits 1 >> $report

# WORST PATHS BY UNIT
# Worst slack for each pair of start and end units, from the thousand worst endpoints.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(g_lane\\?\[\d+\\?\]|g_bank\\?\[\d+\\?\]|u_\w+)} $name -> unit]} {
    return [regsub -all {\\?\[\d+\\?\]} $unit {[*]}]
  }
  return [lindex [split $name /] 0]
}
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict incr endpoints $key
}
set table [open $report a]
puts $table "\nworst paths by unit (slack ps, endpoints among the 1000 worst)"
set rows {}
dict for {key value} $worst { lappend rows [list [lindex $value 0] $key [dict get $endpoints $key] {*}[lrange $value 1 2]] }
foreach row [lsort -real -index 0 $rows] {
  puts $table [format "%8.1f  %-40s %5d  %s -> %s" {*}$row]
}
close $table
