-- Group mask indices of one port, cycle by cycle, with the configuration drain

const
  INPUT_DEPTH: 2;
  SEND_DEPTH: 2;
  INDICES: 4;
  BANKS: 2;
  GRANTED_MAX: 1;           -- lookups of one bank past its slot, not yet acknowledged

  -- variants, all but the first expected to fail
  FREE_LIST: 0;
  SEQUENCE_INDEX: 1;        -- mask index from a 2-bit sequence number
  UNDRAINED_CONFIG: 2;      -- arming and granularity writes carried out at once
  PROTOCOL: FREE_LIST;

type
  index_t: 0..INDICES-1;
  bank_t: 0..BANKS-1;
  line_t: 0..1;
  gran_t: 0..1;
  wait_t: 0..2;

  -- what the port's neighbour offers at an edge
  offer_t: enum { no_offer, refused_offer, write_0, write_1, member_0, member_1 };
  config_offer_t: enum { no_config, arm_toggle, granularity_toggle };
  config_state_t: enum { idle, drain };

  -- accepted_armed, accepted_granularity and member are for checking only
  descriptor_t: record
    refused: boolean;
    line: line_t;
    index: index_t;
    member: boolean;
    accepted_armed: boolean;
    accepted_granularity: gran_t;
  end;

  send_entry_t: record
    bank: bank_t;
    index: index_t;
    member: boolean;
  end;

  detector_t: record
    valid: boolean;
    index: index_t;
    member: boolean;
    accepted_granularity: gran_t;
  end;

var
  -- ingress
  req_ready: boolean;
  input_count: 0..INPUT_DEPTH;
  input_entry: array [0..INPUT_DEPTH-1] of descriptor_t;
  send_count: 0..SEND_DEPTH;
  send_entry: array [0..SEND_DEPTH-1] of send_entry_t;
  index_busy: array [index_t] of boolean;
  sequence: index_t;
  credit: array [bank_t] of boolean;
  quiet: boolean;

  -- centre: detector register and this port's mask table
  detector: detector_t;
  mask_table: array [index_t] of boolean;   -- true: a group mask, false: empty

  -- crossbar and banks, seen from the port
  granted: array [bank_t] of 0..GRANTED_MAX;

  -- configuration unit, centre registers and the copies at the edge
  config_state: config_state_t;
  drain_wait: wait_t;
  config_kind: config_offer_t;
  accept_enable: boolean;
  armed: boolean;
  granularity: gran_t;
  settings_write: boolean;
  armed_copy: boolean;
  granularity_copy: gran_t;

  stopped: boolean;


-- The granularity moves each line to the other bank.
function line_bank(l: line_t; g: gran_t): bank_t;
begin
  return (l = g ? 0 : 1);
end;

function index_held(x: index_t): boolean;
begin
  for i := 0 to INPUT_DEPTH - 1 do
    if i < input_count & input_entry[i].index = x then
      return true;
    end;
  end;
  for i := 0 to SEND_DEPTH - 1 do
    if i < send_count & send_entry[i].index = x then
      return true;
    end;
  end;
  return false;
end;

function lookups_left(): boolean;
begin
  return input_count > 0 | send_count > 0
       | exists b: bank_t do !credit[b] | granted[b] > 0 end;
end;


startstate
begin
  req_ready := true;
  input_count := 0;
  undefine input_entry;
  send_count := 0;
  undefine send_entry;
  for i: index_t do
    index_busy[i] := false;
  end;
  sequence := 0;
  for b: bank_t do
    credit[b] := true;
    granted[b] := 0;
  end;
  quiet := true;

  detector.valid := false;
  undefine detector.index;
  undefine detector.member;
  undefine detector.accepted_granularity;
  undefine mask_table;

  config_state := idle;
  drain_wait := 0;
  undefine config_kind;
  accept_enable := true;
  armed := true;
  granularity := 0;
  settings_write := false;
  armed_copy := true;
  granularity_copy := 0;

  stopped := false;
end;


-- One clock edge. Every decision is taken from the registers before the
-- edge, as in the RTL, and the registers are then loaded together. Once the
-- ports stop accepting, the crossbar and the other ports make progress at
-- every edge.

