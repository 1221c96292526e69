-- Credits from the port pins to the acknowledge buffers, with records, events and the epoch close

-- sizes
const
  PORTS: 2;             -- port 0 is a DMA port, port 1 is mesh port 0
  BANKS: 2;
  INPUT_DEPTH: 2;        -- port 0 uses one entry
  SEND_DEPTH: 2;
  BANK_FIFO_DEPTH: 3;
  LANDING_DEPTH: 2;     -- 6 in the design
  ACK_ENTRIES: 3;       -- 16 in the design, port 0 uses one
  RECORD_ENTRIES: 1;
  DOWNGRADE_ENTRIES: 1;
  LOG_DEPTH: 2;         -- 64 in the design
  EVENT_DEPTH: 1;       -- 32 in the design
  SWEEP_STEPS: 1;       -- 256 sets in the design
  CONFIG_PORT: 1;

type
  port_t: 0..PORTS-1;
  bank_t: scalarset(BANKS);

  request_kind_t: enum { lookup, close_write, register_read };
  closing_t: enum { open, stopping, draining, sweeping };
  outcome_t: enum { plain, evict, copy, downgrade };
  action_t: enum { idle_slot, lookup_read, sweep_clean, sweep_harvest };

  request_t: record
    kind: request_kind_t;
    bank: bank_t;
  end;

  read_stage_t: record
    valid: boolean;
    port: port_t;
    may_copy: boolean;
  end;

  input_fifo_t: record
    count: 0..INPUT_DEPTH;
    entry: array [0..INPUT_DEPTH-1] of request_t;
  end;

  send_buffer_t: record
    count: 0..SEND_DEPTH;
    entry: array [0..SEND_DEPTH-1] of request_t;
  end;

  bank_fifo_t: record
    count: 0..BANK_FIFO_DEPTH;
    entry: array [0..BANK_FIFO_DEPTH-1] of port_t;
  end;

  landing_fifo_t: record
    count: 0..LANDING_DEPTH;
    entry: array [0..LANDING_DEPTH-1] of port_t;
  end;

  -- records hold only whether they belong to the epoch before the current one
  record_fifo_t: record
    count: 0..RECORD_ENTRIES;
    old: array [0..RECORD_ENTRIES-1] of boolean;
  end;

  log_queue_t: record
    count: 0..LOG_DEPTH;
    old: array [0..LOG_DEPTH-1] of boolean;
  end;

var
  -- ingress
  ack_reserved: array [port_t] of 0..ACK_ENTRIES;
  ack_filled: array [port_t] of 0..ACK_ENTRIES;
  outstanding: array [port_t] of 0..ACK_ENTRIES;
  input_fifo: array [port_t] of input_fifo_t;
  send_buffer: array [port_t] of send_buffer_t;

  -- request crossbar
  slot: array [port_t] of array [bank_t] of boolean;

  -- banks
  bank_fifo: array [bank_t] of bank_fifo_t;
  read_stage: array [bank_t] of read_stage_t;
  record_fifo: array [bank_t] of record_fifo_t;
  downgrade_count: array [bank_t] of 0..DOWNGRADE_ENTRIES;
  sweep_left: array [bank_t] of 0..SWEEP_STEPS;
  sweep_record: array [bank_t] of boolean;

  -- acknowledge crossbar
  landing: array [bank_t] of landing_fifo_t;

  -- flush and events
  log_queue: log_queue_t;
  event_count: 0..EVENT_DEPTH;

  -- configuration
  closing: closing_t;

  -- once set, no port accepts again until the block is quiet
  stopped: boolean;


-- queue procedures

procedure push_input(var q: input_fifo_t; r: request_t);
begin
  assert q.count < INPUT_DEPTH "input FIFO overflow";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_input(var q: input_fifo_t);
begin
  for i := 0 to INPUT_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_send(var q: send_buffer_t; r: request_t);
