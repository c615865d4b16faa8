name,figure,value
spmv_partition,bench_bank_products_per_kcycle,1002
spmv_partition,bench_cycles,4188
spmv_partition,bench_idle_end_ns,4913
spmv_partition,bench_idle_start_ns,1580
spmv_partition,bench_link_elements_per_kcycle,1946
spmv_partition,bench_nnz_per_kcycle,15230
spmv_partition,bench_nnz_per_kcycle_to_last_beat,11757
spmv_partition,bench_partial_end_ns,4341
spmv_partition,bench_partial_start_ns,182
spmv_partition,bench_workload_end_ns,3824
spmv_partition,bench_workload_start_ns,232
spmv_partition,cell_area_um2,4833.96
spmv_partition,core_area_um2,10754
spmv_partition,die_area_um2,10868.6
spmv_partition,excepted_endpoints,6
spmv_partition,exceptions,9
spmv_partition,hold_slack_ns,0.016831
spmv_partition,max_delays_ns,1.111
spmv_partition,period_ns,1.111
spmv_partition,power_mw,22.6029
spmv_partition,setup_slack_ns,0.014701
spmv_partition,synth_cells,32371
spmv_partition,timed_endpoints,31152
spmv_partition,wire_length_um,177964
spmv_top,bench_bank_products_per_kcycle,1002
spmv_top,bench_cycles,4188
spmv_top,bench_idle_end_ns,4913
spmv_top,bench_idle_start_ns,1580
spmv_top,bench_link_elements_per_kcycle,1946
spmv_top,bench_nnz_per_kcycle,15230
spmv_top,bench_nnz_per_kcycle_to_last_beat,11757
spmv_top,bench_partial_end_ns,4341
spmv_top,bench_partial_start_ns,182
spmv_top,bench_workload_end_ns,3824
spmv_top,bench_workload_start_ns,232
spmv_top,cell_area_um2,5786.31
spmv_top,core_area_um2,119219
spmv_top,die_area_um2,121000
spmv_top,excepted_endpoints,876
spmv_top,exceptions,16
spmv_top,hold_slack_ns,0.000169
spmv_top,max_delays_ns,1.111
spmv_top,period_ns,1.111
spmv_top,power_mw,191.904
spmv_top,setup_slack_ns,0.010098
spmv_top,synth_cells,22097
spmv_top,timed_endpoints,44062
spmv_top,wire_length_um,711517
