// Oldest of four candidates from their pairwise order, ties to the lower index
module rrp_age_pick4 (
  input [3:0] valid,
  input [5:0] order,
  input [31:0] age,
  output [3:0] pick,
  output [7:0] pick_age
);

  // order bits: candidate i is at least as old as candidate j (i < j)
  wire beats01;
  wire beats02;
  wire beats03;
  wire beats12;
  wire beats13;
  wire beats23;

  assign beats01 = order[0];
  assign beats02 = order[1];
  assign beats03 = order[2];
  assign beats12 = order[3];
  assign beats13 = order[4];
  assign beats23 = order[5];

  assign pick[0] = valid[0] & (~valid[1] | beats01) & (~valid[2] | beats02) & (~valid[3] | beats03);
  assign pick[1] = valid[1] & (~valid[0] | ~beats01) & (~valid[2] | beats12) & (~valid[3] | beats13);
  assign pick[2] = valid[2] & (~valid[0] | ~beats02) & (~valid[1] | ~beats12) & (~valid[3] | beats23);
  assign pick[3] = valid[3] & (~valid[0] | ~beats03) & (~valid[1] | ~beats13) & (~valid[2] | ~beats23);

  assign pick_age = ({8{pick[0]}} & age[7:0]) | ({8{pick[1]}} & age[15:8]) | ({8{pick[2]}} & age[23:16]) | ({8{pick[3]}} & age[31:24]);

endmodule
