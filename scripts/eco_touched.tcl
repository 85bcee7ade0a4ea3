foreach variable {ECO_ODB ECO_BASE_ODB} {
  if {![file readable $::env($variable)]} {
    puts "eco_touched: cannot run ($::env($variable) not found)"
    exit 2
  }
}

# The ECO database may already be open when a test case has changed it in memory.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(ECO_ODB)
}
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_ODB)
set base_block [[$base_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# STANDARD CELLS
# Fillers and taps carry no logic, and the ECO takes the fillers out and puts them back, so
# neither is compared.
set physical_only {^(FILLER|TAPCELL|DECAP)}
set base_cells {}
foreach inst [$base_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $physical_only [$master getName]]} continue
  dict set base_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ADDED, RESIZED, MOVED AND REMOVED
set added {}
set resized {}
set moved {}
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $physical_only [$master getName]]} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  if {![dict exists $base_cells $name]} {
    dict set added $name [list [$master getName] $x $y $orient]
    continue
  }
  dict set seen $name 1
  lassign [dict get $base_cells $name] old_master old_x old_y old_orient
  if {$old_master ne [$master getName]} {
    dict set resized $name [list $old_master [$master getName]]
  }
  if {$old_x != $x || $old_y != $y || $old_orient ne $orient} {
    dict set moved $name [list $old_x $old_y $old_orient $x $y $orient]
  }
}
set removed {}
dict for {name entry} $base_cells {
  if {![dict exists $seen $name]} {
    dict set removed $name [lindex $entry 0]
  }
}
set touched [dict merge $added $resized $moved $removed]
puts [format "%d of %d standard cells touched (%d added, %d resized, %d moved, %d removed)" \
  [dict size $touched] [dict size $base_cells] [dict size $added] [dict size $resized] \
  [dict size $moved] [dict size $removed]]

# LIST
if {[info exists ::env(ECO_TOUCHED_LIST)]} {
  proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
  }
  set list [open $::env(ECO_TOUCHED_LIST) w]
  puts $list "# Cells that the ECO touched from $::env(ECO_BASE_ODB) to $::env(ECO_ODB),\
    written by scripts/eco_touched.tcl (locations in um)"
  dict for {name entry} $added {
    lassign $entry master x y orient
    puts $list [format "added    %-48s %-24s %10s %10s %s" $name $master [microns $x] [microns $y] $orient]
  }
  dict for {name entry} $resized {
    lassign $entry old new
    puts $list [format "resized  %-48s %-24s %s" $name $old $new]
  }
  dict for {name entry} $moved {
    lassign $entry old_x old_y old_orient x y orient
    puts $list [format "moved    %-48s %10s %10s %-3s %10s %10s %s" $name [microns $old_x] [microns $old_y] \
      $old_orient [microns $x] [microns $y] $orient]
  }
  dict for {name master} $removed {
    puts $list [format "removed  %-48s %s" $name $master]
  }
  close $list
}
