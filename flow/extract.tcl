# PARASITIC EXTRACTION
# The cut layers carry the kit's via resistances from its RC settings (set_layer_rc -via), which
# the database keeps once a stage has read them. They are set again from the kit's file before
# each extraction, as sign-off does before its own, so that an extraction never depends on which
# stage last read the settings.
proc extract_with_vias {spef} {
  global platform_dir
  set settings [open $platform_dir/setRC.tcl]
  foreach line [split [read $settings] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $settings
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
