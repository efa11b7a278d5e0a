name,figure,value
rrp_slice,bench_latency_max_cycles,8
rrp_slice,bench_sustained_per_mille,1000
rrp_slice,cell_area_um2,12370.9
rrp_slice,core_area_um2,27471.8
rrp_slice,die_area_um2,34034.3
rrp_slice,excepted_endpoints,0
rrp_slice,exceptions,2
rrp_slice,hold_slack_ns,0.003455
rrp_slice,period_ns,0.833
rrp_slice,power_mw,153.2
rrp_slice,setup_slack_ns,0.015785
rrp_slice,synth_cells,75890
rrp_slice,timed_endpoints,65062
rrp_slice,wire_length_um,1.11556e+06
