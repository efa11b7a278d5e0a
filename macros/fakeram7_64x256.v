// Simulation model of the fakeram7_64x256 macro, from its LEF pins and Liberty
module fakeram7_64x256 (
  input clk,
  input ce_in,
  input we_in,
  input [5:0] addr_in,
  input [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:63];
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

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
    end
    else if (^{ce_in, we_in, addr_in} === 1'bx) begin
      // An unknown enable or address may have read, written or done nothing,
      // and an unknown write address may have hit any word.
      if (we_in !== 1'b1) begin
        rd_out <= {256{1'bx}};
      end
      if (we_in !== 1'b0 && ^addr_in === 1'bx) begin
        for (word = 0; word < 64; word = word + 1) begin
          memory[word] <= {256{1'bx}};
        end
      end
      else if (we_in !== 1'b0) begin
        memory[addr_in] <= {256{1'bx}};
      end
    end
    else if (we_in) begin
      memory[addr_in] <= wd_in;
    end
    else begin
      rd_out <= memory[addr_in];
      if (stuck_bit && addr_in == 6'd0) begin
        rd_out[0] <= 1'b0;
      end
    end
  end

endmodule
