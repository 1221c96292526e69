-- Bank pipeline, one clock edge per rule

-- sizes
const
  SETS: 2;              -- 256 in the design
  TAGS: 2;
  BITS: 2;              -- 64 in the design, one 4 KB page here
  PORTS: 2;
  RECORD_ENTRIES: 2;
  MAX_COUNT: 12;

type
  set_t: 0..SETS-1;
  tag_t: scalarset(TAGS);
  bit_t: scalarset(BITS);
  port_t: 0..PORTS-1;
  parity_t: 0..1;
  count_t: 0..MAX_COUNT;

  read_kind_t: enum { no_read, lookup_read, sweep_read };
  action_t: enum { stall, issue_port_0, issue_port_1, issue_sweep };
  drain_t: enum { drain_none, drain_lookup_record, drain_sweep_record };
  closing_t: enum { open, draining, sweeping };

  line_t: record
    valid: boolean;
    tag: tag_t;
    parity: parity_t;
    bitmap: array [bit_t] of boolean;
  end;

  lookup_t: record
    set: set_t;
    tag: tag_t;
    bit: bit_t;
    pair: boolean;
  end;

  slot_t: record
    valid: boolean;
    lookup: lookup_t;
  end;

  read_t: record
    kind: read_kind_t;
    set: set_t;
    lookup: lookup_t;
  end;

  write_back_t: record
    valid: boolean;
    set: set_t;
    line: line_t;
  end;

  log_record_t: record
    parity: parity_t;
    bits: 1..BITS;
  end;

  record_fifo_t: record
    count: 0..RECORD_ENTRIES;
    entry: array [0..RECORD_ENTRIES-1] of log_record_t;
  end;

  sweep_record_t: record
    valid: boolean;
    content: log_record_t;
  end;

var
  -- bank state
  sram: array [set_t] of line_t;
  write_back: write_back_t;
  read: read_t;
  slot: array [port_t] of slot_t;
  lookup_records: record_fifo_t;
  sweep_record: sweep_record_t;

  -- epoch and sweep
  epoch: parity_t;
  closing: closing_t;
  sweep_issued: 0..SETS;
  sweep_done: 0..SETS;

  -- checking state
  watched_set: set_t;
  watched_tag: tag_t;
  watched_bit: bit_t;
  written: array [parity_t] of boolean;
  recorded: array [parity_t] of boolean;
  count: array [parity_t] of count_t;
  downgraded: array [set_t] of boolean;
  pair_active: boolean;
  pair_results: 0..2;
  pair_newly: 0..2;
  pair_broken: boolean;


-- procedures

function newest(s: set_t): line_t;
begin
  if write_back.valid & write_back.set = s then
    return write_back.line;
  end;
  return sram[s];
end;

function line_valid(s: set_t): boolean;
var l: line_t;
begin
  l := newest(s);
  return l.valid;
end;

