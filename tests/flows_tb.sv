// rrp_top at FLOWS = 256: buckets, fill and a completion of the upper eight logical devices
`timescale 1ns/1ps
module flows_tb;

  localparam int FLOWS = 256;
  localparam real CLK_PERIOD = 0.833;
  localparam real HCLK_PERIOD = 2.5;
  localparam int LATENCY_BOUND = 14;
  localparam int PERIOD = 128;

  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_PERIOD = 16'h0008;
  localparam logic [15:0] ADDR_PORT_MAP = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_FILL_BURST = 16'h0018;
  localparam logic [15:0] ADDR_FILL_RATE = 16'h001C;
  localparam logic [15:0] ADDR_FILL = 16'h0020;

  // logical device 9 on host port 3, every other device on port 0
  localparam logic [31:0] DEVICE9_MAP = 32'h000C_0000;
  localparam int DEVICE9_PORT = 3;

  // flows of the upper devices whose fields are read after the fill
  localparam logic [7:0] UPPER_SAMPLE [4] = '{8'h80, 8'h95, 8'hC1, 8'hFF};

  // clocks and resets
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [79:0] scan_in = 80'd0;
  reg mbist_start = 1'b0;
  wire [79:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  reg [3:0] mc_valid = 4'd0;
  reg [511:0] mc_data [0:3];
  reg [15:0] mc_tag [0:3];
  reg [7:0] mc_flow [0:3];
  wire [3:0] mc_ready;
  reg [3:0] wbus_in_valid = 4'd0;
  reg [599:0] wbus_in_data [0:3];
  wire [3:0] wbus_out_valid;
  wire [599:0] wbus_out_data [0:3];
  wire [3:0] host_valid;
  wire [511:0] host_data [0:3];
  wire [15:0] host_tag [0:3];
  wire [7:0] host_flow [0:3];
  reg [3:0] host_credit = 4'd0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      mc_data[c] = '0;
      mc_tag[c] = '0;
      mc_flow[c] = '0;
      wbus_in_data[c] = '0;
    end
  end

  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = 32'd0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

`define CHANNEL(c) \
    .mc``c``_valid(mc_valid[c]), .mc``c``_data(mc_data[c]), .mc``c``_tag(mc_tag[c]), \
    .mc``c``_flow(mc_flow[c]), .mc``c``_ready(mc_ready[c]), \
    .wbus``c``_in_valid(wbus_in_valid[c]), .wbus``c``_in_data(wbus_in_data[c]), \
    .wbus``c``_out_valid(wbus_out_valid[c]), .wbus``c``_out_data(wbus_out_data[c]), \
    .host``c``_valid(host_valid[c]), .host``c``_data(host_data[c]), .host``c``_tag(host_tag[c]), \
    .host``c``_flow(host_flow[c]), .host``c``_credit(host_credit[c]),

  rrp_top #(.FLOWS(FLOWS)) dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .mbist_start(mbist_start), .mbist_done(mbist_done), .mbist_fail(mbist_fail),
    `CHANNEL(0)
    `CHANNEL(1)
    `CHANNEL(2)
    `CHANNEL(3)
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp)
  );

