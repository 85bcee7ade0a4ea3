source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(NETLIST)
link_design digne_lpm
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY BANK AND COLUMN
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]} [$inst getName] -> bank column]} {
    error "macro [$inst getName] has no bank and column in its name"
  }
  lappend macros [list [expr {3 * $bank + $column}] $inst]
}
set macros [lsort -integer -index 0 $macros]
if {[lmap entry $macros {lindex $entry 0}] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
  error "expected one macro for each bank and column, found [llength $macros]"
}

# OUTLINE
set master [[lindex $macros 0 1] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set macro_area [expr {12 * $macro_width * $macro_height}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} continue
  set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set core_sites [expr {$core_width / $site_width}]
set core_rows [expr {$core_height / $row_height}]
if {abs($core_sites - round($core_sites)) > 1e-6 || abs($core_rows - round($core_rows)) > 1e-6} {
  error [format "core of %.3f x %.3f um is not a whole number of sites and rows" $core_width $core_height]
}

set pair_width [expr {2 * $macro_width + $channel_width}]
set column_width [expr {$core_width - 6 * $pair_width}]
set band_height [expr {$core_height - $macro_height - $macro_halo_y}]
if {$column_width < 0} {
  error [format "macro row of %.2f um does not fit the core width of %.2f um" [expr {6 * $pair_width}] $core_width]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROW
# Pairs from west to east, each an MY macro (pins east) and an R0 macro (pins west) facing one
# channel. Pairs abut back to back, and the row ends flush with the south and east core edges.
foreach entry $macros {
  lassign $entry index inst
  set pair [expr {$index / 2}]
  set pair_left [expr {$core_right - (6 - $pair) * $pair_width}]
  if {$index % 2 == 0} {
    set x $pair_left
    set orientation MY
  } else {
    set x [expr {$pair_left + $macro_width + $channel_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation -exact
  odb::dbBox_create $inst \
    [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}] \
    [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}]
}

# PIN CHANNELS
# Each channel between a pair's macros carries the pair's 184 pin wires on M3 and M4. At a
# density of 0.60 the placer ran lane cells down two channels to the macro bottoms, after the
# read-data pins (runs/placement_lanes14.rst). A soft blockage over each channel, from the core's
# south edge to the macros' top, keeps global placement out of it, while the legalizer may still
# put repair and hold buffers for the macro pins on its rows.
foreach entry $macros {
  lassign $entry index inst
  if {$index % 2} continue
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [$box yMin] \
    [expr {[$box xMax] + round(($channel_width - $macro_halo_x) * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# SUMMARY
set summary [open $::env(FLOW_BUILD)/floorplan.txt w]
puts $summary [format "standard cells  %10.1f um2" $cell_area]
puts $summary [format "macros          %10.1f um2" $macro_area]
puts $summary [format "core            %10.2f x %.2f um" $core_width $core_height]
puts $summary [format "utilization     %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $summary [format "channel         %10.2f um" $channel_width]
puts $summary [format "logic column    %10.2f um" $column_width]
puts $summary [format "band            %10.2f um" $band_height]
close $summary

write_db $::env(FLOW_BUILD)/floorplan.odb
