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
  // The bypass mux is built from kit cells. Synthesis otherwise adds the consensus term
  // rst_n_in | release_out, which keeps the raw reset wired to the output with test_mode at 0.
  wire test_mode_n;

  INVx1_ASAP7_75t_R u_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(release_out),
    .Y(rst_n_out)
  );

endmodule
