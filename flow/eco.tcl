source [file join [file dirname [info script]] settings.tcl]

# BASE REVISION
set build $::env(FLOW_BUILD)
read_db $::env(ECO_ODB)
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
read_spef -corner ss $::env(ECO_SPEF)
read_spef -corner ff $::env(ECO_SPEF)

# The constraints are read after the extraction, so that the port budgets count from the clock
# arrivals on extracted wires, as in sign-off.
set ::clock_tree_built 1
set func_sdc [file join [file dirname [info script]] .. constraints digne_lpm_eco_func.sdc]
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The base placement, standard cells only, for the legalization and the budget.
set physical_only {^(FILLER|TAPCELL|DECAP)}
set start {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $physical_only [$master getName]]} continue
  dict set start [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
set budget [expr {int(0.04 * [dict size $start])}]
puts "[dict size $start] standard cells in the base revision, at most $budget touched"

# Clock nets and the cells on them stay as they are.
source [file join [file dirname [info script]] clock_tree.tcl]
set clock_net_names {}
foreach net [clock_nets] {
  dict set clock_net_names [$net getName] 1
}
puts "[dict size $clock_net_names] clock nets kept"

# PROCEDURES
# Returns {net {{pin slew} ...}} for the signal loads over the target on nets with one driver,
# by the timer's net names.
proc slow_loads {target} {
  global clock_net_names
  set found {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $target} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $clock_net_names [[sta::sta_to_db_net $net] getName]]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==output"]] != 1} continue
    dict lappend found [get_full_name $net] [list $pin $slew]
  }
  return $found
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Returns the pin's location in um.
proc pin_location {pin} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Returns the cell that drives the pin. insert_buffer appends a number to the name that it is
# given, so a new buffer is found by its load.
proc new_driver {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
}

# Splits a list of {pin x y slew} into clusters of at most $limit loads within $span um of half
# perimeter, halving at the median of the longer side of their bounding box.
proc split_loads {loads limit span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ([llength $loads] <= $limit && $width + $height <= $span)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]]
}

# Legalizes the named cells with every other placed cell locked, so that no neighbour moves. The
# named cells keep a site clear on each side, so that they take no pin access from their locked
# neighbours.
proc legalize {names} {
  global block
  set moving {}
  foreach name $names {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "[llength $locked] cells locked, [llength $names] legalized"
  set_placement_padding -instances [get_cells $names] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Returns the standard cells that are new, resized or moved since the base revision.
proc touched_cells {} {
  global block start physical_only
  set touched {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $physical_only [$master getName]]} continue
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    lappend touched $inst
  }
  return $touched
}

