# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
set vt_tags {L R SL}
set macro_master fakeram7_2048x39
set site_name asap7sc7p5t

# FLOORPLAN
# The outline is fixed at RTL freeze (doc/plan.rst, Floorplan): 52% utilization of the frozen
# RTL's 4,181.0 um2 of standard cells and the macros' 40,644 um2 at 1.25:1 gives a core of
# 6,079 sites by 973 rows, 328.266 x 262.71 um, and with the margin a die of 332.586 x 267.03 um
# (88,810.4 um2). The floorplan no longer derives it from the netlist that arrives.
set core_width 328.266             ;# 6,079 sites of 0.054 um
set core_height 262.71             ;# 973 rows of 0.27 um
set core_margin 2.16               ;# die edge to core edge, 40 sites and 8 rows
set utilization 0.52               ;# the plan's figures, which scripts/fpcheck.tcl holds the outline to
set aspect 1.25                    ;# core width over height, long side north

# The 184 pin wires of a channel leave the macros on M4 and turn north on M3. Every second M3
# track is left to the channel's own cells, so the wires take 184 x 2 x 0.036 = 13.25 um, or
# 246 sites (13.284 um). The channel keeps its rows because the write data pins sit 28 to 96 um
# below the macro top and need cells within 30 um. Each row segment ends in two tap cells, so
# the 12.2 um rows between the keep-outs are tapped like any other.
set channel_width 13.284
set macro_halo_x 0.54
set macro_halo_y 1.08              ;# above the macros, 4 rows

# PINS
set pin_list [file join [file dirname [info script]] pins.txt]
set north_pin_layer M5
set south_pin_layer M5
set west_pin_layer M4
set pin_corner_keepout 5.0

# PLACEMENT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set place_density 0.40
set func_sdc [file join [file dirname [info script]] .. constraints digne_lpm_func.sdc]
