source [file join [file dirname [info script]] .. flow settings.tcl]

set keys {clock_transition clock_skew macro_clock_offset}
set transition_limit 80.0          ;# ps, clock nets at both corners
set spread_limit 112.0             ;# ps, 10% of the core period
set macro_offset_limit 30.0        ;# ps either way from the mean flop arrival

# INPUTS
# A missing input ends the run before the database is read, and every key reports that it could
# not run.
# B0's checks read B0's func SDC (flow/eco.mk); the clocks are A0's.
if {[info exists ::env(CLOCK_SDC)]} {
  set func_sdc $::env(CLOCK_SDC)
}
set spef_files [dict create ss $::env(CLOCK_SPEF_SS) ff $::env(CLOCK_SPEF_FF)]
foreach file [list $::env(CLOCK_ODB) {*}[dict values $spef_files] $func_sdc] {
  if {![file readable $file]} {
    foreach key $keys {
      puts "$key: cannot run ($file not found)"
    }
    exit 2
  }
}

# The database may already be open when a test case has changed it in memory.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CLOCK_ODB)
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. flow corners.tcl]
dict for {corner file} $spef_files {
  read_spef -corner $corner $file
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set misses {}
proc miss {key text} {
  global misses
  dict lappend misses $key $text
  puts "MISS $key $text"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# CLOCK NETWORK
# Each clock is followed from its port through buffers, inverters and clock gates. Every pin on
# those nets is a clock pin, and the pins where the walk stops are the sinks.
set clock_pins {}
set flop_pins {}
set macro_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock $name has no port of its own name"
  }
  lappend clock_pins [sta::get_port_pin_error pin $name]
  set nets [list [$port getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      lappend clock_pins [get_pins [pin_name $iterm]]
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(ASYNC_)?S?DFF?[HL]} $master]} {
        dict lappend flop_pins $name [get_pins [pin_name $iterm]]
        continue
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend macro_pins $name [get_pins [pin_name $iterm]]
        continue
      } else {
        continue
      }
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    }
  }
}
if {![dict exists $flop_pins core_clk] || ![dict exists $flop_pins fabric_clk]} {
  error "the walk from the clock ports found no flip-flops of [lsort [dict keys $flop_pins]]"
}

# PARASITICS
# A clock net without parasitics would be timed as a bare pin, so it stops the run.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set clock_pin_names {}
foreach pin $clock_pins {
  dict set clock_pin_names [get_full_name $pin] 1
}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
  if {[dict exists $clock_pin_names $line]} {
    error "clock driver $line has no parasitics"
  }
}

# ARRIVALS
# The late arrival of the rising clock at a pin, for each corner, taken from the timer's clock
# paths with the edge time removed.
sta::worst_slack_cmd max

proc arrivals {pin clock} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
    if {$name ne $clock} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# CLOCK TRANSITION
set corners [dict keys $spef_files]
set worst {}
foreach corner $corners {
  dict set worst $corner {0.0 {}}
}
foreach pin [lsort -unique $clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach corner $corners {
    set scene [list [sta::find_scene $corner]]
    set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 2], [$vertex slew_scenes_string fall $scene max 0 2])}]
    if {$slew > $transition_limit} {
      miss clock_transition [format "%s %.1f ps at %s, over %.0f ps" [get_full_name $pin] $slew $corner $transition_limit]
    }
    if {$slew > [lindex [dict get $worst $corner] 0]} {
      dict set worst $corner [list $slew [get_full_name $pin]]
    }
  }
}
set transition_figures [join [lmap corner $corners {
  lassign [dict get $worst $corner] slew pin
  format "worst %.1f ps at %s on %s" $slew $corner $pin
}] ", "]

# FLOP ARRIVALS BY CLOCK AND CORNER
set skew_figures {}
set core_mean {}
dict for {clock pins} $flop_pins {
  set times {}
  foreach pin $pins {
    set found [arrivals $pin $clock]
    foreach corner $corners {
      if {![dict exists $found $corner]} {
        miss clock_skew "[get_full_name $pin] has no $clock arrival at $corner"
        continue
      }
      dict lappend times $corner [dict get $found $corner]
    }
  }
  foreach corner $corners {
    if {![dict exists $times $corner]} continue
    set values [lsort -real [dict get $times $corner]]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {$high - $low}]
    puts [format "%s %s: %d flops, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
      $clock $corner [llength $values] $low $mean $high $spread]
    if {$spread > $spread_limit} {
      miss clock_skew [format "%s spread %.1f ps at %s, over %.0f ps" $clock $spread $corner $spread_limit]
    }
    lappend skew_figures [format "%s %.1f ps at %s" $clock $spread $corner]
    if {$clock eq "core_clk"} {
      dict set core_mean $corner $mean
    }
  }
}

# MACRO CLOCK PINS
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set reached [expr {[dict exists $macro_pins core_clk] ? [llength [dict get $macro_pins core_clk]] : 0}]
if {$reached != $macros} {
  miss macro_clock_offset "$reached of $macros macro clock pins are reached from core_clk"
}
set offsets {}
if {$reached} {
  foreach pin [dict get $macro_pins core_clk] {
    set found [arrivals $pin core_clk]
    foreach corner $corners {
      if {![dict exists $found $corner] || ![dict exists $core_mean $corner]} {
        miss macro_clock_offset "[get_full_name $pin] has no core_clk arrival at $corner"
        continue
      }
      set offset [expr {[dict get $found $corner] - [dict get $core_mean $corner]}]
      dict lappend offsets $corner $offset
      if {abs($offset) > $macro_offset_limit} {
        miss macro_clock_offset [format "%s %+.1f ps from the mean flop arrival at %s, outside +-%.0f ps" \
          [get_full_name $pin] $offset $corner $macro_offset_limit]
      }
    }
  }
}
set offset_figures [join [lmap corner [dict keys $offsets] {
  set values [lsort -real [dict get $offsets $corner]]
  format "%+.1f to %+.1f ps at %s" [lindex $values 0] [lindex $values end] $corner
}] ", "]

# VERDICT
set figures [dict create \
  clock_transition "$transition_figures, [llength [lsort -unique $clock_pins]] clock pins" \
  clock_skew "spread [join $skew_figures {, }]" \
  macro_clock_offset "$reached macros, $offset_figures"]
foreach key $keys {
  if {[dict exists $misses $key]} {
    puts "$key: [llength [dict get $misses $key]] misses ([dict get $figures $key])"
  } else {
    puts "$key: passed ([dict get $figures $key])"
  }
}
if {[dict size $misses]} {
  exit 1
}
