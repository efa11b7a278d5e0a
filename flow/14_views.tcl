# Hand-off views of a routed level from its final database: one session for each corner (FLOW_CORNER) and
# one for each mode's constraints (FLOW_MODE)
source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
set views [env_or FLOW_VIEWS $out/views]
set final [env_or FLOW_FINAL $out/13_eco.odb]
file mkdir $views

# constraints of one mode
# They are written as the timer read them, with the port budgets resolved to the register that each one
# counts from, so that the file stands without the project's helpers.
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
    read_physical
    read_timing SS
    read_db $final
    read_sdc $root/constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/$level.$mode.sdc
    exit
}

# A driving cell on an input would be counted into every arc of the timing view, the clock's too, so the
# view is written from the functional constraints less their set_driving_cell lines.
set corner [env_or FLOW_CORNER SS]
set handle [open $root/constraints/$level.func.sdc]
set lines [split [read $handle] \n]
close $handle
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[lsearch -regexp $lines {set_driving_cell}] >= 0} {
    error "$level.func.sdc sets a driving cell in a line that the views cannot leave out"
}
set view_sdc $out/views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $lines \n]
close $handle
set ::env(FLOW_SDC) $view_sdc
set ::env(RRP_VIEWS) 1

# One corner per session: with several loaded, every view would get the slow clock-to-output.
read_physical
read_timing $corner
read_db $final
# The DEF for the GDS is written before the extraction, which drops the router's patches from the database.
set def $out/views_final.def
if {$corner eq "SS"} {
    write_def $def
}
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
# The kit has one set of extraction rules, so the corners' parasitics have the same net totals. Only the split of
# a few hundred nets among their nodes changes from one session to the next.
write_spef $views/${level}_$corner.spef
if {$corner ne "SS"} {
    exit
}

# The abstract closes every layer that the level uses. One with the real shapes near the edge left the top's
# router 837 violations where its wires met the slice's own at the pins, against 188 with this one.
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_verilog $views/$level.v

# GDS, the top's slices with the layout of the slice's own GDS view
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend lefs $platform/lef/$master.lef
}
set blocks {}
if {$level eq "rrp_top"} {
    lappend lefs $slice_views/rrp_slice.lef
    lappend blocks $slice_views/rrp_slice.gds
}
exec klayout -zz -rd def_file=$def -rd lefs=[join $lefs ,] \
    -rd gds=[join [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] ,] -rd blocks=[join $blocks ,] \
    -rd layers=$platform/KLayout/asap7.lyt -rd empty=[join $macro_masters ,] -rd out=$views/$level.gds \
    -r $flow_dir/def_to_gds.py >@ stdout 2>@ stderr
file delete $def
