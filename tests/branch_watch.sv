// Suppressed-edge checker of the branch clock gates
// The forced-open copy `shadow` in branch_top is the reference for what an edge would have done. At every
// edge at which a branch gate is closed (enable flop and scan_en low) the copy's registers below that
// branch must keep their values and its SRAM enables must be low, and at every edge the gated design's
// registers and unit ports below the gates must equal the copy's.
//
// Compared: every port of dte_bank, dte_req_xbar, dte_ack_xbar, dte_flush and dte_events (clocks
// aside), every register that their RTL assigns, the read data registers of the macro models and the
// bank SRAM pins. Not compared: the latches of the coarse clock gates, and the macro arrays, which are
// equal while every access to them is.
package branch_watch;

  localparam int BRANCHES = 6;
  localparam int PRINTED = 10;

  bit judging = 0;
  longint cycle = 0;
  longint judged = 0;
  longint suppressed [BRANCHES];
  longint changes [BRANCHES];
  longint enables [BRANCHES];
  longint differences = 0;
  int printed [3];

  function automatic string branch_name(int branch);
    case (branch)
      4: return "crossbar";
      5: return "south";
      default: return $sformatf("group%0d", branch);
    endcase
  endfunction

  function automatic string label(string scope, int index, string name, int entry);
    string text;
    text = name;
    if (index >= 0) text = (name == "") ? $sformatf("%s[%0d]", scope, index)
                                        : $sformatf("%s[%0d].%s", scope, index, name);
    if (entry >= 0) text = $sformatf("%s[%0d]", text, entry);
    return text;
  endfunction

  // at most PRINTED lines of each kind: changes, enables, differences
  function automatic void print(int kind, longint edge_number, string line);
    if (printed[kind] < PRINTED) $display("ERROR cycle %0d: %s", edge_number, line);
    printed[kind]++;
  endfunction

  function automatic void would_change(int branch, longint edge_number, string name, logic [127:0] previous,
                                      logic [127:0] current);
    changes[branch]++;
    print(0, edge_number, $sformatf("branch %s: suppressed edge would change %s from %0h to %0h", branch_name(branch),
                             name, previous, current));
  endfunction

  function automatic void would_enable(int branch, longint edge_number, string name);
    enables[branch]++;
    print(1, edge_number, $sformatf("branch %s: suppressed edge would enable %s", branch_name(branch), name));
  endfunction

  function automatic void differs(longint edge_number, string name, logic [127:0] gated, logic [127:0] open);
    differences++;
    print(2, edge_number, $sformatf("%s is %0h behind the gate and %0h in the forced-open copy", name, gated, open));
  endfunction

endpackage

// Each probe takes the edge's enable and number before the edge (cycle counts falling edges) and judges
// the edge's outcome at the falling edge after it, so that the last edge of a run is judged too.
module branch_register #(
  parameter int BRANCH = 0,
  parameter string SCOPE = "",
  parameter int INDEX = -1,
  parameter string NAME = "",
  parameter int ENTRY = -1
) (
  input logic clock,
  input logic closed,
  input logic [127:0] gated,
  input logic [127:0] shadow
);

  string label;
  bit judging = 0;
  logic closed_edge = 1'b0;
  longint edge_number = 0;
  logic [127:0] previous = '0;

  initial label = branch_watch::label(SCOPE, INDEX, NAME, ENTRY);

  always @(posedge clock) begin
    judging = branch_watch::judging;
    closed_edge = closed;
    edge_number = branch_watch::cycle + 1;
  end

  always @(negedge clock) begin
    if (judging) begin
      if (closed_edge && shadow != previous) begin
        branch_watch::would_change(BRANCH, edge_number, label, previous, shadow);
      end
      if (gated != shadow) branch_watch::differs(edge_number, label, gated, shadow);
    end
    previous = shadow;
  end

endmodule

