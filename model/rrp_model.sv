// Reference model and scoreboard of rrp_top, fed from the top's ports alone
module rrp_model #(
  parameter int FLOWS = 256,
  parameter int ALLOW_BITS = 12
) (
  input logic clk,
  input logic rst_n,
  input logic hclk,
  input logic hresetn,
  input logic mbist_start,
  input logic mbist_done,
  input logic mbist_fail,
  input logic [3:0] mc_valid,
  input logic [4*512-1:0] mc_data,
  input logic [4*16-1:0] mc_tag,
  input logic [4*8-1:0] mc_flow,
  input logic [3:0] mc_ready,
  input logic [3:0] wbus_in_valid,
  input logic [4*600-1:0] wbus_in_data,
  input logic [3:0] wbus_out_valid,
  input logic [4*600-1:0] wbus_out_data,
  input logic [3:0] host_valid,
  input logic [4*512-1:0] host_data,
  input logic [4*16-1:0] host_tag,
  input logic [4*8-1:0] host_flow,
  input logic [3:0] host_credit,
  input logic ahb_hsel,
  input logic [15:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  input logic ahb_hreadyout,
  input logic [31:0] ahb_hrdata,
  input logic ahb_hresp,
  input logic check_order
);

  localparam longint ALLOW_MAX = (64'd1 << ALLOW_BITS) - 1;
  localparam int LOGICAL_DEVICES = FLOWS / 16;

  // Settings reach the core within 20 cycles of the AHB write. Releases already
  // past the search or waiting in the crossbar may still leave under the old
  // value, so the old value stays allowed a while longer.
  localparam longint SHADOW_DELAY = 20;
  localparam longint ROUTE_SLACK = 40;

  // Release order bound, checked once a new setting has had time to pass the
  // three search stages and the hold register
  localparam longint ORDER_SLACK = 16;
  localparam longint ORDER_SETTLE = 8;
  localparam longint AGE_LIMIT = 1990;

  // Readiness. An entry is free again once the slice reads it, and a release
  // may then wait in the slice output register, the crossbar FIFO and the
  // host register before it is seen, so the count here may pass 256 by that.
  localparam int READY_OCCUPANCY = 190;
  localparam int XBAR_DEPTH = 6;
  localparam int UNSEEN_RELEASES = XBAR_DEPTH + 4;
  localparam longint CLEAR_CYCLES = FLOWS / 4;
  localparam longint BIST_SETTLE = 6;
  localparam longint CORE_SETTLE = 200;

  // A head counts against a release only once it has been its flow's head for
  // the four cycles before the decision. The search decides at most one
  // release a cycle, so a head whose flow released among the slice's last
  // four releases may be younger than that. It is left out only while that
  // release also reached its port at most HEAD_SETTLE_CYCLES before, which
  // allows for the crossbar queue, so a slice that idled since compares it.
  localparam longint HEAD_SETTLE_RELEASES = 4;
  localparam longint HEAD_SETTLE_CYCLES = HEAD_SETTLE_RELEASES + UNSEEN_RELEASES;

  // A tick reaches the last word of a bank within one sweep of 64 words plus
  // the read-modify-write pipeline.
  localparam longint REFILL_DELAY = 100;

  localparam logic [31:0] ID_VALUE = 32'h5252_5001;

  longint cycle;
  int errors;
  int errors_shown;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors_shown < 20) begin
      $display("MODEL ERROR at cycle %0d: %s", cycle, message);
      errors_shown = errors_shown + 1;
    end
  endtask

  // Completions taken and not yet seen at a host port, per slice and flow
  typedef struct packed {
    logic [511:0] data;
    logic [15:0] tag;
    logic [63:0] taken;
  } entry_t;

  entry_t waiting [4][256][$];
  int occupancy [4];
  longint accepted [4];
  longint released [4];
  longint flow_released [4][256];
  longint last_release [4][256];
  longint last_release_cycle [4][256];
  longint latency_max;
  longint latency_sum;
  longint latency_count;

  // Flows whose allowance the bench lets a refill cut
  logic allowance_cut [4][256];

  // Core phase
  logic in_reset;
  logic reset_seen;
  longint reset_edge;
  longint release_edge;
  logic [3:0] slice_up;
  longint core_up_edge;
  logic bist_requested;
  logic bist_active;
  logic bist_seen;
  longint bist_request_edge;
  longint bist_end_edge;
  logic mbist_start_last;
  logic mbist_done_last;
  longint status_change_edge;

  // Settings in the AHB registers and in the core
  typedef struct packed {
    logic enable;
    logic [11:0] period;
    logic [31:0] port_map;
    logic [31:0] credits;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{enable: 1'b0, period: 12'h400, port_map: 32'hE4E4_E4E4, credits: 32'h1010_1010};

  settings_t ahb_settings;
  logic [21:0] fill_burst;
  logic [19:0] fill_rate;
  settings_t core_settings;
  settings_t old_settings [$];
  longint old_until [$];
  longint order_quiet_until;
  longint settings_settle_until;

  // Host credit counts
  int credit_count [4];

  // Buckets: exact burst and rate, and an upper bound on tokens plus allowance
  longint burst [4][256];
  longint rate [4][256];
  logic changing [4][256];
  logic dropped_possible [4][256];
  longint dropped_burst [4][256];
  longint dropped_rate [4][256];
  longint burst_before [4][256];
  longint rate_before [4][256];
  longint anchor_time [4][256];
  longint anchor_room [4][256];
  longint anchor_rate [4][256];
  longint anchor_burst [4][256];
  longint anchor_period [4][256];
  longint anchor_seen [4][256];
  longint settle_at [4][256];
  int settles_pending;
  longint counted [4][256];

  // Bucket writes left pending in the core by hresetn
  typedef struct packed {
    logic [63:0] due;
    logic [1:0] slice;
    logic [7:0] flow;
    logic [1:0] field;
    logic fill;
    logic [31:0] value;
  } late_write_t;

  late_write_t late_writes [$];

  // Write bus history
  logic [3:0] wbus_valid_history [0:2];
  logic [4*600-1:0] wbus_data_history [0:2];

  initial begin
    cycle = 0;
    errors = 0;
    errors_shown = 0;
    in_reset = 1'b0;
    reset_seen = 1'b0;
    reset_edge = 0;
    release_edge = 0;
    slice_up = 4'b0;
    core_up_edge = -1;
    bist_requested = 1'b0;
    bist_active = 1'b0;
    bist_seen = 1'b0;
    bist_request_edge = 0;
    bist_end_edge = 0;
    mbist_start_last = 1'b0;
    mbist_done_last = 1'b0;
    status_change_edge = 0;
    ahb_settings = SETTINGS_RESET;
    core_settings = SETTINGS_RESET;
    fill_burst = 22'd0;
    fill_rate = 20'd0;
    order_quiet_until = 0;
    settings_settle_until = 0;
    latency_max = 0;
    latency_sum = 0;
    latency_count = 0;
    settles_pending = 0;
    for (int s = 0; s < 4; s++) begin
      occupancy[s] = 0;
      accepted[s] = 0;
      released[s] = 0;
      for (int f = 0; f < 256; f++) begin
        last_release[s][f] = -HEAD_SETTLE_RELEASES;
        last_release_cycle[s][f] = -HEAD_SETTLE_CYCLES;
        allowance_cut[s][f] = 1'b0;
      end
      credit_count[s] = 0;
    end
    clear_buckets();
  end

  // Settings helpers

  function automatic longint core_period(input settings_t settings);
    return (settings.period < 12'd128) ? 128 : longint'(settings.period);
  endfunction

  function automatic longint period_low();
    longint low;
    low = core_period(core_settings);
    foreach (old_settings[i]) begin
      if (core_period(old_settings[i]) < low) begin
        low = core_period(old_settings[i]);
      end
    end
    return low;
  endfunction

  function automatic longint period_high();
    longint high;
    high = core_period(core_settings);
    foreach (old_settings[i]) begin
      if (core_period(old_settings[i]) > high) begin
        high = core_period(old_settings[i]);
      end
    end
    return high;
  endfunction

  function automatic logic port_allowed(input int device, input int port);
    logic allowed;
    allowed = (core_settings.port_map[2*device +: 2] == port[1:0]);
    foreach (old_settings[i]) begin
      if (old_settings[i].port_map[2*device +: 2] == port[1:0]) begin
        allowed = 1'b1;
      end
    end
    return allowed;
  endfunction

  function automatic int credit_limit(input int port);
    int limit;
    limit = core_settings.credits[8*port +: 8];
    foreach (old_settings[i]) begin
      if (old_settings[i].credits[8*port +: 8] > limit) begin
        limit = old_settings[i].credits[8*port +: 8];
      end
    end
    return limit;
  endfunction

  function automatic logic enable_possible();
    logic possible;
    possible = core_settings.enable;
    foreach (old_settings[i]) begin
      possible = possible | old_settings[i].enable;
    end
    return possible;
  endfunction

  task automatic send_settings(input longint now);
    longint previous_period;
    previous_period = core_period(core_settings);
    old_settings.push_back(core_settings);
    old_until.push_back(now + SHADOW_DELAY + ROUTE_SLACK);
    core_settings = ahb_settings;
    if (now + SHADOW_DELAY + ORDER_SETTLE > order_quiet_until) begin
      order_quiet_until = now + SHADOW_DELAY + ORDER_SETTLE;
    end
    settings_settle_until = now + SHADOW_DELAY + 2 * ROUTE_SLACK;
    if (core_period(core_settings) < previous_period) begin
      shorten_periods(core_period(core_settings));
    end
  endtask

  // Bucket bound

  function automatic longint refill_gain(input longint refills, input longint gain_rate, input longint gain_burst);
    longint smaller;
    longint by_rate;
    longint by_burst;
    smaller = (gain_rate < gain_burst) ? gain_rate : gain_burst;
    by_rate = refills * gain_rate;
    by_burst = gain_burst + (refills - 1) * smaller;
    return (by_rate < by_burst) ? by_rate : by_burst;
  endfunction

  // Releases seen since the anchor can't pass this: the room at the anchor
  // (tokens, allowance and releases not yet seen), then one refill per period
  // at the most, and at most the burst after the first refill.
  function automatic longint release_bound(input int s, input int f);
    longint refills;
    refills = (cycle - anchor_time[s][f]) / anchor_period[s][f] + 1;
    return anchor_room[s][f] + refill_gain(refills, anchor_rate[s][f], anchor_burst[s][f]);
  endfunction

  function automatic longint room_now(input int s, input int f);
    return release_bound(s, f) - anchor_seen[s][f];
  endfunction

  task automatic set_anchor(input int s, input int f, input longint room, input longint anchor_r, input longint anchor_b);
    anchor_time[s][f] = cycle;
    anchor_room[s][f] = room;
    anchor_rate[s][f] = anchor_r;
    anchor_burst[s][f] = anchor_b;
    anchor_period[s][f] = period_low();
    anchor_seen[s][f] = 0;
  endtask

  task automatic shorten_periods(input longint period);
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 256; f++) begin
        if (anchor_period[s][f] > period) begin
          anchor_period[s][f] = period;
        end
      end
    end
  endtask

  task automatic clear_buckets();
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 256; f++) begin
        burst[s][f] = 0;
        rate[s][f] = 0;
        changing[s][f] = 1'b0;
        dropped_possible[s][f] = 1'b0;
        counted[s][f] = 0;
        settle_at[s][f] = 0;
        flow_released[s][f] = 0;
        set_anchor(s, f, 0, 0, 0);
      end
    end
    settles_pending = 0;
    late_writes.delete();
  endtask

  function automatic longint smaller_of(input longint a, input longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint larger_of(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  // A field write or a fill starts: until it ends either value may hold
  task automatic bucket_change_start(input int s, input int f, input int field, input longint value, input logic fill);
    longint room;
    longint new_burst;
    longint new_rate;
    longint new_room;
    room = room_now(s, f);
    if (!changing[s][f]) begin
      burst_before[s][f] = burst[s][f];
      rate_before[s][f] = rate[s][f];
    end
    new_burst = fill ? value : (field == 1) ? value : burst[s][f];
    new_rate = fill ? fill_rate : (field == 2) ? value : rate[s][f];
    if (dropped_possible[s][f]) begin
      dropped_burst[s][f] = (fill || field == 1) ? new_burst : dropped_burst[s][f];
      dropped_rate[s][f] = (fill || field == 2) ? new_rate : dropped_rate[s][f];
      dropped_possible[s][f] = (dropped_burst[s][f] != new_burst) || (dropped_rate[s][f] != new_rate);
    end
    new_room = room;
    if (fill || field == 0) begin
      new_room = larger_of(room, value + smaller_of(ALLOW_MAX, room) + waiting[s][f].size());
    end
    burst[s][f] = new_burst;
    rate[s][f] = new_rate;
    changing[s][f] = 1'b1;
    if (settle_at[s][f] != 0) begin
      settle_at[s][f] = 0;
      settles_pending = settles_pending - 1;
    end
    set_anchor(s, f, new_room, larger_of(new_rate, rate_before[s][f]), larger_of(new_burst, burst_before[s][f]));
  endtask

  task automatic bucket_change_end(input int s, input int f, input logic applied);
    if (!changing[s][f]) begin
      return;
    end
    if (!applied) begin
      burst[s][f] = burst_before[s][f];
      rate[s][f] = rate_before[s][f];
    end
    changing[s][f] = 1'b0;
    set_anchor(s, f, room_now(s, f), rate[s][f], burst[s][f]);
    settle_at[s][f] = cycle + period_high() + REFILL_DELAY;
    settles_pending = settles_pending + 1;
  endtask

  // A write that hresetn cut short may have been dropped before it reached
  // the core, so the values from before it stay possible until a read of
  // the field tells which.
  task automatic late_change_end(input int s, input int f);
    longint burst_dropped;
    longint rate_dropped;
    if (!changing[s][f]) begin
      return;
    end
    burst_dropped = burst_before[s][f];
    rate_dropped = rate_before[s][f];
    bucket_change_end(s, f, 1'b1);
    if (burst_dropped != burst[s][f] || rate_dropped != rate[s][f]) begin
      dropped_possible[s][f] = 1'b1;
      dropped_burst[s][f] = burst_dropped;
      dropped_rate[s][f] = rate_dropped;
      set_anchor(s, f, room_now(s, f), larger_of(rate[s][f], rate_dropped), larger_of(burst[s][f], burst_dropped));
    end
  endtask

  task automatic resolve_dropped(input int s, input int f, input longint value, input longint applied, input longint dropped);
    if (!dropped_possible[s][f] || changing[s][f] || applied == dropped) begin
      return;
    end
    if (value == dropped) begin
      burst[s][f] = dropped_burst[s][f];
      rate[s][f] = dropped_rate[s][f];
      dropped_possible[s][f] = 1'b0;
    end
    else if (value == applied) begin
      dropped_possible[s][f] = 1'b0;
    end
  endtask

  // A refill has surely passed since the last write, so tokens and allowance
  // are at most the burst now.
  task automatic settle_buckets();
    longint room;
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 256; f++) begin
        if (settle_at[s][f] != 0 && settle_at[s][f] <= cycle) begin
          settle_at[s][f] = 0;
          settles_pending = settles_pending - 1;
          room = burst[s][f] + waiting[s][f].size();
          if (room < room_now(s, f)) begin
            set_anchor(s, f, room, rate[s][f], burst[s][f]);
          end
        end
      end
    end
  endtask

  // Core readiness as seen from the ports

  function automatic logic core_surely_ready();
    return !in_reset && !bist_requested && !bist_active && reset_seen && core_up_edge >= 0 &&
           cycle >= core_up_edge + CORE_SETTLE;
  endfunction

  // Lose everything queued: reset or BIST
  task automatic drop_queues();
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 256; f++) begin
        waiting[s][f].delete();
      end
      occupancy[s] = 0;
    end
  endtask

  // Releases seen at the host ports

  task automatic take_release(input int port);
    logic [7:0] flow;
    logic [15:0] tag;
    logic [511:0] data;
    int found;
    int deeper;
    entry_t head;
    longint latency;
    flow = host_flow[8*port +: 8];
    tag = host_tag[16*port +: 16];
    data = host_data[512*port +: 512];
    found = -1;
    for (int s = 0; s < 4; s++) begin
      if (found < 0 && waiting[s][flow].size() > 0) begin
        if (waiting[s][flow][0].tag === tag && waiting[s][flow][0].data === data) begin
          found = s;
        end
      end
    end
    if (found < 0) begin
      deeper = -1;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < waiting[s][flow].size(); i++) begin
          if (deeper < 0 && waiting[s][flow][i].tag === tag) begin
            deeper = i;
          end
        end
      end
      if (deeper > 0) begin
        fail($sformatf("host%0d flow %02h tag %04h left ahead of %0d older completions of its flow", port, flow, tag, deeper));
      end
      else if (deeper == 0) begin
        fail($sformatf("host%0d flow %02h tag %04h data differs from what was taken", port, flow, tag));
      end
      else begin
        fail($sformatf("host%0d flow %02h tag %04h was never taken or already released", port, flow, tag));
      end
      return;
    end

    head = waiting[found][flow].pop_front();
    occupancy[found] = occupancy[found] - 1;
    released[found] = released[found] + 1;
    flow_released[found][flow] = flow_released[found][flow] + 1;
    counted[found][flow] = counted[found][flow] + 1;
    latency = (cycle - 1) - longint'(head.taken);
    latency_sum = latency_sum + latency;
    latency_count = latency_count + 1;
    if (latency > latency_max) begin
      latency_max = latency;
    end

    if (!port_allowed(flow[7:4], port)) begin
      fail($sformatf("slice %0d flow %02h left on host%0d, PORT_MAP sends logical device %0d to host%0d",
                     found, flow, port, flow[7:4], core_settings.port_map[2*flow[7:4] +: 2]));
    end

    if (!enable_possible() && cycle > settings_settle_until) begin
      fail($sformatf("slice %0d flow %02h released while CTRL.ENABLE is clear", found, flow));
    end

    anchor_seen[found][flow] = anchor_seen[found][flow] + 1;
    if (anchor_seen[found][flow] > release_bound(found, flow)) begin
      fail($sformatf("slice %0d flow %02h released %0d since cycle %0d, its bucket allows %0d (rate %0d, burst %0d)",
                     found, flow, anchor_seen[found][flow], anchor_time[found][flow], release_bound(found, flow),
                     anchor_rate[found][flow], anchor_burst[found][flow]));
    end

    if (check_order && cycle > order_quiet_until && cycle - longint'(head.taken) <= AGE_LIMIT) begin
      check_order_bound(found, flow, longint'(head.taken));
    end
    last_release[found][flow] = released[found];
    last_release_cycle[found][flow] = cycle;
  endtask

  // Releases of a slice reach the host ports in the order of release, so a
  // head still waiting here was released later. Every other eligibility
  // condition is common to the slice's flows in the runs that set check_order,
  // except the allowance. In the word-order drain each flow of one bucket word
  // releases once a tick, and a flow that spent its allowance released among
  // the slice's last four releases. A flow whose allowance the bench lets a
  // refill cut is left out as a waiting head, but its own releases are still
  // checked against the other flows.
  task automatic check_order_bound(input int s, input int flow, input longint taken);
    for (int g = 0; g < 256; g++) begin
      if (g != flow && !allowance_cut[s][g] && waiting[s][g].size() > 0 &&
          (released[s] - last_release[s][g] > HEAD_SETTLE_RELEASES || cycle - last_release_cycle[s][g] > HEAD_SETTLE_CYCLES)) begin
        if (longint'(waiting[s][g][0].taken) + ORDER_SLACK < taken) begin
          fail($sformatf("slice %0d released flow %02h (taken at %0d) while flow %02h had waited since %0d",
                         s, flow, taken, g, waiting[s][g][0].taken));
          return;
        end
      end
    end
  endtask

  // Core clock

  always @(posedge clk) begin
    logic reset_now;
    cycle = cycle + 1;
    reset_now = !rst_n;

    while (old_until.size() > 0 && old_until[0] < cycle) begin
      old_until.pop_front();
      old_settings.pop_front();
    end

    if (settles_pending > 0) begin
      settle_buckets();
    end

    while (late_writes.size() > 0 && longint'(late_writes[0].due) <= cycle) begin
      late_write_end(late_writes.pop_front());
    end

    // Reset
    if (reset_now) begin
      if (in_reset) begin
        if (mc_ready !== 4'b0) begin
          fail($sformatf("mc_ready %b during rst_n", mc_ready));
        end
        if (host_valid !== 4'b0) begin
          fail($sformatf("host_valid %b during rst_n", host_valid));
        end
      end
      else begin
        drop_queues();
        clear_buckets();
        for (int p = 0; p < 4; p++) begin
          credit_count[p] = 0;
        end
      end
      in_reset = 1'b1;
      reset_seen = 1'b1;
      reset_edge = cycle;
      slice_up = 4'b0;
      core_up_edge = -1;
      bist_requested = 1'b0;
      bist_active = 1'b0;
      bist_seen = 1'b0;
      old_settings.delete();
      old_until.delete();
    end
    else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = cycle;
      core_settings = ahb_settings;
      if (cycle + CORE_SETTLE > order_quiet_until) begin
        order_quiet_until = cycle + CORE_SETTLE;
      end
    end

    if (!reset_now && reset_seen) begin
      core_clock_checks();
    end

    mbist_start_last = mbist_start;
    if (mbist_done !== mbist_done_last) begin
      status_change_edge = cycle;
    end
    mbist_done_last = mbist_done;

    wbus_check();
  end

  task automatic core_clock_checks();
    // Readiness after reset or BIST
    for (int s = 0; s < 4; s++) begin
      if (mc_ready[s] === 1'b1 && !slice_up[s] && !bist_requested && !bist_active) begin
        if (cycle <= release_edge + CLEAR_CYCLES) begin
          fail($sformatf("mc%0d_ready rose %0d cycles after rst_n, before the buckets could be cleared", s, cycle - release_edge));
        end
        if (bist_seen && cycle <= bist_end_edge + CLEAR_CYCLES - 8) begin
          fail($sformatf("mc%0d_ready rose %0d cycles after BIST, before the buckets could be cleared", s, cycle - bist_end_edge));
        end
        slice_up[s] = 1'b1;
      end
    end
    if (slice_up == 4'hF && core_up_edge < 0) begin
      core_up_edge = cycle;
    end

    // BIST
    if (mbist_start === 1'b1 && mbist_start_last === 1'b0) begin
      if (bist_requested || bist_active) begin
        fail("mbist_start rose while a BIST run was still going");
      end
      bist_requested = 1'b1;
      bist_request_edge = cycle;
    end
    if (bist_requested && cycle >= bist_request_edge + BIST_SETTLE) begin
      bist_requested = 1'b0;
      bist_active = 1'b1;
      bist_seen = 1'b1;
      drop_queues();
      clear_buckets();
      slice_up = 4'b0;
      core_up_edge = -1;
    end
    if (bist_active) begin
      if (mc_ready !== 4'b0) begin
        fail($sformatf("mc_ready %b during BIST", mc_ready));
      end
      if (host_valid !== 4'b0) begin
        fail($sformatf("host_valid %b during BIST", host_valid));
      end
      if (mbist_done === 1'b1 && cycle == bist_request_edge + BIST_SETTLE) begin
        fail("mbist_done still high after mbist_start");
      end
      else if (mbist_done === 1'b1) begin
        bist_active = 1'b0;
        bist_end_edge = cycle;
      end
      return;
    end
    if (bist_requested) begin
      return;
    end

    if (!bist_seen && cycle > release_edge + 8 && mbist_done !== 1'b0) begin
      fail("mbist_done high after rst_n with no BIST run");
    end
    if (bist_seen && mbist_done !== 1'b1) begin
      fail("mbist_done fell with no new start");
    end

    // Unknown control outputs
    if ($isunknown(mc_ready) || $isunknown(host_valid) || $isunknown(mbist_done)) begin
      fail($sformatf("unknown control output: mc_ready %b host_valid %b mbist_done %b", mc_ready, host_valid, mbist_done));
    end
    if (mbist_done === 1'b1 && $isunknown(mbist_fail)) begin
      fail("mbist_fail unknown while mbist_done is high");
    end

    // Releases
    for (int p = 0; p < 4; p++) begin
      if (host_valid[p] === 1'b1) begin
        if ($isunknown(host_flow[8*p +: 8]) || $isunknown(host_tag[16*p +: 16])) begin
          fail($sformatf("host%0d valid with unknown flow or tag", p));
        end
        else begin
          take_release(p);
        end
      end
    end

    // Host credits
    for (int p = 0; p < 4; p++) begin
      if (host_credit[p] === 1'b1 && credit_count[p] > 0) begin
        credit_count[p] = credit_count[p] - 1;
      end
      if (host_valid[p] === 1'b1) begin
        if (credit_count[p] >= credit_limit(p)) begin
          fail($sformatf("host%0d valid with %0d completions outstanding and a limit of %0d", p, credit_count[p], credit_limit(p)));
        end
        credit_count[p] = credit_count[p] + 1;
      end
    end

    // Completions taken
    for (int s = 0; s < 4; s++) begin
      if (mc_valid[s] === 1'b1 && mc_ready[s] === 1'b1) begin
        take_completion(s);
      end
    end

    // Ready stays high with room in the buffer; the registered ready may
    // lag the two latest completions.
    for (int s = 0; s < 4; s++) begin
      if (slice_up[s] && mc_ready[s] !== 1'b1 && occupancy[s] <= READY_OCCUPANCY - 2) begin
        fail($sformatf("mc%0d_ready low with at most %0d entries in use", s, occupancy[s]));
      end
    end
  endtask

  task automatic take_completion(input int s);
    entry_t entry;
    logic [7:0] flow;
    flow = mc_flow[8*s +: 8];
    entry.data = mc_data[512*s +: 512];
    entry.tag = mc_tag[16*s +: 16];
    entry.taken = cycle;
    if (occupancy[s] >= 256 + UNSEEN_RELEASES) begin
      fail($sformatf("mc%0d took a completion with %0d taken and not yet released", s, occupancy[s]));
    end
    if ($isunknown(flow)) begin
      fail($sformatf("mc%0d took a completion with an unknown flow", s));
      return;
    end
    waiting[s][flow].push_back(entry);
    occupancy[s] = occupancy[s] + 1;
    accepted[s] = accepted[s] + 1;
  endtask

  // Write bus: three register stages, so the exit sampled at edge e carries
  // what the entry held at edge e-3
  task automatic wbus_check();
    if (cycle > 3) begin
      for (int c = 0; c < 4; c++) begin
        if (wbus_out_valid[c] !== wbus_valid_history[2][c]) begin
          fail($sformatf("wbus%0d_out_valid %b, entered as %b three edges before", c, wbus_out_valid[c], wbus_valid_history[2][c]));
        end
        else if (wbus_valid_history[2][c] === 1'b1 && wbus_out_data[600*c +: 600] !== wbus_data_history[2][600*c +: 600]) begin
          fail($sformatf("wbus%0d_out_data differs from the data that entered three edges before", c));
        end
      end
    end
    for (int i = 2; i > 0; i--) begin
      wbus_valid_history[i] = wbus_valid_history[i-1];
      wbus_data_history[i] = wbus_data_history[i-1];
    end
    wbus_valid_history[0] = wbus_in_valid;
    wbus_data_history[0] = wbus_in_data;
  endtask

  // AHB slave

  logic access_pending;
  logic access_write;
  logic access_core;
  logic access_first;
  logic [15:0] access_addr;
  logic [2:0] access_size;
  logic [31:0] access_wdata;
  longint access_start;
  logic access_start_ready;
  logic access_reset_seen;
  longint access_reset_edge;
  logic access_changes;
  longint access_count_low;
  logic error_first;
  logic ahb_running;

  initial begin
    access_pending = 1'b0;
    error_first = 1'b0;
    ahb_running = 1'b0;
    access_reset_seen = 1'b0;
    access_changes = 1'b0;
  end

  // rst_n as seen during a core-side access
  always @(posedge clk) begin
    if (access_pending && access_core && !rst_n && !access_reset_seen) begin
      access_reset_seen = 1'b1;
      access_reset_edge = cycle;
    end
  end

  function automatic logic flow_present(input logic [7:0] flow);
    return int'(flow[7:4]) < LOGICAL_DEVICES;
  endfunction

  function automatic logic is_core_side(input logic [15:0] addr);
    return addr == 16'h0020 || addr[15:14] == 2'b01 || addr[15:12] == 4'h8;
  endfunction

  function automatic logic is_shadowed(input logic [15:0] addr);
    return addr == 16'h0004 || addr == 16'h0008 || addr == 16'h000C || addr == 16'h0010;
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (access_pending && access_core && access_write && !access_first) begin
        late_write_start();
      end
      access_pending = 1'b0;
      error_first = 1'b0;
      ahb_running = 1'b0;
      ahb_settings = SETTINGS_RESET;
      fill_burst = 22'd0;
      fill_rate = 20'd0;
    end
    else begin
      if (ahb_running) begin
        ahb_response_check();
      end
      ahb_running = 1'b1;
      if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
        access_pending = 1'b1;
        access_first = 1'b1;
        access_write = ahb_hwrite;
        access_addr = ahb_haddr;
        access_size = ahb_hsize;
        access_core = is_core_side(ahb_haddr);
        access_start = cycle;
        access_start_ready = core_surely_ready();
        access_reset_seen = !rst_n;
        access_reset_edge = cycle;
        access_changes = 1'b0;
        if (ahb_haddr[15:12] == 4'h8) begin
          access_count_low = counted[ahb_haddr[11:10]][ahb_haddr[9:2]];
        end
      end
    end
  end

  task automatic ahb_response_check();
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
      fail($sformatf("unknown AHB response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      return;
    end
    if (!access_pending) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB slave not ready and OKAY with no transfer: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      return;
    end

    // Write data is on the bus from the first data-phase cycle
    if (access_first) begin
      access_first = 1'b0;
      access_wdata = ahb_hwdata;
      if (access_write && access_core && access_size == 3'd2) begin
        core_write_start();
      end
    end

    if (ahb_hreadyout === 1'b0) begin
      if (error_first && ahb_hresp === 1'b1) begin
        fail("AHB ERROR response longer than two cycles");
      end
      error_first = ahb_hresp;
      return;
    end
    if (ahb_hresp === 1'b1 && !error_first) begin
      fail("AHB ERROR response without its first cycle");
    end
    error_first = 1'b0;
    access_pending = 1'b0;
    access_end(ahb_hresp, ahb_hrdata);
  endtask

  task automatic access_end(input logic error, input logic [31:0] rdata);
    logic must_error;
    logic must_okay;
    string kind;
    kind = access_write ? "write" : "read";
    must_error = 1'b0;
    must_okay = 1'b0;
    if (access_size != 3'd2) begin
      must_error = 1'b1;
    end
    else if (!access_core) begin
      must_okay = 1'b1;
    end
    else if (!rst_n) begin
      must_error = 1'b1;
    end
    else if (access_reset_seen && cycle >= access_reset_edge + 8) begin
      must_error = 1'b1;
    end
    else if (!access_reset_seen && access_start_ready && core_surely_ready()) begin
      must_okay = 1'b1;
    end

    if (must_error && !error) begin
      fail($sformatf("AHB %s of %04h size %0d got OKAY, ERROR expected", kind, access_addr, access_size));
    end
    if (must_okay && error) begin
      fail($sformatf("AHB %s of %04h got ERROR, OKAY expected", kind, access_addr));
    end

    if (access_write) begin
      if (access_core && access_size == 3'd2) begin
        core_write_end(!error);
      end
      if (!error) begin
        register_write(access_addr, access_wdata);
      end
    end
    else if (!error) begin
      read_check(access_addr, rdata);
    end
  endtask

  task automatic register_write(input logic [15:0] addr, input logic [31:0] value);
    case (addr)
      16'h0004: ahb_settings.enable = value[0];
      16'h0008: ahb_settings.period = (value[11:0] < 12'd128) ? 12'd128 : value[11:0];
      16'h000C: ahb_settings.port_map = value;
      16'h0010: ahb_settings.credits = value;
      16'h0018: fill_burst = value[21:0];
      16'h001C: fill_rate = value[19:0];
      default: ;
    endcase
    if (is_shadowed(addr)) begin
      if (in_reset) begin
        core_settings = ahb_settings;
      end
      else begin
        send_settings(cycle);
      end
    end
  endtask

  // Bucket writes and the fill change the core at some point of the access
  task automatic core_write_start();
    logic [1:0] s;
    logic [7:0] f;
    if (access_addr == 16'h0020) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int flow = 0; flow < 256; flow++) begin
          bucket_change_start(slice, flow, 0, fill_burst, 1'b1);
        end
      end
      access_changes = 1'b1;
    end
    else if (access_addr[15:14] == 2'b01 && access_addr[3:2] != 2'd3 && flow_present(access_addr[11:4])) begin
      s = access_addr[13:12];
      f = access_addr[11:4];
      bucket_change_start(s, f, access_addr[3:2], field_value(access_addr[3:2], access_wdata), 1'b0);
      access_changes = 1'b1;
    end
  endtask

  task automatic core_write_end(input logic applied);
    if (!access_changes) begin
      return;
    end
    if (access_addr == 16'h0020) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int flow = 0; flow < 256; flow++) begin
          bucket_change_end(slice, flow, applied);
        end
      end
    end
    else begin
      bucket_change_end(access_addr[13:12], access_addr[11:4], applied);
    end
    access_changes = 1'b0;
  endtask

  function automatic longint field_value(input logic [1:0] field, input logic [31:0] value);
    return (field == 2'd2) ? longint'(value[19:0]) : longint'(value[21:0]);
  endfunction

  // hresetn leaves a bucket write in the core, which finishes it later or
  // drops it
  task automatic late_write_start();
    late_write_t late;
    late.due = cycle + 300;
    late.slice = access_addr[13:12];
    late.flow = access_addr[11:4];
    late.field = access_addr[3:2];
    late.fill = (access_addr == 16'h0020);
    late.value = access_wdata;
    if (access_changes) begin
      late_writes.push_back(late);
    end
    access_changes = 1'b0;
  endtask

  task automatic late_write_end(input late_write_t late);
    if (late.fill) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int flow = 0; flow < 256; flow++) begin
          late_change_end(slice, flow);
        end
      end
    end
    else begin
      late_change_end(late.slice, late.flow);
    end
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] expected;
    logic exact;
    exact = 1'b1;
    expected = 32'd0;
    case (addr)
      16'h0000: expected = ID_VALUE;
      16'h0004: expected = {31'd0, ahb_settings.enable};
      16'h0008: expected = {20'd0, ahb_settings.period};
      16'h000C: expected = ahb_settings.port_map;
      16'h0010: expected = ahb_settings.credits;
      16'h0014: begin
        exact = 1'b0;
        status_check(value);
      end
      16'h0018: expected = {10'd0, fill_burst};
      16'h001C: expected = {12'd0, fill_rate};
      16'h0020: exact = 1'b0;
      default: begin
        if (addr[15:14] == 2'b01 && flow_present(addr[11:4])) begin
          exact = 1'b0;
          bucket_read_check(addr[13:12], addr[11:4], addr[3:2], value);
        end
        else if (addr[15:12] == 4'h8 && flow_present(addr[9:2])) begin
          exact = 1'b0;
          count_read_check(addr[11:10], addr[9:2], value);
        end
      end
    endcase
    if (exact && value !== expected) begin
      fail($sformatf("AHB read of %04h gave %08h, expected %08h", addr, value, expected));
    end
  endtask

  task automatic status_check(input logic [31:0] value);
    if (value[31:3] !== 29'd0) begin
      fail($sformatf("STATUS reads %08h, bits 31:3 must be zero", value));
    end
    if (cycle > status_change_edge + 12 && access_start > status_change_edge + 12) begin
      if (value[1] !== mbist_done) begin
        fail($sformatf("STATUS.mbist_done %b, the pin is %b", value[1], mbist_done));
      end
      if (mbist_done === 1'b1 && value[2] !== mbist_fail) begin
        fail($sformatf("STATUS.mbist_fail %b, the pin is %b", value[2], mbist_fail));
      end
    end
    if (access_start_ready && core_surely_ready() && value[0] !== 1'b1) begin
      fail("STATUS bit 0 clear while the core is ready");
    end
    if (in_reset && cycle > reset_edge + 12 && access_start > reset_edge + 12 && value[0] !== 1'b0) begin
      fail("STATUS bit 0 set during rst_n");
    end
  endtask

  task automatic bucket_read_check(input int s, input int f, input logic [1:0] field, input logic [31:0] value);
    longint room;
    room = room_now(s, f);
    case (field)
      2'd0: begin
        if (value[31:22] !== 10'd0 || longint'(value) > room) begin
          fail($sformatf("TOKENS of slice %0d flow %02h reads %0d, at most %0d possible", s, f, value, room));
        end
      end
      2'd1: begin
        resolve_dropped(s, f, longint'(value), burst[s][f], dropped_burst[s][f]);
        if (longint'(value) != burst[s][f] && !(changing[s][f] && longint'(value) == burst_before[s][f])) begin
          fail($sformatf("BURST of slice %0d flow %02h reads %0d, expected %0d", s, f, value, burst[s][f]));
        end
      end
      2'd2: begin
        resolve_dropped(s, f, longint'(value), rate[s][f], dropped_rate[s][f]);
        if (longint'(value) != rate[s][f] && !(changing[s][f] && longint'(value) == rate_before[s][f])) begin
          fail($sformatf("RATE of slice %0d flow %02h reads %0d, expected %0d", s, f, value, rate[s][f]));
        end
      end
      default: begin
        if (longint'(value) > smaller_of(ALLOW_MAX, room)) begin
          fail($sformatf("ALLOW of slice %0d flow %02h reads %0d, at most %0d possible", s, f, value, smaller_of(ALLOW_MAX, room)));
        end
      end
    endcase
  endtask

  // The count may already hold releases still in the crossbar
  task automatic count_read_check(input int s, input int f, input logic [31:0] value);
    longint high;
    high = counted[s][f] + waiting[s][f].size();
    if (longint'(value) < access_count_low || longint'(value) > high) begin
      fail($sformatf("COUNT of slice %0d flow %02h reads %0d, expected %0d to %0d", s, f, value, access_count_low, high));
    end
  endtask

endmodule
