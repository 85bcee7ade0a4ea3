name,figure,value
digne_lpm,bench_address_order_cycles_per_lookup,3.753
digne_lpm,bench_cycles_per_lookup,7.04
digne_lpm,bench_random_order_cycles_per_lookup,3.945
digne_lpm,bench_reads_per_lookup,22.246
digne_lpm,bench_workload_end_ns,258930
digne_lpm,bench_workload_start_ns,240006
digne_lpm,cell_area_um2,5733.44
digne_lpm,core_area_um2,86238.8
digne_lpm,die_area_um2,88810.4
digne_lpm,excepted_endpoints,324
digne_lpm,exceptions,18
digne_lpm,hold_slack_ns,0.010685
digne_lpm,max_delays_ns,1.1198
digne_lpm,period_ns,1.1198
digne_lpm,power_mw,72.1455
digne_lpm,setup_slack_ns,0.052015
digne_lpm,synth_cells,34505
digne_lpm,timed_endpoints,20565
digne_lpm,wire_length_um,531857
digne_lpm_eco,bench_address_order_cycles_per_lookup,3.753
digne_lpm_eco,bench_cycles_per_lookup,7.04
digne_lpm_eco,bench_random_order_cycles_per_lookup,3.945
digne_lpm_eco,bench_reads_per_lookup,22.246
digne_lpm_eco,bench_workload_end_ns,258930
digne_lpm_eco,bench_workload_start_ns,240006
digne_lpm_eco,cell_area_um2,5783.58
digne_lpm_eco,core_area_um2,86238.8
digne_lpm_eco,die_area_um2,88810.4
digne_lpm_eco,excepted_endpoints,324
digne_lpm_eco,exceptions,18
digne_lpm_eco,hold_slack_ns,0.004961
digne_lpm_eco,max_delays_ns,1.1198
digne_lpm_eco,period_ns,1.1198
digne_lpm_eco,power_mw,72.1642
digne_lpm_eco,setup_slack_ns,0.051823
digne_lpm_eco,synth_cells,34505
digne_lpm_eco,timed_endpoints,20565
digne_lpm_eco,wire_length_um,534260
