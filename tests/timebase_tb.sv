// Refill tick spacing, and the core reset synchronizer's release
`timescale 1ns/1ps
module timebase_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [11:0] period = 12'd0;
  reg raw_rst_n = 1'b0;
  reg test_mode = 1'b0;
  wire tick;
  wire core_rst_n;
  integer errors = 0;
  integer cycle = 0;
  integer last_tick = 0;
  integer spacing = 0;
  integer ticks = 0;

  always #0.5 clk = ~clk;

  rrp_timebase dut (
    .clk(clk), .rst_n(rst_n), .period(period), .tick(tick)
  );

  rrp_reset_sync u_reset_sync (
    .clk(clk), .rst_n_in(raw_rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tick) begin
      spacing <= cycle - last_tick;
      last_tick <= cycle;
      ticks <= ticks + 1;
    end
  end

  // wait until spacing holds the latest tick
  task automatic wait_tick;
    begin
      @(posedge tick);
      @(posedge clk);
      @(negedge clk);
    end
  endtask

  // spacing of the ticks after the first
  task automatic expect_spacing(input [11:0] new_period, input integer cycles);
    integer count;
    begin
      @(negedge clk);
      period = new_period;
      wait_tick;
      wait_tick;
      for (count = 0; count < 3; count = count + 1) begin
        wait_tick;
        if (spacing != cycles) begin
          $display("ERROR period %0d: ticks %0d cycles apart, expected %0d", new_period, spacing, cycles);
          errors = errors + 1;
        end
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    if (tick !== 1'b0) begin
      $display("ERROR tick %b in reset", tick);
      errors = errors + 1;
    end
    // first tick 128 cycles after the first edge out of reset
    rst_n = 1'b1;
    last_tick = cycle;
    wait_tick;
    if (spacing != 128) begin
      $display("ERROR first tick %0d cycles after reset, expected 128", spacing);
      errors = errors + 1;
    end

    expect_spacing(12'd0, 128);
    expect_spacing(12'd127, 128);
    expect_spacing(12'd128, 128);
    expect_spacing(12'd129, 129);
    expect_spacing(12'd1024, 1024);
    expect_spacing(12'd4095, 4095);

    // a shorter period ends a longer interval at once
    wait_tick;
    repeat (600) @(negedge clk);
    period = 12'd200;
    wait_tick;
    if (spacing < 600 || spacing > 603) begin
      $display("ERROR tick %0d cycles after the last, expected about 601", spacing);
      errors = errors + 1;
    end

    // tick is one cycle wide
    @(posedge tick);
    @(negedge clk);
    @(negedge clk);
    if (tick) begin
      $display("ERROR tick wider than one cycle");
      errors = errors + 1;
    end

    // reset synchronizer: asserted at once, released on the second edge
    #0.2;
    if (core_rst_n !== 1'b0) begin
      $display("ERROR synchronized reset %b while the pin is low", core_rst_n);
      errors = errors + 1;
    end
    @(negedge clk);
    raw_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (core_rst_n !== 1'b0) begin
      $display("ERROR synchronized reset released after one edge");
      errors = errors + 1;
    end
    @(posedge clk);
    #0.1;
    if (core_rst_n !== 1'b1) begin
      $display("ERROR synchronized reset not released after two edges");
      errors = errors + 1;
    end
    #0.2;
    raw_rst_n = 1'b0;
    #0.01;
    if (core_rst_n !== 1'b0) begin
      $display("ERROR synchronized reset not asserted with the pin");
      errors = errors + 1;
    end
    test_mode = 1'b1;
    #0.1;
    raw_rst_n = 1'b1;
    #0.01;
    if (core_rst_n !== 1'b1) begin
      $display("ERROR test mode does not pass the reset pin through");
      errors = errors + 1;
    end

    $display("%0d ticks, %0d errors", ticks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #60000;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
