# DETAILED ROUTE OF THE CHANGED NETS, EVERY OTHER WIRE KEPT
# Sourced by the stages that repair a routed database (route_eco.tcl, final_eco.tcl), after
# global_route -end_incremental and check_guides. The nets that lost their wires are routed; the
# router keeps every other wire.
#
# The clock tree's non-default rules come off every net first. With them, the router reads the
# kept clock wires against the rules' wider spacing where they drop to the cell pins, beside the
# M1 and M2 rails: a detailed route of the unchanged second-round database (fifth pass) reported
# 752 metal-spacing violations on M1 and M2 at its first pass, 721 of them on clock nets, which it
# had not reported when it drew those wires and did not clear in its second pass. Without the
# rules the same trial started from 16 violations and ended at 0. Sign-off holds these nets to the
# LEF's spacing, as does the router without the rules; the kept clock wires keep the widths and
# spaces that they were drawn with.
proc route_changed_nets {block drc_report} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "non-default rules taken off $cleared nets"
  detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1
  # The route must end clean: the report lists every violation that is left.
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$violations > 0} {
    error "detailed route ended with $violations violations ($drc_report)"
  }
  puts "detailed route: 0 violations"
}
