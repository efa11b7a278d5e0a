# Global route, antenna check and repair on the routed estimate
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

set clock_tree_built 1
open_stage 9_repair_timing {SS FF}
set_dont_use $dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $out/10_congestion.rpt \
    -guide_file $out/10_global_route.guide -verbose

# ASAP7's technology LEF has no antenna rules, so this finds nothing there, and the router would bridge any
# that a later kit brings.
set antennas [check_antennas -report_file $out/10_antennas.rpt]

# repair on the global routes
estimate_parasitics -global_routing
set report $out/10_global_route.rpt
file delete $report
set file [open $report a]
puts $file "antenna violations: $antennas"
puts $file "before repair"
close $file
report_corners $report $tree_clocks {SS FF}

global_route -start_incremental
repair_design_with_scan $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
puts "ports buffered again: [buffer_bare_ports $port_buffer]"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/10_congestion_after_repair.rpt

estimate_parasitics -global_routing
set file [open $report a]
puts $file "after repair"
close $file
report_corners $report $tree_clocks {SS FF}
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout capacitance slew} >> $report

save_stage 10_global_route
