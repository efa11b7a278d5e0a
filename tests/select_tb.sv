// Release order of one slice over random nearly full drains, at any FLOWS
`timescale 1ns/1ps
module select_tb #(
  parameter int FLOWS = 128
);

  localparam int ORDER_SLACK = 16;
  localparam int AGE_LIMIT = 1990;
  localparam int SLOT_WINDOW = 6;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] FIELD_BURST = 2'd1;
  localparam logic [63:0] FULL_FILL = {12'd0, 20'hF_FFFF, 10'd0, 22'h3F_FFFF};
  localparam int BUSY_WINDOW = 8;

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
  logic [31:0] port_map = '0;
  logic [3:0] port_busy = '0;
  logic bkt_req = 1'b0;
  logic [1:0] bkt_op = OP_FILL;
  logic [7:0] bkt_flow = '0;
  logic [1:0] bkt_field = '0;
  logic [63:0] bkt_wdata = FULL_FILL;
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
    .cfg_enable(cfg_enable), .cfg_port_map(port_map), .port_busy(port_busy), .refill_tick(refill_tick),
    .bkt_req(bkt_req), .bkt_op(bkt_op), .bkt_flow(bkt_flow), .bkt_field(bkt_field),
    .bkt_wdata(bkt_wdata), .bkt_ack(bkt_ack), .bkt_rdata(bkt_rdata),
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

  // Flows whose allowance a drain cuts, and the last cycle in which each
  // host port was marked busy. A flow counts as waiting only while it is
  // uncut and its port was free over the window before the decision.
  logic cut [256];
  longint last_busy [4] = '{default: -1000};
  longint slots_from = 0;
  string phase = "";

  // The release register shows the decision of two cycles before. Its flow
  // leaves the flow table one cycle later, and a taken completion enters it at
  // the next edge, so the count below is the flow table's view of each cycle.
  always @(posedge clk) begin
    int eligible;
    cycle = cycle + 1;
    rel_credit <= rel_valid;
    for (int p = 0; p < 4; p++) begin
      if (port_busy[p]) begin
        last_busy[p] = cycle;
      end
    end

    for (int f = 0; f < FLOWS; f++) begin
      in_state[f] = in_state[f] + pending[f];
      pending[f] = 0;
    end

    if (dut.release_valid === 1'b1) begin
      release_seen(dut.release_flow);
    end

    eligible = 0;
    for (int f = 0; f < FLOWS; f++) begin
      if (in_state[f] > 0 && waiting_counts(f, cycle)) begin
        eligible = eligible + 1;
      end
    end
    eligible_history.push_back(eligible);
    if (eligible_history.size() > SLOT_WINDOW + 2) begin
      void'(eligible_history.pop_front());
    end

    if (checking && cycle > checks_from && cycle > slots_from && dut.release_valid !== 1'b1) begin
      slot_check();
    end

    if (mc_valid && mc_ready) begin
      queue[mc_flow].push_back(cycle);
      pending[mc_flow] = pending[mc_flow] + 1;
    end
  end

  function automatic logic waiting_counts(input int flow, input longint decided);
    return !cut[flow] && last_busy[port_map[2 * (flow / 16) +: 2]] + BUSY_WINDOW < decided;
  endfunction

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
      if (g != flow && queue[g].size() > 0 && waiting_counts(g, decided) && queue[g][0] + ORDER_SLACK < taken) begin
        if (taken - queue[g][0] > worst_pass) begin
          worst_pass = taken - queue[g][0];
        end
        if (order_misses < 5) begin
          $display("SELECT ERROR at cycle %0d (%s): released flow %02h (taken at %0d) while flow %02h had waited since %0d",
                   decided, phase, flow, taken, g, queue[g][0]);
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
        $display("SELECT ERROR at cycle %0d (%s): no release while at least %0d flows were eligible", cycle - 2, phase, fewest);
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

  task automatic bucket(input logic [1:0] op, input logic [7:0] flow, input logic [1:0] field, input logic [63:0] value);
    bkt_op <= op;
    bkt_flow <= flow;
    bkt_field <= field;
    bkt_wdata <= value;
    bkt_req <= 1'b1;
    @(posedge clk);
    while (bkt_ack !== 1'b1) begin
      @(posedge clk);
    end
    bkt_req <= 1'b0;
    @(posedge clk);
  endtask

  task automatic refill();
    refill_tick <= 1'b1;
    @(posedge clk);
    refill_tick <= 1'b0;
  endtask

  // Ports turn busy for a few cycles now and then, and every change of a
  // port's state may cost slots for a while
  task automatic busy_step();
    logic [3:0] next;
    next = port_busy;
    for (int p = 0; p < 4; p++) begin
      if (port_busy[p] && $urandom_range(3, 0) == 0) begin
        next[p] = 1'b0;
      end
      else if (!port_busy[p] && $urandom_range(39, 0) == 0) begin
        next[p] = 1'b1;
      end
    end
    if (next != port_busy) begin
      slots_from = cycle + 12;
    end
    port_busy <= next;
  endtask

  function automatic int occupancy_uncut();
    int total;
    total = 0;
    for (int f = 0; f < FLOWS; f++) begin
      if (!cut[f]) begin
        total = total + queue[f].size();
      end
    end
    return total;
  endfunction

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
  task automatic drain(input int number, input logic spread, input logic busy);
    int count;
    int hot_share;
    int hot_count;
    logic [7:0] hot [$];
    int gaps;
    longint deadline;
    phase = $sformatf("%sdrain %0d", busy ? "busy-port " : "", number);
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
      if (busy) begin
        busy_step();
      end
      @(posedge clk);
    end
    port_busy <= 4'd0;
    if (occupancy() > 0) begin
      errors = errors + 1;
      $display("SELECT ERROR: drain %0d still holds %0d completions", number, occupancy());
    end
    repeat (8) @(posedge clk);
    cfg_enable <= 1'b0;
    checks_from = cycle + 1000000;
    repeat (8) @(posedge clk);
  endtask

  // A drain across a refill that takes the allowance of 16 of its 30 flows:
  // BURST = 0 is written to them right after a refill while some 230
  // completions are taken, half of them on three hot flows, and the buffer
  // is draining when the next sweep reaches them. The cut flows are then
  // filled again and drained apart.
  task automatic cut_drain(input int number);
    logic [7:0] flows [$];
    logic [7:0] hot [3];
    logic [7:0] pick;
    longint deadline;
    phase = $sformatf("cut drain %0d", number);
    flows.delete();
    while (flows.size() < 30) begin
      pick = 8'($urandom_range(FLOWS - 1, 0));
      if (!(pick inside {flows})) begin
        flows.push_back(pick);
      end
    end
    for (int i = 0; i < 3; i++) begin
      hot[i] = flows[$urandom_range(29, 0)];
    end

    refill();
    repeat (FLOWS / 4 + 8) @(posedge clk);
    for (int i = 0; i < 16; i++) begin
      cut[flows[i]] = 1'b1;
    end
    fork
      begin
        for (int i = 0; i < 16; i++) begin
          bucket(OP_WRITE, flows[i], FIELD_BURST, 64'd0);
        end
      end
      begin
        for (int i = 0; i < 230; i++) begin
          if ($urandom_range(1, 0) == 0) begin
            send(hot[$urandom_range(2, 0)]);
          end
          else begin
            send(flows[$urandom_range(29, 0)]);
          end
        end
      end
    join

    repeat ($urandom_range(40, 10)) @(posedge clk);
    cfg_enable <= 1'b1;
    checks_from = cycle + 8;
    repeat ($urandom_range(60, 4)) @(posedge clk);
    refill();
    slots_from = cycle + FLOWS / 4 + 80;
    deadline = cycle + 2000;
    while (occupancy_uncut() > 0 && cycle < deadline) begin
      @(posedge clk);
    end
    if (occupancy_uncut() > 0) begin
      errors = errors + 1;
      $display("SELECT ERROR: cut drain %0d still holds %0d uncut completions", number, occupancy_uncut());
    end

    repeat (8) @(posedge clk);
    cfg_enable <= 1'b0;
    checks_from = cycle + 1000000;
    bucket(OP_FILL, 8'd0, 2'd0, FULL_FILL);
    refill();
    repeat (FLOWS / 4 + 20) @(posedge clk);
    cfg_enable <= 1'b1;
    deadline = cycle + 2000;
    while (occupancy() > 0 && cycle < deadline) begin
      @(posedge clk);
    end
    if (occupancy() > 0) begin
      errors = errors + 1;
      $display("SELECT ERROR: cut drain %0d still holds %0d completions after the fill", number, occupancy());
    end
    repeat (8) @(posedge clk);
    cfg_enable <= 1'b0;
    for (int f = 0; f < 256; f++) begin
      cut[f] = 1'b0;
    end
    refill();
    repeat (FLOWS / 4 + 20) @(posedge clk);
  endtask

  initial begin
    int drains;
    int cut_drains;
    int busy_drains;
    if (!$value$plusargs("drains=%d", drains)) begin
      drains = 20;
    end
    if (!$value$plusargs("cut_drains=%d", cut_drains)) begin
      cut_drains = drains / 4;
    end
    if (!$value$plusargs("busy_drains=%d", busy_drains)) begin
      busy_drains = drains / 4;
    end
    for (int f = 0; f < 256; f++) begin
      cut[f] = 1'b0;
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
      drain(i, i % 10 == 9, 1'b0);
      refill();
      repeat (FLOWS / 4 + 20) @(posedge clk);
    end

    for (int i = 0; i < cut_drains; i++) begin
      cut_drain(i);
    end

    for (int i = 0; i < busy_drains; i++) begin
      port_map <= $urandom();
      repeat (2) @(posedge clk);
      drain(i, 1'b0, 1'b1);
      refill();
      repeat (FLOWS / 4 + 20) @(posedge clk);
    end
    port_map <= 32'd0;

    $display("FLOWS = %0d: %0d drains, %0d cut, %0d with busy ports, %0d releases, %0d order misses (worst %0d cycles), %0d lost slots",
             FLOWS, drains, cut_drains, busy_drains, releases, order_misses, worst_pass, slot_misses);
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
