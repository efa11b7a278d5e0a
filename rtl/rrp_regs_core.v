// Core side of the register block, on clk.
// It answers four-phase request and acknowledge channels from the AHB side:
// two take turns carrying the whole set of shadowed settings, and one carries
// a bucket, fill or counter access, which it runs on the slices' bkt_* or the
// counters' rd_* ports. Neither channel is served while the core is not ready, and
// after that a channel must first be seen idle, so that a request left over
// from before a reset is never taken.
module rrp_regs_core (
  input clk,
  input rst_n,
  input bist_busy,
  input [3:0] slice_ready,
  input [3:0] counter_ready,
  output core_ready,

  input [1:0] shadow_req,
  input [153:0] shadow_data,
  output [1:0] shadow_ack,

  input access_req,
  input [1:0] access_kind,
  input [1:0] access_slice,
  input [7:0] access_flow,
  input [1:0] access_field,
  input [41:0] access_value,
  output access_ack,
  output [31:0] access_rdata,

  output cfg_enable,
  output [11:0] cfg_refill_period,
  output [31:0] cfg_port_map,
  output [31:0] cfg_host_credits,

  output [3:0] bkt_req,
  output [1:0] bkt_op,
  output [7:0] bkt_flow,
  output [1:0] bkt_field,
  output [63:0] bkt_wdata,
  input [3:0] bkt_ack,
  input [127:0] bkt_rdata,

  output [3:0] count_req,
  output [7:0] count_flow,
  input [3:0] count_ack,
  input [127:0] count_rdata
);

  // access kinds: read, write and fill use the slices' bkt_op codes
  localparam KIND_READ = 2'd0;
  localparam KIND_FILL = 2'd2;
  localparam KIND_COUNT = 2'd3;

  // request synchronizers
  wire [2:0] request_sync;
  wire [1:0] shadow_request;
  wire access_request;

  rrp_sync #(
    .WIDTH(3),
    .RESET_VALUE(0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({access_req, shadow_req}),
    .q(request_sync)
  );

  assign shadow_request = request_sync[1:0];
  assign access_request = request_sync[2];

  // core readiness
  // The channels restart whenever this is low: in reset, during BIST and
  // while the slices and counters clear their memories afterwards. BIST busy
  // acts one edge late, through ready_q, because it reaches far more of the
  // top than this block.
  reg ready_q;
  wire serving;

  always @(posedge clk) begin
    if (!rst_n | bist_busy) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= (&slice_ready) & (&counter_ready);
    end
  end

  assign serving = ready_q & rst_n;

  // settings channels
  // The AHB side never raises one request while the other waits for its
  // acknowledge, so at most one set is taken in a cycle.
  reg [1:0] shadow_armed;
  reg [1:0] shadow_ack_q;
  wire [1:0] shadow_take;

  assign shadow_take = shadow_armed & ~shadow_ack_q & shadow_request;

  genvar channel;

  generate
    for (channel = 0; channel < 2; channel = channel + 1) begin : gen_shadow
      always @(posedge clk) begin
        if (!serving) begin
          shadow_armed[channel] <= 1'b0;
          shadow_ack_q[channel] <= 1'b0;
        end
        else if (!shadow_armed[channel]) begin
          shadow_armed[channel] <= ~shadow_request[channel];
        end
        else begin
          shadow_ack_q[channel] <= shadow_request[channel];
        end
      end
    end
  endgenerate

  // Settings keep their values through BIST and return to the register
  // map's reset values only with rst_n.
  reg enable_q;
  reg [11:0] refill_period_q;
  reg [31:0] port_map_q;
  reg [31:0] host_credits_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      refill_period_q <= 12'h400;
      port_map_q <= 32'hE4E4E4E4;
      host_credits_q <= 32'h10101010;
    end
    else if (serving & shadow_take[1]) begin
      enable_q <= shadow_data[153];
      refill_period_q <= shadow_data[152:141];
      port_map_q <= shadow_data[140:109];
      host_credits_q <= shadow_data[108:77];
    end
    else if (serving & shadow_take[0]) begin
      enable_q <= shadow_data[76];
      refill_period_q <= shadow_data[75:64];
      port_map_q <= shadow_data[63:32];
      host_credits_q <= shadow_data[31:0];
    end
  end

  // access channel
  localparam STATE_IDLE = 2'd0;
  localparam STATE_SLICE = 2'd1;
  localparam STATE_COUNT = 2'd2;
  localparam STATE_DONE = 2'd3;

  reg access_armed;
  reg access_ack_q;
  reg [1:0] state;
  reg [3:0] bkt_req_q;
  reg [3:0] count_req_q;
  reg [1:0] op_q;
  reg [1:0] slice_q;
  reg [7:0] flow_q;
  reg [1:0] field_q;
  reg [41:0] value_q;
  reg [31:0] rdata_q;
  wire access_take;
  wire [3:0] slice_select;
  wire [3:0] bkt_left;

  assign access_take = access_armed & (state == STATE_IDLE) & access_request;
  assign slice_select = 4'd1 << access_slice;
  assign bkt_left = bkt_req_q & ~bkt_ack;

  always @(posedge clk) begin
    if (!serving) begin
      access_armed <= 1'b0;
      access_ack_q <= 1'b0;
      state <= STATE_IDLE;
      bkt_req_q <= 4'd0;
      count_req_q <= 4'd0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (!access_armed) begin
            access_armed <= ~access_request;
          end
          else if (access_request) begin
            if (access_kind == KIND_COUNT) begin
              count_req_q <= slice_select;
              state <= STATE_COUNT;
            end
            else if (access_kind == KIND_FILL) begin
              bkt_req_q <= 4'hF;
              state <= STATE_SLICE;
            end
            else begin
              bkt_req_q <= slice_select;
              state <= STATE_SLICE;
            end
          end
        end
        STATE_SLICE: begin
          bkt_req_q <= bkt_left;
          if (bkt_left == 4'd0) begin
            access_ack_q <= 1'b1;
            state <= STATE_DONE;
          end
        end
        STATE_COUNT: begin
          if (|(count_req_q & count_ack)) begin
            count_req_q <= 4'd0;
            access_ack_q <= 1'b1;
            state <= STATE_DONE;
          end
        end
        default: begin
          if (!access_request) begin
            access_ack_q <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // access fields, held for the slices and counters from the take onwards
  always @(posedge clk) begin
    if (!rst_n) begin
      op_q <= 2'd0;
      slice_q <= 2'd0;
      flow_q <= 8'd0;
      field_q <= 2'd0;
      value_q <= 42'd0;
    end
    else if (serving & access_take) begin
      op_q <= access_kind;
      slice_q <= access_slice;
      flow_q <= access_flow;
      field_q <= access_field;
      value_q <= access_value;
    end
  end

  // read result
  reg [31:0] bkt_result;
  reg [31:0] count_result;
  integer s;

  always @(*) begin
    bkt_result = 32'd0;
    count_result = 32'd0;
    for (s = 0; s < 4; s = s + 1) begin
      bkt_result = bkt_result | (bkt_rdata[32*s +: 32] & {32{bkt_ack[s] & (slice_q == s[1:0])}});
      count_result = count_result | (count_rdata[32*s +: 32] & {32{count_ack[s] & count_req_q[s]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end
    else if ((state == STATE_SLICE) & (op_q == KIND_READ) & |(bkt_req_q & bkt_ack)) begin
      rdata_q <= bkt_result;
    end
    else if ((state == STATE_COUNT) & |(count_req_q & count_ack)) begin
      rdata_q <= count_result;
    end
  end

  assign core_ready = ready_q;
  assign shadow_ack = shadow_ack_q;
  assign access_ack = access_ack_q;
  assign access_rdata = rdata_q;

  assign cfg_enable = enable_q;
  assign cfg_refill_period = refill_period_q;
  assign cfg_port_map = port_map_q;
  assign cfg_host_credits = host_credits_q;

  // A fill sends burst in [21:0] and rate in [51:32]. A single write has
  // zeros in value_q[41:22], so the same layout serves both.
  assign bkt_req = bkt_req_q;
  assign bkt_op = op_q;
  assign bkt_flow = flow_q;
  assign bkt_field = field_q;
  assign bkt_wdata = {12'd0, value_q[41:22], 10'd0, value_q[21:0]};

  assign count_req = count_req_q;
  assign count_flow = flow_q;

endmodule
