# Global route of a placed level, for its overflow and congestion report; the database is not kept
source [file join [file dirname [info script]] common.tcl]

open_stage 7_detail_place

# All fifty rounds of congestion removal run, so that two placements compare on the same effort.
global_route -allow_congestion -verbose -congestion_iterations 50 -congestion_report_file $out/congestion.rpt \
    -guide_file $out/route_estimate.guide
