source [file join [file dirname [info script]] digne_lpm_shift.sdc]

# ECO REVISION
# The production stepping takes 10 ps of hold uncertainty and a 120 ps limit on signal nets.
# Clock nets keep the 80 ps that the base constraints set on the clock paths.
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]
set_max_transition 120 [current_design]
