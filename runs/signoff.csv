name,figure,value
tsu_slice,bench_busy_end_ns,1548
tsu_slice,bench_busy_start_ns,483
tsu_slice,bench_first_line_latency_cycles,20
tsu_slice,bench_idle_end_ns,6999
tsu_slice,bench_idle_start_ns,4899
tsu_slice,bench_refusal_all_mod3_phase0_cycles,1563
tsu_slice,bench_refusal_all_mod3_phase1_cycles,1636
tsu_slice,bench_refusal_all_mod3_phase2_cycles,1672
tsu_slice,bench_refusal_bank10_mod12_phase0_cycles,580
tsu_slice,bench_refusal_bank10_mod12_phase10_cycles,576
tsu_slice,bench_refusal_bank10_mod12_phase11_cycles,621
tsu_slice,bench_refusal_bank10_mod12_phase1_cycles,579
tsu_slice,bench_refusal_bank10_mod12_phase2_cycles,613
tsu_slice,bench_refusal_bank10_mod12_phase3_cycles,624
tsu_slice,bench_refusal_bank10_mod12_phase4_cycles,581
tsu_slice,bench_refusal_bank10_mod12_phase5_cycles,611
tsu_slice,bench_refusal_bank10_mod12_phase6_cycles,625
tsu_slice,bench_refusal_bank10_mod12_phase7_cycles,613
tsu_slice,bench_refusal_bank10_mod12_phase8_cycles,571
tsu_slice,bench_refusal_bank10_mod12_phase9_cycles,612
tsu_slice,bench_refusal_bank23_mod4_phase0_cycles,716
tsu_slice,bench_refusal_bank23_mod4_phase1_cycles,716
tsu_slice,bench_refusal_bank23_mod4_phase2_cycles,703
tsu_slice,bench_refusal_bank23_mod4_phase3_cycles,675
tsu_slice,bench_refusal_bank30_mod3_phase0_cycles,780
tsu_slice,bench_refusal_bank30_mod3_phase1_cycles,823
tsu_slice,bench_refusal_bank30_mod3_phase2_cycles,821
tsu_slice,bench_refusal_bank7_mod6_phase0_cycles,637
tsu_slice,bench_refusal_bank7_mod6_phase1_cycles,660
tsu_slice,bench_refusal_bank7_mod6_phase2_cycles,659
tsu_slice,bench_refusal_bank7_mod6_phase3_cycles,637
tsu_slice,bench_refusal_bank7_mod6_phase4_cycles,635
tsu_slice,bench_refusal_bank7_mod6_phase5_cycles,640
tsu_slice,bench_refusal_bank8_mod2_phase0_cycles,1043
tsu_slice,bench_refusal_bank8_mod2_phase1_cycles,964
tsu_slice,bench_refusal_worst_cycles,1672
tsu_slice,bench_sustained_bytes_per_cycle,128
tsu_slice,cell_area_um2,4224.92
tsu_slice,core_area_um2,9818.83
tsu_slice,die_area_um2,9818.83
tsu_slice,excepted_endpoints,0
tsu_slice,exceptions,1
tsu_slice,hold_slack_ns,0.013328
tsu_slice,period_ns,0.6667
tsu_slice,power_mw,108.104
tsu_slice,setup_slack_ns,0.027473
tsu_slice,synth_cells,21471
tsu_slice,timed_endpoints,28054
tsu_slice,wire_length_um,243043
tsu_top,bench_busy_end_ns,1548
tsu_top,bench_busy_start_ns,483
tsu_top,bench_first_line_latency_cycles,20
tsu_top,bench_idle_end_ns,6999
tsu_top,bench_idle_start_ns,4899
tsu_top,bench_refusal_all_mod3_phase0_cycles,1563
tsu_top,bench_refusal_all_mod3_phase1_cycles,1636
tsu_top,bench_refusal_all_mod3_phase2_cycles,1672
tsu_top,bench_refusal_bank10_mod12_phase0_cycles,580
tsu_top,bench_refusal_bank10_mod12_phase10_cycles,576
tsu_top,bench_refusal_bank10_mod12_phase11_cycles,621
tsu_top,bench_refusal_bank10_mod12_phase1_cycles,579
tsu_top,bench_refusal_bank10_mod12_phase2_cycles,613
tsu_top,bench_refusal_bank10_mod12_phase3_cycles,624
tsu_top,bench_refusal_bank10_mod12_phase4_cycles,581
tsu_top,bench_refusal_bank10_mod12_phase5_cycles,611
tsu_top,bench_refusal_bank10_mod12_phase6_cycles,625
tsu_top,bench_refusal_bank10_mod12_phase7_cycles,613
tsu_top,bench_refusal_bank10_mod12_phase8_cycles,571
tsu_top,bench_refusal_bank10_mod12_phase9_cycles,612
tsu_top,bench_refusal_bank23_mod4_phase0_cycles,716
tsu_top,bench_refusal_bank23_mod4_phase1_cycles,716
tsu_top,bench_refusal_bank23_mod4_phase2_cycles,703
tsu_top,bench_refusal_bank23_mod4_phase3_cycles,675
tsu_top,bench_refusal_bank30_mod3_phase0_cycles,780
tsu_top,bench_refusal_bank30_mod3_phase1_cycles,823
tsu_top,bench_refusal_bank30_mod3_phase2_cycles,821
tsu_top,bench_refusal_bank7_mod6_phase0_cycles,637
tsu_top,bench_refusal_bank7_mod6_phase1_cycles,660
tsu_top,bench_refusal_bank7_mod6_phase2_cycles,659
tsu_top,bench_refusal_bank7_mod6_phase3_cycles,637
tsu_top,bench_refusal_bank7_mod6_phase4_cycles,635
tsu_top,bench_refusal_bank7_mod6_phase5_cycles,640
tsu_top,bench_refusal_bank8_mod2_phase0_cycles,1043
tsu_top,bench_refusal_bank8_mod2_phase1_cycles,964
tsu_top,bench_refusal_worst_cycles,1672
tsu_top,bench_sustained_bytes_per_cycle,128
tsu_top,cell_area_um2,14017.9
tsu_top,core_area_um2,104656
tsu_top,die_area_um2,104656
tsu_top,excepted_endpoints,19772
tsu_top,exceptions,12
tsu_top,hold_slack_ns,0.006242
tsu_top,max_delays_ns,10.6667
tsu_top,period_ns,0.6667
tsu_top,power_mw,743.504
tsu_top,setup_slack_ns,0.005276
tsu_top,synth_cells,41501
tsu_top,timed_endpoints,86354
tsu_top,wire_length_um,1.37599e+06
tsu_top_eco,bench_busy_end_ns,1548
tsu_top_eco,bench_busy_start_ns,483
tsu_top_eco,bench_first_line_latency_cycles,20
tsu_top_eco,bench_idle_end_ns,6999
tsu_top_eco,bench_idle_start_ns,4899
tsu_top_eco,bench_refusal_all_mod3_phase0_cycles,1563
tsu_top_eco,bench_refusal_all_mod3_phase1_cycles,1636
tsu_top_eco,bench_refusal_all_mod3_phase2_cycles,1672
tsu_top_eco,bench_refusal_bank10_mod12_phase0_cycles,580
tsu_top_eco,bench_refusal_bank10_mod12_phase10_cycles,576
tsu_top_eco,bench_refusal_bank10_mod12_phase11_cycles,621
tsu_top_eco,bench_refusal_bank10_mod12_phase1_cycles,579
tsu_top_eco,bench_refusal_bank10_mod12_phase2_cycles,613
tsu_top_eco,bench_refusal_bank10_mod12_phase3_cycles,624
tsu_top_eco,bench_refusal_bank10_mod12_phase4_cycles,581
tsu_top_eco,bench_refusal_bank10_mod12_phase5_cycles,611
tsu_top_eco,bench_refusal_bank10_mod12_phase6_cycles,625
tsu_top_eco,bench_refusal_bank10_mod12_phase7_cycles,613
tsu_top_eco,bench_refusal_bank10_mod12_phase8_cycles,571
tsu_top_eco,bench_refusal_bank10_mod12_phase9_cycles,612
tsu_top_eco,bench_refusal_bank23_mod4_phase0_cycles,716
tsu_top_eco,bench_refusal_bank23_mod4_phase1_cycles,716
tsu_top_eco,bench_refusal_bank23_mod4_phase2_cycles,703
tsu_top_eco,bench_refusal_bank23_mod4_phase3_cycles,675
tsu_top_eco,bench_refusal_bank30_mod3_phase0_cycles,780
tsu_top_eco,bench_refusal_bank30_mod3_phase1_cycles,823
tsu_top_eco,bench_refusal_bank30_mod3_phase2_cycles,821
tsu_top_eco,bench_refusal_bank7_mod6_phase0_cycles,637
tsu_top_eco,bench_refusal_bank7_mod6_phase1_cycles,660
tsu_top_eco,bench_refusal_bank7_mod6_phase2_cycles,659
tsu_top_eco,bench_refusal_bank7_mod6_phase3_cycles,637
tsu_top_eco,bench_refusal_bank7_mod6_phase4_cycles,635
tsu_top_eco,bench_refusal_bank7_mod6_phase5_cycles,640
tsu_top_eco,bench_refusal_bank8_mod2_phase0_cycles,1043
tsu_top_eco,bench_refusal_bank8_mod2_phase1_cycles,964
tsu_top_eco,bench_refusal_worst_cycles,1672
tsu_top_eco,bench_sustained_bytes_per_cycle,128
tsu_top_eco,cell_area_um2,14429
tsu_top_eco,core_area_um2,104656
tsu_top_eco,die_area_um2,104656
tsu_top_eco,excepted_endpoints,19772
tsu_top_eco,exceptions,12
tsu_top_eco,hold_slack_ns,0.007517
tsu_top_eco,max_delays_ns,10.6667
tsu_top_eco,period_ns,0.6667
tsu_top_eco,power_mw,755.582
tsu_top_eco,setup_slack_ns,0.002729
tsu_top_eco,synth_cells,41501
tsu_top_eco,timed_endpoints,86354
tsu_top_eco,wire_length_um,1.55604e+06
