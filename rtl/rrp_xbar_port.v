// One host port of the crossbar: round-robin arbiter, output register and
// credit count. The arbiter takes one of the queue heads that want this port,
// starting after the slice it served last, and only while the port is open.
// The port is open while the completions on their way to the host stay below
// the credit limit, counted from registered credit returns.
module rrp_xbar_port #(
  parameter WIDTH = 536
) (
  input clk,
  input rst_n,
  input flush,
  input scan_en,
  input [7:0] credit_limit,
  input [3:0] request,
  input [4*WIDTH-1:0] head_bundle,
  output [3:0] grant,
  output host_valid,
  output [WIDTH-1:0] host_bundle,
  input host_credit
);

  // round robin
  // last_grant marks the slice served last, one-hot over slices 0 to 2 and
  // all zero for slice 3, so that slice 0 comes first after a reset.
  reg [2:0] last_grant;
  reg port_open;
  wire [3:0] after_last;
  wire [3:0] request_after;
  wire [3:0] pick_after;
  wire [3:0] pick_any;
  wire [3:0] pick;

  assign after_last[0] = 1'b0;
  assign after_last[1] = last_grant[0];
  assign after_last[2] = last_grant[0] | last_grant[1];
  assign after_last[3] = last_grant[0] | last_grant[1] | last_grant[2];
  assign request_after = request & after_last;

  assign pick_after[0] = request_after[0];
  assign pick_after[1] = request_after[1] & ~request_after[0];
  assign pick_after[2] = request_after[2] & ~|request_after[1:0];
  assign pick_after[3] = request_after[3] & ~|request_after[2:0];

  assign pick_any[0] = request[0];
  assign pick_any[1] = request[1] & ~request[0];
  assign pick_any[2] = request[2] & ~|request[1:0];
  assign pick_any[3] = request[3] & ~|request[2:0];

  assign pick = (|request_after) ? pick_after : pick_any;
  assign grant = pick & {4{port_open}};

  wire load;

  assign load = |grant;

  always @(posedge clk) begin
    if (!rst_n | flush) begin
      last_grant <= 3'd0;
    end
    else if (load) begin
      last_grant <= grant[2:0];
    end
  end

  // output register
  reg valid_q;
  reg [WIDTH-1:0] bundle_q;
  reg [WIDTH-1:0] granted_bundle;
  wire host_clock;
  integer s;

  always @(*) begin
    granted_bundle = {WIDTH{1'b0}};
    for (s = 0; s < 4; s = s + 1) begin
      granted_bundle = granted_bundle | (head_bundle[s*WIDTH +: WIDTH] & {WIDTH{grant[s]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n | flush) begin
      valid_q <= 1'b0;
    end
    else begin
      valid_q <= load;
    end
  end

  rrp_clock_gate u_host_gate (
    .clk(clk),
    .en(load),
    .test_en(scan_en),
    .gclk(host_clock)
  );

  always @(posedge host_clock) begin
    bundle_q <= granted_bundle;
  end

  // credit count
  // The credit pin is registered, so the count runs one cycle behind the
  // port: count_late holds the outstanding completions of the previous
  // cycle, and a credit that finds it at zero is dropped. The port is opened
  // for the next cycle only if the count could not reach the limit even
  // with this cycle's and the next completion, so the two most recent
  // credits are not yet counted.
  reg credit_q;
  reg valid_late;
  reg [7:0] count_late;
  wire credit_taken;
  wire [7:0] count_late_next;

  assign credit_taken = credit_q & (count_late != 8'd0);
  assign count_late_next = count_late + {7'd0, valid_late} - {7'd0, credit_taken};

  // The count can move by -1 to +3 before the next cycle, so each step is
  // compared with the limit in parallel and the step picks one. The limit
  // and the limit less one, two and three are registered here, which keeps
  // both the adders and the wire from the register block off the path to
  // port_open. A new limit therefore acts one cycle later.
  reg [7:0] limit_q;
  reg [7:0] limit_less_one;
  reg [7:0] limit_less_two;
  reg [7:0] limit_less_three;
  reg [2:0] limit_above;
  wire below_less_one;
  wire below_same;
  wire below_plus_one;
  wire below_plus_two;
  wire below_plus_three;
  reg open_when_idle;
  reg open_after_load;

  always @(posedge clk) begin
    limit_q <= credit_limit;
    limit_less_one <= credit_limit - 8'd1;
    limit_less_two <= credit_limit - 8'd2;
    limit_less_three <= credit_limit - 8'd3;
    limit_above[0] <= credit_limit > 8'd0;
    limit_above[1] <= credit_limit > 8'd1;
    limit_above[2] <= credit_limit > 8'd2;
  end

  assign below_less_one = count_late <= limit_q;
  assign below_same = count_late < limit_q;
  assign below_plus_one = limit_above[0] & (count_late < limit_less_one);
  assign below_plus_two = limit_above[1] & (count_late < limit_less_two);
  assign below_plus_three = limit_above[2] & (count_late < limit_less_three);

  always @(*) begin
    case ({valid_late, valid_q, credit_taken})
      3'b001: begin
        open_when_idle = below_less_one;
        open_after_load = below_same;
      end
      3'b000, 3'b011, 3'b101: begin
        open_when_idle = below_same;
        open_after_load = below_plus_one;
      end
      3'b010, 3'b100, 3'b111: begin
        open_when_idle = below_plus_one;
        open_after_load = below_plus_two;
      end
      default: begin
        open_when_idle = below_plus_two;
        open_after_load = below_plus_three;
      end
    endcase
  end

  // The count is cleared by the core reset alone: it follows the host's
  // buffer, which a BIST run does not empty.
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      valid_late <= 1'b0;
      count_late <= 8'd0;
      port_open <= 1'b0;
    end
    else begin
      credit_q <= host_credit;
      valid_late <= valid_q;
      count_late <= count_late_next;
      port_open <= load ? open_after_load : open_when_idle;
    end
  end

  assign host_valid = valid_q;
  assign host_bundle = bundle_q;

endmodule
