// Refill tick every max(period, 128) clk cycles
module rrp_timebase (
  input clk,
  input rst_n,
  input [11:0] period,
  output tick
);

  reg [11:0] interval_last;
  reg [11:0] count;
  reg tick_out;

  // Register the clamped period minus one, to keep the compare short. A new
  // period then takes effect a cycle late, and a count already past a
  // shorter period ends the interval at once.
  always @(posedge clk) begin
    if (!rst_n) begin
      interval_last <= 12'd127;
    end
    else if (period[11:7] == 5'd0) begin
      interval_last <= 12'd127;
    end
    else begin
      interval_last <= period - 12'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 12'd0;
      tick_out <= 1'b0;
    end
    else if (count >= interval_last) begin
      count <= 12'd0;
      tick_out <= 1'b1;
    end
    else begin
      count <= count + 12'd1;
      tick_out <= 1'b0;
    end
  end

  assign tick = tick_out;

endmodule
