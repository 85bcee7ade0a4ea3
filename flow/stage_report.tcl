set report [file join $::env(FLOW_BUILD) ${report_name}_timing.txt]

# TRANSITIONS
# Checked before the scan ports are held, since OpenSTA gives a held net no real transition.
set table [open $report w]
close $table
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# SLACK BY CORNER
# Slack is in functional mode as it is signed off, with scan_en and scan_mode at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set table [open $report a]
foreach corner [sta::scenes] {
  puts $table [format "%-7s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
    [expr {1e12 * [sta::worst_slack_scene $corner min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
}
close $table

# CLOCK NET TRANSITION
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set worst_clock_slew 0.0
  set worst_clock_pin ""
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock"] {
    if {[get_property $pin slew_max] > $worst_clock_slew} {
      set worst_clock_slew [get_property $pin slew_max]
      set worst_clock_pin [get_full_name $pin]
    }
  }
  set table [open $report a]
  puts $table [format "worst transition at a clock pin %.1f ps (%s)" $worst_clock_slew $worst_clock_pin]
  close $table
}

report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
foreach corner [sta::scenes] {
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 >> $report
}
