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
