# rrp_slice macros, taps and pins
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/rrp_slice/stack.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set stack [macro_stack [microns [$core yMin]]]
set site_width 0.054

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# data macros
# Banks go from south to north, the low half of each bank on the west edge and the high half on the east.
# The west stack is mirrored so that both stacks face their pins into the logic column.
set data [instances_of $data_master]
if {[llength $data] != 8} { error "expected 8 $data_master, found [llength $data]" }
set ram_width [microns [[[lindex $data 0] getMaster] getWidth]]
set east_x [expr {floor(($core_right - $ram_width) / $site_width) * $site_width}]
set banks {}
foreach inst $data {
    regexp $data_bank_pattern [$inst getName] -> bank
    dict lappend banks $bank $inst
}
set bank_index 0
foreach bank [lsort -integer [dict keys $banks]] {
    set halves [dict get $banks $bank]
    if {![string match $data_low_pattern [[lindex $halves 0] getName]]} {
        set halves [lreverse $halves]
    }
    set y [expr {[dict get $stack data_bottom] + $bank_index * [dict get $stack bank_pitch]}]
    place_macro -macro_name [[lindex $halves 0] getName] -location [list $core_left $y] -orientation MY -exact
    place_macro -macro_name [[lindex $halves 1] getName] -location [list $east_x $y] -orientation R0 -exact
    incr bank_index
}

# bucket banks
# Banks 0 and 1 sit under the data stacks and banks 2 and 3 above them, each against the die's edge with its
# pins toward the column. Against the column instead, they cut the corners' registers and pins off from it,
# and every wire between them crossed the bucket on M6 alone.
set buckets [instances_of $bucket_master]
if {[llength $buckets] != 4} { error "expected 4 $bucket_master, found [llength $buckets]" }
set bucket_width [microns [[[lindex $buckets 0] getMaster] getWidth]]
set column_left [expr {$core_left + $ram_width}]
set column_right $east_x
set east_bucket_x [expr {floor(($core_right - $bucket_width) / $site_width) * $site_width}]
foreach inst $buckets corner {low_west low_east high_west high_east} {
    set y [dict get $stack [expr {[string match low* $corner] ? "low_bucket" : "high_bucket"}]]
    if {[string match *west $corner]} {
        place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_bucket_x $y] -orientation R0 -exact
    }
}

# link store
# It sits at the north end of the column, across the top of the fourth banks, under the release register.
# Fewer wires cross the column there than anywhere below (about 2,500 against 3,100 at global route), and the
# macro takes 8.4 um of M3 out of the column. At mid-height, and later between the third and fourth banks, it
# stood in the densest crossing.
set link [instances_of $link_master]
if {[llength $link] != 1} { error "expected 1 $link_master, found [llength $link]" }
set link_master_obj [[lindex $link 0] getMaster]
# Its supply comes up through the M5 strap pairs over its M4 stripes. Centred, a change of the slice's width
# could move it so that its first pair fell on the closed edge below, which halved its vias and took its drop
# from 4.3 to 6.9 mV, so it keeps one place against the pairs nearest the column's middle.
set link_centred [expr {($column_left + $column_right - [microns [$link_master_obj getWidth]]) / 2}]
# the grid centres a pair's first strap m5_offset from the core's edge
set strap_phase [expr {[microns [[$block getCoreArea] xMin]] + $m5_offset - $m5_width / 2}]
set link_x [snap [expr {$strap_phase + round(($link_centred + $link_strap_inset - $strap_phase) / $m5_pitch) \
    * $m5_pitch - $link_strap_inset}] $site_width]
set link_y [snap [expr {[dict get $stack data_bottom] + $link_store_banks * [dict get $stack bank_pitch] \
    - [microns [$link_master_obj getHeight]] / 2}] 0.048]
place_macro -macro_name [[lindex $link 0] getName] -location [list $link_x $link_y] -orientation R0 -exact

