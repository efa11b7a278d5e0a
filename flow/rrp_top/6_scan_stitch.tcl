# rrp_top scan stitch: fifteen chains on clk and one on hclk; the slices keep their own chains
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan.tcl

open_stage 5_global_place

stitch_chains $scan_domains $out/scan_chains.txt $out/6_scan_stitch.rpt

save_stage 6_scan_stitch
