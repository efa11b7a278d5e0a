# Set-up common to every layout stage of both levels

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

proc env_or {name fallback} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $fallback
}

set out [env_or FLOW_OUT $root/build/[string map {rrp_ ""} $level]]
file mkdir $out
set_thread_count [env_or FLOW_THREADS 4]

source $flow_dir/$level/settings.tcl

# physical views
set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set slice_views [env_or SLICE_VIEWS $root/build/slice/views]
set slice_gds [env_or SLICE_GDS $root/build/slice/final.gds]

proc read_physical {} {
    global platform macro_masters level slice_views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    if {$level eq "rrp_top"} {
        read_lef $slice_views/rrp_slice.lef
    }
}

# timing views of one corner (SS, FF or TT), or of several as named corners
# One version of each group is read, the first by name, as sign-off reads them. At FF the kit has a second RVT
# SIMPLE library (250407) beside the one of 211120.
proc read_timing {{corners SS}} {
    global platform macro_masters level slice_views
    set lib_dir $platform/lib/NLDM
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libs {}
        foreach vt {RVT LVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
                if {$group eq "SEQ"} {
                    set lib [clock_gate_copy $lib]
                }
                lappend libs $lib
            }
        }
        foreach master $macro_masters {
            lappend libs $lib_dir/$master.lib
        }
        if {$level eq "rrp_top"} {
            lappend libs $slice_views/rrp_slice_$corner.lib
        }
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# The kit's clock gates pass the falling edge of GCLK only while ENA or SE is high, so a gate whose enable is
# held high passes no clock in the timer and its registers go untimed. Sign-off reads the sequential libraries
# without that condition, and so does the flow, from a copy in the build folder.
proc clock_gate_copy {lib} {
    global out
    set copy $out/liberty/[file tail $lib]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib]} {
        return $copy
    }
    file mkdir [file dirname $copy]
    set file [open $lib]
    set text [read $file]
    close $file
    set count [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {$count == 0} {
        error "clock_gate_copy: no clock gate condition found in $lib"
    }
    set file [open $copy.part w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.part $copy
    return $copy
}

proc read_constraints {} {
    global root level
    read_sdc [env_or FLOW_SDC $root/constraints/$level.func.sdc]
    source $::platform/setRC.tcl
    # The kit estimates clock wires at 51 ohm/um, about what M2 has, while the tree is routed on M5 (19).
    set_wire_rc -clock -layer M5

    # The kit's wire values stop at M7, which leaves the top's M8 and M9 mesh without resistance for any
    # drop analysis. These are the values of its extraction rules.
    set_layer_rc -layer M8 -resistance 8.45e-3
    set_layer_rc -layer M9 -resistance 8.89e-3
}

# Extraction of a routed DEF for timing, run in OpenROAD as sign-off runs it: its extractor with the kit's
# rules and the via resistances of the IR analysis (ohms a cut). The router's own extraction gives each net
# the same resistance and capacitance in total, but as a fine chain where OpenROAD's keeps each wire as a few
# lumped pieces, and the timer reads the lumped wires slower. With the router's extraction the ECO stage read
# the top's input paths into the slices 11 ps short of sign-off's setup at SS and 5 ps over its hold at FF.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_like_signoff {def spef} {
    global platform macro_masters level slice_views via_resistance
    set script [file rootname $spef].extract.tcl
    set file [open $script w]
    puts $file "read_lef $platform/lef/asap7_tech_1x_201209.lef"
    foreach vt {R L SL} {
        puts $file "read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
    }
    foreach master $macro_masters {
        puts $file "read_lef $platform/lef/$master.lef"
    }
    if {$level eq "rrp_top"} {
        puts $file "read_lef $slice_views/rrp_slice.lef"
    }
    puts $file "read_def $def"
    foreach {layer ohms} $via_resistance {
        puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
    puts $file "write_spef $spef.part"
    close $file
    file delete $spef.part
    set failed [catch {
        exec openroad -no_splash -no_init -threads [env_or FLOW_THREADS 4] -exit $script \
            > [file rootname $spef].extract.log 2>@1
    }]
    if {$failed || ![file exists $spef.part]} {
        error "extract_like_signoff: no SPEF from $def, see [file rootname $spef].extract.log"
    }
    file rename -force $spef.part $spef
}

# Each stage starts from the database of the stage before it and saves its own.
proc open_stage {name {corners SS}} {
    global out
    read_physical
    read_timing $corners
    read_db $out/$name.odb
    read_constraints
}

# The DEF copy is for the pictures and the early sign-off run, which cannot read the database.
proc save_stage {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# instances whose names match one of the patterns and none of the exceptions
proc instances_named {patterns {exceptions {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted 1; break }
        }
        foreach pattern $exceptions {
            if {[string match $pattern $name]} { set wanted 0; break }
        }
        if {$wanted} { lappend found $inst }
    }
    return $found
}

# Keeps the instances inside the boxes ({x_low y_low x_high y_high} in microns) during placement; other cells
# may share the boxes.
proc hold_in_region {name boxes instances} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    puts "$name: [llength $instances] cells in $boxes"
}

# cells with the cells that their outputs drive, flops left out
proc with_driven_cells {instances} {
    set found $instances
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $inst || ![$load isInputSignal]} continue
                if {[string match *DF* [[$cell getMaster] getName]]} continue
                lappend found $cell
            }
        }
    }
    lsort -unique $found
}

