# CLOCK NETS
# Procedures shared by the clock tree stage and the post-route repair. Every clock net is found
# by walking from the clock ports through buffers and clock gates, as the clock checks do.

# The next size up of a clock buffer or clock gate, in the same Vt, or nothing at the largest.
proc clock_next_size {master} {
  set ladders {
    BUF {x2 x3 x4 x6f x8 x12 x16f x24}
    ICG {x1 x2 x3 x4 x5}
  }
    if {![regexp {^(BUF|ICG)(x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> kind size vt]} {
    return {}
  }
  set ladder [dict get $ladders $kind]
  set index [lsearch -exact $ladder $size]
  if {$index < 0} {
    set index [expr {[lsearch -exact $ladder [dict get {x4f x4 x5 x4 x10 x8 x12f x12} $size]]}]
  }
  set next [lindex $ladder [expr {$index + 1}]]
  return [expr {$next eq "" ? "" : "$kind${next}_ASAP7_75t_$vt"}]
}

proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock {core_clk fabric_clk} {
    lappend nets [[$block findBTerm $clock] getNet]
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      }
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Each clock net with an input pin over the limit gets a driver one size larger. Parasitics must
# be current. Returns the number of drivers resized.
proc upsize_clock_drivers {limit} {
  set db [ord::get_db]
  set resized 0
  foreach net [clock_nets] {
    set driver NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$driver eq "NULL" || $worst <= $limit} continue
    set master [[$driver getMaster] getName]
    set next [clock_next_size $master]
    if {$next eq "" || [$db findMaster $next] eq "NULL"} {
      puts [format "clock net %s: %.1f ps, driver %s has no larger size" [$net getName] $worst $master]
      continue
    }
    $driver swapMaster [$db findMaster $next]
    puts [format "clock net %s: %.1f ps, %s becomes %s" [$net getName] $worst $master $next]
    incr resized
  }
  return $resized
}

# Clock gates are sized by the flops behind them before the tree: their subtrees then start
# with a stronger driver.
proc size_clock_gates {} {
  set db [ord::get_db]
  set sizes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set master [expr {$sinks > 64 ? "ICGx5_ASAP7_75t_R" : $sinks > 24 ? "ICGx3_ASAP7_75t_R" : \
      $sinks > 8 ? "ICGx2_ASAP7_75t_R" : "ICGx1_ASAP7_75t_R"}]
    $inst swapMaster [$db findMaster $master]
    dict incr sizes $master
  }
  dict for {master count} $sizes {
    puts "$count clock gates are $master"
  }
}

# PORT REGISTERS
# The flops on paths from the data inputs or to the outputs.
proc port_registers {} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk fabric_clk core_rst_n fabric_rst_n scan_en scan_mode}} {
      lappend data_inputs $port
    }
  }
  set flops {}
  foreach pin [concat [get_fanout -from $data_inputs -flat -endpoints_only] \
      [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $flops} {
      lappend flops $inst
    }
  }
  return $flops
}

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {![llength $driver]} {
      return {}
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The late arrival at a pin at SS, in ps.
proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# The mean late arrival at every flop's clock pin, by clock port.
proc mean_flop_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      dict lappend arrivals [clock_source $iterm] [pin_arrival $iterm]
    }
  }
  return [dict map {clock values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}
