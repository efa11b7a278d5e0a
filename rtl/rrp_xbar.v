// 4x4 crossbar from the slices' releases to the host ports.
// Each slice feeds its own credit-fed queue, and each host port arbitrates
// round robin among the queue heads that map to it. A completion that leaves
// the slice's output register at edge m is in the queue head at m+1 and, with
// its port free, in the host output register at m+2.
module rrp_xbar #(
  parameter DEPTH = 6
) (
  input clk,
  input rst_n,
  input bist_busy,
  input scan_en,
  input [31:0] port_map,
  input [31:0] host_credits,
  input [3:0] rel_valid,
  input [2047:0] rel_data,
  input [63:0] rel_tag,
  input [31:0] rel_flow,
  output [3:0] rel_credit,
  output [15:0] port_busy,
  output [3:0] host_valid,
  output [2047:0] host_data,
  output [63:0] host_tag,
  output [31:0] host_flow,
  input [3:0] host_credit
);

  localparam WIDTH = 536;

  // The queues and output registers empty while the core is in reset or a
  // BIST run holds it, like the slices on the other side of the credits.
  wire flush;
  wire queue_rst_n;

  assign flush = bist_busy;
  assign queue_rst_n = rst_n & ~bist_busy;

  genvar s;
  genvar p;

  // slice queues
  wire [3:0] head_valid;
  wire [15:0] head_port;
  wire [4*WIDTH-1:0] head_bundle;
  wire [15:0] grant;
  wire [3:0] pop;

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_queue
      assign pop[s] = grant[s] | grant[4+s] | grant[8+s] | grant[12+s];

      rrp_xbar_fifo #(
        .DEPTH(DEPTH),
        .WIDTH(WIDTH)
      ) u_fifo (
        .clk(clk),
        .rst_n(queue_rst_n),
        .scan_en(scan_en),
        .port_map(port_map),
        .in_valid(rel_valid[s]),
        .in_bundle({rel_data[512*s +: 512], rel_tag[16*s +: 16], rel_flow[8*s +: 8]}),
        .pop(pop[s]),
        .head_valid(head_valid[s]),
        .head_port(head_port[4*s +: 4]),
        .head_bundle(head_bundle[WIDTH*s +: WIDTH]),
        .credit(rel_credit[s]),
        .port_busy(port_busy[4*s +: 4])
      );
    end
  endgenerate

  // host ports
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_port
      wire [3:0] request;
      wire [WIDTH-1:0] bundle;

      assign request[0] = head_valid[0] & head_port[p];
      assign request[1] = head_valid[1] & head_port[4+p];
      assign request[2] = head_valid[2] & head_port[8+p];
      assign request[3] = head_valid[3] & head_port[12+p];

      rrp_xbar_port #(
        .WIDTH(WIDTH)
      ) u_port (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .scan_en(scan_en),
        .credit_limit(host_credits[8*p +: 8]),
        .request(request),
        .head_bundle(head_bundle),
        .grant(grant[4*p +: 4]),
        .host_valid(host_valid[p]),
        .host_bundle(bundle),
        .host_credit(host_credit[p])
      );

      assign host_data[512*p +: 512] = bundle[WIDTH-1:24];
      assign host_tag[16*p +: 16] = bundle[23:8];
      assign host_flow[8*p +: 8] = bundle[7:0];
    end
  endgenerate

endmodule
