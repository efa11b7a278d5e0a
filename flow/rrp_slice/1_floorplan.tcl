# rrp_slice floorplan: the outline from the cell area and the macro stacks
source [file join [file dirname [info script]] .. common.tcl]

read_physical
read_timing
read_verilog [env_or FLOW_NETLIST $root/build/synth/rrp_slice/rrp_slice.v]
link_design rrp_slice
read_constraints

# cell area
# Every plain flop is counted at the size of its scan twin, which replaces it right after this stage.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFH${drive}_$flavour]
        incr flops
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# height
# Two bucket banks and four data macros stack at each side, so the core is as tall as that stack.
source $flow_dir/rrp_slice/stack.tcl
set stack [macro_stack $core_margin_y]
set die_height [expr {ceil(([dict get $stack top] + $core_margin_y) / $die_step_y - 1e-6) * $die_step_y}]

# width
# The utilization target holds for the rows. Rows keep pin_side_halo off the column side of both stacks and
# off both sides of the link store, which takes about 2,400 um2 of the core, so the core is sized on what is
# left. Sized on the core less the macros, the first slice placed at 78% of its rows, and the rows above the
# input registers were full.
set link [[ord::get_db] findMaster $link_master]
set link_width [microns [$link getWidth]]
set link_height [microns [$link getHeight]]
set stack_height [expr {[dict get $stack top] - [dict get $stack low_bucket]}]
set halo_area [expr {2 * $pin_side_halo * $stack_height + ($link_width + 2 * $pin_side_halo) \
    * ($link_height + 2 * $macro_halo) - $link_width * $link_height}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set free_area [expr {$cell_area * (1 + $tap_share) / $target_utilization + $halo_area}]
set core_width [expr {($free_area + $macro_area) / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $core_margin_x) / $die_step_x) * $die_step_x}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $out/1_floorplan.rpt w]
puts $report [format "cells %.1f um2 (%d flops at scan size), macros %.1f um2, halos %.1f um2" $cell_area $flops \
    $macro_area $halo_area]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$die_width - 2 * $core_margin_x}] $core_height]
puts $report [format "stack: buckets %.3f and %.3f, data macros %.3f to %.3f um" [dict get $stack low_bucket] \
    [dict get $stack high_bucket] [dict get $stack data_bottom] [dict get $stack high_bucket]]
close $report
puts [read [open $out/1_floorplan.rpt]]

save_stage 1_floorplan
