// Two-stage synchronizer for a level from another clock domain
module rrp_sync #(
  parameter WIDTH = 1,
  parameter RESET_VALUE = 0
) (
  input clk,
  input rst_n,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  localparam [WIDTH-1:0] RESET_BITS = RESET_VALUE;

  // The first stage may go metastable, so nothing but the second stage reads it.
  reg [WIDTH-1:0] sync_meta;
  reg [WIDTH-1:0] sync_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      sync_meta <= RESET_BITS;
      sync_out <= RESET_BITS;
    end
    else begin
      sync_meta <= d;
      sync_out <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule
