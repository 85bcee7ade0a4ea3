# RESISTIVE WIRES
# Sourced by route_eco.tcl in the second post-route round, on the first round's extraction, with
# $block set. A load pin over 150 ps at SS whose driver's own output is under 60% of that loses its
# transition along the wire, which a larger driver does not mend. The repair that follows sees its
# new nets without wire and took such nets for mended: in the third pass wire14928/A read 333.6 ps
# before the first round and 302.9 ps after it, at the end of 56 um of wire from a BUFx6f. Each
# such net gets one buffer halfway between its driver and the centre of its slow loads, on the
# extracted parasitics and before any other change. insert_buffer appends a number to the names
# given.
set midpoint_master BUFx4_ASAP7_75t_R
set slow_loads {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
  if {[get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew <= 150.0} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  if {[get_property $driver slew_max] >= 0.6 * $slew} continue
  dict lappend slow_loads [get_full_name $net] $pin
}
set midpoint_buffers 0
dict for {net_name pins} $slow_loads {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  set driver_term [sta::sta_to_db_pin $driver]
  lassign [$driver_term getAvgXY] found x0 y0
  set xs 0.0
  set ys 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($x0 + $xs / [llength $pins]) / 2.0 / $dbu}]
  set y [expr {($y0 + $ys / [llength $pins]) / 2.0 / $dbu}]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  set label "midpoint_$midpoint_buffers"
  insert_buffer -buffer_cell $midpoint_master -load_pins $pins -location [list $x $y] \
    -buffer_name $label -net_name ${label}_net
  puts [format "%s: %d loads up to %.1f ps, buffer %s at (%.1f, %.1f)" $net_name [llength $pins] \
    $worst $label $x $y]
  incr midpoint_buffers
}
puts "$midpoint_buffers midpoint buffers"
