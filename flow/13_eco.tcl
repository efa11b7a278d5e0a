# Routed ECO: repair of the setup and hold misses left on extracted wires, rerouting only what it touches
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

set clock_tree_built 1
open_stage 12_final {SS FF}
set_dont_use $dont_use

# The extraction of stage 12 is read back rather than run here, because extract_parasitics drops the router's
# patches from the database that this stage saves.
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $out/12_final.spef
}

set report $out/13_eco.rpt
file delete $report
set file [open $report a]
puts $file "before"
close $file
report_corners $report $tree_clocks {SS FF}

# Sign-off's extraction read the top's worst input path 4 ps worse than this stage did (+3.2 against -1.0 ps),
# so a setup slack under the level's margin counts as a miss, and the repair keeps that margin.
set worst_setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene max}]]
set misses [dict create setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]]
dict set misses setup_margin [expr {$worst_setup * 1e12 < $setup_margin}]
# Slew and capacitance are counted with the scan enable's case lifted, so that its tree is counted too.
unset_case_analysis [get_ports scan_en]
dict set misses slew [sta::max_slew_violation_count]
dict set misses capacitance [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_en]
dict set misses bare_ports [llength [bare_input_ports]]
set file [open $report a]
puts $file "misses: $misses"
close $file

if {[tcl::mathop::+ {*}[dict values $misses]] > 0} {
    set block [ord::get_db_block]

    # Each cell's master and place before the repair, so that the nets of new, resized or moved cells can be
    # found afterwards.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    repair_design_with_scan $slew_margin
    buffer_bare_ports $port_buffer
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent
    set_dont_use $hold_cells
    detailed_placement
    check_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set file [open $report a]
    puts $file "nets rerouted: [dict size $touched]"
    close $file

    global_route -end_incremental
    set counts [route_in_rounds $out/13_eco_drc.rpt]
    set file [open $report a]
    puts $file "router violations after each round: $counts"
    close $file
    filler_placement $fill_masters
    global_connect
    check_placement
}

save_stage 13_eco
write_final

extracted_timing $out/final.spef
set file [open $report a]
puts $file "after"
close $file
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
