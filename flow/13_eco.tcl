# Routed ECO: repair of the setup and hold misses left on extracted wires, rerouting only what it touches
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

set clock_tree_built 1
# The DEF of stage 12 is extracted as sign-off extracts it, outside this session, because extract_parasitics
# here drops the router's patches from the database that this stage saves. The wires are read before the
# constraints, so that the input budgets count from a register chosen on extracted wires.
read_physical
read_timing {SS FF}
read_db $out/12_final.odb
extract_like_signoff $out/12_final.def $out/13_eco_start.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $out/13_eco_start.spef
}
read_constraints
set_dont_use $dont_use

# Repair keeps port_hold_margin of hold on the input paths from the top's ports into a hardened block alone:
# each buffer of a path under it is given the master that reaches the margin at the least setup, with setup
# kept at port_setup_floor or more, or else the one that adds the most hold.
proc trade_port_hold {} {
    global port_hold_margin port_setup_floor report
    if {![info exists port_hold_margin]} return
    set block [ord::get_db_block]
    set candidates {}
    foreach kind {BUFx2 BUFx3 HB1xp67} {
        foreach vt {SL L R} {
            lappend candidates ${kind}_ASAP7_75t_$vt
        }
    }
    set traded {}
    set missed {}
    foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                     -slack_max $port_hold_margin] {
        set endpoint [$end pin]
        set pins [[$end path] pins]
        # The path's pins run from its endpoint back to its startpoint.
        if {[$block findBTerm [get_full_name [lindex $pins end]]] eq "NULL" || [$endpoint instance] eq "NULL"} continue
        set end_inst [$block findInst [get_full_name [$endpoint instance]]]
        if {$end_inst eq "NULL" || ![[$end_inst getMaster] isBlock]} continue
        foreach pin $pins {
            if {[get_property $endpoint slack_min] >= $port_hold_margin} break
            if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_[A-Z]+$} $master]} continue
            set best $master
            set best_hold [get_property $endpoint slack_min]
            set best_setup [get_property $endpoint slack_max]
            foreach candidate $candidates {
                set other [[ord::get_db] findMaster $candidate]
                if {$other eq "NULL" || $candidate eq $master} continue
                $inst swapMaster $other
                set hold [get_property $endpoint slack_min]
                set setup [get_property $endpoint slack_max]
                if {$setup < $port_setup_floor} continue
                set reaches [expr {$hold >= $port_hold_margin}]
                set best_reaches [expr {$best_hold >= $port_hold_margin}]
                if {($reaches && (!$best_reaches || $setup > $best_setup)) || (!$best_reaches && $hold > $best_hold)} {
                    set best $candidate
                    set best_hold $hold
                    set best_setup $setup
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $best]
            if {$best ne $master} {
                lappend traded "[$inst getName] $master $best"
            }
        }
        set hold [get_property $endpoint slack_min]
        if {$hold < $port_hold_margin} {
            lappend missed "[get_full_name $endpoint] [format %.1f $hold]"
        }
    }
    set file [open $report a]
    puts $file "buffers traded for port hold: [llength $traded]"
    foreach entry $traded {
        puts $file "  $entry"
    }
    puts $file "port paths still under the port hold margin: [llength $missed]"
    foreach entry $missed {
        puts $file "  $entry"
    }
    close $file
}

