# LOCKUP LATCH
# The latch of chain 11 hands fabric data to a core flop, which happens only in shift, where both
# clocks come from the tester at 100 MHz. The flow leaves scan_en free, so the functional session
# would time it between two asynchronous clocks. It is bounded to one core period here instead,
# and sign-off times it in the shift mode.
set_max_delay -ignore_clock_latency 1119.8 -from [get_cells scan_lockup_11]
# See the lockup latch above.
set_false_path -hold -from [get_cells scan_lockup_11]

# CHAIN 11 INPUT
# Chain 11 starts on a fabric flop, while the functional SDC times every scan input against the
# core clock. The crossing is bounded like the latch. An input delay on the fabric clock can't
# replace it, because OpenSTA does not replace a delay that has a reference pin.
set_max_delay -ignore_clock_latency 1119.8 -from [get_ports {scan_in[11]}] -to [get_clocks fabric_clk]
# See the chain 11 input above.
set_false_path -hold -from [get_ports {scan_in[11]}] -to [get_clocks fabric_clk]
