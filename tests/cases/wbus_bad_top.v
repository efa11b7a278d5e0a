// Top of two write bus channels over the bad slice, channel 1's bit 0 tied off at its output
module bad_top (clk,
    wbus0_in_valid,
    wbus0_out_valid,
    wbus1_in_valid,
    wbus1_out_valid,
    wbus0_in_data,
    wbus0_out_data,
    wbus1_in_data,
    wbus1_out_data);
 input clk;
 input wbus0_in_valid;
 output wbus0_out_valid;
 input wbus1_in_valid;
 output wbus1_out_valid;
 input [1:0] wbus0_in_data;
 output [1:0] wbus0_out_data;
 input [1:0] wbus1_in_data;
 output [1:0] wbus1_out_data;

 wire net1;
 wire net2;

 HB1xp67_ASAP7_75t_R hold1 (.A(wbus0_in_data[0]),
    .Y(net1));
 bad_slice u_slice0 (.clk(clk),
    .wbus_in_valid(wbus0_in_valid),
    .wbus_out_valid(wbus0_out_valid),
    .wbus_in_data({wbus0_in_data[1],
    net1}),
    .wbus_out_data(wbus0_out_data));
 bad_slice u_slice1 (.clk(clk),
    .wbus_in_valid(wbus1_in_valid),
    .wbus_out_valid(wbus1_out_valid),
    .wbus_in_data(wbus1_in_data),
    .wbus_out_data({wbus1_out_data[1],
    net2}));
 TIELOx1_ASAP7_75t_R tie1 (.L(wbus1_out_data[0]));
endmodule
