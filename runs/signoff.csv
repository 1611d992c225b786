name,figure,value
lim_tile,bench_capture_to_probe_cycles,306
lim_tile,bench_capture_to_probe_spread,0
lim_tile,bench_step_cycles,315
lim_tile,cell_area_um2,3782.72
lim_tile,core_area_um2,13623
lim_tile,die_area_um2,14131.9
lim_tile,excepted_endpoints,0
lim_tile,exceptions,1
lim_tile,hold_slack_ns,0.01069
lim_tile,period_ns,0.8888
lim_tile,power_mw,95.4902
lim_tile,setup_slack_ns,0.03919
lim_tile,synth_cells,23522
lim_tile,timed_endpoints,16362
lim_tile,wire_length_um,178680
lim_top,bench_capture_to_probe_cycles,306
lim_top,bench_capture_to_probe_spread,0
lim_top,bench_step_cycles,315
lim_top,cell_area_um2,4091.92
lim_top,core_area_um2,74491.8
lim_top,die_area_um2,75686.1
lim_top,excepted_endpoints,730
lim_top,exceptions,14
lim_top,hold_slack_ns,-0.056238
lim_top,max_delays_ns,5.8888
lim_top,period_ns,0.8888
lim_top,power_mw,411.095
lim_top,setup_slack_ns,-0.304574
lim_top,synth_cells,23287
lim_top,timed_endpoints,21638
lim_top,wire_length_um,674282
