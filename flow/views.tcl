source [file join [file dirname [info script]] settings.tcl]

read_db $::env(VIEWS_ODB)
set view $::env(VIEWS_VIEW)
set views_build $::env(VIEWS_BUILD)

if {$view eq "lef"} {
  # ABSTRACT
  # Each layer that the block uses is blocked over the whole block, so the top routes across it
  # on M8 and M9 only and meets it at the edge pins and the M7 supply straps.
  write_abstract_lef -bloat_occupied_layers $views_build/digne_lpm.lef
} else {
  # ONE CORNER LIBERTY
  # Only this corner's libraries are loaded, because with both corners in one session the fast
  # model takes the slow corner's clock-to-output.
  set process [dict get {ss SS ff FF} $view]
  source $platform_dir/liberty_suppressions.tcl
  foreach tag $vt_tags {
    set vt [string map {L LVT R RVT SL SLVT} $tag]
    foreach file [list \
      asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty $platform_dir/lib/NLDM/$file
    }
  }
  read_liberty $platform_dir/lib/NLDM/$macro_master.lib

  read_spef $::env(VIEWS_SPEF)

  # FUNCTIONAL CONSTRAINTS
  # The SDC is read as sign-off reads it, but without its driving cell. The model would otherwise
  # carry the driver's slew at the clock ports into every arc, which made clock-to-output 6 ps
  # longer at SS.
  set ::clock_tree_built 1
  set dropped_drivers 0
  rename ::set_driving_cell ::set_driving_cell_kept
  proc ::set_driving_cell {args} {
    incr ::dropped_drivers
  }
  utl::redirectStringBegin
  read_sdc $func_sdc
  set messages [utl::redirectStringEnd]
  rename ::set_driving_cell {}
  rename ::set_driving_cell_kept ::set_driving_cell
  puts -nonewline $messages
  if {[regexp {WARNING STA-\d+\][^\n]*not found} $messages]} {
    error "the SDC names objects that the netlist does not have"
  }
  if {!$dropped_drivers} {
    error "the SDC's set_driving_cell was not intercepted"
  }
  set_propagated_clock [all_clocks]

  # TIMING MODEL
  report_clock_properties
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name digne_lpm_$view -cell_name digne_lpm \
    $views_build/digne_lpm_$view.lib
}
