# rrp_top slices, counter macros, taps and pins
source [file join [file dirname [info script]] .. common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# slices, u_slice0 to u_slice3 from west to east
set slices [instances_of $slice_master]
if {[llength $slices] != 4} { error "expected 4 $slice_master, found [llength $slices]" }
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set index 0
foreach inst $slices {
    set x [expr {$side_margin + $index * ($slice_width + $channel_width)}]
    place_macro -macro_name [$inst getName] -location [list $x $slice_gap] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}

# counter macros
# Each sits in the strip above its own slice, at the slice's outer end so that the host pins in the middle
# keep M3 clear, with its pins toward the slice's centre.
set counters [instances_of $counter_master]
if {[llength $counters] != 4} { error "expected 4 $counter_master, found [llength $counters]" }
set counter_width [microns [[[lindex $counters 0] getMaster] getWidth]]
set counter_height [microns [[[lindex $counters 0] getMaster] getHeight]]
# A counter macro draws about 8 mW at the virus load. At the die's corners, tucked under the north edge, two
# of them stood 45 um from the nearest bump of one supply and were the top's worst nodes. So each macro stands
# midway between the two bump rows nearest to the strip's middle, one of each supply, and is moved from its
# slice's outer end toward the nearest bump column by whole M5 strap pitches: the straps then cross its pin
# edge as they did at the outer end, where it routed clean. At other phases the router left about 300
# violations at each macro's pins.
set strip_middle [expr {($die_height + [microns [lindex [[lindex $slices 0] getLocation] 1]] + $slice_height) / 2}]
set counter_y [expr {round($strip_middle / $bump_pitch) * $bump_pitch - $counter_height / 2}]
set counter_y [expr {floor($counter_y / 0.048) * 0.048}]
set site_width 0.054
foreach inst $counters {
    regexp {(\d+)} [$inst getName] -> index
    set slice_x [microns [lindex [[lindex $slices $index] getLocation] 0]]
    if {$index < 2} {
        set x [expr {$slice_x + 2.16}]
        set orientation MY
    } else {
        set x [expr {floor(($slice_x + $slice_width - 2.16 - $counter_width) / $site_width) * $site_width}]
        set orientation R0
    }
    set end [expr {$x + $counter_width / 2}]
    set column [expr {(round($end / $bump_pitch - 0.5) + 0.5) * $bump_pitch}]
    set strap_pitch [dict get $m5_straps -pitch]
    set x [expr {$x + round(($column - $end) / $strap_pitch) * $strap_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $counter_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# The short rows in the channels hold no other cell, but they keep their end caps, so that every row has its
# taps. A blockage over each such row covers the sites between its taps: the placement check rejects a fixed
# cell under a blockage.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        dict lappend taps_by_row [lindex [$inst getLocation] 1] $inst
    }
}
set channel_blockages 0
foreach row [$block getRows] {
    if {![string match *_channel* [$row getName]]} continue
    set box [$row getBBox]
    set free_from [$box xMin]
    set taps {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach tap [dict get $taps_by_row [$box yMin]] {
            lappend taps [list [lindex [$tap getLocation] 0] $tap]
        }
    }
    set taps [lmap pair [lsort -integer -index 0 $taps] {lindex $pair 1}]
    foreach tap [concat $taps {{}}] {
        if {$tap eq ""} {
            set free_to [$box xMax]
        } else {
            set tap_box [$tap getBBox]
            if {[$tap_box xMax] <= [$box xMin] || [$tap_box xMin] >= [$box xMax]} continue
            set free_to [$tap_box xMin]
        }
        if {$free_to > $free_from} {
            odb::dbBlockage_create $block $free_from [$box yMin] $free_to [$box yMax]
            incr channel_blockages
        }
        if {$tap ne ""} {
            set free_from [expr {max($free_from, [$tap_box xMax])}]
        }
    }
}
puts "blockages between the channels' taps: $channel_blockages"

# pins of the slices' own ports
# Memory controller and write bus ports go straight to a slice, so each top pin stands on the same track
# as the slice pin it feeds, on the south or north edge.
proc pin_shape {iterm} {
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set box [$iterm getBBox]
    list [[$shape getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set mirrored 0
foreach inst $slices {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
        set bterm [lindex [$net getBTerms] 0]
        if {![regexp {^(mc|wbus)} [$bterm getName]]} continue
        lassign [pin_shape $iterm] layer x y
        set edge_y [expr {[microns $y] < $die_height / 2 ? 0 : $die_height}]
        place_pin -pin_name [$bterm getName] -layer $layer -location [list [microns $x] $edge_y] \
            -force_to_die_boundary
        incr mirrored
    }
}

# host ports
# The four ports' pins are interleaved bit by bit in the middle of the north edge. Every release then
# crosses at most half of the strip, and any vertical line of it is crossed by about two releases.
set host_pins {}
foreach field {data tag flow} width {512 16 8} {
    for {set bit 0} {$bit < $width} {incr bit} {
        foreach port {0 1 2 3} {
            lappend host_pins "host${port}_$field\[$bit\]"
        }
    }
}
foreach field {valid credit} {
    foreach port {0 1 2 3} {
        lappend host_pins "host${port}_$field"
    }
}
set m3_offset 0.009
set m3_pitch 0.036
set band_width [expr {[llength $host_pins] * $host_pin_pitch}]
set band_start [expr {round(($die_width - $band_width) / 2 / $m3_pitch) * $m3_pitch + $m3_offset}]
set index 0
foreach name $host_pins {
    place_pin -pin_name $name -layer $host_pin_layer \
        -location [list [expr {$band_start + $index * $host_pin_pitch}] $die_height] -force_to_die_boundary
    incr index
}

# AHB, clocks, resets and test on the west end of the strip
set strip_low [expr {$slice_gap + $slice_height + 2.0}]
set strip_high [expr {$die_height - 2.0}]
set west_pins {}
foreach port [get_ports {ahb_* hclk hresetn clk rst_n scan_en test_mode scan_in* scan_out* mbist_*}] {
    lappend west_pins [get_full_name $port]
}
set_io_pin_constraint -region left:[format %.3f-%.3f $strip_low $strip_high] -pin_names $west_pins
place_pins -hor_layers M4 -ver_layers {M3 M5} -write_pin_placement $out/pins.tcl

# AHB side
# The AHB half of the register block stays at the west end beside its pins. Its core half is left to the
# placer, since its settings and bucket and counter accesses reach all four slices.
set core_left [microns [[$block getCoreArea] xMin]]
hold_in_region ahb [list [list $core_left $strip_low [expr {$core_left + $ahb_width}] $strip_high]] \
    [instances_named {u_regs.*} {u_regs.u_core.*}]

set report [open $out/2_macros_pins.rpt w]
puts $report "pins on a slice's track: $mirrored"
puts $report [format "host pins: %d from x %.3f to %.3f um" [llength $host_pins] $band_start \
    [expr {$band_start + $band_width}]]
close $report

save_stage 2_macros_pins
