// Simulation model of the fakeregfile_128x64 macro, from its LEF pins and Liberty
module fakeregfile_128x64 (
  input wclk,
  input rclk,
  input ren_in,
  input [6:0] raddr_in,
  output reg [63:0] rdata_out,
  input wen_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  reg [63:0] memory [0:127];
  reg stuck_bit;
  reg [8*256-1:0] fault_path;
  reg [8*256-1:0] own_path;
  integer word;

  // A flattened netlist renames the instances on the way (u_data_store becomes u_u_data_store in the gate
  // simulation), so paths are compared without their u_ prefixes, backslashes and spaces.
  function [8*256-1:0] plain_path(input [8*256-1:0] path);
    integer index;
    reg skip;
    reg [7:0] char;
    begin
      plain_path = 0;
      skip = 1'b0;
      for (index = 255; index >= 0; index = index - 1) begin
        char = path[8*index +: 8];
        if (skip) begin
          skip = 1'b0;
        end
        else if (char == "u" && index > 0 && path[8*(index - 1) +: 8] == "_") begin
          skip = 1'b1;
        end
        else if (char != 8'd0 && char != "\\" && char != " ") begin
          plain_path = {plain_path[8*255-1:0], char};
        end
      end
    end
  endfunction

  // fault injection by instance path
  initial begin
    stuck_bit = 1'b0;
    fault_path = 0;
    $sformat(own_path, "%m");
    if ($value$plusargs("mem_fault=%s", fault_path)) begin
      stuck_bit = (plain_path(fault_path) == plain_path(own_path));
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'b0) begin
    end
    else if (^{ren_in, raddr_in} === 1'bx) begin
      rdata_out <= {64{1'bx}};
    end
    else begin
      rdata_out <= memory[raddr_in];
      if (stuck_bit && raddr_in == 7'd0) begin
        rdata_out[0] <= 1'b0;
      end
    end
  end

  // write port, bit by bit under the mask
  always @(posedge wclk) begin
    if (wen_in === 1'b0) begin
    end
    else if (^waddr_in === 1'bx) begin
      for (word = 0; word < 128; word = word + 1) begin
        memory[word] <= memory[word] ^ (wmask_in & {64{1'bx}});
      end
    end
    else if (wen_in !== 1'b1) begin
      memory[waddr_in] <= memory[waddr_in] ^ (wmask_in & {64{1'bx}});
    end
    else begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