# A pin still over its slew limit after its driver was raised is the far end of a long two-pin wire, whose
# resistance a stronger driver no longer hides (the write bus's end bits read 351 ps with an INVx13), so a
# buffer halves the wire. Each entry: load, buffer, place, and the cells and nets to keep out of repair.
proc repeat_slow_wires {clock_nets} {
    global slew_repeater
    set block [ord::get_db_block]
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable violators {report_check_types -max_slew -violators}
    set_case_analysis 0 [get_ports scan_en]
    set repeated {}
    foreach line [split $violators \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
        set load [get_pins -quiet $name]
        if {$load eq "" || [get_property $load direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $load]
        if {$net eq "" || [$block findNet [get_full_name $net]] in $clock_nets} continue
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1 || [llength [get_pins -quiet -of_objects $net]] != 2} continue
        set from [[$block findInst [get_full_name [[lindex $drivers 0] instance]]] getLocation]
        set to [[$block findInst [get_full_name [$load instance]]] getLocation]
        set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2000.0}] \
            [expr {([lindex $from 1] + [lindex $to 1]) / 2000.0}]]
        set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$slew_repeater] 0] -load_pins $load \
            -location $middle -buffer_name eco_slew -net_name eco_slew]
        set cell [get_cells [get_full_name $buffer]]
        lappend repeated [list [get_full_name $load] [get_full_name $buffer] at $middle \
            [list $cell $net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]]
    }
    return $repeated
}

set report $out/13_eco.rpt
file delete $report
set file [open $report a]
puts $file "before"
close $file
report_corners $report $tree_clocks {SS FF}

# A setup slack under the level's margin counts as a miss, and the repair keeps that margin. A level may set
# a margin of its own for this stage (eco_setup_margin).
if {[info exists eco_setup_margin]} {
    set setup_margin $eco_setup_margin
}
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
    set drive_ladder(BUF) {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24}
    set drive_ladder(INV) {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    set trade_buffers {BUFx2 BUFx4 BUFx6f HB1xp67}

    # Each cell's master and place before the repair, so that the nets of new, resized or moved cells can be
    # found afterwards.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Repair estimates a long wire well under its extracted load (a BUFx2 on 54 um of M5 in the slice reached
    # 346 ps at its flop against 320), so each buffer or inverter that drives a pin still over its slew limit on
    # the extracted wires is first given at least twice its drive.
    # A driver that twice the drive still leaves over the limit is raised again, to the strongest of its kind
    # if need be (the write bus's end bits, 110 um from the middle stage, stayed at 337 ps with an INVx8).
    set upsized {}
    set kept {}
    set clock_nets {}
    foreach clock_net [get_nets -quiet -of_objects [get_pins -quiet -hierarchical */CLK]] {
        lappend clock_nets [$block findNet [get_full_name $clock_net]]
    }
    for {set round 0} {$round < 3} {incr round} {
        unset_case_analysis [get_ports scan_en]
        with_output_to_variable violators {report_check_types -max_slew -violators}
        set_case_analysis 0 [get_ports scan_en]
        set raised 0
        set seen {}
        foreach line [split $violators \n] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set inst [$block findInst [get_full_name [$driver instance]]]
                if {$inst in $seen} continue
                lappend seen $inst
                set master [[$inst getMaster] getName]
                if {[[$inst findITerm [get_property $driver lib_pin_name]] getNet] in $clock_nets} continue
                if {![regexp {^(BUF|INV)x(p?)(\d+)[a-z]*_(ASAP7_75t_[A-Z]+)$} $master -> kind fraction drive suffix]} {
                    continue
                }
                if {$fraction ne ""} {
                    set drive 0.5
                }
                set chosen ""
                foreach target $drive_ladder($kind) {
                    regexp {x(\d+)} $target -> strength
                    set stronger [[ord::get_db] findMaster ${target}_$suffix]
                    if {$strength <= $drive || $stronger eq "NULL"} continue
                    set chosen $stronger
                    if {$strength >= 2 * $drive} break
                }
                if {$chosen ne ""} {
                    $inst swapMaster $chosen
                    lappend upsized "[$inst getName] $master [$chosen getName]"
                    lappend kept [get_cells [get_full_name [$driver instance]]] $net
                    incr raised
                }
            }
        }
        if {!$raised} break
    }

    set repeated [repeat_slow_wires $clock_nets]
    foreach entry $repeated { lappend kept {*}[lindex $entry end] }
    set repeated [lmap entry $repeated {lrange $entry 0 end-1}]
    set file [open $report a]
    puts $file "drivers upsized for slew: [llength $upsized]"
    foreach entry $upsized {
        puts $file "  $entry"
    }
    puts $file "repeaters for slew: [llength $repeated]"
    foreach entry $repeated {
        puts $file "  $entry"
    }
    close $file
    # Repair would size these back and buffer their nets on its own estimate, as it did before (the slice's
    # miss came back at 323 ps), so they are kept out of it.
    if {[llength $kept]} {
        set_dont_touch $kept
    }

    # Hold repair puts a delay cell on a path whenever one corner asks for it, and setup repair never takes it
    # back. On the top's input paths into the slices an HB1xp67 of 52 ps at SS stood where FF had 22 ps of hold
    # to spare. On each path still under the setup margin, each delay cell or hold buffer is given the master
    # that most improves setup while its endpoint's hold, and the worst hold anywhere, stay above the hold
    # margin.
    set worst_hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene min}]]
    set hold_floor [expr {min($worst_hold * 1e12, $hold_margin)}]
    set traded {}
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                     -slack_max $setup_margin] {
        set endpoint [$end pin]
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUFx\d+f?|HB\dxp67)_(ASAP7_75t_[A-Z]+)$} $master -> kind suffix]} continue
            if {![string match HB* $master] && ![string match hold* [$inst getName]]} continue
            set best $master
            set best_setup [get_property $endpoint slack_max]
            foreach candidate $trade_buffers {
                set other [[ord::get_db] findMaster ${candidate}_$suffix]
                if {$other eq "NULL" || "${candidate}_$suffix" eq $master} continue
                $inst swapMaster $other
                set setup [get_property $endpoint slack_max]
                set hold [get_property $endpoint slack_min]
                set anywhere [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene min}]]
                if {$setup > $best_setup + 0.5 && $hold >= $hold_margin && $anywhere * 1e12 >= $hold_floor} {
                    set best ${candidate}_$suffix
                    set best_setup $setup
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $best]
            if {$best ne $master} {
                lappend traded "[$inst getName] $master $best"
            }
        }
    }
    set file [open $report a]
    puts $file "buffers traded for setup: [llength $traded]"
    foreach entry $traded {
        puts $file "  $entry"
    }
    close $file

    remove_fillers
    global_route -start_incremental
    repair_design_with_scan $slew_margin
    buffer_bare_ports $port_buffer
    repair_timing -setup -setup_margin $setup_margin
    trade_port_hold
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent
    set_dont_use $hold_cells
    if {[llength $kept]} {
        unset_dont_touch $kept
    }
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

