set slvt_limit 25.0                ;# percent of logic instances
set gated_limit 80.0               ;# percent of flip-flops

if {![file readable $::env(LAYOUT_ODB)]} {
  foreach key {vt_mix gated_share} {
    puts "$key: cannot run ($::env(LAYOUT_ODB) not found)"
  }
  exit 2
}

# The database may already be open when a test case has changed it in memory.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(LAYOUT_ODB)
}
set block [ord::get_db_block]

set misses {}
proc miss {key text} {
  global misses
  dict lappend misses $key $text
  puts "MISS $key $text"
}

proc percent {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

# VT MIX
# Logic instances are counted without fillers and tap cells, which carry no function but take
# the Vt of their neighbours. The count with them is printed beside it.
set counts [dict create logic 0 logic_slvt 0 physical 0 physical_slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {![string match CORE* $type]} {
    error "instance [$inst getName] of [$master getName] has type $type"
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    error "cell [$master getName] has no Vt in its name"
  }
  set group [expr {$type eq "CORE" ? "logic" : "physical"}]
  dict incr counts $group
  if {$vt eq "SL"} {
    dict incr counts ${group}_slvt
  }
}
set logic [dict get $counts logic]
set logic_slvt [dict get $counts logic_slvt]
set all [expr {$logic + [dict get $counts physical]}]
set all_slvt [expr {$logic_slvt + [dict get $counts physical_slvt]}]
if {!$logic} {
  error "the database has no logic instances"
}
set vt_figures [format "SLVT %d of %d logic instances, %.1f%%; with fillers and taps %d of %d, %.1f%%" \
  $logic_slvt $logic [percent $logic_slvt $logic] $all_slvt $all [percent $all_slvt $all]]
if {[percent $logic_slvt $logic] > $slvt_limit} {
  miss vt_mix [format "SLVT is %.1f%% of logic instances, over %.0f%%" [percent $logic_slvt $logic] $slvt_limit]
}

# CLOCK GATING
# Each flop's clock is followed back through buffers and inverters. A flop is gated when the walk
# meets a clock gate before it reaches a clock port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$driver getName]]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list other $master]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none unconnected]
}

set gated 0
set ungated {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ASYNC_)?S?DFF?[HL]} $master]} continue
  lassign [clock_source [$inst findITerm CLK]] kind name
  switch $kind {
    gate {
      incr gated
    }
    port {
      set group [regsub -all {\\?\[\d+\\?\]} [regsub {\$.*$} [$inst getName] ""] {[*]}]
      dict incr ungated "$name $group"
    }
    default {
      miss gated_share "[$inst getName] is clocked through $kind $name, not from a clock port"
    }
  }
}
set ungated_count [tcl::mathop::+ 0 {*}[dict values $ungated]]
set flops [expr {$gated + $ungated_count}]
if {!$flops} {
  error "the database has no flip-flops"
}
set share [percent $gated $flops]

# Largest ungated groups first, by clock and instance name with indices folded.
set shown 0
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
  if {[incr shown] > 12} {
    puts "ungated: [expr {[dict size $ungated] - 12}] more groups"
    break
  }
  puts [format "ungated: %4d %s" $count $group]
}
set gated_figures [format "%d of %d flip-flops gated, %.1f%%; %d ungated in %d groups" \
  $gated $flops $share $ungated_count [dict size $ungated]]
if {$share < $gated_limit} {
  miss gated_share [format "%.1f%% of flip-flops gated, under %.0f%%" $share $gated_limit]
}

# VERDICT
set figures [dict create vt_mix $vt_figures gated_share $gated_figures]
foreach key {vt_mix gated_share} {
  if {[dict exists $misses $key]} {
    puts "$key: [llength [dict get $misses $key]] misses ([dict get $figures $key])"
  } else {
    puts "$key: passed ([dict get $figures $key])"
  }
}
if {[dict size $misses]} {
  exit 1
}
