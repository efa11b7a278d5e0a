# rrp_top repair, detailed placement and the placed timing
source [file join [file dirname [info script]] .. common.tcl]

open_stage 6_scan_stitch
set_dont_use $dont_use

# Every port gets a buffer of its own, which repair then keeps.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
set report $out/7_detail_place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_design_area >> $report
set file [open $report a]
puts $file [format "standard-cell utilization %.1f%%" [expr {100 * [utilization]}]]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report

save_stage 7_detail_place
