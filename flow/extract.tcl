# PARASITIC EXTRACTION
# The technology LEF gives the cut layers no resistance, so an extraction without them leaves
# every via at zero ohms. The second pass's repair read setup 37 ps better than sign-off on the
# same database for that reason. The cuts take the kit's via resistances from its RC settings
# before each extraction, as sign-off's own extraction does.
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
