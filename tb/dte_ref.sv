// Reference model of the DTE as seen at its pins
package dte_ref;

  import dte_pkg::*;

  localparam int SETS = 256;
  localparam int ACK_ENTRIES = 16;
  localparam int CONFIG_PORT = 4;
  localparam int LAST_REGISTER = 8'h17;

  // A close accepted this soon after the previous one still finds its sweep running, since a sweep
  // needs at least one SRAM cycle for each of the 256 sets.
  localparam int SWEEP_FLOOR_CYCLES = 200;

  // How the drivers must treat a descriptor
  typedef enum int {
    DESC_COUNTED,
    DESC_IDLE_WRITE,
    DESC_REFUSED,
    DESC_CONFIG,
    DESC_QUIET,
    DESC_CLOSE
  } desc_class_e;

  typedef struct {
    bit valid;
    bit [2:0] gran;
    bit [37:0] region;
    bit [63:0] bitmap;
  } ref_line_t;

  typedef struct {
    bit [3:0] status;
    int group;
    bit no_win;
    bit free;
    bit close;
    string granule;
    longint accepted;
    bit write;
    bit counted;
    bit quiet;
    int set_key;
    bit [11:0] epoch;
    int bank;
    int edge_group;
    bit [63:0] desc;
  } pending_t;

  typedef struct {
    bit [11:0] epoch;
    bit [31:0] count;
    bit [31:0] threshold;
    bit must_fire;
    longint accepted;
  } close_t;

  typedef struct {
    bit [31:0] data;
    bit [31:0] mask;
  } read_t;

  // what the testbench learns from one acknowledge
  typedef struct {
    bit matched;
    bit write;
    longint accepted;
    int bank;
  } ack_info_t;

  class dte_model;

    int num_banks;
    int set_shift;

    // registers
    bit armed;
    bit [2:0] gran;
    bit [11:0] epoch;
    bit [31:0] threshold;
    bit [31:0] count;
    bit must_fire;
    bit [3:0] window_enable;
    bit [39:0] window_base [4];
    bit [39:0] window_limit [4];

    // bitmap cache, one line per bank and set
    ref_line_t lines [int];

    // acknowledges owed, by port and source tag
    pending_t pending [int];
    int port_load [NUM_PORTS];
    int writes_in_flight;
    int quiet_in_flight;

    // line held by writes in flight on each bank set
    int set_busy [int];
    bit [40:0] set_owner [int];

    // Writes of several ports to one granule in one residency, whose order at the bank is free. A
    // group stays open while one of its writes is in flight, and exactly one of them is newly dirty.
    int granule_group [longint];
    int group_size [int];
    int group_left [int];
    int group_dirty [int];
    bit [NUM_PORTS-1:0] group_ports [int];
    int next_group;

    // Bank-bound writes of several ports accepted at one edge on one granule reach the bank back to
    // back, so together they give exactly one newly-dirty result when the granule was clean and none
    // when it was dirty, whatever else the bank serves. A group is fresh while no write to its granule
    // came before it in its epoch or has come since, so that it must give exactly one even in a free set.
    int edge_group_of [string];
    longint edge_cycle;
    int edge_size [int];
    int edge_left [int];
    int edge_dirty [int];
    bit edge_fresh [int];
    bit edge_free [int];
    int edge_open [string];
    int next_edge;

    // Sets whose writes the bench lets meet in any order (the pair split by an eviction). Their lines,
    // records and newly-dirty results are checked only by the per-epoch invariants.
    bit free_sets [string];
    int free_writes [int];
    int free_evicted [string];

    // An accepted close takes effect at the edge at which every req_ready falls, and writes wait
    // from then until its acknowledge is taken.
    bit close_armed;
    bit close_draining;
    longint close_accepted;

    // records, events and reads owed
    int expected_records [string];
    int records_left [int];
    int records_total;
    int expected_downgrades [longint];
    int downgrades_total;
    read_t expected_reads [int];
    close_t closes [$];

    // per-epoch invariants
    bit written [string];
    int logged [string];
    int acked_newly [string];
    int logged_bits [int];
    int acks_left [int];
    int acked_dirty [int];
    int closed_count [int];
    bit threshold_seen [int];

    // statistics
    int errors;
    longint now;
    longint stat_writes;
    longint stat_dirty;
    longint stat_records;
    longint stat_downgrades;
    longint stat_reads;
    longint stat_closes;
    longint stat_refused;
    longint stat_contended;
    longint stat_edge_groups;
    longint stat_edge_doubles;

    function new(int banks);
      num_banks = banks;
      set_shift = bank_shift(banks);
      errors = 0;
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30) $display("ERROR cycle %0d: %s", now, message);
    endfunction

    // everything that reset clears
    function void reset_state();
      armed = 0;
      gran = 0;
      epoch = 0;
      threshold = 0;
      count = 0;
      must_fire = 0;
      window_enable = 0;
      for (int n = 0; n < 4; n++) begin
        window_base[n] = 0;
        window_limit[n] = 0;
      end
      lines.delete();
      pending.delete();
      for (int port = 0; port < NUM_PORTS; port++) port_load[port] = 0;
      writes_in_flight = 0;
      quiet_in_flight = 0;
      set_busy.delete();
      set_owner.delete();
      granule_group.delete();
      group_size.delete();
      group_left.delete();
      group_dirty.delete();
      group_ports.delete();
      next_group = 0;
      edge_group_of.delete();
      edge_cycle = -1;
      edge_size.delete();
      edge_left.delete();
      edge_dirty.delete();
      edge_fresh.delete();
      edge_free.delete();
      edge_open.delete();
      next_edge = 0;
      free_sets.delete();
      free_writes.delete();
      free_evicted.delete();
      close_armed = 0;
      close_draining = 0;
      close_accepted = 0;
      expected_records.delete();
      records_left.delete();
      records_total = 0;
      expected_downgrades.delete();
      downgrades_total = 0;
      expected_reads.delete();
      closes.delete();
      written.delete();
      logged.delete();
      acked_newly.delete();
      logged_bits.delete();
      acks_left.delete();
      acked_dirty.delete();
      closed_count.delete();
      threshold_seen.delete();
    endfunction

    // address mapping

    function bit [37:0] region_of(bit [45:0] line_address, bit [2:0] code);
      bit [45:0] granule;
      granule = line_address >> (2 + code);
      return granule[43:6];
    endfunction

    function int bit_of(bit [45:0] line_address, bit [2:0] code);
      bit [45:0] granule;
      granule = line_address >> (2 + code);
      return int'(granule[5:0]);
    endfunction

    function int bank_of(bit [37:0] region);
      return int'(region % num_banks);
    endfunction

    function int set_of(bit [37:0] region);
      return int'((region >> set_shift) & 38'hff);
    endfunction

    function int set_key_of(bit [37:0] region);
      return bank_of(region) * SETS + set_of(region);
    endfunction

    function string free_key(bit [11:0] e, int set_key);
      return $sformatf("%03h %0d", e, set_key);
    endfunction

    function bit is_free(int set_key);
      return free_sets.exists(free_key(epoch, set_key));
    endfunction

    // Lets writes of several lines meet in one empty set until the epoch closes.
    function void make_free(int bank, int set);
      int set_key;
      set_key = bank * SETS + set;
      if (lines.exists(set_key) && lines[set_key].valid)
        fail($sformatf("testbench freed bank %0d set %0d while it holds a line", bank, set));
      if (threshold != 0) fail("testbench freed a set with a threshold set");
      free_sets[free_key(epoch, set_key)] = 1;
    endfunction

    function bit in_window(bit [39:0] page);
      for (int n = 0; n < 4; n++)
        if (window_enable[n] && page >= window_base[n] && page <= window_limit[n]) return 1;
      return 0;
    endfunction

    // bits of the line that share the 4 KB page of bit b
    function bit [63:0] page_mask(int b, bit [2:0] code);
      int per_page;
      bit [63:0] ones;
      per_page = 1 << (4 - code);
      ones = (per_page == 64) ? '1 : ((64'd1 << per_page) - 1);
      return ones << (b - (b % per_page));
    endfunction

    function string record_key(bit [127:0] record);
      return $sformatf("%032h", record);
    endfunction

    function string granule_key(bit [11:0] e, bit [2:0] code, bit [37:0] region, int b);
      return $sformatf("%03h %0d %010h %0d", e, code, region, b);
    endfunction

    function bit [127:0] make_record(bit kind, bit [11:0] e, ref_line_t line);
      bit [127:0] record;
      record = '0;
      record[63:0] = line.bitmap;
      record[101:64] = line.region;
      record[104:102] = line.gran;
      record[116:105] = e;
      record[117] = kind;
      return record;
    endfunction

    function void expect_record(bit kind, ref_line_t line);
      string key;
      key = record_key(make_record(kind, epoch, line));
      if (expected_records.exists(key)) expected_records[key]++;
      else expected_records[key] = 1;
      records_total++;
      if (records_left.exists(int'(epoch))) records_left[int'(epoch)]++;
      else records_left[int'(epoch)] = 1;
    endfunction

    // driver queries

    function desc_class_e classify(int port, bit [63:0] desc);
      bit [1:0] kind;
      bit [7:0] number;
      kind = desc[59:58];
      number = desc[7:0];
      if (desc[63:60] != 0 || kind == 2'd3) return DESC_REFUSED;
      if (kind == DESC_WRITE) return armed ? DESC_COUNTED : DESC_IDLE_WRITE;
      if (port != CONFIG_PORT) return DESC_REFUSED;
      if (number > LAST_REGISTER) return DESC_REFUSED;
      if (kind == DESC_CFG_WRITE) begin
        if (number == REG_EPOCH_CLOSE) return DESC_CLOSE;
        if (number == REG_EPOCH || number == REG_COUNT || number == REG_STATUS) return DESC_REFUSED;
        return DESC_QUIET;
      end
      if (number == REG_COUNT || number == REG_STATUS) return DESC_QUIET;
      return DESC_CONFIG;
    endfunction

    // A write may not join a bank set that writes of another line hold, since the order of the two
    // in the bank is left open and the eviction would be unknown.
    function bit write_allowed(bit [63:0] desc);
      bit [37:0] region;
      int key;
      region = region_of(desc[45:0], gran);
      key = set_key_of(region);
      if (is_free(key)) return 1;
      if (!set_busy.exists(key) || set_busy[key] == 0) return 1;
      return set_owner[key] == {gran, region};
    endfunction

    function bit tag_busy(int port, bit [11:0] tag);
      if (pending.exists(port * 4096 + int'(tag))) return 1;
      if (port == CONFIG_PORT && expected_reads.exists(int'(tag))) return 1;
      return 0;
    endfunction

    // 0 accepted, 1 refused, -1 not decided by what the pins have shown
    function int close_outcome(longint cycle);
      if (close_armed || close_draining) return 1;
      if (closes.size() == 0) return 0;
      if (records_left.exists(int'(closes[0].epoch)) && records_left[int'(closes[0].epoch)] > 0)
        return 1;
      if (cycle - closes[0].accepted < SWEEP_FLOOR_CYCLES) return 1;
      return -1;
    endfunction

    function bit close_pending();
      return closes.size() != 0 || close_armed;
    endfunction

    // Writes wait while a close has taken effect and its acknowledge is not yet taken, and
    // configuration writes and reads of COUNT and STATUS wait for the whole close.
    function bit writes_held();
      return close_draining;
    endfunction

    function bit quiet_held();
      return close_armed || close_draining;
    endfunction

    function int records_owed();
      return records_total;
    endfunction

    function int downgrades_owed();
      return downgrades_total;
    endfunction

    function bit settled();
      return pending.num() == 0 && records_owed() == 0 && downgrades_owed() == 0
        && expected_reads.num() == 0 && closes.size() == 0 && !close_armed && !close_draining;
    endfunction

    // accepted descriptor

    function void accept(int port, bit [63:0] desc, longint cycle);
      pending_t entry;
      int key;
      now = cycle;
      key = port * 4096 + int'(desc[57:46]);
      if (pending.exists(key)) begin
        fail($sformatf("port %0d: source tag %03h reused while in flight", port, desc[57:46]));
        return;
      end
      entry.status = 0;
      entry.group = -1;
      entry.no_win = 0;
      entry.free = 0;
      entry.close = 0;
      entry.granule = "";
      entry.accepted = cycle;
      entry.write = 0;
      entry.counted = 0;
      entry.quiet = 0;
      entry.set_key = -1;
      entry.epoch = epoch;
      entry.bank = -1;
      entry.edge_group = -1;
      entry.desc = desc;

      case (classify(port, desc))
        DESC_REFUSED: begin
          entry.status = 4'b0100;
          stat_refused++;
        end
        DESC_IDLE_WRITE: begin
          entry.write = 1;
          writes_in_flight++;
        end
        DESC_COUNTED: begin
          entry.write = 1;
          entry.counted = 1;
          writes_in_flight++;
          track_write(desc[45:0], key, entry);
        end
        DESC_CLOSE: begin
          entry.close = close_outcome(cycle) == 0;
          entry.status = entry.close ? 4'b0000 : 4'b0100;
          if (close_outcome(cycle) < 0) fail("testbench sent a close whose outcome the pins cannot tell");
          if (entry.close) begin
            close_armed = 1;
            close_accepted = cycle;
          end else begin
            stat_refused++;
          end
        end
        default: begin
          entry.quiet = classify(port, desc) == DESC_QUIET;
          if (entry.quiet) quiet_in_flight++;
          entry.status = configure(desc, cycle);
        end
      endcase

      pending[key] = entry;
      port_load[port]++;
      if (port_load[port] > ACK_ENTRIES)
        fail($sformatf("port %0d accepted a descriptor with %0d acknowledges owed", port,
                       port_load[port] - 1));
    endfunction

    // test and set of one granule
    function void track_write(bit [45:0] line_address, int key, ref pending_t entry);
      bit [37:0] region;
      bit [39:0] page;
      int b;
      int set_key;
      bit protect;
      bit newly;
      bit clean_page;
      ref_line_t line;
      longint granule_id;
      int port;

      region = region_of(line_address, gran);
      b = bit_of(line_address, gran);
      page = line_address[45:6];
      set_key = set_key_of(region);
      protect = in_window(page);
      port = key / 4096;
      stat_writes++;
      entry.set_key = set_key;
      entry.bank = bank_of(region);
      entry.granule = granule_key(epoch, gran, region, b);
      join_edge_group(entry, is_free(set_key));
      written[entry.granule] = 1;
      if (acks_left.exists(int'(epoch))) acks_left[int'(epoch)]++;
      else acks_left[int'(epoch)] = 1;

      // In a free set only the protected bit is predicted.
      if (is_free(set_key)) begin
        if (protect) fail("testbench wrote a protected page in a free set");
        entry.free = 1;
        entry.status = {2'b00, protect, 1'b0};
        if (free_writes.exists(int'(epoch))) free_writes[int'(epoch)]++;
        else free_writes[int'(epoch)] = 1;
        if (set_busy.exists(set_key)) set_busy[set_key]++;
        else set_busy[set_key] = 1;
        return;
      end

      if (set_busy.exists(set_key) && set_busy[set_key] > 0 && set_owner[set_key] != {gran, region})
        fail($sformatf("testbench let two lines share set %0d in flight", set_key));
      if (set_busy.exists(set_key)) set_busy[set_key]++;
      else set_busy[set_key] = 1;
      set_owner[set_key] = {gran, region};

      if (lines.exists(set_key)) line = lines[set_key];
      else line.valid = 0;

      // miss: evict a valid line, install this one
      if (!line.valid || line.region != region || line.gran != gran) begin
        if (line.valid) expect_record(LOG_EVICTION, line);
        line.valid = 1;
        line.region = region;
        line.gran = gran;
        line.bitmap = '0;
        for (int i = 0; i < 64; i++) granule_group.delete(longint'(set_key) * 64 + i);
      end

      newly = !line.bitmap[b];
      clean_page = (line.bitmap & page_mask(b, gran)) == 0;
      if (newly) begin
        line.bitmap[b] = 1;
        stat_dirty++;
        if (count != 32'hffff_ffff) count++;
        if (threshold != 0 && count >= threshold) must_fire = 1;
        if (protect && clean_page) begin
          if (expected_downgrades.exists(longint'(page))) expected_downgrades[longint'(page)]++;
          else expected_downgrades[longint'(page)] = 1;
          downgrades_total++;
        end
      end
      lines[set_key] = line;
      entry.status = {2'b00, protect, newly};

      // A write that finds its bit set by a group still in flight joins that group, since it may
      // reach the bank first. One that follows a write of its own port in the group never wins.
      granule_id = longint'(set_key) * 64 + b;
      if (newly) begin
        int group;
        group = next_group++;
        group_size[group] = 1;
        group_left[group] = 1;
        group_dirty[group] = 0;
        group_ports[group] = '0;
        group_ports[group][port] = 1;
        granule_group[granule_id] = group;
        entry.group = group;
      end else if (granule_group.exists(granule_id) && group_left.exists(granule_group[granule_id])) begin
        int group;
        group = granule_group[granule_id];
        entry.group = group;
        entry.no_win = group_ports[group][port];
        group_ports[group][port] = 1;
        if (group_size[group] == 1) stat_contended++;
        group_size[group]++;
        group_left[group]++;
      end
    endfunction

    // The group of this edge on the write's granule, opened by its first member
    function void join_edge_group(ref pending_t entry, input bit free);
      string key;
      int group;
      if (now != edge_cycle) begin
        edge_group_of.delete();
        edge_cycle = now;
      end
      key = entry.granule;
      if (edge_group_of.exists(key)) begin
        group = edge_group_of[key];
        edge_size[group]++;
        edge_left[group]++;
      end else begin
        group = next_edge++;
        edge_group_of[key] = group;
        edge_size[group] = 1;
        edge_left[group] = 1;
        edge_dirty[group] = 0;
        edge_fresh[group] = !written.exists(key);
        edge_free[group] = free;
        if (edge_open.exists(key) && edge_left.exists(edge_open[key])) edge_fresh[edge_open[key]] = 0;
        edge_open[key] = group;
      end
      entry.edge_group = group;
    endfunction

    // One member of an edge's group acknowledged; returns 1 when the group failed
    function bit leave_edge_group(int port, bit [15:0] data, pending_t entry);
      int group;
      bit failed;
      group = entry.edge_group;
      failed = 0;
      edge_dirty[group] += data[0];
      edge_left[group]--;
      if (data[0] && edge_dirty[group] == 2) begin
        stat_edge_doubles++;
        failed = 1;
        fail($sformatf("port %0d tag %03h: second newly-dirty result of %0d writes to one granule accepted at cycle %0d (line %012h)",
                       port, data[15:4], edge_size[group], entry.accepted, entry.desc[45:0]));
      end
      if (edge_left[group] == 0) begin
        if (edge_size[group] > 1) stat_edge_groups++;
        if (edge_free[group] && edge_fresh[group] && edge_dirty[group] == 0) begin
          failed = 1;
          fail($sformatf("port %0d tag %03h: none of %0d writes to a clean granule accepted at cycle %0d newly dirty (line %012h)",
                         port, data[15:4], edge_size[group], entry.accepted, entry.desc[45:0]));
        end
        if (edge_open.exists(entry.granule) && edge_open[entry.granule] == group)
          edge_open.delete(entry.granule);
        edge_size.delete(group);
        edge_left.delete(group);
        edge_dirty.delete(group);
        edge_fresh.delete(group);
        edge_free.delete(group);
      end
      return failed;
    endfunction

    // oldest write owed an acknowledge by a bank, or -1
    function longint oldest_waiting(int bank);
      longint oldest;
      oldest = -1;
      foreach (pending[key])
        if (pending[key].write && pending[key].bank == bank
            && (oldest < 0 || pending[key].accepted < oldest))
          oldest = pending[key].accepted;
      return oldest;
    endfunction

    // configuration packet other than a close; returns the status
    function bit [3:0] configure(bit [63:0] desc, longint cycle);
      bit [7:0] number;
      bit [31:0] data;
      int n;
      number = desc[7:0];
      data = desc[39:8];
      n = (int'(number) - 8) / 4;

      if (desc[59:58] == DESC_CFG_WRITE) begin
        case (number)
          REG_CTRL: armed = data[0];
          REG_GRANULARITY: begin
            if (armed || data[2:0] > 3'd4) begin
              stat_refused++;
              return 4'b0100;
            end
            gran = data[2:0];
          end
          REG_THRESHOLD: begin
            threshold = data;
            if (threshold != 0 && count >= threshold) must_fire = 1;
          end
          REG_WINDOW_ENABLE: window_enable = data[3:0];
          default: begin
            case ((int'(number) - 8) % 4)
              0: window_base[n][31:0] = data;
              1: window_base[n][39:32] = data[7:0];
              2: window_limit[n][31:0] = data;
              default: window_limit[n][39:32] = data[7:0];
            endcase
          end
        endcase
        return 4'b0000;
      end

      begin
        read_t value;
        value.mask = '1;
        case (number)
          REG_CTRL: value.data = {31'd0, armed};
          REG_GRANULARITY: value.data = {29'd0, gran};
          REG_EPOCH_CLOSE: value.data = 0;
          REG_EPOCH: value.data = {20'd0, epoch + 12'(close_armed)};
          REG_THRESHOLD: value.data = threshold;
          REG_COUNT: value.data = count;
          REG_STATUS: begin
            value.data = {28'd0, armed, 2'b00, 1'b1};
            if (closes.size() != 0) begin
              if (cycle - closes[0].accepted < SWEEP_FLOOR_CYCLES) begin
                value.data[2:1] = 2'b11;
              end else if (records_left.exists(int'(closes[0].epoch))
                           && records_left[int'(closes[0].epoch)] > 0) begin
                value.data[2] = 1;
                value.mask[1] = 0;
              end else begin
                value.mask[2:1] = 2'b00;
              end
            end
          end
          REG_WINDOW_ENABLE: value.data = {28'd0, window_enable};
          default: begin
            case ((int'(number) - 8) % 4)
              0: value.data = window_base[n][31:0];
              1: value.data = {24'd0, window_base[n][39:32]};
              2: value.data = window_limit[n][31:0];
              default: value.data = {24'd0, window_limit[n][39:32]};
            endcase
          end
        endcase
        expected_reads[int'(desc[57:46])] = value;
        stat_reads++;
      end
      return 4'b0000;
    endfunction

    // The accepted close takes effect at the edge at which every req_ready has fallen.
    function void apply_close(longint cycle);
      close_t entry;
      now = cycle;
      if (!close_armed) return;
      close_armed = 0;
      close_draining = 1;

      // every line of the closing epoch leaves as a harvest record
      foreach (lines[key]) begin
        if (lines[key].valid) begin
          expect_record(LOG_HARVEST, lines[key]);
          lines[key].valid = 0;
        end
      end
      granule_group.delete();

      entry.epoch = epoch;
      entry.count = count;
      entry.threshold = threshold;
      entry.must_fire = must_fire;
      entry.accepted = close_accepted;
      closes.push_back(entry);
      if (!records_left.exists(int'(epoch))) records_left[int'(epoch)] = 0;
      epoch++;
      count = 0;
      must_fire = 0;
      stat_closes++;
    endfunction

    // acknowledge taken by the consumer
    function ack_info_t take_ack(int port, bit [15:0] data, longint cycle);
      ack_info_t info;
      pending_t entry;
      int key;
      bit [3:0] status;
      bit edge_failed;
      now = cycle;
      info.matched = 0;
      info.write = 0;
      info.accepted = 0;
      info.bank = -1;
      key = port * 4096 + int'(data[15:4]);
      status = data[3:0];
      if (!pending.exists(key)) begin
        fail($sformatf("port %0d: acknowledge %04h has no descriptor in flight", port, data));
        return info;
      end
      entry = pending[key];
      pending.delete(key);
      port_load[port]--;
      info.matched = 1;
      info.write = entry.write;
      info.accepted = entry.accepted;
      info.bank = entry.bank;

      if (entry.close) begin
        if (close_armed) begin
          fail("close acknowledged before every req_ready fell");
          apply_close(cycle);
        end
        close_draining = 0;
      end

      if (entry.group >= 0 || entry.free) begin
        if ((status & 4'b1110) != (entry.status & 4'b1110))
          fail($sformatf("port %0d tag %03h: status %04b, expected %03b_ (line %012h, accepted cycle %0d)",
                         port, data[15:4], status, entry.status[3:1], entry.desc[45:0], entry.accepted));
      end else if (status != entry.status) begin
        fail($sformatf("port %0d tag %03h: status %04b, expected %04b (line %012h, accepted cycle %0d)",
                       port, data[15:4], status, entry.status, entry.desc[45:0], entry.accepted));
      end

      edge_failed = entry.edge_group >= 0 ? leave_edge_group(port, data, entry) : 0;

      if (entry.group >= 0) begin
        int group;
        group = entry.group;
        if (entry.no_win && status[0])
          fail($sformatf("port %0d tag %03h: newly dirty after a write of its own port to the granule",
                         port, data[15:4]));
        group_dirty[group] += status[0];
        group_left[group]--;
        if (status[0] && group_dirty[group] == 2 && !edge_failed)
          fail($sformatf("port %0d tag %03h: second newly-dirty write of %0d to one granule (line %012h)",
                         port, data[15:4], group_size[group], entry.desc[45:0]));
        if (group_left[group] == 0) begin
          if (group_dirty[group] == 0)
            fail($sformatf("port %0d tag %03h: none of %0d writes to one granule newly dirty (line %012h)",
                           port, data[15:4], group_size[group], entry.desc[45:0]));
          group_size.delete(group);
          group_left.delete(group);
          group_dirty.delete(group);
          group_ports.delete(group);
        end
      end

      if (entry.counted && status[0]) begin
        if (acked_newly.exists(entry.granule)) acked_newly[entry.granule]++;
        else acked_newly[entry.granule] = 1;
      end

      if (entry.write) writes_in_flight--;
      if (entry.quiet) quiet_in_flight--;
      if (entry.counted) begin
        set_busy[entry.set_key]--;
        if (acked_dirty.exists(int'(entry.epoch))) acked_dirty[int'(entry.epoch)] += status[0];
        else acked_dirty[int'(entry.epoch)] = status[0];
        acks_left[int'(entry.epoch)]--;
        if (acks_left[int'(entry.epoch)] == 0 && closed_count.exists(int'(entry.epoch)))
          check_acked_count(entry.epoch);
      end
      return info;
    endfunction

    // Once an epoch is closed and all its acknowledges are in, each residency of a granule has left
    // in one record and has given one newly-dirty acknowledge.
    function void check_acked_count(bit [11:0] e);
      int acked;
      int mismatches;
      string prefix;
      string first;
      acked = acked_dirty.exists(int'(e)) ? acked_dirty[int'(e)] : 0;
      if (acked != closed_count[int'(e)])
        fail($sformatf("epoch %0d: %0d newly-dirty acknowledges, close event counts %0d", e, acked,
                       closed_count[int'(e)]));

      prefix = $sformatf("%03h", e);
      mismatches = 0;
      foreach (logged[key]) begin
        if (key.substr(0, 2) == prefix
            && logged[key] != (acked_newly.exists(key) ? acked_newly[key] : 0)) begin
          if (mismatches == 0) first = key;
          mismatches++;
        end
      end
      foreach (acked_newly[key]) begin
        if (key.substr(0, 2) == prefix && !logged.exists(key)) begin
          if (mismatches == 0) first = key;
          mismatches++;
        end
      end
      if (mismatches != 0)
        fail($sformatf("epoch %0d: %0d granules whose newly-dirty acknowledges differ from their records (first: %s, %0d against %0d)",
                       e, mismatches, first, acked_newly.exists(first) ? acked_newly[first] : 0,
                       logged.exists(first) ? logged[first] : 0));
    endfunction

    // log record taken by the consumer
    function void take_record(bit [127:0] record, longint cycle);
      string key;
      bit [11:0] e;
      now = cycle;
      key = record_key(record);
      e = record[116:105];
      stat_records++;
      if (expected_records.exists(key) && expected_records[key] > 0) begin
        expected_records[key]--;
        if (expected_records[key] == 0) expected_records.delete(key);
        records_left[int'(e)]--;
        records_total--;
      end else if (free_sets.exists(free_key(e, set_key_of(record[101:64])))) begin
        // a line of a free set: each of its granules must have been written in its epoch
        for (int b = 0; b < 64; b++) begin
          string granule;
          granule = granule_key(e, record[104:102], record[101:64], b);
          if (record[b] && !written.exists(granule))
            fail($sformatf("record %032h of a free set holds granule %0d, never written", record, b));
          if (record[b] && record[117] == LOG_EVICTION) begin
            if (free_evicted.exists(granule)) free_evicted[granule]++;
            else free_evicted[granule] = 1;
          end
        end
      end else begin
        fail($sformatf("unexpected log record %032h (%s epoch %0d gran %0d region %010h)", record,
                       record[117] ? "harvest" : "eviction", e, record[104:102], record[101:64]));
      end
      for (int b = 0; b < 64; b++) begin
        if (record[b]) begin
          string granule;
          granule = granule_key(e, record[104:102], record[101:64], b);
          if (logged.exists(granule)) logged[granule]++;
          else logged[granule] = 1;
          if (logged_bits.exists(int'(e))) logged_bits[int'(e)]++;
          else logged_bits[int'(e)] = 1;
        end
      end
    endfunction

    // event taken by the consumer
    function void take_event(bit [45:0] record, longint cycle);
      now = cycle;
      case (record[45:44])
        EVT_DOWNGRADE: begin
          longint page;
          page = longint'(record[39:0]);
          stat_downgrades++;
          if (expected_downgrades.exists(page) && expected_downgrades[page] > 0) begin
            expected_downgrades[page]--;
            if (expected_downgrades[page] == 0) expected_downgrades.delete(page);
            downgrades_total--;
          end else begin
            fail($sformatf("unexpected downgrade of page %010h", record[39:0]));
          end
        end
        EVT_REG_READ: begin
          int tag;
          tag = int'(record[43:32]);
          if (!expected_reads.exists(tag)) begin
            fail($sformatf("register-read event for tag %03h that read nothing", tag));
          end else begin
            if ((record[31:0] & expected_reads[tag].mask)
                != (expected_reads[tag].data & expected_reads[tag].mask))
              fail($sformatf("register read tag %03h: %08h, expected %08h (mask %08h)", tag,
                             record[31:0], expected_reads[tag].data, expected_reads[tag].mask));
            expected_reads.delete(tag);
          end
        end
        EVT_THRESHOLD: take_threshold(record[43:32], record[31:0]);
        default: take_close(record[43:32], record[31:0]);
      endcase
    endfunction

    function void take_threshold(bit [11:0] e, bit [31:0] value);
      bit [31:0] limit;
      bit [31:0] reached;
      bit fire;
      if (threshold_seen.exists(int'(e))) begin
        fail($sformatf("second threshold event in epoch %0d", e));
        return;
      end
      threshold_seen[int'(e)] = 1;
      if (e == epoch) begin
        limit = threshold;
        reached = count;
        fire = must_fire;
      end else if (closes.size() != 0 && closes[0].epoch == e) begin
        limit = closes[0].threshold;
        reached = closes[0].count;
        fire = closes[0].must_fire;
      end else begin
        fail($sformatf("threshold event of epoch %0d, which is neither open nor closing", e));
        return;
      end
      if (!fire) fail($sformatf("threshold event at count %0d before the count reached %0d", value,
                                limit));
      else if (value < limit || value > reached)
        fail($sformatf("threshold event count %0d outside %0d to %0d", value, limit, reached));
    endfunction

    function void take_close(bit [11:0] e, bit [31:0] value);
      close_t entry;
      int missing;
      int extra;
      if (closes.size() == 0 || closes[0].epoch != e) begin
        fail($sformatf("epoch-close event of epoch %0d, which was not closing", e));
        return;
      end
      entry = closes.pop_front();
      extra = free_writes.exists(int'(e)) ? free_writes[int'(e)] : 0;
      if (value < entry.count || value > entry.count + extra)
        fail($sformatf("epoch %0d closed with count %0d, expected %0d (%0d more from free sets)", e, value,
                       entry.count, extra));
      if (records_left[int'(e)] != 0)
        fail($sformatf("epoch %0d close event ahead of %0d of its records", e, records_left[int'(e)]));
      if (entry.must_fire != threshold_seen.exists(int'(e)))
        fail($sformatf("epoch %0d: threshold event %s", e,
                       entry.must_fire ? "missing before the close event" : "not expected"));

      // union of the epoch's bitmaps against the granules written
      missing = 0;
      extra = 0;
      foreach (written[key]) if (key.substr(0, 2) == $sformatf("%03h", e) && !logged.exists(key))
        missing++;
      foreach (logged[key]) if (key.substr(0, 2) == $sformatf("%03h", e) && !written.exists(key))
        extra++;
      if (missing != 0 || extra != 0)
        fail($sformatf("epoch %0d: %0d written granules missing from the log, %0d logged unwritten",
                       e, missing, extra));
      if ((logged_bits.exists(int'(e)) ? logged_bits[int'(e)] : 0) != int'(value))
        fail($sformatf("epoch %0d: %0d set bits over its records, count %0d", e,
                       logged_bits.exists(int'(e)) ? logged_bits[int'(e)] : 0, value));

      closed_count[int'(e)] = int'(value);
      if (!acks_left.exists(int'(e)) || acks_left[int'(e)] == 0) check_acked_count(e);
    endfunction

    // newly-dirty acknowledges and eviction records of a free set's granule in the current epoch
    function int newly_count(bit [45:0] line_address);
      string granule;
      granule = granule_key(epoch, gran, region_of(line_address, gran), bit_of(line_address, gran));
      return acked_newly.exists(granule) ? acked_newly[granule] : 0;
    endfunction

    function int evicted_count(bit [45:0] line_address);
      string granule;
      granule = granule_key(epoch, gran, region_of(line_address, gran), bit_of(line_address, gran));
      return free_evicted.exists(granule) ? free_evicted[granule] : 0;
    endfunction

    // owed at the end of a run
    function void final_check();
      if (pending.num() != 0) fail($sformatf("%0d acknowledges never came", pending.num()));
      if (records_owed() != 0) fail($sformatf("%0d log records never came", records_owed()));
      if (downgrades_owed() != 0) fail($sformatf("%0d downgrades never came", downgrades_owed()));
      if (expected_reads.num() != 0)
        fail($sformatf("%0d register-read events never came", expected_reads.num()));
      if (closes.size() != 0) fail($sformatf("%0d epoch-close events never came", closes.size()));
      if (must_fire && !threshold_seen.exists(int'(epoch)))
        fail($sformatf("epoch %0d reached its threshold without an event", epoch));
    endfunction

  endclass

endpackage