# write bus stage drivers, dealt out over rows
# The drivers of the first two stages pull toward the stage below, so legalization and setup repair's cell
# moves lined them up on the one or two rails nearest it: the middle stage's along the bottom of its rows
# (11.8 mV, the slice's worst drop) and the first stage's just under its rows (10 mV). They are dealt out over
# the rows instead, in the order of their bits across the column, the middle stage's over all of its rows and
# the first stage's over the band below its own. The slice deals them after detailed placement and again
# after the setup repair behind the clock tree.
proc deal_over_rows {drivers low high} {
    set block [ord::get_db_block]
    set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
    set first [expr {$row_origin + int(ceil(double($low - $row_origin) / $site_height)) * $site_height}]
    set rows [expr {max(1, ($high - $first) / $site_height)}]
    set by_x [lsort -integer -index 0 [lmap inst $drivers {list [lindex [$inst getLocation] 0] $inst}]]
    set k 0
    foreach entry $by_x {
        lassign $entry x inst
        $inst setLocation $x [expr {$first + ($k % $rows) * $site_height}]
        incr k
    }
    return $rows
}

proc deal_wbus_drivers {} {
    global first_stage_band
    set block [ord::get_db_block]
    foreach {stage flops} {1 {u_wbus.stage1_*} 2 {u_wbus.stage2_*}} {
        set stage_flops [instances_named $flops]
        set drivers {}
        foreach inst [with_driven_cells $stage_flops] {
            if {$inst ni $stage_flops} { lappend drivers $inst }
        }
        set box [lindex [[$block findRegion wbus_stage$stage] getBoundaries] 0]
        if {$stage == 2} {
            set rows [deal_over_rows $drivers [$box yMin] [$box yMax]]
        } else {
            set rows [deal_over_rows $drivers [expr {[$box yMin] - [dbu $first_stage_band]}] [$box yMin]]
        }
        puts "write bus stage $stage: [llength $drivers] drivers dealt over $rows rows"
    }
}

# Clock buffers of the registers in a fence are legalized into the first row outside it, where they
# crowded one supply rail (54 leaf buffers on the slice's row under its north fences). Those outside a fence
# and within fence_clock_offset plus fence_clock_band um of its edge are dealt out over the rows of a band
# fence_clock_band um high that begins fence_clock_offset um from the edge, past the band where the
# write bus's first-stage drivers are dealt.
proc deal_fence_clock_buffers {} {
    global fence_clock_band fence_clock_offset
    if {![info exists fence_clock_band]} {
        return
    }
    set block [ord::get_db_block]
    set band [dbu $fence_clock_band]
    set offset [dbu $fence_clock_offset]
    set edges {}
    set targets {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend edges [list [$box xMin] [$box xMax] [expr {[$box yMin] - $offset - $band}] [$box yMin]]
            lappend targets [list [expr {[$box yMin] - $offset - $band}] [expr {[$box yMin] - $offset}]]
            lappend edges [list [$box xMin] [$box xMax] [$box yMax] [expr {[$box yMax] + $offset + $band}]]
            lappend targets [list [expr {[$box yMax] + $offset}] [expr {[$box yMax] + $offset + $band}]]
        }
    }
    # A buffer whose place in the band would fall on a macro or its halo stays where it is: the legalizer
    # would put it in the first row past the macro, among the others.
    set macros {}
    set halo [dbu 1.0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set groups [lrepeat [llength $edges] {}]
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set index 0
        foreach edge $edges target $targets {
            lassign $edge x0 x1 y0 y1
            if {$x >= $x0 && $x < $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                lassign $target t0 t1
                set blocked 0
                foreach macro $macros {
                    lassign $macro m0 n0 m1 n1
                    if {[$box xMax] > $m0 && [$box xMin] < $m1 && $t1 > $n0 && $t0 < $n1} {
                        set blocked 1
                    }
                }
                if {!$blocked} {
                    lset groups $index [concat [lindex $groups $index] [list $inst]]
                }
                break
            }
            incr index
        }
    }
    set count 0
    foreach target $targets group $groups {
        if {[llength $group] == 0} continue
        deal_over_rows $group {*}$target
        incr count [llength $group]
    }
    puts "clock buffers beside fences dealt over $fence_clock_band um, $fence_clock_offset um off: $count"
}

# Port buffers along the north and south edges are dealt out over the rows of a band at each edge. Placed
# near their pins, they packed the rows nearest the edge at about 1.6 mW a row along the top's width, and those
# rails carried much of the top's worst drop. port_deal_bands lists, for the north and the south edge, the
# band's height in um from the core's edge.
proc deal_port_buffers {} {
    global port_deal_bands
    if {![info exists port_deal_bands]} {
        return
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign $port_deal_bands north south
    set bands [list [list [expr {[$core yMax] - [dbu $north]}] [$core yMax]] \
        [list [$core yMin] [expr {[$core yMin] + [dbu $south]}]]]
    set groups {{} {}}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set index 0
        foreach band $bands {
            if {[$box yMin] >= [lindex $band 0] && [$box yMax] <= [lindex $band 1]} {
                lset groups $index [concat [lindex $groups $index] [list $inst]]
                break
            }
            incr index
        }
    }
    foreach band $bands group $groups side {north south} {
        if {[llength $group] == 0} continue
        set rows [deal_over_rows $group {*}$band]
        puts "$side port buffers: [llength $group] dealt over $rows rows"
    }
}

proc compare_names {a b} {
    string compare -nocase [$a getName] [$b getName]
}

# standard cells and taps over the core less the macros, fill left out
proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    expr {$cell_area / ($core_area - $macro_area)}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Cells that repair may not add: the kit's weak and fractional sizes, and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL* ICG*}
# The HB delay cells fall under the *xp* bar, but hold repair from the tree on may use them: one gives the
# delay of three or four buffers, where the register rows at the ports leave little room. They are freed for
# hold repair alone, since design and setup repair otherwise take them as slow buffers.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
