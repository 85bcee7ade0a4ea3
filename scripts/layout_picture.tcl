read_db $::env(DB)
set block [ord::get_db_block]

# UNITS BY INSTANCE NAME
# Synthesis flattens the design, and only flip-flops, clock gates and a few named cells keep
# their hierarchical names. Clock tree cells take a name made from their net, such as
# g_lane_3__u_lane_u_slot_gate_u_icg_balance_0, so a unit is matched only up to the dot or the
# bracket that follows the instance name.
set unit_patterns {
  lane       {^g_lane\\?\[}
  crossbar   {^(u_request\.|g_bank\\?\[)}
  allocator  {^u_update\.u_alloc\.}
  update     {^u_update\.}
  result     {^u_result\.}
  register   {^(u_regs|u_ahb_port)\.}
  dispatcher {^u_dispatch\.}
}

proc named_unit {name} {
  global unit_patterns
  foreach {unit pattern} $unit_patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# Synthesis and repair give their cells generated names (_12345_, hold12, place34, wire56).
# These cells are placed in a unit by their connections below. Fillers and taps are left out.
set generated {^(_\d+_|(hold|place|wire|input|output|load_slew|max_length)\d+|midpoint_\d+)$}

set unit {}
set open {}
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    dict set unit $inst crossbar
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  lappend cells $inst
  set name [$inst getName]
  set found [named_unit $name]
  if {$found ne ""} {
    dict set unit $inst $found
  } elseif {[regexp $generated $name]} {
    lappend open $inst
  } else {
    dict set unit $inst other
  }
}
if {[llength $macros] != 12} {
  error "expected 12 macros, found [llength $macros]"
}
set named [expr {[llength $cells] - [llength $open]}]

# SIGNAL CONNECTIONS
set loads {}
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set sources {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sources [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  foreach source $sources {
    dict lappend loads $source {*}$sinks
  }
  foreach sink $sinks {
    dict lappend drivers $sink {*}$sources
  }
}

# UNITS BY CONNECTION
# Each round gives an open cell the unit most of its loads have, so a cell joins the unit of
# the nearest named register that it feeds. Cells that feed only ports take their drivers'
# unit. Macros count as crossbar, since the bank logic drives their pins. Clock tree and scan
# buffers stay grey and are not passed on.
proc unit_of {inst} {
  global unit
  if {[dict exists $unit $inst]} {
    return [dict get $unit $inst]
  }
  return other
}

proc vote {inst neighbours} {
  if {![dict exists $neighbours $inst]} {
    return ""
  }
  set counts {}
  foreach neighbour [dict get $neighbours $inst] {
    set found [unit_of $neighbour]
    if {$found ne "other"} {
      dict incr counts $found
    }
  }
  if {![dict size $counts]} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] 0]
}

foreach neighbours [list $loads $drivers] {
  while {[llength $open]} {
    set found {}
    set still {}
    foreach inst $open {
      set choice [vote $inst $neighbours]
      if {$choice eq ""} {
        lappend still $inst
      } else {
        dict set found $inst $choice
      }
    }
    if {![dict size $found]} break
    set unit [dict merge $unit $found]
    set open $still
  }
}
puts "units: $named cells by name, [expr {[llength $cells] - $named - [llength $open]}] by connection, [llength $open] left grey"

# BOXES
set out [open $::env(BOXES) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach inst $macros {
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]} [$inst getName] -> bank column]} {
    error "macro [$inst getName] is not named by bank and column"
  }
  set box [$inst getBBox]
  puts $out "macro B$bank/C$column [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set counts {}
foreach inst $cells {
  set group [unit_of $inst]
  dict incr counts $group
  set box [$inst getBBox]
  puts $out "cell $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts "cells by unit: $counts"

# PINS BY INTERFACE
set pin_groups {
  update   {^update_}
  response {^response_}
  lookup   {^lookup_}
  result   {^result_}
  clock    {^(core|fabric)_(clk|rst_n)$}
  ahb_in   {^ahb_h(sel|addr|trans|write|size|wdata|ready)\M}
  ahb_out  {^ahb_h(rdata|readyout|resp)\M}
  scan     {^scan_}
}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group ""
  foreach {candidate pattern} $pin_groups {
    if {[regexp $pattern $name]} {
      set group $candidate
      break
    }
  }
  if {$group eq ""} {
    error "pin $name belongs to no interface"
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } else {
      error "pin $name is not on the die edge"
    }
    puts $out "pin $group $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr pins
  }
}
if {!$pins} {
  error "the database has no placed pins"
}
close $out
puts "wrote $::env(BOXES): [llength $macros] macros, [llength $cells] cells, $pins pins"
