// Crossbar input queue of one slice.
// A completion from the slice goes straight into the head register when the
// queue is empty, else into the slot under the write pointer. The head is what
// the host port arbiters see. When a port takes it, the oldest slot (or the
// incoming completion) moves up and one credit goes back to the slice.
module rrp_xbar_fifo #(
  parameter DEPTH = 6,
  parameter WIDTH = 536
) (
  input clk,
  input rst_n,
  input scan_en,
  input [31:0] port_map,
  input in_valid,
  input [WIDTH-1:0] in_bundle,
  input pop,
  output head_valid,
  output [3:0] head_port,
  output [WIDTH-1:0] head_bundle,
  output credit,
  output [3:0] port_busy
);

  // The head register is one of the DEPTH entries that the slice's credits cover.
  localparam SLOTS = DEPTH - 1;

  genvar e;

  // host port of the incoming completion, from its logical device
  wire [3:0] in_device;
  wire [1:0] in_port_index;
  reg [3:0] in_port;

  assign in_device = in_bundle[7:4];
  assign in_port_index = port_map[2*in_device +: 2];

  always @(*) begin
    in_port = 4'd0;
    in_port[in_port_index] = 1'b1;
  end

  // queue state
  reg head_full;
  reg [3:0] head_port_q;
  reg [WIDTH-1:0] head_bundle_q;
  reg [SLOTS-1:0] slot_valid;
  reg [SLOTS-1:0] write_slot;
  reg [SLOTS-1:0] read_slot;

  // moves in this cycle
  wire slots_used;
  wire head_free;
  wire to_head;
  wire to_slot;
  wire from_slot;
  wire head_load;

  assign slots_used = |slot_valid;
  assign head_free = ~head_full | pop;
  assign to_head = in_valid & head_free & ~slots_used;
  assign to_slot = in_valid & ~to_head;
  assign from_slot = pop & slots_used;
  assign head_load = head_free & (slots_used | in_valid);

  // slot valid bits and one-hot pointers
  wire [SLOTS-1:0] slot_write;
  wire [SLOTS-1:0] slot_read;
  wire [SLOTS-1:0] slot_valid_next;

  assign slot_write = write_slot & {SLOTS{to_slot}};
  assign slot_read = read_slot & {SLOTS{from_slot}};
  assign slot_valid_next = (slot_valid & ~slot_read) | slot_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      slot_valid <= {SLOTS{1'b0}};
      write_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
      read_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
    end
    else begin
      head_full <= (head_full & ~pop) | slots_used | in_valid;
      slot_valid <= slot_valid_next;
      if (to_slot) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (from_slot) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
    end
  end

  // slot storage
  // A slot takes every incoming completion while the write pointer is on it,
  // whether or not it is kept there, so that the gate enable does not wait
  // for the arbiters. The slot under the write pointer is always free.
  // The chains collect the oldest slot (read pointer) and the ports still
  // queued after this edge.
  wire [3:0] oldest_port_chain [0:SLOTS];
  wire [WIDTH-1:0] oldest_bundle_chain [0:SLOTS];
  wire [3:0] queued_port_chain [0:SLOTS];

  assign oldest_port_chain[0] = 4'd0;
  assign oldest_bundle_chain[0] = {WIDTH{1'b0}};
  assign queued_port_chain[0] = in_port & {4{to_slot}};

  generate
    for (e = 0; e < SLOTS; e = e + 1) begin : gen_slot
      wire slot_clock;
      reg [3:0] port;
      reg [WIDTH-1:0] bundle;

      rrp_clock_gate u_slot_gate (
        .clk(clk),
        .en(in_valid & write_slot[e]),
        .test_en(scan_en),
        .gclk(slot_clock)
      );

      always @(posedge slot_clock) begin
        port <= in_port;
        bundle <= in_bundle;
      end

      assign oldest_port_chain[e+1] = oldest_port_chain[e] | (port & {4{read_slot[e]}});
      assign oldest_bundle_chain[e+1] = oldest_bundle_chain[e] | (bundle & {WIDTH{read_slot[e]}});
      assign queued_port_chain[e+1] = queued_port_chain[e] | (port & {4{slot_valid[e] & ~slot_read[e]}});
    end
  endgenerate

  wire [3:0] oldest_port;
  wire [WIDTH-1:0] oldest_bundle;

  assign oldest_port = oldest_port_chain[SLOTS];
  assign oldest_bundle = oldest_bundle_chain[SLOTS];

  // head register
  wire head_clock;

  rrp_clock_gate u_head_gate (
    .clk(clk),
    .en(head_load),
    .test_en(scan_en),
    .gclk(head_clock)
  );

  always @(posedge head_clock) begin
    if (slots_used) begin
      head_port_q <= oldest_port;
      head_bundle_q <= oldest_bundle;
    end
    else begin
      head_port_q <= in_port;
      head_bundle_q <= in_bundle;
    end
  end

  // ports backed up for this slice
  // Registered from the queue as it will be after this edge: the head's port
  // is busy when no arbiter took the head and a slot still holds another
  // completion for it. Completions for other ports behind the head, and a
  // head whose port has nothing more queued, mark nothing, so a slice that
  // shares its only port stops sending to it only once two completions wait.
  reg [3:0] port_busy_q;
  reg credit_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_busy_q <= 4'd0;
      credit_q <= 1'b0;
    end
    else begin
      port_busy_q <= head_port_q & queued_port_chain[SLOTS] & {4{head_full & ~pop}};
      credit_q <= pop;
    end
  end

  assign head_valid = head_full;
  assign head_port = head_port_q;
  assign head_bundle = head_bundle_q;
  assign credit = credit_q;
  assign port_busy = port_busy_q;

endmodule
