source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/scan.odb
source [file join [file dirname [info script]] corners.tcl]
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] read_constraints.tcl]

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own and clock them well ahead of the
# flops. Their clock pins are taken off before the tree and hung on its leaf nets afterwards, each
# behind a driver of its own (MACRO CLOCKS below).
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}

# CLOCK GATES
# Synthesis gives every clock gate the smallest size. Behind the lanes' 117-flop gates that took
# 87 ps after routing, and the read registers came 250 ps after the request registers they feed.
# Each gate is sized by the flops behind it and legalized before the tree is built.
source [file join [file dirname [info script]] clock_tree.tcl]
size_clock_gates
detailed_placement

# CLOCK TREE
# The platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19 ohm/um. Clock gates are
# taken as plain sinks, because their insertion delay gave the gated flops more latency.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -repair_clock_nets

# LEAF BUFFERS
# The tree builder leaves some leaf buffers 50 um and more from their sinks, which gave leaf
# nets of 250 ps transition. Every buffer that drives no other buffer is moved to the centre of
# its sinks and legalized with the rest.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set sinks [lsearch -all -inline -not -exact [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
  if {![llength $sinks]} continue
  set leaf 1
  set x 0
  set y 0
  foreach iterm $sinks {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    lassign [lrange [$iterm getAvgXY] 1 2] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  if {$leaf} {
    $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  }
}

# ROOT BUFFERS
# The tree's root buffer goes beside the clock pin, so that the port drives no long wire.
set core [$block getCoreArea]
foreach clock {core_clk fabric_clk} {
  set port [$block findBTerm $clock]
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "$clock does not drive a single root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
  $root setLocation $x $y
}

# LONG CLOCK WIRES
# The tree builder hangs the clock gates on its upper levels, and with the moved leaf buffers
# those nets reached 208 ps at the gates' clock pins at SS. Buffers every 60 um bring every
# clock pin under 65 ps.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# CLOCK DRIVERS
# The driver of every clock net with a pin over 60 ps at SS takes the next size up, twice at most,
# since routed clock nets came out slower than these estimates.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  if {![upsize_clock_drivers 60.0]} break
}

# LATE BRANCHES
# Port budgets count from the mean clock arrival of all registers, and the port registers must
# lie within 56 ps of it. The gates of more than 64 flops have a subtree two levels deep, and
# they hold most of the flops, so the median arrival of their flops is the target of the whole
# tree. Every smaller gate gets a buffer chain in front of its clock pin until its flops reach
# that target, and so do the ungated flops and the macros, which hang on the top tree's leaves.
proc top_leaves {root} {
  set nets [list $root]
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {$net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# The nearest leaf whose driver's output arrives by the given time at SS; the earliest leaf if
# none does.
proc nearest_leaf {leaves x y latest} {
  set nearest {}
  set earliest {}
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set time [pin_arrival $iterm]
      if {![llength $earliest] || $time < [lindex $earliest 0]} {
        set earliest [list $time $leaf]
      }
      if {$time > $latest} continue
      lassign [lrange [$iterm getAvgXY] 1 2] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
  }
  return [lindex [expr {[llength $nearest] ? $nearest : $earliest}] 1]
}

proc leaf_arrival {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival $iterm]
    }
  }
  error "clock net [$leaf getName] has no driver"
}

