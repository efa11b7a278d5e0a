// AHB-Lite register block.
// The slave and the register file run on hclk with hresetn as a synchronous
// reset. Settings the core uses all the time are copied to core-side shadows
// over request and acknowledge channels, and bucket, fill and counter
// accesses go over another one while the slave holds hreadyout low. No
// channel is cleared by hresetn, so a transfer under way always finishes
// cleanly, and each gives up only when the core is seen out of service.
// What a channel sends is staged first and leaves only once a synchronized
// copy of hresetn shows that the master still drove the bus when it was taken.
module rrp_regs #(
  parameter FLOWS = 128
) (
  input hclk,
  input hresetn,
  input ahb_hsel,
  input [15:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output ahb_hresp,

  input clk,
  input rst_n,
  input bist_busy,
  input [3:0] slice_ready,
  input [3:0] counter_ready,
  input mbist_done,
  input mbist_fail,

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

  // register words (byte address / 4)
  localparam WORD_ID = 14'h0000;
  localparam WORD_CTRL = 14'h0001;
  localparam WORD_REFILL_PERIOD = 14'h0002;
  localparam WORD_PORT_MAP = 14'h0003;
  localparam WORD_HOST_CREDITS = 14'h0004;
  localparam WORD_STATUS = 14'h0005;
  localparam WORD_FILL_BURST = 14'h0006;
  localparam WORD_FILL_RATE = 14'h0007;
  localparam WORD_FILL = 14'h0008;

  localparam [8:0] FLOW_COUNT = FLOWS;

  localparam KIND_READ = 2'd0;
  localparam KIND_WRITE = 2'd1;
  localparam KIND_FILL = 2'd2;
  localparam KIND_COUNT = 2'd3;

  // hresetn for the staging registers
  // hresetn may fall at any phase of hclk, so only this synchronizer samples
  // it for the channels. The slave itself takes the pin at once, because its
  // release is synchronous and the master may start a transfer in the next
  // cycle.
  wire hresetn_seen;

  rrp_sync #(
    .WIDTH(1),
    .RESET_VALUE(0)
  ) u_hresetn_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(hresetn),
    .q(hresetn_seen)
  );

  // core status into hclk
  // These synchronizers have no reset: the handshakes must see the core
  // through an hresetn of their own side.
  wire [1:0] shadow_ack;
  wire access_ack;
  wire core_ready;
  wire [5:0] status_sync;
  wire [1:0] shadow_acked;
  wire access_acked;
  wire core_up;
  wire bist_done_seen;
  wire bist_fail_seen;

  rrp_sync #(
    .WIDTH(6),
    .RESET_VALUE(0)
  ) u_status_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d({mbist_fail, mbist_done, core_ready, access_ack, shadow_ack}),
    .q(status_sync)
  );

  assign shadow_acked = status_sync[1:0];
  assign access_acked = status_sync[2];
  assign core_up = status_sync[3];
  assign bist_done_seen = status_sync[4];
  assign bist_fail_seen = status_sync[5];

  // Show done one hclk later than fail, so that a fail that rose with done
  // is never read as a pass.
  reg bist_done_late;

  always @(posedge hclk) begin
    bist_done_late <= bist_done_seen;
  end

  // address phase
  wire transfer;
  wire word_size;
  wire [13:0] word_addr;
  wire fill_word;
  wire bucket_space;
  wire count_space;
  wire core_space;
  wire core_exchange;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_size = (ahb_hsize == 3'd2);
  assign word_addr = ahb_haddr[15:2];
  assign fill_word = (word_addr == WORD_FILL);
  assign bucket_space = (ahb_haddr[15:14] == 2'b01);
  assign count_space = (ahb_haddr[15:12] == 4'b1000);
  assign core_space = fill_word | bucket_space | count_space;

  // Writes to ALLOW and COUNT, reads of FILL and registers of flows that the
  // slices do not have read zero or have no effect, so they do not go to the
  // core.
  wire bucket_flow_present;
  wire count_flow_present;

  assign bucket_flow_present = {1'b0, ahb_haddr[11:4]} < FLOW_COUNT;
  assign count_flow_present = {1'b0, ahb_haddr[9:2]} < FLOW_COUNT;
  assign core_exchange = (fill_word & ahb_hwrite)
                       | (bucket_space & bucket_flow_present & ~(ahb_hwrite & (ahb_haddr[3:2] == 2'b11)))
                       | (count_space & count_flow_present & ~ahb_hwrite);

  // data phase
  reg ready_q;
  reg error_q;
  reg wait_q;
  reg issued_q;
  reg data_active;
  reg data_write;
  reg data_core;
  reg [13:0] data_addr;
  reg [31:0] core_rdata;
  reg access_req_q;
  reg access_release_q;
  reg access_staged;
  wire access_idle;
  wire access_start;
  wire access_done;
  wire [31:0] access_rdata;

  assign access_idle = ~access_req_q & ~access_release_q;
  assign access_done = wait_q & issued_q & access_req_q & access_acked;

  always @(posedge hclk) begin
    if (!hresetn) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
      wait_q <= 1'b0;
      issued_q <= 1'b0;
      data_active <= 1'b0;
      data_write <= 1'b0;
      data_core <= 1'b0;
      data_addr <= 14'd0;
    end
    else if (wait_q) begin
      if (!core_up) begin
        wait_q <= 1'b0;
        issued_q <= 1'b0;
        error_q <= 1'b1;
      end
      else if (access_done) begin
        wait_q <= 1'b0;
        issued_q <= 1'b0;
        ready_q <= 1'b1;
      end
      else if (access_start) begin
        issued_q <= 1'b1;
      end
    end
    else if (error_q & ~ready_q) begin
      ready_q <= 1'b1;
    end
    else begin
      data_active <= transfer;
      error_q <= 1'b0;
      ready_q <= 1'b1;
      if (transfer) begin
        data_write <= ahb_hwrite;
        data_core <= core_exchange;
        data_addr <= word_addr;
        if (!word_size | (core_space & ~core_up)) begin
          error_q <= 1'b1;
          ready_q <= 1'b0;
        end
        else if (core_exchange) begin
          wait_q <= 1'b1;
          ready_q <= 1'b0;
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      core_rdata <= 32'd0;
    end
    else if (access_done) begin
      core_rdata <= access_rdata;
    end
  end

  // register file
  reg ctrl_enable;
  reg [11:0] refill_period;
  reg [31:0] port_map;
  reg [31:0] host_credits;
  reg [21:0] fill_burst;
  reg [19:0] fill_rate;
  wire local_write;
  wire write_ctrl;
  wire write_refill_period;
  wire write_port_map;
  wire write_host_credits;
  wire ctrl_enable_next;
  wire [11:0] refill_period_next;
  wire [31:0] port_map_next;
  wire [31:0] host_credits_next;

  assign local_write = data_active & data_write & ~data_core & ready_q & ~error_q;
  assign write_ctrl = local_write & (data_addr == WORD_CTRL);
  assign write_refill_period = local_write & (data_addr == WORD_REFILL_PERIOD);
  assign write_port_map = local_write & (data_addr == WORD_PORT_MAP);
  assign write_host_credits = local_write & (data_addr == WORD_HOST_CREDITS);

  assign ctrl_enable_next = write_ctrl ? ahb_hwdata[0] : ctrl_enable;
  assign refill_period_next = !write_refill_period ? refill_period
                            : (ahb_hwdata[11:7] == 5'd0) ? 12'd128 : ahb_hwdata[11:0];
  assign port_map_next = write_port_map ? ahb_hwdata : port_map;
  assign host_credits_next = write_host_credits ? ahb_hwdata : host_credits;

  always @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      refill_period <= 12'h400;
      port_map <= 32'hE4E4E4E4;
      host_credits <= 32'h10101010;
      fill_burst <= 22'd0;
      fill_rate <= 20'd0;
    end
    else begin
      ctrl_enable <= ctrl_enable_next;
      refill_period <= refill_period_next;
      port_map <= port_map_next;
      host_credits <= host_credits_next;
      if (local_write & (data_addr == WORD_FILL_BURST)) begin
        fill_burst <= ahb_hwdata[21:0];
      end
      if (local_write & (data_addr == WORD_FILL_RATE)) begin
        fill_rate <= ahb_hwdata[19:0];
      end
    end
  end

  // read data
  reg [31:0] local_rdata;

  always @(*) begin
    case (data_addr)
      WORD_ID: local_rdata = 32'h52525001;
      WORD_CTRL: local_rdata = {31'd0, ctrl_enable};
      WORD_REFILL_PERIOD: local_rdata = {20'd0, refill_period};
      WORD_PORT_MAP: local_rdata = port_map;
      WORD_HOST_CREDITS: local_rdata = host_credits;
      WORD_STATUS: local_rdata = {29'd0, bist_fail_seen, bist_done_late, core_up};
      WORD_FILL_BURST: local_rdata = {10'd0, fill_burst};
      WORD_FILL_RATE: local_rdata = {12'd0, fill_rate};
      default: local_rdata = 32'd0;
    endcase
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = error_q;
  assign ahb_hrdata = (data_active & ~data_write) ? (data_core ? core_rdata : local_rdata) : 32'd0;

  // access channel
  // The request drops once the core acknowledges, or at once when the core
  // is seen out of service, whose side then ignores it until it has seen it
  // low. A new request waits until the acknowledge is low again.
  reg [1:0] access_kind;
  reg [1:0] access_slice;
  reg [7:0] access_flow;
  reg [1:0] access_field;
  reg [41:0] access_value;
  wire data_bucket;
  wire data_count;
  wire [21:0] write_value;

  always @(posedge hclk) begin
    if (!core_up) begin
      access_req_q <= 1'b0;
      access_release_q <= 1'b1;
    end
    else if (access_req_q) begin
      if (access_acked) begin
        access_req_q <= 1'b0;
        access_release_q <= 1'b1;
      end
    end
    else if (access_release_q) begin
      access_release_q <= access_acked;
    end
    else begin
      access_req_q <= access_start;
    end
  end

  assign data_bucket = (data_addr[13:12] == 2'b01);
  assign data_count = (data_addr[13:10] == 4'b1000);
  assign write_value = (data_addr[1:0] == 2'd2) ? {2'd0, ahb_hwdata[19:0]} : ahb_hwdata[21:0];

  // staged access
  // The access is copied here at a data-phase edge, ahb_hwdata included, and
  // reaches the channel only after hresetn_seen has shown hresetn high at the
  // edge after the last one that the copy depends on. A read or fill depends
  // on the address phase, so it may go two edges after the copy, and a write
  // three, because it also takes the data of the copy's own edge. A copy made
  // as hresetn falls is then cleared by hresetn_seen before it can go.
  reg [1:0] staged_age;
  reg [1:0] staged_kind;
  reg [1:0] staged_slice;
  reg [7:0] staged_flow;
  reg [1:0] staged_field;
  reg [41:0] staged_value;
  wire stage_capture;
  wire staged_settled;

  assign stage_capture = wait_q & ~issued_q & ~access_staged;
  assign staged_settled = (staged_kind == KIND_WRITE) ? staged_age[1] : (staged_age != 2'd0);
  assign access_start = access_staged & staged_settled & hresetn_seen & access_idle & core_up;

  always @(posedge hclk) begin
    if (!hresetn_seen) begin
      access_staged <= 1'b0;
      staged_age <= 2'd0;
      staged_kind <= KIND_READ;
      staged_slice <= 2'd0;
      staged_flow <= 8'd0;
      staged_field <= 2'd0;
      staged_value <= 42'd0;
    end
    else if (!core_up | access_start) begin
      access_staged <= 1'b0;
    end
    else if (stage_capture) begin
      access_staged <= 1'b1;
      staged_age <= 2'd0;
      staged_field <= data_addr[1:0];
      if (data_bucket) begin
        staged_kind <= data_write ? KIND_WRITE : KIND_READ;
        staged_slice <= data_addr[11:10];
        staged_flow <= data_addr[9:2];
        staged_value <= {20'd0, write_value};
      end
      else if (data_count) begin
        staged_kind <= KIND_COUNT;
        staged_slice <= data_addr[9:8];
        staged_flow <= data_addr[7:0];
        staged_value <= 42'd0;
      end
      else begin
        staged_kind <= KIND_FILL;
        staged_slice <= 2'd0;
        staged_flow <= 8'd0;
        staged_value <= {fill_rate, fill_burst};
      end
    end
    else if (!staged_age[1]) begin
      staged_age <= staged_age + 2'd1;
    end
  end

  // held while the request is up; no reset, since only a started request reads them
  always @(posedge hclk) begin
    if (access_start) begin
      access_kind <= staged_kind;
      access_slice <= staged_slice;
      access_flow <= staged_flow;
      access_field <= staged_field;
      access_value <= staged_value;
    end
  end

  // settings channels
  // Every write to a shadowed register, and every return of the core to
  // service, stages the whole set at the next edge, and the set leaves once
  // hresetn_seen shows hresetn high at the edge after the write. Two channels
  // take turns so that a new set can leave as soon as the last one is
  // acknowledged, without waiting for its request and acknowledge to return
  // low. A channel never starts while the other still waits for its
  // acknowledge, so the core takes the sets in order. hresetn_seen clears a
  // staged set, so that the core keeps its settings rather than take the
  // reset values or a set that the master wrote as hresetn fell.
  reg [1:0] shadow_req_q;
  reg [1:0] shadow_release_q;
  reg settings_changed;
  reg settings_staged;
  reg settings_settled;
  reg core_up_seen;
  reg [76:0] staged_settings;
  reg [76:0] settled_settings;
  reg [76:0] shadow_data_a;
  reg [76:0] shadow_data_b;
  wire shadow_write;
  wire core_returned;
  wire shadow_want;
  wire [1:0] shadow_free;
  wire [1:0] shadow_waiting;
  wire [1:0] shadow_start;

  assign shadow_write = write_ctrl | write_refill_period | write_port_map | write_host_credits;
  assign core_returned = core_up & ~core_up_seen;
  assign shadow_want = settings_settled & hresetn_seen & core_up;
  assign shadow_free = ~shadow_req_q & ~(shadow_release_q & shadow_acked);
  assign shadow_waiting = shadow_req_q & ~shadow_acked;
  assign shadow_start[0] = shadow_want & shadow_free[0] & ~shadow_waiting[1];
  assign shadow_start[1] = shadow_want & shadow_free[1] & ~shadow_waiting[0] & ~shadow_start[0];

  always @(posedge hclk) begin
    if (!hresetn) begin
      settings_changed <= 1'b0;
      core_up_seen <= 1'b1;
    end
    else begin
      settings_changed <= shadow_write | core_returned;
      core_up_seen <= core_up;
    end
  end

  // The registers go through two copies, one edge apart, in every cycle, and
  // a channel takes the second. It is two edges old, so hresetn_seen has
  // already shown whether hresetn was high after the write it holds, even
  // while writes follow in consecutive cycles. A single copy taken again at
  // each write would not settle until such a run of writes ends.
  always @(posedge hclk) begin
    staged_settings <= {ctrl_enable, refill_period, port_map, host_credits};
    settled_settings <= staged_settings;
  end

  always @(posedge hclk) begin
    if (!hresetn_seen) begin
      settings_staged <= 1'b0;
      settings_settled <= 1'b0;
    end
    else begin
      settings_staged <= settings_changed;
      settings_settled <= settings_staged | (settings_settled & ~(shadow_start[0] | shadow_start[1]));
    end
  end

  genvar channel;

  generate
    for (channel = 0; channel < 2; channel = channel + 1) begin : gen_shadow
      always @(posedge hclk) begin
        if (!core_up) begin
          shadow_req_q[channel] <= 1'b0;
          shadow_release_q[channel] <= 1'b1;
        end
        else if (shadow_req_q[channel]) begin
          if (shadow_acked[channel]) begin
            shadow_req_q[channel] <= 1'b0;
            shadow_release_q[channel] <= 1'b1;
          end
        end
        else if (shadow_free[channel]) begin
          shadow_req_q[channel] <= shadow_start[channel];
          shadow_release_q[channel] <= 1'b0;
        end
      end
    end
  endgenerate

  always @(posedge hclk) begin
    if (shadow_start[0]) begin
      shadow_data_a <= settled_settings;
    end
  end

  always @(posedge hclk) begin
    if (shadow_start[1]) begin
      shadow_data_b <= settled_settings;
    end
  end

  // core half
  rrp_regs_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .bist_busy(bist_busy),
    .slice_ready(slice_ready),
    .counter_ready(counter_ready),
    .core_ready(core_ready),
    .shadow_req(shadow_req_q),
    .shadow_data({shadow_data_b, shadow_data_a}),
    .shadow_ack(shadow_ack),
    .access_req(access_req_q),
    .access_kind(access_kind),
    .access_slice(access_slice),
    .access_flow(access_flow),
    .access_field(access_field),
    .access_value(access_value),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .cfg_enable(cfg_enable),
    .cfg_refill_period(cfg_refill_period),
    .cfg_port_map(cfg_port_map),
    .cfg_host_credits(cfg_host_credits),
    .bkt_req(bkt_req),
    .bkt_op(bkt_op),
    .bkt_flow(bkt_flow),
    .bkt_field(bkt_field),
    .bkt_wdata(bkt_wdata),
    .bkt_ack(bkt_ack),
    .bkt_rdata(bkt_rdata),
    .count_req(count_req),
    .count_flow(count_flow),
    .count_ack(count_ack),
    .count_rdata(count_rdata)
  );

endmodule
