# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has a typical view only, so its delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# TRANSITIONS
set_max_transition 160 [current_design]
set_max_transition 80 -clock_path [all_clocks]

# RESETS
# Both resets are asynchronous at the pin and enter through two-flop synchronizers, so they are
# bounded to one core period instead of being timed to a clock.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_max_delay -ignore_clock_latency 1119.8 -from [get_ports {core_rst_n fabric_rst_n}]
# See the bound above. The synchronizers take care of hold.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# REGISTER BRIDGE
set request_toggle [get_cells u_ahb_port.request_toggle*]
set request_sync [get_pins u_regs.u_request_sync.sync_meta*/D]
set command_held [get_cells {u_ahb_port.write_held* u_ahb_port.word_held* u_ahb_port.write_data_held*}]
set command_capture [get_pins {u_regs.request_write*/D u_regs.request_word*/D u_regs.request_write_data*/D}]
set acknowledge_toggle [get_cells u_regs.acknowledge_toggle*]
set acknowledge_sync [get_pins u_ahb_port.u_acknowledge_sync.sync_meta*/D]
set answer_held [get_cells {u_regs.answer_data* u_regs.answer_error*}]
set answer_capture [get_pins {u_ahb_port.response_data*/D u_ahb_port.response_error*/D}]

# The request toggle enters the core domain through a two-flop synchronizer.
set_max_delay -ignore_clock_latency 1119.8 -from $request_toggle -to $request_sync
# See the request toggle above.
set_false_path -hold -from $request_toggle -to $request_sync
# The held command does not change between the request toggle and the acknowledge, and the core
# takes it two cycles after the synchronized toggle.
set_max_delay -ignore_clock_latency 1119.8 -from $command_held -to $command_capture
# See the held command above.
set_false_path -hold -from $command_held -to $command_capture
# The acknowledge toggle enters the fabric domain through a two-flop synchronizer.
set_max_delay -ignore_clock_latency 1119.8 -from $acknowledge_toggle -to $acknowledge_sync
# See the acknowledge toggle above.
set_false_path -hold -from $acknowledge_toggle -to $acknowledge_sync
# The answer is held from before the acknowledge toggles until the next request, and the fabric
# side takes it after the synchronized acknowledge.
set_max_delay -ignore_clock_latency 1119.8 -from $answer_held -to $answer_capture
# See the answer above.
set_false_path -hold -from $answer_held -to $answer_capture
