source [file join [file dirname [info script]] settings.tcl]

# LAST ECO ON THE ROUTED DATABASE: TRANSITION AND HOLD
# The post-route round (route_eco.tcl) repairs on the extraction of the main route and times the
# nets that it changes without wire, so its own extraction can show a few new misses. They are
# mended here, on that round's routed and extracted database, with every clock wire and every
# untouched net kept as it is: midpoint buffers for each net with a load over the transition
# target, a buffer in front of each endpoint under the hold target at either corner, and only the
# nets of the new buffers routed. With nothing to mend, no net is routed. Reads ${eco_from}.odb and
# .spef, writes ${eco_to}_global.odb. B0 runs it as its second round on its own extraction, with
# its own constraints (ECO_FUNC_SDC), its transition target (ECO_SLEW_TARGET) and the clock tree
# left as it is (ECO_CLOCK=0).
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $::env(FLOW_BUILD)/$eco_from.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
read_spef -corner ss $::env(FLOW_BUILD)/$eco_from.spef
read_spef -corner ff $::env(FLOW_BUILD)/$eco_from.spef
# The constraints follow the extraction, as in sign-off (see route_eco.tcl).
set ::clock_tree_built 1
if {[info exists ::env(ECO_FUNC_SDC)]} {
  set func_sdc $::env(ECO_FUNC_SDC)
}
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A0's target is the plan's 15 ps (Digne-LPM plan, Routing and repair), for the difference between
# this extraction and sign-off's, the new buffers' short wires and the detailed route that follows,
# which frees every net. B0's second round sets its own (ECO_HOLD_TARGET, flow/eco.mk). An endpoint
# is buffered only where its setup slack at SS keeps 40 ps after the buffer (a BUFx2 at SS takes
# about 25 ps).
set hold_target 15.0
if {[info exists ::env(ECO_HOLD_TARGET)]} {
  set hold_target $::env(ECO_HOLD_TARGET)
}
set setup_floor 40.0
set hold_master BUFx2_ASAP7_75t_R

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

source [file join [file dirname [info script]] clock_tree.tcl]
set resized_clock_drivers {}
set rerouted_clock_nets {}
if {![info exists ::env(ECO_CLOCK)] || $::env(ECO_CLOCK)} {
  # CLOCK DRIVERS
  # The post-route round's trim buffers are sized by their loads on nets without wire. On the
  # sixth pass's extraction the three in front of macro clock pins read 83.8 to 84.8 ps at their
  # own outputs at SS (BUFx4), against 80 ps. Every clock driver whose own output is over 66 ps
  # takes the next size up here, on the extraction, and is legalized and routed with the new cells.
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew <= 66.0} continue
      set master [[$inst getMaster] getName]
      set next [clock_next_size $master]
      if {$next eq ""} {
        puts [format "clock driver %s: %.1f ps, %s has no larger size" [$inst getName] $slew $master]
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $next]
      puts [format "clock driver %s: %.1f ps, %s becomes %s" [$inst getName] $slew $master $next]
      dict set resized_clock_drivers [$inst getName] $inst
    }
  }
  puts "[dict size $resized_clock_drivers] clock drivers resized by their own output"

  # CLOCK SPREAD
  # The post-route round trims it (clock_trim.tcl); this takes what its own extraction still shows.
  source [file join [file dirname [info script]] clock_trim.tcl]
  lassign [trim_clock_spread clock_eco] clock_buffers rerouted_clock_nets
} else {
  puts "the clock tree is kept as it is"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TRANSITION
# The same midpoint buffers in clusters as in the post-route round (route_eco_wires.tcl): loads
# over 150 ps at SS (B0: 110 ps), at most 12 loads within 40 um to a BUFx6f.
set midpoint_prefix slew_eco
if {[info exists ::env(ECO_SLEW_TARGET)]} {
  set midpoint_limit $::env(ECO_SLEW_TARGET)
}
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
  if {![dict exists $start_names [$inst getName]] || [dict exists $resized_clock_drivers [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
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
  if {[dict exists $start_names [$inst getName]] && ![dict exists $resized_clock_drivers [$inst getName]]} continue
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
