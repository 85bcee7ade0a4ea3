source [file join [file dirname [info script]] .. flow settings.tcl]

# INPUTS
foreach name {EXCERPT_ODB EXCERPT_SPEF EXCERPT_CORNER EXCERPT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(EXCERPT_CORNER)
if {![dict exists {ss SS ff FF} $corner]} {
  error "EXCERPT_CORNER is $corner, not ss or ff"
}
set process [dict get {ss SS ff FF} $corner]
foreach file [list $::env(EXCERPT_ODB) $::env(EXCERPT_SPEF) $func_sdc] {
  if {![file readable $file]} {
    error "$file not found"
  }
}

read_db $::env(EXCERPT_ODB)

# LIBERTY OF ONE CORNER
# Each corner runs in a session of its own with only its own Liberty, because with both
# corners loaded the fast corner can be timed with the slow corner's delays.
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach tag $vt_tags {
  set vt [string map {L LVT R RVT SL SLVT} $tag]
  foreach file [list \
    asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$file
  }
}
read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib

# PARASITICS AND CONSTRAINTS
read_spef $::env(EXCERPT_SPEF)

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> drivers partial]} {
  error "no parasitic annotation summary in:\n$annotation"
}
if {$partial} {
  error "$partial drivers are partly annotated in $::env(EXCERPT_SPEF)"
}

# An input port that drives nothing (ahb_htrans[0]) has no parasitics and is left alone.
set block [ord::get_db_block]
foreach driver [split [string trim $drivers] "\n"] {
  set driver [string trim $driver]
  set port [$block findBTerm $driver]
  if {$port ne "NULL" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} continue
  error "driver $driver has no parasitics in $::env(EXCERPT_SPEF)"
}

set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $func_sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {WARNING STA-\d+\][^\n]*not found} $messages]} {
  error "the SDC names objects that the netlist does not have"
}
set_propagated_clock [all_clocks]

foreach port {scan_en scan_mode} {
  if {[sta::pin_case_logic_value [sta::get_port_pin_error pin $port]] ne "0"} {
    error "$port is not held at 0 by the functional constraints"
  }
}

set lines [list "Corner $corner, functional mode (scan_en and scan_mode held at 0)." \
  "Database $::env(EXCERPT_ODB) with $::env(EXCERPT_SPEF)." ""]

# A figure read from a report that does not match stops the run.
proc captured {pattern args} {
  utl::redirectStringBegin
  {*}$args
  set text [utl::redirectStringEnd]
  if {![regexp $pattern $text -> value]} {
    error "no figure in the output of '$args':\n$text"
  }
  return $value
}

# SLACK SUMMARY
foreach {side check} {max setup min hold} {
  set worst [captured {worst slack (?:\S+ )?(-?[\d.]+)} report_worst_slack -$side -digits 1]
  set total [captured {tns (?:\S+ )?(-?[\d.]+)} report_tns -$side -digits 1]
  lappend lines "$check worst slack $worst ps, total negative slack $total ps"
}

# CLOCK INSERTION
# The late arrival of the rising clock at every flip-flop clock pin, with the edge time
# removed, as scripts/clock_checks.tcl measures it.
sta::worst_slack_cmd max

proc late_arrival {pin clock} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
    if {$name ne $clock} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

lappend lines ""
foreach clock {core_clk fabric_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {![regexp {^(ASYNC_)?S?DFF?[HL]} $cell]} continue
    set time [late_arrival $pin $clock]
    if {$time eq ""} {
      error "[get_full_name $pin] has no propagated $clock arrival"
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "no flip-flops found on $clock"
  }
  set times [lsort -real $times]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "%s: %d flops, insertion delay (late arrival) min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $clock [llength $times] $low $mean $high [expr {$high - $low}]]
}

# WORST PATH
# Setup is reported at the slow corner and hold at the fast one. The worst path end over all
# path groups is found first and then reported alone. The path ends are freed by the next
# path search, so they are read before report_checks runs.
set side [dict get {ss max ff min} $corner]
set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
if {![llength $ends]} {
  error "no $side paths found"
}
set worst [lindex $ends 0]
set start [get_property $worst startpoint]
set end [get_property $worst endpoint]
set expected [get_property $worst slack]
utl::redirectStringBegin
report_checks -path_delay $side -from $start -to $end -format full_clock_expanded -digits 1
set report [utl::redirectStringEnd]

# Warnings from the path search go to the log, not into the excerpt.
foreach warning [regexp -all -inline -line {^\[WARNING [^\n]*\n} $report] {
  puts -nonewline $warning
}
regsub -all -line {^\[WARNING [^\n]*\n} $report {} report
if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
  error "no slack in the path report:\n$report"
}
if {abs($slack - $expected) > 0.1} {
  error [format "the path report reads %s ps, the worst path end %.1f ps" $slack $expected]
}
lappend lines "" "Worst [dict get {max setup min hold} $side] path:" [string trimright $report]

# EXCERPT
set out [open $::env(EXCERPT_OUT) w]
puts $out [join $lines "\n"]
close $out
puts "wrote $::env(EXCERPT_OUT)"
