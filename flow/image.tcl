# Picture of a placed level: openroad -exit flow/image.tcl with FLOW_LEVEL, IMAGE_DEF and IMAGE_PNG
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
if {$::env(FLOW_LEVEL) eq "rrp_top"} {
    set views $root/build/slice/views
    if {[info exists ::env(SLICE_VIEWS)]} { set views $::env(SLICE_VIEWS) }
    read_lef $views/rrp_slice.lef
}
read_def $::env(IMAGE_DEF)

set width 700
if {[info exists ::env(IMAGE_WIDTH)]} { set width $::env(IMAGE_WIDTH) }

# Cells are drawn only from a few pixels up, so the picture is taken five times as wide and then scaled
# down. The supply straps would hide the cells at this scale.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_HEATMAP)]} {
    lappend options -display_option [list "Heat Maps/$::env(IMAGE_HEATMAP)" true]
}
if {[info exists ::env(IMAGE_AREA)]} {
    lappend options -area $::env(IMAGE_AREA)
}
set large [file rootname $::env(IMAGE_PNG)].large.png
save_image -width [expr {5 * $width}] {*}$options $large
exec convert $large -resize ${width}x -colors 64 -strip $::env(IMAGE_PNG)
file delete $large
