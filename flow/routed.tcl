# Procs shared by the stages from the clock tree on

# Clock arrival at each register clock pin of one corner, midway between early and late, in ps. Macros and
# clock gates are left out, so this is the skew that the data paths between registers see.
proc register_arrivals {clock corner} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_lib_cells -of_objects [$pin instance]] name]
        if {$master in $::macro_masters || $master eq "rrp_slice" || [string match ICG* $master]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# worst setup and hold, TNS and register skew at each corner, appended to a report
proc report_corners {report clocks corners} {
    set file [open $report a]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        if {$corner ni $corners} continue
        foreach {kind delay} {setup max hold min} {
            set worst [sta::worst_slack_scene $scene $delay]
            puts $file [format "%s %s worst %.1f ps" $corner $kind [expr {$worst * 1e12}]]
        }
        foreach clock $clocks {
            set arrivals [dict values [register_arrivals $clock $corner]]
            if {![llength $arrivals]} continue
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts $file [format "%s %s registers %d, arrival %.1f to %.1f ps, skew %.1f ps" $corner $clock \
                [llength $arrivals] $low $high [expr {$high - $low}]]
        }
    }
    close $file
    report_tns -max >> $report
    report_tns -min >> $report
}

# DEF, netlist and GDS of a routed level. The DEF must be written before extract_parasitics, which drops the
# router's patches.
proc write_final {} {
    global out level platform macro_masters
    write_def $out/final.def
    write_verilog $out/final.v
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        lappend lefs $platform/lef/$master.lef
    }
    set gds [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
    set blocks {}
    if {$level eq "rrp_top"} {
        lappend lefs $::slice_views/rrp_slice.lef
        lappend blocks $::slice_gds
    }
    exec klayout -zz -rd def_file=$out/final.def -rd lefs=[join $lefs ,] -rd gds=[join $gds ,] \
        -rd blocks=[join $blocks ,] -rd layers=$platform/KLayout/asap7.lyt -rd empty=[join $macro_masters ,] \
        -rd out=$out/final.gds \
        -r $::flow_dir/def_to_gds.py >@ stdout 2>@ stderr
}

# Extracted wires for both corners. The kit has one set of extraction rules, and each corner reads the SPEF
# on its own, since one read serves only the first corner. A plain extraction refuses a layout that still has
# shorts, so the timing extraction is used, which only warns of them.
proc extracted_timing {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# Input ports whose net reaches a cell other than a buffer. Timing repair can fold the buffer of stage 7 into
# the logic behind it.
proc bare_input_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend bare $net
                break
            }
        }
    }
    return $bare
}

proc buffer_bare_ports {buffer_cell} {
    set names {}
    foreach net [bare_input_ports] {
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
        lappend names [$net getName]
    }
    return $names
}

# Detailed routing in rounds. The router ends a call once the violations left look fixed in place, but a
# further call on its own wires has still removed most of them (967 to 255 on the slice), so it is called
# again while the count falls. Returns the count after each round.
proc route_in_rounds {report} {
    global signal_layers route_rounds
    lassign [split $signal_layers -] bottom_layer top_layer
    set counts {}
    for {set round 1} {$round <= $route_rounds} {incr round} {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report \
            -verbose 1
        set file [open $report]
        lappend counts [regexp -all -line {^\s*violation type} [read $file]]
        close $file
        if {[lindex $counts end] == 0} break
        if {[llength $counts] > 1 && [lindex $counts end] >= [lindex $counts end-1]} break
    }
    return $counts
}

# Design repair with the scan enable's case lifted. The functional constraints hold scan_en at 0, which leaves
# its buffer tree untimed, and later stages move and resize the cells around it, so each repair takes the tree
# in too.
proc repair_design_with_scan {slew_margin} {
    unset_case_analysis [get_ports scan_en]
    repair_design -case_ports -slew_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
}
