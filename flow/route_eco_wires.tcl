# RESISTIVE WIRES
# Sourced by route_eco.tcl and final_eco.tcl on an extracted routed database, with $block set. A
# load pin over 150 ps at SS (10 ps under the limit, for the difference between this extraction
# and sign-off's) gets a buffer, whatever its driver's own transition. Until the fifth pass only
# loads whose driver's own output was under 60% of theirs counted, as resistive wires, and the two
# loads of net11941 read 186 ps at sign-off at the end of 53 um of wire from a BUFx3 whose own
# output was at 122 ps (66%); a faster Vt of the same BUFx3, no wire changed, gave 175 ps, so the
# wire needs splitting there too, and a larger driver does not mend it. The repair that follows sees its
# new nets without wire and took such nets for mended: in the third pass wire14928/A read 333.6 ps
# before the first round and 302.9 ps after it, at the end of 56 um of wire from a BUFx6f.
#
# The slow loads of such a net are split into clusters, and each cluster gets one buffer halfway
# between the net's driver and the cluster's centre, on the extracted parasitics and before any
# other change. In the fourth pass each net took one BUFx4 for all its slow loads: on the scan
# enable nets that was up to 37 loads, and midpoint_917021/Y read 190.1 ps at SS at sign-off with
# 114 scan-enable pins behind such buffers over 160 ps, since the repair timed the new nets without
# wire, as it times every net that it changes, and took a BUFx4 with 37 loads for mended. With no
# wire counted by the repair, the buffers are sized here, by the loads that they get: a cluster
# holds at most 12 loads within 40 um of half perimeter, and its buffer is a BUFx6f, which has one
# and a half times the BUFx4's drive for a third of its loads. insert_buffer appends a number to
# the names given.
set midpoint_master BUFx6f_ASAP7_75t_R
set cluster_loads 12
set cluster_span 40.0
if {![info exists midpoint_prefix]} {
  set midpoint_prefix midpoint
}
if {![info exists midpoint_limit]} {
  set midpoint_limit 150.0
}

# Returns the pin's location in um.
proc pin_location {pin dbu} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Splits a list of {pin x y ...} into clusters of at most $limit loads within $span um of half
# perimeter, halving at the median of the longer side of their bounding box.
proc split_loads {loads limit span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $span} {
    return [list $loads]
  }
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]]
}

set slow_loads {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
  if {[get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $midpoint_limit} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  dict lappend slow_loads [get_full_name $net] [list $pin $slew]
}
set dbu [$block getDbUnitsPerMicron]
set midpoint_buffers 0
set midpoint_nets 0
# Each load is {pin x y slew}, its slew read before any buffer goes in.
dict for {net_name slow} $slow_loads {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  lassign [pin_location $driver $dbu] x0 y0
  set loads [lmap load $slow {list [lindex $load 0] {*}[pin_location [lindex $load 0] $dbu] [lindex $load 1]}]
  set clusters [split_loads $loads $cluster_loads $cluster_span]
  foreach cluster $clusters {
    set cluster_pins [lmap load $cluster {lindex $load 0}]
    set xs 0.0
    set ys 0.0
    foreach load $cluster {
      set xs [expr {$xs + [lindex $load 1]}]
      set ys [expr {$ys + [lindex $load 2]}]
    }
    set x [expr {($x0 + $xs / [llength $cluster]) / 2.0}]
    set y [expr {($y0 + $ys / [llength $cluster]) / 2.0}]
    set worst [tcl::mathfunc::max {*}[lmap load $cluster {lindex $load 3}]]
    set label "${midpoint_prefix}_$midpoint_buffers"
    insert_buffer -buffer_cell $midpoint_master -load_pins $cluster_pins -location [list $x $y] \
      -buffer_name $label -net_name ${label}_net
    puts [format "%s: %d of %d slow loads up to %.1f ps, buffer %s at (%.1f, %.1f)" $net_name \
      [llength $cluster_pins] [llength $slow] $worst $label $x $y]
    incr midpoint_buffers
  }
  incr midpoint_nets
}
puts "$midpoint_buffers midpoint buffers on $midpoint_nets nets"
