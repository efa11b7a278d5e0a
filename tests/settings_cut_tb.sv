// Four-state run of rrp_top: hresetn unknown at the edge that ends a PORT_MAP write
`timescale 1ns/1ps
module settings_cut_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real HCLK_PERIOD = 2.5;

  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_PERIOD = 16'h0008;
  localparam logic [15:0] ADDR_PORT_MAP = 16'h000C;
  localparam logic [15:0] ADDR_CREDITS = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;

  // the set before the cut write, and the set with it
  localparam logic [76:0] OLD_SET = {1'b1, 12'd512, 32'h1B1B_1B1B, 32'h0C0C_0C0C};
  localparam logic [76:0] NEW_SET = {1'b1, 12'd512, 32'h4E4E_4E4E, 32'h0C0C_0C0C};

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

  // AHB master: drives 100 ps after an edge and samples the slave half a cycle before the next
  logic [31:0] read_data;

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
    forever begin
      @(negedge hclk);
      read_data = ahb_hrdata;
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
    end
    @(posedge hclk);
    #0.1;
  endtask

  function automatic logic [15:0] bucket_addr(input int s, input int f, input int field);
    return 16'h4000 + 16'(s) * 16'h1000 + 16'(f) * 16'h10 + 16'(field) * 16'h4;
  endfunction

  // what the core uses, and what the channels hold across hresetn
  wire [76:0] core_set = {dut.cfg_enable, dut.cfg_refill_period, dut.cfg_port_map, dut.cfg_host_credits};
  wire [1:0] shadow_request = dut.u_regs.shadow_req_q;
  wire [153:0] shadow_words = {dut.u_regs.shadow_data_b, dut.u_regs.shadow_data_a};
  wire access_request = dut.u_regs.access_req_q;
  wire [55:0] access_words = {dut.u_regs.access_kind, dut.u_regs.access_slice, dut.u_regs.access_flow,
                              dut.u_regs.access_field, dut.u_regs.access_value};

  int failures = 0;
  int checks = 0;
  logic watching = 1'b0;
  string reported [string];

  task automatic expect_known(input string name, input bit unknown);
    checks++;
    if (unknown) begin
      failures++;
      if (!reported.exists(name)) begin
        reported[name] = name;
        $error("%s is unknown at %0t", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      expect_known("the core's settings", $isunknown(core_set));
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      expect_known("a settings request", $isunknown(shadow_request));
      expect_known("the settings held for the core", $isunknown(shadow_words));
      expect_known("the access request", $isunknown(access_request));
      expect_known("the access held for the core", $isunknown(access_words));
    end
  end

  logic [31:0] status;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets, then the core
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    status = 32'd0;
    repeat (100) begin
      if (!status[0]) begin
        repeat (20) @(posedge clk);
        ahb_access(1'b0, ADDR_STATUS, 32'd0);
        status = read_data;
      end
    end

    // both settings channels and the access channel used once, then the old set in the core
    ahb_access(1'b1, ADDR_PORT_MAP, 32'h4E4E_4E4E);
    repeat (30) @(posedge clk);
    ahb_access(1'b1, ADDR_PERIOD, OLD_SET[75:64]);
    ahb_access(1'b1, ADDR_CREDITS, OLD_SET[31:0]);
    ahb_access(1'b1, ADDR_CTRL, OLD_SET[76]);
    ahb_access(1'b1, bucket_addr(1, 5, 1), 32'd100);
    ahb_access(1'b1, ADDR_PORT_MAP, OLD_SET[63:32]);
    repeat (60) @(posedge clk);
    if (core_set !== OLD_SET) begin
      failures++;
      $display("SETTINGS FAIL: the core holds %h before the cut, expected %h", core_set, OLD_SET);
    end
    watching = 1'b1;

    // The write of the new map ends at an edge where hresetn is unknown, as if it fell within the setup
    // window, and hresetn is low from then on for four edges.
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_PORT_MAP;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = NEW_SET[63:32];
    #(HCLK_PERIOD - 0.15);
    hresetn = 1'bx;
    @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    ahb_hwdata = 32'hDEAD_BEEF;
    repeat (4) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (200) @(posedge clk);

    $display("the core holds %h after the cut (old %h, new %h)", core_set, OLD_SET, NEW_SET);
    checks++;
    if (core_set !== OLD_SET && core_set !== NEW_SET) begin
      failures++;
      $display("SETTINGS FAIL: the core took a set that no write held");
    end
    if (failures == 0 && checks > 0) begin
      $display("SETTINGS PASS: %0d checks, the channels and the core's settings stay known and whole", checks);
      $finish;
    end
    $display("SETTINGS FAIL: %0d of %0d checks", failures, checks);
    $fatal(1, "a cut settings write left the core or a channel unknown");
  end

  initial begin
    #40us;
    $display("SETTINGS FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
