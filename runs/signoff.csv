name,figure,value
wfbp_part,bench_cycles,20007
wfbp_part,bench_rays_per_cycle,7.814
wfbp_part,bench_steady_end_ns,17606
wfbp_part,bench_steady_start_ns,1110
wfbp_part,cell_area_um2,5231.65
wfbp_part,core_area_um2,18064.6
wfbp_part,die_area_um2,18686.3
wfbp_part,excepted_endpoints,0
wfbp_part,exceptions,1
wfbp_part,hold_slack_ns,0.008911
wfbp_part,period_ns,1
wfbp_part,power_mw,33.6597
wfbp_part,setup_slack_ns,0.023033
wfbp_part,synth_cells,27947
wfbp_part,timed_endpoints,39000
wfbp_part,wire_length_um,230377
wfbp_top,bench_cycles,20007
wfbp_top,bench_rays_per_cycle,7.814
wfbp_top,bench_steady_end_ns,17606
wfbp_top,bench_steady_start_ns,1110
wfbp_top,cell_area_um2,3146.38
wfbp_top,core_area_um2,186201
wfbp_top,die_area_um2,187156
wfbp_top,excepted_endpoints,454
wfbp_top,exceptions,11
wfbp_top,hold_slack_ns,0.009435
wfbp_top,max_delays_ns,1
wfbp_top,period_ns,1
wfbp_top,power_mw,276.234
wfbp_top,setup_slack_ns,0.00336
wfbp_top,synth_cells,18184
wfbp_top,timed_endpoints,22291
wfbp_top,wire_length_um,280903
