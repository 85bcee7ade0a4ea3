source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_BUILD)/pins.odb

# ROWS AND TAPS
# Rows are cut around each macro and its keep-out. Tap cells close every row at both ends and
# repeat at 25 um, inside the kit's 30 um rule.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

write_db $::env(FLOW_BUILD)/taps.odb
