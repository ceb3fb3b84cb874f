name,figure,value
wue,bench_cycles,5422
wue,bench_idle_end_ns,4492
wue,bench_idle_start_ns,3551
wue,bench_lines_per_kcycle,513
wue,bench_peak_lines_per_kcycle,1000
wue,bench_sustained_end_ns,3401
wue,bench_sustained_start_ns,1519
wue,cell_area_um2,12299.8
wue,core_area_um2,44323.6
wue,die_area_um2,46200.4
wue,excepted_endpoints,220
wue,exceptions,15
wue,hold_slack_ns,0.008025
wue,macro_liberty_power_mw,35.1639
wue,max_delays_ns,10.941
wue,period_ns,0.941
wue,power_mw,134.085
wue,setup_slack_ns,0.069712
wue,synth_cells,63037
wue,timed_endpoints,77510
wue,wire_length_um,694545
wue_compact,bench_cycles,5486
wue_compact,bench_idle_end_ns,4492
wue_compact,bench_idle_start_ns,3551
wue_compact,bench_lines_per_kcycle,513
wue_compact,bench_peak_lines_per_kcycle,1000
wue_compact,bench_sustained_end_ns,3401
wue_compact,bench_sustained_start_ns,1519
wue_compact,cell_area_um2,12468.3
wue_compact,core_area_um2,39190.5
wue_compact,die_area_um2,40956.4
wue_compact,excepted_endpoints,236
wue_compact,exceptions,15
wue_compact,hold_slack_ns,0.009906
wue_compact,macro_liberty_power_mw,35.1507
wue_compact,max_delays_ns,10.941
wue_compact,period_ns,0.941
wue_compact,power_mw,133.728
wue_compact,setup_slack_ns,0.049884
wue_compact,synth_cells,63329
wue_compact,timed_endpoints,77638
wue_compact,wire_length_um,698154
wue_eco,bench_cycles,5422
wue_eco,bench_idle_end_ns,4492
wue_eco,bench_idle_start_ns,3551
wue_eco,bench_lines_per_kcycle,513
wue_eco,bench_peak_lines_per_kcycle,1000
wue_eco,bench_sustained_end_ns,3401
wue_eco,bench_sustained_start_ns,1519
wue_eco,cell_area_um2,12490.9
wue_eco,core_area_um2,44323.6
wue_eco,die_area_um2,46200.4
wue_eco,excepted_endpoints,220
wue_eco,exceptions,15
wue_eco,hold_slack_ns,0.00697
wue_eco,macro_liberty_power_mw,35.1639
wue_eco,max_delays_ns,10.941
wue_eco,period_ns,0.941
wue_eco,power_mw,134.555
wue_eco,setup_slack_ns,0.051521
wue_eco,synth_cells,63263
wue_eco,timed_endpoints,77638
wue_eco,wire_length_um,715152
wue_fast,bench_cycles,5577
wue_fast,bench_idle_end_ns,3977
wue_fast,bench_idle_start_ns,3144
wue_fast,bench_lines_per_kcycle,513
wue_fast,bench_peak_lines_per_kcycle,1000
wue_fast,bench_sustained_end_ns,3010
wue_fast,bench_sustained_start_ns,1344
wue_fast,cell_area_um2,12545.1
wue_fast,core_area_um2,44323.6
wue_fast,die_area_um2,46200.4
wue_fast,excepted_endpoints,232
wue_fast,exceptions,15
wue_fast,hold_slack_ns,0.009134
wue_fast,macro_liberty_power_mw,39.4514
wue_fast,max_delays_ns,10.833
wue_fast,period_ns,0.833
wue_fast,power_mw,152.185
wue_fast,setup_slack_ns,0.040304
wue_fast,synth_cells,63932
wue_fast,timed_endpoints,77638
wue_fast,wire_length_um,721217
wue_fast_eco,bench_cycles,5577
wue_fast_eco,bench_idle_end_ns,3977
wue_fast_eco,bench_idle_start_ns,3144
wue_fast_eco,bench_lines_per_kcycle,513
wue_fast_eco,bench_peak_lines_per_kcycle,1000
wue_fast_eco,bench_sustained_end_ns,3010
wue_fast_eco,bench_sustained_start_ns,1344
wue_fast_eco,cell_area_um2,12520.8
wue_fast_eco,core_area_um2,44323.6
wue_fast_eco,die_area_um2,46200.4
wue_fast_eco,excepted_endpoints,232
wue_fast_eco,exceptions,15
wue_fast_eco,hold_slack_ns,0.00912
wue_fast_eco,macro_liberty_power_mw,39.468
wue_fast_eco,max_delays_ns,10.833
wue_fast_eco,period_ns,0.833
wue_fast_eco,power_mw,152.449
wue_fast_eco,setup_slack_ns,0.055159
wue_fast_eco,synth_cells,63495
wue_fast_eco,timed_endpoints,77510
wue_fast_eco,wire_length_um,714599
