source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 1119.8 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 5 [get_clocks {core_clk fabric_clk}]

# MODE
# Functional operation: scan shift is off and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_en]
# See scan_en above.
set_case_analysis 0 [get_ports scan_mode]

# LOADS AND DRIVERS
set core_in [get_ports {lookup_valid lookup_key[*] lookup_tag[*] result_ready update_valid update_op[*] update_key[*] update_length[*] response_ready}]
set core_out [get_ports {lookup_ready result_valid result_tag[*] result_slot[*] result_hit update_ready response_valid response_slot[*] response_status[*]}]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_en scan_mode}]
set scan_out [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $core_out
set_load 10 [concat $ahb_out $scan_out]

source [file join [file dirname [info script]] digne_lpm_common.sdc]

# CORE INTERFACES
set core_outside [at_mean_arrival core_clk]

set lookup_in [get_ports {lookup_valid lookup_key[*] lookup_tag[*]}]
set_input_delay {*}$core_outside -max 420 $lookup_in
set_input_delay {*}$core_outside -min 0 $lookup_in
set_output_delay {*}$core_outside -max 420 [get_ports lookup_ready]
set_output_delay {*}$core_outside -min 0 [get_ports lookup_ready]

set result_out [get_ports {result_valid result_tag[*] result_slot[*] result_hit}]
set_input_delay {*}$core_outside -max 450 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 450 $result_out
set_output_delay {*}$core_outside -min 0 $result_out

set update_in [get_ports {update_valid update_op[*] update_key[*] update_length[*]}]
set_input_delay {*}$core_outside -max 400 $update_in
set_input_delay {*}$core_outside -min 0 $update_in
set_output_delay {*}$core_outside -max 400 [get_ports update_ready]
set_output_delay {*}$core_outside -min 0 [get_ports update_ready]

set response_out [get_ports {response_valid response_slot[*] response_status[*]}]
set_input_delay {*}$core_outside -max 400 [get_ports response_ready]
set_input_delay {*}$core_outside -min 0 [get_ports response_ready]
set_output_delay {*}$core_outside -max 400 $response_out
set_output_delay {*}$core_outside -min 0 $response_out

# REGISTER PORT
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 1250 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 1250 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# SCAN
# The scan ports carry nothing in this mode, since scan_en is held low, but the chain ends stay
# stitched to them. They take the budget of the update and response ports, 400 ps, so that the
# chain-end paths are timed with room to spare at the functional period. Chain 11 starts on a
# fabric flop.
set_input_delay {*}$core_outside -max 400 $scan_in
set_input_delay {*}$core_outside -min 0 $scan_in
set_input_delay {*}$fabric_outside -max 400 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$core_outside -max 400 $scan_out
set_output_delay {*}$core_outside -min 0 $scan_out

# LOCKUP LATCH
# Chain 11 passes from its fabric flops to its core flops through a lockup latch, which exists
# once the chains are stitched. With scan_en low the latch carries nothing, and its path into
# the core domain is bounded like the register bridge's crossings.
set lockup [get_cells -quiet scan_lockup_*]
if {[llength $lockup]} {
  set_max_delay -ignore_clock_latency 1119.8 -from $lockup
  # See the lockup latch above.
  set_false_path -hold -from $lockup
}
