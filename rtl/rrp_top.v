// Cloverleaf-RRP top: four pacer slices, the crossbar to the host ports,
// the AHB registers, the refill time base and the per-flow counters.

// Flows per slice, for the top and the hardened slices alike: a hardened
// block takes no parameter from its parent, so both levels read this macro.
`ifndef RRP_FLOWS
`define RRP_FLOWS 128
`endif

module rrp_top #(
  parameter FLOWS = `RRP_FLOWS
) (
  input clk,
  input rst_n,
  input hclk,
  input hresetn,
  input scan_en,
  input test_mode,
  input [79:0] scan_in,
  output [79:0] scan_out,
  input mbist_start,
  output mbist_done,
  output mbist_fail,

  input mc0_valid,
  input [511:0] mc0_data,
  input [15:0] mc0_tag,
  input [7:0] mc0_flow,
  output mc0_ready,

  input mc1_valid,
  input [511:0] mc1_data,
  input [15:0] mc1_tag,
  input [7:0] mc1_flow,
  output mc1_ready,

  input mc2_valid,
  input [511:0] mc2_data,
  input [15:0] mc2_tag,
  input [7:0] mc2_flow,
  output mc2_ready,

  input mc3_valid,
  input [511:0] mc3_data,
  input [15:0] mc3_tag,
  input [7:0] mc3_flow,
  output mc3_ready,

  input wbus0_in_valid,
  input [599:0] wbus0_in_data,
  output wbus0_out_valid,
  output [599:0] wbus0_out_data,

  input wbus1_in_valid,
  input [599:0] wbus1_in_data,
  output wbus1_out_valid,
  output [599:0] wbus1_out_data,

  input wbus2_in_valid,
  input [599:0] wbus2_in_data,
  output wbus2_out_valid,
  output [599:0] wbus2_out_data,

  input wbus3_in_valid,
  input [599:0] wbus3_in_data,
  output wbus3_out_valid,
  output [599:0] wbus3_out_data,

  output host0_valid,
  output [511:0] host0_data,
  output [15:0] host0_tag,
  output [7:0] host0_flow,
  input host0_credit,

  output host1_valid,
  output [511:0] host1_data,
  output [15:0] host1_tag,
  output [7:0] host1_flow,
  input host1_credit,

  output host2_valid,
  output [511:0] host2_data,
  output [15:0] host2_tag,
  output [7:0] host2_flow,
  input host2_credit,

  output host3_valid,
  output [511:0] host3_data,
  output [15:0] host3_tag,
  output [7:0] host3_flow,
  input host3_credit,

  input ahb_hsel,
  input [15:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output ahb_hresp
);

  // core reset
  wire core_rst_n;

  rrp_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // The top's own control logic takes the core reset one edge late, from a
  // register, to keep its tree off the reset pin of the slices and the
  // crossbar, which must see it at once.
  reg top_reset;
  wire top_rst_n;

  always @(posedge clk) begin
    top_reset <= ~core_rst_n;
  end

  assign top_rst_n = ~top_reset;

  // BIST start and status
  // The synchronizer and the edge detector come out of reset high, so that
  // a start pin held high through a reset does not start a run.
  wire start_level;
  reg start_seen;
  reg bist_start;
  wire [3:0] slice_bist_done;
  wire [3:0] slice_bist_fail;
  wire top_bist_busy;
  wire top_bist_done;
  wire top_bist_fail;
  reg bist_done_q;
  reg bist_fail_q;

  rrp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1)
  ) u_mbist_start_sync (
    .clk(clk),
    .rst_n(top_rst_n),
    .d(mbist_start),
    .q(start_level)
  );

  always @(posedge clk) begin
    if (!top_rst_n) begin
      start_seen <= 1'b1;
      bist_start <= 1'b0;
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end
    else begin
      start_seen <= start_level;
      bist_start <= start_level & ~start_seen;
      bist_done_q <= (&slice_bist_done) & top_bist_done;
      bist_fail_q <= (|slice_bist_fail) | top_bist_fail;
    end
  end

  assign mbist_done = bist_done_q;
  assign mbist_fail = bist_fail_q;

  // The crossbar, counters and time base are held in reset during a BIST
  // run, as the slices hold their own core logic. The counters and the time
  // base take that reset one edge late, from a register, which gives the
  // counters' reset tree a whole cycle.
  reg top_logic_reset;
  wire top_logic_rst_n;

  always @(posedge clk) begin
    top_logic_reset <= ~core_rst_n | top_bist_busy;
  end

  assign top_logic_rst_n = ~top_logic_reset;

  // slices
  wire [3:0] rel_valid;
  wire [2047:0] rel_data;
  wire [63:0] rel_tag;
  wire [31:0] rel_flow;
  wire [3:0] rel_credit;
  wire [15:0] port_busy;
  wire [3:0] slice_ready;
  wire refill_tick;
  wire cfg_enable;
  wire [11:0] cfg_refill_period;
  wire [31:0] cfg_port_map;
  wire [31:0] cfg_host_credits;
  wire [3:0] bkt_req;
  wire [1:0] bkt_op;
  wire [7:0] bkt_flow;
  wire [1:0] bkt_field;
  wire [63:0] bkt_wdata;
  wire [3:0] bkt_ack;
  wire [127:0] bkt_rdata;

  // The slices are built at `RRP_FLOWS, so a top given another FLOWS would
  // lose the flows that its slices do not have: elaboration stops on the
  // missing module instead.
  generate
    if (FLOWS != `RRP_FLOWS) begin : g_flows_differ
      rrp_top_flows_differ_from_slices u_stop ();
    end
  endgenerate

  rrp_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:0]),
    .scan_out(scan_out[15:0]),
    .mbist_start(bist_start),
    .mbist_done(slice_bist_done[0]),
    .mbist_fail(slice_bist_fail[0]),
    .mc_valid(mc0_valid),
    .mc_data(mc0_data),
    .mc_tag(mc0_tag),
    .mc_flow(mc0_flow),
    .mc_ready(mc0_ready),
    .wbus_in_valid(wbus0_in_valid),
    .wbus_in_data(wbus0_in_data),
    .wbus_out_valid(wbus0_out_valid),
    .wbus_out_data(wbus0_out_data),
    .rel_valid(rel_valid[0]),
    .rel_data(rel_data[511:0]),
    .rel_tag(rel_tag[15:0]),
    .rel_flow(rel_flow[7:0]),
    .rel_credit(rel_credit[0]),
    .cfg_enable(cfg_enable),
    .cfg_port_map(cfg_port_map),
    .port_busy(port_busy[3:0]),
    .refill_tick(refill_tick),
    .bkt_req(bkt_req[0]),
    .bkt_op(bkt_op),
    .bkt_flow(bkt_flow),
    .bkt_field(bkt_field),
    .bkt_wdata(bkt_wdata),
    .bkt_ack(bkt_ack[0]),
    .bkt_rdata(bkt_rdata[31:0]),
    .slice_ready(slice_ready[0])
  );

  rrp_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:16]),
    .scan_out(scan_out[31:16]),
    .mbist_start(bist_start),
    .mbist_done(slice_bist_done[1]),
    .mbist_fail(slice_bist_fail[1]),
    .mc_valid(mc1_valid),
    .mc_data(mc1_data),
    .mc_tag(mc1_tag),
    .mc_flow(mc1_flow),
    .mc_ready(mc1_ready),
    .wbus_in_valid(wbus1_in_valid),
    .wbus_in_data(wbus1_in_data),
    .wbus_out_valid(wbus1_out_valid),
    .wbus_out_data(wbus1_out_data),
    .rel_valid(rel_valid[1]),
    .rel_data(rel_data[1023:512]),
    .rel_tag(rel_tag[31:16]),
    .rel_flow(rel_flow[15:8]),
    .rel_credit(rel_credit[1]),
    .cfg_enable(cfg_enable),
    .cfg_port_map(cfg_port_map),
    .port_busy(port_busy[7:4]),
    .refill_tick(refill_tick),
    .bkt_req(bkt_req[1]),
    .bkt_op(bkt_op),
    .bkt_flow(bkt_flow),
    .bkt_field(bkt_field),
    .bkt_wdata(bkt_wdata),
    .bkt_ack(bkt_ack[1]),
    .bkt_rdata(bkt_rdata[63:32]),
    .slice_ready(slice_ready[1])
  );

  rrp_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[47:32]),
    .scan_out(scan_out[47:32]),
    .mbist_start(bist_start),
    .mbist_done(slice_bist_done[2]),
    .mbist_fail(slice_bist_fail[2]),
    .mc_valid(mc2_valid),
    .mc_data(mc2_data),
    .mc_tag(mc2_tag),
    .mc_flow(mc2_flow),
    .mc_ready(mc2_ready),
    .wbus_in_valid(wbus2_in_valid),
    .wbus_in_data(wbus2_in_data),
    .wbus_out_valid(wbus2_out_valid),
    .wbus_out_data(wbus2_out_data),
    .rel_valid(rel_valid[2]),
    .rel_data(rel_data[1535:1024]),
    .rel_tag(rel_tag[47:32]),
    .rel_flow(rel_flow[23:16]),
    .rel_credit(rel_credit[2]),
    .cfg_enable(cfg_enable),
    .cfg_port_map(cfg_port_map),
    .port_busy(port_busy[11:8]),
    .refill_tick(refill_tick),
    .bkt_req(bkt_req[2]),
    .bkt_op(bkt_op),
    .bkt_flow(bkt_flow),
    .bkt_field(bkt_field),
    .bkt_wdata(bkt_wdata),
    .bkt_ack(bkt_ack[2]),
    .bkt_rdata(bkt_rdata[95:64]),
    .slice_ready(slice_ready[2])
  );

  rrp_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[63:48]),
    .scan_out(scan_out[63:48]),
    .mbist_start(bist_start),
    .mbist_done(slice_bist_done[3]),
    .mbist_fail(slice_bist_fail[3]),
    .mc_valid(mc3_valid),
    .mc_data(mc3_data),
    .mc_tag(mc3_tag),
    .mc_flow(mc3_flow),
    .mc_ready(mc3_ready),
    .wbus_in_valid(wbus3_in_valid),
    .wbus_in_data(wbus3_in_data),
    .wbus_out_valid(wbus3_out_valid),
    .wbus_out_data(wbus3_out_data),
    .rel_valid(rel_valid[3]),
    .rel_data(rel_data[2047:1536]),
    .rel_tag(rel_tag[63:48]),
    .rel_flow(rel_flow[31:24]),
    .rel_credit(rel_credit[3]),
    .cfg_enable(cfg_enable),
    .cfg_port_map(cfg_port_map),
    .port_busy(port_busy[15:12]),
    .refill_tick(refill_tick),
    .bkt_req(bkt_req[3]),
    .bkt_op(bkt_op),
    .bkt_flow(bkt_flow),
    .bkt_field(bkt_field),
    .bkt_wdata(bkt_wdata),
    .bkt_ack(bkt_ack[3]),
    .bkt_rdata(bkt_rdata[127:96]),
    .slice_ready(slice_ready[3])
  );

  // crossbar
  wire [3:0] host_valid;
  wire [2047:0] host_data;
  wire [63:0] host_tag;
  wire [31:0] host_flow;

  rrp_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_busy(top_bist_busy),
    .scan_en(scan_en),
    .port_map(cfg_port_map),
    .host_credits(cfg_host_credits),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_tag(rel_tag),
    .rel_flow(rel_flow),
    .rel_credit(rel_credit),
    .port_busy(port_busy),
    .host_valid(host_valid),
    .host_data(host_data),
    .host_tag(host_tag),
    .host_flow(host_flow),
    .host_credit({host3_credit, host2_credit, host1_credit, host0_credit})
  );

  assign host0_valid = host_valid[0];
  assign host0_data = host_data[511:0];
  assign host0_tag = host_tag[15:0];
  assign host0_flow = host_flow[7:0];
  assign host1_valid = host_valid[1];
  assign host1_data = host_data[1023:512];
  assign host1_tag = host_tag[31:16];
  assign host1_flow = host_flow[15:8];
  assign host2_valid = host_valid[2];
  assign host2_data = host_data[1535:1024];
  assign host2_tag = host_tag[47:32];
  assign host2_flow = host_flow[23:16];
  assign host3_valid = host_valid[3];
  assign host3_data = host_data[2047:1536];
  assign host3_tag = host_tag[63:48];
  assign host3_flow = host_flow[31:24];

  // release counters and their BIST
  wire [3:0] counter_ready;
  wire [3:0] count_req;
  wire [7:0] count_flow;
  wire [3:0] count_ack;
  wire [127:0] count_rdata;
  wire [3:0] counter_bist_error;
  wire bist_en;
  wire bist_ce;
  wire bist_we;
  wire [6:0] bist_addr;
  wire bist_data;
  wire bist_check;

  rrp_counters #(
    .FLOWS(FLOWS)
  ) u_counters0 (
    .clk(clk),
    .rst_n(top_logic_rst_n),
    .ready(counter_ready[0]),
    .inc_valid(rel_valid[0]),
    .inc_flow(rel_flow[7:0]),
    .rd_req(count_req[0]),
    .rd_flow(count_flow),
    .rd_ack(count_ack[0]),
    .rd_data(count_rdata[31:0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(counter_bist_error[0])
  );

  rrp_counters #(
    .FLOWS(FLOWS)
  ) u_counters1 (
    .clk(clk),
    .rst_n(top_logic_rst_n),
    .ready(counter_ready[1]),
    .inc_valid(rel_valid[1]),
    .inc_flow(rel_flow[15:8]),
    .rd_req(count_req[1]),
    .rd_flow(count_flow),
    .rd_ack(count_ack[1]),
    .rd_data(count_rdata[63:32]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(counter_bist_error[1])
  );

  rrp_counters #(
    .FLOWS(FLOWS)
  ) u_counters2 (
    .clk(clk),
    .rst_n(top_logic_rst_n),
    .ready(counter_ready[2]),
    .inc_valid(rel_valid[2]),
    .inc_flow(rel_flow[23:16]),
    .rd_req(count_req[2]),
    .rd_flow(count_flow),
    .rd_ack(count_ack[2]),
    .rd_data(count_rdata[95:64]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(counter_bist_error[2])
  );

  rrp_counters #(
    .FLOWS(FLOWS)
  ) u_counters3 (
    .clk(clk),
    .rst_n(top_logic_rst_n),
    .ready(counter_ready[3]),
    .inc_valid(rel_valid[3]),
    .inc_flow(rel_flow[31:24]),
    .rd_req(count_req[3]),
    .rd_flow(count_flow),
    .rd_ack(count_ack[3]),
    .rd_data(count_rdata[127:96]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(counter_bist_error[3])
  );

  rrp_mbist #(
    .NUM(4)
  ) u_mbist (
    .clk(clk),
    .rst_n(top_rst_n),
    .start(bist_start),
    .busy(top_bist_busy),
    .done(top_bist_done),
    .fail(top_bist_fail),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(counter_bist_error)
  );

  // refill time base
  rrp_timebase u_timebase (
    .clk(clk),
    .rst_n(top_logic_rst_n),
    .period(cfg_refill_period),
    .tick(refill_tick)
  );

  // AHB registers
  rrp_regs #(
    .FLOWS(FLOWS)
  ) u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .clk(clk),
    .rst_n(top_rst_n),
    .bist_busy(top_bist_busy),
    .slice_ready(slice_ready),
    .counter_ready(counter_ready),
    .mbist_done(bist_done_q),
    .mbist_fail(bist_fail_q),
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

  // The top's own scan chains are stitched by the flow.
  assign scan_out[79:64] = 16'd0;

endmodule
