name,figure,value
sce,bench_stall_run_cycles,43512
sce,bench_strip_cycles,4321
sce,cell_area_um2,754355
sce,core_area_um2,2.36966e+06
sce,die_area_um2,2.40649e+06
sce,excepted_endpoints,78
sce,exceptions,11
sce,hold_slack_ns,0.017658
sce,max_delays_ns,8.333
sce,period_ns,8.333
sce,power_mw,43.4904
sce,setup_slack_ns,0.407976
sce,synth_cells,30740
sce,timed_endpoints,30215
sce,wire_length_um,3.30151e+06
