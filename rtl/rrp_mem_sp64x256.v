// 64x256 single-port RAM with the BIST port
module rrp_mem_sp64x256 (
  input clk,
  input ce,
  input we,
  input [5:0] addr,
  input [255:0] wdata,
  output [255:0] rdata,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [6:0] bist_addr,
  input bist_data,
  input bist_check,
  output bist_error
);

  wire bist_hit;
  wire macro_ce;
  wire macro_we;
  wire [5:0] macro_addr;
  wire [255:0] macro_wdata;
  reg check_pending;
  reg check_expected;

  // BIST port mux
  assign bist_hit = bist_ce & ~bist_addr[6];
  assign macro_ce = bist_en ? bist_hit : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr[5:0] : addr;
  assign macro_wdata = bist_en ? {256{bist_data}} : wdata;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

  // read check
  always @(posedge clk) begin
    check_pending <= bist_en & bist_hit & ~bist_we & bist_check;
    check_expected <= bist_data;
  end

  assign bist_error = check_pending & (|(rdata ^ {256{check_expected}}));

endmodule