module branch_port #(
  parameter string SCOPE = "",
  parameter int INDEX = -1,
  parameter string NAME = "",
  parameter int ENTRY = -1
) (
  input logic clock,
  input logic [127:0] gated,
  input logic [127:0] shadow
);

  string label;
  bit judging = 0;
  longint edge_number = 0;

  initial label = branch_watch::label(SCOPE, INDEX, NAME, ENTRY);

  always @(posedge clock) begin
    judging = branch_watch::judging;
    edge_number = branch_watch::cycle + 1;
  end

  always @(negedge clock) begin
    if (judging && gated != shadow) branch_watch::differs(edge_number, label, gated, shadow);
  end

endmodule

// An SRAM enable is judged before the edge that it would clock.
module branch_sram #(
  parameter int BRANCH = 0,
  parameter string SCOPE = "",
  parameter int INDEX = -1,
  parameter string NAME = "",
  parameter int ENTRY = -1
) (
  input logic clock,
  input logic closed,
  input logic gated,
  input logic shadow
);

  string label;

  initial label = branch_watch::label(SCOPE, INDEX, NAME, ENTRY);

  always @(posedge clock) begin
    if (branch_watch::judging && closed && (gated || shadow)) begin
      branch_watch::would_enable(BRANCH, branch_watch::cycle + 1, label);
    end
  end

endmodule

// Paths are relative to branch_top: bench.dut is gated, shadow is forced open.
`define BANK_REGISTER(name) \
  branch_register #(.BRANCH(GROUP), .SCOPE("u_bank"), .INDEX(bank), .NAME(`"bank.name`")) name ( \
    .clock(clock), .closed(closed[GROUP]), \
    .gated(bench.dut.u_bank[bank].bank.name), .shadow(shadow.u_bank[bank].bank.name));
`define BANK_ENTRY(name, entry) \
  branch_register #(.BRANCH(GROUP), .SCOPE("u_bank"), .INDEX(bank), .NAME(`"bank.name`"), .ENTRY(entry)) \
    name``_``entry ( \
    .clock(clock), .closed(closed[GROUP]), \
    .gated(bench.dut.u_bank[bank].bank.name[entry]), .shadow(shadow.u_bank[bank].bank.name[entry]));
`define BANK_PORT(name) \
  branch_port #(.SCOPE("u_bank"), .INDEX(bank), .NAME(`"bank.name`")) name ( \
    .clock(clock), .gated(bench.dut.u_bank[bank].bank.name), .shadow(shadow.u_bank[bank].bank.name));

`define SLICE_REGISTER(unit, name) \
  branch_register #(.BRANCH(CROSSBAR), .SCOPE(`"unit.slice`"), .INDEX(bank), .NAME(`"name`")) name ( \
    .clock(clock), .closed(closed[CROSSBAR]), \
    .gated(bench.dut.unit.slice[bank].name), .shadow(shadow.unit.slice[bank].name));
`define SLICE_ENTRY(unit, name, entry) \
  branch_register #(.BRANCH(CROSSBAR), .SCOPE(`"unit.slice`"), .INDEX(bank), .NAME(`"name`"), .ENTRY(entry)) \
    name ( \
    .clock(clock), .closed(closed[CROSSBAR]), \
    .gated(bench.dut.unit.slice[bank].name[entry]), .shadow(shadow.unit.slice[bank].name[entry]));

`define UNIT_REGISTER(branch, unit, name) \
  branch_register #(.BRANCH(branch), .NAME(`"unit.name`")) unit``_``name ( \
    .clock(clock), .closed(closed[branch]), .gated(bench.dut.unit.name), .shadow(shadow.unit.name));
`define UNIT_PORT(unit, name) \
  branch_port #(.NAME(`"unit.name`")) unit``_``name ( \
    .clock(clock), .gated(bench.dut.unit.name), .shadow(shadow.unit.name));
`define UNIT_ELEMENT(unit, name, index) \
  branch_port #(.SCOPE(`"unit.name`"), .INDEX(index)) unit``_``name ( \
    .clock(clock), .gated(bench.dut.unit.name[index]), .shadow(shadow.unit.name[index]));
