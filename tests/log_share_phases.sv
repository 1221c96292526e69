  // Copy-on-touch writes during a harvest, built into a copy of the bench by make bench-log-share. Every
  // bank sweeps with the log queue full, and the writes' records share the log port with the sweeps.
  // The random draws can mix in hits, which make no record.

  // streams at the same edges, each from its own port to its own bank, from set 255 down
  task automatic share_streams(int ports [$], int banks [$], int spacing, int count);
    string label;
    longint from_cycle;
    longint from_records;
    string writes [$];
    int latencies [$];
    bit [63:0] descs [$];
    bit [63:0] round_descs [$];
    longint previous;
    int late;
    label = $sformatf("%0d streams %0d apart", ports.size(), spacing);
    from_cycle = cycle;
    from_records = records_taken;
    previous = cycle + 1 - spacing;
    late = 0;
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
      if (cycle != previous + spacing) late++;
      previous = cycle;
    end
    wait_acks();
    foreach (descs[n]) latencies.push_back(latency_of[ports[n % ports.size()]][int'(descs[n][57:46])]);
    $display("SHARE late %0d, sweep running %0d", late, model.close_pending());
    sweep_report(label, writes, latencies, from_cycle, from_records);
  endtask

  // streams from a seeded draw of distinct ports and banks, after every set of every bank is armed
  task automatic run_share();
    int seed;
    int streams;
    int spacing;
    int ports [$];
    int banks [$];
    int pick;
    string chosen;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("streams=%d", streams)) streams = 3;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 4;
    random_state = 64'h2545_f491_4f6c_dd1d ^ longint'(seed) * 64'h9e37_79b9;
    void'(random_below(2));
    while (ports.size() < streams) begin
      pick = random_below(PORTS);
      if (!(pick inside {ports})) ports.push_back(pick);
    end
    while (banks.size() < streams) begin
      pick = random_below(BANKS);
      if (!(pick inside {banks})) banks.push_back(pick);
    end
    chosen = "";
    foreach (ports[k]) chosen = {chosen, $sformatf(" %s to bank %0d", port_name(ports[k]), banks[k])};
    $display("SHARE banks %0d:%s", BANKS, chosen);
    start();
    write_register(REG_CTRL, 1);
    wait_closed();
    fill_lines(0, 256);
    close_epoch();
    record_latency = 1;
    share_streams(ports, banks, spacing, 24);
    record_latency = 0;
    wait_closed();
    wrap_up();
  endtask

  // Writes at random edges from random ports to random banks. A bank takes a write at most once every
  // SPACING cycles and a port sends one at most once every PORT_SPACING cycles, no two writes of one
  // edge go to one bank, and at most LIMIT copy-on-touch writes are accepted in any WINDOW consecutive
  // cycles over all banks. With HIT_PERCENT above 0 that share of the writes are hits on the bank's last
  // copied line, which do not count towards LIMIT.
  task automatic run_share_random();
    int seed;
    int length;
    int percent;
    int window;
    int limit;
    int spacing;
    int port_spacing;
    int hit_percent;
    bit hit;
    bit all_hits [$];
    longint all_edges [$];
    longint acked;
    int ahead;
    int hit_count;
    int hit_worst;
    int hit_over;
    int copy_worst;
    int copy_over;
    int excused_over;
    longint last_port [PORTS];
    longint last_bank [];
    int next_set [];
    longint accepted_at [$];
    int order [$];
    int eligible [$];
    int ports [$];
    int banks [$];
    bit [63:0] descs [$];
    bit [63:0] all_descs [$];
    int all_ports [$];
    string writes [$];
    int latencies [$];
    longint from_cycle;
    longint from_records;
    longint edge_at;
    int count;
    int pick;
    int swap;
    int late;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("length=%d", length)) length = 400;
    if (!$value$plusargs("percent=%d", percent)) percent = 50;
    if (!$value$plusargs("window=%d", window)) window = 12;
    if (!$value$plusargs("limit=%d", limit)) limit = 8;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 4;
    if (!$value$plusargs("port_spacing=%d", port_spacing)) port_spacing = spacing;
    if (!$value$plusargs("hit_percent=%d", hit_percent)) hit_percent = 0;
    random_state = 64'h2545_f491_4f6c_dd1d ^ longint'(seed) * 64'h9e37_79b9;
    void'(random_below(2));
    last_bank = new[BANKS];
    next_set = new[BANKS];
    start();
    write_register(REG_CTRL, 1);
    wait_closed();
    fill_lines(0, 256);
    close_epoch();
    record_latency = 1;
    foreach (last_port[n]) last_port[n] = -100;
    foreach (last_bank[n]) last_bank[n] = -100;
    foreach (next_set[n]) next_set[n] = 255;
    from_cycle = cycle;
    from_records = records_taken;
    late = 0;
    while (cycle < from_cycle + length) begin
      edge_at = cycle + 1;
      count = 0;
      foreach (accepted_at[n]) if (accepted_at[n] > edge_at - window) count++;

      // ports in a seeded order
      order.delete();
      for (int port = 0; port < PORTS; port++) order.push_back(port);
      for (int n = PORTS - 1; n > 0; n--) begin
        pick = random_below(n + 1);
        swap = order[n];
        order[n] = order[pick];
        order[pick] = swap;
      end

      ports.delete();
      banks.delete();
      descs.delete();
      foreach (order[k]) begin
        int port;
        port = order[k];
        if (count >= limit && hit_percent == 0) break;
        if (edge_at - last_port[port] < port_spacing) continue;
        if (random_below(100) >= percent) continue;
        eligible.delete();
        for (int bank = 0; bank < BANKS; bank++)
          if (edge_at - last_bank[bank] >= spacing && next_set[bank] > 160 && !(bank inside {banks}))
            eligible.push_back(bank);
        if (eligible.size() == 0) continue;
        pick = eligible[random_below(eligible.size())];
        hit = hit_percent > 0 && next_set[pick] < 255 && random_below(100) < hit_percent;
        if (!hit && count >= limit) continue;
        ports.push_back(port);
        banks.push_back(pick);
        last_port[port] = edge_at;
        last_bank[pick] = edge_at;
        all_ports.push_back(port);
        all_edges.push_back(edge_at);
        all_hits.push_back(hit);
        if (hit) begin
          descs.push_back(write_desc(port, line_at(pick, next_set[pick] + 1, 0, random_below(64), 0)));
          writes.push_back($sformatf("cycle %0d %s bank %0d set %0d hit", edge_at - from_cycle, port_name(port),
                                     pick, next_set[pick] + 1));
        end else begin
          descs.push_back(write_desc(port, line_at(pick, next_set[pick], 0, random_below(64), 0)));
          writes.push_back($sformatf("cycle %0d %s bank %0d set %0d", edge_at - from_cycle, port_name(port), pick,
                                     next_set[pick]));
          next_set[pick]--;
          accepted_at.push_back(edge_at);
          count++;
        end
        all_descs.push_back(descs[descs.size() - 1]);
      end

      if (ports.size() == 0) begin
        tick();
      end else begin
        send_together(ports, descs);
        wait_sent();
        if (cycle != edge_at) late++;
      end
    end
    wait_acks();
    foreach (all_descs[n]) latencies.push_back(latency_of[all_ports[n]][int'(all_descs[n][57:46])]);

    // worst by kind, and writes over 9 cycles plus one for each acknowledge of their port sampled
    // while they waited, which the interface specification counts as contention at the port
    hit_count = 0;
    hit_worst = 0;
    hit_over = 0;
    copy_worst = 0;
    copy_over = 0;
    excused_over = 0;
    foreach (latencies[n]) begin
      ahead = 0;
      foreach (latencies[m]) begin
        acked = all_edges[m] + latencies[m];
        if (m != n && all_ports[m] == all_ports[n] && acked > all_edges[n] && acked < all_edges[n] + latencies[n])
          ahead++;
      end
      if (latencies[n] > LATENCY_LIMIT + ahead) excused_over++;
      if (all_hits[n]) begin
        hit_count++;
        if (latencies[n] > hit_worst) hit_worst = latencies[n];
        if (latencies[n] > LATENCY_LIMIT) hit_over++;
      end else begin
        if (latencies[n] > copy_worst) copy_worst = latencies[n];
        if (latencies[n] > LATENCY_LIMIT) copy_over++;
      end
    end
    $display("SHARE copies %0d over %0d worst %0d, hits %0d over %0d worst %0d, over after port acknowledges %0d",
             latencies.size() - hit_count, copy_over, copy_worst, hit_count, hit_over, hit_worst, excused_over);
    $display("SHARE late %0d, sweep running %0d", late, model.close_pending());
    sweep_report($sformatf("%0d in %0d cycles", limit, window), writes, latencies, from_cycle, from_records);
    record_latency = 0;
    wait_closed();
    wrap_up();
  endtask
