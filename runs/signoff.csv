name,figure,value
tsu_slice,bench_busy_end_ns,1548
tsu_slice,bench_busy_start_ns,483
tsu_slice,bench_first_line_latency_cycles,20
tsu_slice,bench_idle_end_ns,6999
tsu_slice,bench_idle_start_ns,4899
tsu_slice,bench_sustained_bytes_per_cycle,128
tsu_slice,cell_area_um2,4135.59
tsu_slice,core_area_um2,9712.1
tsu_slice,die_area_um2,9712.1
tsu_slice,excepted_endpoints,0
tsu_slice,exceptions,1
tsu_slice,hold_slack_ns,0.013358
tsu_slice,period_ns,0.6667
tsu_slice,power_mw,107.347
tsu_slice,setup_slack_ns,0.029311
tsu_slice,synth_cells,20758
tsu_slice,timed_endpoints,27197
tsu_slice,wire_length_um,234740
tsu_top,bench_busy_end_ns,1548
tsu_top,bench_busy_start_ns,483
tsu_top,bench_first_line_latency_cycles,20
tsu_top,bench_idle_end_ns,6999
tsu_top,bench_idle_start_ns,4899
tsu_top,bench_sustained_bytes_per_cycle,128
tsu_top,cell_area_um2,13845.2
tsu_top,core_area_um2,104040
tsu_top,die_area_um2,104040
tsu_top,excepted_endpoints,19724
tsu_top,exceptions,12
tsu_top,hold_slack_ns,0.006334
tsu_top,max_delays_ns,10.6667
tsu_top,period_ns,0.6667
tsu_top,power_mw,738.542
tsu_top,setup_slack_ns,0.012016
tsu_top,synth_cells,41432
tsu_top,timed_endpoints,86146
tsu_top,wire_length_um,1.3799e+06
tsu_top_eco,bench_busy_end_ns,1548
tsu_top_eco,bench_busy_start_ns,483
tsu_top_eco,bench_first_line_latency_cycles,20
tsu_top_eco,bench_idle_end_ns,6999
tsu_top_eco,bench_idle_start_ns,4899
tsu_top_eco,bench_sustained_bytes_per_cycle,128
tsu_top_eco,cell_area_um2,14253.8
tsu_top_eco,core_area_um2,104040
tsu_top_eco,die_area_um2,104040
tsu_top_eco,excepted_endpoints,19724
tsu_top_eco,exceptions,12
tsu_top_eco,hold_slack_ns,0.003671
tsu_top_eco,max_delays_ns,10.6667
tsu_top_eco,period_ns,0.6667
tsu_top_eco,power_mw,750.798
tsu_top_eco,setup_slack_ns,0.011777
tsu_top_eco,synth_cells,41432
tsu_top_eco,timed_endpoints,86146
tsu_top_eco,wire_length_um,1.55629e+06