`define UNIT_SRAM(branch, unit, name) \
  branch_sram #(.BRANCH(branch), .NAME(`"unit.name`")) unit``_``name ( \
    .clock(clock), .closed(closed[branch]), .gated(bench.dut.unit.name), .shadow(shadow.unit.name));

module branch_watch_units #(
  parameter int NUM_BANKS = dte_pkg::DEFAULT_NUM_BANKS
) (
  input logic clock,
  input logic [branch_watch::BRANCHES-1:0] closed
);

  localparam int BANKS_PER_GROUP = (NUM_BANKS + 3) / 4;
  localparam int CROSSBAR = 4;
  localparam int SOUTH = 5;

  // banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : banks
    localparam int GROUP = bank / BANKS_PER_GROUP;

    `BANK_ENTRY(fifo_entry, 0)
    `BANK_ENTRY(fifo_entry, 1)
    `BANK_ENTRY(fifo_entry, 2)
    `BANK_REGISTER(fifo_write_pointer)
    `BANK_REGISTER(fifo_read_pointer)
    `BANK_REGISTER(fifo_count)
    `BANK_REGISTER(req_credit)
    `BANK_REGISTER(landing_credits)

    `BANK_REGISTER(stage_lookup)
    `BANK_REGISTER(stage_sweep)
    `BANK_REGISTER(stage_request)
    `BANK_REGISTER(stage_same_set)

    `BANK_REGISTER(wb_valid)
    `BANK_REGISTER(wb_set)
    `BANK_REGISTER(wb_lookup)
    `BANK_REGISTER(wb_hit)
    `BANK_REGISTER(wb_parity)
    `BANK_REGISTER(wb_gran)
    `BANK_REGISTER(wb_tag)
    `BANK_REGISTER(wb_bit_index)
    `BANK_REGISTER(wb_old_bitmap)

    `BANK_REGISTER(ack_valid)
    `BANK_REGISTER(newly_dirty)
    `BANK_REGISTER(ack_port)
    `BANK_REGISTER(ack_source_tag)
    `BANK_REGISTER(ack_protected)

    `BANK_ENTRY(lookup_record_entry, 0)
    `BANK_ENTRY(lookup_record_entry, 1)
    `BANK_REGISTER(lookup_record_valid)
    `BANK_REGISTER(lookup_record_write_pointer)
    `BANK_REGISTER(lookup_record_read_pointer)
    `BANK_REGISTER(sweep_record_fields)
    `BANK_REGISTER(sweep_record_valid)
    `BANK_REGISTER(lookup_records_ahead)

    `BANK_ENTRY(dg_entry, 0)
    `BANK_ENTRY(dg_entry, 1)
    `BANK_REGISTER(dg_entry_valid)
    `BANK_REGISTER(dg_write_pointer)
    `BANK_REGISTER(dg_read_pointer)

    `BANK_REGISTER(init_active)
    `BANK_REGISTER(init_set)
    `BANK_REGISTER(init_done)
    `BANK_REGISTER(sweep_active)
    `BANK_REGISTER(sweep_set)
    `BANK_REGISTER(sweep_patience)
    `BANK_REGISTER(sweep_busy)
    `BANK_REGISTER(epoch_local)

    // SRAM
    branch_register #(.BRANCH(GROUP), .SCOPE("u_bank"), .INDEX(bank), .NAME("bank.u_sram.u_ram.rd_out")) read_data (
      .clock(clock), .closed(closed[GROUP]),
      .gated(bench.dut.u_bank[bank].bank.u_sram.u_ram.rd_out), .shadow(shadow.u_bank[bank].bank.u_sram.u_ram.rd_out));
    branch_sram #(.BRANCH(GROUP), .SCOPE("u_bank"), .INDEX(bank), .NAME("bank.sram_enable")) sram_enable (
      .clock(clock), .closed(closed[GROUP]),
      .gated(bench.dut.u_bank[bank].bank.sram_enable), .shadow(shadow.u_bank[bank].bank.sram_enable));
    `BANK_PORT(sram_address)
    `BANK_PORT(sram_write_line)

    // ports
    `BANK_PORT(rst_n)
    `BANK_PORT(req_valid)
    `BANK_PORT(req_lookup)
    `BANK_PORT(req_pending)
    `BANK_PORT(ack)
    `BANK_PORT(ack_credit)
    `BANK_PORT(rec_valid)
    `BANK_PORT(rec_urgent)
    `BANK_PORT(rec)
    `BANK_PORT(rec_ready)
    `BANK_PORT(dg_valid)
    `BANK_PORT(dg_page)
    `BANK_PORT(dg_ready)
    `BANK_PORT(epoch)
    `BANK_PORT(sweep_start)
    `BANK_PORT(idle)
  end

  // request crossbar
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : request_slices
    for (genvar port = 0; port < 8; port++) begin : slots
      `SLICE_ENTRY(u_req_xbar, slot, port)
      `SLICE_ENTRY(u_req_xbar, slot_mask, port)
    end
    `SLICE_REGISTER(u_req_xbar, slot_valid)
    `SLICE_REGISTER(u_req_xbar, pointer)
    `SLICE_REGISTER(u_req_xbar, group_ready)
    `SLICE_REGISTER(u_req_xbar, remaining)
    `SLICE_REGISTER(u_req_xbar, fifo_credit)
    `UNIT_ELEMENT(u_req_xbar, bank_lookup, bank)
  end

  `UNIT_REGISTER(CROSSBAR, u_req_xbar, bank_pending)
  `UNIT_REGISTER(CROSSBAR, u_req_xbar, slot_credit)
  `UNIT_PORT(u_req_xbar, rst_n)
  `UNIT_PORT(u_req_xbar, send_valid)
  `UNIT_PORT(u_req_xbar, send_bank)
  `UNIT_PORT(u_req_xbar, send_mask)
  `UNIT_PORT(u_req_xbar, bank_valid)
  `UNIT_PORT(u_req_xbar, bank_credit)
  `UNIT_PORT(u_req_xbar, idle)

  for (genvar port = 0; port < 8; port++) begin : send_ports
    `UNIT_ELEMENT(u_req_xbar, send_lookup, port)
  end

  // acknowledge crossbar
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : ack_slices
    for (genvar entry = 0; entry < 5; entry++) begin : entries
      `SLICE_ENTRY(u_ack_xbar, body_port, entry)
      `SLICE_ENTRY(u_ack_xbar, body_data, entry)
    end
    `SLICE_REGISTER(u_ack_xbar, write_index)
    `SLICE_REGISTER(u_ack_xbar, read_index)
    `SLICE_REGISTER(u_ack_xbar, body_count)
    `SLICE_REGISTER(u_ack_xbar, entry_valid)
    `SLICE_REGISTER(u_ack_xbar, entry_port)
    `SLICE_REGISTER(u_ack_xbar, entry_data)
    `UNIT_ELEMENT(u_ack_xbar, bank_ack, bank)
  end

  for (genvar port = 0; port < 8; port++) begin : ack_ports
    for (genvar half = 0; half < 2; half++) begin : halves
      branch_register #(.BRANCH(CROSSBAR), .SCOPE("u_ack_xbar.arbiter"), .INDEX(port),
                        .NAME(half == 0 ? "side[0].above" : "side[1].above")) above (
        .clock(clock), .closed(closed[CROSSBAR]),
        .gated(bench.dut.u_ack_xbar.arbiter[port].side[half].above),
        .shadow(shadow.u_ack_xbar.arbiter[port].side[half].above));
    end
    branch_port #(.SCOPE("u_ack_xbar.landed_data"), .INDEX(port)) landed_data (
      .clock(clock), .gated(bench.dut.u_ack_xbar.landed_data[port]), .shadow(shadow.u_ack_xbar.landed_data[port]));
  end

  `UNIT_REGISTER(CROSSBAR, u_ack_xbar, bank_credit)
  `UNIT_PORT(u_ack_xbar, rst_n)
  `UNIT_PORT(u_ack_xbar, bank_valid)
  `UNIT_PORT(u_ack_xbar, landed_valid)
  `UNIT_PORT(u_ack_xbar, idle)

  // flush unit
  `UNIT_REGISTER(SOUTH, u_flush, rec_ready)
  `UNIT_REGISTER(SOUTH, u_flush, urgent_pointer)
  `UNIT_REGISTER(SOUTH, u_flush, other_pointer)
  `UNIT_REGISTER(SOUTH, u_flush, urgent_run)
  `UNIT_REGISTER(SOUTH, u_flush, intake_valid)
  `UNIT_REGISTER(SOUTH, u_flush, intake)
  `UNIT_REGISTER(SOUTH, u_flush, queue_count)
  `UNIT_REGISTER(SOUTH, u_flush, write_index)
  `UNIT_REGISTER(SOUTH, u_flush, read_index)
  `UNIT_REGISTER(SOUTH, u_flush, in_flight)
  `UNIT_REGISTER(SOUTH, u_flush, read_valid)
  `UNIT_REGISTER(SOUTH, u_flush, read_hold)
  `UNIT_REGISTER(SOUTH, u_flush, log_valid)
  `UNIT_REGISTER(SOUTH, u_flush, skid_valid)
  `UNIT_REGISTER(SOUTH, u_flush, log_record)
  `UNIT_REGISTER(SOUTH, u_flush, skid)
  `UNIT_REGISTER(SOUTH, u_flush, busy_any)
  `UNIT_REGISTER(SOUTH, u_flush, sent)
  `UNIT_REGISTER(SOUTH, u_flush, taken_sequence)
  `UNIT_REGISTER(SOUTH, u_flush, sent_sequence)
  `UNIT_REGISTER(SOUTH, u_flush, close_state)
  `UNIT_REGISTER(SOUTH, u_flush, close_wait)
  `UNIT_REGISTER(SOUTH, u_flush, old_records_sent)
  `UNIT_REGISTER(SOUTH, u_flush, mark)
  branch_register #(.BRANCH(SOUTH), .NAME("u_flush.u_logq.u_low.rdata_out")) log_low_read_data (
    .clock(clock), .closed(closed[SOUTH]),
    .gated(bench.dut.u_flush.u_logq.u_low.rdata_out), .shadow(shadow.u_flush.u_logq.u_low.rdata_out));
  branch_register #(.BRANCH(SOUTH), .NAME("u_flush.u_logq.u_high.rdata_out")) log_high_read_data (
    .clock(clock), .closed(closed[SOUTH]),
    .gated(bench.dut.u_flush.u_logq.u_high.rdata_out), .shadow(shadow.u_flush.u_logq.u_high.rdata_out));
  `UNIT_SRAM(SOUTH, u_flush, queue_write)
  `UNIT_SRAM(SOUTH, u_flush, read_issue)
  `UNIT_PORT(u_flush, rst_n)
  `UNIT_PORT(u_flush, rec_valid)
  `UNIT_PORT(u_flush, rec_urgent)
  `UNIT_PORT(u_flush, sweep_start)
  `UNIT_PORT(u_flush, sweep_busy)
  `UNIT_PORT(u_flush, log_ready)
  `UNIT_PORT(u_flush, idle)

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : records
    `UNIT_ELEMENT(u_flush, rec, bank)
  end

  // event unit
  `UNIT_REGISTER(SOUTH, u_events, source_ready)
  `UNIT_REGISTER(SOUTH, u_events, grant_pointer)
  `UNIT_REGISTER(SOUTH, u_events, intake_valid)
  `UNIT_REGISTER(SOUTH, u_events, intake)
  `UNIT_REGISTER(SOUTH, u_events, queue_count)
  `UNIT_REGISTER(SOUTH, u_events, write_index)
  `UNIT_REGISTER(SOUTH, u_events, read_index)
  `UNIT_REGISTER(SOUTH, u_events, in_flight)
  `UNIT_REGISTER(SOUTH, u_events, read_valid)
  `UNIT_REGISTER(SOUTH, u_events, read_hold)
  `UNIT_REGISTER(SOUTH, u_events, evt_valid)
  `UNIT_REGISTER(SOUTH, u_events, skid_valid)
  `UNIT_REGISTER(SOUTH, u_events, evt_record)
  `UNIT_REGISTER(SOUTH, u_events, skid)
  branch_register #(.BRANCH(SOUTH), .NAME("u_events.u_evtq.u_regfile.rdata_out")) event_read_data (
    .clock(clock), .closed(closed[SOUTH]),
    .gated(bench.dut.u_events.u_evtq.u_regfile.rdata_out), .shadow(shadow.u_events.u_evtq.u_regfile.rdata_out));
  `UNIT_SRAM(SOUTH, u_events, queue_write)
  `UNIT_SRAM(SOUTH, u_events, read_issue)
  `UNIT_PORT(u_events, rst_n)
  `UNIT_PORT(u_events, dg_valid)
  `UNIT_PORT(u_events, read_event_valid)
  `UNIT_PORT(u_events, read_event)
  `UNIT_PORT(u_events, threshold_valid)
  `UNIT_PORT(u_events, threshold_event)
  `UNIT_PORT(u_events, close_event_valid)
  `UNIT_PORT(u_events, close_event)
  `UNIT_PORT(u_events, evt_ready)
  `UNIT_PORT(u_events, idle)

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : pages
    `UNIT_ELEMENT(u_events, dg_page, bank)
  end

