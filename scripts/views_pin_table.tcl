read_db $::env(PIN_TABLE_ODB)
set edge north
if {[info exists ::env(PIN_TABLE_EDGE)]} {
  set edge $::env(PIN_TABLE_EDGE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# PIN LIST
set pins {}
set list_file [open [file join [file dirname [info script]] .. flow pins.txt]]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[lindex $line 0] eq $edge} {
    lappend pins [lindex $line 1]
  }
}
close $list_file
if {![llength $pins]} {
  error "no $edge pins in the pin list"
}

# TABLE
# Offsets on the north and south edges count from the west edge of the die, and on the west edge
# from its south edge, to the centre of the pin.
set rule [format "%s  %s  %s  %s" [string repeat = 4] [string repeat = 20] [string repeat = 5] [string repeat = 11]]
puts $rule
puts [format "%-4s  %-20s  %-5s  %s" # pin layer "offset (um)"]
puts $rule
set position 0
foreach pin $pins {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    error "$pin is not a port of the block"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$edge eq "west"} {
    set offset [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
  } else {
    set offset [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
  }
  incr position
  puts [format "%-4d  %-20s  %-5s  %.3f" $position $pin [[$box getTechLayer] getName] $offset]
}
puts $rule