# The link store's pins are 24 nm squares on its west edge, and its own M4 supply stripes begin 48 nm inside
# that edge, one M4 track above or below a pin. Where the router dropped a via from M5 onto a pin, the via's
# landing ran past the pin toward those stripes: 37 of the routed slice's 40 violations, and two of its LVS
# shorts. M5 over the macro's edge, up to where its M4 obstruction begins, is closed, so that the router
# reaches these pins on M4 from the west.
set link_box [[lindex $link 0] getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [$link_box xMin] [$link_box yMin] \
    [expr {[$link_box xMin] + [dbu $link_pin_edge]}] [$link_box yMax]

foreach inst [concat $data $buckets $link] {
    $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance $tap_distance -halo_width_x $pin_side_halo -halo_width_y $macro_halo

# pins
# Each half of the data path keeps to its own side: the low 256 bits enter and leave at the west, the high
# 256 bits at the east, and the write bus runs straight through the middle of the column. The sides reach
# from the bucket banks, which no pin stands over, to the write bus, as the register rows below them do.
# Ending at the column's edge, they packed the pins so tightly that the router could not reach them all.
set die [$block getDieArea]
set middle_x [expr {($column_left + $column_right) / 2}]
set m5_offset 0.012
set m5_pitch 0.048
set bus_pitch [expr {2 * $m5_pitch}]
set bus_start [expr {round(($middle_x - 300 * $bus_pitch) / $m5_pitch) * $m5_pitch + $m5_offset}]
set bus_end [expr {$bus_start + 601 * $bus_pitch}]
set west "[format %.3f [expr {$core_left + $bucket_width + 1.0}]]-[format %.3f [expr {$bus_start - 1.0}]]"
set east "[format %.3f [expr {$bus_end + 1.0}]]-[format %.3f [expr {$east_bucket_x - 1.0}]]"

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set low_bits {}
set high_bits {}
foreach bus {mc_data rel_data} {
    for {set bit 0} {$bit < 256} {incr bit} {
        lappend low_bits "$bus\[$bit\]"
        lappend high_bits "$bus\[[expr {$bit + 256}]\]"
    }
}

set_io_pin_constraint -region bottom:$west -pin_names [concat \
    [lsearch -all -inline $low_bits mc_data*] [ports mc_valid mc_tag* mc_flow* mc_ready]]
set_io_pin_constraint -region bottom:$east -pin_names [lsearch -all -inline $high_bits mc_data*]

set_io_pin_constraint -region top:$west -pin_names [concat \
    [lsearch -all -inline $low_bits rel_data*] [ports rel_valid rel_tag* rel_flow* rel_credit]]
set_io_pin_constraint -region top:$east -pin_names [concat [lsearch -all -inline $high_bits rel_data*] \
    [ports rst_n scan_en test_mode scan_in* scan_out* mbist_* cfg_* port_busy* refill_tick bkt_* slice_ready]]

# write bus
# Bit i enters and leaves on the same M5 track, so the bus runs straight down the column. M5 keeps these pins
# off M3, which the top's host pins use above the middle slices.
set die_top [microns [$die yMax]]
for {set bit -1} {$bit < 600} {incr bit} {
    set x [expr {$bus_start + ($bit + 1) * $bus_pitch}]
    set suffix [expr {$bit < 0 ? "valid" : "data\[$bit\]"}]
    place_pin -pin_name wbus_in_$suffix -layer M5 -location [list $x $die_top] -force_to_die_boundary
    place_pin -pin_name wbus_out_$suffix -layer M5 -location [list $x 0] -force_to_die_boundary
}

# The clock enters at the middle of the north edge, above the centre of the column.
set_io_pin_constraint -region top:[format %.3f-%.3f [expr {$middle_x - 0.5}] [expr {$middle_x + 0.5}]] \
    -pin_names [ports clk]

place_pins -hor_layers M4 -ver_layers {M3 M5} -write_pin_placement $out/pins.tcl

# register rows
# The input register sits along the south edge and the release output register along the north edge, each
# half under its own pins. The write bus keeps its three stages on the tracks of its pins, at the north edge,
# at mid-height and at the south edge.
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set bus_low [expr {$bus_start - 1.0}]
set bus_high [expr {$bus_end + 1.0}]
set south [list $core_bottom [expr {$core_bottom + $register_row_height}]]
set north [list [expr {$core_top - $register_row_height}] $core_top]
set middle [list [expr {$core_middle - $middle_row_height / 2}] [expr {$core_middle + $middle_row_height / 2}]]

proc row_boxes {x_ranges y_range} {
    lassign $y_range y_low y_high
    lmap range $x_ranges { list [lindex $range 0] $y_low [lindex $range 1] $y_high }
}
set sides [list [list [expr {$core_left + $bucket_width + $macro_halo}] $bus_low] \
    [list $bus_high [expr {$east_bucket_x - $macro_halo}]]]
set column [list [list $bus_low $bus_high]]
hold_in_region ingress_in [row_boxes $sides $south] [instances_named {u_ingress.in_*}]
hold_in_region release_out [row_boxes $sides $north] [instances_named {u_release.out_*}]
# The cells that drive the middle stage's bits south stay in its rows, where placement spreads them with the
# flops. Beside the rows they lined up along one rail, the slice's worst drop.
hold_in_region wbus_stage1 [row_boxes $column $north] [instances_named {u_wbus.stage1_*}]
hold_in_region wbus_stage2 [row_boxes $column $middle] [with_driven_cells [instances_named {u_wbus.stage2_*}]]
hold_in_region wbus_stage3 [row_boxes $column $south] [instances_named {u_wbus.stage3_*}]

save_stage 2_macros_pins
