# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
set vt_tags {L R SL}
set macro_master fakeram7_2048x39
set site_name asap7sc7p5t

# FLOORPLAN
set utilization 0.52
set aspect 1.25                    ;# core width over height, long side north
set core_margin 2.16               ;# die edge to core edge, 40 sites and 8 rows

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
set place_density 0.60
set func_sdc [file join [file dirname [info script]] .. constraints digne_lpm_func.sdc]
