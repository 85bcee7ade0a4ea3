# LOCKUP LATCH
# The latch of chain 11 hands fabric data to a core flop, which happens only in shift, where both
# clocks come from the tester at 100 MHz. The flow leaves scan_en free, so the functional session
# would time it between two asynchronous clocks. It is left out there, and sign-off times it in
# the shift mode.
set_false_path -from [get_cells scan_lockup_11]

# CHAIN 11 INPUT
# Chain 11 starts on a fabric flop, while the functional SDC times every scan input against the
# core clock. That crossing is left out for the same reason as the latch. An input delay on the
# fabric clock can't replace it, because OpenSTA does not replace a delay with a reference pin.
set_false_path -from [get_ports {scan_in[11]}] -to [get_clocks fabric_clk]
