# Detailed route on the global routes of stage 10, in rounds while violations fall
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

set clock_tree_built 1
open_stage 10_global_route {SS FF}

set counts [route_in_rounds $out/11_detail_route_drc.rpt]
set file [open $out/11_detail_route.rpt w]
puts $file "router violations after each round: $counts"
close $file

save_stage 11_detail_route
