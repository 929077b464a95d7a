name,figure,value
fpk_slice,bench_kill_latency_max,7
fpk_slice,bench_sustained_quads_per_cycle,2
fpk_slice,bench_verdict_latency_max,4
fpk_slice,cell_area_um2,4601.4
fpk_slice,core_area_um2,10704.1
fpk_slice,die_area_um2,11159.5
fpk_slice,excepted_endpoints,0
fpk_slice,exceptions,3
fpk_slice,hold_slack_ns,0.015974
fpk_slice,period_ns,1.176
fpk_slice,power_mw,31.716
fpk_slice,setup_slack_ns,0.031296
fpk_slice,synth_cells,28847
fpk_slice,timed_endpoints,20326
fpk_slice,wire_length_um,268067
fpk_slice_lp,bench_kill_latency_max,7
fpk_slice_lp,bench_sustained_quads_per_cycle,2
fpk_slice_lp,bench_verdict_latency_max,4
fpk_slice_lp,cell_area_um2,4604.61
fpk_slice_lp,core_area_um2,10704.1
fpk_slice_lp,die_area_um2,11159.5
fpk_slice_lp,excepted_endpoints,0
fpk_slice_lp,exceptions,3
fpk_slice_lp,hold_slack_ns,0.01584
fpk_slice_lp,period_ns,1.176
fpk_slice_lp,power_mw,14.4732
fpk_slice_lp,setup_slack_ns,0.031198
fpk_slice_lp,synth_cells,28769
fpk_slice_lp,timed_endpoints,20342
fpk_slice_lp,wire_length_um,268244
fpk_top,bench_kill_latency_max,7
fpk_top,bench_sustained_quads_per_cycle,2
fpk_top,bench_verdict_latency_max,4
fpk_top,cell_area_um2,2568.05
fpk_top,core_area_um2,111464
fpk_top,die_area_um2,112952
fpk_top,excepted_endpoints,0
fpk_top,exceptions,3
fpk_top,hold_slack_ns,0.013445
fpk_top,period_ns,1.176
fpk_top,power_mw,259.405
fpk_top,setup_slack_ns,0.027334
fpk_top,synth_cells,11680
fpk_top,timed_endpoints,13036
fpk_top,wire_length_um,247508
fpk_top_eco,bench_kill_latency_max,7
fpk_top_eco,bench_sustained_quads_per_cycle,2
fpk_top_eco,bench_verdict_latency_max,4
fpk_top_eco,cell_area_um2,2571.97
fpk_top_eco,core_area_um2,111464
fpk_top_eco,die_area_um2,112952
fpk_top_eco,excepted_endpoints,0
fpk_top_eco,exceptions,3
fpk_top_eco,hold_slack_ns,0.013445
fpk_top_eco,period_ns,1.176
fpk_top_eco,power_mw,259.417
fpk_top_eco,setup_slack_ns,0.026248
fpk_top_eco,synth_cells,12157
fpk_top_eco,timed_endpoints,13041
fpk_top_eco,wire_length_um,249521
fpk_top_lp,bench_kill_latency_max,7
fpk_top_lp,bench_sustained_quads_per_cycle,2
fpk_top_lp,bench_verdict_latency_max,4
fpk_top_lp,cell_area_um2,2571.97
fpk_top_lp,core_area_um2,111464
fpk_top_lp,die_area_um2,112952
fpk_top_lp,excepted_endpoints,0
fpk_top_lp,exceptions,3
fpk_top_lp,hold_slack_ns,0.013445
fpk_top_lp,period_ns,1.176
fpk_top_lp,power_mw,121.475
fpk_top_lp,setup_slack_ns,0.026248
fpk_top_lp,synth_cells,12157
fpk_top_lp,timed_endpoints,13041
fpk_top_lp,wire_length_um,249521
