# rrp_top floorplan: four slices in a row along the south, the top strip along the north
source [file join [file dirname [info script]] .. common.tcl]

read_physical
read_timing
read_verilog [env_or FLOW_NETLIST $root/build/synth/rrp_top/rrp_top.v]
link_design rrp_top
read_constraints

# outline
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set die_width [expr {2 * $side_margin + 4 * $slice_width + 3 * $channel_width}]
set row_height 0.27
set strip_rows [expr {round($strip_height / $row_height)}]
set die_height [expr {$slice_gap + $slice_height + $strip_rows * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The top's own cells sit in the strip and in a band of rows under the slices, which holds the buffers of the
# south ports. Beside the slices only a short row in each channel stays, clear of the slices' halos, since the
# placement check indexes rows by their height above the core's bottom and stops on a gap. Once the taps
# stand, blockages keep every other cell out of the channels (the macro stage).
set band_top [expr {$slice_gap - $slice_halo}]
set strip_bottom [expr {$slice_gap + $slice_height + $slice_halo}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.054
set channel_rows {}
for {set channel 0} {$channel < 3} {incr channel} {
    set channel_left [expr {$side_margin + ($channel + 1) * $slice_width + $channel * $channel_width + $slice_halo}]
    set first_site [expr {int(ceil(($channel_left - [microns [$core xMin]]) / $site_width - 1e-6))}]
    set site_count [expr {int(floor(($channel_width - 2 * $slice_halo) / $site_width))}]
    lappend channel_rows [list [expr {[$core xMin] + [dbu [expr {$first_site * $site_width}]]}] $site_count]
}
set cut_rows 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {[microns $y] + $row_height <= $band_top || [microns $y] >= $strip_bottom} continue
    set site [$row getSite]
    set orientation [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    foreach channel_row $channel_rows index {0 1 2} {
        lassign $channel_row channel_x site_count
        odb::dbRow_create $block ${name}_channel$index $site $channel_x $y $orientation HORIZONTAL $site_count \
            [$site getWidth]
    }
    incr cut_rows
}

set report [open $out/1_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um (%.2f to 1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "slices %.3f x %.3f um, channels %.3f um, %.3f um above the south edge" \
    $slice_width $slice_height $channel_width $slice_gap]
puts $report [format "strip %.3f um tall, rows from %.3f um; south band rows up to %.3f um; %d rows cut to the channels" \
    [expr {$die_height - $slice_gap - $slice_height}] $strip_bottom $band_top $cut_rows]
close $report

save_stage 1_floorplan
