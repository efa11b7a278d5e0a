// Oldest of sixteen aged candidates, ties to the lower index
module rrp_age_pick (
  input [15:0] valid,
  input [23:0] order,
  input [127:0] age,
  output [15:0] pick,
  output any,
  output [7:0] pick_age
);

  // Two rounds of four that compare every pair at once. The first round takes
  // its pairwise order as an input, so that a caller can register it.
  wire [3:0] quad_valid;
  wire [31:0] quad_age;
  wire [15:0] quad_pick;
  wire [5:0] final_order;
  wire [3:0] final_pick;

  // first round
  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quad
      rrp_age_pick4 u_pick4 (
        .valid(valid[4*q+3:4*q]),
        .order(order[6*q+5:6*q]),
        .age(age[32*q+31:32*q]),
        .pick(quad_pick[4*q+3:4*q]),
        .pick_age(quad_age[8*q+7:8*q])
      );

      assign quad_valid[q] = |valid[4*q+3:4*q];
    end
  endgenerate

  // second round
  rrp_age_order u_order (
    .age(quad_age),
    .order(final_order)
  );

  rrp_age_pick4 u_final (
    .valid(quad_valid),
    .order(final_order),
    .age(quad_age),
    .pick(final_pick),
    .pick_age(pick_age)
  );

  assign pick[3:0] = quad_pick[3:0] & {4{final_pick[0]}};
  assign pick[7:4] = quad_pick[7:4] & {4{final_pick[1]}};
  assign pick[11:8] = quad_pick[11:8] & {4{final_pick[2]}};
  assign pick[15:12] = quad_pick[15:12] & {4{final_pick[3]}};
  assign any = |quad_valid;

endmodule
