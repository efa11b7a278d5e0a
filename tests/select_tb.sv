// Release order of one slice over random nearly full drains, at any FLOWS
`timescale 1ns/1ps
module select_tb #(
  parameter int FLOWS = 128
);

  localparam int ORDER_SLACK = 16;
  localparam int AGE_LIMIT = 1990;
  localparam int SLOT_WINDOW = 6;
  localparam logic [1:0] OP_FILL = 2'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mc_valid = 1'b0;
  logic [511:0] mc_data = '0;
  logic [15:0] mc_tag = '0;
  logic [7:0] mc_flow = '0;
  wire mc_ready;
  wire rel_valid;
  wire [511:0] rel_data;
  wire [15:0] rel_tag;
  wire [7:0] rel_flow;
  logic rel_credit = 1'b0;
  logic cfg_enable = 1'b0;
  logic refill_tick = 1'b0;
  logic bkt_req = 1'b0;
  wire bkt_ack;
  wire [31:0] bkt_rdata;
  wire slice_ready;
  wire [15:0] scan_out;
  wire mbist_done;
  wire mbist_fail;
  wire wbus_out_valid;
  wire [599:0] wbus_out_data;

  always #0.4165 clk = ~clk;

  rrp_slice #(
    .FLOWS(FLOWS)
  ) dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out),
    .mbist_start(1'b0), .mbist_done(mbist_done), .mbist_fail(mbist_fail),
    .mc_valid(mc_valid), .mc_data(mc_data), .mc_tag(mc_tag), .mc_flow(mc_flow), .mc_ready(mc_ready),
    .wbus_in_valid(1'b0), .wbus_in_data(600'd0), .wbus_out_valid(wbus_out_valid), .wbus_out_data(wbus_out_data),
    .rel_valid(rel_valid), .rel_data(rel_data), .rel_tag(rel_tag), .rel_flow(rel_flow), .rel_credit(rel_credit),
    .cfg_enable(cfg_enable), .cfg_port_map(32'd0), .port_busy(4'd0), .refill_tick(refill_tick),
    .bkt_req(bkt_req), .bkt_op(OP_FILL), .bkt_flow(8'd0), .bkt_field(2'd0),
    .bkt_wdata({12'd0, 20'hF_FFFF, 10'd0, 22'h3F_FFFF}), .bkt_ack(bkt_ack), .bkt_rdata(bkt_rdata),
    .slice_ready(slice_ready)
  );

  // Queued completions by flow, as taken at the input
  longint cycle = 0;
  longint queue [256][$];
  int pending [256];
  int in_state [256];
  int eligible_history [$];
  int errors = 0;
  int order_misses = 0;
  int slot_misses = 0;
  longint releases = 0;
  longint worst_pass = 0;
  logic checking = 1'b0;
  longint checks_from = 64'h7FFF_FFFF_FFFF;

  // The release register shows the decision of two cycles before. Its flow
  // leaves the flow table one cycle later, and a taken completion enters it at
  // the next edge, so the count below is the flow table's view of each cycle.
  always @(posedge clk) begin
    int eligible;
    cycle = cycle + 1;
    rel_credit <= rel_valid;

    for (int f = 0; f < FLOWS; f++) begin
      in_state[f] = in_state[f] + pending[f];
      pending[f] = 0;
    end

    if (dut.release_valid === 1'b1) begin
      release_seen(dut.release_flow);
    end

    eligible = 0;
    for (int f = 0; f < FLOWS; f++) begin
      if (in_state[f] > 0) begin
        eligible = eligible + 1;
      end
    end
    eligible_history.push_back(eligible);
    if (eligible_history.size() > SLOT_WINDOW + 2) begin
      void'(eligible_history.pop_front());
    end

    if (checking && cycle > checks_from && dut.release_valid !== 1'b1) begin
      slot_check();
    end

    if (mc_valid && mc_ready) begin
      queue[mc_flow].push_back(cycle);
      pending[mc_flow] = pending[mc_flow] + 1;
    end
  end

  // release order bound
  task automatic release_seen(input logic [7:0] flow);
    longint taken;
    longint decided;
    decided = cycle - 2;
    releases = releases + 1;
    in_state[flow] = in_state[flow] - 1;
    if (queue[flow].size() == 0) begin
      errors = errors + 1;
      $display("SELECT ERROR at cycle %0d: flow %02h released with nothing queued", cycle, flow);
      return;
    end
    taken = queue[flow].pop_front();
    if (!checking || decided - taken > AGE_LIMIT) begin
      return;
    end
    for (int g = 0; g < FLOWS; g++) begin
      if (g != flow && queue[g].size() > 0 && queue[g][0] + ORDER_SLACK < taken) begin
        if (taken - queue[g][0] > worst_pass) begin
          worst_pass = taken - queue[g][0];
        end
        if (order_misses < 5) begin
          $display("SELECT ERROR at cycle %0d: released flow %02h (taken at %0d) while flow %02h had waited since %0d",
                   decided, flow, taken, g, queue[g][0]);
        end
        order_misses = order_misses + 1;
        errors = errors + 1;
        return;
      end
    end
  endtask

  // One release per decision while four or more flows were eligible in each
  // of the six cycles up to it. The history ends with this cycle, two after
  // the decision.
  task automatic slot_check();
    int fewest;
    fewest = FLOWS;
    for (int i = 0; i < SLOT_WINDOW && i + 2 < eligible_history.size(); i++) begin
      if (eligible_history[i] < fewest) begin
        fewest = eligible_history[i];
      end
    end
    if (fewest >= 4) begin
      if (slot_misses < 5) begin
        $display("SELECT ERROR at cycle %0d: no release while at least %0d flows were eligible", cycle - 2, fewest);
      end
      slot_misses = slot_misses + 1;
      errors = errors + 1;
    end
  endtask

  task automatic send(input logic [7:0] flow);
    mc_flow <= flow;
    mc_tag <= mc_tag + 16'd1;
    mc_valid <= 1'b1;
    @(posedge clk);
    while (!mc_ready) begin
      @(posedge clk);
    end
    mc_valid <= 1'b0;
  endtask

  function automatic int occupancy();
    int total;
    total = 0;
    for (int f = 0; f < FLOWS; f++) begin
      total = total + queue[f].size();
    end
    return total;
  endfunction

  // One drain: 240 to 254 completions queued over about 300 cycles while
  // pacing is off, 30% to 90% of them over one to 32 hot flows, or one
  // completion in each logical device
  task automatic drain(input int number, input logic spread);
    int count;
    int hot_share;
    int hot_count;
    logic [7:0] hot [$];
    int gaps;
    longint deadline;
    count = $urandom_range(254, 240);
    hot_share = $urandom_range(90, 30);
    case ($urandom_range(3, 0))
      0: hot_count = 1;
      1: hot_count = 2;
      2: hot_count = 8;
      default: hot_count = 2 * FLOWS / 16;
    endcase
    hot.delete();
    for (int i = 0; i < hot_count; i++) begin
      hot.push_back(8'($urandom_range(FLOWS - 1, 0)));
    end
    gaps = 300 - count;
    if (spread) begin
      count = 0;
      for (int group = 0; group < FLOWS / 16; group++) begin
        send(8'(16 * group + $urandom_range(15, 0)));
      end
    end
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(99, 0) < hot_share) begin
        send(hot[$urandom_range(hot_count - 1, 0)]);
      end
      else begin
        send(8'($urandom_range(FLOWS - 1, 0)));
      end
      if (gaps > 0 && $urandom_range(count - 1, 0) < 300 - count) begin
        @(posedge clk);
        gaps = gaps - 1;
      end
    end
    repeat (40) @(posedge clk);
    cfg_enable <= 1'b1;
    checks_from = cycle + 8;
    deadline = cycle + 2000;
    while (occupancy() > 0 && cycle < deadline) begin
      @(posedge clk);
    end
    if (occupancy() > 0) begin
      errors = errors + 1;
      $display("SELECT ERROR: drain %0d still holds %0d completions", number, occupancy());
    end
    repeat (8) @(posedge clk);
    cfg_enable <= 1'b0;
    checks_from = cycle + 1000000;
    repeat (8) @(posedge clk);
  endtask

  initial begin
    int drains;
    if (!$value$plusargs("drains=%d", drains)) begin
      drains = 20;
    end
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    while (slice_ready !== 1'b1) begin
      @(posedge clk);
    end

    // full buckets, then a refill to hand out the allowances
    bkt_req <= 1'b1;
    @(posedge clk);
    while (bkt_ack !== 1'b1) begin
      @(posedge clk);
    end
    bkt_req <= 1'b0;
    repeat (4) @(posedge clk);
    refill_tick <= 1'b1;
    @(posedge clk);
    refill_tick <= 1'b0;
    repeat (FLOWS / 4 + 20) @(posedge clk);

    checking = 1'b1;
    for (int i = 0; i < drains; i++) begin
      drain(i, i % 10 == 9);
      refill_tick <= 1'b1;
      @(posedge clk);
      refill_tick <= 1'b0;
      repeat (FLOWS / 4 + 20) @(posedge clk);
    end

    $display("FLOWS = %0d: %0d drains, %0d releases, %0d order misses (worst %0d cycles), %0d lost slots",
             FLOWS, drains, releases, order_misses, worst_pass, slot_misses);
    if (errors == 0) begin
      $display("SELECT PASS");
    end
    else begin
      $display("SELECT FAIL: %0d errors", errors);
      $error("release order or slots");
    end
    $finish;
  end

endmodule
