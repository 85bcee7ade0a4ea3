source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(FPCHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# SYNTHESIZED AREA
set stats [open $::env(SYNTH_STATS)]
set synthesized [dict create {*}[read $stats]]
close $stats
if {![dict exists $synthesized stdcell_area_um2]} {
  error "$::env(SYNTH_STATS) has no stdcell_area_um2"
}

# MACROS BY BANK AND COLUMN
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]} [$inst getName] -> bank column]} {
    miss "macro [$inst getName] has no bank and column in its name"
    continue
  }
  lappend macros [list [expr {3 * $bank + $column}] $inst]
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 12} {
  miss "[llength $macros] macros instead of 12"
}

# OUTLINE
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0.0
foreach entry $macros {
  set master [[lindex $entry 1] getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set used [expr {([dict get $synthesized stdcell_area_um2] + $macro_area) / ($core_width * $core_height)}]
if {abs($used - $utilization) > 0.02} {
  miss [format "utilization %.1f%% of the synthesized area, not %.0f%% +- 2" [expr {100 * $used}] [expr {100 * $utilization}]]
}
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect) > 0.02} {
  miss [format "aspect %.3f, not %.2f +- 0.02 with the long side north" $ratio $aspect]
}

# MACRO ROW
set macro_width [um [[[lindex $macros 0 1] getMaster] getWidth]]
set pair_width [expr {2 * $macro_width + $channel_width}]
foreach entry $macros {
  lassign $entry index inst
  set pair [expr {$index / 2}]
  set x [expr {[um [$core xMax]] - (6 - $pair) * $pair_width}]
  set orientation MY
  if {$index % 2} {
    set x [expr {$x + $macro_width + $channel_width}]
    set orientation R0
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    miss "macro [$inst getName] has orientation [$inst getOrient], not $orientation"
  }
  if {abs([um [$box xMin]] - $x) > 0.001 || [$box yMin] != [$core yMin]} {
    miss [format "macro %s at (%.3f, %.3f), not (%.3f, %.3f)" [$inst getName] [um [$box xMin]] [um [$box yMin]] $x [um [$core yMin]]]
  }
  if {![$inst isFixed]} {
    miss "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro [$inst getName] is not inside the core"
  }
}
for {set i 1} {$i < [llength $macros]} {incr i} {
  set west [[lindex $macros [expr {$i - 1}] 1] getBBox]
  set east [[lindex $macros $i 1] getBBox]
  if {[$east xMin] < [$west xMax]} {
    miss "macros [expr {$i - 1}] and $i overlap"
  }
}

# KEEP-OUTS
set keepouts {}
foreach entry $macros {
  set inst [lindex $entry 1]
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL"} {
    miss "macro [$inst getName] has no keep-out"
    continue
  }
  if {abs([um [$halo xMin]] - $macro_halo_x) > 0.001 || abs([um [$halo yMax]] - $macro_halo_y) > 0.001} {
    miss "macro [$inst getName] keep-out differs from $macro_halo_x by $macro_halo_y um"
  }
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]]
}
foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2 name
  set entering 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr entering
    }
  }
  if {$entering} {
    miss "$entering rows enter the keep-out of $name"
  }
}

# PINS
set die [$block getDieArea]
set listed {}
set north {}
set list_file [open $pin_list]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge name
  dict set listed $name $edge
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    miss "pin $name is listed but is no port"
    continue
  }
  set box [$term getBBox]
  set on_edge [dict get {north yMax south yMin west xMin east xMax} $edge]
  if {[$box $on_edge] != [$die $on_edge]} {
    miss "pin $name is not on the $edge edge"
  }
  if {$edge eq "north"} {
    lappend north [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
close $list_file
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$term getName]]} {
    miss "port [$term getName] is not in the pin list"
  }
}
for {set i 1} {$i < [llength $north]} {incr i} {
  lassign [lindex $north [expr {$i - 1}]] west_name west_x
  lassign [lindex $north $i] east_name east_x
  if {$east_x <= $west_x} {
    miss "north edge order: $east_name is not east of $west_name"
  }
}

# ROUTING LAYERS
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss "pin [$term getName] on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        miss "net [$net getName] has wires on [$layer getName], above M7"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        miss "net [$net getName] is routed on [$layer getName], above M7"
        break
      }
    }
  }
}

# DISTANCE TO A LEGAL SITE
# Rows are cut around the macros, so a row is a legal site unless a hard blockage covers it.
set sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    lappend sites [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc site_distance {x y} {
  global sites
  set best Inf
  foreach site $sites {
    lassign $site x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return [um $best]
}

set reach 30.0
foreach entry $macros {
  set inst [lindex $entry 1]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set distance [site_distance [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$distance > $reach} {
      miss [format "macro pin %s/%s is %.1f um from a legal site" [$inst getName] [[$iterm getMTerm] getName] $distance]
    }
  }
}
foreach term [$block getBTerms] {
  if {![string match scan_* [$term getName]]} continue
  set box [$term getBBox]
  set distance [site_distance [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$distance > $reach} {
    miss [format "scan pin %s is %.1f um from a legal site" [$term getName] $distance]
  }
}

# VERDICT
if {[llength $misses]} {
  puts "fpcheck: [llength $misses] misses in $::env(FPCHECK_ODB)"
  exit 1
}
puts [format "fpcheck: passed (utilization %.1f%%, aspect %.3f, %d macros, %d north pins)" \
  [expr {100 * $used}] $ratio [llength $macros] [llength $north]]
