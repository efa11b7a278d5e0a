// Completion data: four banks of two single-port RAMs, entry e at bank e[7:6], word e[5:0]
module rrp_data_store (
  input clk,

  input write_valid,
  input [7:0] write_entry,
  input [511:0] write_data,

  input read_valid,
  input [7:0] read_entry,
  output [511:0] read_data,

  input bist_en,
  input bist_ce,
  input bist_we,
  input [6:0] bist_addr,
  input bist_data,
  input bist_check,
  output [7:0] bist_error
);

  // The ingress never writes the bank that is read in the same cycle.
  wire [2047:0] bank_data;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam [1:0] BANK = b;
      wire write_hit;
      wire read_hit;
      wire ce;
      wire [5:0] addr;
      wire [255:0] low_read;
      wire [255:0] high_read;

      assign write_hit = write_valid & (write_entry[7:6] == BANK);
      assign read_hit = read_valid & (read_entry[7:6] == BANK);
      assign ce = write_hit | read_hit;
      assign addr = write_hit ? write_entry[5:0] : read_entry[5:0];

      rrp_mem_sp64x256 u_low (
        .clk(clk),
        .ce(ce),
        .we(write_hit),
        .addr(addr),
        .wdata(write_data[255:0]),
        .rdata(low_read),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_error(bist_error[2*b])
      );

      rrp_mem_sp64x256 u_high (
        .clk(clk),
        .ce(ce),
        .we(write_hit),
        .addr(addr),
        .wdata(write_data[511:256]),
        .rdata(high_read),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_error(bist_error[2*b+1])
      );

      assign bank_data[512*b +: 512] = {high_read, low_read};
    end
  endgenerate

  // merge
  // The read data runs north through the logic column to the release register. A chain of one AND-OR cell a
  // bank and bit, beside each bank, lets a single word pass each bank, where a tree of muxes would send two
  // words past the upper banks. The cells are instantiated so that synthesis keeps the chain.
  reg [3:0] read_select;

  always @(posedge clk) begin
    if (read_valid) begin
      read_select <= 4'b0001 << read_entry[7:6];
    end
  end

  wire [2047:0] merge;

  genvar m;
  generate
    for (m = 0; m < 512; m = m + 1) begin : g_merge
      AND2x2_ASAP7_75t_R u_bank0 (
        .A(bank_data[m]),
        .B(read_select[0]),
        .Y(merge[m])
      );

      AO21x1_ASAP7_75t_R u_bank1 (
        .A1(bank_data[512 + m]),
        .A2(read_select[1]),
        .B(merge[m]),
        .Y(merge[512 + m])
      );

      AO21x1_ASAP7_75t_R u_bank2 (
        .A1(bank_data[1024 + m]),
        .A2(read_select[2]),
        .B(merge[512 + m]),
        .Y(merge[1024 + m])
      );

      AO21x1_ASAP7_75t_R u_bank3 (
        .A1(bank_data[1536 + m]),
        .A2(read_select[3]),
        .B(merge[1024 + m]),
        .Y(merge[1536 + m])
      );
    end
  endgenerate

  assign read_data = merge[1536 +: 512];

endmodule
