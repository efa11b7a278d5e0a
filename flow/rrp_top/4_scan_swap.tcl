# rrp_top scan swap
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl

open_stage 3_pdn

set swapped [swap_scan_flops]
set report [open $out/4_scan_swap.rpt w]
puts $report "swapped $swapped flops to SDFH"
puts $report "left without scan: [llength [instances_of DFF*]] flops"
puts $report [format "utilization: %.1f%%" [expr {100 * [utilization]}]]
close $report

save_stage 4_scan_swap
