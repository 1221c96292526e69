// Self-checking top-level testbench of the DTE
module dte_tb;

  import dte_pkg::*;
  import dte_ref::*;

  localparam int BANKS = DEFAULT_NUM_BANKS;
  localparam int PORTS = NUM_PORTS;
  localparam int MESH0 = 4;
  localparam int LATENCY_LIMIT = 9;
  localparam int INIT_FLOOR = 250;
  localparam int INIT_CEILING = 400;
  localparam longint RUN_CEILING = 200000;

  // Close event of a close with one bank busy, in cycles after the close packet. The ceiling grows by
  // one cycle for each write owed an acknowledge when the ports stop.
  localparam int BUSY_CLOSE_FLOOR = 1470;
  localparam int BUSY_CLOSE_CEILING = 1682;

  // bank of the credit-gap case in collide
  localparam int CREDIT_GAP_BANK = 3;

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

  // Pseudo-random numbers of our own, so that a run repeats from its seed alone
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    longint unsigned value;
    value = random_word();
    return (limit == 0) ? 0 : int'(value % limit);
  endfunction

  // any line address at all
  function automatic bit [45:0] random_line();
    longint unsigned value;
    value = random_word();
    return value[45:0];
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  dte_model model;

  // stimulus and consumer settings
  bit [63:0] send_queue [PORTS][$];
  int send_bundle [PORTS][$];
  int ack_stall [PORTS];
  int log_stall = 0;
  int evt_stall = 0;
  int gap [PORTS];
  bit [11:0] next_tag [PORTS];

  // Descriptors of one bundle are presented only at an edge at which every port of the bundle is
  // ready, so that all of them are accepted at that edge.
  int bundle_size [int];
  int next_bundle = 1;

  // lets configuration writes go while writes are in flight
  bit config_with_writes = 0;

  // Lets a bundle of writes go while a CTRL or GRANULARITY write is still owed its acknowledge. Set
  // only once the ports have stopped for its drain, so that the bundle is decoded under the new value.
  bit writes_at_resume = 0;

  // generators that refill empty send queues
  typedef enum int {GEN_NONE, GEN_WORKLOAD, GEN_RANDOM, GEN_LIST, GEN_BUSY} generator_e;
  generator_e generator = GEN_NONE;
  bit [45:0] fill_list [$];

  // one line for each port, all in the bank under test
  bit [45:0] busy_line [PORTS];

  // random traffic shape
  int random_sets = 16;
  int random_tags = 2;
  int random_bits = 64;
  int random_banks = BANKS;
  int random_errors = 0;
  int random_reads = 0;
  bit random_wide = 0;

  // Lines start at a high tag, so that addresses, pages and window bounds use their upper bits. The
  // origin leaves room for 4 KB granules at 16 banks within the 46-bit line address.
  longint unsigned tag_origin = 64'h3e_f7db;

  // workload lines: bit 0 of each was set while warming, further bits are taken in order
  int workload_lines = 512;
  int workload_next_bit [int];
  int workload_dirty_pct = 20;

  // engine state
  longint cycle = 0;
  bit reset_request = 1'b1;
  bit reset_driven = 1'b1;
  int reset_edges = 0;
  longint release_cycle = -1;
  longint ready_cycle = -1;
  int stop_in_flight = 0;
  int lost_transfers = 0;
  int early_reset_transfers = 0;
  int late_reset_transfers = 0;
  bit reset_at_transfer = 0;

  // outputs held for their consumer
  bit [PORTS-1:0] ack_held = '0;
  bit [15:0] ack_last [PORTS];
  bit log_held = 0;
  bit [127:0] log_last;
  bit evt_held = 0;
  bit [45:0] evt_last;

  // measurements
  bit measure_latency = 0;
  int latency_worst = 0;
  int latency_samples = 0;

  // worst latency of each port and bank, without and with a sweep running
  int latency_pass = 0;
  int latency_at [2][PORTS][BANKS];

  // latencies of the members of one same-cycle group, which are contended
  bit measure_group = 0;
  int group_latency [$];

  // latency of each write by port and source tag, for runs that judge writes one by one
  bit record_latency = 0;
  int latency_of [PORTS][int];

  longint records_taken = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_writes = 0;
  longint accepted_writes = 0;
  longint accepted_total [PORTS];
  longint last_bank_ack [BANKS];
  int errors = 0;
  bit trace = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string port_name(int port);
    if (port < MESH0) return $sformatf("dma%0d", port);
    return $sformatf("mesh%0d", port - MESH0);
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

  function automatic bit [63:0] config_desc(int port, bit [1:0] kind, bit [7:0] number,
                                            bit [31:0] data);
    return {4'd0, kind, take_tag(port), 6'(random_below(64)), data, number};
  endfunction

  // The k-th region, in tag order from tag_origin, that falls on a bank and set. Where the bank count
  // is not a power of two only every few tags reach a given bank and set.
  function automatic longint unsigned region_at(int bank, int set, int k);
    int shift;
    int found;
    longint unsigned region;
    shift = bank_shift(BANKS);
    found = 0;
    for (longint unsigned tag = tag_origin; tag < tag_origin + 64 * longint'(k + 1); tag++) begin
      region = (tag << (shift + 8)) | (longint'(set) << shift) | longint'(bank % (1 << shift));
      if (region % BANKS == longint'(bank)) begin
        if (found == k) return region;
        found++;
      end
    end
    fail($sformatf("no region %0d at bank %0d set %0d", k, bank, set));
    return 0;
  endfunction

  // 4 KB page of the first granule of a region
  function automatic bit [39:0] page_of_region(longint unsigned region, int code);
    return 40'(region << (2 + code));
  endfunction

  // page at an offset from the first line that the runs use, at 256 B granules
  function automatic bit [39:0] near_page(longint offset);
    return page_of_region(region_at(0, 0, 0), 0) + 40'(offset);
  endfunction

  // line address of bit b in the k-th line of a bank and set, with random low bits
  function automatic bit [45:0] line_at(int bank, int set, int k, int b, int code);
    longint unsigned address;
    address = ((region_at(bank % BANKS, set, k) << 6) | longint'(b)) << (2 + code);
    address |= longint'(random_below(1 << (2 + code)));
    return address[45:0];
  endfunction

  function automatic bit [63:0] next_workload(int port);
    int line;
    int b;
    line = random_below(workload_lines);
    b = 0;
    if (chance(workload_dirty_pct) && workload_next_bit[line] < 64) begin
      b = workload_next_bit[line];
      workload_next_bit[line]++;
    end
    return write_desc(port, line_at(line % BANKS, line / BANKS, 0, b, 0));
  endfunction

  function automatic bit [63:0] next_random(int port);
    int pick;
    bit [45:0] address;
    pick = random_below(100);
    if (pick < random_errors) begin
      case (random_below(4))
        0: return {4'd0, 2'd3, take_tag(port), 46'(random_below(1 << 20))};
        1: return {4'd1 << random_below(4), DESC_WRITE, take_tag(port), 46'(random_below(1 << 20))};
        2: return config_desc(port, port == MESH0 ? DESC_CFG_WRITE : DESC_CFG_READ,
                              port == MESH0 ? 8'(8'h18 + random_below(8'he8)) : 8'(random_below(24)),
                              random_below(32'hffff));
        default: return config_desc(port, DESC_CFG_WRITE, port == MESH0 ? 8'h05 : 8'h00, 0);
      endcase
    end
    if (port == MESH0 && pick < random_errors + random_reads) begin
      bit [7:0] number;
      number = 8'(random_below(24));
      if (number == REG_COUNT || number == REG_STATUS) number = REG_EPOCH;
      return config_desc(port, DESC_CFG_READ, number, 0);
    end
    if (random_wide) address = random_line();
    else address = line_at(random_below(random_banks), random_below(random_sets),
                           random_below(random_tags), random_below(random_bits), model.gran);
    return write_desc(port, address);
  endfunction

  function automatic void push(int port, bit [63:0] desc, int bundle = 0);
    send_queue[port].push_back(desc);
    send_bundle[port].push_back(bundle);
  endfunction

  function automatic bit [63:0] pop(int port);
    void'(send_bundle[port].pop_front());
    return send_queue[port].pop_front();
  endfunction

  function automatic void refill(int port);
    if (send_queue[port].size() != 0) return;
    case (generator)
      GEN_WORKLOAD: push(port, next_workload(port));
      GEN_RANDOM: push(port, next_random(port));
      GEN_LIST: if (fill_list.size() != 0) push(port, write_desc(port, fill_list.pop_front()));
      GEN_BUSY: push(port, write_desc(port, busy_line[port]));
      default: ;
    endcase
  endfunction

  // whether a port may present its head now, before holds that other ports set at this edge
  function automatic bit may_present(int port, bit [63:0] desc);
    case (model.classify(port, desc))
      DESC_COUNTED: return (model.quiet_in_flight == 0 || writes_at_resume) && !model.writes_held()
                           && model.write_allowed(desc);
      DESC_IDLE_WRITE: return (model.quiet_in_flight == 0 || writes_at_resume) && !model.writes_held();
      DESC_QUIET: return (model.writes_in_flight == 0 || config_with_writes) && !model.quiet_held();
      DESC_CLOSE: return model.close_outcome(cycle) >= 0;
      default: return 1;
    endcase
  endfunction

  // one clock cycle, decided at the falling edge for the rising edge that follows

  function automatic void step();
    bit first_reset_edge;
    bit hold_writes;
    int order [PORTS];
    bit bundle_go [int];
    int bundle_heads [int];
    bit mesh0_taken;
    bit [63:0] mesh0_desc;

    cycle++;
    model.now = cycle;
    if (reset_driven) reset_edges++;
    else reset_edges = 0;
    first_reset_edge = reset_request && reset_edges == 0;

    // Reset reaches the logic at the third reset edge. Acknowledge, log and event outputs are judged
    // low from then on, and until then they may still show what the consumers already took. The
    // ready outputs are judged in drive_during_reset.
    if (reset_edges >= 3 && (ack_valid != 0 || log_valid || evt_valid))
      fail($sformatf("outputs after the third reset edge: ack %b log %b event %b",
                     ack_valid, log_valid, evt_valid));
    if (reset_edges > 0) begin
      ack_held = '0;
      log_held = 0;
      evt_held = 0;
      release_cycle = -1;
      ready_cycle = -1;
      drive_during_reset();
      reset_driven = reset_request;
      core_rst_n = !reset_request;
      return;
    end

    if (release_cycle < 0) release_cycle = cycle;
    if (req_ready != 0 && ready_cycle < 0) ready_cycle = cycle;
    if (req_ready != 0 && cycle - release_cycle < INIT_FLOOR)
      fail($sformatf("req_ready %b only %0d cycles after reset", req_ready, cycle - release_cycle));
    if (ready_cycle < 0 && cycle - release_cycle == INIT_CEILING)
      fail("no port ready 400 cycles after reset");

    // An accepted close takes effect at the edge at which every req_ready has fallen.
    if (model.close_armed && req_ready == 0) begin
      if (trace) $display("%0d close takes effect", cycle);
      stop_in_flight = model.writes_in_flight;
      model.apply_close(cycle);
    end

    // acknowledges
    for (int port = 0; port < PORTS; port++) begin
      if (ack_held[port] && !(ack_valid[port] && ack_data[port] == ack_last[port]))
        fail($sformatf("port %0d dropped or changed acknowledge %04h before it was taken", port,
                       ack_last[port]));
      ack_ready[port] = ack_stall[port] == 0 ? 1'b1 : !chance(ack_stall[port]);
      if (ack_valid[port] && ack_ready[port]) begin
        ack_info_t info;
        if (trace) $display("%0d ack port %0d %04h", cycle, port, ack_data[port]);
        info = model.take_ack(port, ack_data[port], cycle);
        if (info.matched && info.bank >= 0) last_bank_ack[info.bank] = cycle;
        if (info.matched && info.write && record_latency)
          latency_of[port][int'(ack_data[port][15:4])] = int'(cycle - info.accepted);
        if (info.matched && info.write && measure_group) group_latency.push_back(int'(cycle - info.accepted));
        else if (info.matched && info.write && measure_latency) begin
          int latency;
          latency = int'(cycle - info.accepted);
          latency_samples++;
          if (latency > latency_worst) latency_worst = latency;
          if (info.bank >= 0 && latency > latency_at[latency_pass][port][info.bank])
            latency_at[latency_pass][port][info.bank] = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("port %0d bank %0d acknowledged %0d cycles after acceptance", port,
                           info.bank, latency));
        end
      end
      ack_held[port] = ack_valid[port] && !ack_ready[port];
      ack_last[port] = ack_data[port];
    end

    // log records
    if (log_held && !(log_valid && log_record == log_last))
      fail("log record dropped or changed before it was taken");
    log_ready = log_stall == 0 ? 1'b1 : !chance(log_stall);
    if (log_valid && log_ready) begin
      records_taken++;
      if (trace) $display("%0d record %032h", cycle, log_record);
      model.take_record(log_record, cycle);
    end
    log_held = log_valid && !log_ready;
    log_last = log_record;

    // events
    if (evt_held && !(evt_valid && evt_record == evt_last))
      fail("event dropped or changed before it was taken");
    evt_ready = evt_stall == 0 ? 1'b1 : !chance(evt_stall);
    if (evt_valid && evt_ready) begin
      if (trace) $display("%0d event %012h", cycle, evt_record);
      model.take_event(evt_record, cycle);
    end
    evt_held = evt_valid && !evt_ready;
    evt_last = evt_record;

    // Bundles go when every member is at the head of its queue, ready, and free to go.
    for (int port = 0; port < PORTS; port++) begin
      refill(port);
      if (send_queue[port].size() != 0 && send_bundle[port][0] != 0) begin
        int bundle;
        bundle = send_bundle[port][0];
        if (!bundle_heads.exists(bundle)) begin
          bundle_heads[bundle] = 0;
          bundle_go[bundle] = 1;
        end
        bundle_heads[bundle]++;
        if (!req_ready[port] || !may_present(port, send_queue[port][0])) bundle_go[bundle] = 0;
      end
    end
    foreach (bundle_heads[bundle])
      if (bundle_heads[bundle] != bundle_size[bundle]) bundle_go[bundle] = 0;

    // Requests. mesh0 goes first because its configuration packets decide what the others may send,
    // and the model takes such a packet last, because writes accepted at the same edge as a
    // configuration write are decoded under the old configuration.
    hold_writes = model.quiet_in_flight != 0 || model.writes_held();
    mesh0_taken = 0;
    mesh0_desc = '0;
    order[0] = MESH0;
    for (int n = 1; n < PORTS; n++) order[n] = n <= MESH0 ? n - 1 : n;
    for (int n = 0; n < PORTS; n++) begin
      int port;
      bit present;
      bit [63:0] desc;
      port = order[n];
      present = 0;
      desc = '0;
      if (send_queue[port].size() != 0) begin
        desc = send_queue[port][0];
        present = 1;
        case (model.classify(port, desc))
          DESC_COUNTED: present = !hold_writes && model.write_allowed(desc);
          DESC_IDLE_WRITE: present = !hold_writes;
          DESC_QUIET: begin
            present = (model.writes_in_flight == 0 || config_with_writes) && !model.quiet_held();
            hold_writes = 1;
          end
          DESC_CLOSE: present = model.close_outcome(cycle) >= 0;
          default: ;
        endcase
        if (send_bundle[port][0] != 0) present = bundle_go[send_bundle[port][0]];
        else if (present && gap[port] != 0 && chance(gap[port])) present = 0;
      end
      req_valid[port] = present;
      req_desc[port] = present ? desc : {random_state[63:0]};
      if (present && req_ready[port]) begin
        if (reset_at_transfer && !first_reset_edge) begin
          reset_at_transfer = 0;
          reset_request = 1;
          first_reset_edge = 1;
        end
        void'(pop(port));
        if (first_reset_edge) begin
          lose(port, desc);
          early_reset_transfers++;
        end else if (port == MESH0 && desc[59:58] != DESC_WRITE) begin
          mesh0_taken = 1;
          mesh0_desc = desc;
        end else begin
          accept(port, desc);
        end
      end
    end
    if (mesh0_taken) accept(MESH0, mesh0_desc);

    reset_driven = reset_request;
    core_rst_n = !reset_request;
    if (first_reset_edge) reset_bench();
  endfunction

  function automatic void lose(int port, bit [63:0] desc);
    if (trace) $display("%0d lost port %0d %016h", cycle, port, desc);
    lost_transfers++;
  endfunction

  function automatic void accept(int port, bit [63:0] desc);
    desc_class_e kind;
    kind = model.classify(port, desc);
    if (trace) $display("%0d accept port %0d %016h epoch %0d", cycle, port, desc, model.epoch);
    model.accept(port, desc, cycle);
    accepted_total[port]++;
    if (kind == DESC_COUNTED || kind == DESC_IDLE_WRITE) begin
      accepted_writes++;
      if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle < window_end))
        window_writes++;
    end
  endfunction

  // During reset the drivers keep presenting and the consumers stay ready. A descriptor taken at
  // reset edge R1 or R2 is lost. From R3 on the ingress is in reset, and every req_ready must be low.
  function automatic void drive_during_reset();
    int taken;
    taken = 0;
    for (int port = 0; port < PORTS; port++) begin
      refill(port);
      req_valid[port] = send_queue[port].size() != 0;
      req_desc[port] = send_queue[port].size() != 0 ? send_queue[port][0] : '0;
      if (req_valid[port] && req_ready[port]) begin
        lose(port, pop(port));
        if (reset_edges >= 2) taken++;
        else early_reset_transfers++;
      end
      ack_ready[port] = 1;
    end
    log_ready = 1;
    evt_ready = 1;
    if (reset_edges >= 2 && req_ready != 0) begin
      late_reset_transfers += taken;
      fail($sformatf("req_ready %b at reset edge R%0d, %0d descriptors taken while the ingress is in reset",
                     req_ready, reset_edges + 1, taken));
    end
  endfunction

  // everything in flight is lost at the first reset edge
  function automatic void reset_bench();
    model.reset_state();
    ack_held = '0;
    log_held = 0;
    evt_held = 0;
  endfunction

  // waiting

  // The engine runs once per cycle in its own process, and the run's sequence waits for it.
  event stepped;

  // set by the run's sequence to end the run at the next cycle
  bit end_request = 0;
  string end_reason = "";

  always @(negedge core_clk) begin
    step();
    if (cycle > RUN_CEILING) end_run("watchdog: run too long");
    else if (errors + model.errors > 30) end_run("too many errors");
    else if (end_request) end_run(end_reason);
    -> stepped;
  end

  task automatic tick();
    @(stepped);
  endtask

  task automatic cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while (!queues_empty()) begin
      tick();
      if (++waited > limit) finish("watchdog: descriptors not accepted");
    end
  endtask

  task automatic wait_acks(int limit = 20000);
    int waited;
    waited = 0;
    while (!queues_empty() || model.pending.num() != 0) begin
      tick();
      if (++waited > limit) finish("watchdog: acknowledges missing");
    end
  endtask

  task automatic wait_settled(int limit = 40000);
    int waited;
    waited = 0;
    while (!queues_empty() || !model.settled()) begin
      tick();
      if (++waited > limit) begin
        $display("owed: %0d acknowledges, %0d records, %0d downgrades, %0d reads, %0d closes",
                 model.pending.num(), model.records_owed(), model.downgrades_owed(),
                 model.expected_reads.num(), model.closes.size());
        finish("watchdog: outputs missing");
      end
    end
  endtask

  task automatic wait_closed(int limit = 40000);
    int waited;
    waited = 0;
    while (model.close_pending()) begin
      tick();
      if (++waited > limit) finish("watchdog: epoch-close event missing");
    end
  endtask

  function automatic bit queues_empty();
    for (int port = 0; port < PORTS; port++) if (send_queue[port].size() != 0) return 0;
    return 1;
  endfunction

  // sequences

  task automatic start();
    reset_request = 1;
    cycles(6);
    reset_request = 0;
    while (ready_cycle < 0) tick();
  endtask

  task automatic send(int port, bit [63:0] desc);
    push(port, desc);
  endtask

  // descriptors that the ports must take at one edge
  task automatic send_together(int ports [$], bit [63:0] descs [$]);
    int bundle;
    bundle = next_bundle++;
    bundle_size[bundle] = ports.size();
    foreach (ports[n]) push(ports[n], descs[n], bundle);
  endtask

  // one write of the same line from each port, all taken at one edge
  task automatic send_group(int ports [$], bit [45:0] address);
    bit [63:0] descs [$];
    foreach (ports[n]) descs.push_back(write_desc(ports[n], address));
    send_together(ports, descs);
  endtask

  task automatic write_register(bit [7:0] number, bit [31:0] data);
    send(MESH0, config_desc(MESH0, DESC_CFG_WRITE, number, data));
    wait_acks();
  endtask

  task automatic read_register(bit [7:0] number);
    send(MESH0, config_desc(MESH0, DESC_CFG_READ, number, 0));
    wait_acks();
  endtask

  task automatic set_window(int n, bit [39:0] first, bit [39:0] last);
    write_register(8'(REG_WINDOW_BASE + 4 * n), first[31:0]);
    write_register(8'(REG_WINDOW_BASE + 4 * n + 1), {24'd0, first[39:32]});
    write_register(8'(REG_WINDOW_BASE + 4 * n + 2), last[31:0]);
    write_register(8'(REG_WINDOW_BASE + 4 * n + 3), {24'd0, last[39:32]});
  endtask

  task automatic close_epoch();
    send(MESH0, config_desc(MESH0, DESC_CFG_WRITE, REG_EPOCH_CLOSE, 0));
    wait_acks();
  endtask

  task automatic run_generator(generator_e kind, int count);
    generator = kind;
    cycles(count);
    generator = GEN_NONE;
  endtask

  task automatic single_write(int port, bit [45:0] address);
    send(port, write_desc(port, address));
    wait_acks();
  endtask

  // lines of every bank at sets [first, first + count), tag 0, one bit each
  task automatic fill_lines(int first, int count, int code = 0);
    for (int set = first; set < first + count; set++)
      for (int bank = 0; bank < BANKS; bank++)
        fill_list.push_back(line_at(bank, set, 0, random_below(64), code));
    generator = GEN_LIST;
    while (fill_list.size() != 0) tick();
    generator = GEN_NONE;
    wait_acks();
  endtask

  task automatic finish(string reason = "");
    end_reason = reason;
    end_request = 1;
    forever @(stepped);
  endtask

  function automatic void end_run(string reason);
    if (reason != "") fail(reason);
    else model.final_check();
    $display("writes %0d, newly dirty %0d, contended granules %0d, same-edge groups %0d (%0d with two newly dirty), records %0d, downgrades %0d, reads %0d, closes %0d, refused %0d, cycles %0d",
             model.stat_writes, model.stat_dirty, model.stat_contended, model.stat_edge_groups,
             model.stat_edge_doubles, model.stat_records,
             model.stat_downgrades, model.stat_reads, model.stat_closes, model.stat_refused, cycle);
    if (errors + model.errors != 0) $display("BENCH FAIL (%0d errors)", errors + model.errors);
    else $display("BENCH PASS");
    $finish;
  endfunction

  // end of a run: close the epoch and see every output owed
  task automatic wrap_up();
    generator = GEN_NONE;
    for (int port = 0; port < PORTS; port++) ack_stall[port] = 0;
    log_stall = 0;
    evt_stall = 0;
    wait_settled();
    close_epoch();
    wait_settled();
    finish();
  endtask

  // runs

  // all eight ports saturated with hits, 20% newly dirty
  task automatic run_workload();
    int warm;
    int measured;
    real rate;
    start();
    write_register(REG_CTRL, 1);
    for (int line = 0; line < workload_lines; line++) begin
      fill_list.push_back(line_at(line % BANKS, line / BANKS, 0, 0, 0));
      workload_next_bit[line] = 1;
    end
    generator = GEN_LIST;
    while (fill_list.size() != 0) tick();
    generator = GEN_NONE;
    wait_acks();

    warm = 500;
    measured = 4000;
    generator = GEN_WORKLOAD;
    cycles(warm);
    window_start = cycle;
    window_end = cycle + measured;
    $display("FIGURE workload_from_ns %0.1f", $realtime / 1ns);
    cycles(measured);
    $display("FIGURE workload_to_ns %0.1f", $realtime / 1ns);
    generator = GEN_NONE;
    rate = real'(window_writes) / real'(measured);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    if (rate < 6.0) fail($sformatf("%0.3f lookups a cycle, below 6.0", rate));
    wrap_up();
  endtask

  // every port to every bank, alone and then during a harvest
  task automatic run_latency();
    start();
    write_register(REG_CTRL, 1);
    measure_latency = 1;
    for (int port = 0; port < PORTS; port++)
      for (int bank = 0; bank < BANKS; bank++) begin
        tag_origin = random_below(1 << 22);
        single_write(port, line_at(bank, 128 + port, 0, random_below(64), 0));
        cycles(2);
      end
    tag_origin = 64'h3e_f7db;
    $display("FIGURE ack_latency_quiet_cycles %0d", latency_worst);
    measure_latency = 0;

    // Same-cycle groups of two to eight ports in the idle block, each on a clean granule and then on
    // the same granule, now dirty. The members pass the bank one a cycle, and on a clean granule the
    // newly-dirty member's write-back holds the third and later members one more cycle.
    for (int size = 2; size <= PORTS; size++)
      for (int dirty = 0; dirty < 2; dirty++) begin
        int members [$];
        int bound;
        string seen;
        string allowed;
        for (int n = 0; n < size; n++) members.push_back((n + size) % PORTS);
        group_latency.delete();
        measure_group = 1;
        send_group(members, line_at(BANKS - 1 - size % BANKS, 150, 0, 7, 0));
        wait_acks();
        measure_group = 0;
        group_latency.sort();
        seen = "";
        allowed = "";
        foreach (group_latency[n]) begin
          bound = LATENCY_LIMIT + n + (!dirty && n >= 2);
          seen = {seen, $sformatf(" %0d", group_latency[n])};
          allowed = {allowed, $sformatf(" %0d", bound)};
          if (group_latency[n] > bound)
            fail($sformatf("group of %0d on a %s granule: acknowledge %0d of the group after %0d cycles, over %0d",
                           size, dirty ? "dirty" : "clean", n + 1, group_latency[n], bound));
        end
        $display("group of %0d on a %s granule:%s (at most%s)", size, dirty ? "dirty" : "clean", seen, allowed);
        cycles(4);
      end

    // the sweep reads and writes every bank while single writes go in
    fill_lines(0, 128);
    close_epoch();
    measure_latency = 1;
    latency_pass = 1;
    for (int round = 0; round < BANKS; round++) begin
      for (int port = 0; port < PORTS; port++)
        send(port, write_desc(port, line_at((port + round) % BANKS, 200 + round, 0,
                                            random_below(64), 0)));
      wait_acks();
      cycles(1);
    end
    measure_latency = 0;
    if (!model.close_pending()) fail("the sweep ended before the writes that were to meet it");

    // One bank at a time holds 128 lines when the epoch closes, so its sweep has the log port to
    // itself and keeps the SRAM busy with harvest steps. Every port writes to it four times alone, and
    // most of these writes find a step in the SRAM. Then every port writes to it four times in a stream.
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_closed();
      for (int set = 0; set < 128; set++) fill_list.push_back(line_at(bank, set, 1, random_below(64), 0));
      generator = GEN_LIST;
      while (fill_list.size() != 0) tick();
      generator = GEN_NONE;
      wait_acks();
      close_epoch();
      measure_latency = 1;
      for (int n = 0; n < 4 * PORTS; n++) begin
        single_write(n % PORTS, line_at(bank, 208 + n, 0, random_below(64), 0));
        cycles(n / PORTS);
      end

      // Stream writes are accepted 4 to 7 cycles apart, so each reaches the bank after the one before
      // has read and written back, also when that one lost its spare cycle. At 3 cycles apart a
      // write-back can take the next write's read slot, which makes that write contended.
      for (int n = 0; n < 4 * PORTS; n++) begin
        send(n % PORTS, write_desc(n % PORTS, line_at(bank, 160 + n, 0, random_below(64), 0)));
        wait_sent();
        cycles(3 + (n + n / PORTS) % 4);
      end
      wait_acks();
      measure_latency = 0;
      if (!model.close_pending()) fail($sformatf("bank %0d: the sweep ended before the writes that were to meet it", bank));
    end
    if (latency_samples != 2 * PORTS * BANKS + 8 * PORTS * BANKS)
      fail($sformatf("%0d latency samples", latency_samples));
    for (int port = 0; port < PORTS; port++)
      for (int bank = 0; bank < BANKS; bank++) begin
        $display("LATENCY port %s bank %0d quiet %0d sweep %0d", port_name(port), bank,
                 latency_at[0][port][bank], latency_at[1][port][bank]);
        if (latency_at[0][port][bank] < 0 || latency_at[1][port][bank] < 0)
          fail($sformatf("port %0d bank %0d: no latency measured", port, bank));
      end
    $display("FIGURE ack_latency_cycles %0d", latency_worst);
    sweep_phases();
    wrap_up();
  endtask

  // 10,000 quiet cycles armed, then single writes after long gaps
  task automatic run_idle();
    start();
    write_register(REG_CTRL, 1);
    set_window(0, near_page(0), near_page(40'h3ff));
    write_register(REG_WINDOW_ENABLE, 1);
    fill_lines(0, 2);
    cycles(20);
    $display("FIGURE idle_from_ns %0.1f", $realtime / 1ns);
    cycles(10000);
    $display("FIGURE idle_to_ns %0.1f", $realtime / 1ns);
    measure_latency = 1;
    for (int bank = 0; bank < BANKS; bank++)
      for (int port = 0; port < PORTS; port++) begin
        single_write(port, line_at(bank, 4 + port, 0, random_below(64), 0));
        cycles(bank == 0 ? 200 : 12);
      end
    measure_latency = 0;
    $display("FIGURE ack_latency_after_idle_cycles %0d", latency_worst);
    wrap_up();
  endtask

  // reset at power-up, in mid-traffic, and the first access after each
  task automatic run_reset();
    longint lost_before;

    // held from the first cycle after reset, acknowledged within the bound
    reset_request = 1;
    cycles(6);
    for (int port = 0; port < PORTS; port++) send(port, write_desc(port, line_at(port, 0, 0, 1, 0)));
    measure_latency = 1;
    reset_request = 0;
    wait_acks();
    measure_latency = 0;
    if (latency_samples != PORTS) fail("held writes not measured");

    // first write after initialization, armed, is newly dirty
    write_register(REG_CTRL, 1);
    set_window(1, near_page(0), near_page(40'hffff));
    write_register(REG_WINDOW_ENABLE, 4'b0010);
    single_write(0, line_at(3, 9, 0, 5, 0));

    // reset with every port pushing, acknowledges stalled, records and events under way
    random_sets = 8;
    random_tags = 4;
    for (int port = 0; port < PORTS; port++) ack_stall[port] = 50;
    log_stall = 70;
    evt_stall = 70;
    generator = GEN_RANDOM;
    cycles(300);
    lost_before = lost_transfers;
    reset_at_transfer = 1;
    while (!reset_driven) tick();
    generator = GEN_NONE;
    cycles(5);
    if (lost_transfers == lost_before)
      fail("no descriptor was on its way at the first reset edge");
    for (int port = 0; port < PORTS; port++) begin
      send_queue[port].delete();
      send_bundle[port].delete();
      ack_stall[port] = 0;
    end
    log_stall = 0;
    evt_stall = 0;
    for (int port = 0; port < PORTS; port++)
      send(port, write_desc(port, line_at(8 + port, 3, 1, 2, 0)));
    measure_latency = 1;
    latency_samples = 0;
    reset_request = 0;
    wait_acks();
    measure_latency = 0;
    if (latency_samples != PORTS) fail("held writes after the second reset not measured");
    cycles(50);

    // tracking after the second reset, with a close
    write_register(REG_CTRL, 1);
    single_write(5, line_at(3, 9, 0, 5, 0));
    generator = GEN_RANDOM;
    cycles(300);
    generator = GEN_NONE;
    wait_settled();
    close_epoch();
    read_register(REG_EPOCH);

    // reset while the sweep runs
    fill_lines(0, 16);
    close_epoch();
    cycles(30);
    reset_request = 1;
    cycles(5);
    reset_request = 0;
    while (ready_cycle < 0) tick();
    read_register(REG_EPOCH);
    read_register(REG_STATUS);
    write_register(REG_CTRL, 1);
    single_write(2, line_at(4, 0, 0, 0, 0));
    reset_trials();
    wrap_up();
  endtask

  // Reset while every port holds a write, for 4 to 8 cycles, with the block idle and in mid-traffic.
  // Each port queues three writes to a line of its own bank, so that it still holds one after the
  // transfers at R1 and R2. From R4 on only that one is held, and it is measured after reset.
  task automatic reset_trial(int length, bit traffic);
    int lost_before;
    int early_before;
    bit [63:0] held [PORTS];
    bit [11:0] held_tag [PORTS];
    int owed;
    string label;
    write_register(REG_CTRL, 1);
    if (traffic) begin
      random_sets = 16;
      random_tags = 3;
      for (int port = 0; port < PORTS; port++) ack_stall[port] = 40;
      log_stall = 50;
      evt_stall = 50;
      generator = GEN_RANDOM;
      cycles(80 + 13 * length);
      generator = GEN_NONE;
    end
    for (int port = 0; port < PORTS; port++) begin
      send_queue[port].delete();
      send_bundle[port].delete();
    end
    for (int port = 0; port < PORTS; port++)
      for (int n = 0; n < 3; n++)
        send(port, write_desc(port, line_at((port + length) % BANKS, 200 + length, 2, 8 * port + n, 0)));
    lost_before = lost_transfers;
    early_before = early_reset_transfers;
    owed = model.pending.num();
    reset_request = 1;
    cycles(3);
    for (int port = 0; port < PORTS; port++) begin
      ack_stall[port] = 0;
      while (send_queue[port].size() > 1) begin
        void'(send_queue[port].pop_back());
        void'(send_bundle[port].pop_back());
      end
      if (send_queue[port].size() == 0) send(port, write_desc(port, line_at((port + length) % BANKS,
                                                                  200 + length, 2, 8 * port + 3, 0)));
      held[port] = send_queue[port][0];
      held_tag[port] = held[port][57:46];
    end
    log_stall = 0;
    evt_stall = 0;
    cycles(length - 3);
    reset_request = 0;
    record_latency = 1;
    for (int port = 0; port < PORTS; port++) latency_of[port].delete();
    wait_acks();
    record_latency = 0;
    label = $sformatf("reset of %0d cycles", length);
    if (traffic) label = {label, " in mid-traffic"};
    $display("%s: %0d acknowledges owed, %0d descriptors taken at R1 and R2, %0d lost in all, ready %0d cycles after reset",
             label, owed, early_reset_transfers - early_before, lost_transfers - lost_before,
             ready_cycle - release_cycle);
    if (early_reset_transfers == early_before) fail($sformatf("%s: no descriptor taken at R1 or R2", label));
    for (int port = 0; port < PORTS; port++) begin
      if (!latency_of[port].exists(int'(held_tag[port])))
        fail($sformatf("%s: write held on %s not acknowledged", label, port_name(port)));
      else if (latency_of[port][int'(held_tag[port])] > LATENCY_LIMIT)
        fail($sformatf("%s: write held on %s acknowledged %0d cycles after acceptance", label,
                       port_name(port), latency_of[port][int'(held_tag[port])]));
    end
    random_tags = 2;
    cycles(20);
  endtask

  // Reset edges R1 to R3 with every port holding a write. The reset run ends with the same trials.
  task automatic run_reset_edges();
    start();
    reset_trials();
    wrap_up();
  endtask

  task automatic reset_trials();
    for (int length = 4; length <= 8; length++) begin
      reset_trial(length, 0);
      reset_trial(length, 1);
    end
    $display("FIGURE reset_transfers_after_r2 %0d", late_reset_transfers);
  endtask

  // worst acknowledge latency of the sweep_latency run
  int sweep_worst = 0;

  task automatic sweep_report(string label, string writes [$], int latencies [$], longint from_cycle,
                              longint from_records);
    int over;
    int worst;
    string seen;
    over = 0;
    worst = 0;
    seen = "";
    foreach (latencies[n]) begin
      seen = {seen, $sformatf(" %0d", latencies[n])};
      if (latencies[n] > LATENCY_LIMIT) over++;
      if (latencies[n] > latencies[worst]) worst = n;
    end
    $display("sweep %s: %0d writes, %0d over %0d, worst %0d (%s)", label, latencies.size(), over,
             LATENCY_LIMIT, latencies[worst], writes[worst]);
    $display("sweep %s latencies:%s", label, seen);
    $display("sweep %s: log port took %0d records in %0d cycles", label, records_taken - from_records,
             cycle - from_cycle);
    if (latencies[worst] > sweep_worst) sweep_worst = latencies[worst];
    if (over != 0)
      fail($sformatf("sweep %s: write %0d (%s) acknowledged %0d cycles after acceptance, over %0d; %0d of %0d writes over",
                     label, worst, writes[worst], latencies[worst], LATENCY_LIMIT, over, latencies.size()));
  endtask

  // Copy-on-touch writes during a harvest that keeps the log queue full, one at a time, each accepted
  // a given number of cycles after the previous one and after its acknowledge. Ten writes go to each
  // of four banks, from set 255 down, and the third and the seventh write of a bank are followed by a
  // hit, without a record, on the line that they installed.
  task automatic sweep_isolated(int spacing, int first_bank);
    string label;
    longint from_cycle;
    longint from_records;
    string writes [$];
    int latencies [$];
    longint previous;
    int port;
    int bank;
    int set;
    int n;
    longint intended;
    bit [63:0] desc;
    label = $sformatf("isolated %0d apart", spacing);
    from_cycle = cycle;
    from_records = records_taken;
    previous = cycle - spacing;
    n = 0;
    for (int k = 0; k < 4; k++) begin
      bank = (first_bank + k * BANKS / 4) % BANKS;
      for (int w = 0; w < 12; w++) begin
        bit hit;
        hit = w == 3 || w == 8;
        if (!hit) set = 255 - w + (w > 3) + (w > 8);
        port = n % PORTS;
        desc = write_desc(port, line_at(bank, set, 0, hit ? 63 : random_below(63), 0));
        intended = cycle + 1 > previous + spacing ? cycle + 1 : previous + spacing;
        while (cycle < intended - 1) tick();
        send(port, desc);
        wait_sent();
        if (cycle != intended)
          $display("sweep %s: write %0d accepted %0d cycles late", label, n, cycle - intended);
        previous = cycle;
        wait_acks();
        if (hit) writes.push_back($sformatf("%s bank %0d set %0d, hit", port_name(port), bank, set));
        else writes.push_back($sformatf("%s bank %0d set %0d", port_name(port), bank, set));
        latencies.push_back(latency_of[port][int'(desc[57:46])]);
        n++;
      end
    end
    if (!model.close_pending()) fail($sformatf("sweep %s: the sweep ended before the writes", label));
    sweep_report(label, writes, latencies, from_cycle, from_records);
  endtask

  // copy-on-touch writes of one bank accepted 4 cycles apart, without waiting for acknowledges
  task automatic sweep_stream(int bank, int count);
    string label;
    longint from_cycle;
    longint from_records;
    string writes [$];
    int latencies [$];
    bit [63:0] descs [$];
    longint previous;
    int port;
    label = $sformatf("stream 4 apart bank %0d", bank);
    from_cycle = cycle;
    from_records = records_taken;
    previous = cycle;
    for (int n = 0; n < count; n++) begin
      port = n % PORTS;
      descs.push_back(write_desc(port, line_at(bank, 255 - n, 0, random_below(64), 0)));
      while (cycle < previous + 3) tick();
      send(port, descs[n]);
      wait_sent();
      if (cycle != previous + 4 && n != 0)
        $display("sweep %s: write %0d accepted %0d cycles after the previous one", label, n, cycle - previous);
      previous = cycle;
      writes.push_back($sformatf("%s bank %0d set %0d", port_name(port), bank, 255 - n));
    end
    wait_acks();
    foreach (descs[n]) latencies.push_back(latency_of[n % PORTS][int'(descs[n][57:46])]);
    if (!model.close_pending()) fail($sformatf("sweep %s: the sweep ended before the writes", label));
    sweep_report(label, writes, latencies, from_cycle, from_records);
  endtask

  // Copy-on-touch writes during a harvest that keeps the log queue full, one from each of several ports at
  // one edge, each port on a bank of its own, from set 255 down. A round is accepted a given number of
  // cycles after the previous one, once all of its acknowledges are in, so every write is uncontended.
  task automatic sweep_rounds(int ports [$], int spacing, int rounds);
    string label;
    longint from_cycle;
    longint from_records;
    string writes [$];
    int latencies [$];
    int banks [$];
    bit [63:0] descs [$];
    longint previous;
    longint intended;
    label = $sformatf("%0d ports %0d apart", ports.size(), spacing);
    from_cycle = cycle;
    from_records = records_taken;
    foreach (ports[k]) banks.push_back((1 + k * BANKS / ports.size()) % BANKS);
    previous = cycle - spacing;
    for (int round = 0; round < rounds; round++) begin
      descs.delete();
      foreach (ports[k])
        descs.push_back(write_desc(ports[k], line_at(banks[k], 255 - round, 0, random_below(64), 0)));
      intended = cycle + 1 > previous + spacing ? cycle + 1 : previous + spacing;
      while (cycle < intended - 1) tick();
      send_together(ports, descs);
      wait_sent();
      if (cycle != intended)
        $display("sweep %s: round %0d accepted %0d cycles late", label, round, cycle - intended);
      previous = cycle;
      wait_acks();
      foreach (ports[k]) begin
        writes.push_back($sformatf("round %0d %s bank %0d set %0d", round, port_name(ports[k]), banks[k],
                                   255 - round));
        latencies.push_back(latency_of[ports[k]][int'(descs[k][57:46])]);
      end
    end
    if (!model.close_pending()) fail($sformatf("sweep %s: the sweep ended before the writes", label));
    sweep_report(label, writes, latencies, from_cycle, from_records);
  endtask

  // Copy-on-touch streams during a harvest, one port and bank for each, every port's writes accepted a
  // given number of cycles apart without waiting for acknowledges, the streams at the same edges.
  task automatic sweep_streams(int streams, int spacing, int count);
    string label;
    longint from_cycle;
    longint from_records;
    string writes [$];
    int latencies [$];
    int ports [$];
    int banks [$];
    bit [63:0] descs [$];
    bit [63:0] round_descs [$];
    longint previous;
    label = $sformatf("%0d streams %0d apart", streams, spacing);
    from_cycle = cycle;
    from_records = records_taken;
    for (int k = 0; k < streams; k++) begin
      ports.push_back(k);
      banks.push_back((2 + k * BANKS / streams) % BANKS);
    end
    previous = cycle + 1 - spacing;
    for (int n = 0; n < count; n++) begin
      round_descs.delete();
      foreach (ports[k]) begin
        round_descs.push_back(write_desc(ports[k], line_at(banks[k], 255 - n, 0, random_below(64), 0)));
        descs.push_back(round_descs[k]);
        writes.push_back($sformatf("write %0d %s bank %0d set %0d", n, port_name(ports[k]), banks[k], 255 - n));
      end
      while (cycle < previous + spacing - 1) tick();
      send_together(ports, round_descs);
      wait_sent();
      if (cycle != previous + spacing)
        $display("sweep %s: write %0d accepted %0d cycles after the previous one", label, n, cycle - previous);
      previous = cycle;
    end
    wait_acks();
    foreach (descs[n]) latencies.push_back(latency_of[ports[n % streams]][int'(descs[n][57:46])]);
    if (!model.close_pending()) fail($sformatf("sweep %s: the sweep ended before the writes", label));
    sweep_report(label, writes, latencies, from_cycle, from_records);
  endtask

  // one harvest of every bank's 256 lines for each case of writes on several banks
  task automatic sweep_several_banks();
    record_latency = 0;
    wait_closed();
    fill_lines(0, 256);
    close_epoch();
    record_latency = 1;
    sweep_rounds({0, 1, 2, 3}, 12, 40);
    record_latency = 0;
    wait_closed();
    for (int spacing = 12; spacing <= 16; spacing += 4) begin
      fill_lines(0, 256);
      close_epoch();
      record_latency = 1;
      sweep_rounds({0, 1, 2, 3, 4, 5, 6, 7}, spacing, 40);
      record_latency = 0;
      wait_closed();
    end
    for (int streams = 2; streams <= 3; streams++)
      for (int spacing = 4; spacing <= 8; spacing += 2) begin
        fill_lines(0, 256);
        close_epoch();
        record_latency = 1;
        sweep_streams(streams, spacing, 24);
        record_latency = 0;
        wait_closed();
      end
  endtask

  // Uncontended writes while every bank sweeps and the harvest records keep the log queue full. The
  // latency run ends with the same phases.
  task automatic run_sweep_latency();
    start();
    write_register(REG_CTRL, 1);
    sweep_phases();
    wrap_up();
  endtask

  task automatic sweep_phases();
    wait_closed();
    fill_lines(0, 256);
    close_epoch();
    record_latency = 1;
    sweep_isolated(12, 0);
    sweep_isolated(16, BANKS / 8);
    record_latency = 0;
    wait_closed();

    fill_lines(0, 256);
    close_epoch();
    record_latency = 1;
    sweep_stream(BANKS - 1, 16);
    sweep_stream(0, 16);
    record_latency = 0;
    sweep_several_banks();
    $display("FIGURE sweep_ack_latency_cycles %0d", sweep_worst);
  endtask

  // Stops one bank. With log_ready low, writes from the feeding ports that each evict a line of the
  // bank's sets 0 to 95 fill the log queue and then the bank's record buffer, and the bank takes no
  // lookup until the log port runs again. The sets must hold lines of another tag.
  task automatic stall_bank(int bank, int tag, int feeders [$]);
    int waited;
    log_stall = 100;
    for (int set = 0; set < 96; set++)
      send(feeders[set % feeders.size()],
           write_desc(feeders[set % feeders.size()], line_at(bank, set, tag, set % 64, 0)));
    waited = 0;
    while (!(model.oldest_waiting(bank) >= 0 && cycle - last_bank_ack[bank] >= 40) && waited < 400) begin
      tick();
      waited++;
    end
    if (waited == 400) fail($sformatf("bank %0d did not stall with the log port stalled", bank));
  endtask

  task automatic fill_bank(int bank, int tag);
    for (int set = 0; set < 96; set++) fill_list.push_back(line_at(bank, set, tag, set % 64, 0));
    generator = GEN_LIST;
    while (fill_list.size() != 0) tick();
    generator = GEN_NONE;
    wait_acks();
  endtask

  function automatic bit [63:0] refused_write(int port, bit [45:0] address);
    bit [63:0] desc;
    desc = write_desc(port, address);
    desc[63:60] = 4'b0100;
    return desc;
  endfunction

  // Members refused for bits [63:60] leave the group, and a group taken at the edge of an arming
  // packet is decoded under the arming of that edge.
  task automatic collide_refused_and_disarmed();
    bit [45:0] address;
    $display("case refused member and arming edge from cycle %0d", cycle);
    address = line_at(4, 160, 0, 9, 0);
    send_together({0, 4, 6}, {write_desc(0, address), refused_write(4, address), write_desc(6, address)});
    wait_acks();
    address = line_at(4, 160, 0, 10, 0);
    send_together({1, 2, 7}, {refused_write(1, address), write_desc(2, address), refused_write(7, address)});
    wait_acks();

    // Disarmed at that edge: nothing is set, so a later write is newly dirty.
    write_register(REG_CTRL, 0);
    address = line_at(8, 161, 0, 30, 0);
    send_together({MESH0, 1, 3, 5}, {config_desc(MESH0, DESC_CFG_WRITE, REG_CTRL, 1), write_desc(1, address),
                                     write_desc(3, address), write_desc(5, address)});
    wait_acks();
    single_write(2, address);

    // Armed at that edge, though the same edge disarms: one of the group is newly dirty.
    address = line_at(8, 161, 0, 31, 0);
    send_together({MESH0, 0, 6, 7}, {config_desc(MESH0, DESC_CFG_WRITE, REG_CTRL, 0), write_desc(0, address),
                                     write_desc(6, address), write_desc(7, address)});
    wait_acks();
    write_register(REG_CTRL, 1);
    single_write(3, address);
  endtask

  // A member waits in send entry 0 for the slot of a stalled bank while six later writes of its port
  // to other banks pass it through entry 1, more than a 4-entry sequence number can tell apart.
  task automatic collide_passed_member();
    bit [45:0] address;
    bit [63:0] member;
    bit [63:0] passing [$];
    int acknowledged;
    $display("case member passed in its send buffer from cycle %0d", cycle);
    fill_bank(5, 10);
    stall_bank(5, 11, {0, 2, 3, 7});
    send(1, write_desc(1, line_at(5, 140, 0, 3, 0)));
    cycles(10);
    address = line_at(5, 141, 0, 17, 0);
    member = write_desc(1, address);
    send_together({1, 6}, {member, write_desc(6, address)});
    for (int n = 0; n < 6; n++) begin
      passing.push_back(write_desc(1, line_at(6 + n, 142, 0, n, 0)));
      send(1, passing[n]);
    end
    cycles(60);
    acknowledged = 0;
    foreach (passing[n]) if (!model.tag_busy(1, passing[n][57:46])) acknowledged++;
    $display("held member: %0d of 6 later writes of its port acknowledged while it waits", acknowledged);
    if (!model.tag_busy(1, member[57:46])) fail("held member acknowledged while its bank was stalled");
    log_stall = 0;
    wait_acks();
  endtask

  // A member waits in its input FIFO behind writes for a stalled bank while mesh0 disarms, changes the
  // granularity and arms again. Its decode must still see the arming and granularity of its own edge.
  task automatic collide_config_under_group();
    bit [45:0] address;
    $display("case configuration under a waiting member from cycle %0d", cycle);
    fill_bank(7, 10);
    stall_bank(7, 11, {0, 1, 3, 6});
    for (int n = 0; n < 3; n++) send(2, write_desc(2, line_at(7, 140 + n, 0, n, 0)));
    cycles(10);
    address = line_at(7, 143, 0, 21, 0);
    send_group({2, 5}, address);
    cycles(10);
    config_with_writes = 1;
    send(MESH0, config_desc(MESH0, DESC_CFG_WRITE, REG_CTRL, 0));
    send(MESH0, config_desc(MESH0, DESC_CFG_WRITE, REG_GRANULARITY, 2));
    send(MESH0, config_desc(MESH0, DESC_CFG_WRITE, REG_CTRL, 1));
    cycles(100);
    log_stall = 0;
    wait_acks();
    config_with_writes = 0;
    write_register(REG_CTRL, 0);
    write_register(REG_GRANULARITY, 0);
    write_register(REG_CTRL, 1);
  endtask

  // Groups of the same three ports back to back while a stalled bank has no FIFO credit, then while
  // the log port stalls now and then: two granules of one line, each written by two groups, and the
  // first group evicts the set's old line.
  task automatic collide_credit_pause();
    bit [45:0] first;
    bit [45:0] second;
    $display("case back-to-back groups in a credit pause from cycle %0d", cycle);
    fill_bank(9, 10);
    single_write(0, line_at(9, 150, 0, 1, 0));
    stall_bank(9, 11, {0, 2, 3, 7});
    first = line_at(9, 150, 1, 5, 0);
    second = line_at(9, 150, 1, 40, 0);
    send_group({1, 5, 6}, first);
    send_group({1, 5, 6}, second);
    send_group({1, 5, 6}, second);
    send_group({1, 5, 6}, first);
    cycles(50);
    log_stall = 60;
    cycles(300);
    log_stall = 0;
    wait_acks();
  endtask

  // Two groups of the same two ports on one granule, where the late port's second member reaches its
  // slot long after the first group's last grant while the early port's second member waits in its
  // slot. Between the groups the late port sends a write to the same bank, which takes its slot, and
  // three writes to a stalled bank. The slot and both send entries then hold writes for the stalled
  // bank, so the late member stays in its input FIFO until the log port runs again.
  task automatic collide_late_member();
    int early [2];
    int late [2];
    int bank [2];
    bit [45:0] address [2];
    bit [63:0] first [2][2];
    bit [63:0] second [2][2];
    bit [63:0] between [2];
    bit [63:0] blocked [2][3];
    int waited;
    $display("case late second member from cycle %0d", cycle);
    write_register(REG_WINDOW_ENABLE, 0);
    fill_bank(11, 10);
    stall_bank(11, 11, {0, 3, 4, 7});

    // Trial 0 puts a write of another line of the set between the groups, so the second group finds
    // the granule clean again. Trial 1 writes another set of the bank between them and the second group
    // finds the granule dirty.
    early = '{1, 6};
    late = '{5, 2};
    bank = '{10, 8};
    model.make_free(10, 190);
    address[0] = line_at(10, 190, 0, 37, 0);
    address[1] = line_at(8, 191, 0, 12, 0);
    for (int trial = 0; trial < 2; trial++) begin
      first[trial][0] = write_desc(early[trial], address[trial]);
      first[trial][1] = write_desc(late[trial], address[trial]);
      send_together({early[trial], late[trial]}, {first[trial][0], first[trial][1]});
      between[trial] = write_desc(late[trial], trial == 0 ? line_at(10, 190, 1, 3, 0) : line_at(8, 192, 0, 5, 0));
      send(late[trial], between[trial]);
      for (int n = 0; n < 3; n++) begin
        blocked[trial][n] = write_desc(late[trial], line_at(11, 140 + 3 * trial + n, 0, n, 0));
        send(late[trial], blocked[trial][n]);
      end
      second[trial][0] = write_desc(early[trial], address[trial]);
      second[trial][1] = write_desc(late[trial], address[trial]);
      send_together({early[trial], late[trial]}, {second[trial][0], second[trial][1]});
    end

    // first groups and the writes between acknowledged, second groups held
    waited = 0;
    while (send_queue[early[0]].size() != 0 || send_queue[late[0]].size() != 0
           || send_queue[early[1]].size() != 0 || send_queue[late[1]].size() != 0
           || model.tag_busy(early[0], first[0][0][57:46]) || model.tag_busy(late[0], first[0][1][57:46])
           || model.tag_busy(early[1], first[1][0][57:46]) || model.tag_busy(late[1], first[1][1][57:46])
           || model.tag_busy(late[0], between[0][57:46]) || model.tag_busy(late[1], between[1][57:46])) begin
      tick();
      if (++waited > 300) finish("watchdog: first groups of the late-member case not acknowledged");
    end
    cycles(20);
    for (int trial = 0; trial < 2; trial++) begin
      for (int n = 0; n < 3; n++)
        if (!model.tag_busy(late[trial], blocked[trial][n][57:46]))
          fail($sformatf("late member %0d: write to the stalled bank acknowledged", trial));
      if (!model.tag_busy(early[trial], second[trial][0][57:46]) || !model.tag_busy(late[trial], second[trial][1][57:46]))
        fail($sformatf("late member %0d: second group acknowledged while its late member was held", trial));
      if (model.newly_count(address[trial]) != 1)
        fail($sformatf("late member %0d: first group gave %0d newly-dirty results", trial,
                       model.newly_count(address[trial])));
    end
    $display("late members held until cycle %0d, first groups and writes between acknowledged", cycle);

    log_stall = 0;
    wait_acks(2000);
    for (int trial = 0; trial < 2; trial++) begin
      $display("late member %0d: %s and %s on bank %0d, %0d newly-dirty results for two groups", trial,
               port_name(early[trial]), port_name(late[trial]), bank[trial], model.newly_count(address[trial]));
      if (model.newly_count(address[trial]) != 2 - trial)
        fail($sformatf("late member %0d: second group gave %0d newly-dirty results, expected %0d", trial,
                       model.newly_count(address[trial]) - 1, 1 - trial));
    end
    for (waited = 0; waited < 200 && model.evicted_count(address[0]) == 0; waited++) tick();
    if (model.evicted_count(address[0]) == 0)
      fail($sformatf("granule %012h of the late-member case in no eviction record", address[0]));

    // The same with the first group granted in credit pauses of bank 2, so that the early port's
    // second member can fill its slot before the first group's last grant. The write between is the
    // only gap on the late port.
    fill_bank(2, 10);
    stall_bank(2, 11, {0, 3, 4, 7});
    for (int trial = 0; trial < 2; trial++) begin
      model.make_free(2, 193 + trial);
      address[trial] = line_at(2, 193 + trial, 0, 20 + trial, 0);
      send_group({early[trial], late[trial]}, address[trial]);
      send(late[trial], write_desc(late[trial], line_at(2, 193 + trial, 1, 3, 0)));
      send_group({early[trial], late[trial]}, address[trial]);
    end
    cycles(50);
    log_stall = 60;
    cycles(300);
    log_stall = 0;
    wait_acks(2000);
    // The write between may reach the bank after the second group, which then finds the granule
    // dirty, since only writes of one port to one line keep their order.
    for (int trial = 0; trial < 2; trial++) begin
      $display("late member in a credit pause %0d: %0d newly-dirty results for two groups", trial,
               model.newly_count(address[trial]));
      if (model.newly_count(address[trial]) < 1 || model.newly_count(address[trial]) > 2)
        fail($sformatf("late member in a credit pause %0d: %0d newly-dirty results for two groups", trial,
                       model.newly_count(address[trial])));
    end
    write_register(REG_WINDOW_ENABLE, 4'b0011);
  endtask

  // The late second member again, with the gap in the bank's credits placed by the bank's own
  // write-backs. Four newly-dirty hits from dma0 to dma3 and a pair of mesh0 and mesh1 are taken at
  // one edge by an idle bank whose arbiter starts at dma0. The bank reads two lookups and then writes
  // back twice, so its FIFO credits return in pairs three edges apart. The hits take the first four
  // grants and mesh0's member the fifth, the second of a pair. mesh0's second member then fills its slot
  // before mesh1's first member is granted at the next pair, while mesh1 holds a write of another set
  // of the bank and its second member in its send buffer.
  task automatic collide_credit_gap();
    bit [45:0] address;
    bit [45:0] hits [4];
    bit [63:0] first [2];
    bit [63:0] second [2];
    bit [63:0] between;
    bit [63:0] descs [$];
    int waited;
    $display("case late second member after a credit gap from cycle %0d", cycle);
    write_register(REG_WINDOW_ENABLE, 0);
    for (int n = 0; n < 4; n++) begin
      single_write(7, line_at(CREDIT_GAP_BANK, 220 + n, 0, 0, 0));
      hits[n] = line_at(CREDIT_GAP_BANK, 220 + n, 0, 1, 0);
    end

    // The last grant of the bank goes to mesh3, so its round robin starts at dma0.
    single_write(7, line_at(CREDIT_GAP_BANK, 226, 0, 0, 0));

    address = line_at(CREDIT_GAP_BANK, 224, 0, 30, 0);
    for (int n = 0; n < 2; n++) begin
      first[n] = write_desc(MESH0 + n, address);
      second[n] = write_desc(MESH0 + n, address);
    end
    for (int n = 0; n < 4; n++) descs.push_back(write_desc(n, hits[n]));
    descs.push_back(first[0]);
    descs.push_back(first[1]);
    send_together({0, 1, 2, 3, MESH0, MESH0 + 1}, descs);
    between = write_desc(MESH0 + 1, line_at(CREDIT_GAP_BANK, 225, 0, 5, 0));
    send(MESH0 + 1, between);
    send_together({MESH0, MESH0 + 1}, {second[0], second[1]});

    // A readiness register loaded before the grant starts the second group with mesh1's slot empty,
    // and mesh1's second member then waits for ever.
    waited = 0;
    while (!queues_empty() || model.pending.num() != 0) begin
      tick();
      if (++waited > 300) begin
        for (int n = 0; n < 2; n++)
          if (model.tag_busy(MESH0 + n, second[n][57:46]))
            fail($sformatf("credit gap: second group's member on %s not acknowledged", port_name(MESH0 + n)));
        finish("watchdog: credit-gap case not acknowledged");
      end
    end
    $display("credit gap: %0d newly-dirty results for two groups", model.newly_count(address));
    if (model.newly_count(address) != 1)
      fail($sformatf("credit gap: %0d newly-dirty results for two groups on a clean granule",
                     model.newly_count(address)));
    write_register(REG_WINDOW_ENABLE, 4'b0011);
  endtask

  // Sends a CTRL or GRANULARITY write and a group behind it that the ports take at the first edge at
  // which they accept again after the drain.
  task automatic group_at_resume(bit [63:0] packet, int ports [$], bit [45:0] addresses [$]);
    bit [63:0] descs [$];
    longint stopped;
    longint resumed;
    int waited;
    send(MESH0, packet);
    waited = 0;
    while (req_ready != 0) begin
      tick();
      if (++waited > 200) finish("watchdog: ports did not stop for a configuration drain");
    end
    stopped = cycle;

    foreach (ports[n]) descs.push_back(write_desc(ports[n], addresses[n]));
    writes_at_resume = 1;
    send_together(ports, descs);
    resumed = -1;
    waited = 0;
    while (resumed < 0) begin
      bit all_ready;
      tick();
      all_ready = 1;
      foreach (ports[n]) if (!req_ready[ports[n]]) all_ready = 0;
      if (all_ready) resumed = cycle;
      if (++waited > 200) finish("watchdog: ports did not accept again after a configuration drain");
    end
    foreach (ports[n])
      if (send_queue[ports[n]].size() != 0) fail("group not taken at the first edge after a drain");
    writes_at_resume = 0;
    $display("group of %0d taken at cycle %0d, ports stopped from cycle %0d", ports.size(), resumed, stopped);
    wait_acks(2000);
  endtask

  // A group at the first accepting edge after an arming drain, and one after a granularity change whose
  // members share a granule only under the new code.
  task automatic collide_resume();
    bit [45:0] address;
    bit [45:0] base;
    $display("case groups at the end of a drain from cycle %0d", cycle);
    write_register(REG_CTRL, 0);
    address = line_at(3, 200, 0, 44, 0);
    group_at_resume(config_desc(MESH0, DESC_CFG_WRITE, REG_CTRL, 1), {0, 5, 7}, {address, address, address});
    if (model.newly_count(address) != 1)
      fail($sformatf("group after an arming drain gave %0d newly-dirty results", model.newly_count(address)));

    // Lines base + 1 and base + 13 fall in one 1 KB granule but in different 256 B and 512 B ones.
    write_register(REG_CTRL, 0);
    write_register(REG_GRANULARITY, 2);
    base = line_at(4, 201, 0, 21, 2) & ~46'hf;
    group_at_resume(config_desc(MESH0, DESC_CFG_WRITE, REG_CTRL, 1), {2, 6}, {base | 46'd1, base | 46'd13});
    if (model.newly_count(base) != 1)
      fail($sformatf("group after a granularity change gave %0d newly-dirty results", model.newly_count(base)));
    write_register(REG_CTRL, 0);
    write_register(REG_GRANULARITY, 0);
    write_register(REG_CTRL, 1);
  endtask

  // Groups on one granule at every edge around a close. Those taken before the ports stop fall in the
  // old epoch, the first of them newly dirty, and the first group after the ports resume is newly
  // dirty again in the new epoch.
  task automatic collide_close_edge();
    bit [45:0] address;
    bit [45:0] second;
    $display("case groups at the edge of a close from cycle %0d", cycle);
    wait_settled();
    address = line_at(3, 170, 0, 12, 0);
    second = line_at(10, 171, 0, 50, 0);
    send(MESH0, config_desc(MESH0, DESC_CFG_WRITE, REG_EPOCH_CLOSE, 0));
    for (int n = 0; n < 24; n++) begin
      send_group({1, 2, 7}, address);
      send_group({0, 5}, second);
    end
    wait_acks();
    wait_closed();
    cycles(SWEEP_FLOOR_CYCLES);
  endtask

  // writes that meet on one granule, one line, and one harvest
  task automatic run_collide();
    bit [45:0] address;
    int doubles;
    start();
    write_register(REG_CTRL, 1);
    set_window(0, near_page(0), near_page(40'h1fff));
    set_window(1, 0, 40'hff_ffff_ffff);
    write_register(REG_WINDOW_ENABLE, 4'b0011);

    // The bypass pair: one clean granule of a protected page from a DMA port and a mesh port in one
    // cycle, for every such pair of ports. One of the two is newly dirty, one downgrade follows, and
    // the bit leaves in the harvest record at the close.
    for (int dma = 0; dma < 4; dma++)
      for (int mesh = 4; mesh < 8; mesh++) begin
        address = line_at((4 * dma + mesh) % BANKS, 100 + 4 * dma + mesh - 4, 0, random_below(64), 0);
        send(dma, write_desc(dma, address));
        send(mesh, write_desc(mesh, address));
        wait_acks();
      end

    // all eight on one granule, then on eight granules of one line and one page
    for (int round = 0; round < 8; round++) begin
      address = line_at(round, 70, 0, random_below(64), 0);
      for (int port = 0; port < PORTS; port++) send(port, write_desc(port, address));
      wait_acks();
      for (int port = 0; port < PORTS; port++)
        send(port, write_desc(port, line_at(round, 71, 0, 16 + port, 0)));
      wait_acks();
    end

    // same line back to back from one port, then from ports in turn
    for (int n = 0; n < 12; n++) send(1, write_desc(1, line_at(5, 80, 0, n % 5, 0)));
    wait_acks();
    for (int n = 0; n < PORTS; n++) begin
      send(n, write_desc(n, line_at(6, 81, 0, 7, 0)));
      tick();
    end
    wait_acks();

    // one bank contended by every port on one line, so that writes queue at its arbiter
    for (int n = 0; n < 6; n++)
      for (int port = 0; port < PORTS; port++)
        send(port, write_desc(port, line_at(9, 82, 0, random_below(12), 0)));
    wait_acks();

    // A write held in its port behind writes to a busy bank, and a later write of another port to
    // the same granule. Exactly one of them is newly dirty.
    for (int port = 0; port < PORTS; port++)
      if (port != 3)
        for (int n = 0; n < 5; n++) send(port, write_desc(port, line_at(5, 83, 0, n, 0)));
    address = line_at(6, 84, 0, 9, 0);
    send(0, write_desc(0, address));
    while (send_queue[0].size() != 0) tick();
    cycles(2);
    send(3, write_desc(3, address));
    wait_acks();

    // Groups split by an eviction. One member port holds writes for a busy bank when the group writes
    // granule g at one edge, and another member then writes another line of g's set. The bank serves
    // the group back to back, so exactly one member is newly dirty whatever else reaches the bank, and
    // g leaves in an eviction record. Every other trial stalls the log port meanwhile.
    write_register(REG_WINDOW_ENABLE, 0);
    doubles = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int busy;
      int target;
      int holder;
      int spoiler;
      int members [$];
      int newly;
      bit [45:0] other;
      busy = (2 * trial) % BANKS;
      target = (2 * trial + 1) % BANKS;
      holder = trial % 4;
      spoiler = 4 + (trial + 1) % 4;
      members = {holder, spoiler};
      if (trial >= 8) members = {0, 1, 2, 3, 4, 5, 6, 7};
      else if (trial >= 4) members.push_back(4 + (trial + 2) % 4);
      model.make_free(target, 120 + trial);
      address = line_at(target, 120 + trial, 0, random_below(64), 0);
      other = line_at(target, 120 + trial, 1, random_below(64), 0);
      for (int port = 0; port < PORTS; port++)
        if (port != spoiler)
          for (int n = 0; n < (port == holder ? 3 + trial % 2 : 6); n++)
            send(port, write_desc(port, line_at(busy, 90 + trial, 0, n, 0)));
      while (send_queue[holder].size() != 0) tick();
      if (trace) $display("%0d split group %012h, other line %012h", cycle, address, other);
      send_group(members, address);
      send(spoiler, write_desc(spoiler, other));
      if (trial % 2 == 1) begin
        wait_sent();
        log_stall = 100;
        cycles(120);
        log_stall = 0;
      end
      wait_acks();
      newly = model.newly_count(address);
      $display("split group %0d: %0d ports, log port %s, %0d newly-dirty results", trial, members.size(),
               trial % 2 == 1 ? "stalled" : "ready", newly);
      if (newly != 1) begin
        fail($sformatf("split group %0d: %0d newly-dirty results for %0d writes of one edge (line %012h)",
                       trial, newly, members.size(), address));
        if (newly > 1) doubles++;
      end
      for (int waited = 0; waited < 200 && model.evicted_count(address) == 0; waited++) tick();
      if (model.evicted_count(address) == 0)
        fail($sformatf("granule %012h of a split group in no eviction record", address));
    end
    $display("split groups with two or more newly-dirty results: %0d of 12", doubles);
    write_register(REG_WINDOW_ENABLE, 4'b0011);

    collide_refused_and_disarmed();
    collide_passed_member();
    collide_credit_pause();
    collide_late_member();
    collide_credit_gap();
    collide_resume();
    collide_close_edge();

    // pairs just before and just after a close of a full cache, and through its sweep
    fill_lines(0, 48);
    address = line_at(2, 10, 0, 33, 0);
    send(1, write_desc(1, address));
    send(6, write_desc(6, address));
    tick();
    send(MESH0, config_desc(MESH0, DESC_CFG_WRITE, REG_EPOCH_CLOSE, 0));
    send(3, write_desc(3, line_at(4, 11, 0, 50, 0)));
    tick();
    send(2, write_desc(2, address));
    send(7, write_desc(7, address));
    send(0, write_desc(0, line_at(14, 47, 0, 40, 0)));
    send(5, write_desc(5, line_at(14, 47, 0, 40, 0)));
    wait_acks();
    random_sets = 48;
    random_tags = 1;
    for (int round = 0; round < 60; round++) begin
      address = line_at(random_below(BANKS), random_below(48), 0, random_below(64), 0);
      for (int port = 0; port < PORTS; port++)
        if (chance(40)) send(port, write_desc(port, address));
      tick();
    end
    wait_acks();
    if (!model.close_pending()) fail("the sweep ended before the collisions that were to meet it");
    wait_settled();
    collide_config_under_group();
    wrap_up();
  endtask

  // The clean-page test for every bit of the line and every page bit. On a line of its own, granule
  // i is written first, then i with one page bit flipped (the first dirty bit of that page), for each
  // page bit, and last a neighbour of i in its own page. Lines of all banks go out together.
  task automatic page_test(int code);
    for (int i = 0; i < 64; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int port;
        int set;
        port = (bank + i) % PORTS;
        set = (i + 64 * code) % 256;
        send(port, write_desc(port, line_at(bank, set, 2, i, code)));
        for (int j = 4 - code; j < 6; j++)
          send(port, write_desc(port, line_at(bank, set, 2, i ^ (1 << j), code)));
        if (code < 4) send(port, write_desc(port, line_at(bank, set, 2, i ^ 1, code)));
      end
      if (i % 8 == 7) wait_sent();
    end
    wait_acks();
  endtask

  // granularity changes with valid lines present
  task automatic run_granularity();
    start();
    write_register(REG_CTRL, 1);
    set_window(2, near_page(0), page_of_region(region_at(0, 0, 0) + (1 << 20), 4));
    write_register(REG_WINDOW_ENABLE, 4'b0100);
    random_sets = 32;
    random_tags = 3;
    for (int code = 0; code < 5; code++) begin
      // refused while armed, and above 4
      write_register(REG_GRANULARITY, (code + 1) % 5);
      write_register(REG_CTRL, 0);
      write_register(REG_GRANULARITY, 5 + code % 3);
      read_register(REG_GRANULARITY);
      single_write(3, line_at(1, 1, 0, 1, 0));
      write_register(REG_GRANULARITY, code);
      read_register(REG_GRANULARITY);
      write_register(REG_CTRL, 1);
      // new code onto the sets and region numbers of the old lines
      generator = GEN_RANDOM;
      cycles(250);
      generator = GEN_NONE;
      wait_acks();

      // lines anywhere in the address space, so that every bit of the region picks the bank
      random_wide = 1;
      generator = GEN_RANDOM;
      cycles(100);
      generator = GEN_NONE;
      random_wide = 0;
      wait_acks();
      if (code == 2) begin
        close_epoch();
        wait_closed();
      end
    end
    wrap_up();
  endtask

  // stalled log, event and acknowledge consumers
  task automatic run_backpressure();
    longint accepted_before;
    longint others;
    start();
    write_register(REG_CTRL, 1);
    set_window(0, near_page(0), near_page(40'hfffff));
    write_register(REG_WINDOW_ENABLE, 1);

    // log port stalled under evictions: every port must stop, and nothing may be lost
    random_sets = 4;
    random_tags = 16;
    log_stall = 100;
    generator = GEN_RANDOM;
    cycles(1500);
    accepted_before = accepted_writes;
    cycles(200);
    if (accepted_writes != accepted_before) fail("ports still accept with the log port stalled");
    log_stall = 0;
    cycles(600);
    generator = GEN_NONE;
    wait_settled();

    // event port stalled under downgrades
    random_sets = 64;
    random_tags = 64;
    evt_stall = 100;
    generator = GEN_RANDOM;
    cycles(1500);
    accepted_before = accepted_writes;
    cycles(200);
    if (accepted_writes != accepted_before) fail("ports still accept with the event port stalled");
    evt_stall = 0;
    cycles(600);
    generator = GEN_NONE;
    wait_settled();

    // Log and event ports stalled together until every port has stopped, then released. Every
    // write replaces a line of its own set and dirties a protected page, so it needs a record and
    // an event, and no write waits for another in the bench.
    fill_lines(0, 64);
    for (int set = 0; set < 64; set++)
      for (int bank = 0; bank < BANKS; bank++)
        fill_list.push_back(line_at(bank, set, 1, random_below(64), 0));
    log_stall = 100;
    evt_stall = 100;
    generator = GEN_LIST;
    begin
      int stopped;
      stopped = 0;
      while (stopped < 100 && fill_list.size() != 0) begin
        tick();
        stopped = req_ready == 0 ? stopped + 1 : 0;
      end
      if (stopped < 100) fail("ports still accept with the log and event ports stalled");
      $display("every port stopped after %0d writes", 64 * BANKS - fill_list.size());
    end
    log_stall = 0;
    evt_stall = 0;
    while (fill_list.size() != 0) tick();
    generator = GEN_NONE;
    wait_settled();

    // Writes that all evict in one bank with the log port stalled, then the same granules again
    write_register(REG_WINDOW_ENABLE, 0);
    begin
      bit [45:0] evicting [96];
      longint first;
      for (int set = 0; set < 96; set++)
        send(set % PORTS, write_desc(set % PORTS, line_at(5, set, 0, 0, 0)));
      wait_acks();
      log_stall = 100;
      for (int set = 0; set < 96; set++) begin
        evicting[set] = line_at(5, set, 1, random_below(64), 0);
        send(set % PORTS, write_desc(set % PORTS, evicting[set]));
      end
      cycles(300);
      log_stall = 0;
      wait_acks();
      first = cycle;
      for (int set = 0; set < 96; set++) send(set % PORTS, write_desc(set % PORTS, evicting[set]));
      wait_acks();
      $display("FIGURE bank_hit_lookups_per_cycle %0.3f", 96.0 / real'(cycle - first));
    end

    // Two lines of one set written in turn by one port with the log port stalled, so that every
    // lookup evicts the line that the one before installed
    model.make_free(3, 210);
    log_stall = 100;
    for (int n = 0; n < 32; n++) send(2, write_desc(2, line_at(3, 210, n % 2, n / 2, 0)));
    cycles(200);
    log_stall = 0;
    wait_acks();

    // Two acknowledge consumers stalled, the others flowing. One tag per set keeps the stalled
    // ports' writes from holding a set against another line, and with the windows off the event
    // port does not set the pace.
    write_register(REG_WINDOW_ENABLE, 0);
    random_sets = 32;
    random_tags = 1;
    ack_stall[0] = 100;
    ack_stall[5] = 100;
    generator = GEN_RANDOM;
    cycles(200);
    accepted_before = accepted_total[0] + accepted_total[5];
    others = accepted_writes - accepted_before;
    cycles(800);
    if (accepted_total[0] + accepted_total[5] != accepted_before)
      fail("stalled acknowledge consumers still accepting");
    if (accepted_writes - accepted_total[0] - accepted_total[5] - others < 2000)
      fail($sformatf("other ports accepted only %0d writes while two were stalled",
                     accepted_writes - accepted_total[0] - accepted_total[5] - others));
    ack_stall[0] = 0;
    ack_stall[5] = 0;

    // everything stalling at random, with gaps on the ports and refused descriptors among the
    // writes, so that local and bank acknowledges enter a port's buffer in one cycle
    for (int port = 0; port < PORTS; port++) begin
      ack_stall[port] = 20 + 10 * port;
      gap[port] = 5 * port;
    end
    random_errors = 15;
    log_stall = 60;
    evt_stall = 60;
    random_sets = 16;
    random_tags = 4;
    cycles(1500);
    generator = GEN_NONE;
    wrap_up();
  endtask

  // threshold events
  task automatic run_counter();
    start();
    write_register(REG_CTRL, 1);

    // no threshold, no event
    fill_lines(0, 4);
    read_register(REG_COUNT);
    close_epoch();
    wait_closed();

    // threshold met inside a step of eight increments, and only once
    write_register(REG_THRESHOLD, 43);
    read_register(REG_THRESHOLD);
    for (int round = 0; round < 20; round++) begin
      for (int port = 0; port < PORTS; port++)
        send(port, write_desc(port, line_at(port + 8 * (round % 2), round, 0, port, 0)));
      wait_acks();
    end
    read_register(REG_COUNT);
    write_register(REG_THRESHOLD, 30);
    fill_lines(20, 4);
    read_register(REG_COUNT);
    close_epoch();
    wait_closed();

    // a threshold written at or below the count fires at once, with that count
    fill_lines(30, 2);
    read_register(REG_COUNT);
    write_register(REG_THRESHOLD, 33);
    write_register(REG_THRESHOLD, 32);
    cycles(20);
    write_register(REG_THRESHOLD, 0);
    fill_lines(40, 4);
    close_epoch();
    wait_closed();

    // threshold never met
    write_register(REG_THRESHOLD, 32'hffff_ffff);
    fill_lines(50, 8);
    read_register(REG_COUNT);
    read_register(REG_STATUS);
    close_epoch();
    read_register(REG_STATUS);
    read_register(REG_EPOCH);
    wait_closed();
    write_register(REG_THRESHOLD, 5);
    wrap_up();
  endtask

  // harvest records before the close event, with writes during the sweep
  task automatic run_harvest();
    int next_set [BANKS];
    start();
    write_register(REG_CTRL, 1);
    set_window(3, near_page(0), near_page(40'h7ffff));
    write_register(REG_WINDOW_ENABLE, 4'b1000);

    // A close with the log port stalled, and then in every bank a write to each old line in set
    // order, each bank at its own pace, so that in some banks the writes meet the sweep just
    // before it reaches their set (copy on touch) and in others just after.
    fill_lines(0, 64);
    log_stall = 100;
    close_epoch();
    read_register(REG_EPOCH);
    for (int bank = 0; bank < BANKS; bank++) next_set[bank] = 0;
    for (int t = 0; t < 64 * (8 + 3 * BANKS); t++) begin
      if (t == 150) log_stall = 60;
      for (int bank = 0; bank < BANKS; bank++)
        if (t % (8 + 3 * bank) == 0 && next_set[bank] < 64) begin
          send(bank % PORTS,
               write_desc(bank % PORTS, line_at(bank, next_set[bank], 0, random_below(64), 0)));
          next_set[bank]++;
        end
      tick();
    end
    wait_closed();
    log_stall = 0;
    wait_settled();

    // writes of new and old lines during a sweep paced by a stalling log port
    fill_lines(0, 64);
    log_stall = 60;
    close_epoch();
    read_register(REG_STATUS);
    read_register(REG_EPOCH);
    random_sets = 96;
    random_tags = 2;
    generator = GEN_RANDOM;
    cycles(400);
    generator = GEN_NONE;
    wait_closed();
    read_register(REG_STATUS);
    evt_stall = 80;
    close_epoch();
    generator = GEN_RANDOM;
    cycles(300);
    generator = GEN_NONE;
    wait_closed();

    // each bank in turn kept busy by every port through a whole sweep
    evt_stall = 0;
    close_epoch();
    wait_closed();
    begin
      int taken;
      int fastest;
      int slowest;
      fastest = -1;
      slowest = -1;
      for (int bank = 0; bank < BANKS; bank++) begin
        busy_close(bank, taken);
        if (taken >= 0 && (fastest < 0 || taken < fastest)) fastest = taken;
        if (taken > slowest) slowest = taken;
      end
      if (slowest >= 0) begin
        $display("FIGURE busy_close_min_cycles %0d", fastest);
        $display("FIGURE busy_close_max_cycles %0d", slowest);
      end
    end
    wrap_up();
  endtask

  // Every port writes one line of the bank, a hit once installed, from before the close until its
  // event, so that the bank's lookups wait through the whole sweep.
  task automatic busy_close(int bank, output int taken);
    longint accepted;
    int ceiling;
    for (int port = 0; port < PORTS; port++)
      busy_line[port] = line_at(bank, 128 + 16 * port, 0, 8 * port, 0);
    generator = GEN_BUSY;
    cycles(40);
    send(MESH0, config_desc(MESH0, DESC_CFG_WRITE, REG_EPOCH_CLOSE, 0));
    for (int waited = 0; waited < 100 && !(model.close_pending() && !model.close_armed); waited++)
      tick();
    accepted = model.close_accepted;
    if (!model.close_pending() || model.close_armed) begin
      generator = GEN_NONE;
      finish($sformatf("busy bank %0d: close refused or the ports never stopped", bank));
    end

    // the close event, or a time-out
    ceiling = BUSY_CLOSE_CEILING + stop_in_flight;
    while (model.close_pending() && cycle - accepted < ceiling) tick();
    generator = GEN_NONE;
    taken = int'(cycle - accepted);
    if (model.close_pending()) begin
      fail($sformatf("busy bank %0d: no close event within %0d cycles of the close", bank, ceiling));
      wait_closed();
      $display("busy bank %0d: close event %0d cycles after the close, %0d after the writes stopped",
               bank, cycle - accepted, cycle - accepted - ceiling);
      taken = -1;
    end else begin
      $display("busy bank %0d: close event %0d cycles after the close (%0d to %0d, %0d writes owed)",
               bank, taken, BUSY_CLOSE_FLOOR, ceiling, stop_in_flight);
      if (taken < BUSY_CLOSE_FLOOR)
        fail($sformatf("busy bank %0d: close event %0d cycles after the close, under %0d, the sweep takes too many slots",
                       bank, taken, BUSY_CLOSE_FLOOR));
    end
    wait_acks();
  endtask

  // a close waits for the previous close event
  task automatic run_close_stall();
    start();
    write_register(REG_CTRL, 1);
    fill_lines(0, 12);
    log_stall = 100;
    close_epoch();
    for (int n = 0; n < 8; n++) begin
      cycles(40 * n);
      close_epoch();
      read_register(REG_STATUS);
    end
    log_stall = 0;
    wait_closed();
    close_epoch();
    wait_closed();

    // an empty epoch, then a close refused for its sweep alone
    close_epoch();
    cycles(100);
    close_epoch();
    wait_closed();
    fill_lines(100, 4);
    log_stall = 100;
    close_epoch();
    cycles(300);
    close_epoch();
    log_stall = 0;
    wait_closed();

    // A close and then a second close or a register read and a write, back to back on mesh0, with
    // writes outstanding on the other ports. The second close is refused, the read returns the new
    // epoch, and the write is acknowledged.
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < PORTS; port++)
        if (port != MESH0)
          for (int n = 0; n < 4; n++)
            send(port, write_desc(port, line_at((port + round) % BANKS, 60 + round, 0, n, 0)));
      cycles(2);
      send(MESH0, config_desc(MESH0, DESC_CFG_WRITE, REG_EPOCH_CLOSE, 0));
      if (round == 0) send(MESH0, config_desc(MESH0, DESC_CFG_WRITE, REG_EPOCH_CLOSE, 0));
      else send(MESH0, config_desc(MESH0, DESC_CFG_READ, REG_EPOCH, 0));
      send(MESH0, write_desc(MESH0, line_at(7, 62 + round, 0, 3, 0)));
      wait_acks();
      read_register(REG_EPOCH);
      wait_closed();
    end
    wrap_up();
  endtask

  // count and downgrade per residency, across an eviction
  task automatic run_evict_recount();
    bit [45:0] granule;
    bit [45:0] other;
    start();
    write_register(REG_CTRL, 1);
    granule = line_at(3, 17, 0, 21, 0);
    other = line_at(3, 17, 1, 4, 0);
    set_window(0, 40'(granule >> 6), 40'(granule >> 6));
    write_register(REG_WINDOW_ENABLE, 1);
    single_write(0, granule);
    single_write(5, other);
    single_write(2, granule);
    single_write(6, granule);
    read_register(REG_COUNT);
    close_epoch();
    wait_closed();

    // the same at 4 KB, where each granule is a page
    write_register(REG_CTRL, 0);
    write_register(REG_GRANULARITY, 4);
    write_register(REG_CTRL, 1);
    granule = line_at(7, 200, 5, 9, 4);
    other = line_at(7, 200, 6, 9, 4);
    set_window(0, 0, 40'hff_ffff_ffff);
    for (int n = 0; n < 3; n++) begin
      single_write(n, granule);
      single_write(7 - n, other);
    end
    read_register(REG_COUNT);

    // the clean-page test at every granularity in every bank
    for (int code = 0; code < 5; code++) begin
      write_register(REG_CTRL, 0);
      write_register(REG_GRANULARITY, code);
      write_register(REG_CTRL, 1);
      page_test(code);
    end
    wrap_up();
  endtask

  // seeded mix of everything
  task automatic run_random();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h2545_f491_4f6c_dd1d ^ longint'(seed) * 64'h9e37_79b9;
    void'(random_below(2));
    start();
    write_register(REG_CTRL, 1);
    for (int phase = 0; phase < 16; phase++) begin
      int action;
      action = random_below(8);
      case (action)
        0: begin
          write_register(REG_CTRL, 0);
          write_register(REG_GRANULARITY, random_below(6));
          write_register(REG_CTRL, 1);
        end
        1: begin
          set_window(random_below(4), near_page(random_below(4096)),
                     near_page(4096 + random_below(1 << 20)));
          write_register(REG_WINDOW_ENABLE, random_below(16));
        end
        2: write_register(REG_THRESHOLD, random_below(400));
        3: if (model.close_outcome(cycle) >= 0) close_epoch();
        4: write_register(REG_CTRL, random_below(4) != 0);
        default: ;
      endcase
      read_register(8'(random_below(24)));
      if (chance(50)) tag_origin = random_below(1 << 22);
      random_sets = 1 + random_below(64);
      random_tags = 1 + random_below(4);
      random_bits = 1 + random_below(64);
      random_banks = 1 + random_below(BANKS);
      random_errors = random_below(6);
      random_reads = random_below(6);
      for (int port = 0; port < PORTS; port++) begin
        ack_stall[port] = chance(30) ? random_below(90) : 0;
        gap[port] = chance(30) ? random_below(60) : 0;
      end
      log_stall = chance(40) ? random_below(90) : 0;
      evt_stall = chance(40) ? random_below(90) : 0;
      generator = GEN_RANDOM;
      cycles(200 + random_below(400));
      generator = GEN_NONE;
      if (chance(30)) wait_settled();
    end
    for (int port = 0; port < PORTS; port++) gap[port] = 0;
    random_errors = 0;
    random_reads = 0;
    wrap_up();
  endtask

  initial begin
    string test;
    for (int port = 0; port < PORTS; port++) begin
      req_desc[port] = '0;
      ack_stall[port] = 0;
      gap[port] = 0;
      next_tag[port] = 0;
      ack_last[port] = '0;
      accepted_total[port] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      last_bank_ack[bank] = 0;
      for (int port = 0; port < PORTS; port++) begin
        latency_at[0][port][bank] = -1;
        latency_at[1][port][bank] = -1;
      end
    end
    log_last = '0;
    evt_last = '0;
    model = new(BANKS);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("run %s", test);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "sweep_latency": run_sweep_latency();
      "idle": run_idle();
      "reset": run_reset();
      "reset_edges": run_reset_edges();
      "collide": run_collide();
      "granularity": run_granularity();
      "backpressure": run_backpressure();
      "counter": run_counter();
      "harvest": run_harvest();
      "close_stall": run_close_stall();
      "evict_recount": run_evict_recount();
      "random": run_random();
      default: finish($sformatf("unknown test %s", test));
    endcase
  end

endmodule
