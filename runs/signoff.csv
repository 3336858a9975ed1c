name,figure,value
ogu,bench_fp8_rows_per_kcycle,1000
ogu,bench_fp8_rows_per_kcycle_whole_run,658
ogu,bench_fp8_rows_per_kcycle_window_end_ns,584
ogu,bench_fp8_rows_per_kcycle_window_start_ns,295
ogu,bench_gather_rows_per_kcycle,1000
ogu,bench_gather_rows_per_kcycle_whole_run,658
ogu,bench_gather_rows_per_kcycle_window_end_ns,584
ogu,bench_gather_rows_per_kcycle_window_start_ns,295
ogu,cell_area_um2,5804.92
ogu,core_area_um2,30979.6
ogu,die_area_um2,32920.5
ogu,excepted_endpoints,31
ogu,exceptions,11
ogu,hold_slack_ns,0.002819
ogu,max_delays_ns,5.401
ogu,period_ns,0.909
ogu,power_mw,53.3312
ogu,setup_slack_ns,0.007935
ogu,synth_cells,33707
ogu,timed_endpoints,35083
ogu,wire_length_um,421929
ogu_change1,bench_fp8_rows_per_kcycle,1000
ogu_change1,bench_fp8_rows_per_kcycle_whole_run,650
ogu_change1,bench_fp8_rows_per_kcycle_window_end_ns,590
ogu_change1,bench_fp8_rows_per_kcycle_window_start_ns,316
ogu_change1,bench_gather_rows_per_kcycle,1000
ogu_change1,bench_gather_rows_per_kcycle_whole_run,655
ogu_change1,bench_gather_rows_per_kcycle_window_end_ns,586
ogu_change1,bench_gather_rows_per_kcycle_window_start_ns,314
ogu_change1,cell_area_um2,5814.4
ogu_change1,core_area_um2,30979.6
ogu_change1,die_area_um2,32920.5
ogu_change1,excepted_endpoints,31
ogu_change1,exceptions,11
ogu_change1,hold_slack_ns,0.002627
ogu_change1,max_delays_ns,5.401
ogu_change1,period_ns,0.909
ogu_change1,power_mw,52.8344
ogu_change1,setup_slack_ns,0.003895
ogu_change1,synth_cells,33861
ogu_change1,timed_endpoints,35098
ogu_change1,wire_length_um,429181
