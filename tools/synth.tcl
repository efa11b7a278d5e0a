# Synthesis of one level at the slow corner: TOP OUT_DIR SDC RTL_FILES..
# Environment: FLOWS (flows per slice, the macro RRP_FLOWS for both levels; the RTL's default if unset), THREADS (4),
# SLICE_LIB (the slice's slow view, top only)

set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# standard cells at SS, three thresholds
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# macros last, since their Liberty is in ns and pF
if {$top eq "rrp_slice"} {
    set macros {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
} else {
    set macros {fakeregfile_128x64}
}
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# The slices stay black boxes at the top. Their view is read once the slice has been placed, and until then
# their pins are timed by guesses.
set slice_view ""
if {$top ne "rrp_slice" && [info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
    set slice_view $::env(SLICE_LIB)
    read_liberty $slice_view
}

# wires
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, so only flops with a scan twin (DFFHQN) are allowed.
# The other bars follow the kit's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# registers as written, same polarity, for the equivalence and sign-off register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set options [list -top $top]
if {[info exists ::env(FLOWS)] && $::env(FLOWS) ne ""} {
    lappend options -define RRP_FLOWS=$::env(FLOWS)
}
if {$top ne "rrp_slice"} {
    lappend options -blackbox rrp_slice
}
read_rtl {*}$options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the clock is taken as ideal here. With the
# tree's estimated depth, every output path would lose it and the whole clock would be relaxed to match.
set_layout_estimate -figures {latency 0}

synthesize -stages $out/stages

# results
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_cell_usage > $out/cell_usage.rpt
report_self_check > $out/self_check.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# A hardened slice takes no parameter from the top, and the router's netlist reader refuses a black box that
# is given one.
if {$top ne "rrp_slice"} {
    set netlist [open $out/$top.v]
    set text [read $netlist]
    close $netlist
    if {[regexp {rrp_slice\s*#} $text]} {
        error "a slice instance has parameters"
    }
}
