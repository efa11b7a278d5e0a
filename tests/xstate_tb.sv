// Four-state reset check of rrp_top: no control output is unknown during or after reset
`timescale 1ns/1ps
module xstate_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real HCLK_PERIOD = 2.5;
  localparam integer RESET_CYCLES = 8;
  localparam integer HRESET_CYCLES = 4;
  localparam integer IDLE_CYCLES = 300;

  // clocks and resets
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // test and BIST, functional mode
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [79:0] scan_in = 80'd0;
  reg mbist_start = 1'b0;
  wire [79:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  // memory controllers, write bus and host ports, all idle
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

  // AHB master idle: no transfer, bus ready
  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = 32'd0;
  reg ahb_hready = 1'b1;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

`define CHANNEL(c) \
    .mc``c``_valid(mc_valid[c]), .mc``c``_data(mc_data[c]), .mc``c``_tag(mc_tag[c]), \
    .mc``c``_flow(mc_flow[c]), .mc``c``_ready(mc_ready[c]), \
    .wbus``c``_in_valid(wbus_in_valid[c]), .wbus``c``_in_data(wbus_in_data[c]), \
    .wbus``c``_out_valid(wbus_out_valid[c]), .wbus``c``_out_data(wbus_out_data[c]), \
    .host``c``_valid(host_valid[c]), .host``c``_data(host_data[c]), .host``c``_tag(host_tag[c]), \
    .host``c``_flow(host_flow[c]), .host``c``_credit(host_credit[c]),

  rrp_top dut (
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

  // Data buses are left out: host<p>_data, _tag and _flow count only with host<p>_valid,
  // wbus<c>_out_data only with wbus<c>_out_valid, and ahb_hrdata only in a read's data phase.
  integer failures = 0;
  integer checks = 0;
  string reported [string];

  task automatic expect_known(input string name, input bit unknown, input string phase);
    checks++;
    if (unknown) begin
      failures++;
      if (!reported.exists(name)) begin
        reported[name] = phase;
        $error("%s is unknown %s, at %0t", name, phase, $realtime);
      end
    end
  endtask

  task automatic check_core(input string phase);
    for (int c = 0; c < 4; c++) begin
      expect_known($sformatf("mc%0d_ready", c), $isunknown(mc_ready[c]), phase);
      expect_known($sformatf("host%0d_valid", c), $isunknown(host_valid[c]), phase);
      expect_known($sformatf("wbus%0d_out_valid", c), $isunknown(wbus_out_valid[c]), phase);
    end
    expect_known("mbist_done", $isunknown(mbist_done), phase);
    expect_known("mbist_fail", $isunknown(mbist_fail), phase);
    expect_known("scan_out", $isunknown(scan_out), phase);
  endtask

  task automatic check_ahb(input string phase);
    expect_known("ahb_hreadyout", $isunknown(ahb_hreadyout), phase);
    expect_known("ahb_hresp", $isunknown(ahb_hresp), phase);
  endtask

  // Outputs are sampled on the falling edge, half a cycle after the registers load.
  // rst_n is low from time 0 with clk running and rises after RESET_CYCLES edges, more
  // than the four that the interface asks for. hresetn rises just after an hclk edge.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_core("in reset");
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      check_core("after reset");
    end
  end

  initial begin
    repeat (HRESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    check_ahb("in reset");
    @(posedge hclk);
    #(HCLK_PERIOD / 10) hresetn = 1'b1;
    forever begin
      @(negedge hclk);
      check_ahb("after reset");
    end
  end

  initial begin
    #(CLK_PERIOD * (RESET_CYCLES + IDLE_CYCLES + 2));
    $display("at the end: mc_ready %b, host_valid %b, wbus_out_valid %b, mbist_done %b, mbist_fail %b, ahb_hreadyout %b, ahb_hresp %b",
             mc_ready, host_valid, wbus_out_valid, mbist_done, mbist_fail, ahb_hreadyout, ahb_hresp);
    if (failures == 0 && checks > 0) begin
      $display("XSTATE PASS: %0d checks of the control outputs over %0d clk cycles after reset, none unknown",
               checks, IDLE_CYCLES);
      $finish;
    end
    $display("XSTATE FAIL: %0d of %0d checks found an unknown control output (%0d outputs)",
             failures, checks, reported.num());
    $fatal(1, "unknown control outputs after reset");
  end

endmodule
