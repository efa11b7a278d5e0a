// Ingress: takes one completion per cycle from the memory controller and
// writes it in the next cycle into a free entry of a bank that the release
// side does not read in that cycle. Each bank keeps its free entries as a
// bitmap with its lowest free entry and its count registered. Ready is a
// register, high only while every bank has at least two free entries outside
// it, which covers the completion taken at the coming edge and the one after.
module rrp_ingress (
  input clk,
  input reset,
  input ready_reset,
  input enable,
  input scan_en,

  input mc_valid,
  input [511:0] mc_data,
  input [15:0] mc_tag,
  input [7:0] mc_flow,
  output mc_ready,

  input rel_valid,
  input [7:0] rel_entry,

  output write_valid,
  output [7:0] write_entry,
  output [511:0] write_data,
  output [15:0] write_tag,
  output [7:0] write_flow,
  output [255:0] write_flow_hit
);

  reg ready;
  reg in_valid;
  reg [511:0] in_data;
  reg [15:0] in_tag;
  reg [7:0] in_flow;
  reg [255:0] in_flow_hit;
  wire take;
  wire in_clock;

  // input register
  // The flow is also kept decoded, so that the flow table's per-flow
  // enqueue test starts from a flop.
  assign take = mc_valid & ready;

  rrp_clock_gate u_in_gate (
    .clk(clk),
    .en(take),
    .test_en(scan_en),
    .gclk(in_clock)
  );

  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= take;
    end
  end

  always @(posedge in_clock) begin
    in_data <= mc_data;
    in_tag <= mc_tag;
    in_flow <= mc_flow;
    in_flow_hit <= {255'd0, 1'b1} << mc_flow;
  end

  // free lists
  reg [255:0] free;
  reg [27:0] count;
  reg [23:0] lowest;
  wire [1:0] read_bank;
  reg [1:0] write_bank;
  wire [5:0] write_word;
  wire [3:0] allocate;
  wire [3:0] release_bank;
  reg [27:0] count_next;
  integer b;
  integer i;

  // Write to the bank with the most free entries that the release side does
  // not read in this cycle, the lower bank on a tie. Ready makes sure that
  // this bank has an entry. The six pairwise comparisons come from the
  // registered counts, so the read bank only selects among them.
  reg [15:0] beats;
  reg [3:0] candidate;
  reg [3:0] chosen;
  integer other;

  assign read_bank = rel_entry[7:6];

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      candidate[b] = ~(rel_valid & (read_bank == b[1:0]));
      for (other = 0; other < 4; other = other + 1) begin
        if (other > b) begin
          beats[4*b+other] = count[7*b +: 7] >= count[7*other +: 7];
        end
        else if (other < b) begin
          beats[4*b+other] = count[7*b +: 7] > count[7*other +: 7];
        end
        else begin
          beats[4*b+other] = 1'b1;
        end
      end
    end
    for (b = 0; b < 4; b = b + 1) begin
      chosen[b] = candidate[b];
      for (other = 0; other < 4; other = other + 1) begin
        chosen[b] = chosen[b] & (~candidate[other] | beats[4*b+other]);
      end
    end
    write_bank = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
  end

  assign write_word = lowest[6*write_bank +: 6];
  assign allocate = {4{in_valid}} & (4'b0001 << write_bank);
  assign release_bank = {4{rel_valid}} & (4'b0001 << read_bank);

  // Each bank finds its lowest free entry both with and without this cycle's
  // allocation, so the late choice of bank only selects between them.
  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      count_next[7*b +: 7] = count[7*b +: 7] - {6'd0, allocate[b]} + {6'd0, release_bank[b]};
    end
  end

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      wire [63:0] released;
      wire [63:0] taken;
      wire [63:0] kept_free;
      wire [63:0] taken_free;
      reg [5:0] kept_lowest;
      reg [5:0] taken_lowest;
      integer j;

      assign released = {63'd0, release_bank[k]} << rel_entry[5:0];
      assign taken = 64'd1 << lowest[6*k +: 6];
      assign kept_free = free[64*k +: 64] | released;
      assign taken_free = (free[64*k +: 64] & ~taken) | released;

      always @(*) begin
        kept_lowest = 6'd0;
        taken_lowest = 6'd0;
        for (j = 63; j >= 0; j = j - 1) begin
          if (kept_free[j]) begin
            kept_lowest = j[5:0];
          end
          if (taken_free[j]) begin
            taken_lowest = j[5:0];
          end
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          free[64*k +: 64] <= {64{1'b1}};
          lowest[6*k +: 6] <= 6'd0;
        end
        else if (allocate[k]) begin
          free[64*k +: 64] <= taken_free;
          lowest[6*k +: 6] <= taken_lowest;
        end
        else begin
          free[64*k +: 64] <= kept_free;
          lowest[6*k +: 6] <= kept_lowest;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      count <= {4{7'd64}};
    end
    else begin
      count <= count_next;
    end
  end

  // ready
  // Every bank must have two free entries outside it, counted after the
  // allocation of this cycle: one for the completion taken at the coming
  // edge, one for the completion taken at the edge after. The flags are
  // found for both outcomes of this cycle's allocation beforehand.
  reg [3:0] has_one;
  reg [3:0] has_two;
  reg [3:0] room_outside;
  reg [6:0] kept_count;
  reg [6:0] taken_count;
  wire ready_next;
  integer o;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      kept_count = count[7*b +: 7] + {6'd0, release_bank[b]};
      taken_count = count[7*b +: 7] + {6'd0, release_bank[b]} - 7'd1;
      has_one[b] = allocate[b] ? (taken_count != 7'd0) : (kept_count != 7'd0);
      has_two[b] = allocate[b] ? (taken_count > 7'd1) : (kept_count > 7'd1);
    end
    for (b = 0; b < 4; b = b + 1) begin
      room_outside[b] = 1'b0;
      for (o = 0; o < 4; o = o + 1) begin
        if (o != b) begin
          room_outside[b] = room_outside[b] | has_two[o];
          for (i = o + 1; i < 4; i = i + 1) begin
            if (i != b) begin
              room_outside[b] = room_outside[b] | (has_one[o] & has_one[i]);
            end
          end
        end
      end
    end
  end

  assign ready_next = enable & (&room_outside);

  // This register takes the reset without the core's extra cycle, so that
  // ready is low from the edge at which the reset is seen.
  always @(posedge clk) begin
    if (ready_reset) begin
      ready <= 1'b0;
    end
    else begin
      ready <= ready_next;
    end
  end

  assign mc_ready = ready;
  assign write_valid = in_valid;
  assign write_entry = {write_bank, write_word};
  assign write_data = in_data;
  assign write_tag = in_tag;
  assign write_flow = in_flow;
  assign write_flow_hit = in_flow_hit;

endmodule
