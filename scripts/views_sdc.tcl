set work $::env(VIEWS_WORK)
set name [file rootname [file tail $output]]
set slack_file [file join $work $name.slacks]
set tolerance 0.01                 ;# ps, against figures written to 0.001 ps

proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} result]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  if {[regexp {WARNING STA-\d+\][^\n]*not found} $messages]} {
    error "$file names objects that the netlist does not have"
  }
}

# Worst setup and hold slack through each port, in ps. A full update comes first, because after
# incremental updates OpenSTA reports some constant or unread ports as INF and others not.
proc port_slacks {} {
  sta::find_timing_cmd 1
  set slacks {}
  foreach port [get_ports *] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# The lines of an SDC with each sourced file written in place. Signoff's library is left out,
# since at_mean_arrival is its only use and its results are written as figures.
proc expanded_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {![regexp {^\s*source\s+(.*?)\s*$} $line -> argument]} {
      lappend lines $line
      continue
    }
    if {$argument eq "/opt/signoff/sdc.tcl"} {
      continue
    }
    if {[regexp {^\[file join \[file dirname \[info script\]\] ([\w./-]+)\]$} $argument -> relative]} {
      set path [file join [file dirname $file] $relative]
    } elseif {[regexp {^[\w./-]+$} $argument]} {
      set path $argument
    } else {
      error "$file: cannot follow '$line'"
    }
    lappend lines {*}[expanded_lines $path]
  }
  return $lines
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

proc comment_lines {text} {
  set lines {}
  set line "#"
  foreach word [split $text " "] {
    if {[string length "$line $word"] > 100 && $line ne "#"} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

if {$step eq "sdc"} {
  # PROJECT CONSTRAINTS
  # Read as sign-off reads them on the routed block, so that at_mean_arrival picks the same
  # reference register and every clock is propagated.
  set project_sdc $::env(VIEWS_SDC)
  set ::clock_tree_built 1
  read_constraints $project_sdc
  set slacks [port_slacks]
  set channel [open $slack_file w]
  dict for {port pair} $slacks {
    puts $channel "$port $pair"
  }
  close $channel

  # REFERENCE ARRIVALS
  # A delay with a reference pin counts from the clock's arrival at that pin, the late arrival
  # for -max and the early one for -min. These differ by corner, so each corner gets its own file.
  set lines [expanded_lines $project_sdc]
  set references {}
  foreach line $lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      continue
    }
    set words [set ::$variable]
    if {![dict exists $words -reference_pin]} {
      error "at_mean_arrival $clock gave no reference pin; the clock tree is missing"
    }
    set pin [dict get $words -reference_pin]
    set vertex [lindex [$pin vertices] 0]
    set arrival {}
    foreach side {max min} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
          dict set arrival $side [sta::time_sta_ui $time]
        }
      }
    }
    if {[dict size $arrival] != 2} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    dict set references $variable [dict create clock $clock pin [get_full_name $pin] \
      max [dict get $arrival max] min [dict get $arrival min]]
  }
  if {![dict size $references]} {
    error "$project_sdc calls at_mean_arrival nowhere"
  }

  # FIGURES
  set last_clock [lindex [lsearch -all -regexp $lines {^\s*create_clock\s}] end]
  if {$last_clock eq ""} {
    error "$project_sdc creates no clock"
  }
  set written {}
  lappend written "set_units -time ps -capacitance fF" ""
  set index 0
  set explained 0
  foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      if {!$explained} {
        lappend written {*}[comment_lines "Port budgets count from the mean clock arrival at the\
          registers. An input's -max figure is its budget plus the clock's late arrival at the\
          register nearest that mean, and its -min figure the budget plus the early arrival.\
          Output figures subtract them."]
        set explained 1
      }
      dict with references $variable {
        lappend written {*}[comment_lines [format "At %s %s reaches %s at %.3f ps late and %.3f ps\
          early." [string toupper $corner] $clock $pin $max $min]]
      }
    } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable rest]} {
      if {![dict exists $references $variable]} {
        error "'$line' expands \$$variable, which at_mean_arrival did not set"
      }
      if {![regexp {^(.*?)-(max|min)\s+(\S+)(\s.*)$} $rest -> before side budget after] || ![string is double -strict $budget]} {
        error "'$line' needs -max or -min with a figure"
      }
      set arrival [dict get $references $variable $side]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      set figure [format %.3f [expr {$budget + $sign * $arrival}]]
      lappend written "$indent$command -clock [dict get $references $variable clock] $before-$side $figure$after"
    } elseif {$line ne "" || [lindex $written end] ne ""} {
      lappend written $line
    }
    # at_mean_arrival propagated the clocks of the project SDC, so the written one does it after
    # its last clock.
    if {$index == $last_clock} {
      lappend written "set_propagated_clock \[all_clocks\]"
    }
    incr index
  }

  # The file must stand alone.
  foreach line $written {
    if {[regexp {^\s*source\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival|-reference_pin|\{\*\}} $line]} {
      error "the written SDC still depends on signoff's library: '$line'"
    }
  }
  set channel [open $output w]
  puts $channel [join $written "\n"]
  close $channel
  puts "sdc: $output written from $project_sdc with [dict size $references] reference arrivals"
  exit
}

# CHECK
# The written SDC must give every port the slack that the project SDC gives it, and every port
# but the clock inputs must have a delay.
read_constraints $output
set slacks [port_slacks]
set channel [open $slack_file]
set expected {}
foreach line [split [string trim [read $channel]] "\n"] {
  dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $channel

set misses {}
set largest 0.0
dict for {port pair} $expected {
  if {![dict exists $slacks $port]} {
    lappend misses "$port is missing"
    continue
  }
  foreach before $pair after [dict get $slacks $port] side {setup hold} {
    if {$before eq $after} {
      continue
    }
    if {![finite $before] || ![finite $after]} {
      lappend misses "$port $side slack $after, project SDC $before"
      continue
    }
    set difference [expr {abs($after - $before)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      lappend misses "$port $side slack $after, project SDC $before"
    }
  }
}

set read_back [file join $work $name.read.sdc]
write_sdc -no_timestamp $read_back
set channel [open $read_back]
set delayed {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{(.*)\}\]$} $line -> direction port]} {
    dict set delayed $port 1
  }
}
close $channel
set clock_inputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_inputs [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {[[$block findBTerm $port_name] getSigType] in {POWER GROUND}} {
    continue
  }
  if {$port_name ni $clock_inputs && ![dict exists $delayed $port_name]} {
    lappend misses "$port_name has no input or output delay"
  }
}

if {[llength $misses]} {
  foreach miss [lrange $misses 0 19] {
    puts "MISS views: $miss"
  }
  error "$output does not reproduce the project SDC ([llength $misses] misses)"
}
puts [format "sdc: %d ports with the project SDC's setup and hold slack at %s (largest difference %.4f ps)" \
  [dict size $expected] [string toupper $corner] $largest]
puts "sdc: every signal port but [join [lsort $clock_inputs] { and }] has a delay"
