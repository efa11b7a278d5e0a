# Fill, the final files and the routed timing
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

set clock_tree_built 1
open_stage 11_detail_route {SS FF}

filler_placement $fill_masters
global_connect
check_placement

save_stage 12_final
write_final

# routed timing on extracted wires
extracted_timing $out/12_final.spef
set report $out/12_final.rpt
file delete $report
report_corners $report $tree_clocks {SS FF}
report_design_area >> $report
set file [open $report a]
puts $file [format "standard-cell utilization %.1f%%" [expr {100 * [utilization]}]]
close $file
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report
