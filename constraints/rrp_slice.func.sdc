# rrp_slice, functional mode (ps, fF)

# clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test control
# Hold scan_en low: scan shift is timed in its own mode, and here the clock gates must pass their enables.
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The three macros have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]

# port drive and load
# The slice's timing views are written with RRP_VIEWS set, without drivers, because a driver on clk would be
# counted into every arc of the view.
if {![info exists ::env(RRP_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Where a slice port continues to a top port, its budget is the top's budget plus the top's own buffer and
# wire to the slice pin, with the slice's registers clocked at the top's mean arrival. The ports that stay
# inside the top split the period, 400 ps to the top strip and the rest to the slice.

# memory controller: 375 ps at the top, 25 ps for the port buffer and the few um to the die edge
set mc_in [get_ports {mc_valid mc_data* mc_tag* mc_flow*}]
set_input_delay {*}$core -max 400 $mc_in
set_input_delay {*}$core -min 0 $mc_in
set_output_delay {*}$core -max 400 [get_ports mc_ready]
set_output_delay {*}$core -min 0 [get_ports mc_ready]
# The flow number is decoded ahead of the input register and gets 50 ps less than its share. The top's
# tree clocks the slices' registers about 30 ps ahead of the top's own mean (flat timing, 510 to 520 ps
# against 542 at SS), and the slice's view adds some 8 ps of its own on these pins.
set_input_delay {*}$core -max 450 [get_ports mc_flow*]

# write bus: 415 ps at the top, 50 ps for the 85 um across the top strip, 25 ps at the south edge
set wbus_in [get_ports {wbus_in_valid wbus_in_data*}]
set wbus_out [get_ports {wbus_out_valid wbus_out_data*}]
set_input_delay {*}$core -max 465 $wbus_in
set_input_delay {*}$core -min 0 $wbus_in
set_output_delay {*}$core -max 440 $wbus_out
set_output_delay {*}$core -min 0 $wbus_out

# releases and credits to the crossbar FIFO above the slice
set rel_out [get_ports {rel_valid rel_data* rel_tag* rel_flow*}]
set_output_delay {*}$core -max 400 $rel_out
set_output_delay {*}$core -min 0 $rel_out
set_input_delay {*}$core -max 400 [get_ports rel_credit]
set_input_delay {*}$core -min 0 [get_ports rel_credit]

# settings, refill and bucket access from the top strip
set top_in [get_ports {cfg_enable cfg_port_map* port_busy* refill_tick bkt_req bkt_op* bkt_flow* bkt_field* bkt_wdata*}]
set top_out [get_ports {bkt_ack bkt_rdata* slice_ready}]
set_input_delay {*}$core -max 400 $top_in
set_input_delay {*}$core -min 0 $top_in
set_output_delay {*}$core -max 400 $top_out
set_output_delay {*}$core -min 0 $top_out

# reset and BIST control, synchronous to clk at the top
set_input_delay {*}$core -max 400 [get_ports {rst_n mbist_start}]
set_input_delay {*}$core -min 0 [get_ports {rst_n mbist_start}]
set_output_delay {*}$core -max 400 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# scan chains and test mode: 200 ps at the top's west pins, 250 ps along the strip to the far slice
set_input_delay {*}$core -max 450 [get_ports {scan_in* test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* test_mode}]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