endmodule

// Counts the edges at which each branch is closed and gives the verdict. Judging starts from the third
// reset edge, as the bench judges outputs, since before that the enable flops are not yet set. The edges
// that each gated clock passed must make up the rest, or the gate and its enable flop disagree.
module branch_judge (
  input logic clock,
  input logic reset_n,
  input logic [branch_watch::BRANCHES-1:0] closed,
  input logic [branch_watch::BRANCHES-1:0] gated_clocks
);

  import branch_watch::*;

  int reset_edges = 0;
  bit armed = 0;
  longint passed [BRANCHES];

  always @(posedge clock) begin
    reset_edges = reset_n ? 0 : reset_edges + 1;
    if (reset_edges >= 3) armed = 1;
    if (judging) begin
      judged++;
      for (int branch = 0; branch < BRANCHES; branch++) begin
        if (closed[branch]) suppressed[branch]++;
      end
    end
  end

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : branches
    initial passed[branch] = 0;

    always @(posedge gated_clocks[branch]) begin
      if (judging) passed[branch]++;
    end
  end

  always @(negedge clock) begin
    cycle++;
    if (armed) judging = 1;
  end

  final begin
    longint faults;
    faults = differences;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      $display("BRANCH %-8s %0d of %0d edges suppressed, %0d would change a register, %0d would enable an SRAM",
               branch_name(branch), suppressed[branch], judged, changes[branch], enables[branch]);
      faults += changes[branch] + enables[branch];
      if (passed[branch] + suppressed[branch] != judged) begin
        $display("ERROR: branch %s: the gated clock passed %0d edges, not the %0d that its enable allowed",
                 branch_name(branch), passed[branch], judged - suppressed[branch]);
        faults++;
      end
    end
    $display("BRANCH %0d differences from the forced-open copy", differences);
    if (judged == 0) $display("BRANCH FAIL (no edge judged)");
    else if (faults != 0) $display("BRANCH FAIL (%0d errors)", faults);
    else $display("BRANCH PASS");
  end

endmodule
