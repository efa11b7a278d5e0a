# rrp_slice abstract, netlist, parasitics and the timing view of one corner (FLOW_CORNER: SS, FF or TT), from
# the routed database
source [file join [file dirname [info script]] .. common.tcl]

# A driving cell on clk would be counted into every arc of the view, so the constraints leave them out here.
set ::env(RRP_VIEWS) 1
set clock_tree_built 1
set corner [env_or FLOW_CORNER SS]
set views [env_or SLICE_VIEWS $out/views]
file mkdir $views

# One corner per session: with several loaded, every view would get the slow clock-to-output.
read_physical
read_timing $corner
read_db $out/13_eco.odb
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name rrp_slice_$corner -cell_name rrp_slice $views/rrp_slice_$corner.lib
if {$corner eq "SS"} {
    # The abstract closes every layer that the slice uses. One with the real shapes near the edge left the
    # top's router 837 violations where its wires met the slice's own at the pins, against 188 with this one.
    write_abstract_lef -bloat_occupied_layers $views/rrp_slice.lef
    write_verilog $views/rrp_slice.v
    write_spef $views/rrp_slice.spef
}