# A macro's own clock driver: a BUFx8 at its clock pin, the size that the post-route trim gives a
# macro (clock_trim.tcl). Its input is left open for the leaf.
proc macro_driver {pin} {
  set block [ord::get_db_block]
  set name "[regsub -all {\\?\[|\\?\]|\.} [[$pin getInst] getName] _]_clock_driver"
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  lassign [lrange [$pin getAvgXY] 1 2] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $pin connect $net
  [$driver findITerm Y] connect $net
  return $driver
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set branches {}
set macro_pins {}
set clock_leaves {}
set macro_reach 60.0
set deep_gate_limit 64
foreach clock {core_clk fabric_clk} {
  set root [[$block findBTerm $clock] getNet]
  set leaves [top_leaves $root]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ni $leaves} continue
    set flops {}
    foreach leaf [top_leaves [[$inst findITerm GCLK] getNet]] {
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend flops $iterm
        }
      }
    }
    if {[llength $flops]} {
      dict set groups $inst $flops
    }
  }
  if {![dict size $groups]} continue
  set deep {}
  set gated {}
  dict for {inst flops} $groups {
    set arrivals [lmap iterm $flops {pin_arrival $iterm}]
    lappend gated {*}$arrivals
    if {[llength $flops] > $deep_gate_limit} {
      lappend deep {*}$arrivals
    }
  }
  set target [median [expr {[llength $deep] ? $deep : $gated}]]
  puts [format "%s: %d gated flops, %d behind gates of more than %d, target %.1f ps" $clock [llength $gated] \
    [llength $deep] $deep_gate_limit $target]

  dict for {inst flops} $groups {
    set name "[regsub -all {\\?\[|\\?\]|\.} [$inst getName] _]_balance"
    lappend branches [list $name {} [list [$inst findITerm CLK]] $target $flops]
  }
  foreach leaf $leaves {
    set flops {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend flops $iterm
      }
    }
    if {[llength $flops]} {
      lappend branches [list "[$leaf getName]_late" $leaf $flops $target]
    }
  }
  dict set clock_leaves $clock $leaves
  dict for {name net} $macro_clocks {
    if {$net ne $root} continue
    set pin [[$block findInst $name] findITerm clk]
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set driver [macro_driver $pin]
    [$driver findITerm A] connect [nearest_leaf $leaves $x $y [expr {$target - $macro_reach}]]
    dict lappend macro_pins $clock [list $pin $driver]
  }
}

# Each round puts one more buffer in front of every branch that is still early by more than
# `early` ps. The buffer sits at the sinks' centre and takes them over from the net before it. A
# branch is timed at its sinks, or at the flops behind them where it feeds a clock gate.
proc grow_branches {branches {early 10.0}} {
  set block [ord::get_db_block]
  set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set chain_lengths {}
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set grown 0
    foreach branch $branches {
      lassign $branch name leaf sinks target probes
      set late [median [lmap iterm [expr {[llength $probes] ? $probes : $sinks}] {pin_arrival $iterm}]]
      if {$late > $target - $early} continue
      set x 0
      set y 0
      foreach iterm $sinks {
        lassign [lrange [$iterm getAvgXY] 1 2] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      set buffer [odb::dbInst_create $block $chain_master "${name}_$round"]
      $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net_$round"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[lindex $sinks 0] getNet]
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      dict incr chain_lengths $name
      incr grown
    }
    if {!$grown} break
  }
  estimate_parasitics -placement
  foreach branch $branches {
    lassign $branch name leaf sinks target probes
    set probes [expr {[llength $probes] ? $probes : $sinks}]
    set count [expr {[dict exists $chain_lengths $name] ? [dict get $chain_lengths $name] : 0}]
    puts [format "%-60s %3d sinks %2d buffers, arrival %.1f ps for %.1f" $name [llength $probes] $count \
      [median [lmap iterm $probes {pin_arrival $iterm}]] $target]
  }
}

grow_branches $branches

