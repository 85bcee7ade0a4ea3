# FUNCTIONAL CONSTRAINTS
# A name that matches nothing stops the stage.
utl::redirectStringBegin
read_sdc $func_sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {WARNING STA-\d+\][^\n]*not found} $messages]} {
  error "the SDC names objects that the netlist does not have"
}

# SCAN PORTS
# The flow leaves scan_en and scan_mode free instead of holding them at 0. Nets held by case
# analysis get neither port buffers nor electrical repair, and with scan_en free the stitched
# shift paths get hold repair along with the functional ones. The two ports change only
# between shift and capture, with the 10 ns shift clock, so their paths are bounded to 7 ns
# (the shift period less the tester's 2 ns and a margin) and have no hold checks, because
# sign-off holds both ports constant in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_max_delay 7000 -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# An unconstrained endpoint, an input or output without a delay, or a loop stops the stage.
utl::redirectStringBegin
set clean [check_setup -verbose]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {!$clean} {
  error "check_setup found unconstrained paths"
}

set_dont_use $dont_use