ruleset offer: offer_t; config_offer: config_offer_t;
        grant_0: boolean; grant_1: boolean; ack_0: boolean; ack_1: boolean;
        others_quiet: boolean do
  rule "edge"
    (offer = no_offer | (req_ready & !stopped))
    & ((offer != member_0 & offer != member_1) | armed_copy)
    & (config_offer = no_config
       | (!stopped & config_state = idle
          & (config_offer != granularity_toggle | !armed)))
    & (grant_0 -> (!credit[0] & granted[0] < GRANTED_MAX))
    & (grant_1 -> (!credit[1] & granted[1] < GRANTED_MAX))
    & (ack_0 -> granted[0] > 0)
    & (ack_1 -> granted[1] > 0)
    & (!stopped
       | ((grant_0 = (!credit[0] & granted[0] < GRANTED_MAX))
          & (grant_1 = (!credit[1] & granted[1] < GRANTED_MAX))
          & (ack_0 = (granted[0] > 0)) & (ack_1 = (granted[1] > 0))))
    & (others_quiet -> (config_state = drain & drain_wait = 0 & quiet))
    & (stopped & config_state = drain & drain_wait = 0 & quiet -> others_quiet)
  ==>
  var accept: boolean;
      head: descriptor_t;
      head_lookup: boolean;
      pop: boolean;
      send_first: boolean;
      send_second: boolean;
      send_position: 0..SEND_DEPTH-1;
      sent: send_entry_t;
      kept_count: 0..SEND_DEPTH;
      release: array [index_t] of boolean;
      taken: index_t;
      found: boolean;
      new_entry: descriptor_t;
      loaded: send_entry_t;
      fifo_left: 0..INPUT_DEPTH;
      drain_begin: boolean;
      step: boolean;
      register_write: boolean;
      next_quiet: boolean;
      next_detector: detector_t;
  begin
    accept := offer != no_offer;

    -- decode of the input FIFO head
    pop := false;
    head_lookup := false;
    if input_count > 0 then
      head := input_entry[0];
      head_lookup := !head.refused & armed_copy;
    end;

    -- send stage: entry 1 only to another bank than entry 0
    send_first := send_count > 0 & credit[send_entry[0].bank];
    send_second := !send_first & send_count > 1
                   & send_entry[1].bank != send_entry[0].bank & credit[send_entry[1].bank];
    kept_count := send_count - ((send_first | send_second) ? 1 : 0);
    if input_count > 0 then
      pop := !head_lookup | kept_count < SEND_DEPTH;
    end;

    -- the slot reads the mask at its index as the lookup enters
    if send_first | send_second then
      send_position := (send_first ? 0 : 1);
      sent := send_entry[send_position];
      assert !isundefined(mask_table[sent.index]) "mask read before the detector wrote it";
      assert mask_table[sent.index] = sent.member "lookup entered its slot with another lookup's mask";
    end;

    -- indices freed at this edge may be taken again at this edge
    for i: index_t do
      release[i] := false;
    end;
    if send_first | send_second then
      release[sent.index] := true;
    end;
    if pop & !head_lookup then
      release[head.index] := true;
    end;

    -- index for a descriptor taken at this edge
    if accept then
      if PROTOCOL = SEQUENCE_INDEX then
        taken := sequence;
      else
        found := false;
        for i: index_t do
          if !found & (!index_busy[i] | release[i]) then
            taken := i;
            found := true;
          end;
        end;
        assert found "no free mask index at acceptance";
      end;
      for i := 0 to INPUT_DEPTH - 1 do
        if i < input_count & input_entry[i].index = taken & !(i = 0 & pop) then
          error "mask table entry overwritten while in use";
        end;
      end;
      for i := 0 to SEND_DEPTH - 1 do
        if i < send_count & send_entry[i].index = taken & !((send_first | send_second) & i = send_position) then
          error "mask table entry overwritten while in use";
        end;
      end;
    end;

    -- detector: masks of the descriptors taken at the last edge
    if detector.valid then
      if detector.member then
        assert detector.accepted_granularity = granularity "group compared under another granularity than its decode";
      end;
      mask_table[detector.index] := detector.member;
    end;
    next_detector.valid := accept;
    if accept then
      next_detector.index := taken;
      next_detector.member := offer = member_0 | offer = member_1;
      next_detector.accepted_granularity := granularity_copy;
    else
      undefine next_detector.index;
      undefine next_detector.member;
      undefine next_detector.accepted_granularity;
    end;

    -- configuration unit
    drain_begin := false;
    register_write := false;
    step := config_state = drain & drain_wait = 0 & quiet & others_quiet;
    if config_offer != no_config then
      if PROTOCOL = UNDRAINED_CONFIG then
        register_write := true;
        config_kind := config_offer;
      else
        drain_begin := true;
      end;
    end;
    if step then
      register_write := true;
    end;

    -- quiet from the registers before the edge
    next_quiet := input_count = 0 & send_count = 0
                  & forall b: bank_t do credit[b] & granted[b] = 0 end;

    -- load the registers

    -- crossbar, banks and acknowledges
    for b: bank_t do
      if (b = 0 & ack_0) | (b = 1 & ack_1) then
        granted[b] := granted[b] - 1;
      end;
      if (b = 0 & grant_0) | (b = 1 & grant_1) then
        granted[b] := granted[b] + 1;
        credit[b] := true;
      end;
    end;

    -- send buffer, packed towards entry 0
    if send_first | send_second then
      credit[sent.bank] := false;
      if send_position = 0 & send_count > 1 then
        send_entry[0] := send_entry[1];
      end;
      send_count := send_count - 1;
      undefine send_entry[send_count];
    end;
    if pop & head_lookup then
      assert head.accepted_armed = armed_copy & head.accepted_granularity = granularity_copy
        "write decoded under another state than it was accepted under";
      loaded.bank := line_bank(head.line, granularity_copy);
      loaded.index := head.index;
      loaded.member := head.member;
      send_entry[send_count] := loaded;
      send_count := send_count + 1;
    elsif pop & !head.refused then
      assert head.accepted_armed = armed_copy
        "write decoded under another state than it was accepted under";
    end;

    -- input FIFO
    if pop then
      if input_count > 1 then
        input_entry[0] := input_entry[1];
      end;
      input_count := input_count - 1;
      undefine input_entry[input_count];
    end;
    fifo_left := input_count;
    if accept then
      new_entry.refused := offer = refused_offer;
      if offer = refused_offer then
        undefine new_entry.line;
      else
        new_entry.line := ((offer = write_0 | offer = member_0) ? 0 : 1);
      end;
      new_entry.index := taken;
      new_entry.member := offer = member_0 | offer = member_1;
      new_entry.accepted_armed := armed_copy;
      new_entry.accepted_granularity := granularity_copy;
      input_entry[input_count] := new_entry;
      input_count := input_count + 1;
    end;

    -- mask indices
    for i: index_t do
      if release[i] & PROTOCOL != SEQUENCE_INDEX then
        index_busy[i] := false;
        undefine mask_table[i];
      end;
    end;
    if accept then
      if PROTOCOL = SEQUENCE_INDEX then
        sequence := (sequence + 1) % INDICES;
      else
        index_busy[taken] := true;
      end;
    end;
    detector := next_detector;

    -- ready for the next cycle, with this edge's transfer counted
    req_ready := accept_enable & fifo_left + (accept ? 1 : 0) <= 1;
    quiet := next_quiet;

    -- configuration registers, then the copies one edge later
    if settings_write then
      armed_copy := armed;
      granularity_copy := granularity;
    end;
    settings_write := register_write;
    if register_write then
      if step then
        assert !lookups_left() "configuration changed with a write in flight";
      end;
      if config_kind = arm_toggle then
        armed := !armed;
      else
        granularity := 1 - granularity;
      end;
    end;
    if drain_begin then
      config_state := drain;
      drain_wait := 2;
      config_kind := config_offer;
    elsif config_state = drain then
      if drain_wait > 0 then
        drain_wait := drain_wait - 1;
      end;
      if step then
        config_state := idle;
        undefine config_kind;
      end;
    elsif PROTOCOL = UNDRAINED_CONFIG then
      undefine config_kind;
    end;

    -- the ports see accept_enable one edge late
    accept_enable := !drain_begin & !(config_state = drain);
  end;
end;


-- progress

rule "ports stop accepting"
  !stopped
==>
begin
  stopped := true;
end;

rule "quiet port restarts"
  stopped & config_state = idle & !settings_write & !lookups_left() & !detector.valid
==>
begin
  stopped := false;
end;


-- properties

invariant "mask indices held exactly by waiting descriptors"
  PROTOCOL = SEQUENCE_INDEX
  | forall i: index_t do index_busy[i] = index_held(i) end;

-- reachability
cover "every mask index in use"
  forall i: index_t do index_held(i) end;
cover "member in entry 0 with a later lookup to the other bank"
  send_count = 2 & send_entry[0].member & send_entry[0].bank != send_entry[1].bank
  & !credit[send_entry[0].bank];
cover "member waits in the input FIFO during a drain"
  config_state = drain & input_count > 0 & input_entry[0].member;
cover "member waits in the send buffer during a drain"
  config_state = drain & send_count > 0 & send_entry[0].member;
cover "granularity changed while disarmed"
  granularity = 1;
cover "descriptor taken at the drain's first edge"
  config_state = drain & drain_wait = 2 & detector.valid;
