// Per-flow queue state in flops: valid, head, tail, head tag and head age.
// An enqueue lands one edge after the completion is taken, and a release
// updates its flow two edges after the decision, once the link store has
// returned the new head. Each entry also keeps the age of its successor, which
// the search looks up for its candidates and registers with the release, so
// the new head's age is known before the link store answers. The pairwise age
// order inside each group of four flows is registered here from the next
// ages, so that the search need not compare them in its first stage.
module rrp_flow_table #(
  parameter FLOWS = 256
) (
  input clk,
  input reset,
  output age_step,

  input enq_valid,
  input [7:0] enq_flow,
  input [255:0] enq_flow_hit,
  input [7:0] enq_entry,
  input [15:0] enq_tag,
  output link_write,
  output [7:0] link_write_entry,
  output [31:0] link_write_data,

  input rel_valid,
  input [7:0] rel_flow,
  input rel_has_next,
  input [7:0] rel_next_age,
  input [7:0] link_next,
  input [15:0] link_tag,

  input next_has_next,

  input [7:0] tree_flow,
  input [7:0] tree_entry,
  output tree_has_next,
  output [7:0] tree_next_age,
  output [7:0] bypass_tail,
  output [7:0] bypass_next_age,

  output [FLOWS-1:0] flow_valid,
  output [8*FLOWS-1:0] head_age,
  output [6*FLOWS/4-1:0] head_order,
  output [8*FLOWS-1:0] head_entry,
  output enq_append,
  output [7:0] enq_tail,
  output [15:0] rel_head_tag
);

  reg [FLOWS-1:0] valid;
  reg [FLOWS-1:0] more;
  reg [8*FLOWS-1:0] head;
  reg [8*FLOWS-1:0] tail;
  reg [16*FLOWS-1:0] head_tag;
  reg [8*FLOWS-1:0] age;
  reg [6*FLOWS/4-1:0] order;
  wire [8*FLOWS-1:0] age_next;
  reg [8*256-1:0] next_age;
  wire [8*256-1:0] next_stepped;

  // ages advance once every 8 cycles
  reg [2:0] step_count;
  reg step_now;

  // The step is registered, since it fans out to every age adder and the
  // compare of the count would stand at the head of the search's longest paths.
  always @(posedge clk) begin
    if (reset) begin
      step_count <= 3'd0;
      step_now <= 1'b0;
    end
    else begin
      step_count <= step_count + 3'd1;
      step_now <= step_count == 3'd6;
    end
  end

  assign age_step = step_now;

  // lookups by the registered release and the input register
  wire enq_flow_valid;
  wire enq_emptied;
  wire [7:0] loaded_age;

  assign tree_has_next = more[tree_flow];
  assign tree_next_age = next_stepped[8*tree_entry +: 8];
  assign bypass_tail = tail[8*rel_flow +: 8];
  assign bypass_next_age = next_stepped[8*link_next +: 8];
  assign rel_head_tag = head_tag[16*rel_flow +: 16];
  assign loaded_age = rel_next_age + {7'd0, age_step & (rel_next_age != 8'hff)};

  // A flow whose last entry is being released in this cycle counts as empty,
  // so the new completion becomes its head instead of following a freed entry.
  assign enq_tail = tail[8*enq_flow +: 8];
  assign enq_flow_valid = valid[enq_flow];
  assign enq_emptied = rel_valid & (rel_flow == enq_flow) & ~rel_has_next;
  assign enq_append = enq_valid & enq_flow_valid & ~enq_emptied;

  assign link_write = enq_append;
  assign link_write_entry = enq_tail;
  assign link_write_data = {enq_flow, enq_tag, enq_entry};

  // flow state
  genvar f;
  generate
    for (f = 0; f < FLOWS; f = f + 1) begin : g_flow
      localparam [7:0] FLOW_ID = f;
      wire enq_hit;
      wire rel_hit;
      wire first_hit;

      // the new-head test of an enqueue, from this flow's own flops
      assign enq_hit = enq_valid & enq_flow_hit[f];
      assign rel_hit = rel_valid & (rel_flow == FLOW_ID);
      assign first_hit = enq_hit & (~valid[f] | (rel_hit & ~rel_has_next));

      always @(posedge clk) begin
        if (reset) begin
          valid[f] <= 1'b0;
        end
        else if (first_hit) begin
          valid[f] <= 1'b1;
        end
        else if (rel_hit & ~rel_has_next) begin
          valid[f] <= 1'b0;
        end
      end

      // whether the head has a successor
      always @(posedge clk) begin
        if (first_hit) begin
          more[f] <= 1'b0;
        end
        else if (enq_hit) begin
          more[f] <= 1'b1;
        end
        else if (rel_hit) begin
          more[f] <= rel_has_next & next_has_next;
        end
      end

      always @(posedge clk) begin
        if (first_hit) begin
          head[8*f+7:8*f] <= enq_entry;
          head_tag[16*f+15:16*f] <= enq_tag;
        end
        else if (rel_hit & rel_has_next) begin
          head[8*f+7:8*f] <= link_next;
          head_tag[16*f+15:16*f] <= link_tag;
        end
      end

      assign age_next[8*f+7:8*f] = first_hit ? 8'd0 : (rel_hit & rel_has_next) ? loaded_age : age[8*f+7:8*f] + {7'd0, age_step & (age[8*f+7:8*f] != 8'hff)};

      always @(posedge clk) begin
        age[8*f+7:8*f] <= age_next[8*f+7:8*f];
      end

      always @(posedge clk) begin
        if (enq_hit) begin
          tail[8*f+7:8*f] <= enq_entry;
        end
      end
    end
  endgenerate

  // age order inside each group of four flows
  genvar q;
  generate
    for (q = 0; q < FLOWS / 4; q = q + 1) begin : g_order
      wire [5:0] order_next;

      rrp_age_order u_order (
        .age(age_next[32*q+31:32*q]),
        .order(order_next)
      );

      always @(posedge clk) begin
        order[6*q+5:6*q] <= order_next;
      end
    end
  endgenerate

  // successor ages, one per entry
  genvar e;
  generate
    for (e = 0; e < 256; e = e + 1) begin : g_entry
      localparam [7:0] ENTRY_ID = e;

      // The search looks the successor ages up with this cycle's step in,
      // which keeps the adder out of its path from the link store.
      assign next_stepped[8*e+7:8*e] = next_age[8*e+7:8*e] + {7'd0, age_step & (next_age[8*e+7:8*e] != 8'hff)};

      always @(posedge clk) begin
        if (enq_append & (enq_tail == ENTRY_ID)) begin
          next_age[8*e+7:8*e] <= 8'd0;
        end
        else begin
          next_age[8*e+7:8*e] <= next_stepped[8*e+7:8*e];
        end
      end
    end
  endgenerate

  assign flow_valid = valid;
  assign head_age = age;
  assign head_order = order;
  assign head_entry = head;

endmodule
