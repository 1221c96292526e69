// Testbench of the branch clock gates: work that reaches an idle block, checked at the pins
module wake_tb;

  import dte_pkg::*;
  import dte_ref::*;

  localparam int BANKS = DEFAULT_NUM_BANKS;
  localparam int PORTS = NUM_PORTS;
  localparam int MESH0 = 4;
  localparam int BRANCHES = 6;
  localparam int LATENCY_LIMIT = 9;
  localparam int QUIET_CYCLES = 10000;
  localparam int LANDING_CREDITS = 6;
  localparam int INIT_FLOOR = 256;
  localparam int INIT_CEILING = 400;
  localparam longint RUN_CEILING = 400000;

  // Every branch must be closed once the pins have been quiet for CLOSE_GAP cycles. The RTL closes them
  // within two, so the margin is wide. A held output is held for HOLD_CYCLES.
  localparam int CLOSE_GAP = 16;
  localparam int HOLD_CYCLES = 200;

  // Lines of the protected and the open area, at high tags. Both origins are multiples of 12 and of 16,
  // so that region origin + bank falls on that bank at either bank count. The open area starts 128 sets
  // further on, so that the two areas meet in no set.
  localparam longint unsigned PROTECTED_ORIGIN = 64'h3_0000_0000;
  localparam longint unsigned OPEN_ORIGIN = 64'h6_0000_0000;
  localparam longint unsigned PROTECTED_SPAN = 64'h10_0000;

  // clock and reset
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // ports, dma0 to dma3 then mesh0 to mesh3
  logic [PORTS-1:0] req_valid = '0;
  wire [PORTS-1:0] req_ready;
  logic [63:0] req_desc [PORTS];
  wire [PORTS-1:0] ack_valid;
  logic [PORTS-1:0] ack_ready = '0;
  wire [15:0] ack_data [PORTS];
  wire log_valid;
  logic log_ready = 1'b0;
  wire [127:0] log_record;
  wire evt_valid;
  logic evt_ready = 1'b0;
  wire [45:0] evt_record;

  dte dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dma0_req_valid(req_valid[0]),
    .dma0_req_ready(req_ready[0]),
    .dma0_req_desc(req_desc[0]),
    .dma0_ack_valid(ack_valid[0]),
    .dma0_ack_ready(ack_ready[0]),
    .dma0_ack_data(ack_data[0]),
    .dma1_req_valid(req_valid[1]),
    .dma1_req_ready(req_ready[1]),
    .dma1_req_desc(req_desc[1]),
    .dma1_ack_valid(ack_valid[1]),
    .dma1_ack_ready(ack_ready[1]),
    .dma1_ack_data(ack_data[1]),
    .dma2_req_valid(req_valid[2]),
    .dma2_req_ready(req_ready[2]),
    .dma2_req_desc(req_desc[2]),
    .dma2_ack_valid(ack_valid[2]),
    .dma2_ack_ready(ack_ready[2]),
    .dma2_ack_data(ack_data[2]),
    .dma3_req_valid(req_valid[3]),
    .dma3_req_ready(req_ready[3]),
    .dma3_req_desc(req_desc[3]),
    .dma3_ack_valid(ack_valid[3]),
    .dma3_ack_ready(ack_ready[3]),
    .dma3_ack_data(ack_data[3]),
    .mesh0_req_valid(req_valid[4]),
    .mesh0_req_ready(req_ready[4]),
    .mesh0_req_desc(req_desc[4]),
    .mesh0_ack_valid(ack_valid[4]),
    .mesh0_ack_ready(ack_ready[4]),
    .mesh0_ack_data(ack_data[4]),
    .mesh1_req_valid(req_valid[5]),
    .mesh1_req_ready(req_ready[5]),
    .mesh1_req_desc(req_desc[5]),
    .mesh1_ack_valid(ack_valid[5]),
    .mesh1_ack_ready(ack_ready[5]),
    .mesh1_ack_data(ack_data[5]),
    .mesh2_req_valid(req_valid[6]),
    .mesh2_req_ready(req_ready[6]),
    .mesh2_req_desc(req_desc[6]),
    .mesh2_ack_valid(ack_valid[6]),
    .mesh2_ack_ready(ack_ready[6]),
    .mesh2_ack_data(ack_data[6]),
    .mesh3_req_valid(req_valid[7]),
    .mesh3_req_ready(req_ready[7]),
    .mesh3_req_desc(req_desc[7]),
    .mesh3_ack_valid(ack_valid[7]),
    .mesh3_ack_ready(ack_ready[7]),
    .mesh3_ack_data(ack_data[7]),
    .log_valid(log_valid),
    .log_ready(log_ready),
    .log_record(log_record),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_record(evt_record)
  );

  // clock from +period_ns
  real period_ns = 0.909;
  longint period_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps / 2) * 1ps) core_clk = 1'b1;
      #(real'(period_ps - period_ps / 2) * 1ps) core_clk = 1'b0;
    end
  end

  // xorshift numbers, so that a run repeats exactly
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic longint unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 0 ? 0 : int'(random_word() % longint'(limit));
  endfunction

  dte_model model;

  // Send queues. A bundle goes only when all its members can go at once. A checked descriptor must find
  // every branch closed at the edge that accepts it. Only the pins time the stimulus, so that a run with the
  // branch enables forced open (+branches_forced) drives the same trace.
  bit [63:0] send_queue [PORTS][$];
  int send_bundle [PORTS][$];
  bit send_check [PORTS][$];
  int bundle_size [int];
  int next_bundle = 1;
  bit [11:0] next_tag [PORTS];

  // consumers held off by the run
  bit [PORTS-1:0] ack_hold = '0;
  bit log_hold = 0;
  bit evt_hold = 0;

  // engine state
  longint cycle = 0;
  bit reset_request = 1;
  bit reset_driven = 1;
  int reset_edges = 0;
  longint release_cycle = -1;
  longint ready_cycle = -1;
  int errors = 0;
  bit trace = 0;
  bit branches_forced = 0;
  string test_name = "";

  // outputs held for their consumer
  bit [PORTS-1:0] ack_held = '0;
  bit [15:0] ack_last [PORTS];
  bit log_held = 0;
  bit [127:0] log_last;
  bit evt_held = 0;
  bit [45:0] evt_last;

  // branch state, sampled at every falling edge
  int closed_now = 0;
  int closed_run = 0;
  longint closed_cycles = 0;
  int close_delay_worst = 0;

  // what the ports and consumers saw
  int latency_worst = 0;
  int latency_samples = 0;
  int accesses_closed = 0;
  int accesses_min_closed = BRANCHES;
  int accesses_min_run = -1;
  int records_taken = 0;
  int events_taken [4];
  int acks_taken = 0;
  int newly_taken = 0;
  bit [45:0] threshold_taken;

  // acknowledges of bundle members, by port and source tag
  int member_bundle [int];
  int bundle_newly [int];
  int bundle_acks [int];
  int bundle_latency [int][$];

  // latency of the last isolated write, and the branches closed when the last descriptor was accepted
  int last_latency = 0;
  int last_closed = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string port_name(int port);
    if (port < MESH0) return $sformatf("dma%0d", port);
    return $sformatf("mesh%0d", port - MESH0);
  endfunction

  // branches

  function automatic int branches_closed();
    return $countones(~dut.group_open) + int'(!dut.crossbar_open) + int'(!dut.south_open);
  endfunction

  function automatic string branch_state();
    return $sformatf("group_open %b crossbar_open %b south_open %b", dut.group_open, dut.crossbar_open,
                     dut.south_open);
  endfunction

  // addresses, at 256 B granules

  int next_line [2][BANKS];

  function automatic void clear_lines();
    for (int bank = 0; bank < BANKS; bank++) begin
      next_line[0][bank] = 128;
      next_line[1][bank] = 0;
    end
  endfunction

  function automatic longint unsigned fresh_region(int bank, bit protect);
    longint unsigned region;
    region = (protect ? PROTECTED_ORIGIN : OPEN_ORIGIN) + longint'(BANKS) * longint'(next_line[protect][bank])
             + longint'(bank);
    next_line[protect][bank]++;
    if (model.bank_of(38'(region)) != bank) fail($sformatf("region %010h is not in bank %0d", region, bank));
    return region;
  endfunction

  // another region of the same bank and set
  function automatic longint unsigned same_set_region(longint unsigned region, int k);
    longint unsigned other;
    other = region + longint'(k) * (longint'(BANKS) << (bank_shift(BANKS) + 8));
    if (model.bank_of(38'(other)) != model.bank_of(38'(region)) || model.set_of(38'(other)) != model.set_of(38'(region)))
      fail($sformatf("region %010h does not share the set of %010h", other, region));
    return other;
  endfunction

  function automatic bit [45:0] line_of(longint unsigned region, int b);
    return 46'(((region << 6) | longint'(b)) << 2);
  endfunction

  // descriptors

  function automatic bit [11:0] take_tag(int port);
    bit [11:0] tag;
    tag = next_tag[port];
    while (model.tag_busy(port, tag)) tag++;
    next_tag[port] = tag + 1;
    return tag;
  endfunction

  function automatic bit [63:0] write_desc(int port, bit [45:0] line_address);
    return {4'd0, DESC_WRITE, take_tag(port), line_address};
  endfunction

  function automatic bit [63:0] config_desc(bit [1:0] kind, bit [7:0] number, bit [31:0] data);
    return {4'd0, kind, take_tag(MESH0), 6'd0, data, number};
  endfunction

  function automatic void push(int port, bit [63:0] desc, int bundle = 0, bit check = 0);
    send_queue[port].push_back(desc);
    send_bundle[port].push_back(bundle);
    send_check[port].push_back(check);
  endfunction

  // one clock cycle, decided at the falling edge for the rising edge that follows

  function automatic void step();
    bit present [PORTS];
    bit bundle_go [int];
    int bundle_heads [int];
    bit config_taken;
    bit [63:0] config_taken_desc;

    cycle++;
    model.now = cycle;
    if (reset_driven) reset_edges++;
    else reset_edges = 0;

    closed_now = branches_closed();
    if (closed_now == BRANCHES) begin
      closed_run++;
      closed_cycles++;
    end else begin
      closed_run = 0;
    end

    // Reset reaches the logic at the third reset edge. From then on the outputs are low and every branch
    // is open, so that the synchronous reset reaches the registers behind the gates.
    if (reset_edges >= 3) begin
      if (req_ready != 0 || ack_valid != 0 || log_valid || evt_valid)
        fail($sformatf("outputs after the third reset edge: ready %b ack %b log %b event %b", req_ready,
                       ack_valid, log_valid, evt_valid));
      if (closed_now != 0) fail($sformatf("branch closed in reset: %s", branch_state()));
    end

    if (reset_driven || reset_request) begin
      for (int port = 0; port < PORTS; port++) begin
        req_valid[port] = 0;
        req_desc[port] = random_word();
        ack_ready[port] = 1;
      end
      log_ready = 1;
      evt_ready = 1;
      ack_held = '0;
      log_held = 0;
      evt_held = 0;
      ready_cycle = -1;
      if (reset_request) begin
        release_cycle = -1;
        reset_driven = 1;
        core_rst_n = 0;
        return;
      end
      release_cycle = cycle;
    end

    // initialization after reset
    if (ready_cycle < 0 && req_ready != 0) begin
      ready_cycle = cycle;
      if (cycle - release_cycle < INIT_FLOOR)
        fail($sformatf("req_ready %b only %0d cycles after reset", req_ready, cycle - release_cycle));
    end
    if (ready_cycle < 0 && cycle - release_cycle == INIT_CEILING) fail("no port ready 400 cycles after reset");

    // An accepted close takes effect at the edge at which every req_ready has fallen.
    if (model.close_armed && req_ready == 0) begin
      if (trace) $display("%0d close takes effect", cycle);
      model.apply_close(cycle);
    end

    // acknowledges
    for (int port = 0; port < PORTS; port++) begin
      if (ack_held[port] && !(ack_valid[port] && ack_data[port] == ack_last[port]))
        fail($sformatf("%s dropped or changed acknowledge %04h before it was taken", port_name(port),
                       ack_last[port]));
      ack_ready[port] = !ack_hold[port];
      if (ack_valid[port] && ack_ready[port]) take_ack(port, ack_held[port]);
      ack_held[port] = ack_valid[port] && !ack_ready[port];
      ack_last[port] = ack_data[port];
    end

    // log records
    if (log_held && !(log_valid && log_record == log_last)) fail("log record dropped or changed before it was taken");
    log_ready = !log_hold;
    if (log_valid && log_ready) begin
      if (trace) $display("%0d record %032h", cycle, log_record);
      model.take_record(log_record, cycle);
      records_taken++;
    end
    log_held = log_valid && !log_ready;
    log_last = log_record;

    // events
    if (evt_held && !(evt_valid && evt_record == evt_last)) fail("event dropped or changed before it was taken");
    evt_ready = !evt_hold;
    if (evt_valid && evt_ready) begin
      if (trace) $display("%0d event %012h", cycle, evt_record);
      model.take_event(evt_record, cycle);
      events_taken[evt_record[45:44]]++;
      if (evt_record[45:44] == EVT_THRESHOLD) threshold_taken = evt_record;
    end
    evt_held = evt_valid && !evt_ready;
    evt_last = evt_record;

    // bundles go when every member is at the head of its queue and ready
    for (int port = 0; port < PORTS; port++) begin
      if (send_queue[port].size() != 0 && send_bundle[port][0] != 0) begin
        int bundle;
        bundle = send_bundle[port][0];
        if (!bundle_heads.exists(bundle)) begin
          bundle_heads[bundle] = 0;
          bundle_go[bundle] = 1;
        end
        bundle_heads[bundle]++;
        if (!req_ready[port]) bundle_go[bundle] = 0;
      end
    end
    foreach (bundle_heads[bundle]) if (bundle_heads[bundle] != bundle_size[bundle]) bundle_go[bundle] = 0;

    // Requests. A configuration packet goes to the model after the writes of its edge, since those are
    // decoded under the old configuration.
    config_taken = 0;
    config_taken_desc = '0;
    for (int port = 0; port < PORTS; port++) begin
      present[port] = send_queue[port].size() != 0;
      if (present[port] && send_bundle[port][0] != 0) present[port] = bundle_go[send_bundle[port][0]];
      if (present[port] && model.classify(port, send_queue[port][0]) == DESC_CLOSE
          && model.close_outcome(cycle) < 0)
        present[port] = 0;
      req_valid[port] = present[port];
      req_desc[port] = present[port] ? send_queue[port][0] : random_word();
    end
    for (int port = 0; port < PORTS; port++) begin
      if (present[port] && req_ready[port]) begin
        bit [63:0] desc;
        int bundle;
        bit check;
        desc = send_queue[port].pop_front();
        bundle = send_bundle[port].pop_front();
        check = send_check[port].pop_front();
        last_closed = closed_now;
        if (check) begin
          accesses_closed++;
          if (closed_now < accesses_min_closed) accesses_min_closed = closed_now;
          if (accesses_min_run < 0 || closed_run < accesses_min_run) accesses_min_run = closed_run;
          if (closed_now != BRANCHES && !branches_forced)
            fail($sformatf("%s descriptor %016h accepted with %0d of %0d branches closed (%s)", port_name(port), desc,
                           closed_now, BRANCHES, branch_state()));
        end
        if (bundle != 0) member_bundle[port * 4096 + int'(desc[57:46])] = bundle;
        if (port == MESH0 && desc[59:58] != DESC_WRITE) begin
          config_taken = 1;
          config_taken_desc = desc;
        end else begin
          accept(port, desc);
        end
      end
    end
    if (config_taken) accept(MESH0, config_taken_desc);

    reset_driven = reset_request;
    core_rst_n = !reset_request;
  endfunction

  function automatic void accept(int port, bit [63:0] desc);
    if (trace) $display("%0d accept %s %016h", cycle, port_name(port), desc);
    model.accept(port, desc, cycle);
  endfunction

  // An acknowledge that its consumer held is not timed.
  function automatic void take_ack(int port, bit held);
    ack_info_t info;
    int key;
    int latency;
    if (trace) $display("%0d ack %s %04h", cycle, port_name(port), ack_data[port]);
    key = port * 4096 + int'(ack_data[port][15:4]);
    info = model.take_ack(port, ack_data[port], cycle);
    acks_taken++;
    if (!info.matched || !info.write) return;
    newly_taken += int'(ack_data[port][ST_NEWLY_DIRTY]);
    latency = int'(cycle - info.accepted);
    if (member_bundle.exists(key)) begin
      int bundle;
      bundle = member_bundle[key];
      member_bundle.delete(key);
      bundle_newly[bundle] += int'(ack_data[port][ST_NEWLY_DIRTY]);
      bundle_acks[bundle]++;
      bundle_latency[bundle].push_back(latency);
      return;
    end
    if (held) return;
    last_latency = latency;
    latency_samples++;
    if (latency > latency_worst) latency_worst = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("%s write to bank %0d acknowledged %0d cycles after acceptance", port_name(port), info.bank,
                     latency));
  endfunction

  // waiting

  event stepped;

  always @(negedge core_clk) begin
    step();
    if (cycle > RUN_CEILING) finish("watchdog: run too long");
    if (errors + model.errors > 30) finish("too many errors");
    -> stepped;
  end

  task automatic tick();
    @(stepped);
  endtask

  task automatic cycles(int count);
    repeat (count) tick();
  endtask

  function automatic bit queues_empty();
    for (int port = 0; port < PORTS; port++) if (send_queue[port].size() != 0) return 0;
    return 1;
  endfunction

  function automatic bit pins_quiet();
    return queues_empty() && model.settled() && ack_valid == 0 && !log_valid && !evt_valid;
  endfunction

  // Quiet pins, then a gap. The worst delay from quiet pins to every branch closed is kept as a figure.
  task automatic quiet(int gap, int limit = 20000);
    int waited;
    waited = 0;
    while (!pins_quiet()) begin
      tick();
      if (++waited > limit) begin
        report_owed(limit);
        finish("watchdog: block never went quiet");
      end
    end
    for (int n = 0; n < gap; n++) begin
      tick();
      if (closed_run == 1 && n + 1 > close_delay_worst) close_delay_worst = n + 1;
    end
  endtask

  task automatic wait_sent(int limit = 2000);
    int waited;
    waited = 0;
    while (!queues_empty()) begin
      tick();
      if (++waited > limit) begin
        report_owed(limit);
        finish("watchdog: descriptors not accepted");
      end
    end
  endtask

  function automatic void report_owed(int limit);
    int shown;
    shown = 0;
    foreach (model.pending[key]) begin
      if (shown < 4)
        fail($sformatf("%s descriptor %016h accepted at cycle %0d: no acknowledge after %0d cycles",
                       port_name(key / 4096), model.pending[key].desc, model.pending[key].accepted, limit));
      shown++;
    end
    for (int port = 0; port < PORTS; port++)
      if (send_queue[port].size() != 0)
        fail($sformatf("%s descriptor %016h not accepted after %0d cycles", port_name(port), send_queue[port][0],
                       limit));
    $display("%s", branch_state());
  endfunction

  task automatic wait_acks(int limit = 2000);
    int waited;
    waited = 0;
    while (!queues_empty() || model.pending.num() != 0) begin
      tick();
      if (++waited > limit) begin
        report_owed(limit);
        finish("watchdog: acknowledges missing");
      end
    end
  endtask

  task automatic wait_settled(int limit = 20000);
    int waited;
    waited = 0;
    while (!queues_empty() || !model.settled()) begin
      tick();
      if (++waited > limit) begin
        $display("owed: %0d acknowledges, %0d records, %0d downgrades, %0d reads, %0d closes, %s",
                 model.pending.num(), model.records_owed(), model.downgrades_owed(), model.expected_reads.num(),
                 model.closes.size(), branch_state());
        finish("watchdog: outputs missing");
      end
    end
  endtask

  // an output valid: the log port (-1), the event port (-2) or a port's acknowledge
  task automatic wait_output(string what, int which, int limit = 500);
    int waited;
    waited = 0;
    while (!(which == -1 ? log_valid : which == -2 ? evt_valid : ack_valid[which])) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("%s never came", what));
        return;
      end
    end
  endtask

  // events of a kind taken, within a number of cycles
  task automatic wait_event(int kind, int count, int limit);
    int waited;
    waited = 0;
    while (events_taken[kind] < count) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("%0d events of kind %0d after %0d cycles, expected %0d", events_taken[kind], kind, limit,
                       count));
        return;
      end
    end
  endtask

  // sequences

  task automatic reset_block(int edges);
    if (!model.settled() || !queues_empty()) fail("reset asserted with work in flight");
    model.reset_state();
    reset_request = 1;
    cycles(edges);
    reset_request = 0;
  endtask

  task automatic wait_ready();
    while (ready_cycle < 0) begin
      tick();
      if (release_cycle >= 0 && cycle - release_cycle > INIT_CEILING) finish("watchdog: no port ready after reset");
    end
  endtask

  // Configuration packets on mesh0. With a gap of 0 or more the packet goes that many cycles after the
  // branches must have closed, and must find them closed.
  task automatic write_register(bit [7:0] number, bit [31:0] data, int gap = -1);
    if (gap >= 0) quiet(CLOSE_GAP + gap);
    push(MESH0, config_desc(DESC_CFG_WRITE, number, data), 0, gap >= 0);
    wait_acks();
  endtask

  task automatic read_register(bit [7:0] number, int gap = -1);
    if (gap >= 0) quiet(CLOSE_GAP + gap);
    push(MESH0, config_desc(DESC_CFG_READ, number, 0), 0, gap >= 0);
    wait_acks();
  endtask

  // reset, a protected window over the protected area, and tracking armed
  task automatic start();
    bit [39:0] first;
    bit [39:0] last;
    reset_block(6);
    wait_ready();
    first = 40'(PROTECTED_ORIGIN << 2);
    last = 40'(((PROTECTED_ORIGIN + PROTECTED_SPAN) << 2) - 1);
    write_register(8'(REG_WINDOW_BASE), first[31:0]);
    write_register(8'(REG_WINDOW_BASE + 1), {24'd0, first[39:32]});
    write_register(8'(REG_WINDOW_BASE + 2), last[31:0]);
    write_register(8'(REG_WINDOW_BASE + 3), {24'd0, last[39:32]});
    write_register(REG_WINDOW_ENABLE, 32'h1);
    write_register(REG_CTRL, 32'h1);
    wait_settled();
  endtask

  // one write, a gap after every branch must have closed
  task automatic write_from_closed(int port, bit [45:0] address, int gap = 0);
    quiet(CLOSE_GAP + gap);
    push(port, write_desc(port, address), 0, 1);
    wait_acks();
  endtask

  // writes that the ports must take at one edge, a gap after every branch must have closed
  task automatic write_together(int ports [$], bit [45:0] address [$], int gap, output int bundle);
    quiet(CLOSE_GAP + gap);
    bundle = next_bundle++;
    bundle_size[bundle] = ports.size();
    bundle_newly[bundle] = 0;
    bundle_acks[bundle] = 0;
    foreach (ports[n]) push(ports[n], write_desc(ports[n], address[n]), bundle, 1);
    wait_acks();
  endtask

  // a close from idle, through its close event
  task automatic close_epoch(string what, int gap = 0);
    int waited;
    longint sent;
    quiet(CLOSE_GAP + gap);
    if (model.close_outcome(cycle) != 0) fail($sformatf("%s: close would not be accepted", what));
    sent = cycle;
    push(MESH0, config_desc(DESC_CFG_WRITE, REG_EPOCH_CLOSE, 0), 0, 1);
    waited = 0;
    while (!queues_empty() || model.close_pending()) begin
      tick();
      if (++waited > 5000) begin
        $display("owed: %0d records, close pending %0d, %s", model.records_owed(), model.close_pending(),
                 branch_state());
        finish($sformatf("watchdog: %s: no epoch-close event", what));
      end
    end
    wait_settled();
    $display("%s: close event %0d cycles after the close was sent", what, cycle - sent);
  endtask

  // runs

  // The first write after 10,000 quiet cycles on every port, then one write from every port to every bank
  task automatic run_wake_latency();
    int worst [PORTS];
    int fewest [PORTS];
    int first_bank;
    start();
    for (int port = 0; port < PORTS; port++) begin
      worst[port] = 0;
      fewest[port] = BRANCHES;
      first_bank = (port * 5) % BANKS;
      for (int n = 0; n < BANKS; n++) begin
        int bank;
        bank = (first_bank + n) % BANKS;
        write_from_closed(port, line_of(fresh_region(bank, n % 2 == 0), random_below(64)),
                          n == 0 ? QUIET_CYCLES - CLOSE_GAP : random_below(40));
        if (last_latency > worst[port]) worst[port] = last_latency;
        if (last_closed < fewest[port]) fewest[port] = last_closed;
        if (n == 0) $display("%s bank %2d after %0d quiet cycles: %0d of %0d branches closed, %0d cycles",
                             port_name(port), bank, QUIET_CYCLES, last_closed, BRANCHES, last_latency);
      end
      $display("%s: %0d banks, at least %0d of %0d branches closed before each, worst %0d cycles", port_name(port),
               BANKS, fewest[port], BRANCHES, worst[port]);
    end
    wait_settled();
    $display("FIGURE wake_latency_cycles %0d", latency_worst);
  endtask

  // Reset with every branch closed, and the first accesses after it: descriptors held from the first cycle
  // after reset, then the first armed writes once every branch must have closed again.
  task automatic run_wake_reset();
    int length [2] = '{4, 20};
    longint unsigned region [BANKS];
    start();
    for (int bank = 0; bank < BANKS; bank++) begin
      region[bank] = fresh_region(bank, bank % 2 == 0);
      write_from_closed(bank % PORTS, line_of(region[bank], bank));
    end
    wait_settled();

    for (int pass = 0; pass < 2; pass++) begin
      int bundle;
      int ports [$];
      bit [45:0] address [$];
      int latency [$];

      ports.delete();
      address.delete();

      // reset held for the shortest time allowed, then longer
      quiet(CLOSE_GAP);
      if (branches_closed() != BRANCHES && !branches_forced)
        fail($sformatf("reset pass %0d asserted with %s", pass, branch_state()));
      model.reset_state();
      reset_request = 1;
      cycles(length[pass]);

      // held from the first cycle after reset: tracking is disarmed, so the writes answer at the port
      for (int port = 0; port < PORTS; port++) begin
        if (port == MESH0) push(port, config_desc(DESC_CFG_READ, REG_CTRL, 0));
        else push(port, write_desc(port, line_of(region[(port + pass * 4) % BANKS], port)));
      end
      reset_request = 0;
      wait_ready();
      wait_acks();
      wait_settled();
      $display("reset pass %0d: held %0d cycles, ports ready %0d cycles after it", pass, length[pass],
               ready_cycle - release_cycle);

      read_register(REG_STATUS, 0);
      write_register(REG_CTRL, 32'h1, 0);
      wait_settled();

      // The lines written before the reset are gone, so the first armed write of each is newly dirty.
      for (int port = 0; port < PORTS; port++) begin
        ports.push_back(port);
        address.push_back(line_of(region[(port + pass * 4) % BANKS], port));
      end
      write_together(ports, address, 0, bundle);
      wait_settled();
      if (bundle_newly[bundle] != PORTS)
        fail($sformatf("reset pass %0d: %0d of %0d first writes newly dirty", pass, bundle_newly[bundle], PORTS));
      latency = bundle_latency[bundle];
      foreach (latency[n])
        if (latency[n] > LATENCY_LIMIT)
          fail($sformatf("reset pass %0d: first armed write acknowledged after %0d cycles", pass, latency[n]));
    end
  endtask

  // An epoch close, its harvest, a threshold event and register reads, each from idle
  task automatic run_wake_close();
    int records;
    int reads;
    start();
    for (int n = 0; n < 2 * BANKS; n++)
      write_from_closed(n % PORTS, line_of(fresh_region(n % BANKS, n % 3 == 0), random_below(64)), random_below(8));
    wait_settled();

    // threshold reached by one write from idle
    write_register(REG_THRESHOLD, model.count + 1);
    write_from_closed(3, line_of(fresh_region(7, 0), 9), 2);
    wait_event(EVT_THRESHOLD, 1, 100);
    wait_settled();

    // close with lines in every bank
    records = records_taken;
    close_epoch("close with lines", 0);
    if (records_taken - records != 2 * BANKS + 1)
      fail($sformatf("close with lines: %0d harvest records, expected %0d", records_taken - records, 2 * BANKS + 1));

    // register reads from idle
    reads = events_taken[EVT_REG_READ];
    read_register(REG_EPOCH, 0);
    read_register(REG_STATUS, 3);
    read_register(REG_THRESHOLD, 1);
    wait_settled();
    if (events_taken[EVT_REG_READ] - reads != 3)
      fail($sformatf("%0d register-read events for 3 reads", events_taken[EVT_REG_READ] - reads));

    // an empty epoch, then one with a line in every bank
    write_register(REG_THRESHOLD, 0);
    close_epoch("empty close", 1);
    for (int bank = 0; bank < BANKS; bank++)
      write_from_closed((bank + 3) % PORTS, line_of(fresh_region(bank, bank % 2 == 1), bank), bank % 4);
    records = records_taken;
    close_epoch("close after the empty one", 5);
    if (records_taken - records != BANKS)
      fail($sformatf("third close: %0d harvest records, expected %0d", records_taken - records, BANKS));
    read_register(REG_COUNT, 0);
    read_register(REG_EPOCH, 2);
    wait_settled();
    if (events_taken[EVT_EPOCH_CLOSE] != 3) fail($sformatf("%0d close events for 3 closes", events_taken[EVT_EPOCH_CLOSE]));
  endtask

  // fresh lines, one in each bank, each from idle
  task automatic dirty_lines(int bit_offset);
    for (int bank = 0; bank < BANKS; bank++)
      write_from_closed(bank % PORTS, line_of(fresh_region(bank, bank % 2 == 1), (bank + bit_offset) % 64),
                        bank % 4);
    wait_settled();
  endtask

  // Exactly one threshold event, carrying the epoch and the count at which it fired
  task automatic expect_threshold(string what, int base, int epoch, int count);
    bit [45:0] expected;
    expected = {EVT_THRESHOLD, 12'(epoch), 32'(count)};
    wait_event(EVT_THRESHOLD, base + 1, 100);
    cycles(60);
    if (events_taken[EVT_THRESHOLD] - base != 1)
      fail($sformatf("%s: %0d threshold events, expected 1", what, events_taken[EVT_THRESHOLD] - base));
    else if (threshold_taken != expected)
      fail($sformatf("%s: threshold event %012h, expected %012h", what, threshold_taken, expected));
  endtask

  task automatic expect_no_threshold(string what, int base);
    cycles(60);
    if (events_taken[EVT_THRESHOLD] != base)
      fail($sformatf("%s: %0d threshold events, expected none", what, events_taken[EVT_THRESHOLD] - base));
  endtask

  // Thresholds met while every branch is closed: written at the count, then below it in the next epoch,
  // and set one above the count and reached by a write from idle in the third
  task automatic run_wake_threshold();
    int base;
    int count;
    int epoch;
    start();
    epoch = 0;

    // at the count, then once more in the same epoch
    dirty_lines(0);
    count = newly_taken;
    if (count != BANKS || model.count != 32'(count))
      fail($sformatf("%0d newly-dirty results for %0d fresh lines, model count %0d", count, BANKS, model.count));
    base = events_taken[EVT_THRESHOLD];
    write_register(REG_THRESHOLD, count, 0);
    expect_threshold("threshold at the count", base, epoch, count);
    write_register(REG_THRESHOLD, 1, 1);
    expect_no_threshold("second threshold in the epoch", base + 1);
    write_register(REG_THRESHOLD, 0);
    close_epoch("close after the threshold at the count", 0);
    epoch++;

    // below the count
    base = newly_taken;
    dirty_lines(20);
    count = newly_taken - base;
    base = events_taken[EVT_THRESHOLD];
    write_register(REG_THRESHOLD, count - 5, 2);
    expect_threshold("threshold below the count", base, epoch, count);
    write_register(REG_THRESHOLD, 0);
    close_epoch("close after the threshold below the count", 1);
    epoch++;

    // one above the count, reached by a write
    base = newly_taken;
    dirty_lines(40);
    count = newly_taken - base;
    base = events_taken[EVT_THRESHOLD];
    write_register(REG_THRESHOLD, count + 1, 3);
    expect_no_threshold("threshold above the count", base);
    write_from_closed(5, line_of(fresh_region(8, 1), 61), 2);
    expect_threshold("threshold reached by a write", base, epoch, count + 1);
    write_register(REG_THRESHOLD, 0);
    close_epoch("close after the threshold reached by a write", 2);
  endtask

  // Hold an output for a fixed time and release it. By then every branch but the south one must be
  // closed, and the south one must be open, since its output register holds a transfer.
  task automatic hold(string what, bit south);
    cycles(HOLD_CYCLES);
    $display("%s: held %0d cycles, %0d of %0d branches closed at the release (%s)", what, HOLD_CYCLES,
             branches_closed(), BRANCHES, branch_state());
    if (branches_forced) return;
    if (dut.group_open != 0 || dut.crossbar_open) fail($sformatf("%s: branches open at the release (%s)", what,
                                                                 branch_state()));
    if (dut.south_open != south) fail($sformatf("%s: south branch %s at the release", what,
                                                south ? "closed" : "open"));
  endtask

  // a held output must leave exactly once after its release
  task automatic check_once(string what, int records, int reads, int downgrades, int closes,
                            int record_base, int read_base, int downgrade_base, int close_base);
    cycles(60);
    if (records_taken - record_base != records)
      fail($sformatf("%s: %0d log records taken, expected %0d", what, records_taken - record_base, records));
    if (events_taken[EVT_REG_READ] - read_base != reads)
      fail($sformatf("%s: %0d register-read events, expected %0d", what, events_taken[EVT_REG_READ] - read_base,
                     reads));
    if (events_taken[EVT_DOWNGRADE] - downgrade_base != downgrades)
      fail($sformatf("%s: %0d downgrades, expected %0d", what, events_taken[EVT_DOWNGRADE] - downgrade_base,
                     downgrades));
    if (events_taken[EVT_EPOCH_CLOSE] - close_base != closes)
      fail($sformatf("%s: %0d close events, expected %0d", what, events_taken[EVT_EPOCH_CLOSE] - close_base,
                     closes));
    if (log_valid || evt_valid) fail($sformatf("%s: output still valid after its release", what));
  endtask

  // Log and event transfers, and acknowledges, held by their ready inputs while the block goes idle
  task automatic run_wake_hold();
    int record_base;
    int read_base;
    int downgrade_base;
    int close_base;
    longint unsigned region;
    start();

    // an eviction record in each bank group
    for (int group = 0; group < 4; group++) begin
      int bank;
      bank = group * (BANKS / 4) + group % (BANKS / 4);
      region = fresh_region(bank, 0);
      write_from_closed(group, line_of(region, 5), 0);
      wait_settled();
      record_base = records_taken;
      log_hold = 1;
      write_from_closed(group + 4, line_of(same_set_region(region, 1), 6), group);
      wait_output("eviction record", -1);
      hold($sformatf("eviction record of bank %0d", bank), 1);
      log_hold = 0;
      check_once($sformatf("eviction record of bank %0d", bank), 1, 0, 0, 0, record_base,
                 events_taken[EVT_REG_READ], events_taken[EVT_DOWNGRADE], events_taken[EVT_EPOCH_CLOSE]);
      wait_settled();
    end

    // a register-read response
    read_base = events_taken[EVT_REG_READ];
    evt_hold = 1;
    read_register(REG_WINDOW_ENABLE, 0);
    wait_output("register-read event", -2);
    hold("register-read event", 1);
    evt_hold = 0;
    check_once("register-read event", 0, 1, 0, 0, records_taken, read_base, events_taken[EVT_DOWNGRADE],
               events_taken[EVT_EPOCH_CLOSE]);
    wait_settled();

    // a downgrade
    downgrade_base = events_taken[EVT_DOWNGRADE];
    evt_hold = 1;
    write_from_closed(6, line_of(fresh_region(10, 1), 40), 1);
    wait_output("downgrade event", -2);
    hold("downgrade event", 1);
    evt_hold = 0;
    check_once("downgrade event", 0, 0, 1, 0, records_taken, events_taken[EVT_REG_READ], downgrade_base,
               events_taken[EVT_EPOCH_CLOSE]);
    wait_settled();

    // an eviction record, a downgrade and a register read, taken at one edge and held together
    region = fresh_region(5, 0);
    write_from_closed(1, line_of(region, 0), 0);
    wait_settled();
    record_base = records_taken;
    read_base = events_taken[EVT_REG_READ];
    downgrade_base = events_taken[EVT_DOWNGRADE];
    log_hold = 1;
    evt_hold = 1;
    quiet(CLOSE_GAP);
    push(7, write_desc(7, line_of(fresh_region(6, 1), 33)), 0, 1);
    push(3, write_desc(3, line_of(same_set_region(region, 2), 12)), 0, 1);
    push(MESH0, config_desc(DESC_CFG_READ, REG_CTRL, 0), 0, 1);
    wait_acks();
    wait_output("eviction record", -1);
    wait_output("event", -2);
    hold("record and events", 1);
    log_hold = 0;
    evt_hold = 0;
    check_once("record and events", 1, 1, 1, 0, record_base, read_base, downgrade_base,
               events_taken[EVT_EPOCH_CLOSE]);
    wait_settled();

    // a close event
    close_base = events_taken[EVT_EPOCH_CLOSE];
    evt_hold = 1;
    quiet(CLOSE_GAP);
    push(MESH0, config_desc(DESC_CFG_WRITE, REG_EPOCH_CLOSE, 0), 0, 1);
    wait_acks();
    wait_output("close event", -2, 3000);
    hold("close event", 1);
    evt_hold = 0;
    check_once("close event", 0, 0, 0, 1, records_taken, events_taken[EVT_REG_READ], events_taken[EVT_DOWNGRADE],
               close_base);
    wait_settled();

    // An acknowledge on every port. The ingress is never behind a branch gate, so every branch closes.
    for (int port = 0; port < PORTS; port++) begin
      int acks;
      quiet(CLOSE_GAP + port % 3);
      ack_hold[port] = 1;
      push(port, write_desc(port, line_of(fresh_region((port * 7) % BANKS, port % 2), port)), 0, 1);
      wait_output($sformatf("acknowledge of %s", port_name(port)), port);
      hold($sformatf("acknowledge of %s", port_name(port)), 0);
      acks = acks_taken;
      ack_hold[port] = 0;
      cycles(30);
      if (acks_taken - acks != 1) fail($sformatf("%s: %0d acknowledges taken after the release", port_name(port),
                                                 acks_taken - acks));
      wait_settled();
    end
  endtask

  // More isolated writes to each bank than it has landing credits
  task automatic run_wake_credits();
    int writes;
    writes = 2 * LANDING_CREDITS + 4;
    start();
    for (int bank = 0; bank < BANKS; bank++) begin
      longint unsigned region;
      int worst;
      worst = 0;
      region = fresh_region(bank, 1);
      for (int n = 0; n < writes; n++) begin
        int b;

        // new bits across the pages of the line, hits on bits already set, and one eviction
        if (n == writes / 2) region = same_set_region(region, 1 + bank);
        b = (n % 2 == 0) ? (n * 5) % 64 : ((n - 1) * 5) % 64;
        write_from_closed((bank + n) % PORTS, line_of(region, b), n % 4);
        if (last_latency > worst) worst = last_latency;
      end
      wait_settled();
      $display("bank %2d: %0d isolated writes, worst %0d cycles", bank, writes, worst);
    end
    close_epoch("close after the isolated writes", 0);
    $display("FIGURE wake_credits_latency_cycles %0d", latency_worst);
  endtask

  // The latency bound of a same-cycle group in an idle block: the earliest acknowledge at 9 cycles and each
  // further one a cycle later, with one more from the third on when the granule was clean.
  function automatic void check_group(string what, int bundle, int size, bit clean);
    int sorted [$];
    if (bundle_acks[bundle] != size) fail($sformatf("%s: %0d of %0d acknowledges", what, bundle_acks[bundle], size));
    if (bundle_newly[bundle] != int'(clean))
      fail($sformatf("%s: %0d newly-dirty results on a %s granule", what, bundle_newly[bundle],
                     clean ? "clean" : "dirty"));
    sorted = bundle_latency[bundle];
    sorted.sort();
    foreach (sorted[n]) begin
      int limit;
      limit = LATENCY_LIMIT + n + ((clean && n >= 2) ? 1 : 0);
      if (sorted[n] > limit) fail($sformatf("%s: acknowledge %0d after %0d cycles, limit %0d", what, n, sorted[n], limit));
    end
  endfunction

  // Same-cycle pairs of a DMA and a mesh port on one granule of an idle bank, and groups of all eight ports
  task automatic run_wake_pair();
    int pairs;
    start();
    pairs = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int k = 0; k < 4; k++) begin
        int dma;
        int mesh;
        int bundle;
        bit [45:0] address;
        string what;
        int ports [$];
        bit [45:0] addresses [$];
        dma = k;
        mesh = MESH0 + (k + bank) % 4;
        address = line_of(fresh_region(bank, k % 2 == 0), random_below(64));
        what = $sformatf("bank %0d %s and %s", bank, port_name(dma), port_name(mesh));
        ports.delete();
        addresses.delete();
        ports.push_back(dma);
        ports.push_back(mesh);
        addresses.push_back(address);
        addresses.push_back(address);
        write_together(ports, addresses, k, bundle);
        wait_settled();
        check_group({what, ", clean"}, bundle, 2, 1);
        write_together(ports, addresses, 3 - k, bundle);
        wait_settled();
        check_group({what, ", dirty"}, bundle, 2, 0);
        pairs += 2;
      end

      begin
        int bundle;
        int ports [$];
        bit [45:0] address [$];
        bit [45:0] line;
        ports.delete();
        address.delete();
        line = line_of(fresh_region(bank, 1), bank);
        for (int port = 0; port < PORTS; port++) begin
          ports.push_back(port);
          address.push_back(line);
        end
        write_together(ports, address, bank % 3, bundle);
        wait_settled();
        check_group($sformatf("bank %0d eight ports, clean", bank), bundle, PORTS, 1);
      end
    end
    $display("%0d pairs and %0d groups of eight, each once every branch must have closed", pairs, BANKS);
    close_epoch("close after the pairs", 0);
  endtask

  // Writes from every port spaced 3 to 20 cycles apart, each to another bank, so that each is accepted at
  // another point of the branches closing behind the one before; then writes from 0 to 3 cycles after quiet
  // pins and once every branch must have closed. Then refused descriptors and configuration packets from
  // idle, and a close that must drain.
  task automatic run_wake_ports();
    localparam int FIRST_SPACING = 3;
    localparam int LAST_SPACING = 20;
    int bank;
    start();
    bank = 0;
    for (int port = 0; port < PORTS; port++) begin
      int worst;
      string closed;
      longint accepted;
      worst = 0;
      closed = "";

      quiet(CLOSE_GAP);
      push(port, write_desc(port, line_of(fresh_region(bank, 1), port)), 0, 1);
      wait_sent();
      accepted = cycle;
      for (int spacing = FIRST_SPACING; spacing <= LAST_SPACING; spacing++) begin
        bank = (bank + 1) % BANKS;
        while (cycle < accepted + spacing - 1) tick();
        push(port, write_desc(port, line_of(fresh_region(bank, spacing % 2 == 0), spacing)));
        wait_sent();
        accepted = cycle;
        closed = {closed, $sformatf("%0d", last_closed)};
      end
      wait_acks();
      for (int gap = 0; gap < 4; gap++) begin
        bank = (bank + 1) % BANKS;
        quiet(gap);
        push(port, write_desc(port, line_of(fresh_region(bank, gap % 2 == 1), 40 + gap)));
        wait_acks();
        closed = {closed, $sformatf(" %0d", last_closed)};
      end
      bank = (bank + 1) % BANKS;
      write_from_closed(port, line_of(fresh_region(bank, 0), 50), 0);
      $display("%s: branches closed at the acceptance of writes %0d to %0d cycles apart, then 0 to 3 cycles after quiet pins: %s",
               port_name(port), FIRST_SPACING, LAST_SPACING, closed);
    end
    wait_settled();

    for (int port = 0; port < PORTS; port++) begin
      quiet(CLOSE_GAP + port % 2);
      push(port, {4'd0, 2'd3, take_tag(port), 46'(port)}, 0, 1);
      wait_acks();
      quiet(CLOSE_GAP);
      push(port, {4'd2, DESC_WRITE, take_tag(port), line_of(fresh_region(port, 0), 1)}, 0, 1);
      wait_acks();
    end
    write_register(REG_WINDOW_ENABLE, 32'h1, 0);
    read_register(REG_GRANULARITY, 2);
    wait_settled();

    close_epoch("close after the isolated writes", 0);
    $display("FIGURE wake_ports_latency_cycles %0d", latency_worst);
  endtask

  // end of run

  task automatic finish(string reason);
    if (reason != "") fail(reason);
    report();
  endtask

  function automatic void report();
    int total;
    total = errors + model.errors;
    $display("%0d writes timed, worst %0d cycles; %0d accesses checked for closed branches, fewest closed %0d of %0d, shortest closed run %0d cycles",
             latency_samples, latency_worst, accesses_closed, accesses_min_closed, BRANCHES, accesses_min_run);
    $display("branches closed at most %0d cycles after the pins went quiet, and every one closed in %0d of %0d cycles",
             close_delay_worst, closed_cycles, cycle);
    $display("%0d records, %0d downgrades, %0d reads, %0d thresholds, %0d closes", records_taken,
             events_taken[EVT_DOWNGRADE], events_taken[EVT_REG_READ], events_taken[EVT_THRESHOLD],
             events_taken[EVT_EPOCH_CLOSE]);
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    model = new(BANKS);
    clear_lines();
    for (int port = 0; port < PORTS; port++) next_tag[port] = 12'(port * 512);
    for (int kind = 0; kind < 4; kind++) events_taken[kind] = 0;
    trace = $test$plusargs("trace");
    branches_forced = $test$plusargs("branches_forced");
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    tick();

    case (test_name)
      "wake_latency": run_wake_latency();
      "wake_reset": run_wake_reset();
      "wake_close": run_wake_close();
      "wake_threshold": run_wake_threshold();
      "wake_hold": run_wake_hold();
      "wake_credits": run_wake_credits();
      "wake_pair": run_wake_pair();
      "wake_ports": run_wake_ports();
      default: finish($sformatf("unknown test '%s'", test_name));
    endcase

    wait_settled();
    model.final_check();
    if (accesses_closed == 0) fail("no access was checked for closed branches");
    finish("");
  end

endmodule
