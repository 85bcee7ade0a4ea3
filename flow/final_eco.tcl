source [file join [file dirname [info script]] settings.tcl]

# LAST ECO ON THE ROUTED DATABASE: TRANSITION AND HOLD
# The post-route round (route_eco.tcl) repairs on the extraction of the main route and times the
# nets that it changes without wire, so its own extraction can show a few new misses. They are
# mended here, on that round's routed and extracted database, with every clock wire and every
# untouched net kept as it is: midpoint buffers for each net with a load over the transition
# target, a buffer in front of each endpoint under the hold target at either corner, and only the
# nets of the new buffers routed. With nothing to mend, no net is routed. Reads ${eco_from}.odb and
# .spef, writes ${eco_to}.odb and .spef.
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

# CLOCK SPREAD
# The core clock's flop arrivals must lie within 112 ps at SS (10% of the period). The tree
# builder balances gated against free branches on placement estimates, and on the sixth pass's
# routed extraction they spread over 161 ps: one flop at 472 ps behind a buffer that the clock
# net repair put in front of it alone, the flops behind the update engine's nested clock gate at
# 447 ps, and a few hundred flops on short branches near the clock port down to 311 ps. The
# extraction gives the arrivals exactly, so the spread is trimmed here, before the hold repair
# that follows. A buffer that drives one flop, where that flop is the latest by more than 10 ps,
# is taken out. Then every group of flops on one clock net that lies more than 100 ps ahead of
# the latest flop gets a buffer in front of it, one a round and three at most, and so does each
# macro clock pin more than 25 ps ahead of the mean flop arrival. The buffer is sized by its
# loads (BUFx4 up to 6, BUFx6f up to 14, BUFx8 above), for the clock transition limit.
source [file join [file dirname [info script]] clock_tree.tcl]
set spread_target 100.0
set macro_early 25.0
set rerouted_clock_nets {}

proc core_flop_arrivals {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[clock_source $iterm] ne "core_clk"} continue
    lappend found [list $iterm [pin_arrival $iterm]]
  }
  return [lsort -real -index 1 $found]
}

for {set round 0} {$round < 3} {incr round} {
  set arrivals [core_flop_arrivals]
  lassign [lindex $arrivals end] last_iterm last_time
  set next_time [lindex $arrivals end-1 1]
  if {$last_time - $next_time <= 10.0} break
  set net [$last_iterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} break
  set input_net [[$driver findITerm A] getNet]
  set driver_name [$driver getName]
  $last_iterm disconnect
  $last_iterm connect $input_net
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict set rerouted_clock_nets [$input_net getName] $input_net
  puts [format "%s: %.1f ps, %.1f ps after the next flop; its own buffer %s taken out, now %.1f ps" \
    [[$last_iterm getInst] getName] $last_time [expr {$last_time - $next_time}] $driver_name \
    [pin_arrival $last_iterm]]
}

set dbu [$block getDbUnitsPerMicron]
set clock_buffers 0
proc lift_sinks {iterms} {
  global dbu clock_buffers
  set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / $dbu}]
    set y [expr {$y + double($pin_y) / $dbu}]
  }
  set count [llength $iterms]
  set master [expr {$count > 14 ? "BUFx8_ASAP7_75t_L" : $count > 6 ? "BUFx6f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $master -load_pins $pins \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] \
    -buffer_name clock_eco_$clock_buffers -net_name clock_eco_${clock_buffers}_net
  incr clock_buffers
}

set arrivals [core_flop_arrivals]
set floor [expr {[lindex $arrivals end 1] - $spread_target}]
puts [format "core_clk: flops from %.1f to %.1f ps, floor %.1f ps" [lindex $arrivals 0 1] [lindex $arrivals end 1] $floor]
for {set round 0} {$round < 3} {incr round} {
  set early {}
  foreach entry [core_flop_arrivals] {
    lassign $entry iterm time
    if {$time >= $floor} break
    dict lappend early [$iterm getNet] $iterm
  }
  if {![dict size $early]} break
  puts "round $round: [llength [concat {*}[dict values $early]]] flops on [dict size $early] clock nets under the floor"
  dict for {net iterms} $early {
    lift_sinks $iterms
  }
}

set means [mean_flop_arrivals]
for {set round 0} {$round < 3} {incr round} {
  set lifted 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set offset [expr {[pin_arrival $iterm] - [dict get $means core_clk]}]
    if {$offset >= -$macro_early} continue
    puts [format "%s: %.1f ps from the mean flop arrival" [$inst getName] $offset]
    lift_sinks [list $iterm]
    incr lifted
  }
  if {!$lifted} break
}
set arrivals [core_flop_arrivals]
puts [format "%d clock buffers; core_clk flops from %.1f to %.1f ps, spread %.1f ps (new nets without wire)" \
  $clock_buffers [lindex $arrivals 0 1] [lindex $arrivals end 1] [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]]
foreach net [$block getNets] {
  if {[string match clock_eco_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TRANSITION
# The same midpoint buffers in clusters as in the post-route round (route_eco_wires.tcl): loads
# over 150 ps at SS, at most 12 loads within 40 um to a BUFx6f.
set midpoint_prefix slew_eco
source [file join [file dirname [info script]] route_eco_wires.tcl]
set slew_buffers $midpoint_buffers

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
# New and changed cells keep a site clear on each side, so that they take no pin access from
# their locked neighbours.
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend moving [$inst getName]
  }
}
if {[llength $moving]} {
  set_placement_padding -instances [lmap name $moving {sta::find_instance $name}] -left 1 -right 1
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
dict for {name net} $rerouted_clock_nets {
  dict set touched $name $net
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

write_db $::env(FLOW_BUILD)/${eco_to}_global.odb

# The detailed route, fill and extraction run in a session of their own (eco_detail.tcl), which the
# make recipe starts again when the router stops on a pin without access. With nothing mended, no
# net lacks wires there and nothing is routed.
