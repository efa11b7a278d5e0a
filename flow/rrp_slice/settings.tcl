# rrp_slice layout settings, by stage

# floorplan
# The rows start at 64%, the specification's figure, which is a target and is not lowered to help the
# router. A run at 55% routed better (runs/slice_route_wide.rst) but is a diagnosis, not the design.
set target_utilization 0.64
set tap_share 0.012
set core_margin_x 0.432
set core_margin_y 0.54
set die_step_x 0.432
set die_step_y 0.27

# macros
set data_master fakeram7_64x256
set data_bank_pattern {bank\D*(\d+)}
set data_low_pattern {*low*}
set link_master fakeregfile_128x64
set bucket_master fakeregfile_64x64
set macro_halo 1.0
# Stacked macros stand 4 M4 tracks apart. Abutted, the pin at a data macro's top edge lay too close to the
# macro above, and each joint of the stacks kept three router violations.
set macro_gap 0.192
# The data macros' pin edges carry 520 pins each on M4, so rows keep 4.3 um off them for the pins' escape.
set pin_side_halo 4.32
set tap_distance 25
# The register rows are 7 um tall. At 6 um the input register rows could not take their hold buffers at
# FLOWS = 128 and detailed placement fell 36 sites short.
set register_row_height 7.0
# the write bus's middle stage shares its rows with the cells that drive its bits south
set middle_row_height 10.5
set link_store_banks 4.0
# the link store's edge up to its M4 obstruction, closed on M5 over its pins
set link_pin_edge 0.1
# the link store's first M5 strap pair starts this far inside its west edge, past the closed edge
set link_strap_inset 0.348

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m5_straps [list -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset]
# row-end pairs sit this far inside the row, and only where no regular pair is nearer than the clearance
set row_end_inset 0.1
set row_end_clearance 0.6
set row_end_band 6.0
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.0
set route_rounds 3

# placement
# sites of padding on each side of an output port buffer
set port_buffer_padding 2
# sites of padding on each side of the cell that a write bus stage flop drives
set wbus_driver_padding 3
# height of the band under the write bus's first stage over which its drivers are dealt out
# At 8 um, repair put a buffer between each far driver and its flop, and legalization lined 66 of them up
# in the fence's first row over 20 um: VDD's worst node (1.15%).
set first_stage_band 4.0
# clock buffers beside a fence are dealt out over a band of fence_clock_band um that begins
# fence_clock_offset um outside it (deal_fence_clock_buffers). Dealt next to the fence, they loaded the
# first-stage drivers' rows, and VDD's worst node moved there (1.04% in a trial solve).
set fence_clock_band 2.7
set fence_clock_offset 4.0
# the write bus's stage drivers are dealt out over rows again after the repair behind the clock tree
set deal_drivers 1
set place_density 0.72

# scan: the chains of each clock, by scan_in index
set scan_domains {clk {0 15}}
set chain_limit 2000
set first_stage_pattern {*sync_meta*}

# clock tree
# The slice may spread 60 ps over its registers; 15 ps of that is left to routing.
set tree_clocks {clk}
set tree_max_skew 45
set tree_root BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_cluster_size 24
set tree_cluster_diameter 40
set memory_clock_pins {clk wclk rclk}
set memory_clock_buffer BUFx16f_ASAP7_75t_L

# timing repair
# Hold repair aims 6 ps past the 8 ps uncertainty, since the slice's hold reads 4 to 6 ps worse in flat timing.
set setup_margin 5
set hold_margin 6
set hold_buffer_percent 20
# Repair keeps 10% off every slew limit: sign-off's own extraction read slews up to 3% above the flow's.
set slew_margin 10
# the buffer that the ECO stage puts halfway along a wire still over its slew limit
set slew_repeater BUFx4_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R

# fill
# Plain fillers of each threshold only: the fill goes in after detailed routing, and decap cells there can
# break spacing to wires.
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
