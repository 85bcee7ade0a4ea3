# Stops the stage when a signal net with two pins or more has no global-route guides: the detailed
# route leaves such a net open and reports no violation for it.
proc check_guides {block} {
  set bare {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] signal nets have no global-route guides, [lrange $bare 0 4] among them"
  }
  puts "every signal net with two pins or more has guides"
}
