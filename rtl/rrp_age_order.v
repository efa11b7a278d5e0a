// Pairwise order of four ages, as rrp_age_pick4 takes it
module rrp_age_order (
  input [31:0] age,
  output [5:0] order
);

  assign order[0] = age[7:0] >= age[15:8];
  assign order[1] = age[7:0] >= age[23:16];
  assign order[2] = age[7:0] >= age[31:24];
  assign order[3] = age[15:8] >= age[23:16];
  assign order[4] = age[15:8] >= age[31:24];
  assign order[5] = age[23:16] >= age[31:24];

endmodule
