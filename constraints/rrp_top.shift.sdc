# rrp_top, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test control
# Hold scan_en high: every scan flop takes SI and every clock gate is open, as during shift.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that rst_n bypasses rrp_reset_sync as the tester expects.
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The counter macros have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# memory controllers
set mc_in [get_ports {mc*_valid mc*_data* mc*_tag* mc*_flow*}]
set_input_delay {*}$core -max 375 $mc_in
set_input_delay {*}$core -min 0 $mc_in
set_output_delay {*}$core -max 375 [get_ports mc*_ready]
set_output_delay {*}$core -min 0 [get_ports mc*_ready]

# write bus
set wbus_in [get_ports {wbus*_in_valid wbus*_in_data*}]
set wbus_out [get_ports {wbus*_out_valid wbus*_out_data*}]
set_input_delay {*}$core -max 415 $wbus_in
set_input_delay {*}$core -min 0 $wbus_in
set_output_delay {*}$core -max 415 $wbus_out
set_output_delay {*}$core -min 0 $wbus_out

# host ports
set host_out [get_ports {host*_valid host*_data* host*_tag* host*_flow*}]
set_output_delay {*}$core -max 330 $host_out
set_output_delay {*}$core -min 0 $host_out
set_input_delay {*}$core -max 330 [get_ports host*_credit]
set_input_delay {*}$core -min 0 [get_ports host*_credit]

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# BIST status
set_output_delay {*}$core -max 200 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 79} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 200 [get_ports {scan_in[79]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[79]}]
set_output_delay {*}$fabric -max 200 [get_ports {scan_out[79]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[79]}]

# asynchronous inputs
# With test_mode high, rst_n passes the synchronizer and drives the synchronous resets directly. The tester
# keeps it still while shifting, so bound it to half a shift period and skip hold.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# mbist_start comes from the tester at any time and enters rrp_sync. Bound it to one core period, no hold.
set_max_delay 833 -ignore_clock_latency -from [get_ports mbist_start]
set_false_path -hold -from [get_ports mbist_start]

# clk and hclk crossings
# Each crossing is a synchronizer input or data held stable by a request and acknowledge handshake, so only
# the data path is bounded, to one core period, well inside the two synchronizer stages. Hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same bound for the reverse direction (settings, bucket and counter requests toward the core).
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