extract_like_signoff $out/final.def $out/final.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $out/final.spef
}

# The rerouted wires can leave a pin over its slew limit that was under it before (bit 6 of the write bus's
# south stage read 344 ps after the ECO of 7585541), so the final wires get one more round of repeaters.
unset_case_analysis [get_ports scan_en]
set slews_left [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
if {$slews_left > 0} {
    set block [ord::get_db_block]
    set clock_nets {}
    foreach clock_net [get_nets -quiet -of_objects [get_pins -quiet -hierarchical */CLK]] {
        lappend clock_nets [$block findNet [get_full_name $clock_net]]
    }
    remove_fillers
    global_route -start_incremental
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set repeated [repeat_slow_wires $clock_nets]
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
    global_route -end_incremental
    set counts [route_in_rounds $out/13_eco_drc.rpt]
    filler_placement $fill_masters
    global_connect
    check_placement
    set file [open $report a]
    puts $file "final wires: $slews_left pins over their slew limit, repeaters: [llength $repeated]"
    foreach entry $repeated {
        puts $file "  [lrange $entry 0 end-1]"
    }
    puts $file "nets rerouted: [dict size $touched], router violations after each round: $counts"
    close $file
    save_stage 13_eco
    write_final
    extract_like_signoff $out/final.def $out/final.spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $out/final.spef
    }
}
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
