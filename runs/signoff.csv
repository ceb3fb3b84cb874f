name,figure,value
wue,bench_cycles,5422
wue,bench_idle_end_ns,4492
wue,bench_idle_start_ns,3551
wue,bench_lines_per_kcycle,513
wue,bench_peak_lines_per_kcycle,1000
wue,bench_sustained_end_ns,3401
wue,bench_sustained_start_ns,1519
wue,cell_area_um2,12427.5
wue,core_area_um2,44323.6
wue,die_area_um2,46200.4
wue,excepted_endpoints,220
wue,exceptions,15
wue,hold_slack_ns,0.008004
wue,macro_liberty_power_mw,35.1639
wue,max_delays_ns,10.941
wue,period_ns,0.941
wue,power_mw,134.28
wue,setup_slack_ns,0.019124
wue,synth_cells,63186
wue,timed_endpoints,77510
wue,wire_length_um,702000
