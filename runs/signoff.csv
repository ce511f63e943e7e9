name,figure,value
jacksmelt_cfu,bench_claim_stall_clocks,123
jacksmelt_cfu,bench_divergent_clocks_per_line,1
jacksmelt_cfu,bench_divergent_mixed_clocks_per_line,1
jacksmelt_cfu,bench_divergent_two_line_clocks_per_line,1
jacksmelt_cfu,bench_divert_first_clocks,11
jacksmelt_cfu,bench_done_readable_ns,12.695
jacksmelt_cfu,bench_memory_test_clocks,26441
jacksmelt_cfu,bench_queue_peak_loads,73
jacksmelt_cfu,bench_uniform_hit_clocks,5
jacksmelt_cfu,bench_uniform_loads_per_clock,1
jacksmelt_cfu,bench_uniform_loads_per_clock_after_miss,1
jacksmelt_cfu,bench_verdict_clocks,5
jacksmelt_cfu,cell_area_um2,15840.4
jacksmelt_cfu,core_area_um2,38684.8
jacksmelt_cfu,die_area_um2,39630.5
jacksmelt_cfu,excepted_endpoints,130
jacksmelt_cfu,exceptions,12
jacksmelt_cfu,hold_slack_ns,0.010911
jacksmelt_cfu,max_delays_ns,0.714
jacksmelt_cfu,period_ns,0.714
jacksmelt_cfu,power_mw,130.613
jacksmelt_cfu,setup_slack_ns,0.029468
jacksmelt_cfu,synth_cells,69322
jacksmelt_cfu,timed_endpoints,158420
jacksmelt_cfu,wire_length_um,1.1204e+06
jacksmelt_cfu_eco,bench_claim_stall_clocks,123
jacksmelt_cfu_eco,bench_divergent_clocks_per_line,1
jacksmelt_cfu_eco,bench_divergent_mixed_clocks_per_line,1
jacksmelt_cfu_eco,bench_divergent_two_line_clocks_per_line,1
jacksmelt_cfu_eco,bench_divert_first_clocks,11
jacksmelt_cfu_eco,bench_done_readable_ns,12.695
jacksmelt_cfu_eco,bench_memory_test_clocks,26441
jacksmelt_cfu_eco,bench_queue_peak_loads,73
jacksmelt_cfu_eco,bench_uniform_hit_clocks,5
jacksmelt_cfu_eco,bench_uniform_loads_per_clock,1
jacksmelt_cfu_eco,bench_uniform_loads_per_clock_after_miss,1
jacksmelt_cfu_eco,bench_verdict_clocks,5
jacksmelt_cfu_eco,cell_area_um2,15840.6
jacksmelt_cfu_eco,core_area_um2,38684.8
jacksmelt_cfu_eco,die_area_um2,39630.5
jacksmelt_cfu_eco,eco_changed_pct,0.00808644
jacksmelt_cfu_eco,excepted_endpoints,130
jacksmelt_cfu_eco,exceptions,12
jacksmelt_cfu_eco,hold_slack_ns,0.010956
jacksmelt_cfu_eco,max_delays_ns,0.714
jacksmelt_cfu_eco,period_ns,0.714
jacksmelt_cfu_eco,power_mw,130.589
jacksmelt_cfu_eco,setup_slack_ns,0.016472
jacksmelt_cfu_eco,synth_cells,69322
jacksmelt_cfu_eco,timed_endpoints,158420
jacksmelt_cfu_eco,wire_length_um,1.12051e+06
