name,figure,value
tahoma_tvp,bench_fill_cycles,544
tahoma_tvp,bench_fill_end_ns,3901.5
tahoma_tvp,bench_fill_start_ns,3531.58
tahoma_tvp,bench_project_cycles,1268
tahoma_tvp,cell_area_um2,20087.2
tahoma_tvp,core_area_um2,90646.8
tahoma_tvp,die_area_um2,91988.7
tahoma_tvp,excepted_endpoints,31543
tahoma_tvp,exceptions,23
tahoma_tvp,hold_slack_ns,0.005031
tahoma_tvp,max_delays_ns,25.0828
tahoma_tvp,period_ns,0.68
tahoma_tvp,power_mw,497.261
tahoma_tvp,setup_slack_ns,-0.055297
tahoma_tvp,synth_cells,79139
tahoma_tvp,timed_endpoints,251857
tahoma_tvp,wire_length_um,1.45149e+06
tvp_fill_tile,bench_fill_cycles,544
tvp_fill_tile,bench_fill_end_ns,3901.5
tvp_fill_tile,bench_fill_start_ns,3531.58
tvp_fill_tile,bench_project_cycles,1268
tvp_fill_tile,cell_area_um2,3457.33
tvp_fill_tile,core_area_um2,4845.23
tvp_fill_tile,die_area_um2,5155.72
tvp_fill_tile,excepted_endpoints,0
tvp_fill_tile,exceptions,1
tvp_fill_tile,hold_slack_ns,0.008814
tvp_fill_tile,period_ns,0.68
tvp_fill_tile,power_mw,12.1842
tvp_fill_tile,setup_slack_ns,0.015057
tvp_fill_tile,synth_cells,21094
tvp_fill_tile,timed_endpoints,32216
tvp_fill_tile,wire_length_um,88866.8
