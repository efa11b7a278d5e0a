# rrp_top global placement, timing-driven at the functional clock
source [file join [file dirname [info script]] .. common.tcl]

open_stage 4_scan_swap
set_dont_use $dont_use

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $out/5_global_place.rpt
report_tns >> $out/5_global_place.rpt

save_stage 5_global_place
