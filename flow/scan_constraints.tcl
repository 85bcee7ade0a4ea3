# LOCKUP LATCH
# The latch of chain 11 hands fabric data to a core flop, which happens only in shift, where both
# clocks come from the tester at 100 MHz. The flow leaves scan_en free, so the functional session
# would time it between two asynchronous clocks. It is left out there, and sign-off times it in
# the shift mode.
set_false_path -from [get_cells scan_lockup_11]
