// Write bus top with a cell that no LEF names
module bad_top (clk,
    wbus0_in_valid,
    wbus0_out_valid);
 input clk;
 input wbus0_in_valid;
 output wbus0_out_valid;

 BUFx2_ASAP7_75t_Q retimed1 (.A(wbus0_in_valid),
    .Y(wbus0_out_valid));
endmodule
