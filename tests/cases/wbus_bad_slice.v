// Write bus slice with two data bits: bit 0 sound, bit 1 without its second stage, valid through a gate
module bad_slice (clk,
    wbus_in_valid,
    wbus_out_valid,
    wbus_in_data,
    wbus_out_data);
 input clk;
 input wbus_in_valid;
 output wbus_out_valid;
 input [1:0] wbus_in_data;
 output [1:0] wbus_out_data;

 wire d0_1;
 wire d0_2;
 wire d0_3;
 wire d1_1;
 wire d1_3;
 wire v_1;
 wire v_gated;
 wire v_2;
 wire v_3;

 BUFx2_ASAP7_75t_R input1 (.A(wbus_in_data[0]),
    .Y(d0_in));
 SDFHx1_ASAP7_75t_R \u_wbus.stage1_data[0]$_DFF_P_  (.CLK(clk),
    .D(d0_in),
    .QN(d0_1),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_wbus.stage2_data[0]$_DFF_P_  (.CLK(clk),
    .D(d0_1),
    .QN(d0_2),
    .SE(1'b0),
    .SI(d1_3));
 SDFHx1_ASAP7_75t_R \u_wbus.stage3_data[0]$_DFF_P_  (.CLK(clk),
    .D(d0_2),
    .QN(d0_3),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _101_ (.A(d0_3),
    .Y(wbus_out_data[0]));

 SDFHx1_ASAP7_75t_R \u_wbus.stage1_data[1]$_DFF_P_  (.CLK(clk),
    .D(wbus_in_data[1]),
    .QN(d1_1),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_wbus.stage3_data[1]$_DFF_P_  (.CLK(clk),
    .D(d1_1),
    .QN(d1_3),
    .SE(1'b0),
    .SI(1'b0));
 BUFx2_ASAP7_75t_R output1 (.A(d1_3),
    .Y(wbus_out_data[1]));

 SDFHx1_ASAP7_75t_R \u_wbus.stage1_valid$_DFF_P_  (.CLK(clk),
    .D(wbus_in_valid),
    .QN(v_1),
    .SE(1'b0),
    .SI(1'b0));
 NAND2xp33_ASAP7_75t_R _102_ (.A(v_1),
    .B(d0_1),
    .Y(v_gated));
 SDFHx1_ASAP7_75t_R \u_wbus.stage2_valid$_DFF_P_  (.CLK(clk),
    .D(v_gated),
    .QN(v_2),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_wbus.stage3_valid$_DFF_P_  (.CLK(clk),
    .D(v_2),
    .QN(v_3),
    .SE(1'b0),
    .SI(1'b0));
 BUFx2_ASAP7_75t_R output2 (.A(v_3),
    .Y(wbus_out_valid));
endmodule
