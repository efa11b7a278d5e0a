# rrp_slice power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_macros_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
# The M5 straps end at the core. Run out to the die's edge, their ends stood beside the write bus pins there,
# and each top wire into such a pin broke the end-of-line spacing to them.
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# The macros bring their supply on M4 across their whole width, so the M5 straps above only need vias.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $data_master $link_master $bucket_master] -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
