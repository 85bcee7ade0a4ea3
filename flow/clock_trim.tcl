# CLOCK SPREAD
# Sourced after clock_tree.tcl by the post-route rounds (route_eco.tcl, final_eco.tcl). The core
# clock's flop arrivals must lie within 112 ps at SS (10% of the period). The tree builder balances
# gated against free branches on placement estimates, and on the sixth pass's routed extraction they
# spread over 161 ps: one flop at 472 ps behind a buffer that the clock net repair had put in front
# of it alone, the flops behind the update engine's nested clock gate at 447 ps, and a few hundred
# flops on short branches near the clock port down to 311 ps. The extraction gives the arrivals
# exactly, so the post-route rounds trim the spread ahead of their hold repair. A buffer that drives
# one flop, where that flop is the latest by more than 10 ps, is taken out. Then every group of
# flops on one clock net that lies more than 100 ps ahead of the latest flop gets a buffer in front
# of it, one a round and three at most, and so does each macro clock pin more than 25 ps ahead of
# the mean flop arrival. The buffer is sized by its loads (BUFx4 up to 6, BUFx6f up to 14, BUFx8
# above, and BUFx8 for a macro, whose clock pin took a BUFx4's output to 84.8 ps at SS), for the
# clock transition limit. Needs extracted parasitics. Returns the number of buffers
# added and a dict of the nets that lost a buffer, which must be routed again.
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

proc clock_lift {iterms prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
  if {[[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    set master BUFx8_ASAP7_75t_L
  }
  insert_buffer -buffer_cell $master -load_pins $pins -location [list [expr {$x / $count}] [expr {$y / $count}]] \
    -buffer_name ${prefix}_$::clock_lifts -net_name ${prefix}_${::clock_lifts}_net
  incr ::clock_lifts
}

proc trim_clock_spread {prefix {spread_target 100.0} {macro_early 25.0}} {
  set block [ord::get_db_block]
  set rerouted {}
  set ::clock_lifts 0

  # LONE LATE BUFFERS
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
    dict set rerouted [$input_net getName] $input_net
    puts [format "%s: %.1f ps, %.1f ps after the next flop, its own buffer %s taken out, now %.1f ps" \
      [[$last_iterm getInst] getName] $last_time [expr {$last_time - $next_time}] $driver_name \
      [pin_arrival $last_iterm]]
  }

  # EARLY FLOPS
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
      clock_lift $iterms $prefix
    }
  }

  # EARLY MACROS
  set means [mean_flop_arrivals]
  for {set round 0} {$round < 3} {incr round} {
    set lifted 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set iterm [$inst findITerm clk]
      set offset [expr {[pin_arrival $iterm] - [dict get $means core_clk]}]
      if {$offset >= -$macro_early} continue
      puts [format "%s: %.1f ps from the mean flop arrival" [$inst getName] $offset]
      clock_lift [list $iterm] $prefix
      incr lifted
    }
    if {!$lifted} break
  }

  foreach net [$block getNets] {
    if {[string match ${prefix}_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  set arrivals [core_flop_arrivals]
  puts [format "%d clock buffers, core_clk flops from %.1f to %.1f ps, spread %.1f ps (new nets without wire)" \
    $::clock_lifts [lindex $arrivals 0 1] [lindex $arrivals end 1] [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]]
  return [list $::clock_lifts $rerouted]
}
