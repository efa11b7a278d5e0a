// Three scan chains with two faults: b_q[1] has its scan enable tied low, and the link into c_q[1] is cut
module scan_broken (clk, rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clk_a;
 wire clk_b;
 wire clk_gated;
 wire enable_low;
 wire net1;
 wire \a_q[0] ;
 wire \a_q[1] ;
 wire a_inv;
 wire \b_q[0] ;
 wire b_lock;
 wire \b_q[1] ;
 wire \c_q[0] ;
 wire \c_q[1] ;
 wire c_cut;

 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_a));
 BUFx2_ASAP7_75t_R clkbuf_1 (.A(clk_a), .Y(clk_b));
 TIELOx1_ASAP7_75t_R tie_0 (.L(enable_low));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_b), .ENA(enable_low), .SE(scan_en), .GCLK(clk_gated));

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]), .Y(net1));
 SDFHx1_ASAP7_75t_R \a_q[0]$_DFF_P_  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(net1), .QN(\a_q[0] ));
 SDFHx2_ASAP7_75t_SL \a_q[1]$_DFF_P_  (.CLK(clk_gated), .D(\a_q[0] ), .SE(scan_en), .SI(\a_q[0] ), .QN(\a_q[1] ));
 INVx1_ASAP7_75t_R scan_inv (.A(\a_q[1] ), .Y(a_inv));
 SDFHx1_ASAP7_75t_L \a_q[2]$_DFF_P_  (.CLK(clk_b), .D(\a_q[1] ), .SE(scan_en), .SI(a_inv), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_R \b_q[0]$_DFF_P_  (.CLK(clk_gated), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(\b_q[0] ));
 DLLx1_ASAP7_75t_R lockup_0 (.CLK(clk_gated), .D(\b_q[0] ), .Q(b_lock));
 SDFHx1_ASAP7_75t_R \b_q[1]$_DFF_P_  (.CLK(clk), .D(data_in), .SE(enable_low), .SI(b_lock), .QN(\b_q[1] ));
 BUFx4_ASAP7_75t_R output1 (.A(\b_q[1] ), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R \c_q[0]$_DFF_P_  (.CLK(clk_b), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(\c_q[0] ));
 SDFHx1_ASAP7_75t_R \c_q[1]$_DFF_P_  (.CLK(clk), .D(\c_q[0] ), .SE(scan_en), .SI(c_cut), .QN(\c_q[1] ));
 SDFHx1_ASAP7_75t_R \c_q[2]$_DFF_P_  (.CLK(clk_gated), .D(\c_q[1] ), .SE(scan_en), .SI(\c_q[1] ), .QN(scan_out[2]));

 AND2x2_ASAP7_75t_R out_and (.A(\a_q[1] ), .B(\c_q[1] ), .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
