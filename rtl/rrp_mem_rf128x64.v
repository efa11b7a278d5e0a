// 128x64 register file (one read, one write port) with the BIST port
module rrp_mem_rf128x64 (
  input clk,
  input ren,
  input [6:0] raddr,
  output [63:0] rdata,
  input wen,
  input [6:0] waddr,
  input [63:0] wdata,
  input [63:0] wmask,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [6:0] bist_addr,
  input bist_data,
  input bist_check,
  output bist_error
);

  wire macro_ren;
  wire [6:0] macro_raddr;
  wire macro_wen;
  wire [6:0] macro_waddr;
  wire [63:0] macro_wdata;
  wire [63:0] macro_wmask;
  reg check_pending;
  reg check_expected;

  // BIST port mux
  assign macro_ren = bist_en ? (bist_ce & ~bist_we) : ren;
  assign macro_raddr = bist_en ? bist_addr : raddr;
  assign macro_wen = bist_en ? (bist_ce & bist_we) : wen;
  assign macro_waddr = bist_en ? bist_addr : waddr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wdata;
  assign macro_wmask = bist_en ? {64{1'b1}} : wmask;

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask)
  );

  // read check
  always @(posedge clk) begin
    check_pending <= bist_en & bist_ce & ~bist_we & bist_check;
    check_expected <= bist_data;
  end

  assign bist_error = check_pending & (|(rdata ^ {64{check_expected}}));

endmodule
