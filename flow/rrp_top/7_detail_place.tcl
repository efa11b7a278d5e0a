# rrp_top repair, detailed placement and the placed timing
source [file join [file dirname [info script]] .. common.tcl]

open_stage 6_scan_stitch
set_dont_use $dont_use

# Every port gets a buffer of its own, which repair then keeps.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# port buffers
# The write bus's input buffers switch in every cycle of the virus load, and packed into the rows along the
# north edge their rails carried about half of the top's worst drop. Padding spreads them, and the output
# buffers with them, over more rows.
set port_buffers {}
foreach {direction side} {input input output output} {
    foreach port [get_ports -filter "direction == $direction"] {
        set pins [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == $side"]
        if {[llength $pins] != 1} { continue }
        set cell [get_cells -of_objects $pins]
        if {[string match *_ASAP7_* [get_property $cell ref_name]]} { lappend port_buffers $cell }
    }
}
puts "port buffers padded: [llength $port_buffers]"
set_placement_padding -instances $port_buffers -left $port_buffer_padding -right $port_buffer_padding
repair_design
deal_port_buffers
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