begin
  assert q.count < SEND_DEPTH "send buffer overflow";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure remove_send(var q: send_buffer_t; position: 0..SEND_DEPTH-1);
begin
  for i := 0 to SEND_DEPTH - 1 do
    if i >= position & i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_bank_fifo(var q: bank_fifo_t; p: port_t);
begin
  assert q.count < BANK_FIFO_DEPTH "bank FIFO overflow";
  q.entry[q.count] := p;
  q.count := q.count + 1;
end;

procedure pop_bank_fifo(var q: bank_fifo_t);
begin
  for i := 0 to BANK_FIFO_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_landing(var q: landing_fifo_t; p: port_t);
begin
  assert q.count < LANDING_DEPTH "landing FIFO overflow";
  q.entry[q.count] := p;
  q.count := q.count + 1;
end;

procedure pop_landing(var q: landing_fifo_t);
begin
  for i := 0 to LANDING_DEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_record(var q: record_fifo_t; old: boolean);
begin
  assert q.count < RECORD_ENTRIES "lookup record entries overflow";
  q.old[q.count] := old;
  q.count := q.count + 1;
end;

procedure pop_record(var q: record_fifo_t);
begin
  for i := 0 to RECORD_ENTRIES - 1 do
    if i + 1 < q.count then
      q.old[i] := q.old[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.old[q.count];
end;

procedure push_log(old: boolean);
begin
  assert log_queue.count < LOG_DEPTH "log queue overflow";
  log_queue.old[log_queue.count] := old;
  log_queue.count := log_queue.count + 1;
end;

procedure pop_log();
begin
  for i := 0 to LOG_DEPTH - 1 do
    if i + 1 < log_queue.count then
      log_queue.old[i] := log_queue.old[i + 1];
    end;
  end;
  log_queue.count := log_queue.count - 1;
  undefine log_queue.old[log_queue.count];
end;

procedure push_event();
begin
  assert event_count < EVENT_DEPTH "event queue overflow";
  event_count := event_count + 1;
end;

procedure fill_ack(p: port_t);
begin
  assert ack_reserved[p] > 0 "acknowledge that no entry waits for";
  ack_reserved[p] := ack_reserved[p] - 1;
  ack_filled[p] := ack_filled[p] + 1;
end;


-- predicates

function old_record_in_bank(b: bank_t): boolean;
begin
  if sweep_record[b] then
    return true;
  end;
  for i := 0 to RECORD_ENTRIES - 1 do
    if i < record_fifo[b].count & record_fifo[b].old[i] then
      return true;
    end;
  end;
  return false;
end;

function old_record_in_log(): boolean;
begin
  for i := 0 to LOG_DEPTH - 1 do
    if i < log_queue.count & log_queue.old[i] then
      return true;
    end;
  end;
  return false;
end;

-- The bank reports its sweep as finished only once no record of the old
-- epoch can still come out of it.
function bank_sweep_done(b: bank_t): boolean;
begin
  return sweep_left[b] = 0
       & !old_record_in_bank(b)
       & !(read_stage[b].valid & read_stage[b].may_copy);
end;

function lookups_in_flight(p: port_t): 0..ACK_ENTRIES;
var n: 0..ACK_ENTRIES;
begin
  n := 0;
  for i := 0 to INPUT_DEPTH - 1 do
    if i < input_fifo[p].count & input_fifo[p].entry[i].kind = lookup then
      n := n + 1;
    end;
  end;
  n := n + send_buffer[p].count;
  for b: bank_t do
    if slot[p][b] then
      n := n + 1;
    end;
    for i := 0 to BANK_FIFO_DEPTH - 1 do
      if i < bank_fifo[b].count & bank_fifo[b].entry[i] = p then
        n := n + 1;
      end;
    end;
    if read_stage[b].valid & read_stage[b].port = p then
      n := n + 1;
    end;
    for i := 0 to LANDING_DEPTH - 1 do
      if i < landing[b].count & landing[b].entry[i] = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Ready is computed with this cycle's acceptance already counted, so a
-- port never accepts past its last free acknowledge entry.
function request_ready(p: port_t): boolean;
begin
  return ack_reserved[p] + ack_filled[p] < (p = CONFIG_PORT ? ACK_ENTRIES : 1)
       & input_fifo[p].count < (p = CONFIG_PORT ? INPUT_DEPTH : 1)
       & closing != draining
       & !stopped;
end;

function landing_space(b: bank_t): boolean;
begin
  return landing[b].count + (read_stage[b].valid ? 1 : 0) < LANDING_DEPTH;
end;

function quiet(): boolean;
begin
  return forall p: port_t do
           ack_reserved[p] = 0 & ack_filled[p] = 0
         end
       & forall b: bank_t do
           record_fifo[b].count = 0 & downgrade_count[b] = 0
           & !sweep_record[b] & sweep_left[b] = 0
         end
       & log_queue.count = 0
       & event_count = 0
       & closing = open;
end;


startstate
begin
  for p: port_t do
    ack_reserved[p] := 0;
    ack_filled[p] := 0;
    outstanding[p] := 0;
    input_fifo[p].count := 0;
    undefine input_fifo[p].entry;
    send_buffer[p].count := 0;
    undefine send_buffer[p].entry;
    for b: bank_t do
      slot[p][b] := false;
    end;
  end;

  for b: bank_t do
    bank_fifo[b].count := 0;
    undefine bank_fifo[b].entry;
    read_stage[b].valid := false;
    undefine read_stage[b].port;
    undefine read_stage[b].may_copy;
    record_fifo[b].count := 0;
    undefine record_fifo[b].old;
    downgrade_count[b] := 0;
    sweep_left[b] := 0;
    sweep_record[b] := false;
    landing[b].count := 0;
    undefine landing[b].entry;
  end;

  log_queue.count := 0;
  undefine log_queue.old;
  event_count := 0;
  closing := open;
  stopped := false;
end;


-- acceptance at the port pins

ruleset p: port_t; b: bank_t do
  rule "accept lookup"
    request_ready(p)
  ==>
  var r: request_t;
  begin
    r.kind := lookup;
    r.bank := b;
    push_input(input_fifo[p], r);
    ack_reserved[p] := ack_reserved[p] + 1;
    outstanding[p] := outstanding[p] + 1;
  end;
end;

ruleset k: request_kind_t do
  rule "accept configuration packet"
    k != lookup & request_ready(CONFIG_PORT)
  ==>
  var r: request_t;
  begin
    r.kind := k;
    undefine r.bank;
    push_input(input_fifo[CONFIG_PORT], r);
    ack_reserved[CONFIG_PORT] := ack_reserved[CONFIG_PORT] + 1;
  end;
end;


-- decode: lookups to the send buffer, configuration packets to the registers

ruleset p: port_t do
  rule "decode lookup"
    input_fifo[p].count > 0
    & input_fifo[p].entry[0].kind = lookup
    & send_buffer[p].count < SEND_DEPTH
  ==>
  begin
    push_send(send_buffer[p], input_fifo[p].entry[0]);
    pop_input(input_fifo[p]);
  end;
end;

-- A close is refused while an earlier one is still in progress. The
-- registers take a refused close or a register read even during a drain,
-- because the drain waits for lookups queued behind them.
rule "decode close"
  input_fifo[CONFIG_PORT].count > 0
  & input_fifo[CONFIG_PORT].entry[0].kind = close_write
==>
begin
  if closing = open then
    closing := stopping;
  else
    fill_ack(CONFIG_PORT);
  end;
  pop_input(input_fifo[CONFIG_PORT]);
end;

rule "decode register read"
  input_fifo[CONFIG_PORT].count > 0
  & input_fifo[CONFIG_PORT].entry[0].kind = register_read
  & event_count < EVENT_DEPTH
==>
begin
  push_event();
  fill_ack(CONFIG_PORT);
  pop_input(input_fifo[CONFIG_PORT]);
end;


-- send stage: either of the two oldest, never past an older one to the same bank

ruleset p: port_t; position: 0..SEND_DEPTH-1 do
  rule "send"
    position < send_buffer[p].count
    & (position = 0 | send_buffer[p].entry[0].bank != send_buffer[p].entry[position].bank)
    & !slot[p][send_buffer[p].entry[position].bank]
  ==>
  begin
    slot[p][send_buffer[p].entry[position].bank] := true;
    remove_send(send_buffer[p], position);
  end;
end;


-- bank arbiter

ruleset p: port_t; b: bank_t do
  rule "bank arbiter grants slot"
    slot[p][b] & bank_fifo[b].count < BANK_FIFO_DEPTH
  ==>
  begin
    push_bank_fifo(bank_fifo[b], p);
    slot[p][b] := false;
  end;
end;


-- One bank edge: the read latched at the previous edge delivers its result,
-- and the port may latch a new lookup read or a sweep read. Entries are
-- checked against the state before the edge, so the read in flight still
-- holds its reservation of a record entry and a downgrade entry.

ruleset b: bank_t; action: action_t; outcome: outcome_t do
  rule "bank edge"
    (read_stage[b].valid | outcome = plain)
    & (read_stage[b].valid & read_stage[b].may_copy | outcome != copy)
    & (action != lookup_read
       | (bank_fifo[b].count > 0
          & landing_space(b)
          & record_fifo[b].count + (read_stage[b].valid ? 1 : 0) < RECORD_ENTRIES
          & downgrade_count[b] + (read_stage[b].valid ? 1 : 0) < DOWNGRADE_ENTRIES))
    & (action != sweep_clean & action != sweep_harvest
       | (sweep_left[b] > 0 & !sweep_record[b]))
    & (action != idle_slot | read_stage[b].valid)
  ==>
  var may_copy: boolean;
  begin
    may_copy := sweep_left[b] > 0;

    -- result of the read in flight
    if read_stage[b].valid then
      push_landing(landing[b], read_stage[b].port);
      switch outcome
        case evict:
          push_record(record_fifo[b], false);
        case copy:
          push_record(record_fifo[b], true);
        case downgrade:
          assert downgrade_count[b] < DOWNGRADE_ENTRIES "downgrade buffer overflow";
          downgrade_count[b] := downgrade_count[b] + 1;
      end;
      read_stage[b].valid := false;
      undefine read_stage[b].port;
      undefine read_stage[b].may_copy;
    end;

    -- new command on the SRAM port
    switch action
      case lookup_read:
        read_stage[b].valid := true;
        read_stage[b].port := bank_fifo[b].entry[0];
        read_stage[b].may_copy := may_copy;
        pop_bank_fifo(bank_fifo[b]);
      case sweep_harvest:
        sweep_record[b] := true;
        sweep_left[b] := sweep_left[b] - 1;
      case sweep_clean:
        sweep_left[b] := sweep_left[b] - 1;
    end;
  end;
end;


-- acknowledge crossbar

ruleset p: port_t; b: bank_t do
  rule "port arbiter takes landing head"
    landing[b].count > 0 & landing[b].entry[0] = p
  ==>
  begin
    fill_ack(p);
    outstanding[p] := outstanding[p] - 1;
    pop_landing(landing[b]);
  end;
end;

ruleset p: port_t do
  rule "acknowledge consumer takes"
    ack_filled[p] > 0
  ==>
  begin
    ack_filled[p] := ack_filled[p] - 1;
  end;
end;


-- records and downgrades leave the bank

ruleset b: bank_t do
  rule "lookup record to flush"
    record_fifo[b].count > 0 & log_queue.count < LOG_DEPTH
  ==>
  begin
    push_log(record_fifo[b].old[0]);
    pop_record(record_fifo[b]);
  end;

  rule "sweep record to flush"
    sweep_record[b] & log_queue.count < LOG_DEPTH
  ==>
  begin
    push_log(true);
    sweep_record[b] := false;
  end;

  rule "downgrade to event unit"
    downgrade_count[b] > 0 & event_count < EVENT_DEPTH
  ==>
  begin
    push_event();
    downgrade_count[b] := downgrade_count[b] - 1;
  end;
end;

rule "log port takes"
  log_queue.count > 0
==>
begin
  assert !log_queue.old[0] | closing = sweeping "old-epoch record after its close event";
  pop_log();
end;

rule "event port takes"
  event_count > 0
==>
begin
  event_count := event_count - 1;
end;


-- epoch close

rule "request ready falls"
  closing = stopping
==>
begin
  closing := draining;
end;

rule "drain complete, epoch changes"
  closing = draining
  & forall p: port_t do outstanding[p] = 0 end
==>
begin
  assert forall p: port_t do lookups_in_flight(p) = 0 end "epoch changed with a lookup in flight";
  assert !old_record_in_log() & forall b: bank_t do !old_record_in_bank(b) & sweep_left[b] = 0 end
    "epoch changed while the previous close was unfinished";

  -- every record still queued now belongs to the closing epoch
  for b: bank_t do
    for i := 0 to RECORD_ENTRIES - 1 do
      if i < record_fifo[b].count then
        record_fifo[b].old[i] := true;
      end;
    end;
    sweep_left[b] := SWEEP_STEPS;
  end;
  for i := 0 to LOG_DEPTH - 1 do
    if i < log_queue.count then
      log_queue.old[i] := true;
    end;
  end;

  fill_ack(CONFIG_PORT);
  closing := sweeping;
end;

rule "close event queued"
  closing = sweeping
  & forall b: bank_t do bank_sweep_done(b) end
  & !old_record_in_log()
  & event_count < EVENT_DEPTH
==>
begin
  assert forall b: bank_t do !old_record_in_bank(b) & sweep_left[b] = 0 end
    "close event ahead of an old-epoch record";
  push_event();
  closing := open;
  stopped := false;
end;


-- progress

-- Once the ports stop accepting, every rule moves work one step closer to
-- the pins, so every path ends. A state in which no rule can fire is then
-- reported by the deadlock check, and the only such state allowed is the
-- quiet one, which this rule keeps live.
rule "ports stop accepting"
  !stopped
==>
begin
  stopped := true;
end;

rule "quiet block restarts"
  stopped & quiet()
==>
begin
  stopped := false;
end;


-- properties

invariant "outstanding lookups counted"
  forall p: port_t do outstanding[p] <= ack_reserved[p] end;

invariant "no old-epoch record outside a close"
  closing != sweeping
  -> (!old_record_in_log() & forall b: bank_t do !old_record_in_bank(b) end);


-- reachability of the interesting corners
cover "bank FIFO full" exists b: bank_t do bank_fifo[b].count = BANK_FIFO_DEPTH end;
cover "landing FIFO full" exists b: bank_t do landing[b].count = LANDING_DEPTH end;
cover "acknowledge buffer all reserved" exists p: port_t do ack_reserved[p] = ACK_ENTRIES end;
cover "record entries full" exists b: bank_t do record_fifo[b].count = RECORD_ENTRIES end;
cover "log queue full" log_queue.count = LOG_DEPTH;
cover "event queue full" event_count = EVENT_DEPTH;
cover "close arrives during a drain" closing = draining & input_fifo[CONFIG_PORT].count > 0
  & input_fifo[CONFIG_PORT].entry[0].kind = close_write;
cover "copy record waits beside a sweep record"
  exists b: bank_t do sweep_record[b] & record_fifo[b].count > 0 & record_fifo[b].old[0] end;
cover "new record ahead of an old one in the log queue"
  log_queue.count = 2 & !log_queue.old[0] & log_queue.old[1];
