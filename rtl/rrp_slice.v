// Pacer slice: one memory channel's reorder buffer, queues, buckets and search.
// Completions from the memory controller are written into the data store and
// queued per flow, and the search releases the oldest eligible head toward the
// crossbar under the flow's allowance. The core is held in reset while rst_n
// is low or memory BIST runs, and then clears its bucket words before ready.
// flows per slice, as rrp_top gives them
`ifndef RRP_FLOWS
`define RRP_FLOWS 128
`endif

module rrp_slice #(
  parameter FLOWS = `RRP_FLOWS,
  parameter ALLOW_BITS = 12,
  parameter XBAR_DEPTH = 6,
  parameter SLICE_CHAINS = 16
) (
  input clk,
  input rst_n,
  input scan_en,
  input test_mode,
  input [SLICE_CHAINS-1:0] scan_in,
  output [SLICE_CHAINS-1:0] scan_out,
  input mbist_start,
  output mbist_done,
  output mbist_fail,

  input mc_valid,
  input [511:0] mc_data,
  input [15:0] mc_tag,
  input [7:0] mc_flow,
  output mc_ready,

  input wbus_in_valid,
  input [599:0] wbus_in_data,
  output wbus_out_valid,
  output [599:0] wbus_out_data,

  output rel_valid,
  output [511:0] rel_data,
  output [15:0] rel_tag,
  output [7:0] rel_flow,
  input rel_credit,

  input cfg_enable,
  input [31:0] cfg_port_map,
  input [3:0] port_busy,
  input refill_tick,

  input bkt_req,
  input [1:0] bkt_op,
  input [7:0] bkt_flow,
  input [1:0] bkt_field,
  input [63:0] bkt_wdata,
  output bkt_ack,
  output [31:0] bkt_rdata,
  output slice_ready
);

  localparam GROUPS = FLOWS / 16;

  // Scan chains are stitched by the flow, and rst_n arrives synchronized
  // already, so these inputs have no use in the RTL.
  assign scan_out = {SLICE_CHAINS{1'b0}};

  // write bus
  rrp_wbus_pipe u_wbus (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(wbus_in_valid),
    .in_data(wbus_in_data),
    .out_valid(wbus_out_valid),
    .out_data(wbus_out_data)
  );

  // memory BIST over the 13 macros
  wire bist_busy;
  wire bist_en;
  wire bist_ce;
  wire bist_we;
  wire [6:0] bist_addr;
  wire bist_data;
  wire bist_check;
  wire [12:0] bist_error;

  rrp_mbist #(
    .NUM(13)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(mbist_start),
    .busy(bist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error)
  );

  // core reset
  // The core takes its reset one edge late, from a register, which gives the
  // reset tree a whole cycle. The outputs toward the top take it directly.
  wire reset_now;
  reg core_reset;

  assign reset_now = ~rst_n | bist_busy;

  always @(posedge clk) begin
    core_reset <= reset_now;
  end

  // eligibility by logical device, from the settings and the busy ports
  reg [GROUPS-1:0] group_ok;
  integer g;

  always @(posedge clk) begin
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_ok[g] <= cfg_enable & ~port_busy[cfg_port_map[2*g +: 2]];
    end
  end

  // ingress
  wire bucket_ready;
  reg ready_out;
  wire write_valid;
  wire [7:0] write_entry;
  wire [511:0] write_data;
  wire [15:0] write_tag;
  wire [7:0] write_flow;
  wire [255:0] write_flow_hit;
  wire release_valid;
  wire [7:0] release_flow;
  wire [7:0] release_entry;
  wire release_bypass;

  rrp_ingress u_ingress (
    .clk(clk),
    .reset(core_reset),
    .ready_reset(reset_now),
    .enable(ready_out),
    .scan_en(scan_en),
    .mc_valid(mc_valid),
    .mc_data(mc_data),
    .mc_tag(mc_tag),
    .mc_flow(mc_flow),
    .mc_ready(mc_ready),
    .rel_valid(release_valid),
    .rel_entry(release_entry),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_data(write_data),
    .write_tag(write_tag),
    .write_flow(write_flow),
    .write_flow_hit(write_flow_hit)
  );

  // data store
  wire [511:0] read_data;

  rrp_data_store u_data_store (
    .clk(clk),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_data(write_data),
    .read_valid(release_valid),
    .read_entry(release_entry),
    .read_data(read_data),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[7:0])
  );

  // flow table and link store
  wire age_step;
  wire link_write;
  wire [7:0] link_write_entry;
  wire [31:0] link_write_data;
  wire link_read;
  wire [7:0] link_read_entry;
  wire [7:0] link_next;
  wire [15:0] link_tag;
  wire [FLOWS-1:0] flow_valid;
  wire [8*FLOWS-1:0] head_age;
  wire [6*FLOWS/4-1:0] head_order;
  wire [8*FLOWS-1:0] head_entry;
  wire release_has_next;
  wire [7:0] release_next_age;
  wire [15:0] release_head_tag;
  wire [7:0] tree_flow;
  wire [7:0] tree_entry;
  wire tree_more;
  wire next_has_next;
  wire [7:0] tree_next_age;
  wire [7:0] bypass_tail;
  wire [7:0] bypass_next_age;
  wire enq_append;
  wire [7:0] enq_tail;

  rrp_flow_table #(
    .FLOWS(FLOWS)
  ) u_flow_table (
    .clk(clk),
    .reset(core_reset),
    .age_step(age_step),
    .enq_valid(write_valid),
    .enq_flow(write_flow),
    .enq_flow_hit(write_flow_hit),
    .enq_entry(write_entry),
    .enq_tag(write_tag),
    .link_write(link_write),
    .link_write_entry(link_write_entry),
    .link_write_data(link_write_data),
    .rel_valid(release_valid),
    .rel_flow(release_flow),
    .rel_has_next(release_has_next),
    .rel_next_age(release_next_age),
    .link_next(link_next),
    .link_tag(link_tag),
    .tree_flow(tree_flow),
    .tree_entry(tree_entry),
    .next_has_next(next_has_next),
    .tree_has_next(tree_more),
    .tree_next_age(tree_next_age),
    .bypass_tail(bypass_tail),
    .bypass_next_age(bypass_next_age),
    .flow_valid(flow_valid),
    .head_age(head_age),
    .head_order(head_order),
    .head_entry(head_entry),
    .enq_append(enq_append),
    .enq_tail(enq_tail),
    .rel_head_tag(release_head_tag)
  );

  rrp_link_store u_link_store (
    .clk(clk),
    .read_valid(link_read),
    .read_entry(link_read_entry),
    .next_entry(link_next),
    .next_tag(link_tag),
    .write_valid(link_write),
    .write_entry(link_write_entry),
    .write_data(link_write_data),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[8])
  );

  // buckets
  wire [FLOWS-1:0] allow_nonzero;
  wire bypass_allow_ok;

  rrp_bucket #(
    .FLOWS(FLOWS),
    .ALLOW_BITS(ALLOW_BITS)
  ) u_bucket (
    .clk(clk),
    .reset(core_reset),
    .refill_tick(refill_tick),
    .rel_valid(release_valid),
    .rel_flow(release_flow),
    .allow_nonzero(allow_nonzero),
    .bypass_allow_ok(bypass_allow_ok),
    .ready(bucket_ready),
    .bkt_req(bkt_req),
    .bkt_op(bkt_op),
    .bkt_flow(bkt_flow),
    .bkt_field(bkt_field),
    .bkt_value(bkt_wdata[21:0]),
    .bkt_fill_rate(bkt_wdata[51:32]),
    .bkt_ack(bkt_ack),
    .bkt_rdata(bkt_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[12:9])
  );

  // ready toward the top and the rest of the core
  always @(posedge clk) begin
    if (reset_now) begin
      ready_out <= 1'b0;
    end
    else begin
      ready_out <= bucket_ready & ~core_reset;
    end
  end

  assign slice_ready = ready_out;

  // search
  wire release_ok;

  rrp_select #(
    .FLOWS(FLOWS)
  ) u_select (
    .clk(clk),
    .reset(core_reset),
    .flow_valid(flow_valid),
    .allow_nonzero(allow_nonzero),
    .group_ok(group_ok),
    .head_age(head_age),
    .head_order(head_order),
    .head_entry(head_entry),
    .age_step(age_step),
    .tree_more(tree_more),
    .tree_next_age(tree_next_age),
    .bypass_head(link_next),
    .bypass_tail(bypass_tail),
    .bypass_next_age(bypass_next_age),
    .bypass_allow_ok(bypass_allow_ok),
    .enq_valid(write_valid),
    .enq_flow(write_flow),
    .enq_append(enq_append),
    .enq_tail(enq_tail),
    .release_ok(release_ok),
    .read_valid(link_read),
    .read_entry(link_read_entry),
    .rel_valid(release_valid),
    .rel_flow(release_flow),
    .rel_entry(release_entry),
    .rel_bypass(release_bypass),
    .rel_has_next(release_has_next),
    .rel_next_age(release_next_age),
    .candidate_flow(tree_flow),
    .candidate_entry(tree_entry),
    .next_has_next(next_has_next)
  );

  // release
  rrp_release #(
    .XBAR_DEPTH(XBAR_DEPTH)
  ) u_release (
    .clk(clk),
    .reset(core_reset),
    .out_reset(reset_now),
    .enable(ready_out),
    .scan_en(scan_en),
    .rel_valid(release_valid),
    .rel_flow(release_flow),
    .rel_bypass(release_bypass),
    .link_tag(link_tag),
    .head_tag(release_head_tag),
    .read_data(read_data),
    .release_ok(release_ok),
    .out_valid(rel_valid),
    .out_data(rel_data),
    .out_tag(rel_tag),
    .out_flow(rel_flow),
    .out_credit(rel_credit)
  );

endmodule
