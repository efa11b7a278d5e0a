// Release: tag stage, output register toward the crossbar, and its credits.
// A release decided in cycle t reads its data bank in cycle t+1, which is
// also when its tag is chosen, and loads the output register at edge t+3.
// The credit count is taken at the decision, so a release never waits in
// the slice for room in the crossbar FIFO.
module rrp_release #(
  parameter XBAR_DEPTH = 6
) (
  input clk,
  input reset,
  input out_reset,
  input enable,
  input scan_en,

  input rel_valid,
  input [7:0] rel_flow,
  input rel_bypass,
  input [15:0] link_tag,
  input [15:0] head_tag,
  input [511:0] read_data,
  output release_ok,

  output reg out_valid,
  output reg [511:0] out_data,
  output reg [15:0] out_tag,
  output reg [7:0] out_flow,
  input out_credit
);

  localparam integer DEPTH_NUMBER = XBAR_DEPTH;
  localparam [2:0] DEPTH = DEPTH_NUMBER[2:0];

  // A bypass release takes its tag from the link store in its decision
  // cycle, while the flow table still holds the previous head's tag. The link
  // store answers in every cycle after a release.
  reg [15:0] bypass_tag;

  always @(posedge clk) begin
    if (rel_valid) begin
      bypass_tag <= link_tag;
    end
  end

  // tag stage
  reg stage_valid;
  reg [15:0] stage_tag;
  reg [7:0] stage_flow;
  wire stage_clock;

  rrp_clock_gate u_stage_gate (
    .clk(clk),
    .en(rel_valid),
    .test_en(scan_en),
    .gclk(stage_clock)
  );

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= rel_valid;
    end
  end

  always @(posedge stage_clock) begin
    stage_tag <= rel_bypass ? bypass_tag : head_tag;
    stage_flow <= rel_flow;
  end

  // output register
  wire out_clock;

  rrp_clock_gate u_out_gate (
    .clk(clk),
    .en(stage_valid),
    .test_en(scan_en),
    .gclk(out_clock)
  );

  always @(posedge clk) begin
    if (out_reset | reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= stage_valid;
    end
  end

  always @(posedge out_clock) begin
    out_data <= read_data;
    out_tag <= stage_tag;
    out_flow <= stage_flow;
  end

  // credits
  // The decision of the previous cycle is still in rel_valid and not yet in
  // the count, so it is taken off here.
  reg [2:0] credits;

  always @(posedge clk) begin
    if (reset) begin
      credits <= DEPTH;
    end
    else if (rel_valid & ~out_credit) begin
      credits <= credits - 3'd1;
    end
    else if (~rel_valid & out_credit & (credits != DEPTH)) begin
      credits <= credits + 3'd1;
    end
  end

  assign release_ok = enable & (credits > {2'd0, rel_valid});

endmodule
