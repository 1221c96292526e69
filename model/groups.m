-- Same-cycle groups at the request crossbar and the banks

const
  PORTS: 2;                 -- the last port stands for mesh port 0
  BANKS: 2;
  LINES: 3;
  TAGS: 2;
  SEND_DEPTH: 2;            -- port 0, the others 1
  BANK_FIFO_DEPTH: 1;       -- 3 in the design
  GROUPS: 2;                -- groups in flight at once
  CLOSES: true;

  -- arbiter variants, all but the first expected to fail
  GANG_GRANT: 0;
  ANY_SLOT: 1;              -- no marking: any occupied slot is granted
  MASK_GRANT: 2;            -- a started group goes on with the slots that carry its mask
  EARLY_READY: 3;           -- member readiness loaded from the slots before the edge's grant
  PROTOCOL: GANG_GRANT;

  CLOSE_PORT: PORTS - 1;    -- mesh port 0
  IN_FLIGHT: SEND_DEPTH + BANKS * (1 + BANK_FIFO_DEPTH);

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  line_t: 0..LINES-1;
  choice_t: 0..LINES;       -- LINES: the port takes no part
  tag_t: 0..TAGS-1;
  group_t: 0..GROUPS-1;
  older_t: 0..IN_FLIGHT;
  mask_t: array [port_t] of boolean;

  closing_t: enum { open, stopping, draining };

  -- member, group and older are for checking only
  lookup_t: record
    line: line_t;
    mask: mask_t;
    member: boolean;
    group: group_t;
    older: older_t;
  end;

  send_buffer_t: record
    count: 0..SEND_DEPTH;
    entry: array [0..SEND_DEPTH-1] of lookup_t;
  end;

  slot_t: record
    valid: boolean;
    lookup: lookup_t;
  end;

  bank_entry_t: record
    port: port_t;
    lookup: lookup_t;
  end;

  bank_fifo_t: record
    count: 0..BANK_FIFO_DEPTH;
    entry: array [0..BANK_FIFO_DEPTH-1] of bank_entry_t;
  end;

var
  -- ingress and crossbar
  send_buffer: array [port_t] of send_buffer_t;
  slot: array [port_t] of array [bank_t] of slot_t;
  group_ready: array [bank_t] of array [port_t] of boolean;
  remaining: array [bank_t] of mask_t;
  remaining_count: array [bank_t] of 0..PORTS;   -- MASK_GRANT only

  -- banks: one set, one bit a line
  bank_fifo: array [bank_t] of bank_fifo_t;
  line_valid: array [bank_t] of boolean;
  line_tag: array [bank_t] of tag_t;
  line_old: array [bank_t] of boolean;
  sweep_pending: array [bank_t] of boolean;
  log_full: boolean;

  -- epoch close
  closing: closing_t;

  -- checking
  group_free: array [group_t] of boolean;
  group_left: array [group_t] of 0..PORTS;
  group_served: array [group_t] of boolean;
  stopped: boolean;


-- Address map: lines 0 and 1 share a set of bank 0, line 2 is in bank 1.
-- A line is one granule.

function line_bank(l: line_t): bank_t;
begin
  return (l = 2 ? 1 : 0);
end;

function line_tag_of(l: line_t): tag_t;
begin
  return (l = 1 ? 1 : 0);
end;

function lookup_bank(x: lookup_t): bank_t;
begin
  return line_bank(x.line);
end;

-- Port 0 has the design's send buffer and writes every line. The other
-- ports only have to meet it at a bank: port 1 writes both lines of bank 0,
-- port 2 only line 0.
function send_limit(p: port_t): 1..SEND_DEPTH;
begin
  return (p = 0 ? SEND_DEPTH : 1);
end;

function line_allowed(p: port_t; l: line_t): boolean;
begin
  return p = 0 | l = 0 | (p = 1 & l = 1);
end;


-- masks

function mask_empty(m: mask_t): boolean;
begin
  return forall p: port_t do !m[p] end;