function bit_count(l: line_t): 0..BITS;
var n: 0..BITS;
begin
  n := 0;
  for i: bit_t do
    if l.bitmap[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_watched(l: line_t; s: set_t): boolean;
begin
  return s = watched_set & l.valid & l.tag = watched_tag & l.bitmap[watched_bit];
end;

function watched_in_line(q: parity_t): boolean;
var l: line_t;
begin
  l := newest(watched_set);
  return holds_watched(l, watched_set) & l.parity = q;
end;

function holds_pair(l: line_t; s: set_t): boolean;
begin
  return pair_active & holds_watched(l, s);
end;

function live_bits(q: parity_t): count_t;
var n: count_t;
    l: line_t;
begin
  n := 0;
  for s: set_t do
    l := newest(s);
    if l.valid & l.parity = q then
      n := n + bit_count(l);
    end;
  end;
  return n;
end;

function pending_bits(q: parity_t): count_t;
var n: count_t;
begin
  n := 0;
  for i := 0 to RECORD_ENTRIES - 1 do
    if i < lookup_records.count & lookup_records.entry[i].parity = q then
      n := n + lookup_records.entry[i].bits;
    end;
  end;
  if sweep_record.valid & sweep_record.content.parity = q then
    n := n + sweep_record.content.bits;
  end;
  return n;
end;

function old_line_left(): boolean;
var l: line_t;
begin
  for s: set_t do
    l := newest(s);
    if l.valid & l.parity != epoch then
      return true;
    end;
  end;
  return false;
end;

function old_record_left(): boolean;
begin
  for i := 0 to RECORD_ENTRIES - 1 do
    if i < lookup_records.count & lookup_records.entry[i].parity != epoch then
      return true;
    end;
  end;
  return sweep_record.valid;
end;

function lookup_waiting(): boolean;
begin
  return slot[0].valid | slot[1].valid;
end;

function installed(l: lookup_t): line_t;
var n: line_t;
begin
  n.valid := true;
  n.tag := l.tag;
  n.parity := epoch;
  for i: bit_t do
    n.bitmap[i] := i = l.bit;
  end;
  return n;
end;

-- record made, residency of the line ends
procedure make_record(l: line_t; s: set_t; var r: log_record_t);
begin
  assert l.parity = epoch | closing = sweeping "old-epoch record after the close event";
  r.parity := l.parity;
  r.bits := bit_count(l);
  if holds_watched(l, s) then
    recorded[l.parity] := true;
  end;
  if holds_pair(l, s) & pair_results = 1 then
    pair_broken := true;
  end;
  downgraded[s] := false;
end;

procedure push_lookup_record(l: line_t; s: set_t);
var r: log_record_t;
begin
  assert lookup_records.count < RECORD_ENTRIES "lookup record entries overflow";
  make_record(l, s, r);
  lookup_records.entry[lookup_records.count] := r;
  lookup_records.count := lookup_records.count + 1;
end;

procedure emit(r: log_record_t);
begin
  assert count[r.parity] >= r.bits "record holds more bits than were counted";
  count[r.parity] := count[r.parity] - r.bits;
end;

procedure pop_lookup_record();
begin
  emit(lookup_records.entry[0]);
  for i := 0 to RECORD_ENTRIES - 1 do
    if i + 1 < lookup_records.count then
      lookup_records.entry[i] := lookup_records.entry[i + 1];
    end;
  end;
  lookup_records.count := lookup_records.count - 1;
  undefine lookup_records.entry[lookup_records.count];
end;

procedure downgrade(s: set_t);
begin
  assert !downgraded[s] "second downgrade in one residency";
  downgraded[s] := true;
end;

procedure newly_dirty();
begin
  assert count[epoch] < MAX_COUNT "count bound of the model exceeded";
  count[epoch] := count[epoch] + 1;
end;


-- result of a lookup read, settled in the cycle after the read is latched

procedure lookup_result(data: line_t; l: lookup_t; var next: write_back_t);
var line: line_t;
    newly: boolean;
begin
  newly := false;
  if data.valid & data.parity = epoch & data.tag = l.tag then
    -- hit in the current epoch
    if !data.bitmap[l.bit] then
      line := data;
      line.bitmap[l.bit] := true;
      next.valid := true;
      next.set := l.set;
      next.line := line;
      newly := true;
    end;
  else
    -- copy on touch, eviction or install: the line restarts with one bit
    if data.valid then
      push_lookup_record(data, l.set);
    end;
    next.valid := true;
    next.set := l.set;
    next.line := installed(l);
    newly := true;
    downgrade(l.set);
  end;

  if newly then
    newly_dirty();
  end;
  if l.set = watched_set & l.tag = watched_tag & l.bit = watched_bit then
    written[epoch] := true;
  end;
  if l.pair then
    pair_results := pair_results + 1;
    if newly then
      pair_newly := pair_newly + 1;
    end;
  end;
end;


-- result of a sweep read

procedure sweep_result(data: line_t; s: set_t; var next: write_back_t);
begin
  if data.valid & data.parity != epoch then
    assert !sweep_record.valid "sweep record register overflow";
    sweep_record.valid := true;
    make_record(data, s, sweep_record.content);
    next.valid := true;
    next.set := s;
    next.line.valid := false;
    undefine next.line.tag;
    undefine next.line.parity;
    undefine next.line.bitmap;
  end;
  sweep_done := sweep_done + 1;
end;


-- The watched granule is picked here. Tag and bit symmetry fold the eight
-- start states into two.
ruleset s: set_t; t: tag_t; i: bit_t do
  startstate
  begin
    for x: set_t do
      sram[x].valid := false;
      undefine sram[x].tag;
      undefine sram[x].parity;
      undefine sram[x].bitmap;
      downgraded[x] := false;
    end;
    write_back.valid := false;
    undefine write_back.set;
    undefine write_back.line;
    read.kind := no_read;
    undefine read.set;
    undefine read.lookup;
    for p: port_t do
      slot[p].valid := false;
      undefine slot[p].lookup;
    end;
    lookup_records.count := 0;
    undefine lookup_records.entry;
    sweep_record.valid := false;
    undefine sweep_record.content;

    epoch := 0;
    closing := open;
    sweep_issued := SETS;
    sweep_done := SETS;

    watched_set := s;
    watched_tag := t;
    watched_bit := i;
    for q: parity_t do
      written[q] := false;
      recorded[q] := false;
      count[q] := 0;
    end;
    pair_active := false;
    pair_results := 0;
    pair_newly := 0;
    pair_broken := false;
  end;
end;


-- Single lookups come through port 0 only, because the bank cannot tell
-- ports apart. Port 1 carries the second half of a same-cycle pair.

ruleset s: set_t; t: tag_t; i: bit_t do
  rule "accept lookup"
    closing != draining & !slot[0].valid
  ==>
  begin
    slot[0].valid := true;
    slot[0].lookup.set := s;
    slot[0].lookup.tag := t;
    slot[0].lookup.bit := i;
    slot[0].lookup.pair := false;
  end;
end;

-- Two ports accept writes to the watched granule in the same cycle. Any
-- granule can be the watched one, so this covers a pair to every granule.
rule "accept same-cycle pair"
  closing != draining & !slot[0].valid & !slot[1].valid & !pair_active
==>
begin
  for p: port_t do
    slot[p].valid := true;
    slot[p].lookup.set := watched_set;
    slot[p].lookup.tag := watched_tag;
    slot[p].lookup.bit := watched_bit;
    slot[p].lookup.pair := true;
  end;
  pair_active := true;
  pair_results := 0;
  pair_newly := 0;
  pair_broken := false;
end;


-- One clock edge. The write-back register loaded at the last edge takes the
-- SRAM port; otherwise a lookup read or a sweep read may be latched. The
-- read latched at the last edge delivers its result, with the bypass from
-- the write-back register when the sets match, and one record may leave.
-- The arbiter and the bank FIFO are folded into the choice of slot at each
-- read, which allows every order the FIFO can deliver.

ruleset action: action_t; drain: drain_t do
  rule "clock edge"
    (action = stall | action = issue_sweep
     | (!write_back.valid
        & slot[action = issue_port_0 ? 0 : 1].valid
        & lookup_records.count + (read.kind = lookup_read ? 1 : 0) < RECORD_ENTRIES))
    & (action != issue_sweep
       | (!write_back.valid & sweep_issued < SETS
          & !sweep_record.valid & read.kind != sweep_read))
    & (drain != drain_lookup_record | lookup_records.count > 0)
    & (drain != drain_sweep_record | sweep_record.valid)
  ==>
  var data: line_t;
      next: write_back_t;
      new_read: read_t;
      p: port_t;
  begin
    next.valid := false;
    undefine next.set;
    undefine next.line;
    new_read.kind := no_read;
    undefine new_read.set;
    undefine new_read.lookup;

    -- a record leaves from the state before the edge
    switch drain
      case drain_lookup_record:
        pop_lookup_record();
      case drain_sweep_record:
        emit(sweep_record.content);
        sweep_record.valid := false;
        undefine sweep_record.content;
    end;

    -- result of the read latched at the last edge, with the bypass
    if read.kind != no_read then
      if write_back.valid & write_back.set = read.set then
        data := write_back.line;
      else
        data := sram[read.set];
      end;
      if read.kind = lookup_read then
        lookup_result(data, read.lookup, next);
      else
        sweep_result(data, read.set, next);
      end;
    end;

    -- SRAM port
    if write_back.valid then
      sram[write_back.set] := write_back.line;
    elsif action = issue_port_0 | action = issue_port_1 then
      p := (action = issue_port_0 ? 0 : 1);
      new_read.kind := lookup_read;
      new_read.lookup := slot[p].lookup;
      new_read.set := slot[p].lookup.set;
      slot[p].valid := false;
      undefine slot[p].lookup;
    elsif action = issue_sweep then
      new_read.kind := sweep_read;
      new_read.set := sweep_issued;
      sweep_issued := sweep_issued + 1;
    end;

    write_back := next;
    read := new_read;

    -- pair finished
    if pair_active & pair_results = 2 then
      assert pair_newly <= 1 | pair_broken "same-cycle pair newly dirty twice";
      pair_active := false;
      pair_results := 0;
      pair_newly := 0;
      pair_broken := false;
    end;
  end;
end;


-- epoch close

rule "close accepted"
  closing = open
==>
begin
  closing := draining;
end;

-- Every lookup accepted before the close has its result, so the epoch
-- number changes and every set is swept.
rule "drain complete, epoch changes"
  closing = draining & !lookup_waiting() & read.kind != lookup_read
==>
begin
  assert !old_line_left() & !old_record_left() "previous epoch not finished";
  epoch := 1 - epoch;
  written[epoch] := false;
  recorded[epoch] := false;
  assert count[epoch] = 0 "count of a closed epoch left over";
  sweep_issued := 0;
  sweep_done := 0;
  closing := sweeping;
end;

rule "close event queued"
  closing = sweeping & sweep_done = SETS & !old_record_left()
==>
begin
  assert !old_line_left() "close event with an old-epoch line left";
  assert count[1 - epoch] = 0 "epoch count differs from the bits of its records";
  closing := open;
end;


-- properties

invariant "no lost write for the watched granule"
  forall q: parity_t do
    written[q] = (recorded[q] | watched_in_line(q))
  end;

invariant "count equals live bits plus bits of records not yet sent"
  forall q: parity_t do
    count[q] = live_bits(q) + pending_bits(q)
  end;

invariant "one downgrade per residency"
  forall s: set_t do downgraded[s] = line_valid(s) end;

cover "pair meets an epoch close"
  pair_active & closing = draining & pair_results = 1;
cover "copy on touch while the sweep runs"
  closing = sweeping & lookup_records.count > 0 & lookup_records.entry[0].parity != epoch;
cover "bypass used"
  write_back.valid & read.kind != no_read & read.set = write_back.set;
cover "record entries full"
  lookup_records.count = RECORD_ENTRIES;
cover "pair split by an eviction"
  pair_broken;
