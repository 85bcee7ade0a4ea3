# DETAILED ROUTE OF THE CHANGED NETS, EVERY OTHER WIRE KEPT
# The held route below runs only with ECO_HELD_ROUTE=1 (flow/backend.mk); by default the ECO
# stages call plain_route, the route with every net free. In the run of make signoff at 71b07f4
# the held route's A0 failed sign-off on corner-to-corner spacing between its new wires and the
# held ones, which the router had not reported (runs/held_route.rst).
# Sourced by the ECO's detailed-route session (eco_detail.tcl), after the repair stages' global_route
# -end_incremental and check_guides. The nets that lost their wires are routed; every other wire
# is kept.
#
# The clock tree's non-default rules come off every net first. With them, the router reads the
# kept clock wires against the rules' wider spacing where they drop to the cell pins, beside the
# M1 and M2 rails: a detailed route of the unchanged second-round database (fifth pass) reported
# 752 metal-spacing violations on M1 and M2 at its first pass, 721 of them on clock nets, which it
# had not reported when it drew those wires and did not clear in its second pass. Without the
# rules the same trial started from 16 violations and ended at 0. Sign-off holds these nets to the
# LEF's spacing, as does the router without the rules; the kept clock wires keep the widths and
# spaces that they were drawn with.
#
# Kept wires held as special wiring. Given a routed database, the router works over the whole die
# in its first two passes whatever the number of unrouted nets: on the uninterrupted run at
# 4520e3b each ECO route took two passes of about 12 minutes at 14 threads and near 28 GB, for 38
# to 130 nets. Here every net that keeps its wires is turned, for the route, into a special net
# whose special wires are those wires, so that the router sees them as fixed metal and routes only
# the changed nets; afterwards the nets are made regular again, with their wires and guides as
# they were (runs/held_route.rst has the trials).
#
# The router cannot move a held wire. Where a kept wire crosses a pin of a changed cell, it would
# have to: on that run's last-ECO database a hold buffer sat under an M2 wire of another net, and
# one short stayed through 40 passes. So the route ends after 10 passes, and if violations are
# left the session fails after writing the kept nets that they name (or, where they name none and
# are 20 or fewer, the kept nets within reach of them) to ${eco_to}_rerouted.txt; the
# make recipe (eco_detail in flow/backend.mk) starts the session again, which takes those nets'
# wires off and routes them with the changed nets. Two things were tried in place of that and
# dropped. Freeing kept nets in the same session, with their wires, for the router to mend: the
# 142 to 734 nets with M2 metal near the changed cells' pins took the first pass to 145 to 210
# violations, against 54 with none freed, and a net freed after a first route stopped the router
# with DRT-0218, since that route had stored pin access without the pins of the held nets; taking
# the stored pin access of the masters off as well left a thousand pins without guides.
#
# The router's writer replaces or empties the wires of the nets that it read, held ones included:
# on the run at 6dcc5e6 a held net named in a short had no wire after the route, and in an earlier
# trial the check of the kept wires crashed on a held net's wire. So each held net's wire is
# detached from it for the route and attached again after it, which drops whatever the router
# wrote there, and the check compares the wire and its entry and shape counts with those read.
#
# The database's path iterator leaves out the router's patches (RECT), so they are read from a DEF
# (flow/def_patches.py) and held too. The access points that earlier routes stored are taken off
# before the route: with them in the database the router crashed while writing its own (in
# io::Writer::updateDbAccessPoints).
set ::eco_route_dir [file dirname [info script]]

proc route_changed_nets {block drc_report} {
  if {[info exists ::env(ECO_PLAIN_ROUTE)] && $::env(ECO_PLAIN_ROUTE)} {
    plain_route $block $drc_report
    return
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "non-default rules taken off $cleared nets"

  set start [clock seconds]
  set targets {}
  set wired {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL" && [[$net getWire] length] == 0} {
      # An empty wire is no wire: the router draws the net.
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend targets $net
      }
    } else {
      lappend wired $net
    }
  }
  read_kept_shapes $block $wired
  puts "held route: [llength $targets] nets to route, [llength $wired] kept, [expr {[clock seconds] - $start}] s"

  hold_nets $wired
  clear_access_points $block
  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
  release_nets $wired
  set named [violation_nets $block $drc_report]
  set violations [lindex $named 0]
  puts "held route: $violations violations, [expr {[clock seconds] - $start}] s"
  if {$violations == 0} {
    check_kept_wires $wired
    puts "detailed route: 0 violations"
    return
  }
  set kept {}
  foreach net [lindex $named 1] {
    if {[$net getWire] ne "NULL" && $net ni $targets} {
      lappend kept [$net getName]
    }
  }
  if {[llength $kept] == 0 && $violations <= 20} {
    set kept [nets_near_violations $block $drc_report $targets]
  }
  if {[llength $kept]} {
    set handle [open $::env(FLOW_BUILD)/$::env(ECO_TO)_rerouted.txt a]
    puts $handle [join $kept "\n"]
    close $handle
    puts "held route: kept nets to route again: [join $kept { }]"
  }
  error "held route: $violations violations left ($drc_report)"
}

# The route as this stage ran it before the held route: every net free, 40 passes at most.
proc plain_route {block drc_report} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1
  set violations [lindex [violation_nets $block $drc_report] 0]
  if {$violations > 0} {
    error "detailed route ended with $violations violations ($drc_report)"
  }
  puts "detailed route: 0 violations"
}

