// Queue links: one register file, half e[0] of word e[7:1] holds entry e's successor
module rrp_link_store (
  input clk,

  input read_valid,
  input [7:0] read_entry,
  output [7:0] next_entry,
  output [15:0] next_tag,

  input write_valid,
  input [7:0] write_entry,
  input [31:0] write_data,

  input bist_en,
  input bist_ce,
  input bist_we,
  input [6:0] bist_addr,
  input bist_data,
  input bist_check,
  output bist_error
);

  wire [63:0] read_word;
  wire [63:0] write_mask;
  reg read_half;
  reg bypass;
  reg [23:0] bypass_data;
  wire [23:0] link;

  assign write_mask = write_entry[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  rrp_mem_rf128x64 u_mem (
    .clk(clk),
    .ren(read_valid),
    .raddr(read_entry[7:1]),
    .rdata(read_word),
    .wen(write_valid),
    .waddr(write_entry[7:1]),
    .wdata({write_data, write_data}),
    .wmask(write_mask),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error)
  );

  // The macro returns the old half when one half is read and written in the
  // same cycle, so that read takes the written data instead.
  always @(posedge clk) begin
    read_half <= read_entry[0];
    bypass <= read_valid & write_valid & (read_entry == write_entry);
    bypass_data <= write_data[23:0];
  end

  // The flow field of a half is not read back, since the successor is always in the head's own flow.
  assign link = bypass ? bypass_data : read_half ? read_word[55:32] : read_word[23:0];
  assign next_entry = link[7:0];
  assign next_tag = link[23:8];

endmodule
