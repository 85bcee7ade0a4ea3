source [file join [file dirname [info script]] settings.tcl]

read_db $::env(VIEWS_ODB)
set step $::env(VIEWS_STEP)
set output $::env(VIEWS_OUTPUT)

# ABSTRACT
if {$step eq "lef"} {
  # Each layer that the block uses is blocked over the whole block, so the top routes across it
  # on M8 and M9 only and meets it at the edge pins and the M7 supply straps.
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# ONE CORNER
# Only this corner's libraries are loaded, because with both corners in one session the fast
# model takes the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set process [dict get {ss SS ff FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach tag $vt_tags {
  set vt [string map {L LVT R RVT SL SLVT} $tag]
  foreach file [list \
    asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/$file
  }

  # An ICG held open by scan_en passes no rising edge in OpenSTA, because the condition on its
  # falling arc disables the default arc. Sign-off reads a copy of the library without that
  # condition, and so does this script, so that the gated registers are clocked in shift as sign-off clocks
  # them and at_mean_arrival picks the same register.
  set file asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  set channel [open $platform_dir/lib/NLDM/$file]
  set text [read $channel]
  close $channel
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "$file has no clock gate condition to take off"
  }
  file mkdir $::env(VIEWS_WORK)
  # Sessions running side by side share the copy, so it is written under another name first.
  set copy [file join $::env(VIEWS_WORK) $file]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  read_liberty $copy
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

# The kit has one set of extraction rules, so the same SPEF serves both corners.
read_spef $::env(VIEWS_SPEF)

# HAND-OFF CONSTRAINTS
if {$step ne "lib"} {
  source [file join [file dirname [info script]] .. scripts views_sdc.tcl]
  exit
}

# FUNCTIONAL CONSTRAINTS
# The hand-off SDC of this corner is read without its driving cells. The model would otherwise
# carry the driver's slew at the clock ports into every arc, which made clock-to-output 6 ps
# longer at SS.
set dropped_drivers 0
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {
  incr ::dropped_drivers
}
utl::redirectStringBegin
read_sdc $::env(VIEWS_SDC)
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
write_timing_model -library_name digne_lpm_$corner -cell_name digne_lpm $output