# Reads the shapes of every kept net's wires into ::kept_shapes(net): {layer x1 y1 x2 y2} for a
# segment or patch, {via tech_via x y x1 y1 x2 y2} for a via. Patches come from a DEF.
proc read_kept_shapes {block wired} {
  array unset ::kept_shapes
  array unset ::kept_prints
  array unset ::held_wires
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $wired {
    set shapes {}
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            error "held route: a block via in the wires of [$net getName]"
          }
          lassign [$shape getViaXY] x y
          lappend shapes [list via $via $x $y [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set ::kept_shapes($net) $shapes
    set ::kept_prints($net) [wire_print $net]
  }

  set def $::env(FLOW_BUILD)/eco_route_kept.def
  set patch_file $::env(FLOW_BUILD)/eco_route_patches.txt
  write_def $def
  exec python3 [file join $::eco_route_dir def_patches.py] $def $patch_file
  set tech [[ord::get_db] getTech]
  set handle [open $patch_file]
  set count 0
  while {[gets $handle line] >= 0} {
    # Net names keep the database's backslashes, so the line is split on blanks, not read as a list.
    lassign [regexp -all -inline {\S+} $line] name layer_name x1 y1 x2 y2
    set net [$block findNet $name]
    if {$net eq "NULL" || ![info exists ::kept_shapes($net)]} {
      error "held route: a patch of $name, which is no kept net"
    }
    set layer [$tech findLayer $layer_name]
    lappend ::kept_shapes($net) [list $layer $x1 $y1 $x2 $y2]
    incr count
  }
  close $handle
  file delete $def
  puts "held route: kept wires read, $count patches"
}

# Turns each net into a special net whose special wires are its kept shapes; its guides are kept
# aside, since the router reads a special net's guides as unconnected (DRT-0218).
proc hold_nets {nets} {
  array unset ::held_guides
  foreach net $nets {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $::kept_shapes($net) {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
    }
    set ::held_guides($net) $guides
    # The wire itself is taken off the net for the route and put back after it: the router's
    # writer replaces or empties the wires of the nets that it read, special ones included.
    set ::held_wires($net) [$net getWire]
    $::held_wires($net) detach
    $net setSpecial
  }
}

proc release_nets {nets} {
  set written 0
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      incr written
    }
    # attach takes off any wire that the router gave the net
    $::held_wires($net) attach $net
    foreach guide $::held_guides($net) {
      lassign $guide layer via_layer box congested to_term jumper
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsConnectedToTerm $to_term
      $new setIsJumper $jumper
    }
  }
  array unset ::held_guides
  puts "held route: [llength $nets] held nets given their wires back, $written of them had a wire from the router"
}

proc clear_access_points {block} {
  set count 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr count
  }
  foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
  }
  puts "held route: $count stored access points taken off"
}

# Kept nets within reach of violations that name no kept net (a changed net against a supply rail
# or a cell's pin, where the held wires around leave it no way in): the signal nets, clocks
# excepted, of every cell that a violation's box touches, and every kept net with a shape in that
# box grown by 0.1 um on any layer. On the run at 6dcc5e6 the post-route round's held route ended
# with 4 shorts on M2 that named only changed nets and supplies, and the stage fell back to the
# route with every net free.
proc nets_near_violations {block drc_report targets} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round(0.1 * $dbu)}]
  set boxes {}
  foreach {all x1 y1 x2 y2} [regexp -all -inline -line \
      {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    lappend boxes [list [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
      [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
  }
  if {[llength $boxes] == 0} {
    error "held route: no violation box read from $drc_report"
  }
  set near {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach b $boxes {
      lassign $b x1 y1 x2 y2
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend near $net
      }
    }
  }
  foreach net [array names ::kept_shapes] {
    foreach shape $::kept_shapes($net) {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - - - - sx1 sy1 sx2 sy2
      } else {
        lassign $shape - sx1 sy1 sx2 sy2
      }
      set hit 0
      foreach b $boxes {
        lassign $b x1 y1 x2 y2
        if {$sx2 < $x1 || $sx1 > $x2 || $sy2 < $y1 || $sy1 > $y2} continue
        set hit 1
        break
      }
      if {$hit} {
        lappend near $net
        break
      }
    }
  }
  set names {}
  foreach net [lsort -unique $near] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getWire] eq "NULL" || $net in $targets} continue
    lappend names [$net getName]
  }
  puts "held route: [llength $boxes] violations name no kept net; kept nets within reach: [llength $names]"
  return $names
}

# The violation count of a router report and the signal nets that its violations name.
proc violation_nets {block drc_report} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^violation type:} $text]
  set nets {}
  foreach {all names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach src [regexp -all -inline {\S+} $names] {
      if {![string match net:* $src]} continue
      set net [$block findNet [string range $src 4 end]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      lappend nets $net
    }
  }
  return [list $violations [lsort -unique $nets]]
}

# Every held net has its own wire back, with the entries and shapes that it was read with. The wire
# is not decoded after the route: an empty or lost wire must end the session with an error, not
# crash it as a path walk did in an earlier trial (signal 11 in dbWirePathItr::begin).
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire length] == 0} {
    return {}
  }
  return [list [$wire length] [$wire count]]
}

proc check_kept_wires {wired} {
  set changed {}
  set lost {}
  foreach net $wired {
    if {[llength [$net getSWires]] || [$net isSpecial]} {
      error "held route: [$net getName] is still special after the route"
    }
    set print [wire_print $net]
    if {$print eq {} || [$net getWire] ne $::held_wires($net)} {
      lappend lost [$net getName]
    } elseif {$print ne $::kept_prints($net)} {
      lappend changed [$net getName]
    }
  }
  if {[llength $lost]} {
    error "held route: [llength $lost] held nets lost their wires, [lrange $lost 0 4] among them"
  }
  puts "held route: [llength $wired] held nets checked by wire, entries and shapes, [llength $changed] changed"
  if {[llength $changed]} {
    error "held route: [llength $changed] held nets have other wires after the route, [lrange $changed 0 4] among them"
  }
}