`undef CHANNEL

  // results
  int failures = 0;
  int checks = 0;

  task automatic expect_value(input string what, input longint seen, input longint expected);
    checks++;
    if (seen != expected) begin
      failures++;
      $display("FAIL: %s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected);
    end
  endtask

  // AHB master: drives 100 ps after an edge and samples the slave half a cycle before the next
  logic [31:0] read_data;
  logic read_error;
  int wait_states;

  task automatic ahb_data_phase();
    wait_states = 0;
    forever begin
      @(negedge hclk);
      read_data = ahb_hrdata;
      read_error = (ahb_hresp === 1'b1);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      wait_states++;
    end
    @(posedge hclk);
    #0.1;
  endtask

  // wait states by kind of core-side access
  int wait_low [string];
  int wait_high [string];

  task automatic note_waits(input logic write, input logic [15:0] addr);
    string kind;
    kind = (addr == ADDR_FILL && write) ? "FILL"
         : (addr[15:12] == 4'h8 && !write) ? "COUNT"
         : (addr[15:14] == 2'b01 && !(write && addr[3:2] == 2'd3)) ? (write ? "bucket write" : "bucket read")
         : "";
    if (kind != "" && !read_error) begin
      if (!wait_low.exists(kind) || wait_states < wait_low[kind]) wait_low[kind] = wait_states;
      if (!wait_high.exists(kind) || wait_states > wait_high[kind]) wait_high[kind] = wait_states;
    end
  endtask

  task automatic ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] value);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    ahb_data_phase();
    note_waits(write, addr);
    if (read_error) begin
      failures++;
      $display("FAIL: AHB %s of %04h got ERROR", write ? "write" : "read", addr);
    end
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] value);
    ahb_access(1'b1, addr, value);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] value);
    ahb_access(1'b0, addr, 32'd0);
    value = read_data;
  endtask

  function automatic logic [15:0] bucket_addr(input int s, input int f, input int field);
    return 16'h4000 + 16'(s) * 16'h1000 + 16'(f) * 16'h10 + 16'(field) * 16'h4;
  endfunction

  function automatic logic [15:0] count_addr(input int s, input int f);
    return 16'h8000 + 16'(s) * 16'h400 + 16'(f) * 16'h4;
  endfunction

  task automatic expect_field(input int s, input int f, input int field, input longint expected);
    logic [31:0] value;
    string names [4] = '{"TOKENS", "BURST", "RATE", "ALLOW"};
    ahb_read(bucket_addr(s, f, field), value);
    expect_value($sformatf("%s of slice %0d flow %02h", names[field], s, f), value, expected);
  endtask

  // A refill moves the tokens into the allowance, so their sum is what the fill gave. The sum counts only
  // when the allowance reads the same before and after the tokens, with no refill in between.
  task automatic expect_filled(input int s, input int f, input longint burst);
    logic [31:0] tokens;
    logic [31:0] allowance;
    logic [31:0] allowance_after;
    ahb_read(bucket_addr(s, f, 3), allowance_after);
    do begin
      allowance = allowance_after;
      ahb_read(bucket_addr(s, f, 0), tokens);
      ahb_read(bucket_addr(s, f, 3), allowance_after);
    end while (allowance_after != allowance);
    expect_value($sformatf("TOKENS + ALLOW of slice %0d flow %02h", s, f), tokens + allowance, burst);
  endtask

  // Host ports return each credit in the cycle after the completion
  always @(posedge clk) begin
    host_credit <= host_valid;
  end

  // Completion of flow 0x95 on mc0 and where it leaves
  localparam logic [7:0] UPPER_FLOW = 8'h95;
  localparam logic [15:0] UPPER_TAG = 16'hC95A;
  localparam logic [511:0] UPPER_DATA = {16{32'h9500_C95A}};
  longint taken_at = -1;
  longint left_at = -1;
  int left_port = -1;
  int departures = 0;

  always @(posedge clk) begin
    if (mc_valid[0] && mc_ready[0]) begin
      taken_at = cycle;
    end
    for (int p = 0; p < 4; p++) begin
      if (host_valid[p] === 1'b1) begin
        departures++;
        if (host_tag[p] == UPPER_TAG && host_flow[p] == UPPER_FLOW && host_data[p] == UPPER_DATA) begin
          left_at = cycle - 1;
          left_port = p;
        end
        else begin
          failures++;
          $display("FAIL: host%0d carries flow %02h tag %04h, which was never sent", p, host_flow[p], host_tag[p]);
        end
      end
    end
  end

  task automatic send_upper_completion();
    @(posedge clk);
    #0.1;
    mc_valid[0] = 1'b1;
    mc_flow[0] = UPPER_FLOW;
    mc_tag[0] = UPPER_TAG;
    mc_data[0] = UPPER_DATA;
    do begin
      @(posedge clk);
    end while (mc_ready[0] !== 1'b1);
    #0.1;
    mc_valid[0] = 1'b0;
  endtask

  // sequence
  logic [31:0] value;
  longint deadline;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets, then the core's bucket clear
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    value = 32'd0;
    deadline = cycle + 2000;
    while (!value[0] && cycle < deadline) begin
      repeat (20) @(posedge clk);
      ahb_read(ADDR_STATUS, value);
    end
    expect_value("STATUS[0]", value[0], 1);

    // 1. bucket fields of flows below and above 0x80 read back as written
    ahb_write(16'h4C14, 32'd63);
    expect_field(0, 8'hC1, 1, 63);
    ahb_write(bucket_addr(0, 8'h41, 1), 32'd41);
    expect_field(0, 8'h41, 1, 41);
    ahb_write(bucket_addr(3, 8'hFF, 2), 32'h5_5555);
    expect_field(3, 8'hFF, 2, 32'h5_5555);
    ahb_write(bucket_addr(2, 8'h80, 0), 32'h12_3456);
    expect_field(2, 8'h80, 0, 32'h12_3456);

    // 2. the fill reaches every flow of the upper devices
    ahb_write(ADDR_FILL_BURST, 32'd777);
    ahb_write(ADDR_FILL_RATE, 32'd55);
    ahb_write(ADDR_FILL, 32'd1);
    for (int s = 0; s < 4; s++) begin
      foreach (UPPER_SAMPLE[i]) begin
        expect_field(s, UPPER_SAMPLE[i], 1, 777);
        expect_field(s, UPPER_SAMPLE[i], 2, 55);
        expect_filled(s, UPPER_SAMPLE[i], 777);
      end
    end

    // 3. a completion of flow 0x95 leaves on the port of logical device 9 within the bound
    ahb_write(ADDR_PERIOD, PERIOD);
    ahb_write(ADDR_PORT_MAP, DEVICE9_MAP);
    ahb_write(ADDR_FILL_BURST, 32'h3F_FFFF);
    ahb_write(ADDR_FILL_RATE, 32'hF_FFFF);
    ahb_write(ADDR_FILL, 32'd1);
    repeat (2 * PERIOD + 100) @(posedge clk);
    ahb_write(ADDR_CTRL, 32'd1);
    repeat (40) @(posedge clk);
    send_upper_completion();
    repeat (4 * LATENCY_BOUND) @(posedge clk);
    checks++;
    if (left_at < 0) begin
      failures++;
      $display("FAIL: the completion of flow %02h taken at cycle %0d never left on a host port", UPPER_FLOW, taken_at);
    end
    else begin
      $display("flow %02h taken at cycle %0d, on host%0d after edge %0d: latency %0d", UPPER_FLOW, taken_at,
               left_port, left_at, left_at - taken_at);
      expect_value("host port of flow 95", left_port, DEVICE9_PORT);
      checks++;
      if (left_at - taken_at > LATENCY_BOUND) begin
        failures++;
        $display("FAIL: latency %0d is above %0d", left_at - taken_at, LATENCY_BOUND);
      end
    end
    expect_value("completions on the host ports", departures, 1);
    ahb_read(count_addr(0, UPPER_FLOW), value);
    expect_value("COUNT of slice 0 flow 95", value, 1);

    foreach (wait_low[kind]) begin
      $display("AHB wait states, %s: %0d to %0d", kind, wait_low[kind], wait_high[kind]);
    end
    if (failures == 0 && checks > 0) begin
      $display("FLOWS PASS: %0d checks at FLOWS = %0d", checks, FLOWS);
      $finish;
    end
    $display("FLOWS FAIL: %0d of %0d checks at FLOWS = %0d", failures, checks, FLOWS);
    $fatal(1, "FLOWS = %0d bench failed", FLOWS);
  end

  // watchdog
  initial begin
    #50us;
    $display("FLOWS FAIL: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

endmodule
