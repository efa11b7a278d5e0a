# rrp_slice power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_macros_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
# The M5 straps end at the core. Run out to the die's edge, their ends stood beside the write bus pins there,
# and each top wire into such a pin broke the end-of-line spacing to them.
add_pdn_stripe -grid core -layer M5 {*}$m5_straps

# bucket banks
# Each bucket bank draws its current from one point at its middle along its own M4 supply pins, and only one
# or two VDD straps crossed its 8.36 um. Pairs in between the regular ones halve the way along those pins.
# Only over the banks, because M5 over the column and the data macros carries their wires.
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]
set pair_width [expr {2 * $m5_width + $m5_spacing}]
foreach inst [instances_of $bucket_master] {
    set box [$inst getBBox]
    set first [expr {ceil(([microns [$box xMin]] - $core_x - $m5_offset) / $m5_pitch - 0.5) + 0.5}]
    for {set step $first} {$core_x + $m5_offset + $step * $m5_pitch + $pair_width <= [microns [$box xMax]]} \
            {set step [expr {$step + 1}]} {
        add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
            -offset [format %.3f [expr {$m5_offset + $step * $m5_pitch}]] -pitch $m5_pitch -number_of_straps 1
    }
}

# row ends
# A row that begins or ends at a macro's halo was fed from one side only, through its rail up to the first
# strap over it, and the cells at its end were the slice's worst drop. A pair of straps stands over every
# such end unless a regular pair lies over the row within the clearance.
set core_right [microns [[$block getCoreArea] xMax]]
set ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ends [list [microns [$box xMin]] 1] [list [microns [$box xMax]] -1]
}
set placed {}
foreach item [lsort -unique $ends] {
    lassign $item x inward
    if {$x <= $core_x + 0.01 || $x >= $core_right - 0.01} { continue }

    # nearest regular pair whose straps lie wholly over the row
    set phase [expr {$x - $core_x - $m5_offset}]
    if {$inward > 0} {
        set regular [expr {$core_x + $m5_offset + ceil($phase / $m5_pitch) * $m5_pitch}]
        set gap [expr {$regular - $x}]
    } else {
        set regular [expr {$core_x + $m5_offset + floor(($phase - $pair_width) / $m5_pitch) * $m5_pitch}]
        set gap [expr {$x - $regular - $pair_width}]
    }
    if {$gap <= $row_end_clearance} { continue }

    # the new pair clears a regular pair that straddles the row's end
    set left [expr {$inward > 0 ? $x + $row_end_inset : $x - $row_end_inset - $pair_width}]
    set straddle [expr {$core_x + $m5_offset + floor(($left - $core_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    foreach regular_left [list $straddle [expr {$straddle + $m5_pitch}]] {
        if {$left < $regular_left + $pair_width + $m5_spacing && $left + $pair_width + $m5_spacing > $regular_left} {
            set left [expr {$inward > 0 ? $regular_left + $pair_width + $m5_spacing : $regular_left - $pair_width - $m5_spacing}]
        }
    }
    set offset [format %.3f [expr {$left - $core_x}]]
    if {[lsearch $placed $offset] >= 0} { continue }
    lappend placed $offset
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -offset $offset \
        -pitch $m5_pitch -number_of_straps 1
}
puts "row-end strap pairs at [join $placed {, }] um from the core's edge"

# row-end bands
# The rows beside a macro's pin edge or halo hold its dense repeaters and the buffers of its pins, so a pair
# also stands halfway between the regular ones within a band of that row end.
set banded {}
foreach item [lsort -unique $ends] {
    lassign $item x inward
    if {$x <= $core_x + 0.01 || $x >= $core_right - 0.01} { continue }
    set near [expr {$inward > 0 ? $x : $x - $row_end_band}]
    set far [expr {$inward > 0 ? $x + $row_end_band : $x}]
    set step [expr {ceil(($near - $core_x - $m5_offset) / $m5_pitch - 0.5) + 0.5}]
    for {} {$core_x + $m5_offset + $step * $m5_pitch + $pair_width <= $far} {set step [expr {$step + 1}]} {
        set left [expr {$core_x + $m5_offset + $step * $m5_pitch}]
        set offset [format %.3f [expr {$left - $core_x}]]
        set clear 1
        foreach other [concat $placed $banded] {
            if {abs($other - $offset) < $pair_width + $row_end_clearance} { set clear 0 }
        }
        if {!$clear} { continue }
        lappend banded $offset
        add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -offset $offset \
            -pitch $m5_pitch -number_of_straps 1
    }
}
puts "row-end band strap pairs at [join $banded {, }] um from the core's edge"

add_pdn_stripe -grid core -layer M6 {*}$m6_straps -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# The macros bring their supply on M4 across their whole width, so the M5 straps above only need vias.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $data_master $link_master $bucket_master] -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
