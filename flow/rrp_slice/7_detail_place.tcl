# rrp_slice repair, detailed placement and the placed timing
source [file join [file dirname [info script]] .. common.tcl]

open_stage 6_scan_stitch
set_dont_use $dont_use

# Every port gets a buffer of its own, which repair then keeps.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# output port buffers
# They drive their pin's load in every cycle of the virus load. Packed into the rows just north of the south
# register band, they were the slice's worst drop after the row ends, so padding spreads them over more rows.
set output_buffers {}
foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"] {
        lappend output_buffers [get_cells -of_objects $pin]
    }
}
set_placement_padding -instances $output_buffers -left $port_buffer_padding -right $port_buffer_padding

# write bus stage drivers
# Each stage flop drives its bit's long wire to the next stage through one cell, and in the virus load all
# 600 toggle in every cycle. Left alone, legalization lines them up in the one row beside the stage's region,
# whose rail was the slice's worst drop, so they are padded like the port buffers.
set stage_drivers {}
foreach flop [get_cells u_wbus.stage*] {
    foreach pin [get_pins -of_objects $flop -filter "direction == output"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {![string match *DF* [get_property $cell ref_name]]} {
                lappend stage_drivers $cell
            }
        }
    }
}
set stage_drivers [lsort -unique $stage_drivers]
puts "padding [llength $stage_drivers] write bus stage drivers"
set_placement_padding -instances $stage_drivers -left $wbus_driver_padding -right $wbus_driver_padding

# The write bus's port buffers join the rows of the stage that they feed or that feeds them, among whose flops
# legalization spreads them. Outside, they lined up along the rows next to the stage.
set block [ord::get_db_block]
foreach {pattern stage} {wbus_in_* wbus_stage1 wbus_out_* wbus_stage3} {
    set group [$block findGroup $stage]
    set joined 0
    foreach port [get_ports $pattern] {
        foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                $group addInst [$block findInst [get_full_name $cell]]
                incr joined
            }
        }
    }
    puts "$stage: $joined port buffers joined"
}

# The drivers of the write bus's first two stages are dealt out over rows (deal_wbus_drivers).
deal_wbus_drivers
repair_design
detailed_placement

# Timing repair can leave a long net over its slew limit, such as the bucket banks' read address, which
# reaches all four corners, so the design rules are repaired once more after it.
estimate_parasitics -placement
repair_timing -setup
repair_design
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