# MACRO CLOCKS
# The macros take the mean flop arrival once the branches are grown, since sign-off times the
# macro paths against the flops as a whole. Balanced to the median of the wide gates' flops, 9 of
# the 12 macros ended 31 to 57 ps ahead of the mean after routing (fifth pass). A chain can only
# add delay, so each macro must hang where it arrives ahead of the mean: its own BUFx8 (above)
# keeps the macro clock pins, which are heavy, off the leaf nets, and it hangs on the nearest leaf
# that arrives at least 60 ps ahead of the target, room for the BUFx8 into the macro pin and a
# repeater on the wire. Hung on their nearest leaf without a driver of their own, the four east
# macros of the second freeze shared one leaf net and its 80 um wire and arrived 103 to 202 ps
# after the target. A macro that still arrives after the mean flop arrival moves to the nearest
# leaf that arrives earlier than its own leaf by its excess and 15 ps, in up to three rounds.
# Then the long wires to the macro drivers are repaired and each macro grows a chain in front of
# its driver while it is more than 20 ps early. A BUFx4 of the chain adds about 26 ps, so the
# macros end up to 20 ps early rather than up to 16 ps late: the post-route trim (clock_trim.tcl)
# delays a macro that routing leaves too early, but nothing can speed up a late one.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set means [mean_flop_arrivals]
  set moved 0
  dict for {clock hookups} $macro_pins {
    set target [dict get $means $clock]
    foreach hookup $hookups {
      lassign $hookup pin driver
      set time [pin_arrival $pin]
      if {$time <= $target} continue
      set input [$driver findITerm A]
      set leaf [$input getNet]
      lassign [lrange [$pin getAvgXY] 1 2] x y
      set latest [expr {[leaf_arrival $leaf] - ($time - $target) - 15}]
      set better [nearest_leaf [dict get $clock_leaves $clock] $x $y $latest]
      if {$better eq $leaf || [leaf_arrival $better] > $latest} {
        puts [format "%s: %.1f ps for %.1f, no earlier leaf" [[$pin getInst] getName] $time $target]
        continue
      }
      $input disconnect
      $input connect $better
      puts [format "%s: %.1f ps for %.1f, moves from %s (%.1f ps) to %s (%.1f ps)" [[$pin getInst] getName] \
        $time $target [$leaf getName] [leaf_arrival $leaf] [$better getName] [leaf_arrival $better]]
      incr moved
    }
  }
  if {!$moved} break
}
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement
set means [mean_flop_arrivals]
set macro_branches {}
dict for {clock hookups} $macro_pins {
  foreach hookup $hookups {
    lassign $hookup pin driver
    set name [[$pin getInst] getName]
    lappend macro_branches [list "[regsub -all {\\?\[|\\?\]|\.} $name _]_clock" {} [list [$driver findITerm A]] \
      [dict get $means $clock] [list $pin]]
  }
}
grow_branches $macro_branches 20.0

# PORT REGISTERS
# The registers on port paths must stay within 56 ps (5% of the core period) of the mean clock
# arrival of all registers. Every port register more than 20 ps ahead of that mean gets a buffer
# chain of its own.
set port_flops [port_registers]

estimate_parasitics -placement
set port_branches {}
set means [mean_flop_arrivals]
foreach clock {core_clk fabric_clk} {
  set sinks {}
  foreach inst $port_flops {
    set iterm [$inst findITerm CLK]
    if {[clock_source $iterm] eq $clock} {
      lappend sinks [list $iterm [pin_arrival $iterm]]
    }
  }
  if {![llength $sinks]} continue
  set target [dict get $means $clock]
  set early {}
  set late 0
  foreach sink $sinks {
    lassign $sink iterm time
    if {$time < $target - 20} {
      dict lappend early [$iterm getNet] $iterm
    } elseif {$time > $target + 40} {
      incr late
    }
  }
  puts [format "%s: %d port registers, mean of all registers %.1f ps, %d early, %d more than 40 ps late" \
    $clock [llength $sinks] $target [llength [concat {*}[dict values $early]]] $late]
  dict for {net iterms} $early {
    lappend port_branches [list "[regsub -all {\\?\[|\\?\]|\.} [$net getName] _]_port" $net $iterms $target]
  }
}
grow_branches $port_branches

# CLOCK NET TRANSITIONS
# The added chains start beside their sinks, so their input wires can be long again.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement
puts "[upsize_clock_drivers 60.0] clock drivers resized after the port branches"

# PORT BUDGETS
# The port delays follow the registers' mean clock arrival, which exists once the tree does.
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# SETUP AND HOLD REPAIR
# Setup is repaired at the slow corner, and hold at both.
estimate_parasitics -placement
repair_timing -setup -verbose

# Setup repair removes buffers, from the scan enable tree too, so transitions are checked again
# before hold repair.
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supplies

write_db $::env(FLOW_BUILD)/cts.odb

# REPORTS
set report_name cts
source [file join [file dirname [info script]] stage_report.tcl]
report_clock_skew >> [file join $::env(FLOW_BUILD) cts_timing.txt]
