name,figure,value
sce,bench_stall_run_cycles,43512
sce,bench_strip_cycles,4321
sce,cell_area_um2,754239
sce,core_area_um2,2.36966e+06
sce,die_area_um2,2.40649e+06
sce,excepted_endpoints,76
sce,exceptions,11
sce,hold_slack_ns,0.046304
sce,max_delays_ns,8.333
sce,period_ns,8.333
sce,power_mw,43.0494
sce,setup_slack_ns,0.235044
sce,synth_cells,30715
sce,timed_endpoints,30209
sce,wire_length_um,3.2975e+06
