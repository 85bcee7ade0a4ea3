source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 5 [get_clocks {core_clk fabric_clk}]

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts, so the bypassed resets reach no flop.
set_case_analysis 1 [get_ports core_rst_n]
# See core_rst_n above.
set_case_analysis 1 [get_ports fabric_rst_n]

# LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source [file join [file dirname [info script]] digne_lpm_common.sdc]

# PORTS
# The tester drives and samples every port but the clocks and resets within 2 ns of the shift
# clock. Chain 11 starts in the fabric domain and ends in the core domain.
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_in [get_ports {lookup_valid lookup_key[*] lookup_tag[*] result_ready update_valid update_op[*] update_key[*] update_length[*] response_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_en scan_mode}]
set core_out [get_ports {lookup_ready result_valid result_tag[*] result_slot[*] result_hit update_ready response_valid response_slot[*] response_status[*] scan_out[*]}]
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[11]}]
set fabric_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$core_outside -max 2000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_input_delay {*}$fabric_outside -max 2000 $fabric_in
set_input_delay {*}$fabric_outside -min 0 $fabric_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
set_output_delay {*}$fabric_outside -max 2000 $fabric_out
set_output_delay {*}$fabric_outside -min 0 $fabric_out
