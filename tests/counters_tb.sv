// Release counters under back-to-back carries, with reads during traffic
`timescale 1ns/1ps
module counters_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg inc_valid = 1'b0;
  reg [7:0] inc_flow = 8'd0;
  reg rd_req = 1'b0;
  reg [7:0] rd_flow = 8'd0;
  wire ready;
  wire rd_ack;
  wire [31:0] rd_data;
  wire bist_error;
  reg [31:0] expected [0:255];
  reg traffic_done = 1'b0;
  integer errors = 0;
  integer reads = 0;
  integer flow;
  integer step;

  always #0.5 clk = ~clk;

  rrp_counters #(
    .FLOWS(256)
  ) dut (
    .clk(clk), .rst_n(rst_n), .ready(ready),
    .inc_valid(inc_valid), .inc_flow(inc_flow),
    .rd_req(rd_req), .rd_flow(rd_flow), .rd_ack(rd_ack), .rd_data(rd_data),
    .bist_en(1'b0), .bist_ce(1'b0), .bist_we(1'b0), .bist_addr(7'd0),
    .bist_data(1'b0), .bist_check(1'b0), .bist_error(bist_error)
  );

  // reference counts
  always @(posedge clk) begin
    if (rst_n && inc_valid) begin
      expected[inc_flow] <= expected[inc_flow] + 32'd1;
    end
  end

  // An exact read must match the reference. A read during traffic must lie
  // between the count two cycles before the request and the count at the
  // acknowledge, because increments pass an input register first.
  task automatic read_counter(input [7:0] read_flow, input exact);
    reg [31:0] lowest;
    integer wait_cycles;
    begin
      @(negedge clk);
      rd_req = 1'b1;
      rd_flow = read_flow;
      lowest = expected[read_flow] - 32'd2;
      wait_cycles = 0;
      @(posedge clk);
      while (!rd_ack) begin
        @(posedge clk);
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 1000) begin
          $display("BENCH FAIL");
          $error("read of flow %0d never acknowledged", read_flow);
          $finish;
        end
      end
      reads = reads + 1;
      if (exact && rd_data !== expected[read_flow]) begin
        $display("ERROR flow %0d read %0d, expected %0d", read_flow, rd_data, expected[read_flow]);
        errors = errors + 1;
      end
      if (!exact && rd_data - lowest > expected[read_flow] - lowest) begin
        $display("ERROR flow %0d read %0d, outside %0d to %0d", read_flow, rd_data, lowest, expected[read_flow]);
        errors = errors + 1;
      end
      @(negedge clk);
      rd_req = 1'b0;
      rd_flow = 8'hxx;
    end
  endtask

  // increments
  initial begin
    for (flow = 0; flow < 256; flow = flow + 1) begin
      expected[flow] = 32'd0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every flow here carries once in 96 cycles: flows 254 and 255 (word 127)
    // one cycle apart and before the clear reaches their word, flows 0 and 1
    // (word 0) and flows 2 and 3 (word 1) two cycles apart.
    for (step = 0; step < 600; step = step + 1) begin
      @(negedge clk);
      inc_valid = 1'b1;
      case (step % 6)
        0: inc_flow = 8'd254;
        1: inc_flow = 8'd255;
        2: inc_flow = 8'd0;
        3: inc_flow = 8'd2;
        4: inc_flow = 8'd1;
        default: inc_flow = 8'd3;
      endcase
    end

    // random traffic, half of it on eight flows of four words
    for (step = 0; step < 20000; step = step + 1) begin
      @(negedge clk);
      inc_valid = ($urandom % 10) != 0;
      inc_flow = ($urandom % 2) != 0 ? 8'd200 + 8'($urandom % 8) : 8'($urandom);
    end
    @(negedge clk);
    inc_valid = 1'b0;
    traffic_done = 1'b1;
  end

  // reads
  initial begin
    wait (rst_n);
    @(negedge clk);
    if (ready) begin
      $display("ERROR ready before the clear");
      errors = errors + 1;
    end
    wait (ready);
    while (!traffic_done) begin
      read_counter(($urandom % 2) != 0 ? 8'd200 + 8'($urandom % 8) : 8'($urandom), 1'b0);
    end
    repeat (10) @(negedge clk);
    for (flow = 0; flow < 256; flow = flow + 1) begin
      read_counter(8'(flow), 1'b1);
    end
    $display("%0d reads, %0d errors", reads, errors);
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
    #100000;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