# Returns {name net} for the signal nets of the given cells. A clock net among them would mean
# that a clock cell changed, which stops the stage.
proc cell_nets {cells} {
  global clock_net_names
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $clock_net_names [$net getName]]} {
        error "[$inst getName] is on clock net [$net getName]"
      }
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Times the given nets on estimates and every other net on the base extraction. The timer keeps
# the parasitics of one file only, so both go into one SPEF: the base extraction without the given
# nets, then the estimates' sections for them, from the first source that has the net (in a trial
# the global-route estimates lacked 632 of 1,425 changed nets). The two writers escape names differently and
# write other units (pF and ohm against fF and kohm), so names are compared without their
# backslashes and the estimates are scaled to the base's units.
proc read_estimates {sources nets path} {
  set names {}
  dict for {name net} $nets {
    dict set names [string map {\\ {}} $name] 1
  }
  set unit_scale {PF 1e-12 FF 1e-15 OHM 1.0 KOHM 1e3}
  set merged [open $path w]

  set keys {}
  set skipping 0
  set base [open $::env(ECO_SPEF)]
  while {[gets $base line] >= 0} {
    if {$skipping} {
      if {[string match {[*]END*} $line]} {
        set skipping 0
      }
      continue
    }
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name] && [dict exists $names [string map {\\ {}} $name]]} {
      dict set keys $key 1
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key] && ([dict exists $keys $key] || [dict exists $names [string map {\\ {}} $key]])} {
      set skipping 1
      continue
    } elseif {[regexp {^\*(C|R)_UNIT (\S+) (\S+)} $line -> kind number unit]} {
      dict set base_units $kind [expr {$number * [dict get $unit_scale $unit]}]
    }
    puts $merged $line
  }
  close $base

  # The estimates are written once for each corner, with its name before the suffix, and are the
  # same at both, since the kit has one set of wire figures.
  set copied {}
  foreach source $sources {
    set raw [file rootname $path]_raw
    file delete {*}[glob -nocomplain ${raw}*.spef]
    estimate_parasitics -$source -spef_file $raw.spef
    set estimate [open [lindex [lsort [glob ${raw}*.spef]] 0]]
    set copying 0
    set section ""
    while {[gets $estimate line] >= 0} {
      if {[regexp {^\*(C|R)_UNIT (\S+) (\S+)} $line -> kind number unit]} {
        dict set factors $kind [expr {$number * [dict get $unit_scale $unit] / [dict get $base_units $kind]}]
      } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> name total]} {
        set plain [string map {\\ {}} $name]
        set copying [expr {[dict exists $names $plain] && ![dict exists $copied $plain]}]
        if {$copying} {
          dict set copied $plain $source
          puts $merged "*D_NET $name [expr {$total * [dict get $factors C]}]"
        }
        continue
      }
      if {!$copying} continue
      regexp {^[*](CAP|RES|CONN)} $line -> section
      if {$section in {CAP RES} && [regexp {^([0-9]+ .*) (\S+)$} $line -> head value]} {
        set line "$head [expr {$value * [dict get $factors [string index $section 0]]}]"
      }
      puts $merged $line
      if {[string match {[*]END*} $line]} {
        set copying 0
      }
    }
    close $estimate
  }
  close $merged
  puts "[dict size $keys] nets of the base extraction replaced, [dict size $copied] of [dict size $names]\
    changed nets estimated ([join $sources { or }])"
  read_spef -corner ss $path
  read_spef -corner ff $path
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# TRANSITION TARGET
# Loads are judged at SS, the slowest corner, 10 ps under the 120 ps limit. The margin covers the
# rerouted wires of the changed nets, which are only estimated until they are routed.
set slew_target 110.0

# MIDPOINT BUFFERS
# As in the base revision's post-route rounds, the slow loads of a net are split into clusters,
# and each cluster gets a BUFx6f halfway between the driver and the cluster's centre. The clusters
# are smaller than there (8 loads within 30 um of half perimeter against 12 within 40), because
# the target is 40 ps lower.
set midpoint_master BUFx6f_ASAP7_75t_R
set cluster_loads 8
set cluster_span 30.0

# Buffers the slow loads of the given nets and returns the new buffers' names.
proc add_midpoint_buffers {slow} {
  global midpoint_master cluster_loads cluster_span
  set buffers {}
  dict for {net_name loads} $slow {
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0 0]] -filter "direction==output"]
    if {[get_property $driver is_port]} {
      puts "$net_name: driven by a port, left"
      continue
    }
    lassign [pin_location $driver] x0 y0
    set loads [lmap load $loads {list [lindex $load 0] {*}[pin_location [lindex $load 0]] [lindex $load 1]}]
    foreach cluster [split_loads $loads $cluster_loads $cluster_span] {
      set xs 0.0
      set ys 0.0
      foreach load $cluster {
        set xs [expr {$xs + [lindex $load 1]}]
        set ys [expr {$ys + [lindex $load 2]}]
      }
      set x [expr {($x0 + $xs / [llength $cluster]) / 2.0}]
      set y [expr {($y0 + $ys / [llength $cluster]) / 2.0}]
      insert_buffer -buffer_cell $midpoint_master -load_pins [lmap load $cluster {lindex $load 0}] \
        -location [list $x $y] -buffer_name slew_eco_ -net_name slew_eco_net_
      set buffer [get_full_name [new_driver [lindex $cluster 0 0]]]
      lappend buffers $buffer
      puts [format "%s: %d of %d slow loads up to %.1f ps, buffer %s at (%.1f, %.1f)" $net_name \
        [llength $cluster] [llength $loads] [tcl::mathfunc::max {*}[lmap load $cluster {lindex $load 3}]] \
        $buffer $x $y]
    }
  }
  puts "[llength $buffers] midpoint buffers on [dict size $slow] nets"
  return $buffers
}

