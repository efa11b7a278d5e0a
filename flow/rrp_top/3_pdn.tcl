# rrp_top power grid: the slice grid in the strip, an M7 to M9 mesh over the whole die, bumps on M9
source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_macros_pins
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip and mesh
# M5 and M6 stop at the slices, whose own grid ends on M6. M7 to M9 run over everything.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_stripe -grid core -layer M7 {*}$m7_straps -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}$m8_straps -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}$m9_straps -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays apart by the deck's spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: every crossing of an M7 strap with a slice's M6 supply pin gets a via
# The strip's M5 and M6 straps stop a halo short of the slices. Ending on a slice's edge, they met the top's
# wires into the slice's M5 pins there, and the router left 136 shorts.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# counter macros
define_pdn_grid -name counters -voltage_domains CORE -macro -cells $counter_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid counters -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# bumps
# A bump is a 16 um pad on a 50 um grid, VDD and VSS alternating. It feeds the M9 straps of its own net
# that pass under it along the whole pad, so each strap gets a feed point every feed_step um of its length
# under the pad, not one at the centre, which crowded the current into one node a strap.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set sources [open $out/power_sources.toml w]
puts $sources "# feed points of the bumps on the M9 straps, from the power grid stage"
puts $sources "\[power.sources\]"
set bump_count {VDD 0 VSS 0}
foreach net_name {VDD VSS} {
    set points {}
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
            }
        }
    }
    for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
        for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
            set bump_net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            if {$bump_net ne $net_name} continue
            set x [expr {($column + 0.5) * $bump_pitch}]
            set y [expr {($row + 0.5) * $bump_pitch}]
            dict incr bump_count $net_name
            foreach centre [lsort -real -unique $straps] {
                if {abs($centre - $x) > $pad_size / 2} continue
                for {set step 0} {($step + 1) * $feed_step <= $pad_size} {incr step} {
                    set along [expr {$y - $pad_size / 2 + ($step + 0.5) * $feed_step}]
                    lappend points [format {["M9", %.3f, %.3f]} $centre $along]
                }
            }
        }
    }
    puts $sources "$net_name = \[\n    [join $points ",\n    "]\n\]"
}
close $sources

set report [open $out/3_pdn.rpt w]
puts $report "bumps: [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS at $bump_pitch um, pads $pad_size um"
close $report

save_stage 3_pdn
