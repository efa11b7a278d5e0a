# rrp_top layout settings, by stage

# floorplan
set slice_master rrp_slice
set channel_width 11.664
set slice_gap 4.32
set strip_height 85.0
set side_margin 0.864
set core_margin 0.54

# macros
set counter_master fakeregfile_128x64
set slice_halo 1.08
set macro_halo 1.0
set tap_distance 25
set ahb_width 40.0

# pins
set host_pin_layer M3
set host_pin_pitch 0.072

# power grid
set rail_width 0.018
set rail_pitch 0.54
# The strip's M5 straps stand at twice the slice's density: the crossbar draws most of the strip's current,
# and a drop estimate of the first placement fell from 4.4% to 3.6% with them, hot spots included.
set m5_straps {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# M7 straps stand at twice the slice's density, at the layer's widest strap: the top's drop was mostly lateral,
# over the mesh between bumps, and M7 carries little signal (5% of its tracks at global route).
set m7_straps {-width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0}
# M8 and M9 carry only power, so they are as dense as the deck lets them be: 1 um of space between long
# edges, and under its 2 um maximum width. A 16 um pad then covers three or four straps of its net.
set m8_straps {-width 1.44 -spacing 1.06 -pitch 5.0 -offset 2.0}
set m9_straps {-width 1.44 -spacing 1.06 -pitch 5.0 -offset 2.0}
set bump_pitch 50.0
set pad_size 16.0
set feed_step 4.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.0
set route_rounds 3

# placement
# sites of padding on each side of a port buffer
set port_buffer_padding 2
# port buffers are dealt out over bands of this height in um at the north and the south edge (deal_port_buffers)
set port_deal_bands {6.48 2.7}
set place_density 0.55

# scan: the chains of each clock, by scan_in index; the slices' chains pass through their own ports
set scan_domains {clk {64 78} hclk {79 79}}
set chain_limit 2000
set first_stage_pattern {*sync_meta*}

# clock tree
# The tree balances the strip's registers against the slices' insertion delay, which their timing views give.
set tree_clocks {clk hclk}
set tree_max_skew 45
set tree_root BUFx16f_ASAP7_75t_L
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_cluster_size 24
set tree_cluster_diameter 40
set memory_clock_pins {clk wclk rclk}
set memory_clock_buffer BUFx16f_ASAP7_75t_L

# timing repair
# Repair keeps 5 ps of setup, as the slice does. The routed top is extracted as sign-off extracts it, so the
# ECO stage reads it as sign-off does, within 0.1 ps on paths between registers.
set setup_margin 5
set hold_margin 6
# The slices' paths to the top's output ports read about 7 ps worse in flat timing than over the slice's
# timing view (wbus1_out_data[338]: +6.4 ps in this stage, -0.4 ps flat, on the build of 93c219c), so the
# ECO stage keeps 12 ps of setup.
set eco_setup_margin 12
# Correlation margin. The input budgets count from the register nearest the mean clock arrival (midway between
# early and late), and on the extracted top 395 registers lie within 0.1 ps of that mean at SS, about as far as
# the two timers differ. The two pick different ones, whose early and late arrivals differ by a few ps, so the
# paths from the top's ports into the slices read differently on every such path: on two builds 2.8 and 2.3
# ps short of sign-off's setup at SS, and 1.9 and 0.0 ps short of its hold at FF. The ECO stage therefore
# keeps 3 ps of hold on these paths and lets their setup go down to 0 ps.
set port_hold_margin 3
set port_setup_floor 0
set hold_buffer_percent 20
# Repair keeps 10% off every slew limit: sign-off's own extraction read slews up to 3% above the flow's.
set slew_margin 10
# the buffer that the ECO stage puts halfway along a wire still over its slew limit
set slew_repeater BUFx4_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R

# fill
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
