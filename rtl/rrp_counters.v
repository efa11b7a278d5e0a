// Release counters of one slice, 32 bits per flow and wrapping.
// The low four bits of each counter are flops, and only their carry goes to
// the register file, whose word f[7:1] holds the upper 28 bits of flow f in
// half f[0]. Carries and counter reads share one read-modify-write pipeline,
// so that reads take only the read slots that carries leave free.
module rrp_counters #(
  parameter FLOWS = 128
) (
  input clk,
  input rst_n,
  output ready,
  input inc_valid,
  input [7:0] inc_flow,
  input rd_req,
  input [7:0] rd_flow,
  output rd_ack,
  output [31:0] rd_data,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [6:0] bist_addr,
  input bist_data,
  input bist_check,
  output bist_error
);

  // increment input register
  reg inc_valid_q;
  reg [7:0] inc_flow_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      inc_valid_q <= 1'b0;
    end
    else begin
      inc_valid_q <= inc_valid;
    end
  end

  always @(posedge clk) begin
    inc_flow_q <= inc_flow;
  end

  // low bits, one incrementer per flow
  wire [255:0] low_full;
  wire [1023:0] low_flat;

  genvar flow;
  generate
    for (flow = 0; flow < 256; flow = flow + 1) begin : g_low
      if (flow < FLOWS) begin : g_count
        localparam [7:0] FLOW_ID = flow;
        reg [3:0] count;

        always @(posedge clk) begin
          if (!rst_n) begin
            count <= 4'd0;
          end
          else if (inc_valid_q && inc_flow_q == FLOW_ID) begin
            count <= count + 4'd1;
          end
        end

        assign low_full[flow] = &count;
        assign low_flat[4*flow +: 4] = count;
      end
      else begin : g_absent
        assign low_full[flow] = 1'b0;
        assign low_flat[4*flow +: 4] = 4'd0;
      end
    end
  endgenerate

  // carry out of the low bits
  reg carry_valid;
  reg [7:0] carry_flow;

  always @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end
    else begin
      carry_valid <= inc_valid_q & low_full[inc_flow_q];
    end
  end

  always @(posedge clk) begin
    carry_flow <= inc_flow_q;
  end

  // The requested flow is registered first, to keep the input off the long
  // paths to the low bits and the macro address.
  reg read_busy;
  reg read_waiting;
  reg [7:0] read_flow;
  wire read_issue;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_waiting <= 1'b0;
    end
    else if (rd_req & ready & ~read_busy) begin
      read_busy <= 1'b1;
      read_waiting <= 1'b1;
    end
    else if (read_issue) begin
      read_waiting <= 1'b0;
    end
    else if (rd_ack) begin
      read_busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rd_req & ~read_busy) begin
      read_flow <= rd_flow;
    end
  end

  // Stage 1 reads the word. A carry always has the read port, and a counter
  // read waits for a cycle without one.
  reg [7:0] clear_addr;
  reg [127:0] word_clean;
  wire stage1_valid;
  wire [7:0] stage1_flow;

  assign ready = clear_addr[7];
  assign read_issue = read_waiting & ~carry_valid;
  assign stage1_valid = carry_valid | read_issue;
  assign stage1_flow = carry_valid ? carry_flow : read_flow;

  // stage 2 registers
  reg stage2_valid;
  reg stage2_carry;
  reg [7:0] stage2_flow;
  reg stage2_clean;
  reg [3:0] stage2_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_carry <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
      stage2_carry <= carry_valid;
    end
  end

  always @(posedge clk) begin
    stage2_flow <= stage1_flow;
    stage2_clean <= word_clean[stage1_flow[7:1]];
    stage2_low <= low_flat[4*read_flow +: 4];
  end

  // Stage 2 takes the read word, or the data of the two writes that the read
  // could not see yet: the carry now in stage 3 and the one written in the
  // previous cycle. A word that the clear has not reached reads as zero.
  reg stage3_valid;
  reg stage3_carry;
  reg [7:0] stage3_flow;
  reg [31:0] stage3_other;
  reg [27:0] stage3_upper;
  reg stage3_low_ones;
  reg [3:0] stage3_low;
  reg last_valid;
  reg [6:0] last_addr;
  reg [63:0] last_word;
  wire [63:0] macro_rdata;
  wire [63:0] stage3_word;
  wire forward_stage3;
  wire forward_last;
  wire [63:0] stage2_base;
  wire [27:0] stage2_upper;

  assign forward_stage3 = stage3_valid & stage3_carry & (stage3_flow[7:1] == stage2_flow[7:1]);
  assign forward_last = last_valid & (last_addr == stage2_flow[7:1]);
  assign stage2_base = forward_stage3 ? stage3_word : forward_last ? last_word : stage2_clean ? macro_rdata : 64'd0;
  assign stage2_upper = stage2_flow[0] ? stage2_base[59:32] : stage2_base[27:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_carry <= 1'b0;
    end
    else begin
      stage3_valid <= stage2_valid;
      stage3_carry <= stage2_carry;
    end
  end

  always @(posedge clk) begin
    stage3_flow <= stage2_flow;
    stage3_other <= stage2_flow[0] ? stage2_base[31:0] : stage2_base[63:32];
    stage3_upper <= stage2_upper;
    stage3_low_ones <= &stage2_upper[13:0];
    stage3_low <= stage2_low;
  end

  // Stage 3 increments and writes. The increment is split at bit 14, with
  // the carry into the upper part found in stage 2, to shorten the loop
  // through the forwarding mux.
  wire [27:0] stage3_next;

  assign stage3_next[13:0] = stage3_upper[13:0] + 14'd1;
  assign stage3_next[27:14] = stage3_upper[27:14] + {13'd0, stage3_low_ones};
  assign stage3_word = stage3_flow[0] ? {4'd0, stage3_next, stage3_other} : {stage3_other, 4'd0, stage3_next};

  always @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end
    else begin
      last_valid <= stage3_valid & stage3_carry;
    end
  end

  always @(posedge clk) begin
    last_addr <= stage3_flow[7:1];
    last_word <= stage3_word;
  end

  // read answer
  assign rd_ack = stage3_valid & ~stage3_carry;
  assign rd_data = {stage3_upper, stage3_low};

  // Clear after reset, in the write slots that carries leave. A carry that
  // comes first marks its word clean and writes it whole, so the clear must
  // then skip that word.
  wire carry_write;
  wire clear_slot;
  wire clear_write;

  assign carry_write = stage3_valid & stage3_carry;
  assign clear_slot = ~ready & ~carry_write;
  assign clear_write = clear_slot & ~word_clean[clear_addr[6:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_addr <= 8'd0;
    end
    else if (clear_slot) begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  integer word;
  always @(posedge clk) begin
    if (!rst_n) begin
      word_clean <= 128'd0;
    end
    else begin
      for (word = 0; word < 128; word = word + 1) begin
        if (carry_valid && carry_flow[7:1] == word[6:0]) begin
          word_clean[word] <= 1'b1;
        end
        if (clear_slot && clear_addr[6:0] == word[6:0]) begin
          word_clean[word] <= 1'b1;
        end
      end
    end
  end

  // counter macro
  rrp_mem_rf128x64 u_mem (
    .clk(clk),
    .ren(stage1_valid),
    .raddr(stage1_flow[7:1]),
    .rdata(macro_rdata),
    .wen(carry_write | clear_write),
    .waddr(carry_write ? stage3_flow[7:1] : clear_addr[6:0]),
    .wdata(carry_write ? stage3_word : 64'd0),
    .wmask({64{1'b1}}),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error)
  );

endmodule
