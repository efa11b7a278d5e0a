# Setup and hold repair on the propagated clock, at SS and FF together
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

# The constraints are read with the tree built, so the port budgets count from the registers' mean arrival.
set clock_tree_built 1
open_stage 8_clock_tree {SS FF}
set_dont_use $dont_use
estimate_parasitics -placement

repair_design_with_scan $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
puts "ports buffered again: [buffer_bare_ports $port_buffer]"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
if {[info exists deal_drivers] && $deal_drivers} {
    deal_wbus_drivers
}
deal_fence_clock_buffers
deal_port_buffers
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
set report $out/9_repair_timing.rpt
file delete $report
report_corners $report $tree_clocks {SS FF}
report_design_area >> $report
set file [open $report a]
puts $file [format "standard-cell utilization %.1f%%" [expr {100 * [utilization]}]]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report

save_stage 9_repair_timing
