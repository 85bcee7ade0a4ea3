# NOT PART OF THE BUILD YET. No make target calls this stage. Its first trial (fourth pass, as
# flow/hold_eco.tcl, hold only) put 8 buffers in, and its detailed route on top of the kept wires
# stood at 700 violations at 70% of the first pass after 30 minutes, when it was stopped. The
# cause was found in the fifth pass (runs/backend_fifth_pass.rst): the router reads kept clock
# wires against their non-default rule, see DETAILED ROUTE below.
source [file join [file dirname [info script]] settings.tcl]

# LAST ECO ON THE ROUTED DATABASE: TRANSITION AND HOLD
# The post-route rounds route every net again, the clock nets too, and that moves clock arrivals:
# in the fourth pass the wire from clkbuf_leaf_20_core_clk to lane 12's lookup gate went from
# 29.7 fF to 19.2 fF when the first round routed it again, and the launch clock of
# g_lane[12].u_lane.key_q[57] arrived 24.8 ps earlier at FF than the repair had timed it. So the
# last misses are mended here, on the second round's routed and extracted database, with every
# clock wire and every untouched net kept as it is: a midpoint buffer for each net with a load
# over the transition target, a buffer in front of each endpoint under the hold target at either
# corner, and only the nets of the new buffers routed. Reads ${eco_from}.odb and .spef, writes
# ${eco_to}.odb and .spef.
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $::env(FLOW_BUILD)/$eco_from.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
read_spef -corner ss $::env(FLOW_BUILD)/$eco_from.spef
read_spef -corner ff $::env(FLOW_BUILD)/$eco_from.spef
# The constraints follow the extraction, as in sign-off (see route_eco.tcl).
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The target leaves 3 ps for the difference between this extraction and sign-off's (1.1 ps at
# FF in the third pass) and for the new buffers' short wires. An endpoint is buffered only where
# its setup slack at SS keeps 40 ps after the buffer (a BUFx2 at SS takes about 25 ps).
set hold_target 3.0
set setup_floor 40.0
set hold_master BUFx2_ASAP7_75t_R

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# TRANSITION
# A load over 150 ps at SS (10 ps under the limit, for the difference between this extraction
# and sign-off's) gets a buffer halfway between its net's driver and the centre of the net's slow
# loads, whatever the driver's own transition. In the fifth pass the two loads of net11941 read
# 186 ps at the end of 53 um of wire from a BUFx3 whose own output was at 122 ps, and a faster Vt
# of the same BUFx3 (no wire changed) gave 175 ps; the wire alone accounts for about 140 ps, so
# the wire is split, as in the second round (route_eco_wires.tcl). A net with more than 12 slow
# loads is left and reported, as one BUFx6f is sized for at most 12.
set slew_target 150.0
set slew_master BUFx6f_ASAP7_75t_R
set slew_loads_max 12
set slow {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
  if {[get_property $pin is_clock]} continue
  if {[get_property $pin slew_max] <= $slew_target} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict lappend slow [get_full_name $net] $pin
}
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
set slew_left {}
dict for {net_name pins} $slow {
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
  if {[llength $driver] != 1 || [llength $pins] > $slew_loads_max} {
    lappend slew_left $net_name
    puts "$net_name: [llength $pins] slow loads, left"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
  set xs 0.0
  set ys 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {($x0 + $xs / [llength $pins]) / 2.0 / $dbu}]
  set y [expr {($y0 + $ys / [llength $pins]) / 2.0 / $dbu}]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  set label "slew_eco_$slew_buffers"
  insert_buffer -buffer_cell $slew_master -load_pins $pins -location [list $x $y] \
    -buffer_name $label -net_name ${label}_net
  puts [format "%s: %d slow loads up to %.1f ps, buffer %s at (%.1f, %.1f)" $net_name \
    [llength $pins] $worst $label $x $y]
  incr slew_buffers
}
puts "$slew_buffers transition buffers, [llength $slew_left] nets left"

# HOLD
set inserted 0
set skipped {}
for {set pass 0} {$pass < 3} {incr pass} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $ends $name] || $name in $skipped} continue
    dict set ends $name [list $pin [get_property $path slack]]
  }
  if {![dict size $ends]} break
  puts "pass $pass: [dict size $ends] endpoints under $hold_target ps of hold"
  dict for {name entry} $ends {
    lassign $entry pin slack
    if {[get_property $pin is_port]} {
      lappend skipped $name
      puts [format "%s: %.1f ps of hold, an output port, left" $name $slack]
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $setup_floor} {
      lappend skipped $name
      puts [format "%s: %.1f ps of hold, %.1f ps of setup, left" $name $slack $setup]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set label "hold_eco_$inserted"
    insert_buffer -buffer_cell $hold_master -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $label -net_name ${label}_net
    puts [format "%s: %.1f ps of hold, %.1f ps of setup, buffer %s" $name $slack $setup $label]
    incr inserted
  }
}
puts "$inserted hold buffers, [llength $skipped] endpoints left"

# Only the new buffers move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[string match *_eco_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of the new buffers lose their wires; every other wire stays.
set touched {}
foreach inst [$block getInsts] {
  if {![string match *_eco_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets are routed again"
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/congestion_$eco_to.rpt
source [file join [file dirname [info script]] guides.tcl]
check_guides $block

# DETAILED ROUTE
# The clock tree's non-default rules come off every net first. With them, the router reads the
# kept clock wires against the rules' wider spacing where they drop to the cell pins, beside the
# M1 and M2 rails: a detailed route of the unchanged second-round database (fifth pass) reported
# 752 metal-spacing violations on M1 and M2 at its first pass, 721 of them on clock nets, which
# it had not reported when it drew those wires and did not clear in its second pass. Sign-off
# holds these nets to the LEF's spacing, as does the router without the rules; the kept clock
# wires keep the widths and spaces that they were drawn with.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rules taken off $cleared nets"
detailed_route -output_drc $::env(FLOW_BUILD)/${eco_to}_drc.rpt -droute_end_iter 40 -verbose 1
set report [open $::env(FLOW_BUILD)/${eco_to}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "detailed route ended with $violations violations ($::env(FLOW_BUILD)/${eco_to}_drc.rpt)"
}
puts "detailed route: 0 violations"

# FILLERS AND SUPPLIES
filler_placement [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
check_placement -verbose
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supplies
write_db $::env(FLOW_BUILD)/$eco_to.odb

# REPORTS
source [file join [file dirname [info script]] extract.tcl]
extract_with_vias $::env(FLOW_BUILD)/$eco_to.spef
read_spef -corner ss $::env(FLOW_BUILD)/$eco_to.spef
read_spef -corner ff $::env(FLOW_BUILD)/$eco_to.spef
set report_name $eco_to
source [file join [file dirname [info script]] stage_report.tcl]
