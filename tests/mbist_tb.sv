// Memory BIST on one wrapper of each kind, with an optional injected fault
`timescale 1ns/1ps
module mbist_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg start = 1'b0;
  integer errors = 0;
  reg expect_fail;
  reg [8*256-1:0] fault_path;

  always #0.5 clk = ~clk;

  wire busy;
  wire done;
  wire fail;
  wire bist_en;
  wire bist_ce;
  wire bist_we;
  wire [6:0] bist_addr;
  wire bist_data;
  wire bist_check;
  wire [2:0] bist_error;

  rrp_mbist #(.NUM(3)) dut (
    .clk(clk), .rst_n(rst_n), .start(start), .busy(busy), .done(done), .fail(fail),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_error(bist_error)
  );

  // functional ports, idle unless a check drives them
  reg sp_ce = 1'b0;
  reg sp_we = 1'b0;
  reg [5:0] sp_addr = 6'd0;
  reg [255:0] sp_wdata = 256'd0;
  wire [255:0] sp_rdata;
  reg rf_ren = 1'b0;
  reg [6:0] rf_raddr = 7'd0;
  reg rf_wen = 1'b0;
  reg [6:0] rf_waddr = 7'd0;
  reg [63:0] rf_wdata = 64'd0;
  reg [63:0] rf_wmask = 64'd0;
  wire [63:0] rf128_rdata;
  wire [63:0] rf64_rdata;

  rrp_mem_sp64x256 u_sp (
    .clk(clk), .ce(sp_ce), .we(sp_we), .addr(sp_addr), .wdata(sp_wdata), .rdata(sp_rdata),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_error(bist_error[0])
  );

  rrp_mem_rf128x64 u_rf128 (
    .clk(clk), .ren(rf_ren), .raddr(rf_raddr), .rdata(rf128_rdata),
    .wen(rf_wen), .waddr(rf_waddr), .wdata(rf_wdata), .wmask(rf_wmask),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_error(bist_error[1])
  );

  rrp_mem_rf64x64 u_rf64 (
    .clk(clk), .ren(rf_ren), .raddr(rf_raddr[5:0]), .rdata(rf64_rdata),
    .wen(rf_wen), .waddr(rf_waddr[5:0]), .wdata(rf_wdata), .wmask(rf_wmask),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_check(bist_check), .bist_error(bist_error[2])
  );

  // operation count and order of the march
  integer ops = 0;
  integer writes = 0;
  integer checked_reads = 0;
  integer down_steps = 0;
  integer busy_cycles = 0;
  reg [6:0] previous_addr = 7'd0;

  always @(posedge clk) begin
    busy_cycles <= busy_cycles + busy;
    if (bist_en && bist_ce) begin
      ops <= ops + 1;
      writes <= writes + bist_we;
      checked_reads <= checked_reads + (!bist_we && bist_check);
      if (bist_addr == previous_addr - 7'd1 && previous_addr != 7'd0) begin
        down_steps <= down_steps + 1;
      end
      previous_addr <= bist_addr;
    end
  end

  task automatic run_bist(input integer run);
    integer wait_cycles;
    begin
      busy_cycles = 0;
      ops = 0;
      writes = 0;
      checked_reads = 0;
      down_steps = 0;
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      if (!busy || done) begin
        $display("ERROR run %0d: busy %b done %b in the cycle after start", run, busy, done);
        errors = errors + 1;
      end

      // a second start while busy is ignored
      repeat (100) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      wait_cycles = 0;
      while (busy) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 5000) begin
          $display("BENCH FAIL");
          $error("run %0d: BIST never ended", run);
          $finish;
        end
      end
      if (!done) begin
        $display("ERROR run %0d: done low when busy fell", run);
        errors = errors + 1;
      end
      $display("run %0d: %0d busy cycles, %0d operations, %0d writes, %0d checked reads, fail %b",
               run, busy_cycles, ops, writes, checked_reads, fail);
      if (ops != 1280 || writes != 640 || checked_reads != 640) begin
        $display("ERROR run %0d: March C- over 128 words has 1280 operations, 640 of them writes", run);
        errors = errors + 1;
      end
      if (down_steps != 254) begin
        $display("ERROR run %0d: %0d downward steps, expected 254", run, down_steps);
        errors = errors + 1;
      end
      if (busy_cycles != 1282) begin
        $display("ERROR run %0d: busy for %0d cycles, expected 1282", run, busy_cycles);
        errors = errors + 1;
      end
      if (fail !== expect_fail) begin
        $display("ERROR run %0d: fail %b, expected %b", run, fail, expect_fail);
        errors = errors + 1;
      end

      // done and fail hold until the next start
      repeat (20) @(negedge clk);
      if (!done || fail !== expect_fail) begin
        $display("ERROR run %0d: done or fail did not hold", run);
        errors = errors + 1;
      end
    end
  endtask

  // functional access through the wrappers after BIST
  task automatic check_functional;
    begin
      @(negedge clk);
      sp_ce = 1'b1;
      sp_we = 1'b1;
      sp_addr = 6'd5;
      sp_wdata = {8{32'hA5C3_0F1E}};
      rf_wen = 1'b1;
      rf_waddr = 7'd5;
      rf_wdata = 64'hFFFF_FFFF_FFFF_FFFF;
      rf_wmask = 64'h0000_FFFF_0000_FFFF;
      @(negedge clk);
      sp_we = 1'b0;
      rf_wdata = 64'd0;
      rf_wmask = 64'hFFFF_FFFF_FFFF_FFFF;
      rf_ren = 1'b1;
      rf_raddr = 7'd5;
      @(negedge clk);
      sp_ce = 1'b0;
      rf_wen = 1'b0;
      if (sp_rdata !== {8{32'hA5C3_0F1E}}) begin
        $display("ERROR single-port read %h", sp_rdata[31:0]);
        errors = errors + 1;
      end
      if (rf128_rdata !== 64'h0000_FFFF_0000_FFFF || rf64_rdata !== 64'h0000_FFFF_0000_FFFF) begin
        $display("ERROR register file read during a write of the same word %h %h", rf128_rdata, rf64_rdata);
        errors = errors + 1;
      end
      @(negedge clk);
      rf_ren = 1'b0;
      if (rf128_rdata !== 64'd0 || rf64_rdata !== 64'd0) begin
        $display("ERROR register file read after the write %h %h", rf128_rdata, rf64_rdata);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    fault_path = 0;
    expect_fail = $value$plusargs("mem_fault=%s", fault_path);
    if (expect_fail) begin
      $display("fault in %0s", fault_path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy || done || fail || bist_en) begin
      $display("ERROR BIST outputs not idle after reset");
      errors = errors + 1;
    end

    run_bist(1);
    run_bist(2);

    // reset clears done and fail
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (done || fail) begin
      $display("ERROR reset left done %b fail %b", done, fail);
      errors = errors + 1;
    end

    if (!expect_fail) begin
      check_functional;
    end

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
    #20000;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
