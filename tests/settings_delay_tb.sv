// rrp_regs alone: every PORT_MAP write of a random mix of back-to-back and spaced writes must reach the core in time
`timescale 1ns/1ps
module settings_delay_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real HCLK_PERIOD = 2.5;
  localparam int WRITES = 4000;
  localparam int DELAY_LIMIT = 20;
  localparam logic [15:0] ADDR_PORT_MAP = 16'h000C;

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
  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [31:0] ahb_hwdata = 32'd0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire cfg_enable;
  wire [11:0] cfg_refill_period;
  wire [31:0] cfg_port_map;
  wire [31:0] cfg_host_credits;
  wire [3:0] bkt_req;
  wire [1:0] bkt_op;
  wire [7:0] bkt_flow;
  wire [1:0] bkt_field;
  wire [63:0] bkt_wdata;
  wire [3:0] count_req;
  wire [7:0] count_flow;

  rrp_regs dut (
    .hclk(hclk), .hresetn(hresetn),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .clk(clk), .rst_n(rst_n), .bist_busy(1'b0), .slice_ready(4'hF), .counter_ready(4'hF),
    .mbist_done(1'b0), .mbist_fail(1'b0),
    .cfg_enable(cfg_enable), .cfg_refill_period(cfg_refill_period), .cfg_port_map(cfg_port_map),
    .cfg_host_credits(cfg_host_credits),
    .bkt_req(bkt_req), .bkt_op(bkt_op), .bkt_flow(bkt_flow), .bkt_field(bkt_field), .bkt_wdata(bkt_wdata),
    .bkt_ack(4'h0), .bkt_rdata(128'd0),
    .count_req(count_req), .count_flow(count_flow), .count_ack(4'h0), .count_rdata(128'd0)
  );

  // Write n stores n in PORT_MAP, so the core holds write n or a later one once its map is n or more.
  longint clk_edges = 0;
  longint written_at [int];
  int written = 0;
  int taken = 0;
  int delay_low = 1000;
  int delay_high = 0;
  int failures = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge clk) begin
    #0.05;
    while (taken < written && cfg_port_map >= taken + 1 && cfg_port_map <= WRITES) begin
      int delay;
      taken++;
      delay = clk_edges - written_at[taken];
      if (delay < delay_low) delay_low = delay;
      if (delay > delay_high) delay_high = delay;
      if (delay > DELAY_LIMIT) begin
        failures++;
        if (failures <= 5) begin
          $display("SETTINGS DELAY FAIL: write %0d reached the core %0d clk cycles after its last edge", taken, delay);
        end
      end
    end
  end

  // AHB master: address phases with 0 to 3 idle cycles between them, now and then 25
  initial begin
    int next_write;
    int data_of;
    repeat (10) @(posedge clk);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    @(posedge hclk);
    #0.1;
    next_write = 0;
    data_of = 0;
    for (int c = 0, n = 0; n < WRITES || data_of != 0; c++) begin
      ahb_hwdata = data_of;
      if (c == next_write && n < WRITES) begin
        n++;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = ADDR_PORT_MAP;
        ahb_hwrite = 1'b1;
        next_write = c + 1 + (($urandom_range(9, 0) == 0) ? 25 : $urandom_range(3, 0));
      end
      else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      @(posedge hclk);
      if (data_of != 0) begin
        written_at[data_of] = clk_edges;
        written = data_of;
      end
      data_of = ahb_hsel ? n : 0;
      #0.1;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (100) @(posedge clk);

    $display("%0d of %0d writes reached the core, %0d to %0d clk cycles after their last edge", taken, written,
             delay_low, delay_high);
    if (taken == WRITES && failures == 0) begin
      $display("SETTINGS DELAY PASS: every write within %0d clk cycles", DELAY_LIMIT);
      $finish;
    end
    $display("SETTINGS DELAY FAIL: %0d writes late, %0d never taken", failures, written - taken);
    $fatal(1, "shadowed settings reached the core late");
  end

endmodule