end;

function mask_equal(m: mask_t; n: mask_t): boolean;
begin
  return forall p: port_t do m[p] = n[p] end;
end;

function mask_size(m: mask_t): 0..PORTS;
var n: 0..PORTS;
begin
  n := 0;
  for p: port_t do
    if m[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_mask(var m: mask_t);
begin
  for p: port_t do
    m[p] := false;
  end;
end;


-- ordering of a port's writes to one line (checking only)

function writes_in_flight(p: port_t; l: line_t): older_t;
var n: older_t;
begin
  n := 0;
  for i := 0 to SEND_DEPTH - 1 do
    if i < send_buffer[p].count & send_buffer[p].entry[i].line = l then
      n := n + 1;
    end;
  end;
  for b: bank_t do
    if slot[p][b].valid & slot[p][b].lookup.line = l then
      n := n + 1;
    end;
    for i := 0 to BANK_FIFO_DEPTH - 1 do
      if i < bank_fifo[b].count & bank_fifo[b].entry[i].port = p & bank_fifo[b].entry[i].lookup.line = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A write of port p is done. It must be the oldest of the port's writes to
-- its line, and every later one moves up.
procedure retire(p: port_t; x: lookup_t);
begin
  assert x.older = 0 "writes of a port to one line out of order";
  for i := 0 to SEND_DEPTH - 1 do
    if i < send_buffer[p].count & send_buffer[p].entry[i].line = x.line then
      send_buffer[p].entry[i].older := send_buffer[p].entry[i].older - 1;
    end;
  end;
  for b: bank_t do
    if slot[p][b].valid & slot[p][b].lookup.line = x.line then
      slot[p][b].lookup.older := slot[p][b].lookup.older - 1;
    end;
    for i := 0 to BANK_FIFO_DEPTH - 1 do
      if i < bank_fifo[b].count & bank_fifo[b].entry[i].port = p & bank_fifo[b].entry[i].lookup.line = x.line then
        bank_fifo[b].entry[i].lookup.older := bank_fifo[b].entry[i].lookup.older - 1;
      end;
    end;
  end;
end;

function write_waits(): boolean;
begin
  return exists p: port_t do
           send_buffer[p].count > 0 | exists b: bank_t do slot[p][b].valid end
         end
       | exists b: bank_t do bank_fifo[b].count > 0 end;
end;


-- acceptance

function port_ready(p: port_t): boolean;
begin
  return !stopped
       & closing != draining
       & send_buffer[p].count < send_limit(p)
       & (p != CLOSE_PORT | closing = open);
end;

procedure accept(p: port_t; l: line_t; members: mask_t; member: boolean; k: group_t);
var x: lookup_t;
begin
  x.line := l;
  x.mask := members;
  x.member := member;
  if member then
    x.group := k;
  else
    undefine x.group;
  end;
  x.older := writes_in_flight(p, l);
  send_buffer[p].entry[send_buffer[p].count] := x;
  send_buffer[p].count := send_buffer[p].count + 1;
end;

function choice_of(p: port_t; c0: choice_t; c1: choice_t; c2: choice_t): choice_t;
begin
  if p = 0 then
    return c0;
  elsif p = 1 then
    return c1;
  end;
  return c2;
end;

function group_possible(c0: choice_t; c1: choice_t; c2: choice_t): boolean;
var size: 0..PORTS;
    first: choice_t;
begin
  if PORTS < 3 & c2 != LINES then
    return false;
  end;
  size := 0;
  first := LINES;
  for p: port_t do
    if choice_of(p, c0, c1, c2) < LINES then
      size := size + 1;
      if first = LINES then
        first := choice_of(p, c0, c1, c2);
      end;
      if !port_ready(p) | !line_allowed(p, choice_of(p, c0, c1, c2))
         | choice_of(p, c0, c1, c2) != first then
        return false;
      end;
    end;
  end;
  return size >= 2;
end;


-- bank arbiter

function marked(b: bank_t; p: port_t): boolean;
begin
  return slot[p][b].valid & PROTOCOL != ANY_SLOT & slot[p][b].lookup.mask[p];
end;

function eligible(b: bank_t; p: port_t): boolean;
begin
  return slot[p][b].valid & (!marked(b, p) | group_ready[b][p]);
end;

function candidate(b: bank_t; p: port_t): boolean;
begin
  if PROTOCOL = ANY_SLOT then
    return slot[p][b].valid;
  elsif PROTOCOL = MASK_GRANT & remaining_count[b] > 0 then
    return slot[p][b].valid & mask_equal(slot[p][b].lookup.mask, remaining[b]);
  elsif PROTOCOL != MASK_GRANT & !mask_empty(remaining[b]) then
    return remaining[b][p];
  end;
  return eligible(b, p);
end;

-- Readiness for the next cycle: every port of the slot's mask holds a
-- request for this bank whose mask names the slot's port. Only slots kept
-- through this edge count.
function ready_next(b: bank_t; p: port_t; granted: 0..PORTS): boolean;
var kept: mask_t;
begin
  if PROTOCOL = ANY_SLOT then
    return false;
  end;
  for q: port_t do
    kept[q] := slot[q][b].valid & (q != granted | PROTOCOL = EARLY_READY);
  end;
  if !kept[p] | !slot[p][b].lookup.mask[p] then
    return false;
  end;
  for q: port_t do
    if q != p & slot[p][b].lookup.mask[q] & !(kept[q] & slot[q][b].lookup.mask[p]) then
      return false;
    end;
  end;
  return true;
end;

function ready_changes(b: bank_t): boolean;
begin
  return exists p: port_t do group_ready[b][p] != ready_next(b, p, PORTS) end;
end;

function grant_possible(b: bank_t): boolean;
begin
  return bank_fifo[b].count < BANK_FIFO_DEPTH & exists p: port_t do candidate(b, p) end;
end;


-- group bookkeeping (checking only)

procedure member_served(k: group_t; hit: boolean);
begin
  if group_served[k] then
    assert hit "group member after the first newly dirty";
  end;
  group_served[k] := true;
  group_left[k] := group_left[k] - 1;
  if group_left[k] = 0 then
    group_free[k] := true;
    group_served[k] := false;
  end;
end;


startstate
begin
  for p: port_t do
    send_buffer[p].count := 0;
    undefine send_buffer[p].entry;
    for b: bank_t do
      slot[p][b].valid := false;
      undefine slot[p][b].lookup;
    end;
  end;

  for b: bank_t do
    for p: port_t do
      group_ready[b][p] := false;
    end;
    clear_mask(remaining[b]);
    remaining_count[b] := 0;
    bank_fifo[b].count := 0;
    undefine bank_fifo[b].entry;
    line_valid[b] := false;
    undefine line_tag[b];
    line_old[b] := false;
    sweep_pending[b] := false;
  end;
  log_full := false;

  closing := open;

  for k: group_t do
    group_free[k] := true;
    group_left[k] := 0;
    group_served[k] := false;
  end;
  stopped := false;
end;


-- acceptance, decoded at once

ruleset p: port_t; l: line_t do
  rule "accept single write"
    port_ready(p) & line_allowed(p, l)
  ==>
  var none: mask_t;
  begin
    clear_mask(none);
    accept(p, l, none, false, 0);
  end;
end;

-- Writes to one granule on two or more ports at one edge. Each member's
-- mask holds every member, its own port included.
ruleset c0: choice_t; c1: choice_t; c2: choice_t do
  rule "accept same-cycle group"
    exists k: group_t do group_free[k] end & group_possible(c0, c1, c2)
  ==>
  var members: mask_t;
      k: group_t;
  begin
    k := GROUPS - 1;
    for j := GROUPS - 1 to 0 by -1 do
      if group_free[j] then
        k := j;
      end;
    end;
    for p: port_t do
      members[p] := choice_of(p, c0, c1, c2) < LINES;
    end;
    group_free[k] := false;
    group_left[k] := mask_size(members);
    group_served[k] := false;
    for p: port_t do
      if members[p] then
        accept(p, choice_of(p, c0, c1, c2), members, true, k);
      end;
    end;
  end;
end;

-- A close is refused while a sweep runs.
rule "close accepted"
  CLOSES & !stopped & closing = open & forall b: bank_t do !sweep_pending[b] end
==>
begin
  closing := stopping;
end;


-- send stage: either of the two oldest, never past an older one to the same bank

ruleset p: port_t; position: 0..SEND_DEPTH-1 do
  rule "send"
    position < send_buffer[p].count
    & (position = 0
       | lookup_bank(send_buffer[p].entry[0]) != lookup_bank(send_buffer[p].entry[position]))
    & !slot[p][lookup_bank(send_buffer[p].entry[position])].valid
  ==>
  var b: bank_t;
  begin
    b := lookup_bank(send_buffer[p].entry[position]);
    slot[p][b].valid := true;
    slot[p][b].lookup := send_buffer[p].entry[position];
    for i := 0 to SEND_DEPTH - 1 do
      if i >= position & i + 1 < send_buffer[p].count then
        send_buffer[p].entry[i] := send_buffer[p].entry[i + 1];
      end;
    end;
    send_buffer[p].count := send_buffer[p].count - 1;
    undefine send_buffer[p].entry[send_buffer[p].count];
  end;
end;


-- One edge of a bank's arbiter. The choice of port stands for the round
-- robin. With no grant possible the edge only reloads the readiness
-- registers.

ruleset b: bank_t; granted: 0..PORTS do
  rule "arbiter edge"
    (granted < PORTS & bank_fifo[b].count < BANK_FIFO_DEPTH & candidate(b, granted))
    | (granted = PORTS & !grant_possible(b) & ready_changes(b))
  ==>
  var next_ready: array [port_t] of boolean;
      e: bank_entry_t;
  begin
    for p: port_t do
      next_ready[p] := ready_next(b, p, granted);
    end;

    if granted < PORTS then
      if PROTOCOL = MASK_GRANT then
        if remaining_count[b] > 0 then
          remaining_count[b] := remaining_count[b] - 1;
          if remaining_count[b] = 0 then
            clear_mask(remaining[b]);
          end;
        elsif marked(b, granted) then
          remaining[b] := slot[granted][b].lookup.mask;
          remaining_count[b] := mask_size(remaining[b]) - 1;
        end;
      elsif PROTOCOL != ANY_SLOT then
        if mask_empty(remaining[b]) & marked(b, granted) then
          remaining[b] := slot[granted][b].lookup.mask;
        end;
        remaining[b][granted] := false;
      end;

      e.port := granted;
      e.lookup := slot[granted][b].lookup;
      bank_fifo[b].entry[bank_fifo[b].count] := e;
      bank_fifo[b].count := bank_fifo[b].count + 1;
      slot[granted][b].valid := false;
      undefine slot[granted][b].lookup;
    end;

    for p: port_t do
      group_ready[b][p] := next_ready[p];
    end;
  end;
end;


-- Bank: test and set of the FIFO head. A read waits for a place for any
-- record it may make, so a stalled log port stops every bank.

ruleset b: bank_t do
  rule "bank lookup"
    bank_fifo[b].count > 0 & !log_full
  ==>
  var e: bank_entry_t;
      t: tag_t;
      hit: boolean;
  begin
    e := bank_fifo[b].entry[0];
    for i := 0 to BANK_FIFO_DEPTH - 1 do
      if i + 1 < bank_fifo[b].count then
        bank_fifo[b].entry[i] := bank_fifo[b].entry[i + 1];
      end;
    end;
    bank_fifo[b].count := bank_fifo[b].count - 1;
    undefine bank_fifo[b].entry[bank_fifo[b].count];

    assert lookup_bank(e.lookup) = b "lookup in the wrong bank";
    t := line_tag_of(e.lookup.line);
    hit := line_valid[b] & !line_old[b] & line_tag[b] = t;
    if !hit then
      -- eviction or copy on touch
      if line_valid[b] then
        log_full := true;
      end;
      line_valid[b] := true;
      line_tag[b] := t;
      line_old[b] := false;
    end;

    retire(e.port, e.lookup);
    if e.lookup.member then
      member_served(e.lookup.group, hit);
    end;
  end;

  rule "sweep step"
    sweep_pending[b] & !(line_valid[b] & line_old[b] & log_full)
  ==>
  begin
    if line_valid[b] & line_old[b] then
      log_full := true;
      line_valid[b] := false;
      undefine line_tag[b];
      line_old[b] := false;
    end;
    sweep_pending[b] := false;
  end;
end;

rule "log port takes"
  log_full
==>
begin
  log_full := false;
end;


-- drain of the close

rule "request ready falls"
  closing = stopping
==>
begin
  closing := draining;
end;

rule "drain complete, epoch changes"
  closing = draining & !write_waits()
==>
begin
  for b: bank_t do
    if line_valid[b] then
      line_old[b] := true;
    end;
    sweep_pending[b] := true;
  end;
  closing := open;
end;


-- progress

-- Once the ports stop accepting, every rule moves work one step closer to
-- an acknowledge, so a state in which no rule can fire is a deadlock unless
-- the block is quiet.
rule "ports stop accepting"
  !stopped
==>
begin
  stopped := true;
end;

rule "quiet block restarts"
  stopped & closing = open & !log_full & !write_waits()
  & forall b: bank_t do
      !sweep_pending[b] & mask_empty(remaining[b])
      & forall p: port_t do !group_ready[b][p] end
    end
==>
begin
  stopped := false;
end;


-- properties

invariant "a group in progress holds its members"
  PROTOCOL = ANY_SLOT | PROTOCOL = MASK_GRANT
  | forall b: bank_t do
      forall p: port_t do !remaining[b][p] | slot[p][b].valid end
    end;


-- reachability of the cases the model is for
cover "group of three starts"
  PORTS < 3 | exists b: bank_t do mask_size(remaining[b]) = 2 end;
cover "another line of the set waits beside a group"
  exists b: bank_t do
    exists p: port_t do
      exists q: port_t do
        marked(b, p) & slot[q][b].valid & !slot[q][b].lookup.member
        & slot[q][b].lookup.line != slot[p][b].lookup.line
      end
    end
  end;
cover "send entry 1 can pass a member in entry 0"
  SEND_DEPTH < 2
  | send_buffer[0].count = 2 & send_buffer[0].entry[0].member
  & slot[0][lookup_bank(send_buffer[0].entry[0])].valid
  & lookup_bank(send_buffer[0].entry[0]) != lookup_bank(send_buffer[0].entry[1]);
cover "groups sharing some of their ports wait at one bank"
  PORTS < 3
  | exists b: bank_t do
      exists p: port_t do
        exists q: port_t do
          marked(b, p) & marked(b, q) & !mask_equal(slot[p][b].lookup.mask, slot[q][b].lookup.mask)
        end
      end
    end;
cover "group waits for a credit with the next group in a slot"
  GROUPS < 2
  | exists b: bank_t do
    bank_fifo[b].count = BANK_FIFO_DEPTH & !mask_empty(remaining[b])
    & exists p: port_t do marked(b, p) & !remaining[b][p] end
  end;
cover "group waits on a stalled log port"
  log_full & exists b: bank_t do !mask_empty(remaining[b]) end;
cover "group waits during a close drain"
  !CLOSES | (closing = draining & exists k: group_t do !group_free[k] end);
cover "group reaches a bank during a sweep"
  !CLOSES | exists b: bank_t do sweep_pending[b] & line_old[b] & !mask_empty(remaining[b]) end;
