name,figure,value
rrp_slice,bench_latency_max_cycles,8
rrp_slice,bench_sustained_per_mille,1000
rrp_slice,cell_area_um2,12291.8
rrp_slice,core_area_um2,27366.2
rrp_slice,die_area_um2,33928.2
rrp_slice,excepted_endpoints,0
rrp_slice,exceptions,2
rrp_slice,hold_slack_ns,0.007926
rrp_slice,period_ns,0.833
rrp_slice,power_mw,154.015
rrp_slice,setup_slack_ns,0.00475
rrp_slice,synth_cells,74588
rrp_slice,timed_endpoints,65054
rrp_slice,wire_length_um,1.17516e+06
