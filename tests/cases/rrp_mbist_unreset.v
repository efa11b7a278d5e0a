// Bad case for the reset check: run_done and run_fail are left out of the reset
// March C- memory BIST controller for the macros of one level.
// A start pulse walks the six elements {up w0} {up r0,w1} {up r1,w0}
// {down r0,w1} {down r1,w0} {up r0} over 128 addresses, one operation per
// cycle, on a bus that every wrapper of the level shares. Each wrapper skips
// addresses beyond its depth and reports a wrong read a cycle later, and any
// such report sets fail for the run.
module rrp_mbist #(
  parameter NUM = 13
) (
  input clk,
  input rst_n,
  input start,
  output busy,
  output done,
  output fail,
  output bist_en,
  output bist_ce,
  output bist_we,
  output [6:0] bist_addr,
  output bist_data,
  output bist_check,
  input [NUM-1:0] bist_error
);

  reg run_busy;
  reg run_done;
  reg run_fail;
  reg [2:0] march_element;
  reg op_ce;
  reg op_we;
  reg [6:0] op_addr;
  reg op_data;
  reg op_check;
  reg read_pending;
  reg [NUM-1:0] error_seen;

  // next operation
  wire element_two_ops;
  wire element_down;
  wire last_address;
  wire [2:0] next_element;
  wire next_down;
  wire read_then_write;
  wire finish_issue;
  wire finish_run;
  wire [6:0] step_addr;

  assign element_two_ops = (march_element != 3'd0) & (march_element != 3'd5);
  assign element_down = (march_element == 3'd3) | (march_element == 3'd4);
  assign last_address = element_down ? (op_addr == 7'd0) : (op_addr == 7'd127);
  assign read_then_write = element_two_ops & ~op_we;
  assign next_element = march_element + 3'd1;
  assign next_down = (next_element == 3'd3) | (next_element == 3'd4);
  assign finish_issue = op_ce & ~read_then_write & last_address & (march_element == 3'd5);
  assign step_addr = element_down ? (op_addr - 7'd1) : (op_addr + 7'd1);

  // The last read's error reaches error_seen two cycles after it was issued,
  // so the run ends once the bus is idle and no read is outstanding.
  assign finish_run = run_busy & ~op_ce & ~read_pending;

  // operation sequencer
  always @(posedge clk) begin
    if (!rst_n) begin
      run_busy <= 1'b0;
      march_element <= 3'd0;
      op_ce <= 1'b0;
      op_we <= 1'b0;
      op_addr <= 7'd0;
      op_data <= 1'b0;
      op_check <= 1'b0;
    end
    else if (start & ~run_busy) begin
      run_busy <= 1'b1;
      march_element <= 3'd0;
      op_ce <= 1'b1;
      op_we <= 1'b1;
      op_addr <= 7'd0;
      op_data <= 1'b0;
      op_check <= 1'b0;
    end
    else if (finish_run) begin
      run_busy <= 1'b0;
    end
    else if (finish_issue) begin
      op_ce <= 1'b0;
      op_check <= 1'b0;
    end
    else if (op_ce & read_then_write) begin
      op_we <= 1'b1;
      op_data <= (march_element == 3'd1) | (march_element == 3'd3);
      op_check <= 1'b0;
    end
    else if (op_ce & ~last_address) begin
      op_addr <= step_addr;
      op_we <= (march_element == 3'd0);
      op_data <= (march_element == 3'd2) | (march_element == 3'd4);
      op_check <= (march_element != 3'd0);
    end
    else if (op_ce) begin
      march_element <= next_element;
      op_addr <= next_down ? 7'd127 : 7'd0;
      op_we <= 1'b0;
      op_data <= (next_element == 3'd2) | (next_element == 3'd4);
      op_check <= 1'b1;
    end
  end

  // read results
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      error_seen <= {NUM{1'b0}};
    end
    else begin
      read_pending <= op_ce & ~op_we & op_check;
      error_seen <= bist_error & {NUM{read_pending}};
    end
  end

  // status
  always @(posedge clk) begin
    if (start & ~run_busy) begin
      run_done <= 1'b0;
      run_fail <= 1'b0;
    end
    else begin
      run_done <= run_done | finish_run;
      run_fail <= run_fail | (|error_seen);
    end
  end

  assign busy = run_busy;
  assign done = run_done;
  assign fail = run_fail;
  assign bist_en = run_busy;
  assign bist_ce = op_ce;
  assign bist_we = op_we;
  assign bist_addr = op_addr;
  assign bist_data = op_data;
  assign bist_check = op_check;

endmodule
