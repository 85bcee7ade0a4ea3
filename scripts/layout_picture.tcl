# Writes the outline, macros and cells of a database as boxes, grouped by unit, for layout_picture.py.
# usage: DB=FILE.odb BOXES=FILE.txt openroad -no_init -exit scripts/layout_picture.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# UNITS BY INSTANCE NAME
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[string match "g_lane*" $name]} {
    set group lane
  } elseif {[string match "u_request*" $name] || [string match "g_bank*" $name]} {
    set group arbiter
  } elseif {[string match "u_update*" $name]} {
    set group update
  } elseif {[string match "u_crossbar*" $name]} {
    set group crossbar
  } elseif {[string match "u_dispatch*" $name] || [string match "u_result*" $name]} {
    set group port
  } elseif {[string match "u_ahb*" $name] || [string match "u_regs*" $name]} {
    set group register
  } else {
    set group other
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
