set touched_limit 4.0              ;# percent of the base revision's standard cells
set hold_area_limit 8.0            ;# percent of standard-cell area

foreach variable {ECO_ODB ECO_BASE_ODB} {
  if {![file readable $::env($variable)]} {
    foreach key {eco_touched eco_hold_area eco_power_grid} {
      puts "$key: cannot run ($::env($variable) not found)"
    }
    exit 2
  }
}
source [file join [file dirname [info script]] eco_touched.tcl]

set misses {}
proc miss {key text} {
  global misses
  dict lappend misses $key $text
  puts "MISS $key $text"
}

proc percent {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

# TOUCHED CELLS
# Added, resized, moved and removed cells count once each against the base revision's standard
# cells, fillers and taps left out of both.
set touched_share [percent [dict size $touched] [dict size $base_cells]]
set touched_figures [format "%d of %d standard cells touched, %.2f%%" [dict size $touched] \
  [dict size $base_cells] $touched_share]
if {$touched_share > $touched_limit} {
  miss eco_touched [format "%.2f%% of the base revision's standard cells touched, over %.0f%%" \
    $touched_share $touched_limit]
}

# HOLD BUFFER AREA
# Hold buffers are the buffers and delay cells that hold repair put in. The flow's repair_timing
# names them hold<n>, and the ECO hold_eco_<n>.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $physical_only [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold(_eco_)?[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [percent $hold_area $cell_area]
set hold_figures [format "%d hold buffers, %.2f of %.2f um2 of standard cells, %.2f%%" $hold_count \
  $hold_area $cell_area $hold_share]
if {$hold_share > $hold_area_limit} {
  miss eco_hold_area [format "hold buffers take %.2f%% of standard-cell area, over %.0f%%" \
    $hold_share $hold_area_limit]
}

# POWER GRID
# Every shape of every supply net's special wiring, vias included, must be the base revision's.
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set via_name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
          set shape [list [$net getName] via $via_name {*}[$box getViaXY]]
        } else {
          set shape [list [$net getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict incr shapes $shape
      }
    }
  }
  return $shapes
}
set base_shapes [grid_shapes $base_block]
set eco_shapes [grid_shapes $block]
set lost {}
set gained {}
dict for {shape count} $base_shapes {
  if {![dict exists $eco_shapes $shape] || [dict get $eco_shapes $shape] < $count} {
    lappend lost $shape
  }
}
dict for {shape count} $eco_shapes {
  if {![dict exists $base_shapes $shape] || [dict get $base_shapes $shape] < $count} {
    lappend gained $shape
  }
}
set grid_figures [format "%d supply shapes in the base revision, %d in the ECO" [dict size $base_shapes] \
  [dict size $eco_shapes]]
if {[llength $lost] || [llength $gained]} {
  set first [lindex [concat $lost $gained] 0]
  miss eco_power_grid [format "%d supply shapes of the base revision missing or changed and %d new, the first {%s}" \
    [llength $lost] [llength $gained] $first]
}

# VERDICT
set figures [dict create eco_touched $touched_figures eco_hold_area $hold_figures eco_power_grid $grid_figures]
foreach key {eco_touched eco_hold_area eco_power_grid} {
  if {[dict exists $misses $key]} {
    puts "$key: [llength [dict get $misses $key]] misses ([dict get $figures $key])"
  } else {
    puts "$key: passed ([dict get $figures $key])"
  }
}
if {[dict size $misses]} {
  exit 1
}
