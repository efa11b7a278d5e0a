// Ports of the kit cells and macros that the RTL instantiates

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

module INVx1_ASAP7_75t_R (input A, output Y);
endmodule

module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
endmodule

module fakeram7_64x256 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [255:0] wd_in,
                        output [255:0] rd_out);
endmodule

module fakeregfile_128x64 (input wclk, input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out,
                           input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule

module fakeregfile_64x64 (input wclk, input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out,
                          input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule

module AND2x2_ASAP7_75t_R (input A, input B, output Y);
endmodule

module AO21x1_ASAP7_75t_R (input A1, input A2, input B, output Y);
endmodule
