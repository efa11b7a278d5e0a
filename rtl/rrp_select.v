// Release search: picks at most one flow per cycle, oldest head first.
// Stage 1 picks the oldest eligible flow of each group of 16, stage 2 the oldest
// group pick, and stage 3 chooses among that tree candidate, two hold registers
// and the flow released in the previous cycle with its new head. Stage 1 masks
// the flows that stage 3 holds, and a group offers its previous pick again
// unless that pick won stage 2, so its oldest flow is never hidden. A candidate
// that stage 3 drops sets a floor for the two decisions it needs to come
// back, and so does a tree candidate that lost its eligibility, for its own
// decision: nothing younger than the floor is released meanwhile.
module rrp_select #(
  parameter FLOWS = 256
) (
  input clk,
  input reset,

  input [FLOWS-1:0] flow_valid,
  input [FLOWS-1:0] allow_nonzero,
  input [FLOWS/16-1:0] group_ok,
  input [8*FLOWS-1:0] head_age,
  input [6*FLOWS/4-1:0] head_order,
  input [8*FLOWS-1:0] head_entry,
  input age_step,

  input tree_more,
  input [7:0] tree_next_age,
  input [7:0] bypass_head,
  input [7:0] bypass_tail,
  input [7:0] bypass_next_age,
  input bypass_allow_ok,
  input enq_valid,
  input [7:0] enq_flow,
  input enq_append,
  input [7:0] enq_tail,
  input release_ok,

  output read_valid,
  output [7:0] read_entry,

  output reg rel_valid,
  output reg [7:0] rel_flow,
  output reg [7:0] rel_entry,
  output reg rel_bypass,
  output reg rel_has_next,
  output reg [7:0] rel_next_age,
  output [7:0] candidate_flow,
  output [7:0] candidate_entry,
  output next_has_next
);

  localparam GROUPS = FLOWS / 16;

  reg tree_valid;
  reg [7:0] tree_flow;
  reg [7:0] tree_entry;
  reg [7:0] tree_age;
  reg hold_valid;
  reg [7:0] hold_flow;
  reg [7:0] hold_entry;
  reg [7:0] hold_age;
  reg hold_has_next;
  reg [7:0] hold_next_age;
  reg spare_valid;
  reg [7:0] spare_flow;
  reg [7:0] spare_entry;
  reg [7:0] spare_age;
  reg spare_has_next;
  reg [7:0] spare_next_age;
  reg near_valid;
  reg [7:0] near_age;
  reg far_valid;
  reg [7:0] far_age;

  reg [FLOWS-1:0] mask;
  reg [16*GROUPS-1:0] group_pick;
  reg [GROUPS-1:0] group_valid;
  reg [8*GROUPS-1:0] group_age;
  reg [8*GROUPS-1:0] group_entry;
  reg group_stepped;

  wire [FLOWS-1:0] releasable;
  wire [15:0] group_ok_all;

  assign releasable = flow_valid & allow_nonzero;

  generate
    if (GROUPS < 16) begin : g_ok_pad
      assign group_ok_all = {{(16-GROUPS){1'b0}}, group_ok};
    end
    else begin : g_ok_full
      assign group_ok_all = group_ok;
    end
  endgenerate

  // stage 1: oldest eligible flow of each group
  wire [15:0] stage2_pick;

  genvar g;
  genvar j;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      wire [15:0] open_flows;
      wire [15:0] eligible;
      wire [15:0] pick;
      wire any;
      wire [7:0] pick_age;
      reg [7:0] pick_entry;
      wire [15:0] others_older;
      wire [7:0] previous_age;
      wire [7:0] previous_stepped;
      wire previous_open;
      wire keep_previous;
      integer i;

      assign open_flows = releasable[16*g+15:16*g] & {16{group_ok[g]}} & ~mask[16*g+15:16*g];
      assign eligible = open_flows & ~group_pick[16*g+15:16*g];

      rrp_age_pick u_pick (
        .valid(eligible),
        .order(head_order[24*g+23:24*g]),
        .age(head_age[128*g+127:128*g]),
        .pick(pick),
        .any(any),
        .pick_age(pick_age)
      );

      always @(*) begin
        pick_entry = 8'd0;
        for (i = 0; i < 16; i = i + 1) begin
          pick_entry = pick_entry | ({8{pick[i]}} & head_entry[128*g+8*i+7 -: 8]);
        end
      end

      // The pick above leaves out the group's previous pick, which is right
      // only when that pick won stage 2 in this cycle. Otherwise the group
      // offers it again while it is open and at least as old as every other
      // open flow of the group, so that its oldest flow is never hidden behind
      // a younger one. Its head has not moved since, so its entry and age come
      // from the group's registers, the age stepped as the flow table stepped it.
      assign previous_age = group_age[8*g+7:8*g];
      assign previous_stepped = previous_age + {7'd0, group_stepped & (previous_age != 8'hff)};
      assign previous_open = |(open_flows & group_pick[16*g+15:16*g]);

      for (j = 0; j < 16; j = j + 1) begin : g_other
        assign others_older[j] = eligible[j] & (head_age[128*g+8*j+7 -: 8] > previous_stepped);
      end

      assign keep_previous = previous_open & ~(|others_older) & ~stage2_pick[g];

      always @(posedge clk) begin
        if (reset) begin
          group_valid[g] <= 1'b0;
          group_pick[16*g+15:16*g] <= 16'd0;
        end
        else if (~keep_previous) begin
          group_valid[g] <= any;
          group_pick[16*g+15:16*g] <= pick;
        end
        if (keep_previous) begin
          group_age[8*g+7:8*g] <= previous_stepped;
        end
        else begin
          group_age[8*g+7:8*g] <= pick_age;
          group_entry[8*g+7:8*g] <= pick_entry;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    group_stepped <= age_step;
  end

  // stage 2: oldest group pick, by the ages that stage 1 saw
  wire [15:0] stage2_valid;
  wire [127:0] stage2_age;
  wire stage2_any;
  wire [8*GROUPS-1:0] group_stepped_age;
  reg [7:0] stage2_flow;
  reg [7:0] stage2_entry;
  reg [7:0] stage2_stepped_age;
  integer n;
  integer m;

  generate
    if (GROUPS < 16) begin : g_pad
      assign stage2_valid = {{(16-GROUPS){1'b0}}, group_valid};
      assign stage2_age = {{(128-8*GROUPS){1'b0}}, group_age};
    end
    else begin : g_full
      assign stage2_valid = group_valid;
      assign stage2_age = group_age;
    end
  endgenerate

  // Stage 2 runs once, so it compares all pairs in one round, which is
  // shallower than the two rounds of a group pick.
  rrp_age_pick16 u_stage2 (
    .valid(stage2_valid),
    .age(stage2_age),
    .pick(stage2_pick),
    .any(stage2_any)
  );

  // The tree candidate's age is brought up to date with any age step taken
  // since stage 1, so that stage 3 compares current ages. Every group age is
  // stepped beside the comparison, to keep the adder out of stage 2.
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group_step
      wire [7:0] captured;

      assign captured = group_age[8*g+7:8*g];
      assign group_stepped_age[8*g+7:8*g] = captured + {7'd0, (group_stepped | age_step) & (captured != 8'hff)};
    end
  endgenerate

  always @(*) begin
    stage2_flow = 8'd0;
    stage2_entry = 8'd0;
    stage2_stepped_age = 8'd0;
    for (n = 0; n < GROUPS; n = n + 1) begin
      if (stage2_pick[n]) begin
        stage2_flow[7:4] = stage2_flow[7:4] | n[3:0];
        stage2_entry = stage2_entry | group_entry[8*n+7 -: 8];
        stage2_stepped_age = stage2_stepped_age | group_stepped_age[8*n+7 -: 8];
        for (m = 0; m < 16; m = m + 1) begin
          if (group_pick[16*n+m]) begin
            stage2_flow[3:0] = stage2_flow[3:0] | m[3:0];
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      tree_valid <= 1'b0;
    end
    else begin
      tree_valid <= stage2_any;
    end
    tree_flow <= stage2_flow;
    tree_entry <= stage2_entry;
    tree_age <= stage2_stepped_age;
  end

  assign candidate_flow = tree_flow;
  assign candidate_entry = tree_entry;

  // stage 3 eligibility, now
  wire tree_eligible;
  wire hold_eligible;
  wire spare_eligible;
  wire bypass_eligible;

  assign tree_eligible = tree_valid & releasable[tree_flow] & group_ok_all[tree_flow[7:4]];
  assign hold_eligible = hold_valid & releasable[hold_flow] & group_ok_all[hold_flow[7:4]];
  assign spare_eligible = spare_valid & releasable[spare_flow] & group_ok_all[spare_flow[7:4]];
  assign bypass_eligible = rel_valid & rel_has_next & bypass_allow_ok & group_ok_all[rel_flow[7:4]];

  // stage 3 order: older first, then the lower flow
  wire [15:0] tree_key;
  wire [15:0] hold_key;
  wire [15:0] spare_key;
  wire [15:0] bypass_key;
  wire [2:0] tree_beats;
  wire [2:0] hold_beats;
  wire [2:0] spare_beats;
  wire [2:0] bypass_beats;

  assign tree_key = {tree_age, ~tree_flow};
  assign hold_key = {hold_age, ~hold_flow};
  assign spare_key = {spare_age, ~spare_flow};
  assign bypass_key = {rel_next_age, ~rel_flow};

  assign tree_beats[0] = tree_eligible & (~hold_eligible | (tree_key > hold_key));
  assign tree_beats[1] = tree_eligible & (~spare_eligible | (tree_key > spare_key));
  assign tree_beats[2] = tree_eligible & (~bypass_eligible | (tree_key > bypass_key));
  assign hold_beats[0] = hold_eligible & (~tree_eligible | (hold_key > tree_key));
  assign hold_beats[1] = hold_eligible & (~spare_eligible | (hold_key > spare_key));
  assign hold_beats[2] = hold_eligible & (~bypass_eligible | (hold_key > bypass_key));
  assign spare_beats[0] = spare_eligible & (~tree_eligible | (spare_key > tree_key));
  assign spare_beats[1] = spare_eligible & (~hold_eligible | (spare_key > hold_key));
  assign spare_beats[2] = spare_eligible & (~bypass_eligible | (spare_key > bypass_key));
  assign bypass_beats[0] = bypass_eligible & (~tree_eligible | (bypass_key > tree_key));
  assign bypass_beats[1] = bypass_eligible & (~hold_eligible | (bypass_key > hold_key));
  assign bypass_beats[2] = bypass_eligible & (~spare_eligible | (bypass_key > spare_key));

  // rank by the number of other candidates beaten
  wire first_tree;
  wire first_hold;
  wire first_spare;
  wire first_bypass;
  wire second_tree;
  wire second_hold;
  wire second_spare;
  wire second_bypass;
  wire third_tree;
  wire third_hold;
  wire third_spare;
  wire third_bypass;

  assign first_tree = &tree_beats;
  assign first_hold = &hold_beats;
  assign first_spare = &spare_beats;
  assign first_bypass = &bypass_beats;
  assign second_tree = ~first_tree & ((tree_beats[0] & tree_beats[1]) | (tree_beats[0] & tree_beats[2]) | (tree_beats[1] & tree_beats[2]));
  assign second_hold = ~first_hold & ((hold_beats[0] & hold_beats[1]) | (hold_beats[0] & hold_beats[2]) | (hold_beats[1] & hold_beats[2]));
  assign second_spare = ~first_spare & ((spare_beats[0] & spare_beats[1]) | (spare_beats[0] & spare_beats[2]) | (spare_beats[1] & spare_beats[2]));
  assign second_bypass = ~first_bypass & ((bypass_beats[0] & bypass_beats[1]) | (bypass_beats[0] & bypass_beats[2]) | (bypass_beats[1] & bypass_beats[2]));
  assign third_tree = ^tree_beats & ~first_tree;
  assign third_hold = ^hold_beats & ~first_hold;
  assign third_spare = ^spare_beats & ~first_spare;
  assign third_bypass = ^bypass_beats & ~first_bypass;

  wire fourth_tree;
  wire fourth_hold;
  wire fourth_spare;
  wire fourth_bypass;

  assign fourth_tree = tree_eligible & ~(|tree_beats);
  assign fourth_hold = hold_eligible & ~(|hold_beats);
  assign fourth_spare = spare_eligible & ~(|spare_beats);
  assign fourth_bypass = bypass_eligible & ~(|bypass_beats);

  // Floors. A dropped candidate needs two decisions to come back through the
  // tree, and the two it was parked behind may lose their eligibility in
  // between, so for those two decisions only a head at least as old as the
  // dropped one is released. A tree candidate that lost its eligibility may
  // stand for an older flow of its group that the tree brings one decision
  // later, so its own decision gets its age as a floor too. Without a floor
  // in the way this changes nothing, since the candidates parked ahead of a
  // dropped one are older than it.
  wire tree_lost;
  wire tree_clear;
  wire hold_clear;
  wire spare_clear;
  wire bypass_clear;

  assign tree_lost = tree_valid & ~tree_eligible;
  assign tree_clear = (~near_valid | (tree_age >= near_age)) & (~far_valid | (tree_age >= far_age));
  assign hold_clear = (~tree_lost | (hold_age >= tree_age)) & (~near_valid | (hold_age >= near_age)) & (~far_valid | (hold_age >= far_age));
  assign spare_clear = (~tree_lost | (spare_age >= tree_age)) & (~near_valid | (spare_age >= near_age)) & (~far_valid | (spare_age >= far_age));
  assign bypass_clear = (~tree_lost | (rel_next_age >= tree_age)) & (~near_valid | (rel_next_age >= near_age)) & (~far_valid | (rel_next_age >= far_age));

  // Each candidate carries whether its head has a successor and that
  // successor's age, as they will be at the next edge. The flow table gives
  // the ages of the tree and bypass candidates' successors with this cycle's
  // step already in. The chosen one is
  // registered with the release, so the flow table and the next cycle's
  // bypass candidate get them from flops.
  wire tree_has_next;
  wire hold_has_next_now;
  wire spare_has_next_now;
  wire bypass_has_next;
  wire [7:0] tree_next_now;
  wire [7:0] hold_next_now;
  wire [7:0] spare_next_now;
  wire [7:0] bypass_next_now;

  assign tree_has_next = tree_more | (enq_valid & (enq_flow == tree_flow));
  assign hold_has_next_now = hold_has_next | (enq_valid & (enq_flow == hold_flow));
  assign spare_has_next_now = spare_has_next | (enq_valid & (enq_flow == spare_flow));
  assign bypass_has_next = (bypass_tail != bypass_head) | (enq_valid & (enq_flow == rel_flow));
  wire tree_next_kept;
  wire bypass_next_kept;

  // The late successor ages of the tree and bypass candidates go straight into
  // the selects below, with a successor appended in this cycle (age zero)
  // taken out by the select instead of by a mux on the age.
  assign tree_next_kept = ~(enq_append & (enq_tail == tree_entry));
  assign bypass_next_kept = ~(enq_append & (enq_tail == bypass_head));
  assign tree_next_now = {8{tree_next_kept}} & tree_next_age;
  assign hold_next_now = (enq_append & (enq_tail == hold_entry)) ? 8'd0 : hold_next_age + {7'd0, age_step & (hold_next_age != 8'hff)};
  assign spare_next_now = (enq_append & (enq_tail == spare_entry)) ? 8'd0 : spare_next_age + {7'd0, age_step & (spare_next_age != 8'hff)};
  assign bypass_next_now = {8{bypass_next_kept}} & bypass_next_age;

  // The flow released in the previous cycle gets its new head at the next
  // edge, and with it whether that head has a successor.
  assign next_has_next = bypass_has_next;

  // Release the oldest and park the next two. Without a credit, or with the
  // oldest below a floor, nothing is released and the two oldest are parked.
  wire take_tree;
  wire take_hold;
  wire take_spare;
  wire take_bypass;
  wire park_tree;
  wire park_hold;
  wire park_spare;
  wire park_bypass;
  wire hold_tree;
  wire hold_hold;
  wire hold_spare;
  wire hold_bypass;
  wire spare_tree;
  wire spare_hold;
  wire spare_spare;
  wire spare_bypass;

  assign take_tree = release_ok & first_tree & tree_clear;
  assign take_hold = release_ok & first_hold & hold_clear;
  assign take_spare = release_ok & first_spare & spare_clear;
  assign take_bypass = release_ok & first_bypass & bypass_clear;
  assign read_valid = take_tree | take_hold | take_spare | take_bypass;
  assign hold_tree = read_valid ? second_tree : first_tree;
  assign hold_hold = read_valid ? second_hold : first_hold;
  assign hold_spare = read_valid ? second_spare : first_spare;
  assign hold_bypass = read_valid ? second_bypass : first_bypass;
  assign spare_tree = read_valid ? third_tree : second_tree;
  assign spare_hold = read_valid ? third_hold : second_hold;
  assign spare_spare = read_valid ? third_spare : second_spare;
  assign spare_bypass = read_valid ? third_bypass : second_bypass;
  assign park_tree = hold_tree | spare_tree;
  assign park_hold = hold_hold | spare_hold;
  assign park_spare = hold_spare | spare_spare;
  assign park_bypass = hold_bypass | spare_bypass;

  assign read_entry = ({8{take_tree}} & tree_entry) | ({8{take_hold}} & hold_entry) | ({8{take_spare}} & spare_entry) | ({8{take_bypass}} & bypass_head);

  always @(posedge clk) begin
    if (reset) begin
      rel_valid <= 1'b0;
    end
    else begin
      rel_valid <= read_valid;
    end
    rel_flow <= ({8{take_tree}} & tree_flow) | ({8{take_hold}} & hold_flow) | ({8{take_spare}} & spare_flow) | ({8{take_bypass}} & rel_flow);
    rel_entry <= read_entry;
    rel_bypass <= take_bypass;
    rel_has_next <= (take_tree & tree_has_next) | (take_hold & hold_has_next_now) | (take_spare & spare_has_next_now) | (take_bypass & bypass_has_next);
    rel_next_age <= ({8{take_tree & tree_next_kept}} & tree_next_age) | ({8{take_hold}} & hold_next_now) | ({8{take_spare}} & spare_next_now) | ({8{take_bypass & bypass_next_kept}} & bypass_next_age);
  end

  // hold registers, with the candidates' ages stepped beside the choice
  wire [7:0] tree_age_stepped;
  wire [7:0] hold_age_stepped;
  wire [7:0] spare_age_stepped;
  wire [7:0] bypass_age_stepped;

  assign tree_age_stepped = tree_age + {7'd0, age_step & (tree_age != 8'hff)};
  assign hold_age_stepped = hold_age + {7'd0, age_step & (hold_age != 8'hff)};
  assign spare_age_stepped = spare_age + {7'd0, age_step & (spare_age != 8'hff)};
  assign bypass_age_stepped = rel_next_age + {7'd0, age_step & (rel_next_age != 8'hff)};

  always @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      hold_valid <= hold_tree | hold_hold | hold_spare | hold_bypass;
      spare_valid <= spare_tree | spare_hold | spare_spare | spare_bypass;
    end
    hold_flow <= ({8{hold_tree}} & tree_flow) | ({8{hold_hold}} & hold_flow) | ({8{hold_spare}} & spare_flow) | ({8{hold_bypass}} & rel_flow);
    hold_entry <= ({8{hold_tree}} & tree_entry) | ({8{hold_hold}} & hold_entry) | ({8{hold_spare}} & spare_entry) | ({8{hold_bypass}} & bypass_head);
    hold_age <= ({8{hold_tree}} & tree_age_stepped) | ({8{hold_hold}} & hold_age_stepped) | ({8{hold_spare}} & spare_age_stepped) | ({8{hold_bypass}} & bypass_age_stepped);
    hold_has_next <= (hold_tree & tree_has_next) | (hold_hold & hold_has_next_now) | (hold_spare & spare_has_next_now) | (hold_bypass & bypass_has_next);
    hold_next_age <= ({8{hold_tree & tree_next_kept}} & tree_next_age) | ({8{hold_hold}} & hold_next_now) | ({8{hold_spare}} & spare_next_now) | ({8{hold_bypass & bypass_next_kept}} & bypass_next_age);
    spare_flow <= ({8{spare_tree}} & tree_flow) | ({8{spare_hold}} & hold_flow) | ({8{spare_spare}} & spare_flow) | ({8{spare_bypass}} & rel_flow);
    spare_entry <= ({8{spare_tree}} & tree_entry) | ({8{spare_hold}} & hold_entry) | ({8{spare_spare}} & spare_entry) | ({8{spare_bypass}} & bypass_head);
    spare_age <= ({8{spare_tree}} & tree_age_stepped) | ({8{spare_hold}} & hold_age_stepped) | ({8{spare_spare}} & spare_age_stepped) | ({8{spare_bypass}} & bypass_age_stepped);
    spare_has_next <= (spare_tree & tree_has_next) | (spare_hold & hold_has_next_now) | (spare_spare & spare_has_next_now) | (spare_bypass & bypass_has_next);
    spare_next_age <= ({8{spare_tree & tree_next_kept}} & tree_next_age) | ({8{spare_hold}} & hold_next_now) | ({8{spare_spare}} & spare_next_now) | ({8{spare_bypass & bypass_next_kept}} & bypass_next_age);
  end

  // floors of the next two decisions: the oldest candidate dropped in this one
  wire drop_tree;
  wire drop_hold;
  wire drop_spare;
  wire drop_bypass;

  assign drop_tree = read_valid ? fourth_tree : third_tree;
  assign drop_hold = read_valid ? fourth_hold : third_hold;
  assign drop_spare = read_valid ? fourth_spare : third_spare;
  assign drop_bypass = read_valid ? fourth_bypass : third_bypass;

  always @(posedge clk) begin
    if (reset) begin
      near_valid <= 1'b0;
      far_valid <= 1'b0;
    end
    else begin
      near_valid <= drop_tree | drop_hold | drop_spare | drop_bypass;
      far_valid <= near_valid;
    end
    near_age <= ({8{drop_tree}} & tree_age_stepped) | ({8{drop_hold}} & hold_age_stepped) | ({8{drop_spare}} & spare_age_stepped) | ({8{drop_bypass}} & bypass_age_stepped);
    far_age <= near_age + {7'd0, age_step & (near_age != 8'hff)};
  end

  // next cycle's stage 1 mask: released, parked, and the tree's new candidate
  wire [255:0] tree_decode;
  wire [255:0] hold_decode;
  wire [255:0] spare_decode;
  wire [255:0] bypass_decode;
  wire [FLOWS-1:0] stage3_mask;
  reg [FLOWS-1:0] stage2_mask;
  integer k;

  assign tree_decode = {255'd0, take_tree | park_tree} << tree_flow;
  assign hold_decode = {255'd0, take_hold | park_hold} << hold_flow;
  assign spare_decode = {255'd0, take_spare | park_spare} << spare_flow;
  assign bypass_decode = {255'd0, take_bypass | park_bypass} << rel_flow;
  assign stage3_mask = tree_decode[FLOWS-1:0] | hold_decode[FLOWS-1:0] | spare_decode[FLOWS-1:0] | bypass_decode[FLOWS-1:0];

  always @(*) begin
    for (k = 0; k < FLOWS; k = k + 1) begin
      stage2_mask[k] = stage2_pick[k/16] & group_pick[k];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      mask <= {FLOWS{1'b0}};
    end
    else begin
      mask <= stage3_mask | stage2_mask;
    end
  end

endmodule
