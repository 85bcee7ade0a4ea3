source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN LIST
set edges {north {} west {} south {}}
set list_file [open $pin_list]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge pin
  dict lappend edges $edge $pin
}
close $list_file

# TRACKS
# Origin, count and pitch of the layer's first track pattern across x or y.
proc track_grid {layer_name direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$direction eq "x"} {
    return [$grid getGridPatternX 0]
  }
  return [$grid getGridPatternY 0]
}

# Spreads the pins evenly between low and high, on the layer's tracks.
proc spread {pins low high origin pitch} {
  set count [llength $pins]
  set tracks [expr {int(($high - $low) / $pitch)}]
  set step [expr {max(1, $tracks / max(1, $count - 1))}]
  set first [expr {$origin + int(ceil(double($low - $origin) / $pitch)) * $pitch}]
  set used [expr {($count - 1) * $step * $pitch}]
  set first [expr {$first + (($high - $low - $used) / 2 / $pitch) * $pitch}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {$first + $i * $step * $pitch}]
  }
  return $places
}

set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [expr {round($pin_corner_keepout * $dbu)}]

# NORTH
lassign [track_grid $north_pin_layer x] origin count pitch
set places [spread [dict get $edges north] [expr {[$core xMin] + $keepout}] [expr {[$core xMax] - $keepout}] $origin $pitch]
foreach pin [dict get $edges north] x $places {
  place_pin -pin_name $pin -layer $north_pin_layer \
    -location [list [expr {$x / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
}

# WEST
# Beside the logic band, above the macros and their keep-out.
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] + round($macro_halo_y * $dbu))}]
  }
}
lassign [track_grid $west_pin_layer y] origin count pitch
set places [spread [dict get $edges west] $band_bottom [expr {[$core yMax] - $keepout}] $origin $pitch]
foreach pin [dict get $edges west] y [lreverse $places] {
  place_pin -pin_name $pin -layer $west_pin_layer \
    -location [list [expr {[$die xMin] / double($dbu)}] [expr {$y / double($dbu)}]] -force_to_die_boundary
}

# SOUTH
# Scan pins sit under the south-west logic column, west of the first macro and its keep-out.
set column_right [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set column_right [expr {min($column_right, [[$inst getBBox] xMin])}]
  }
}
set column_right [expr {$column_right - round($macro_halo_x * $dbu)}]
lassign [track_grid $south_pin_layer x] origin count pitch
set places [spread [dict get $edges south] [$core xMin] $column_right $origin $pitch]
foreach pin [dict get $edges south] x $places {
  place_pin -pin_name $pin -layer $south_pin_layer \
    -location [list [expr {$x / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary
}

write_db $::env(FLOW_BUILD)/pins.odb
