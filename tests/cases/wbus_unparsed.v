// Write bus top whose slice is connected by position
module bad_top (clk,
    wbus0_in_valid,
    wbus0_out_valid);
 input clk;
 input wbus0_in_valid;
 output wbus0_out_valid;

 bad_slice u_slice0 (clk, wbus0_in_valid, wbus0_out_valid);
endmodule
