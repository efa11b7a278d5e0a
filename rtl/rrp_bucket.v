// Token buckets: four register-file banks of bucket words and an allowance per
// flow in flops. A refill tick sweeps the 64 words of every bank in parallel
// through a read-modify-write pipeline that turns tokens into a new allowance,
// and releases only decrement the allowance. AHB accesses use the gaps between
// sweeps, and after reset every word is written to zero before ready rises.
module rrp_bucket #(
  parameter FLOWS = 256,
  parameter ALLOW_BITS = 12
) (
  input clk,
  input reset,
  input refill_tick,

  input rel_valid,
  input [7:0] rel_flow,
  output [FLOWS-1:0] allow_nonzero,
  output bypass_allow_ok,
  output reg ready,

  input bkt_req,
  input [1:0] bkt_op,
  input [7:0] bkt_flow,
  input [1:0] bkt_field,
  input [21:0] bkt_value,
  input [19:0] bkt_fill_rate,
  output reg bkt_ack,
  output reg [31:0] bkt_rdata,

  input bist_en,
  input bist_ce,
  input bist_we,
  input [6:0] bist_addr,
  input bist_data,
  input bist_check,
  output [3:0] bist_error
);

  localparam WORDS = FLOWS / 4;
  localparam integer LAST_WORD = WORDS - 1;
  localparam [ALLOW_BITS-1:0] ALLOW_MAX = {ALLOW_BITS{1'b1}};

  localparam [2:0] CLEAR = 3'd0;
  localparam [2:0] IDLE = 3'd1;
  localparam [2:0] SWEEP = 3'd2;
  localparam [2:0] ACCESS_READ = 3'd3;
  localparam [2:0] ACCESS_WRITE = 3'd4;
  localparam [2:0] FILL = 3'd5;

  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_FILL = 2'd2;
  localparam [1:0] FIELD_TOKENS = 2'd0;
  localparam [1:0] FIELD_BURST = 2'd1;
  localparam [1:0] FIELD_RATE = 2'd2;

  reg [2:0] state;
  reg [5:0] word;
  reg tick_seen;
  reg tick_pending;

  reg [1:0] access_op;
  reg [7:0] access_flow;
  reg [1:0] access_field;
  reg [21:0] access_value;
  reg [19:0] access_rate;

  reg [ALLOW_BITS*FLOWS-1:0] allow;
  reg [FLOWS-1:0] nonzero;

  // pipeline: read, capture, sum, cap at the burst, grant and write back
  reg sum_valid;
  reg [5:0] sum_word;
  reg [4*ALLOW_BITS-1:0] sum_allow;
  reg [11:0] sum_count;
  reg cap_valid;
  reg [5:0] cap_word;
  reg [4*22-1:0] cap_tokens;
  reg [4*ALLOW_BITS-1:0] cap_allow;
  reg [4*22-1:0] cap_burst;
  reg [4*20-1:0] cap_rate;
  reg [11:0] cap_count;
  reg total_valid;
  reg [5:0] total_word;
  reg [4*24-1:0] total_sum;
  reg [4*22-1:0] total_burst;
  reg [4*20-1:0] total_rate;
  reg [11:0] total_count;
  reg grant_valid;
  reg [5:0] grant_word;
  reg [4*22-1:0] grant_level;
  reg [4*22-1:0] grant_burst;
  reg [4*20-1:0] grant_rate;
  reg [11:0] grant_count;

  wire [255:0] read_data;
  wire pipeline_empty;
  wire start_sweep;
  wire start_access;
  wire [1:0] access_bank;

  assign pipeline_empty = ~sum_valid & ~cap_valid & ~total_valid & ~grant_valid;
  assign access_bank = access_flow[1:0];

  // sequencer
  // A waiting access goes after a tick that is pending, so that accesses and
  // refills of one flow take effect in the order in which they entered.
  assign start_sweep = (state == IDLE) & tick_pending;
  assign start_access = (state == IDLE) & ~tick_pending & bkt_req & ~bkt_ack & pipeline_empty;

  always @(posedge clk) begin
    tick_seen <= refill_tick;
  end

  // The request is held until its ack, but a copy keeps the inputs off the
  // bank ports.
  always @(posedge clk) begin
    if (start_access) begin
      access_op <= bkt_op;
      access_flow <= bkt_flow;
      access_field <= bkt_field;
      access_value <= bkt_value;
      access_rate <= bkt_fill_rate;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      tick_pending <= 1'b0;
    end
    else if (tick_seen) begin
      tick_pending <= 1'b1;
    end
    else if (start_sweep) begin
      tick_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= CLEAR;
      word <= 6'd0;
      ready <= 1'b0;
      bkt_ack <= 1'b0;
    end
    else begin
      bkt_ack <= 1'b0;
      case (state)
        CLEAR: begin
          word <= word + 6'd1;
          if (word == LAST_WORD[5:0]) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        IDLE: begin
          word <= 6'd0;
          if (start_sweep) begin
            state <= SWEEP;
          end
          else if (start_access) begin
            if (bkt_op == OP_FILL) begin
              state <= FILL;
            end
            else begin
              state <= ACCESS_READ;
            end
          end
        end
        SWEEP: begin
          word <= word + 6'd1;
          if (word == LAST_WORD[5:0]) begin
            state <= IDLE;
          end
        end
        ACCESS_READ: begin
          state <= ACCESS_WRITE;
        end
        ACCESS_WRITE: begin
          state <= IDLE;
          bkt_ack <= 1'b1;
        end
        FILL: begin
          word <= word + 6'd1;
          if (word == LAST_WORD[5:0]) begin
            state <= IDLE;
            bkt_ack <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // releases seen by each pipeline stage, one flag per bank
  function [3:0] release_match;
    input released;
    input [7:0] released_flow;
    input [5:0] stage_word;
    begin
      release_match[0] = released & (released_flow == {stage_word, 2'd0});
      release_match[1] = released & (released_flow == {stage_word, 2'd1});
      release_match[2] = released & (released_flow == {stage_word, 2'd2});
      release_match[3] = released & (released_flow == {stage_word, 2'd3});
    end
  endfunction

  wire [3:0] read_match;
  wire [3:0] sum_match;
  wire [3:0] cap_match;
  wire [3:0] total_match;
  wire [3:0] grant_match;
  wire [5:0] select_word;

  assign read_match = release_match(rel_valid, rel_flow, word);
  assign sum_match = release_match(rel_valid, rel_flow, sum_word);
  assign cap_match = release_match(rel_valid, rel_flow, cap_word);
  assign total_match = release_match(rel_valid, rel_flow, total_word);
  assign grant_match = release_match(rel_valid, rel_flow, grant_word);
  assign select_word = (state == SWEEP) ? word : access_flow[7:2];

  // allowance of each bank's flow in the selected word
  reg [4*ALLOW_BITS-1:0] word_allow;
  integer w;
  integer b;

  always @(*) begin
    word_allow = {4*ALLOW_BITS{1'b0}};
    for (w = 0; w < WORDS; w = w + 1) begin
      if (select_word == w[5:0]) begin
        word_allow = allow[4*ALLOW_BITS*w +: 4*ALLOW_BITS];
      end
    end
  end

  // The allowance read here already lacks the releases whose decrement has
  // landed. Each stage counts the releases of its flow whose decrement lands
  // later, up to the load edge, and the load takes them off the grant.
  always @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      cap_valid <= 1'b0;
      total_valid <= 1'b0;
      grant_valid <= 1'b0;
    end
    else begin
      sum_valid <= state == SWEEP;
      cap_valid <= sum_valid;
      total_valid <= cap_valid;
      grant_valid <= total_valid;
    end
    sum_word <= word;
    sum_allow <= word_allow;
    cap_word <= sum_word;
    total_word <= cap_word;
    grant_word <= total_word;
    for (b = 0; b < 4; b = b + 1) begin
      sum_count[3*b +: 3] <= {2'd0, read_match[b]};
      cap_tokens[22*b +: 22] <= read_data[64*b +: 22];
      cap_allow[ALLOW_BITS*b +: ALLOW_BITS] <= sum_allow[ALLOW_BITS*b +: ALLOW_BITS];
      cap_burst[22*b +: 22] <= read_data[64*b+22 +: 22];
      cap_rate[20*b +: 20] <= read_data[64*b+44 +: 20];
      cap_count[3*b +: 3] <= sum_count[3*b +: 3] + {2'd0, sum_match[b]};
      total_sum[24*b +: 24] <= {2'd0, cap_tokens[22*b +: 22]} + {4'd0, cap_rate[20*b +: 20]} + {{(24-ALLOW_BITS){1'b0}}, cap_allow[ALLOW_BITS*b +: ALLOW_BITS]};
      total_burst[22*b +: 22] <= cap_burst[22*b +: 22];
      total_rate[20*b +: 20] <= cap_rate[20*b +: 20];
      total_count[3*b +: 3] <= cap_count[3*b +: 3] + {2'd0, cap_match[b]};
      grant_level[22*b +: 22] <= (total_sum[24*b +: 24] > {2'd0, total_burst[22*b +: 22]}) ? total_burst[22*b +: 22] : total_sum[24*b +: 22];
      grant_burst[22*b +: 22] <= total_burst[22*b +: 22];
      grant_rate[20*b +: 20] <= total_rate[20*b +: 20];
      grant_count[3*b +: 3] <= total_count[3*b +: 3] + {2'd0, total_match[b]};
    end
  end

  // grant, remainder and the new allowance
  reg [4*ALLOW_BITS-1:0] load_allow;
  reg [4*22-1:0] remainder;
  reg [ALLOW_BITS-1:0] grant;
  reg [2:0] in_flight;
  reg [21:0] level;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      level = grant_level[22*b +: 22];
      in_flight = grant_count[3*b +: 3] + {2'd0, grant_match[b]};
      if (level >= {{(22-ALLOW_BITS){1'b0}}, ALLOW_MAX}) begin
        grant = ALLOW_MAX;
        remainder[22*b +: 22] = level - {{(22-ALLOW_BITS){1'b0}}, ALLOW_MAX};
      end
      else begin
        grant = level[ALLOW_BITS-1:0];
        remainder[22*b +: 22] = 22'd0;
      end
      if (grant > {{(ALLOW_BITS-3){1'b0}}, in_flight}) begin
        load_allow[ALLOW_BITS*b +: ALLOW_BITS] = grant - {{(ALLOW_BITS-3){1'b0}}, in_flight};
      end
      else begin
        load_allow[ALLOW_BITS*b +: ALLOW_BITS] = {ALLOW_BITS{1'b0}};
      end
    end
  end

  // allowances
  // Each group of 16 flows decrements its released flow's allowance through
  // one local mux, which keeps the fan-out of the result small. A flag per
  // flow tells whether the allowance is at least 2, so that the search can
  // test a flow with a decrement still in flight without reading the count.
  // The decrement saturates at zero. It meets zero only when a release was
  // decided against the old allowance in the cycle before a load that granted
  // less than the releases in flight, and those releases then come out of the
  // remainder, which is zero already.
  reg [FLOWS-1:0] plenty;

  genvar f;
  genvar g;
  generate
    for (g = 0; g < FLOWS / 16; g = g + 1) begin : g_group
      wire [ALLOW_BITS-1:0] released_allow;
      wire [ALLOW_BITS-1:0] decremented;
      wire decremented_plenty;

      assign released_allow = allow[ALLOW_BITS*(16*g+rel_flow[3:0]) +: ALLOW_BITS];
      assign decremented = released_allow - {{(ALLOW_BITS-1){1'b0}}, released_allow != {ALLOW_BITS{1'b0}}};
      assign decremented_plenty = released_allow > {{(ALLOW_BITS-2){1'b0}}, 2'd2};

      for (f = 16 * g; f < 16 * g + 16; f = f + 1) begin : g_flow
        localparam integer FLOW_NUMBER = f;
        localparam [7:0] FLOW_ID = FLOW_NUMBER[7:0];
        wire load_hit;
        wire release_hit;
        wire [ALLOW_BITS-1:0] loaded;

        assign load_hit = grant_valid & (grant_word == FLOW_ID[7:2]);
        assign release_hit = rel_valid & (rel_flow == FLOW_ID);
        assign loaded = load_allow[ALLOW_BITS*FLOW_ID[1:0] +: ALLOW_BITS];

        always @(posedge clk) begin
          if (reset) begin
            allow[ALLOW_BITS*f +: ALLOW_BITS] <= {ALLOW_BITS{1'b0}};
            nonzero[f] <= 1'b0;
            plenty[f] <= 1'b0;
          end
          else if (load_hit) begin
            allow[ALLOW_BITS*f +: ALLOW_BITS] <= loaded;
            nonzero[f] <= loaded != {ALLOW_BITS{1'b0}};
            plenty[f] <= loaded > {{(ALLOW_BITS-1){1'b0}}, 1'b1};
          end
          else if (release_hit) begin
            allow[ALLOW_BITS*f +: ALLOW_BITS] <= decremented;
            nonzero[f] <= plenty[f];
            plenty[f] <= decremented_plenty;
          end
        end
      end
    end
  endgenerate

  assign bypass_allow_ok = plenty[rel_flow];
  assign allow_nonzero = nonzero;

  // AHB read result and write merge
  wire [63:0] access_word;
  wire [ALLOW_BITS-1:0] access_allow;
  reg [63:0] merged_word;
  reg [31:0] read_value;

  // With fewer than 256 flows, a flow that does not exist reads as zero and
  // ignores writes.
  localparam integer FLOW_COUNT = FLOWS;
  wire access_exists;

  assign access_exists = {1'b0, access_flow} < FLOW_COUNT[8:0];
  assign access_word = read_data[64*access_bank +: 64];
  assign access_allow = sum_allow[ALLOW_BITS*access_bank +: ALLOW_BITS];

  always @(*) begin
    merged_word = access_word;
    case (access_field)
      FIELD_TOKENS: begin
        merged_word[21:0] = access_value;
        read_value = {10'd0, access_word[21:0]};
      end
      FIELD_BURST: begin
        merged_word[43:22] = access_value;
        read_value = {10'd0, access_word[43:22]};
      end
      FIELD_RATE: begin
        merged_word[63:44] = access_value[19:0];
        read_value = {12'd0, access_word[63:44]};
      end
      default: begin
        read_value = {{(32-ALLOW_BITS){1'b0}}, access_allow};
      end
    endcase
  end

  always @(posedge clk) begin
    if (state == ACCESS_WRITE) begin
      bkt_rdata <= access_exists ? read_value : 32'd0;
    end
  end

  // banks
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      localparam [1:0] BANK = k;
      wire ren;
      wire [5:0] raddr;
      wire wen;
      wire [5:0] waddr;
      wire [63:0] wdata;
      wire access_write;
      wire [63:0] bank_read;

      assign access_write = (state == ACCESS_WRITE) & (access_op == OP_WRITE) & (access_bank == BANK) & (access_field != 2'd3) & access_exists;
      assign ren = (state == SWEEP) | ((state == ACCESS_READ) & (access_bank == BANK));
      assign raddr = select_word;
      assign wen = grant_valid | access_write | (state == FILL) | (state == CLEAR);
      assign waddr = grant_valid ? grant_word : (state == ACCESS_WRITE) ? access_flow[7:2] : word;
      assign wdata = grant_valid ? {grant_rate[20*k +: 20], grant_burst[22*k +: 22], remainder[22*k +: 22]} :
                     (state == ACCESS_WRITE) ? merged_word :
                     (state == FILL) ? {access_rate, access_value, access_value} :
                     64'd0;

      rrp_mem_rf64x64 u_mem (
        .clk(clk),
        .ren(ren),
        .raddr(raddr),
        .rdata(bank_read),
        .wen(wen),
        .waddr(waddr),
        .wdata(wdata),
        .wmask({64{1'b1}}),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_error(bist_error[k])
      );

      assign read_data[64*k +: 64] = bank_read;
    end
  endgenerate

endmodule
