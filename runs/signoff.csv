name,figure,value
tsu_slice,bench_busy_end_ns,1548
tsu_slice,bench_busy_start_ns,483
tsu_slice,bench_first_line_latency_cycles,20
tsu_slice,bench_idle_end_ns,6999
tsu_slice,bench_idle_start_ns,4899
tsu_slice,bench_sustained_bytes_per_cycle,128
tsu_slice,cell_area_um2,4084.92
tsu_slice,core_area_um2,9712.1
tsu_slice,die_area_um2,9712.1
tsu_slice,excepted_endpoints,0
tsu_slice,exceptions,1
tsu_slice,hold_slack_ns,0.013496
tsu_slice,period_ns,0.6667
tsu_slice,power_mw,107.128
tsu_slice,setup_slack_ns,0.025524
tsu_slice,synth_cells,20758
tsu_slice,timed_endpoints,27197
tsu_slice,wire_length_um,239378
