source [file join [file dirname [info script]] settings.tcl]

read_db $::env(PLACED_ODB)
source [file join [file dirname [info script]] libraries.tcl]
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 12
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

# CLOCK DOMAINS
# Walks each clock from its port through clock gates and buffers and names the domain of every
# flop that it reaches.
set domain {}
foreach clock {core_clk fabric_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFFHQN* $master]} {
        dict set domain [$inst getName] $clock
      } elseif {[regexp {^(ICG|BUF|CLKBUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$master ne $macro_master} {
        error "clock $clock reaches [$inst getName] ($master), which is neither a flop nor a clock gate"
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != [dict size $domain]} {
  error "[llength $flops] flops, but only [dict size $domain] are reached by a clock"
}

# SCAN ENABLE
# The port buffer's output is the scan enable inside the block.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1} {
  set buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    set scan_enable [[$buffer findITerm Y] getNet]
  }
}

# SCAN FLOPS
# The flow's scan_replace fails on this kit, so each DFFHQN is rebuilt as its SDFH twin with the
# same name, place and connections. Both have an inverting QN output.
set positions {}
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
  if {$master eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_$pin"]
    }
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict set positions $name $location
}

# CLOCK GATE TEST ENABLES
# The gates of the RTL reach scan_en through the placer's buffers. Synthesis ties the SE pin of
# the gates that it infers low, and those join scan_en here.
set enable_nets [list $scan_enable]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_nets [[$inst findITerm Y] getNet]
    }
  }
}
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] ni $enable_nets} {
    $pin disconnect
    $pin connect $scan_enable
    incr rewired
  }
}
puts "clock gates joined to scan_en: $rewired"

# Tie cells that drove the gates' SE pins or the scan outputs are removed with their nets.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# CHAIN PLAN
# Chain lengths differ by one at most. Chain 11 takes every fabric flop and is filled up with the
# westmost core flops, then chains 0 to 10 take strips of core flops from west to east.
proc by_x {a b} {
  global positions
  return [expr {[lindex [dict get $positions $a] 0] - [lindex [dict get $positions $b] 0]}]
}
proc by_y {a b} {
  global positions
  return [expr {[lindex [dict get $positions $a] 1] - [lindex [dict get $positions $b] 1]}]
}

