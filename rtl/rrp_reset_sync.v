// Core reset: asserted at once, released after two clk edges
module rrp_reset_sync (
  input clk,
  input rst_n_in,
  input test_mode,
  output rst_n_out
);

  // These are the only flops of the design with an asynchronous reset, and
  // they stay out of the scan chains.
  reg release_meta;
  reg release_out;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_meta <= 1'b0;
      release_out <= 1'b0;
    end
    else begin
      release_meta <= 1'b1;
      release_out <= release_meta;
    end
  end

  // scan test takes the pin directly
  assign rst_n_out = test_mode ? rst_n_in : release_out;

endmodule