# HOLD TARGET
# An endpoint under 5 ps of hold at SS or FF gets a BUFx2 in front of it, the cell of the base
# revision's hold repair, where its setup slack at SS keeps 40 ps after the buffer. The 5 ps cover
# the global-route estimate, which read hold at FF 4.4 ps better than the extraction on the fifth
# pass's main route. Scan paths are timed with the functional ones, since read_constraints.tcl
# leaves scan_en free.
set hold_target 5.0
set setup_floor 40.0
set hold_master BUFx2_ASAP7_75t_R

# Buffers the endpoints under the hold target and returns the new buffers' names.
proc add_hold_buffers {} {
  global hold_target setup_floor hold_master
  set buffers {}
  set left {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_target] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[dict exists $ends $name] || $name in $left} continue
      dict set ends $name [list $pin [get_property $path slack]]
    }
    if {![dict size $ends]} break
    puts "pass $pass: [dict size $ends] endpoints under $hold_target ps of hold"
    dict for {name entry} $ends {
      lassign $entry pin slack
      set setup [get_property $pin slack_max]
      if {[get_property $pin is_port] || ($setup ne "INF" && $setup < $setup_floor)} {
        lappend left $name
        puts [format "%s: %.1f ps of hold, %s ps of setup, left" $name $slack $setup]
        continue
      }
      insert_buffer -buffer_cell $hold_master -load_pins [list $pin] -location [pin_location $pin] \
        -buffer_name hold_eco_ -net_name hold_eco_net_
      set buffer [get_full_name [new_driver $pin]]
      lappend buffers $buffer
      puts [format "%s: %.1f ps of hold, %s ps of setup, buffer %s" $name $slack $setup $buffer]
    }
  }
  puts "[llength $buffers] hold buffers, [llength $left] endpoints left"
  return $buffers
}

# Checks the budget, takes the wires off every net of a new, resized or moved cell, routes them
# globally and returns them. Every other wire stays.
proc reroute_touched {} {
  global block start budget build
  set touched [touched_cells]
  set added [llength [lmap inst $touched {if {[dict exists $start [$inst getName]]} continue; set inst}]]
  puts [format "%d cells touched (%d added, %d resized or moved), %.2f%% of %d, budget %d" \
    [llength $touched] $added [expr {[llength $touched] - $added}] \
    [expr {100.0 * [llength $touched] / [dict size $start]}] [dict size $start] $budget]
  if {[llength $touched] > $budget} {
    error "the ECO touches [llength $touched] cells, over the budget of $budget"
  }
  set nets [cell_nets $touched]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "[dict size $nets] nets are routed again"
  global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
  check_guides $block
  return $nets
}

source [file join [file dirname [info script]] guides.tcl]
global_route -start_incremental

