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
ogu,exceptions,12
ogu,hold_slack_ns,0.002819
ogu,max_delays_ns,5.401
ogu,period_ns,0.909
ogu,power_mw,53.3312
ogu,setup_slack_ns,0.007935
ogu,synth_cells,33707
ogu,timed_endpoints,29002
ogu,wire_length_um,421929
