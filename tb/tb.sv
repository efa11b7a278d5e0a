`timescale 1ns/1ps

// Top-level testbench of rrp_top, checked against rrp_model
module tb;

  localparam int FLOWS = 128;
  localparam int DEVICES = FLOWS / 16;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_PERIOD = 16'h0008;
  localparam logic [15:0] ADDR_PORT_MAP = 16'h000C;
  localparam logic [15:0] ADDR_CREDITS = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_FILL_BURST = 16'h0018;
  localparam logic [15:0] ADDR_FILL_RATE = 16'h001C;
  localparam logic [15:0] ADDR_FILL = 16'h0020;

  localparam int FIELD_TOKENS = 0;
  localparam int FIELD_BURST = 1;
  localparam int FIELD_RATE = 2;
  localparam int FIELD_ALLOW = 3;

  localparam logic [31:0] MAP_DEFAULT = 32'hE4E4_E4E4;
  localparam logic [31:0] MAP_REVERSED = 32'h1B1B_1B1B;
  localparam longint AMPLE_BURST = 22'h3F_FFFF;
  localparam longint AMPLE_RATE = 20'hF_FFFF;
  localparam logic [31:0] ORDER_SEED = 32'd1;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real clk_period_ns;
  longint clk_high_ps;
  longint clk_low_ps;

  // Ports
  logic scan_en;
  logic test_mode;
  logic [79:0] scan_in;
  wire [79:0] scan_out;
  logic mbist_start;
  wire mbist_done;
  wire mbist_fail;

  logic [3:0] mc_valid;
  logic [511:0] mc_data [4];
  logic [15:0] mc_tag [4];
  logic [7:0] mc_flow [4];
  wire [3:0] mc_ready;

  logic [3:0] wbus_in_valid;
  logic [599:0] wbus_in_data [4];
  wire [3:0] wbus_out_valid;
  wire [599:0] wbus_out_data [4];

  wire [3:0] host_valid;
  wire [511:0] host_data [4];
  wire [15:0] host_tag [4];
  wire [7:0] host_flow [4];
  logic [3:0] host_credit;

  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // One slave on the bus, so its own ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  rrp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mc0_valid(mc_valid[0]),
    .mc0_data(mc_data[0]),
    .mc0_tag(mc_tag[0]),
    .mc0_flow(mc_flow[0]),
    .mc0_ready(mc_ready[0]),
    .mc1_valid(mc_valid[1]),
    .mc1_data(mc_data[1]),
    .mc1_tag(mc_tag[1]),
    .mc1_flow(mc_flow[1]),
    .mc1_ready(mc_ready[1]),
    .mc2_valid(mc_valid[2]),
    .mc2_data(mc_data[2]),
    .mc2_tag(mc_tag[2]),
    .mc2_flow(mc_flow[2]),
    .mc2_ready(mc_ready[2]),
    .mc3_valid(mc_valid[3]),
    .mc3_data(mc_data[3]),
    .mc3_tag(mc_tag[3]),
    .mc3_flow(mc_flow[3]),
    .mc3_ready(mc_ready[3]),
    .wbus0_in_valid(wbus_in_valid[0]),
    .wbus0_in_data(wbus_in_data[0]),
    .wbus0_out_valid(wbus_out_valid[0]),
    .wbus0_out_data(wbus_out_data[0]),
    .wbus1_in_valid(wbus_in_valid[1]),
    .wbus1_in_data(wbus_in_data[1]),
    .wbus1_out_valid(wbus_out_valid[1]),
    .wbus1_out_data(wbus_out_data[1]),
    .wbus2_in_valid(wbus_in_valid[2]),
    .wbus2_in_data(wbus_in_data[2]),
    .wbus2_out_valid(wbus_out_valid[2]),
    .wbus2_out_data(wbus_out_data[2]),
    .wbus3_in_valid(wbus_in_valid[3]),
    .wbus3_in_data(wbus_in_data[3]),
    .wbus3_out_valid(wbus_out_valid[3]),
    .wbus3_out_data(wbus_out_data[3]),
    .host0_valid(host_valid[0]),
    .host0_data(host_data[0]),
    .host0_tag(host_tag[0]),
    .host0_flow(host_flow[0]),
    .host0_credit(host_credit[0]),
    .host1_valid(host_valid[1]),
    .host1_data(host_data[1]),
    .host1_tag(host_tag[1]),
    .host1_flow(host_flow[1]),
    .host1_credit(host_credit[1]),
    .host2_valid(host_valid[2]),
    .host2_data(host_data[2]),
    .host2_tag(host_tag[2]),
    .host2_flow(host_flow[2]),
    .host2_credit(host_credit[2]),
    .host3_valid(host_valid[3]),
    .host3_data(host_data[3]),
    .host3_tag(host_tag[3]),
    .host3_flow(host_flow[3]),
    .host3_credit(host_credit[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  logic check_order;

  rrp_model #(.FLOWS(FLOWS)) u_model (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mc_valid(mc_valid),
    .mc_data({mc_data[3], mc_data[2], mc_data[1], mc_data[0]}),
    .mc_tag({mc_tag[3], mc_tag[2], mc_tag[1], mc_tag[0]}),
    .mc_flow({mc_flow[3], mc_flow[2], mc_flow[1], mc_flow[0]}),
    .mc_ready(mc_ready),
    .wbus_in_valid(wbus_in_valid),
    .wbus_in_data({wbus_in_data[3], wbus_in_data[2], wbus_in_data[1], wbus_in_data[0]}),
    .wbus_out_valid(wbus_out_valid),
    .wbus_out_data({wbus_out_data[3], wbus_out_data[2], wbus_out_data[1], wbus_out_data[0]}),
    .host_valid(host_valid),
    .host_data({host_data[3], host_data[2], host_data[1], host_data[0]}),
    .host_tag({host_tag[3], host_tag[2], host_tag[1], host_tag[0]}),
    .host_flow({host_flow[3], host_flow[2], host_flow[1], host_flow[0]}),
    .host_credit(host_credit),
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
    .check_order(check_order)
  );

  // Run control
  string test_name;
  int bench_errors;
  longint cycle;
  longint run_cycles;

  task automatic bench_fail(input string message);
    bench_errors = bench_errors + 1;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic int total_errors();
    return bench_errors + u_model.errors;
  endfunction

  // Wait states of the AHB transfers, by kind, as seen at the ports
  string wait_kind;
  int wait_count;
  logic wait_open;
  int wait_low [string];
  int wait_high [string];

  function automatic string access_kind(input logic [15:0] addr, input logic write);
    if (addr == ADDR_FILL && write) return "FILL";
    if (addr[15:12] == 4'h8 && !write) return "COUNT";
    if (addr[15:14] == 2'b01 && addr[11:4] < FLOWS && !(write && addr[3:2] == 2'd3)) return write ? "bucket write" : "bucket read";
    return "";
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      wait_open = 1'b0;
    end
    else begin
      if (wait_open) begin
        if (ahb_hreadyout === 1'b1) begin
          wait_open = 1'b0;
          if (ahb_hresp !== 1'b1) begin
            if (!wait_low.exists(wait_kind) || wait_count < wait_low[wait_kind]) wait_low[wait_kind] = wait_count;
            if (!wait_high.exists(wait_kind) || wait_count > wait_high[wait_kind]) wait_high[wait_kind] = wait_count;
          end
        end
        else begin
          wait_count++;
        end
      end
      if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1 && ahb_hsize == 3'd2) begin
        wait_kind = access_kind(ahb_haddr, ahb_hwrite);
        wait_count = 0;
        wait_open = (wait_kind != "");
      end
    end
  end

  task automatic end_run();
    foreach (wait_low[kind]) begin
      $display("AHB wait states, %s: %0d to %0d", kind, wait_low[kind], wait_high[kind]);
    end
    $display("run %s: %0d cycles of clk, %0d completions taken, %0d released", test_name, cycle,
             u_model.accepted[0] + u_model.accepted[1] + u_model.accepted[2] + u_model.accepted[3],
             u_model.released[0] + u_model.released[1] + u_model.released[2] + u_model.released[3]);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d model errors, %0d bench errors", u_model.errors, bench_errors);
    end
    $finish;
  endtask

  // Clocks: clk from +period_ns, hclk at 400 MHz with its own phase
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.833;
    end
    clk_high_ps = longint'(clk_period_ns * 500.0);
    clk_low_ps = longint'(clk_period_ns * 1000.0) - clk_high_ps;
    fork
      forever begin
        #(clk_low_ps * 1ps);
        clk = 1'b1;
        #(clk_high_ps * 1ps);
        clk = 1'b0;
      end
      begin
        #0.3;
        forever begin
          hclk = 1'b1;
          #1.25;
          hclk = 1'b0;
          #1.25;
        end
      end
    join
  end

  // Fail early, but let a few more errors show
  initial begin
    bench_errors = 0;
    forever begin
      @(posedge clk);
      if (total_errors() > 0) begin
        repeat (200) @(posedge clk);
        end_run();
      end
    end
  end

  // Watchdog, sized per run
  initial begin
    run_cycles = 60000;
    #1;
    forever begin
      @(posedge clk);
      if (cycle > run_cycles) begin
        $display("BENCH ERROR: watchdog, run %s still going after %0d cycles", test_name, cycle);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // Traffic at the memory controller inputs
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_ROUND = 2;
  localparam int TRAFFIC_SCRIPT = 3;

  int traffic_mode [4];
  int traffic_load [4];
  logic [7:0] flow_list [4][$];
  logic [7:0] script [4][$];
  int round_index [4];
  int offered [4];
  logic alternating;

  // Host side: completions owed a credit, by the cycle they arrived
  int credit_delay [4];
  int credit_gap [4];
  logic credit_hold [4];
  longint owed [4][$];
  longint credit_last [4];
  logic wbus_random;
  logic collect_releases;
  longint release_times [4][$];

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [599:0] random_wide();
    logic [599:0] value;
    for (int i = 0; i < 19; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [511:0] pattern_data(input longint at);
    return at[0] ? {64{8'hAA}} : {64{8'h55}};
  endfunction

  task automatic offer(input int s);
    logic [7:0] flow;
    if (traffic_mode[s] == TRAFFIC_SCRIPT) begin
      if (script[s].size() == 0) begin
        mc_valid[s] <= 1'b0;
        return;
      end
      flow = script[s].pop_front();
    end
    else if (traffic_mode[s] == TRAFFIC_IDLE || flow_list[s].size() == 0) begin
      mc_valid[s] <= 1'b0;
      return;
    end
    else if ($urandom_range(99, 0) >= traffic_load[s]) begin
      mc_valid[s] <= 1'b0;
      return;
    end
    else if (traffic_mode[s] == TRAFFIC_ROUND) begin
      flow = flow_list[s][round_index[s] % flow_list[s].size()];
      round_index[s] = round_index[s] + 1;
    end
    else begin
      flow = flow_list[s][$urandom_range(flow_list[s].size() - 1, 0)];
    end
    mc_valid[s] <= 1'b1;
    mc_flow[s] <= flow;
    mc_tag[s] <= {s[1:0], offered[s][13:0]};
    mc_data[s] <= alternating ? pattern_data(cycle + 1) : random_data();
    offered[s] = offered[s] + 1;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Memory controllers
    for (int s = 0; s < 4; s++) begin
      if (!mc_valid[s] || mc_ready[s]) begin
        offer(s);
      end
      else if (alternating) begin
        mc_data[s] <= pattern_data(cycle + 1);
      end
    end

    // Host credits
    for (int p = 0; p < 4; p++) begin
      if (collect_releases && host_valid[p] === 1'b1) begin
        release_times[p].push_back(cycle);
      end
      if (!rst_n) begin
        owed[p].delete();
        host_credit[p] <= 1'b0;
      end
      else begin
        if (host_valid[p] === 1'b1) begin
          owed[p].push_back(cycle);
        end
        if (!credit_hold[p] && owed[p].size() > 0 && cycle - owed[p][0] >= credit_delay[p] &&
            cycle - credit_last[p] >= credit_gap[p]) begin
          host_credit[p] <= 1'b1;
          void'(owed[p].pop_front());
          credit_last[p] = cycle;
        end
        else begin
          host_credit[p] <= 1'b0;
        end
      end
    end

    // Write bus, busy in every cycle
    for (int c = 0; c < 4; c++) begin
      if (wbus_random) begin
        wbus_in_valid[c] <= ($urandom_range(3, 0) != 0);
        wbus_in_data[c] <= random_wide();
      end
      else begin
        wbus_in_valid[c] <= 1'b1;
        wbus_in_data[c] <= cycle[0] ? {75{8'h55}} : {75{8'hAA}};
      end
    end
  end

  task automatic traffic(input int s, input int mode, input int load);
    traffic_mode[s] = mode;
    traffic_load[s] = load;
  endtask

  task automatic traffic_all(input int mode, input int load);
    for (int s = 0; s < 4; s++) begin
      traffic(s, mode, load);
    end
  endtask

  task automatic credits(input int port, input int delay, input int gap, input logic hold);
    credit_delay[port] = delay;
    credit_gap[port] = gap;
    credit_hold[port] = hold;
  endtask

  task automatic credits_all(input int delay, input int gap, input logic hold);
    for (int p = 0; p < 4; p++) begin
      credits(p, delay, gap, hold);
    end
  endtask

  // Flows of logical devices that a port map sends to the given port
  task automatic own_flows(input int s, input logic [31:0] port_map, input logic [15:0] groups);
    flow_list[s].delete();
    for (int device = 0; device < DEVICES; device++) begin
      if (port_map[2*device +: 2] == s[1:0]) begin
        for (int group = 0; group < 16; group++) begin
          if (groups[group]) begin
            flow_list[s].push_back({device[3:0], group[3:0]});
          end
        end
      end
    end
  endtask

  task automatic all_flows(input int s);
    flow_list[s].delete();
    for (int f = 0; f < FLOWS; f++) begin
      flow_list[s].push_back(f[7:0]);
    end
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  // AHB master, one transfer at a time

  logic ahb_busy;
  logic [31:0] ahb_rdata;
  logic ahb_error;
  logic ahb_aborted;

  task automatic ahb_lock();
    while (ahb_busy) begin
      @(posedge hclk);
    end
    ahb_busy = 1'b1;
  endtask

  // The simulator may run a process woken by a clock edge before the design
  // samples its inputs, so tasks drive 100 ps after the edge and read the
  // slave half a cycle before it.
  logic ahb_seen_ready;

  task automatic ahb_edge();
    @(negedge hclk);
    ahb_seen_ready = (ahb_hreadyout === 1'b1);
    ahb_rdata = ahb_hrdata;
    ahb_error = (ahb_hresp === 1'b1);
    ahb_aborted = !hresetn;
    @(posedge hclk);
    #0.1;
  endtask

  // Drives the address phase for the next hclk edge, then waits for the end
  task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    do begin
      ahb_edge();
    end while (!ahb_aborted && !ahb_seen_ready);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    if (!ahb_aborted) begin
      do begin
        ahb_edge();
      end while (!ahb_aborted && !ahb_seen_ready);
    end
  endtask

  task automatic ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    ahb_lock();
    @(posedge hclk);
    #0.1;
    ahb_transfer(write, addr, wdata, size);
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] value);
    ahb_access(1'b1, addr, value, 3'd2);
    if (ahb_error || ahb_aborted) begin
      bench_fail($sformatf("AHB write of %08h to %04h failed", value, addr));
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] value);
    ahb_access(1'b0, addr, 32'd0, 3'd2);
    value = ahb_rdata;
    if (ahb_error || ahb_aborted) begin
      bench_fail($sformatf("AHB read of %04h failed", addr));
    end
  endtask

  task automatic ahb_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected) begin
      bench_fail($sformatf("AHB read of %04h gave %08h, expected %08h", addr, value, expected));
    end
  endtask

  task automatic ahb_expect_error(input logic write, input logic [15:0] addr, input logic [31:0] value, input logic [2:0] size);
    string kind;
    kind = write ? "write" : "read";
    ahb_access(write, addr, value, size);
    if (!ahb_error) begin
      bench_fail($sformatf("AHB %s of %04h size %0d got OKAY, ERROR expected", kind, addr, size));
    end
  endtask

  function automatic logic [15:0] bucket_addr(input int s, input int f, input int field);
    return 16'h4000 + 16'(s) * 16'h1000 + 16'(f) * 16'h10 + 16'(field) * 16'h4;
  endfunction

  function automatic logic [15:0] count_addr(input int s, input int f);
    return 16'h8000 + 16'(s) * 16'h400 + 16'(f) * 16'h4;
  endfunction

  // Common sequences

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(20);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    longint deadline;
    deadline = cycle + 3000;
    status = 32'd0;
    while (!status[0]) begin
      if (cycle > deadline) begin
        bench_fail("STATUS never showed the core ready");
        return;
      end
      wait_cycles(20);
      ahb_read(ADDR_STATUS, status);
    end
  endtask

  task automatic fill_buckets(input longint burst, input longint rate);
    ahb_write(ADDR_FILL_BURST, burst);
    ahb_write(ADDR_FILL_RATE, rate);
    ahb_write(ADDR_FILL, 32'd1);
  endtask

  // Ample tokens, then a wait for the first refill to hand out allowances
  task automatic setup(input int period, input logic [31:0] port_map, input logic [31:0] credit_limits);
    power_up();
    wait_core_ready();
    ahb_write(ADDR_PERIOD, period);
    ahb_write(ADDR_PORT_MAP, port_map);
    ahb_write(ADDR_CREDITS, credit_limits);
    fill_buckets(AMPLE_BURST, AMPLE_RATE);
    ahb_write(ADDR_CTRL, 32'd1);
    wait_cycles(period + 150);
  endtask

  function automatic int occupancy_total();
    return u_model.occupancy[0] + u_model.occupancy[1] + u_model.occupancy[2] + u_model.occupancy[3];
  endfunction

  task automatic drain(input longint limit);
    longint deadline;
    traffic_all(TRAFFIC_IDLE, 0);
    for (int s = 0; s < 4; s++) begin
      script[s].delete();
    end
    deadline = cycle + limit;
    while (occupancy_total() > 0 && cycle < deadline) begin
      @(posedge clk);
    end
    if (occupancy_total() > 0) begin
      for (int s = 0; s < 4; s++) begin
        if (u_model.occupancy[s] > 0) begin
          bench_fail($sformatf("slice %0d still holds %0d completions %0d cycles after traffic stopped", s, u_model.occupancy[s], limit));
        end
      end
    end
    wait_cycles(20);
  endtask

  // Counts of a few flows, once everything has left (the model checks them)
  task automatic read_counts(input int per_slice);
    logic [31:0] value;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < per_slice; i++) begin
        ahb_read(count_addr(s, flow_list[s].size() > 0 ? flow_list[s][i % flow_list[s].size()] : i), value);
      end
    end
  endtask

  task automatic read_bucket(input int s, input int f);
    logic [31:0] value;
    for (int field = 0; field < 4; field++) begin
      ahb_read(bucket_addr(s, f, field), value);
    end
  endtask

  // Buckets of a few flows and the counters of logical device 0 must read zero
  task automatic expect_cleared();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 2; i++) begin
        int f;
        f = (i * 97 + s * 13 + 5) % FLOWS;
        for (int field = 0; field < 4; field++) begin
          ahb_expect(bucket_addr(s, f, field), 32'd0);
        end
      end
      for (int f = 0; f < 16; f++) begin
        ahb_expect(count_addr(s, f), 32'd0);
      end
    end
  endtask

  // Every counter, once everything has left (the model checks them)
  task automatic read_all_counts();
    logic [31:0] value;
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < FLOWS; f++) begin
        ahb_read(count_addr(s, f), value);
      end
    end
  endtask

  // Background AHB bucket and counter accesses
  logic ahb_background;

  task automatic bucket_traffic(input logic writes);
    logic [31:0] value;
    int s;
    int f;
    int field;
    while (ahb_background) begin
      s = $urandom_range(3, 0);
      f = flow_list[s][$urandom_range(flow_list[s].size() - 1, 0)];
      field = $urandom_range(3, 0);
      if (writes && $urandom_range(2, 0) == 0 && field != FIELD_ALLOW) begin
        ahb_write(bucket_addr(s, f, field), (field == FIELD_RATE) ? AMPLE_RATE : AMPLE_BURST);
      end
      else if ($urandom_range(1, 0) == 0) begin
        ahb_read(bucket_addr(s, f, field), value);
      end
      else begin
        ahb_read(count_addr(s, f), value);
      end
    end
  endtask

  task automatic rate_window(input longint length, output longint per_mille [4]);
    longint start [4];
    for (int s = 0; s < 4; s++) begin
      start[s] = u_model.released[s];
    end
    wait_cycles(length);
    for (int s = 0; s < 4; s++) begin
      per_mille[s] = (u_model.released[s] - start[s]) * 1000 / length;
    end
  endtask

  // Runs

  task automatic run_virus();
    longint per_mille [4];
    run_cycles = 6000;
    alternating = 1'b1;
    wbus_random = 1'b0;
    setup(128, MAP_DEFAULT, 32'h1010_1010);
    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_DEFAULT, 16'hFFFF);
    end
    check_order = 1'b1;
    credits_all(2, 0, 1'b0);
    traffic_all(TRAFFIC_RANDOM, 100);
    ahb_background = 1'b1;
    fork
      bucket_traffic(1'b1);
    join_none
    wait_cycles(100);
    rate_window(2000, per_mille);
    ahb_background = 1'b0;
    $display("virus release rate per mille: %0d %0d %0d %0d", per_mille[0], per_mille[1], per_mille[2], per_mille[3]);
    drain(500);
    check_order = 1'b0;
    read_counts(2);
  endtask

  // A backlog built while pacing is off keeps enough flows eligible, so the
  // window measures the slice and not the arrival pattern. Counter reads run
  // through the window.
  task automatic sustained_phase(input string label, input int mode, input longint backlog_cycles, inout longint worst);
    longint per_mille [4];
    ahb_write(ADDR_CTRL, 32'd0);
    traffic_all(mode, 100);
    wait_cycles(backlog_cycles);
    ahb_write(ADDR_CTRL, 32'd1);
    wait_cycles(60);
    ahb_background = 1'b1;
    fork
      begin
        logic [31:0] value;
        while (ahb_background) begin
          int s;
          s = $urandom_range(3, 0);
          ahb_read(count_addr(s, flow_list[s][$urandom_range(flow_list[s].size() - 1, 0)]), value);
        end
      end
    join_none
    rate_window(600, per_mille);
    ahb_background = 1'b0;
    $display("sustained, %s: per mille %0d %0d %0d %0d", label, per_mille[0], per_mille[1], per_mille[2], per_mille[3]);
    for (int s = 0; s < 4; s++) begin
      worst = (per_mille[s] < worst) ? per_mille[s] : worst;
    end
    drain(400);
  endtask

  task automatic run_sustained();
    longint worst;
    int lost;
    run_cycles = 12000;
    setup(128, MAP_DEFAULT, 32'h1010_1010);
    check_order = 1'b1;
    credits_all(2, 0, 1'b0);
    worst = 1000;

    // The 16 flows of one logical device, one completion each, queued while
    // pacing is off: they must leave in consecutive cycles.
    ahb_write(ADDR_CTRL, 32'd0);
    wait_cycles(80);
    for (int s = 0; s < 4; s++) begin
      script[s].delete();
      for (int group = 0; group < 16; group++) begin
        script[s].push_back({s[3:0] + 4'd4, 4'(group * 7)});
      end
    end
    traffic_all(TRAFFIC_SCRIPT, 100);
    wait_cycles(60);
    ahb_write(ADDR_CTRL, 32'd1);
    collect_releases = 1'b1;
    wait_cycles(200);
    collect_releases = 1'b0;
    for (int s = 0; s < 4; s++) begin
      string gaps;
      gaps = "";
      lost = 0;
      if (release_times[s].size() != 16) begin
        bench_fail($sformatf("slice %0d released %0d of its 16 queued flows", s, release_times[s].size()));
        continue;
      end
      for (int i = 1; i < 16; i++) begin
        gaps = {gaps, $sformatf(" %0d", release_times[s][i] - release_times[s][i-1] - 1)};
        if (i <= 12 && release_times[s][i] != release_times[s][i-1] + 1) begin
          lost = lost + 1;
        end
      end
      $display("sustained, 16 flows of one logical device, slice %0d: empty cycles between releases%s", s, gaps);
      if (lost > 0) begin
        bench_fail($sformatf("slice %0d lost %0d release slots among 16 queued flows of one logical device", s, lost));
      end
    end
    drain(200);

    for (int s = 0; s < 4; s++) begin
      flow_list[s].delete();
      flow_list[s].push_back({s[3:0] + 4'd4, 4'd5});
    end
    sustained_phase("one backlogged flow", TRAFFIC_RANDOM, 100, worst);

    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_DEFAULT, 16'hFFFF);
    end
    sustained_phase("one completion per flow", TRAFFIC_ROUND, 50, worst);

    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_DEFAULT, 16'h0001);
    end
    sustained_phase("every flow in QoS group 0", TRAFFIC_RANDOM, 100, worst);


    $display("FIGURE sustained_per_mille %0d", worst);
    if (worst < 1000) begin
      bench_fail($sformatf("worst slice released %0d per mille while flows were eligible, 1000 expected", worst));
    end

    check_order = 1'b0;
    read_counts(1);
  endtask

  task automatic run_latency();
    run_cycles = 6000;
    setup(128, MAP_DEFAULT, 32'h1010_1010);
    check_order = 1'b1;
    credits_all(3, 0, 1'b0);
    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_DEFAULT, 16'hFFFF);
    end
    u_model.latency_max = 0;
    for (int i = 0; i < 40; i++) begin
      for (int s = 0; s < 4; s++) begin
        script[s].push_back(flow_list[s][$urandom_range(flow_list[s].size() - 1, 0)]);
      end
      traffic_all(TRAFFIC_SCRIPT, 100);
      wait_cycles($urandom_range(40, 24));
    end
    drain(100);
    check_order = 1'b0;
    $display("latency over %0d completions: mean %0d, max %0d", u_model.latency_count,
             u_model.latency_sum / (u_model.latency_count > 0 ? u_model.latency_count : 1), u_model.latency_max);
    $display("FIGURE latency_max_cycles %0d", u_model.latency_max);
    if (u_model.latency_max > 14) begin
      bench_fail($sformatf("a completion took %0d cycles from mc to host, 14 at most", u_model.latency_max));
    end
  endtask

  task automatic run_contend();
    longint per_mille [4];
    run_cycles = 60000;
    setup(128, MAP_DEFAULT, 32'h1010_1010);
    credits_all(2, 0, 1'b0);
    for (int s = 0; s < 4; s++) begin
      all_flows(s);
    end
    traffic_all(TRAFFIC_RANDOM, 100);
    wait_cycles(300);
    rate_window(1500, per_mille);
    $display("contended release rate per mille, every slice over all four host ports: %0d %0d %0d %0d, mean %0d",
             per_mille[0], per_mille[1], per_mille[2], per_mille[3], (per_mille[0] + per_mille[1] + per_mille[2] + per_mille[3]) / 4);
    drain(1500);

    // Slices 0 and 1 share host port 2, and slice 1 also sends to port 0.
    // The rates are recorded, not judged (the plan gives them).
    for (int s = 0; s < 4; s++) begin
      flow_list[s].delete();
    end
    for (int group = 0; group < 16; group++) begin
      flow_list[0].push_back({4'd2, group[3:0]});
      flow_list[1].push_back({4'd2, group[3:0]});
      flow_list[1].push_back({4'd0, group[3:0]});
    end
    traffic(0, TRAFFIC_RANDOM, 100);
    traffic(1, TRAFFIC_RANDOM, 100);
    wait_cycles(300);
    rate_window(1500, per_mille);
    $display("shared host port, release rate per mille: slice 0 %0d, slice 1 %0d", per_mille[0], per_mille[1]);
    drain(1500);
    backed_up_ports();
    busy_port_credits();
    read_all_counts();
  endtask

  // Backed-up host ports. Slice 0 queues completions for port 2 ahead of
  // younger ones for port 0, and slice 1 for port 3 ahead of port 1. The slow
  // ports take one completion and then wait 40 cycles for its credit. The
  // slow completions fill the crossbar FIFO first. Once a slow head has
  // waited there with another slow one behind it, the slice must skip the
  // slow port's flows and give every freed credit to the free port. So at
  // most nine slow completions leave ahead of a free one (XBAR_DEPTH, one in
  // the host register and two for the delay of port_busy), and this holds
  // for every run of slow ones while free ones are still queued. In each
  // round the FIFO fills with slow ones and the credits they free go to
  // free ones, so after the first free one we ask for at least one free
  // completion for every two slow ones.
  localparam logic [31:0] MAP_BACKED_UP = 32'hE4E4_D6E4;
  localparam int SLOW_AHEAD_MAX = 9;
  localparam int FREE_QUEUED = 64;

  task automatic backed_up_ports();
    int slow_port [2];
    int free_port [2];
    int slow_device [2];
    int free_device [2];
    int slow_ahead;
    int next_free;
    int in_row;
    int longest_row;
    slow_port = '{2, 3};
    free_port = '{0, 1};
    slow_device = '{4, 7};
    free_device = '{0, 6};

    ahb_write(ADDR_CTRL, 32'd0);
    ahb_write(ADDR_PORT_MAP, MAP_BACKED_UP);
    ahb_write(ADDR_CREDITS, 32'h0101_1010);
    credits(2, 40, 0, 1'b0);
    credits(3, 40, 0, 1'b0);
    wait_cycles(40);
    for (int s = 0; s < 2; s++) begin
      script[s].delete();
      repeat (2) begin
        for (int group = 0; group < 16; group++) begin
          script[s].push_back({slow_device[s][3:0], group[3:0]});
        end
      end
      repeat (FREE_QUEUED / 16) begin
        for (int group = 0; group < 16; group++) begin
          script[s].push_back({free_device[s][3:0], group[3:0]});
        end
      end
      traffic(s, TRAFFIC_SCRIPT, 100);
    end
    wait_cycles(120);

    for (int p = 0; p < 4; p++) begin
      release_times[p].delete();
    end
    collect_releases = 1'b1;
    ahb_write(ADDR_CTRL, 32'd1);
    wait_cycles(800);
    collect_releases = 1'b0;

    for (int s = 0; s < 2; s++) begin
      longint slow [$];
      longint free [$];
      slow = release_times[slow_port[s]];
      free = release_times[free_port[s]];
      slow_ahead = 0;
      while (slow_ahead < slow.size() && (free.size() == 0 || slow[slow_ahead] < free[0])) begin
        slow_ahead = slow_ahead + 1;
      end

      // slow completions in a row with a free one still queued
      next_free = 0;
      in_row = 0;
      longest_row = 0;
      foreach (slow[i]) begin
        while (next_free < free.size() && free[next_free] < slow[i]) begin
          next_free = next_free + 1;
          in_row = 0;
        end
        in_row = in_row + 1;
        if (next_free < FREE_QUEUED && in_row > longest_row) begin
          longest_row = in_row;
        end
      end

      $display("backed-up port %0d, slice %0d: %0d completions to it and %0d to free port %0d in 800 cycles, %0d of them ahead of the first free one, at most %0d in a row",
               slow_port[s], s, slow.size(), free.size(), free_port[s], slow_ahead, longest_row);
      if (slow_ahead > SLOW_AHEAD_MAX) begin
        bench_fail($sformatf("slice %0d held free port %0d back behind %0d completions for backed-up port %0d",
                             s, free_port[s], slow_ahead, slow_port[s]));
      end
      if (free.size() < FREE_QUEUED && 2 * free.size() < slow.size() - slow_ahead) begin
        bench_fail($sformatf("slice %0d sent %0d completions to free port %0d against %0d to backed-up port %0d after the first free one",
                             s, free.size(), free_port[s], slow.size() - slow_ahead, slow_port[s]));
      end
      if (longest_row > SLOW_AHEAD_MAX) begin
        bench_fail($sformatf("slice %0d sent %0d completions in a row to backed-up port %0d while free port %0d had some queued",
                             s, longest_row, slow_port[s], free_port[s]));
      end
    end

    ahb_write(ADDR_CREDITS, 32'h1010_1010);
    credits_all(2, 0, 1'b0);
    drain(800);
    ahb_write(ADDR_PORT_MAP, MAP_DEFAULT);
    wait_cycles(40);
  endtask

  // A port marked busy must not stop a slice from spending its credits on
  // flows toward another port. Port 1 may take one completion and gets no
  // credit back. Slice s sends it completions of logical device 1, so the
  // second waits at the FIFO head with the third behind it and port 1 is
  // busy for the slice. Then completions of logical device 0 arrive, whose
  // port 0 is free. The slice must fill its FIFO with them, so it has
  // released the one that port 1 took and XBAR_DEPTH more, which COUNT shows.
  localparam int XBAR_DEPTH = 6;
  localparam int BUSY_AHEAD = 3;
  localparam int FREE_BEHIND = 8;

  task automatic busy_port_credits();
    logic [31:0] value;
    longint released_start;
    longint released_end;
    logic [7:0] busy_flow;
    logic [7:0] free_flow [4];
    busy_flow = 8'h13;
    free_flow = '{8'h02, 8'h05, 8'h0B, 8'h0E};
    ahb_write(ADDR_CREDITS, 32'h1010_0110);
    wait_cycles(40);
    for (int s = 0; s < 4; s++) begin
      released_start = 0;
      ahb_read(count_addr(s, busy_flow), value);
      released_start = released_start + value;
      foreach (free_flow[i]) begin
        ahb_read(count_addr(s, free_flow[i]), value);
        released_start = released_start + value;
      end

      credits(1, 2, 0, 1'b1);
      repeat (BUSY_AHEAD) script[s].push_back(busy_flow);
      traffic(s, TRAFFIC_SCRIPT, 100);
      wait_cycles(60);
      for (int i = 0; i < FREE_BEHIND; i++) begin
        script[s].push_back(free_flow[i % 4]);
      end
      wait_cycles(100);

      released_end = 0;
      ahb_read(count_addr(s, busy_flow), value);
      released_end = released_end + value;
      foreach (free_flow[i]) begin
        ahb_read(count_addr(s, free_flow[i]), value);
        released_end = released_end + value;
      end
      $display("busy port 1, slice %0d: %0d completions released while port 1 took one", s, released_end - released_start);
      if (released_end - released_start != 1 + XBAR_DEPTH) begin
        bench_fail($sformatf("slice %0d released %0d completions with port 1 busy and port 0 free, %0d expected",
                             s, released_end - released_start, 1 + XBAR_DEPTH));
      end

      credits(1, 2, 0, 1'b0);
      drain(200);
    end
    ahb_write(ADDR_CREDITS, 32'h1010_1010);
    wait_cycles(40);
  endtask

  // A fixed sequence for the nearfull run, so that its release order is the
  // same in every simulator and from every seed
  logic [31:0] mix;

  function automatic logic [7:0] mix_next();
    mix = mix * 32'd1664525 + 32'd1013904223;
    return mix[23:16];
  endfunction

  localparam int FULL_TURNS = 24;
  localparam int AGED_TURNS = 7;
  localparam int AGED_HOLD = 1700;
  localparam int HOT_DRAINS = 8;
  localparam logic [31:0] HOT_SEED = 32'd19;
  localparam int SPACED_ROUNDS = 2;
  localparam int SPACED_COUNT = 236;
  localparam int SPACED_IDLE = 25;
  localparam int GAP_DRAINS = 3;
  localparam int GAP_COUNT = 236;
  localparam int GAP_HOT_SHARE = 40;
  localparam int GAP_CHANCE = 8;
  localparam int GAP_MIN = 20;
  localparam int CUT_DRAINS = 3;
  localparam logic [31:0] CUT_SEED = 32'd40;
  localparam int CUT_PERIOD = 1024;
  localparam int CUT_LEAD = 85;
  localparam int CUT_OTHERS = 12;
  localparam int CUT_COUNT = 200;
  localparam int CUT_HOT_FLOWS = 3;
  localparam int CUT_HOT_SHARE = 65;

  task automatic run_nearfull();
    logic ready_dropped;
    run_cycles = 34000;
    mix = 32'd1;
    setup(128, MAP_DEFAULT, 32'h0202_0202);

    // Two credits a port, held until the buffers fill
    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_DEFAULT, 16'hFFFF);
      repeat (1600) script[s].push_back(flow_list[s][mix_next() % flow_list[s].size()]);
    end
    credits_all(1, 0, 1'b1);
    traffic_all(TRAFFIC_SCRIPT, 100);
    wait_cycles(400);
    ready_dropped = (mc_ready != 4'hF);
    if (!ready_dropped) begin
      bench_fail("mc_ready still high with no releases for 400 cycles");
    end

    // Releases trickle out while the memory controllers keep the buffers full
    for (int step = 0; step < 20; step++) begin
      credits_all(1, mix_next() % 5, 1'b0);
      wait_cycles(100);
    end
    credits_all(1, 0, 1'b0);
    drain(2000);
    read_counts(2);

    // A nearly full buffer over all 256 flows, queued while pacing is off,
    // drains oldest first. One slice at a time, with every logical device on
    // its port, so that no other slice competes for it.
    ahb_write(ADDR_CREDITS, 32'h1010_1010);
    credits_all(2, 0, 1'b0);
    check_order = 1'b1;
    mix = ORDER_SEED;
    for (int round = 0; round < 8; round++) begin
      int s;
      s = round % 4;
      ahb_write(ADDR_CTRL, 32'd0);
      ahb_write(ADDR_PORT_MAP, {16{s[1:0]}});
      wait_cycles(40);
      repeat (236) script[s].push_back(8'(mix_next() % FLOWS));
      traffic(s, TRAFFIC_SCRIPT, 100);
      wait_cycles(280);
      ahb_write(ADDR_CTRL, 32'd1);
      drain(600);
    end
    ahb_write(ADDR_PORT_MAP, MAP_DEFAULT);
    wait_cycles(40);

    // A full buffer over the 32 flows of each slice in turn, topped up while
    // it drains, so that every entry is used many times and has a successor
    // one turn younger. It must still drain oldest first.
    ahb_write(ADDR_CTRL, 32'd0);
    wait_cycles(40);
    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_DEFAULT, 16'hFFFF);
      script[s].delete();
      for (int i = 0; i < FULL_TURNS * flow_list[s].size(); i++) begin
        script[s].push_back(flow_list[s][i % flow_list[s].size()]);
      end
    end
    traffic_all(TRAFFIC_SCRIPT, 100);
    wait_cycles(300);
    ahb_write(ADDR_CTRL, 32'd1);
    while (script[0].size() + script[1].size() + script[2].size() + script[3].size() > 0) begin
      @(posedge clk);
    end
    drain(600);

    // A buffer queued at once and held while pacing is off, so that the ages
    // of heads and successors alike reach the upper quarter of their range
    // (past 191 steps) and approach saturation. It must still drain oldest
    // first.
    ahb_write(ADDR_CTRL, 32'd0);
    wait_cycles(40);
    for (int s = 0; s < 4; s++) begin
      script[s].delete();
      for (int i = 0; i < AGED_TURNS * flow_list[s].size(); i++) begin
        script[s].push_back(flow_list[s][i % flow_list[s].size()]);
      end
    end
    traffic_all(TRAFFIC_SCRIPT, 100);
    wait_cycles(AGED_HOLD);
    ahb_write(ADDR_CTRL, 32'd1);
    drain(600);

    // A full buffer over the 32 flows of each slice in turn, taken with idle
    // cycles at random, so that every successor is taken one turn and a
    // random number of cycles after its predecessor. Each slice gets its own
    // gaps. It must still drain oldest first.
    for (int round = 0; round < SPACED_ROUNDS; round++) begin
      spaced_fill();
      ahb_write(ADDR_CTRL, 32'd1);
      drain(600);
    end

    // Drains of slice 1 alone with every logical device on host port 0, each
    // of 240 to 254 completions queued over about 300 cycles while pacing is
    // off, most of them on a few hot flows. A group's oldest flow that loses
    // the second search stage must still go ahead of younger heads.
    ahb_write(ADDR_PORT_MAP, 32'd0);
    ahb_write(ADDR_PERIOD, 32'd1024);
    credits_all(1, 0, 1'b0);
    mix = HOT_SEED;
    for (int round = 0; round < HOT_DRAINS; round++) begin
      hot_drain();
    end
    ahb_write(ADDR_PERIOD, 32'd128);
    ahb_write(ADDR_PORT_MAP, MAP_DEFAULT);

    // Drains of every slice on its own port, most completions on two hot
    // flows, taken with idle stretches of 20 to 39 cycles, so that the heads
    // on either side of a stretch are more than 16 cycles apart. The last
    // heads before a stretch must leave ahead of those after it.
    credits_all(2, 0, 1'b0);
    wait_cycles(40);
    for (int round = 0; round < GAP_DRAINS; round++) begin
      gapped_fill();
      ahb_write(ADDR_CTRL, 32'd1);
      drain(600);
    end

    // Drains of every slice on its own port, each queued while pacing is
    // off and with BURST written to zero for the four flows of one bucket
    // word, three of them hot. The buffer is still draining when the next
    // refill takes their allowance away in one cycle, and the flows that
    // keep theirs must still leave oldest first.
    ahb_write(ADDR_PERIOD, CUT_PERIOD);
    ahb_write(ADDR_CREDITS, 32'h1010_1010);
    credits_all(1, 0, 1'b0);
    mix = CUT_SEED;
    wait_cycles(200);
    for (int round = 0; round < CUT_DRAINS; round++) begin
      cut_drain();
    end
    refill_now();
    drain(600);
    ahb_write(ADDR_PERIOD, 32'd128);
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 256; f++) begin
        u_model.allowance_cut[s][f] = 1'b0;
      end
    end
    check_order = 1'b0;
  endtask

  // A period below the cycles since the last tick ends the interval at once.
  // The long period goes back after that tick and before the short one can
  // end another interval.
  longint refill_written;

  task automatic refill_now();
    ahb_write(ADDR_PERIOD, 32'd128);
    refill_written = cycle;
    wait_cycles(40);
    ahb_write(ADDR_PERIOD, CUT_PERIOD);
  endtask

  // The cut flows of the drain before still hold completions, which the
  // refill at the start of this one lets leave. Their eligibility changes
  // in the middle of that drain, so they stay out of the order check until
  // it has ended.
  logic [7:0] cut_before [4][$];

  task automatic cut_drain();
    longint tick;
    logic [7:0] word [4];
    logic [7:0] others [4][$];
    logic [7:0] flow;
    logic taken;
    longint word_released [4];
    int word_left;

    // Refill, and the completions cut off before leave
    refill_now();
    tick = refill_written;
    wait_cycles(60);
    ahb_write(ADDR_CTRL, 32'd0);
    wait_cycles(40);
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 256; f++) begin
        u_model.allowance_cut[s][f] = 1'b0;
      end
      for (int i = 0; i < cut_before[s].size(); i++) begin
        u_model.allowance_cut[s][cut_before[s][i]] = 1'b1;
      end
    end

    // Flows of each slice: one bucket word to be cut, and others that keep
    // their allowance
    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_DEFAULT, 16'hFFFF);
      word[s] = flow_list[s][mix_next() % flow_list[s].size()] & 8'hFC;
      while (others[s].size() < CUT_OTHERS) begin
        flow = flow_list[s][mix_next() % flow_list[s].size()];
        taken = ((flow & 8'hFC) == word[s]);
        for (int i = 0; i < others[s].size(); i++) begin
          taken = taken | (others[s][i] == flow);
        end
        if (!taken) begin
          others[s].push_back(flow);
        end
      end
      cut_before[s].delete();
      for (int i = 0; i < 4; i++) begin
        cut_before[s].push_back(word[s] | 8'(i));
        u_model.allowance_cut[s][word[s] | 8'(i)] = 1'b1;
      end
    end

    // Bucket writes and completions side by side
    traffic_all(TRAFFIC_SCRIPT, 100);
    fork
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 4; i++) begin
          ahb_write(bucket_addr(s, word[s] | 8'(i), FIELD_BURST), 32'd0);
        end
      end
      for (int i = 0; i < CUT_COUNT; i++) begin
        for (int s = 0; s < 4; s++) begin
          if (mix_next() % 100 < CUT_HOT_SHARE) begin
            script[s].push_back(word[s] | 8'(mix_next() % CUT_HOT_FLOWS));
          end
          else if (mix_next() % 4 == 0) begin
            script[s].push_back(word[s] | 8'd3);
          end
          else begin
            script[s].push_back(others[s][mix_next() % CUT_OTHERS]);
          end
        end
        wait_cycles(1 + mix_next() % 4);
      end
    join

    // Pacing on shortly before the next tick, then a fill once the sweep is
    // past, which gives the cut flows allowance again at the next refill
    while (cycle < tick + CUT_PERIOD - CUT_LEAD) begin
      @(posedge clk);
    end
    for (int s = 0; s < 4; s++) begin
      word_released[s] = 0;
      for (int i = 0; i < 4; i++) begin
        word_released[s] += u_model.flow_released[s][word[s] | 8'(i)];
      end
    end
    ahb_write(ADDR_CTRL, 32'd1);
    while (cycle < tick + CUT_PERIOD + 100) begin
      @(posedge clk);
    end
    ahb_write(ADDR_FILL, 32'd1);

    // The cut must fall inside the drain, with completions of the word
    // released before it and others still queued once the rest has left
    for (int s = 0; s < 4; s++) begin
      word_left = 0;
      while (cycle < tick + CUT_PERIOD + 400) begin
        word_left = 0;
        for (int i = 0; i < 4; i++) begin
          word_left += u_model.waiting[s][word[s] | 8'(i)].size();
        end
        if (u_model.occupancy[s] == word_left) begin
          break;
        end
        @(posedge clk);
      end
      for (int i = 0; i < 4; i++) begin
        word_released[s] -= u_model.flow_released[s][word[s] | 8'(i)];
      end
      if (word_released[s] == 0 || word_left == 0) begin
        bench_fail($sformatf("slice %0d released %0d completions of flows %02h to %02h and held %0d once the others had left, so the cut missed the drain",
                             s, -word_released[s], word[s], word[s] | 8'd3, word_left));
      end
    end
  endtask

  task automatic gapped_fill();
    int queued [4];
    int idle [4];
    logic [7:0] hot [4][2];
    ahb_write(ADDR_CTRL, 32'd0);
    wait_cycles(40);
    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_DEFAULT, 16'hFFFF);
      queued[s] = 0;
      idle[s] = 0;
      hot[s][0] = flow_list[s][mix_next() % flow_list[s].size()];
      hot[s][1] = flow_list[s][mix_next() % flow_list[s].size()];
    end
    traffic_all(TRAFFIC_SCRIPT, 100);
    while (queued[0] + queued[1] + queued[2] + queued[3] < 4 * GAP_COUNT) begin
      for (int s = 0; s < 4; s++) begin
        if (idle[s] > 0) begin
          idle[s] = idle[s] - 1;
        end
        else if (queued[s] < GAP_COUNT) begin
          if (mix_next() % 100 < GAP_HOT_SHARE) begin
            script[s].push_back(hot[s][mix_next() % 2]);
          end
          else begin
            script[s].push_back(flow_list[s][mix_next() % flow_list[s].size()]);
          end
          queued[s] = queued[s] + 1;
          if (mix_next() % 100 < GAP_CHANCE) begin
            idle[s] = GAP_MIN + mix_next() % GAP_MIN;
          end
        end
      end
      @(posedge clk);
    end
    while (script[0].size() + script[1].size() + script[2].size() + script[3].size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
  endtask

  task automatic spaced_fill();
    int turn [4];
    ahb_write(ADDR_CTRL, 32'd0);
    wait_cycles(40);
    traffic_all(TRAFFIC_SCRIPT, 100);
    turn = '{0, 0, 0, 0};
    while (turn[0] + turn[1] + turn[2] + turn[3] < 4 * SPACED_COUNT) begin
      for (int s = 0; s < 4; s++) begin
        if (turn[s] < SPACED_COUNT && mix_next() % 100 >= SPACED_IDLE) begin
          script[s].push_back(flow_list[s][turn[s] % flow_list[s].size()]);
          turn[s] = turn[s] + 1;
        end
      end
      @(posedge clk);
    end
    while (script[0].size() + script[1].size() + script[2].size() + script[3].size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
  endtask

  task automatic hot_drain();
    int count;
    int hot_share;
    int hot_count;
    logic [7:0] hot [$];
    ahb_write(ADDR_CTRL, 32'd0);
    wait_cycles(40);
    count = 240 + mix_next() % 15;
    hot_share = 30 + mix_next() % 61;
    case (mix_next() % 4)
      0: hot_count = 1;
      1: hot_count = 2;
      2: hot_count = 8;
      default: hot_count = 2 * DEVICES;
    endcase
    for (int i = 0; i < hot_count; i++) begin
      hot.push_back(8'(mix_next() % FLOWS));
    end
    traffic(1, TRAFFIC_SCRIPT, 100);
    for (int i = 0; i < count; i++) begin
      if (mix_next() % 100 < hot_share) begin
        script[1].push_back(hot[mix_next() % hot_count]);
      end
      else begin
        script[1].push_back(8'(mix_next() % FLOWS));
      end
      wait_cycles(1 + (mix_next() % 100 < 20));
    end
    wait_cycles(40);
    ahb_write(ADDR_CTRL, 32'd1);
    drain(600);
  endtask

  // One rst_n pulse in mid-traffic
  task automatic rst_core_pulse(input logic pending_write);
    logic [31:0] value;

    // rst_n falls while a core-side access waits for the core
    fork
      if (pending_write) begin
        ahb_access(1'b1, bucket_addr(1, flow_list[1][0], FIELD_BURST), 32'h1234, 3'd2);
      end
      else begin
        ahb_access(1'b0, count_addr(1, flow_list[1][0]), 32'd0, 3'd2);
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        #0.37;
        rst_n = 1'b0;
      end
    join
    if (!ahb_error) begin
      bench_fail("core-side access pending when rst_n fell ended with OKAY, ERROR expected");
    end

    ahb_expect_error(1'b0, bucket_addr(2, 5, FIELD_BURST), 32'd0, 3'd2);
    ahb_expect_error(1'b1, bucket_addr(2, 5, FIELD_RATE), 32'd7, 3'd2);
    ahb_expect(ADDR_PORT_MAP, MAP_REVERSED);
    ahb_expect(ADDR_CREDITS, 32'h0C0C_0C0C);
    ahb_expect(ADDR_CTRL, 32'd1);
    ahb_read(ADDR_STATUS, value);
    if (value[0]) begin
      bench_fail("STATUS shows the core ready during rst_n");
    end
    wait_cycles(30);

    // Release, with an AHB access and an mc transfer in the first cycle after
    ahb_lock();
    @(posedge hclk);
    #0.41;
    rst_n = 1'b1;
    ahb_transfer(1'b0, count_addr(3, flow_list[3][0]), 32'd0, 3'd2);
    ahb_busy = 1'b0;
    if (!ahb_error && ahb_rdata !== 32'd0) begin
      bench_fail($sformatf("COUNT read in the first cycle after rst_n gave %08h", ahb_rdata));
    end
    wait_core_ready();

    // A write that failed must not come back after the reset
    expect_cleared();
    ahb_expect(bucket_addr(1, flow_list[1][0], FIELD_BURST), 32'd0);

    // Settings came back from the registers; tokens must be written again
    fill_buckets(AMPLE_BURST, AMPLE_RATE);
    wait_cycles(128 + 150);
    wait_cycles(400);
  endtask

  // One quiet rst_n pulse, counting the edges of clk from its end to mc0_ready
  task automatic ready_edges(input logic test, output int edges);
    test_mode = test;
    @(posedge clk);
    #0.29;
    rst_n = 1'b0;
    wait_cycles(8);
    #0.31;
    rst_n = 1'b1;
    edges = 0;
    while (mc_ready[0] !== 1'b1 && edges < 400) begin
      @(posedge clk);
      edges = edges + 1;
    end
    wait_core_ready();
    test_mode = 1'b0;
  endtask

  // rst_n alone, during traffic and during core-side accesses
  task automatic run_rst_core();
    int edges_functional;
    int edges_test;
    run_cycles = 16000;
    wbus_random = 1'b1;
    setup(128, MAP_REVERSED, 32'h0C0C_0C0C);
    for (int s = 0; s < 4; s++) begin
      flow_list[s].delete();
      for (int f = 0; f < 64; f++) begin
        flow_list[s].push_back(f[7:0]);
      end
    end
    credits_all(2, 0, 1'b0);
    traffic_all(TRAFFIC_RANDOM, 90);
    wait_cycles(300);
    rst_core_pulse(1'b0);
    rst_core_pulse(1'b1);
    drain(500);
    read_counts(2);

    // Test mode takes rst_n around the two synchronizer stages, so the core
    // leaves reset two edges sooner.
    ready_edges(1'b0, edges_functional);
    ready_edges(1'b1, edges_test);
    $display("rst_n end to mc0_ready: %0d edges of clk in functional mode, %0d in test mode", edges_functional, edges_test);
    if (edges_test != edges_functional - 2) begin
      bench_fail($sformatf("mc0_ready rose %0d edges after rst_n in test mode and %0d in functional mode, two fewer expected",
                           edges_test, edges_functional));
    end
  endtask

  // hresetn alone, during traffic and during core-side accesses
  task automatic run_rst_ahb();
    logic [31:0] value;
    int slice_x;
    int flow_x;
    int slice_y;
    int flow_y;
    run_cycles = 7000;
    wbus_random = 1'b1;
    setup(128, MAP_REVERSED, 32'h0C0C_0C0C);
    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_REVERSED, 16'hFFFF);
    end
    slice_x = 1;
    flow_x = flow_list[1][3];
    slice_y = 2;
    flow_y = flow_list[2][9];
    ahb_write(bucket_addr(slice_x, flow_x, FIELD_RATE), 32'h1_2345);
    ahb_write(bucket_addr(slice_y, flow_y, FIELD_RATE), 32'h2_3456);
    credits_all(2, 0, 1'b0);
    traffic_all(TRAFFIC_RANDOM, 90);
    wait_cycles(200);

    // A bucket read cut off by hresetn must not answer the first access after
    fork
      ahb_access(1'b0, bucket_addr(slice_x, flow_x, FIELD_RATE), 32'd0, 3'd2);
      begin
        @(posedge hclk);
        @(posedge hclk);
        @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
      end
    join
    if (!ahb_aborted) begin
      bench_fail("the bucket read finished before hresetn; the case was not exercised");
    end
    repeat (4) @(posedge hclk);
    ahb_lock();
    #0.1;
    hresetn = 1'b1;
    ahb_transfer(1'b0, bucket_addr(slice_y, flow_y, FIELD_RATE), 32'd0, 3'd2);
    ahb_busy = 1'b0;
    if (ahb_error || ahb_rdata !== 32'h2_3456) begin
      bench_fail($sformatf("first read after hresetn gave %08h (error %b), RATE of slice %0d flow %02h is 00023456",
                           ahb_rdata, ahb_error, slice_y, flow_y));
    end

    // Registers back at reset values, while the core keeps its own settings
    ahb_expect(ADDR_CTRL, 32'd0);
    ahb_expect(ADDR_PERIOD, 32'h400);
    ahb_expect(ADDR_PORT_MAP, MAP_DEFAULT);
    ahb_expect(ADDR_CREDITS, 32'h1010_1010);
    wait_cycles(300);

    // A bucket write cut off by hresetn once it has gone to the core still finishes there
    fork
      ahb_access(1'b1, bucket_addr(slice_x, flow_x, FIELD_BURST), 32'h3F_FFF0, 3'd2);
      begin
        repeat (5) @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
      end
    join
    // The first transfer after hresetn is a write that must land
    repeat (3) @(posedge hclk);
    ahb_lock();
    #0.1;
    hresetn = 1'b1;
    ahb_transfer(1'b1, ADDR_FILL_RATE, 32'h5_A5A5, 3'd2);
    ahb_busy = 1'b0;
    ahb_expect(ADDR_FILL_RATE, 32'h5_A5A5);
    wait_cycles(320);
    ahb_expect(bucket_addr(slice_x, flow_x, FIELD_BURST), 32'h3F_FFF0);

    // A bucket write right behind another, cut off by hresetn at each of the first edges of its data phase,
    // lands with the master's data or not at all, while the master in reset drives another value on the
    // bus. BURST is used because refills move TOKENS.
    for (int cut = 1; cut <= 4; cut++) begin
      ahb_write(bucket_addr(2, 8'h09, FIELD_TOKENS), 32'd1111);
      ahb_write(bucket_addr(2, 8'h09, FIELD_BURST), 32'd2222);
      ahb_write(bucket_addr(2, 8'h09, FIELD_RATE), 32'd3333);
      fork
        ahb_access(1'b1, bucket_addr(2, 8'h09, FIELD_BURST), 32'h3_F000, 3'd2);
        begin
          repeat (cut + 1) @(posedge hclk);
          #0.1;
          hresetn = 1'b0;
          #0.1;
          ahb_hwdata = 32'd340602;
        end
      join
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      repeat (40) @(posedge hclk);
      ahb_read(bucket_addr(2, 8'h09, FIELD_BURST), value);
      $display("write cut by hresetn at edge %0d of its data phase: BURST reads %0d", cut, value);
      if (value !== 32'd2222 && value !== 32'h3_F000) begin
        bench_fail($sformatf("BURST of slice 2 flow 09 reads %0d after a write cut by hresetn at edge %0d of its data phase, expected 2222 or %0d",
                             value, cut, 32'h3_F000));
      end
      wait_cycles(300);
    end

    // One write sends the whole set, now the reset values
    ahb_write(ADDR_CTRL, 32'd1);
    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_DEFAULT, 16'hFFFF);
    end
    wait_cycles(500);
    drain(600);
    read_counts(2);
  endtask

  // Three paced flows in every slice, whose bucket words share their banks
  // with flows that keep ample buckets. Each gets a backlog longer than its
  // bucket pays out over the window. It must release at its rate, and the
  // model holds it to its bucket. The third has a burst of one, so that
  // every refill grants it a single release and it never leaves in two
  // cycles in a row.
  localparam int PACED_FLOWS = 3;
  localparam int PACED_BACKLOG = 32;
  localparam int PACED_WINDOW = 1280;

  task automatic paced_flows();
    logic [7:0] paced [PACED_FLOWS];
    int paced_rate [PACED_FLOWS];
    int paced_burst [PACED_FLOWS];
    longint start [4][PACED_FLOWS];
    longint count;
    longint ticks;
    longint window_start;
    paced = '{8'h1C, 8'h4B, 8'h54};
    paced_rate = '{1, 2, 1};
    paced_burst = '{3, 5, 1};

    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < PACED_FLOWS; i++) begin
        ahb_write(bucket_addr(s, paced[i], FIELD_TOKENS), 32'd0);
        ahb_write(bucket_addr(s, paced[i], FIELD_RATE), paced_rate[i]);
        ahb_write(bucket_addr(s, paced[i], FIELD_BURST), paced_burst[i]);
      end
    end
    wait_cycles(128 + 150);

    window_start = cycle;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < PACED_FLOWS; i++) begin
        start[s][i] = u_model.flow_released[s][paced[i]];
        repeat (PACED_BACKLOG) script[s].push_back(paced[i]);
      end
      traffic(s, TRAFFIC_SCRIPT, 100);
    end
    wait_cycles(PACED_WINDOW / 2);
    for (int s = 0; s < 4; s++) begin
      read_bucket(s, paced[s % 2]);
    end
    while (cycle < window_start + PACED_WINDOW) begin
      @(posedge clk);
    end
    ticks = (cycle - window_start) / 128;

    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < PACED_FLOWS; i++) begin
        count = u_model.flow_released[s][paced[i]] - start[s][i];
        $display("ahb: slice %0d flow %02h at rate %0d, burst %0d released %0d over %0d ticks", s, paced[i],
                 paced_rate[i], paced_burst[i], count, ticks);
        if (count < paced_rate[i] * (ticks - 2) && count < PACED_BACKLOG) begin
          bench_fail($sformatf("flow %02h of slice %0d at rate %0d released only %0d over %0d ticks", paced[i], s,
                               paced_rate[i], count, ticks));
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < PACED_FLOWS; i++) begin
        ahb_write(bucket_addr(s, paced[i], FIELD_RATE), 32'd100);
        ahb_write(bucket_addr(s, paced[i], FIELD_BURST), 32'd100);
      end
    end
    drain(600);
  endtask

  // The four flows of one bucket word are refilled in the same cycle, so with
  // one token a tick each they become eligible together, and only the age
  // order inside their group of four tells their heads apart. Heads queued
  // three age steps apart, in rising and then falling flow order, must leave
  // oldest first at every tick. Each slice takes a logical device whose host
  // port no other slice uses here.
  localparam int WORD_ROUNDS = 8;
  localparam int WORD_SPACING = 24;

  task automatic word_order();
    logic [3:0] device [4];
    device = '{4'd5, 4'd6, 4'd7, 4'd0};
    ahb_write(ADDR_CTRL, 32'd0);
    wait_cycles(40);
    for (int round = 0; round < WORD_ROUNDS; round++) begin
      for (int i = 0; i < 4; i++) begin
        int group;
        group = (round < WORD_ROUNDS / 2) ? i : 3 - i;
        for (int s = 0; s < 4; s++) begin
          script[s].push_back({device[s], group[3:0]});
        end
        traffic_all(TRAFFIC_SCRIPT, 100);
        wait_cycles(WORD_SPACING);
      end
    end
    check_order = 1'b1;
    ahb_write(ADDR_CTRL, 32'd1);
    wait_cycles(WORD_ROUNDS * 128 + 100);
    drain(200);
    check_order = 1'b0;
  endtask

  // Registers, sizes, counters, credits and buckets
  // Shadowed writes in consecutive transfers, with no IDLE cycle between
  // them. first_end is the clk cycle at the edge that ends the first data
  // phase.
  task automatic ahb_write_run(input logic [15:0] addr [$], input logic [31:0] value [$], output longint first_end);
    ahb_lock();
    @(posedge hclk);
    #0.1;
    for (int i = 0; i <= addr.size(); i++) begin
      if (i < addr.size()) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= addr[i];
        ahb_hwrite <= 1'b1;
        ahb_hsize <= 3'd2;
      end
      else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
      if (i > 0) begin
        ahb_hwdata <= value[i - 1];
      end
      do begin
        ahb_edge();
      end while (!ahb_aborted && !ahb_seen_ready);
      if (i == 1) begin
        first_end = cycle;
      end
      if (i > 0 && (ahb_error || ahb_aborted)) begin
        bench_fail($sformatf("AHB write of %08h to %04h in a run of consecutive writes failed", value[i - 1], addr[i - 1]));
      end
    end
    ahb_busy = 1'b0;
  endtask

  // A shadowed write followed by writes of the other shadowed registers,
  // each with the value it holds, in every hclk cycle
  localparam int TRAILING_WRITES = 30;

  task automatic shadowed_run(input logic [15:0] first_addr, input logic [31:0] first_value,
                              input logic [31:0] port_map, output longint first_end);
    logic [15:0] addr [$];
    logic [31:0] value [$];
    addr.push_back(first_addr);
    value.push_back(first_value);
    for (int i = 0; i < TRAILING_WRITES; i++) begin
      case (i % 3)
        0: begin
          addr.push_back(first_addr == ADDR_CTRL ? ADDR_PORT_MAP : ADDR_CTRL);
          value.push_back(first_addr == ADDR_CTRL ? port_map : 32'd1);
        end
        1: begin
          addr.push_back(ADDR_PERIOD);
          value.push_back(32'd128);
        end
        default: begin
          addr.push_back(ADDR_CREDITS);
          value.push_back(32'h1010_1004);
        end
      endcase
    end
    for (int p = 0; p < 4; p++) begin
      release_times[p].delete();
    end
    collect_releases = 1'b1;
    ahb_write_run(addr, value, first_end);
    while (cycle < first_end + u_model.SHADOW_DELAY + u_model.ROUTE_SLACK) begin
      @(posedge clk);
    end
    collect_releases = 1'b0;
  endtask

  // Releases on a port later than the given cycle
  function automatic int releases_after(input int port, input longint after);
    int count;
    count = 0;
    foreach (release_times[port][i]) begin
      if (release_times[port][i] > after) begin
        count++;
      end
    end
    return count;
  endfunction

  // Slice 2 sends flow 2C, of logical device 2, in every cycle, and every
  // port returns each credit a cycle after its completion. Settings must be
  // in use 20 clk cycles after the first write of a run, so only what is
  // already in the crossbar or behind the search may leave later under the
  // old ones.
  localparam logic [31:0] MAP_DEVICE2_HOST3 = 32'hE4E4_E4F4;

  task automatic settings_behind_writes();
    longint written;
    longint settled;
    int late;

    credits_all(1, 0, 1'b0);
    flow_list[2].delete();
    flow_list[2].push_back(8'h2C);
    traffic(2, TRAFFIC_ROUND, 100);
    wait_cycles(100);

    // PORT_MAP moves logical device 2 to host3
    shadowed_run(ADDR_PORT_MAP, MAP_DEVICE2_HOST3, MAP_DEVICE2_HOST3, written);
    settled = written + u_model.SHADOW_DELAY;
    late = releases_after(2, settled);
    $display("ahb: PORT_MAP ahead of %0d writes: %0d releases on host2 after cycle %0d, %s", TRAILING_WRITES, late,
             settled - written, release_times[3].size() > 0 ? $sformatf("first on host3 at cycle %0d", release_times[3][0] - written)
                                                            : "none on host3");
    if (release_times[2].size() == late) begin
      bench_fail("flow 2C did not leave on host2 right after the PORT_MAP write; the case was not exercised");
    end
    if (late > u_model.UNSEEN_RELEASES) begin
      bench_fail($sformatf("flow 2C left %0d times on host2 more than %0d cycles after PORT_MAP sent it to host3",
                           late, u_model.SHADOW_DELAY));
    end
    if (release_times[3].size() == 0 || release_times[3][0] > settled + u_model.UNSEEN_RELEASES) begin
      bench_fail($sformatf("flow 2C did not leave on host3 within %0d cycles of the PORT_MAP write",
                           u_model.SHADOW_DELAY + u_model.UNSEEN_RELEASES));
    end

    // CTRL.ENABLE cleared stops the releases
    shadowed_run(ADDR_CTRL, 32'd0, MAP_DEVICE2_HOST3, written);
    settled = written + u_model.SHADOW_DELAY;
    late = releases_after(3, settled);
    $display("ahb: CTRL ahead of %0d writes: %0d releases after cycle %0d", TRAILING_WRITES, late, settled - written);
    if (late > u_model.UNSEEN_RELEASES) begin
      bench_fail($sformatf("slice 2 released %0d completions more than %0d cycles after CTRL.ENABLE was cleared",
                           late, u_model.SHADOW_DELAY));
    end

    traffic(2, TRAFFIC_IDLE, 0);
    ahb_write(ADDR_PORT_MAP, MAP_DEFAULT);
    ahb_write(ADDR_CTRL, 32'd1);
    drain(600);
    credits_all(2, 0, 1'b0);
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    int zero_flow [4];
    int slow_flow [4];
    int capped_flow [4];
    longint start_slow [4];
    longint start_capped [4];
    longint window_start;
    longint ticks;
    run_cycles = 20000;

    // Reset values
    power_up();
    ahb_expect(ADDR_ID, 32'h5252_5001);
    ahb_expect(ADDR_CTRL, 32'd0);
    ahb_expect(ADDR_PERIOD, 32'h400);
    ahb_expect(ADDR_PORT_MAP, MAP_DEFAULT);
    ahb_expect(ADDR_CREDITS, 32'h1010_1010);
    ahb_expect(ADDR_FILL_BURST, 32'd0);
    ahb_expect(ADDR_FILL_RATE, 32'd0);
    ahb_expect(ADDR_STATUS, 32'd0);
    wait_core_ready();
    ahb_expect(ADDR_STATUS, 32'd1);
    ahb_write(ADDR_PERIOD, 32'd128);
    ahb_write(ADDR_CREDITS, 32'h1010_1004);
    fill_buckets(AMPLE_BURST, AMPLE_RATE);
    ahb_write(ADDR_CTRL, 32'd1);
    wait_cycles(128 + 150);

    // Register map
    ahb_expect(ADDR_ID, 32'h5252_5001);
    ahb_expect(ADDR_CTRL, 32'd1);
    ahb_expect(ADDR_PERIOD, 32'd128);
    ahb_expect(ADDR_PORT_MAP, MAP_DEFAULT);
    ahb_expect(ADDR_CREDITS, 32'h1010_1004);
    ahb_expect(ADDR_FILL_BURST, AMPLE_BURST);
    ahb_expect(ADDR_FILL_RATE, AMPLE_RATE);
    ahb_write(ADDR_FILL_BURST, 32'hFFFF_FFFF);
    ahb_expect(ADDR_FILL_BURST, 32'h003F_FFFF);
    ahb_write(ADDR_FILL_RATE, 32'hFFFF_FFFF);
    ahb_expect(ADDR_FILL_RATE, 32'h000F_FFFF);
    ahb_write(ADDR_PERIOD, 32'd5);
    ahb_expect(ADDR_PERIOD, 32'd128);
    ahb_write(ADDR_PERIOD, 32'h0000_F0B4);
    ahb_expect(ADDR_PERIOD, 32'h0B4);
    ahb_write(ADDR_PERIOD, 32'd128);
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_expect(ADDR_ID, 32'h5252_5001);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_read(ADDR_STATUS, value);
    ahb_write(16'h0024, 32'hFFFF_FFFF);
    ahb_expect(16'h0024, 32'd0);
    ahb_expect(16'h3FFC, 32'd0);
    ahb_write(16'h9000, 32'hFFFF_FFFF);
    ahb_expect(16'h9000, 32'd0);
    ahb_expect(16'hFFFC, 32'd0);

    // Transfers of other sizes
    ahb_expect_error(1'b1, ADDR_FILL_BURST, 32'h1234, 3'd0);
    ahb_expect_error(1'b1, ADDR_FILL_BURST, 32'h1234, 3'd1);
    ahb_expect_error(1'b0, ADDR_ID, 32'd0, 3'd1);
    ahb_expect_error(1'b0, count_addr(0, 0), 32'd0, 3'd0);
    ahb_expect_error(1'b1, bucket_addr(1, 0, FIELD_RATE), 32'd3, 3'd3);
    ahb_expect(ADDR_FILL_BURST, 32'h003F_FFFF);

    $display("ahb: register map and transfer sizes checked at cycle %0d", cycle);
    settings_behind_writes();

    // Shaped buckets: zero rate, a slow rate, a burst below the rate
    for (int s = 0; s < 4; s++) begin
      zero_flow[s] = {s[3:0] + 4'd4, 4'd1};
      slow_flow[s] = {s[3:0], 4'd2};
      capped_flow[s] = {s[3:0] + 4'd4, 4'd3};
      ahb_write(bucket_addr(s, zero_flow[s], FIELD_RATE), 32'd0);
      ahb_write(bucket_addr(s, zero_flow[s], FIELD_BURST), 32'd8);
      ahb_write(bucket_addr(s, slow_flow[s], FIELD_RATE), 32'd3);
      ahb_write(bucket_addr(s, slow_flow[s], FIELD_BURST), 32'd6);
      ahb_write(bucket_addr(s, capped_flow[s], FIELD_RATE), 32'd1000);
      ahb_write(bucket_addr(s, capped_flow[s], FIELD_BURST), 32'd2);
    end
    wait_cycles(128 + 150);

    // Background traffic on the other flows, with host0 credits in bursts
    for (int s = 0; s < 4; s++) begin
      own_flows(s, MAP_DEFAULT, 16'hFFF0);
    end
    credits_all(2, 0, 1'b0);
    traffic_all(TRAFFIC_RANDOM, 30);
    fork
      begin
        for (int burst_count = 0; burst_count < 4; burst_count++) begin
          credits(0, 2, 0, 1'b1);
          wait_cycles(150);
          credits(0, 0, 0, 1'b0);
          wait_cycles(60);
        end
      end
    join_none

    // The zero-rate flow spends its burst, then only written tokens
    for (int s = 0; s < 4; s++) begin
      repeat (8) script[s].push_back(zero_flow[s]);
    end
    for (int s = 0; s < 4; s++) begin
      traffic(s, TRAFFIC_SCRIPT, 100);
    end
    wait_cycles(40);
    for (int s = 0; s < 4; s++) begin
      traffic(s, TRAFFIC_RANDOM, 30);
    end
    wait_cycles(200);
    for (int s = 0; s < 4; s++) begin
      if (u_model.flow_released[s][zero_flow[s]] != 8) begin
        bench_fail($sformatf("zero-rate flow %02h of slice %0d released %0d of its burst of 8", zero_flow[s], s,
                             u_model.flow_released[s][zero_flow[s]]));
      end
      ahb_write(bucket_addr(s, zero_flow[s], FIELD_TOKENS), 32'd5);
      read_bucket(s, zero_flow[s]);
    end

    // Backlogs of the shaped flows, longer than their buckets allow over the
    // window, read while they wait
    $display("ahb: zero-rate flows spent their burst, backlogs start at cycle %0d", cycle);
    window_start = cycle;
    for (int s = 0; s < 4; s++) begin
      repeat (9) script[s].push_back(zero_flow[s]);
      repeat (60) script[s].push_back(slow_flow[s]);
      repeat (60) script[s].push_back(capped_flow[s]);
      start_slow[s] = u_model.flow_released[s][slow_flow[s]];
      start_capped[s] = u_model.flow_released[s][capped_flow[s]];
      traffic(s, TRAFFIC_SCRIPT, 100);
    end
    wait_cycles(140);
    for (int s = 0; s < 4; s++) begin
      traffic(s, TRAFFIC_RANDOM, 30);
    end
    for (int s = 0; s < 4; s++) begin
      read_bucket(s, slow_flow[s]);
      read_bucket(s, capped_flow[s]);
      ahb_read(count_addr(s, slow_flow[s]), value);
      ahb_read(count_addr(s, flow_list[s][$urandom_range(flow_list[s].size() - 1, 0)]), value);
      ahb_expect(ADDR_PORT_MAP, MAP_DEFAULT);
    end
    while (cycle < window_start + 1600) begin
      @(posedge clk);
    end
    ticks = (cycle - window_start) / 128;

    // At least every tick but the first and last must have paid out
    for (int s = 0; s < 4; s++) begin
      longint slow;
      longint capped;
      slow = u_model.flow_released[s][slow_flow[s]] - start_slow[s];
      capped = u_model.flow_released[s][capped_flow[s]] - start_capped[s];
      $display("ahb: slice %0d over %0d ticks released zero-rate %0d, rate-3 %0d, burst-2 %0d", s, ticks,
               u_model.flow_released[s][zero_flow[s]], slow, capped);
      if (u_model.flow_released[s][zero_flow[s]] != 13) begin
        bench_fail($sformatf("zero-rate flow of slice %0d released %0d, its burst and 5 written tokens make 13", s,
                             u_model.flow_released[s][zero_flow[s]]));
      end
      if (slow < 3 * (ticks - 2) && slow < 60) begin
        bench_fail($sformatf("rate-3 flow of slice %0d released only %0d over %0d ticks", s, slow, ticks));
      end
      if (capped < 2 * (ticks - 2) && capped < 60) begin
        bench_fail($sformatf("burst-2 flow of slice %0d released only %0d over %0d ticks", s, capped, ticks));
      end
    end

    // Let the shaped flows go, then drain
    for (int s = 0; s < 4; s++) begin
      ahb_write(bucket_addr(s, zero_flow[s], FIELD_RATE), 32'd100);
      ahb_write(bucket_addr(s, slow_flow[s], FIELD_RATE), 32'd100);
      ahb_write(bucket_addr(s, slow_flow[s], FIELD_BURST), 32'd100);
      ahb_write(bucket_addr(s, capped_flow[s], FIELD_BURST), 32'd100);
    end
    credits_all(1, 0, 1'b0);
    drain(1500);
    read_counts(2);
    $display("ahb: shaped flows drained at cycle %0d", cycle);
    paced_flows();

    // One token a tick for every flow of every slice, four completions
    // queued for each: every flow's allowance must pay out, and no more
    fill_buckets(1, 1);
    wait_cycles(128 + 150);

    // fill values read back
    for (int s = 0; s < 4; s++) begin
      read_bucket(s, (s * 37 + 11) % FLOWS);
    end
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 4; s++) begin
        repeat (4) begin
          for (int f = 0; f < 64; f++) begin
            script[s].push_back(8'((round * 64 + f) % FLOWS));
          end
        end
      end
      traffic_all(TRAFFIC_SCRIPT, 100);
      wait_cycles(260);
      drain(1200);
    end
    $display("ahb: every flow paid one token a tick by cycle %0d", cycle);
    word_order();
    $display("ahb: flows of one bucket word left oldest first by cycle %0d", cycle);

    // Core-side accesses during rst_n get ERROR and change nothing
    #0.29;
    rst_n = 1'b0;
    wait_cycles(10);
    ahb_expect_error(1'b1, bucket_addr(0, 3, FIELD_TOKENS), 32'd77, 3'd2);
    ahb_expect_error(1'b0, count_addr(3, 3), 32'd0, 3'd2);
    ahb_expect_error(1'b1, ADDR_FILL, 32'd1, 3'd2);
    ahb_expect(ADDR_FILL_BURST, 32'd1);
    #0.31;
    rst_n = 1'b1;
    wait_core_ready();
    ahb_expect(bucket_addr(0, 3, FIELD_TOKENS), 32'd0);
  endtask

  task automatic run_bist(input logic fault_expected);
    string fault_path;
    longint deadline;
    run_cycles = fault_expected ? 5000 : 8000;
    if (fault_expected && !$value$plusargs("mem_fault=%s", fault_path)) begin
      bench_fail("mbist_fault needs +mem_fault=<macro instance>");
      return;
    end
    if (fault_expected) begin
      power_up();
      wait_core_ready();
    end
    else begin
      setup(128, MAP_DEFAULT, 32'h1010_1010);
      for (int s = 0; s < 4; s++) begin
        own_flows(s, MAP_DEFAULT, 16'hFFFF);
      end
      credits_all(2, 0, 1'b0);
      traffic_all(TRAFFIC_RANDOM, 80);
      wait_cycles(200);
      drain(300);

      // Completions queued when BIST starts are lost
      ahb_write(ADDR_CTRL, 32'd0);
      wait_cycles(80);
      for (int s = 0; s < 4; s++) begin
        repeat (8) script[s].push_back(flow_list[s][$urandom_range(flow_list[s].size() - 1, 0)]);
      end
      traffic_all(TRAFFIC_SCRIPT, 100);
      wait_cycles(40);
    end

    #0.17;
    mbist_start = 1'b1;
    wait_cycles(10);
    #0.23;
    mbist_start = 1'b0;
    deadline = cycle + 4000;
    while (mbist_done !== 1'b1 && cycle < deadline) begin
      @(posedge clk);
    end
    if (mbist_done !== 1'b1) begin
      bench_fail("mbist_done never rose");
      return;
    end
    $display("memory BIST finished at cycle %0d, mbist_fail %b", cycle, mbist_fail);
    if (fault_expected && mbist_fail !== 1'b1) begin
      bench_fail($sformatf("BIST passed with a stuck bit in %s", fault_path));
    end
    if (!fault_expected && mbist_fail !== 1'b0) begin
      bench_fail("BIST failed on fault-free macros");
    end
    wait_cycles(20);
    wait_core_ready();
    if (fault_expected) begin
      return;
    end
    expect_cleared();

    // Pacing again once the buckets are written
    fill_buckets(AMPLE_BURST, AMPLE_RATE);
    ahb_write(ADDR_CTRL, 32'd1);
    wait_cycles(128 + 150);
    traffic_all(TRAFFIC_RANDOM, 80);
    wait_cycles(300);
    drain(400);
    read_counts(1);

    // rst_n clears mbist_done
    #0.13;
    rst_n = 1'b0;
    wait_cycles(5);
    if (mbist_done !== 1'b0) begin
      bench_fail("mbist_done still high during rst_n");
    end
    #0.21;
    rst_n = 1'b1;
    wait_cycles(20);
  endtask

  initial begin
    cycle = 0;
    ahb_busy = 1'b0;
    ahb_background = 1'b0;
    check_order = 1'b0;
    collect_releases = 1'b0;
    alternating = 1'b0;
    wbus_random = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 80'd0;
    mbist_start = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    mc_valid = 4'd0;
    host_credit = 4'd0;
    wbus_in_valid = 4'd0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    for (int s = 0; s < 4; s++) begin
      mc_data[s] = 512'd0;
      mc_tag[s] = 16'd0;
      mc_flow[s] = 8'd0;
      wbus_in_data[s] = 600'd0;
      traffic_mode[s] = TRAFFIC_IDLE;
      traffic_load[s] = 0;
      round_index[s] = 0;
      offered[s] = 0;
      credit_delay[s] = 2;
      credit_gap[s] = 0;
      credit_hold[s] = 1'b0;
      credit_last[s] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "virus";
    end

    case (test_name)
      "virus": run_virus();
      "sustained": run_sustained();
      "latency": run_latency();
      "contend": run_contend();
      "nearfull": run_nearfull();
      "rst_core": run_rst_core();
      "rst_ahb": run_rst_ahb();
      "ahb": run_ahb();
      "mbist": run_bist(1'b0);
      "mbist_fault": run_bist(1'b1);
      default: bench_fail($sformatf("no run named %s", test_name));
    endcase
    end_run();
  end

endmodule
