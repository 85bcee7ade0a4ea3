set report [file join $::env(FLOW_BUILD) ${report_name}_timing.txt]

# The report is in functional mode as it is signed off, with scan_en and scan_mode at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# SLACK BY CORNER
set table [open $report w]
foreach corner [sta::scenes] {
  puts $table [format "%-7s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
    [expr {1e12 * [sta::worst_slack_scene $corner min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
}
close $table

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# CLOCK NET TRANSITION
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set worst_clock_slew 0.0
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock"] {
    set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
  }
  set table [open $report a]
  puts $table [format "worst transition at a clock pin %.1f ps" $worst_clock_slew]
  close $table
}

report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
foreach corner [sta::scenes] {
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 >> $report
}
