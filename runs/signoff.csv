name,figure,value
dmc_slice,bench_cycles_per_cell,768
dmc_slice,bench_latency_cycles,42
dmc_slice,bench_traffic_end_ns,21128.4
dmc_slice,bench_traffic_start_ns,17.8
dmc_slice,cell_area_um2,10153
dmc_slice,core_area_um2,25728.9
dmc_slice,die_area_um2,27162.2
dmc_slice,excepted_endpoints,0
dmc_slice,exceptions,3
dmc_slice,hold_slack_ns,0.010329
dmc_slice,period_ns,0.868
dmc_slice,power_mw,29.9138
dmc_slice,setup_slack_ns,0.023995
dmc_slice,synth_cells,58411
dmc_slice,timed_endpoints,51960
dmc_slice,wire_length_um,424593
dmc_slice_eco,bench_cycles_per_cell,768
dmc_slice_eco,bench_latency_cycles,42
dmc_slice_eco,bench_traffic_end_ns,21128.4
dmc_slice_eco,bench_traffic_start_ns,17.8
dmc_slice_eco,cell_area_um2,10396
dmc_slice_eco,core_area_um2,25728.9
dmc_slice_eco,die_area_um2,27162.2
dmc_slice_eco,excepted_endpoints,264
dmc_slice_eco,exceptions,5
dmc_slice_eco,hold_slack_ns,0.013307
dmc_slice_eco,multicycles,3
dmc_slice_eco,period_ns,0.868
dmc_slice_eco,power_mw,29.8762
dmc_slice_eco,setup_slack_ns,0.023968
dmc_slice_eco,synth_cells,55363
dmc_slice_eco,timed_endpoints,52376
dmc_slice_eco,wire_length_um,437194
dmc_top,bench_afft_backlog_cycles_per_cell,96.38
dmc_top,bench_afft_recovery_cycles,3
dmc_top,bench_cycles_per_cell,96
dmc_top,bench_latency24_cycles_per_cell,96
dmc_top,bench_traffic_end_ns,19108.6
dmc_top,bench_traffic_start_ns,16755.4
dmc_top,cell_area_um2,5387.62
dmc_top,core_area_um2,253577
dmc_top,die_area_um2,257995
dmc_top,excepted_endpoints,14870
dmc_top,exceptions,9
dmc_top,hold_slack_ns,0.00783
dmc_top,max_delays_ns,10.868
dmc_top,period_ns,0.868
dmc_top,power_mw,249.13
dmc_top,setup_slack_ns,0.003331
dmc_top,synth_cells,17304
dmc_top,timed_endpoints,42665
dmc_top,wire_length_um,1.21362e+06
dmc_top_eco,bench_afft_backlog_cycles_per_cell,96.38
dmc_top_eco,bench_afft_recovery_cycles,3
dmc_top_eco,bench_cycles_per_cell,96
dmc_top_eco,bench_latency24_cycles_per_cell,96
dmc_top_eco,bench_traffic_end_ns,19108.6
dmc_top_eco,bench_traffic_start_ns,16755.4
dmc_top_eco,cell_area_um2,5388.02
dmc_top_eco,core_area_um2,253577
dmc_top_eco,die_area_um2,257995
dmc_top_eco,excepted_endpoints,14870
dmc_top_eco,exceptions,9
dmc_top_eco,hold_slack_ns,0.00783
dmc_top_eco,max_delays_ns,10.868
dmc_top_eco,period_ns,0.868
dmc_top_eco,power_mw,248.83
dmc_top_eco,setup_slack_ns,0.003331
dmc_top_eco,synth_cells,17304
dmc_top_eco,timed_endpoints,42665
dmc_top_eco,wire_length_um,1.21362e+06
