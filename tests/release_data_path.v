// The slice's data store and release stage as rrp_slice connects them, for equivalence proofs of the read path
module release_data_path (
  input clk,
  input reset,
  input out_reset,
  input enable,
  input scan_en,

  input write_valid,
  input [7:0] write_entry,
  input [511:0] write_data,

  input release_valid,
  input [7:0] release_entry,
  input [7:0] release_flow,
  input release_bypass,
  input [15:0] link_tag,
  input [15:0] head_tag,
  output release_ok,

  output out_valid,
  output [511:0] out_data,
  output [15:0] out_tag,
  output [7:0] out_flow,
  input out_credit,

  input bist_en,
  input bist_ce,
  input bist_we,
  input [6:0] bist_addr,
  input bist_data,
  input bist_check,
  output [7:0] bist_error
);

  // In rrp_slice the read data goes only to the release stage, and one release_valid drives both.
  wire [511:0] read_data;

  rrp_data_store u_data_store (
    .clk(clk),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_data(write_data),
    .read_valid(release_valid),
    .read_entry(release_entry),
    .read_data(read_data),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error)
  );

  rrp_release u_release (
    .clk(clk),
    .reset(reset),
    .out_reset(out_reset),
    .enable(enable),
    .scan_en(scan_en),
    .rel_valid(release_valid),
    .rel_flow(release_flow),
    .rel_bypass(release_bypass),
    .link_tag(link_tag),
    .head_tag(head_tag),
    .read_data(read_data),
    .release_ok(release_ok),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_flow(out_flow),
    .out_credit(out_credit)
  );

endmodule
