name,figure,value
rrp_slice,bench_latency_max_cycles,8
rrp_slice,bench_sustained_per_mille,1000
rrp_slice,cell_area_um2,12574.5
rrp_slice,core_area_um2,27682.9
rrp_slice,die_area_um2,34246.3
rrp_slice,excepted_endpoints,0
rrp_slice,exceptions,2
rrp_slice,hold_slack_ns,0.004921
rrp_slice,period_ns,0.833
rrp_slice,power_mw,155.579
rrp_slice,setup_slack_ns,0.008264
rrp_slice,synth_cells,76404
rrp_slice,timed_endpoints,65272
rrp_slice,wire_length_um,1.16948e+06
rrp_top,bench_latency_max_cycles,8
rrp_top,bench_sustained_per_mille,1000
rrp_top,cell_area_um2,13889.9
rrp_top,core_area_um2,198158
rrp_top,die_area_um2,199160
rrp_top,excepted_endpoints,1210
rrp_top,exceptions,22
rrp_top,hold_slack_ns,0.007173
rrp_top,max_delays_ns,5.833
rrp_top,period_ns,0.833
rrp_top,power_mw,743.551
rrp_top,setup_slack_ns,0.003454
rrp_top,synth_cells,53102
rrp_top,timed_endpoints,98203
rrp_top,wire_length_um,1.25493e+06