# Runs north through the west half of a strip and back south through its east half, so that
# both ends of the chain lie at the south edge near the scan pins.
proc loop_order {names} {
  set names [lsort -command by_x $names]
  set half [expr {[llength $names] / 2}]
  set west [lsort -command by_y [lrange $names 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command by_y [lrange $names $half end]]
  return [concat $west $east]
}

set fabric_flops {}
set core_flops {}
dict for {name clock} $domain {
  if {$clock eq "fabric_clk"} {
    lappend fabric_flops $name
  } else {
    lappend core_flops $name
  }
}
set total [dict size $domain]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set fill [expr {[lindex $lengths 11] - [llength $fabric_flops]}]
if {$fill < 0} {
  error "[llength $fabric_flops] fabric flops do not fit one chain of [lindex $lengths 11]"
}

set core_flops [lsort -command by_x $core_flops]
set chains [dict create 11 [concat [loop_order $fabric_flops] [loop_order [lrange $core_flops 0 [expr {$fill - 1}]]]]]
set first $fill
for {set chain 0} {$chain < 11} {incr chain} {
  set last [expr {$first + [lindex $lengths $chain] - 1}]
  dict set chains $chain [loop_order [lrange $core_flops $first $last]]
  set first [expr {$last + 1}]
}

# SYNCHRONIZERS
# Each synchronizer's second stage is moved right behind its first, so that the first stage
# feeds only its own second stage and never ends a chain.
set second_stages {}
dict for {chain names} $chains {
  foreach name $names {
    if {[string match *sync_meta* $name]} {
      set second [string map {sync_meta sync_q} $name]
      if {![dict exists $domain $second] || [dict get $domain $second] ne [dict get $domain $name]} {
        error "synchronizer stage $name has no second stage $second in its domain"
      }
      dict set second_stages $name $second
    }
  }
}
set moved [dict values $second_stages]
dict for {chain names} $chains {
  set order {}
  foreach name $names {
    if {$name in $moved} continue
    lappend order $name
    if {[dict exists $second_stages $name]} {
      lappend order [dict get $second_stages $name]
    }
  }
  dict set chains $chain $order
}

# CHAIN ENDS
# The first and last flop of a chain meet the scan ports, so their clocks count among the port
# registers, which must arrive within 5% of the period of their mean. The south ends of the
# strips are mostly lane read registers, whose 117-flop clock gates sit two and three buffer
# levels above them, and in the second pass those ends arrived 60 ps after the mean once routed.
# Each chain therefore starts and ends on the flop nearest its end that is ungated or behind a
# clock gate of at most 34 flops. Synchronizer stages stay where they are, and chain 11 starts
# among its fabric flops.
set shallow_gate_limit 34
proc shallow {name} {
  global block shallow_gate_limit
  if {[string match *sync_meta* $name] || [string match *sync_q* $name]} {
    return 0
  }
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  return [expr {[llength [$net getITerms]] - 1 <= $shallow_gate_limit}]
}
dict for {chain names} $chains {
  set start_range [expr {$chain == 11 ? [llength $fabric_flops] : [llength $names]}]
  set start [lsearch -exact [lmap name [lrange $names 0 [expr {$start_range - 1}]] {shallow $name}] 1]
  if {$start > 0} {
    set names [linsert [lreplace $names $start $start] 0 [lindex $names $start]]
  }
  set flags [lmap name $names {shallow $name}]
  set end [lindex [lsearch -all -exact $flags 1] end]
  if {$end ne "" && $end > 0 && $end < [llength $names] - 1} {
    set names [concat [lreplace $names $end $end] [list [lindex $names $end]]]
  }
  puts "chain $chain: starts on [lindex $names 0] (was position $start), ends on [lindex $names end]"
  dict set chains $chain $names
}

# CHAIN CHECKS
set sizes [lmap chain [lsort -integer [dict keys $chains]] {llength [dict get $chains $chain]}]
set shortest [tcl::mathfunc::min {*}$sizes]
set longest [tcl::mathfunc::max {*}$sizes]
if {$longest > 1.1 * $shortest} {
  error "chain lengths $sizes differ by more than 10%"
}
dict for {chain names} $chains {
  if {[string match *sync_meta* [lindex $names end]]} {
    error "chain $chain ends on synchronizer stage [lindex $names end]"
  }
}
set chain_11_fabric [lrange [dict get $chains 11] 0 [expr {[llength $fabric_flops] - 1}]]
if {[lsort $chain_11_fabric] ne [lsort $fabric_flops]} {
  error "chain 11 does not start with all fabric flops"
}
puts "chain lengths: $sizes"

# STITCHING
# Scan ports get a buffer beside their pin, as the functional ports do.
proc port_buffer {bterm name} {
  global block port_buffer_master
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

set chain_file [open $::env(FLOW_BUILD)/chains.txt w]
dict for {chain names} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set input_buffer [port_buffer $scan_in "scan_in_buffer_$chain"]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [output_net $input_buffer Y]

  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $chain_file "$chain $position $name [[$inst getMaster] getName]"
    incr position

    # LOCKUP LATCH
    # The latch is open while the fabric clock is low, so the first core flop of chain 11 takes
    # the last fabric flop's bit half a cycle late and the two trees need no balance in shift.
    if {$chain == 11 && $name eq [lindex $chain_11_fabric end]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_11]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      puts $chain_file "$chain $position scan_lockup_11 [$lockup_master getName]"
      incr position
    }
  }

  set output_buffer [port_buffer $scan_out "scan_out_buffer_$chain"]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect [$scan_out getNet]
}
close $chain_file

# ELECTRICAL REPAIR
# The scan enable now reaches every flop and clock gate, and the stitched wires are new.
global_connect
source [file join [file dirname [info script]] read_constraints.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supplies

write_db $::env(FLOW_BUILD)/scan.odb

# REPORTS
set report_name scan
source [file join [file dirname [info script]] stage_report.tcl]
