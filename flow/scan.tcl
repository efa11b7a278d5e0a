# Scan insertion by odb: swap of the flops after the floorplan, stitch by location after global placement

# Every DFFHQN becomes the SDFH of the same drive and threshold, enabled by scan_en.
# The two masters differ in their pins, so each flop is rebuilt under its own name rather than swapped.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [instances_of DFFHQN*] {
        regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavour
        set master [$db findMaster SDFH${drive}_$flavour]
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        incr swapped
    }
    global_connect
    return $swapped
}

# clock domain of a flop: follow its clock pin back through clock gates and buffers to a port
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "clock of [$flop getName] has no driver" }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "clock of [$flop getName] passes [$inst getName], neither a gate nor a buffer"
        }
    }
    error "clock of [$flop getName] is deeper than 64 cells"
}

# Flops in bands of ten rows, each band read west to east or east to west in turn.
proc serpentine {flops} {
    set band_height [dbu 2.7]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The first stage of a synchronizer may be metastable in capture, so it never drives a scan output.
proc last_not_first_stage {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::first_stage_pattern [[lindex $chain $index] getName]]} {
            set flop [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $flop]]
        }
    }
    error "a chain holds only first synchronizer stages"
}

# Chains per clock as given by domains ({clock {first_port last_port}}), each cut from a serpentine
# through that clock's flops. The order goes to chain_file for the scan shift simulation.
proc stitch_chains {domains_wanted chain_file report_file} {
    global level chain_limit
    set block [ord::get_db_block]

    set domains {}
    foreach flop [instances_of SDFH*] {
        dict lappend domains [clock_port $flop] $flop
    }

    set order [open $chain_file w]
    puts $order "# $level scan chains, flops in shift order from scan_in to scan_out"
    puts $order "# Each SDFH passes its QN to the next SI, so every flop inverts the shifted bit."
    puts $order "# Names are the netlist's, without the escapes of the database."
    set report [open $report_file w]

    dict for {clock ports} $domains_wanted {
        lassign $ports first last
        set count [expr {$last - $first + 1}]
        if {![dict exists $domains $clock]} { error "no scan flops on $clock" }
        set flops [serpentine [dict get $domains $clock]]
        set total [llength $flops]
        if {$total > $count * $chain_limit} { error "$total flops on $clock need more than $count chains" }
        dict unset domains $clock

        for {set chain_index 0} {$chain_index < $count} {incr chain_index} {
            set start [expr {$chain_index * $total / $count}]
            set end [expr {($chain_index + 1) * $total / $count - 1}]
            set chain [last_not_first_stage [lrange $flops $start $end]]
            set port [expr {$first + $chain_index}]

            # scan_out was tied low by the RTL, so it leaves its tie net for the last flop's output.
            set out_bterm [$block findBTerm "scan_out\[$port\]"]
            set tie_net [$out_bterm getNet]
            $out_bterm disconnect
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
                foreach iterm [$tie_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie_net
            }

            set previous [port_net "scan_in\[$port\]"]
            foreach flop $chain {
                [$flop findITerm SI] connect $previous
                set previous [output_net $flop]
            }
            $out_bterm connect $previous

            puts $order "chain $port $clock [llength $chain]"
            foreach flop $chain {
                puts $order [string map {\\ ""} [$flop getName]]
            }
            puts $report [format "scan_in\[%d\] to scan_out\[%d\]: %d flops on %s" $port $port [llength $chain] $clock]
        }
    }
    close $order
    close $report

    if {[dict size $domains]} {
        error "scan flops on clocks without chains: [dict keys $domains]"
    }
}
