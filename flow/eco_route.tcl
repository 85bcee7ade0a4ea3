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
  # DRT-1231 (a pin without an access point) can stop the route on a pin of a net that lost its
  # wires (sixth pass: g_lane[5].u_lane.key_q[32]/SE, 2 minutes in). The other nets of that pin's
  # cell lose their wires too and the route starts again, its clock net as well once the same pin
  # stops it twice. The router's output is caught to find the pin, since the error names only the
  # message code.
  set blocked {}
  for {set attempt 0} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {!$failed} break
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    set inst_name [regsub {/[^/]+$} $pin_name {}]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error $message
    }
    set with_clock [expr {$pin_name in $blocked}]
    lappend blocked $pin_name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK" && !$with_clock} continue
      odb::dbWire_destroy [$net getWire]
      puts "DRT-1231 on $pin_name: [$net getName] is routed again"
    }
  }
  # The route must end clean: the report lists every violation that is left.
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$violations > 0} {
    error "detailed route ended with $violations violations ($drc_report)"
  }
  puts "detailed route: 0 violations"
}