# DRIVER SIZES
# A driver whose own output is slow takes a larger cell of the same kind and Vt, in steps of area,
# up to four steps. Only drivers whose own output reaches 75% of their slowest load count as slow:
# below that the wire dominates and the net gets midpoint buffers, since a larger driver moves and
# its net is routed again. A step is kept when every load and the driver's output come under the
# target and no input of the driver gets worse than the target. Flip-flops, clock gates and cells
# on a clock net keep their size, so that no clock wire changes. Swapping the master keeps the
# net's extracted parasitics.
set drive_share 0.75
set slow [slow_loads $slew_target]
puts "[dict size $slow] nets with loads over $slew_target ps at SS"
set sizes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $name -> kind vt]} continue
    set usable 1
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      dict lappend sizes "$kind $vt" [list [expr {[$master getWidth] * [$master getHeight]}] $name]
    }
  }
}
set resized {}
dict for {net_name loads} $slow {
  set net [get_nets -of_objects [lindex $loads 0 0]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[get_property $driver is_port]} continue
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master]} continue
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} continue
  if {[llength [get_pins -of_objects $cell -filter "direction==output"]] != 1} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set db_net [$iterm getNet]
    if {$db_net ne "NULL" && [dict exists $clock_net_names [$db_net getName]]} {
      set on_clock 1
    }
  }
  if {$on_clock} continue
  set before [worst_slew [lmap load $loads {lindex $load 0}]]
  if {[get_property $driver slew_max] < $drive_share * $before} continue
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set inputs_before [lmap pin $inputs {get_property $pin slew_max}]
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set steps [lmap size [lsort -integer -index 0 [dict get $sizes "$kind $vt"]] {
    if {[lindex $size 0] <= $area} continue
    lindex $size 1
  }]
  set kept ""
  foreach next [lrange $steps 0 3] {
    $inst swapMaster [[ord::get_db] findMaster $next]
    if {[worst_slew [get_pins -of_objects $net]] > $slew_target} continue
    set worse 0
    foreach pin $inputs slew $inputs_before {
      if {[get_property $pin slew_max] > max($slew_target, $slew)} {
        set worse 1
      }
    }
    if {!$worse} {
      set kept $next
      break
    }
  }
  if {$kept eq ""} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    continue
  }
  dict set resized [$inst getName] [list $master $kept]
  puts [format "%s: %s becomes %s, loads %.1f ps, now %.1f ps" $net_name $master $kept $before \
    [worst_slew [get_pins -of_objects $net -filter "direction==input"]]]
}
puts "[dict size $resized] drivers resized"

# RESISTIVE WIRES
set midpoint_buffers [add_midpoint_buffers [slow_loads $slew_target]]
legalize [concat [dict keys $resized] $midpoint_buffers]

# HOLD
# Hold is judged once the new and resized cells are in place, on placement estimates for the nets
# that they changed.
read_estimates placement [cell_nets [touched_cells]] $build/eco_estimated.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_buffers [add_hold_buffers]
if {[llength $hold_buffers]} {
  legalize $hold_buffers
}
set rerouted [reroute_touched]

# LATER ROUNDS
# Loads still over the target and endpoints under the hold target on the global-route estimates
# get buffers in a further incremental route, up to two rounds.
for {set round 1} {1} {incr round} {
  read_estimates {global_routing placement} $rerouted $build/eco_estimated.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set slow [slow_loads $slew_target]
  set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_target]
  puts "round $round: [dict size $slow] nets with loads over $slew_target ps, [llength $short] endpoints under $hold_target ps of hold"
  if {$round > 2 || (![dict size $slow] && ![llength $short])} break
  global_route -start_incremental
  set buffers [add_midpoint_buffers $slow]
  if {[llength $buffers]} {
    legalize $buffers
  }
  set buffers [add_hold_buffers]
  if {[llength $buffers]} {
    legalize $buffers
  }
  set rerouted [reroute_touched]
}

# TIMING ON ESTIMATES
foreach corner [sta::scenes] {
  puts [format "estimate %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set signal_over 0
set worst [dict create signal {0.0 none} clock {0.0 none}]
foreach pin [get_pins -of_objects [get_cells *]] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  set kind [expr {[get_property $pin is_clock] ? "clock" : "signal"}]
  if {$kind eq "signal" && $slew > 120.0} {
    incr signal_over
  }
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
}
puts [format "estimate: %d signal pins over 120 ps, worst signal pin %.1f ps (%s), worst clock pin %.1f ps (%s)" \
  $signal_over {*}[dict get $worst signal] {*}[dict get $worst clock]]
write_db $build/eco_first_global.odb

# The detailed route, antenna check, fill and extraction run in a session of their own
# (eco_detail.tcl), which the make recipe starts again when the router stops on a pin without
# access. A second round on that extraction (final_eco.tcl) then writes B0.
