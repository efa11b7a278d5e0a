// Write bus pass-through, three register stages
module rrp_wbus_pipe (
  input clk,
  input scan_en,
  input in_valid,
  input [599:0] in_data,
  output out_valid,
  output [599:0] out_data
);

  // The stages have no reset because the bus must keep moving while the core
  // is in reset. The data stages are not gated by valid either, since the
  // interface passes the data through in every cycle.
  reg stage1_valid;
  reg stage2_valid;
  reg stage3_valid;
  reg [599:0] stage1_data;
  reg [599:0] stage2_data;
  reg [599:0] stage3_data;

  always @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data <= in_data;
    stage2_valid <= stage1_valid;
    stage2_data <= stage1_data;
    stage3_valid <= stage2_valid;
    stage3_data <= stage2_data;
  end

  assign out_valid = stage3_valid;
  assign out_data = stage3_data;

endmodule
