const
  SOURCES: 3;
  DESTS: 2;
  STAGING: 2;               -- staging slots per source
  STORE: 2;                 -- token-store slots per destination
  TOKENS: 2;                -- tokens that source 0 receives in a run, the others get one
  FLITS: 4;                 -- flits per transfer, 32 in the design
  REGRANT: 4;               -- cycles from a source's grant to its next one
  DEST_GAP: 4;              -- cycles from a destination's grant to its next one
  REQ_UPDATE: 2;            -- xs_req shows the new pending set from c + 2
  FIRST_FLIT: 3;            -- flit 0 on xs_* at c + 3
  ARRIVAL: 5;               -- flit 0 on xd_* at c + 5, after two top registers
  LAST_READ: 6;             -- FIRST_FLIT + FLITS - 1, last flit read from staging
  MASKS: 4;                 -- 2 ^ DESTS

type
  source_t: 0..SOURCES-1;
  dest_t: 0..DESTS-1;
  slot_t: 0..STAGING-1;
  seq_t: 0..TOKENS-1;
  mask_t: 0..MASKS-1;
  timer_t: 0..LAST_READ;

  staging_slot: record
    full: boolean;
    seq: seq_t;
    pending: mask_t;
  end;

  pass_t: 0..1;

  pass_state: record
    timer: timer_t;          -- cycles since its grant, 0 when idle
    mask: mask_t;
    slot: slot_t;
    last: boolean;           -- this pass emptied the pending set
  end;

  source_state: record
    slot: array[slot_t] of staging_slot;
    arrived: 0..TOKENS;      -- tokens received so far
    req: mask_t;             -- xs_req register
    offered: slot_t;         -- staging slot behind xs_req
    pass: array[pass_t] of pass_state;  -- a grant can come while the last flits of the previous pass are read
  end;

  token_record: record
    wanted: mask_t;
    received: mask_t;
  end;

var
  -- SLICES
  source: array[source_t] of source_state;
  receiving: array[dest_t] of 0..FLITS-1;       -- flits still due of the transfer on xd_*
  occupied: array[dest_t] of 0..STORE;
  credit_pulse: array[dest_t] of boolean;       -- xd_credit register

  -- TOP
  seen_req: array[source_t] of mask_t;          -- xs_req input register
  grant: array[source_t] of mask_t;             -- xs_gnt register, 0 when xs_gnt_valid is low
  source_busy: array[source_t] of 0..REGRANT-1;
  dest_busy: array[dest_t] of 0..DEST_GAP-1;
  credit: array[dest_t] of 0..STORE;
  credit_seen: array[dest_t] of boolean;        -- xd_credit input register
  priority: source_t;

  -- CHECKER
  ledger: array[source_t] of array[seq_t] of token_record;
  finished: boolean;

function token_limit(s: source_t): 0..TOKENS;
begin
  return s = 0 ? TOKENS : 1;
end;

function has(mask: mask_t; d: dest_t): boolean;
begin
  return (mask >> d) % 2 = 1;
end;

function without(mask: mask_t; removed: mask_t): mask_t;
var result: mask_t;
begin
  result := 0;
  for d: dest_t do
    if has(mask, d) & !has(removed, d) then
      result := result + (1 << d);
    end;
  end;
  return result;
end;

function within(inner: mask_t; outer: mask_t): boolean;
begin
  return without(inner, outer) = 0;
end;

-- Destinations of a transfer that have flit 0 on xd_* in the next cycle
function arriving(d: dest_t): 0..SOURCES;
var count: 0..SOURCES;
begin
  count := 0;
  for s: source_t do
    for p: pass_t do
      if source[s].pass[p].timer = ARRIVAL - 1 & has(source[s].pass[p].mask, d) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function granted_in_flight(d: dest_t): 0..SOURCES;
var count: 0..SOURCES;
begin
  count := 0;
  for s: source_t do
    if has(grant[s], d) then
      count := count + 1;
    end;
    for p: pass_t do
      if source[s].pass[p].timer > 0 & source[s].pass[p].timer < ARRIVAL & has(source[s].pass[p].mask, d) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Choices that cannot change anything are pruned to keep the rule count down
function useful_choices(arrival_source: 0..SOURCES; arrival: mask_t; drain: 0..DESTS; pick: slot_t): boolean;
var slot_free: boolean;
begin
  if drain < DESTS then
    if occupied[drain] = 0 then
      return false;
    end;
  end;
  if arrival_source < SOURCES then
    if source[arrival_source].arrived = token_limit(arrival_source) | arrival = 0 then
      return false;
    end;
    slot_free := false;
    for k: slot_t do
      if !source[arrival_source].slot[k].full then
        slot_free := true;
      end;
    end;
    if !slot_free then
      return false;
    end;
  elsif arrival != 0 then
    return false;
  end;
  if pick = 1 then
    for s: source_t do
      if source[s].slot[0].full & source[s].slot[1].full then
        return true;
      end;
    end;
    return false;
  end;
  return true;
end;

function work_left(): boolean;
begin
  for s: source_t do
    if source[s].arrived < token_limit(s) then
      return true;
    end;
    for p: pass_t do
      if source[s].pass[p].timer != 0 then
        return true;
      end;
    end;
    for k: slot_t do
      if source[s].slot[k].full then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate
begin
  for s: source_t do
    for k: slot_t do
      source[s].slot[k].full := false;
      undefine source[s].slot[k].seq;
      source[s].slot[k].pending := 0;
    end;
    source[s].arrived := 0;
    source[s].req := 0;
    undefine source[s].offered;
    for p: pass_t do
      source[s].pass[p].timer := 0;
      source[s].pass[p].mask := 0;
      undefine source[s].pass[p].slot;
      source[s].pass[p].last := false;
    end;
    seen_req[s] := 0;
    grant[s] := 0;
    source_busy[s] := 0;
    for q: seq_t do
      ledger[s][q].wanted := 0;
      ledger[s][q].received := 0;
    end;
  end;
  for d: dest_t do
    receiving[d] := 0;
    occupied[d] := 0;
    credit_pulse[d] := false;
    dest_busy[d] := 0;
    credit[d] := STORE;
    credit_seen[d] := false;
  end;
  priority := 0;
  finished := false;
end;

-- Choices of one cycle: at most one new token (source and pending set), at
-- most one token-store slot freed by an egress, and which ready token a
-- source offers first when it may choose. SOURCES and DESTS mean none.
ruleset arrival_source: 0..SOURCES; arrival: mask_t; drain: 0..DESTS; pick: slot_t do
rule "clk_core edge"
  useful_choices(arrival_source, arrival, drain, pick)
==>
var
  new_grant: array[source_t] of mask_t;
  taken: mask_t;
  open: mask_t;
  first_granted: 0..SOURCES;
  s: source_t;
  k: slot_t;
  pending: mask_t;
  slot_free: boolean;
  credits_returned: 0..1;
  credits_taken: 0..SOURCES;
  p: pass_t;
begin

  -- SCHEDULER
  taken := 0;
  first_granted := SOURCES;
  for i: source_t do
    s := (priority + i) % SOURCES;
    new_grant[s] := 0;
    if source_busy[s] = 0 & seen_req[s] != 0 then
      open := 0;
      for d: dest_t do
        if has(seen_req[s], d) & dest_busy[d] = 0 & credit[d] > 0 & !has(taken, d) then
          open := open + (1 << d);
        end;
      end;
      if open != 0 then
        new_grant[s] := open;
        taken := taken + open;
        if first_granted = SOURCES then
          first_granted := s;
        end;
      end;
    end;
  end;
  if first_granted != SOURCES then
    priority := (first_granted + 1) % SOURCES;
  end;

  for src: source_t do
    if new_grant[src] != 0 then
      source_busy[src] := REGRANT - 1;
    elsif source_busy[src] > 0 then
      source_busy[src] := source_busy[src] - 1;
    end;
    seen_req[src] := source[src].req;
  end;

  for d: dest_t do
    credits_taken := 0;
    if has(taken, d) then
      credits_taken := 1;
    end;
    credits_returned := 0;
    if credit_seen[d] then
      credits_returned := 1;
    end;
    credit[d] := credit[d] - credits_taken + credits_returned;
    if has(taken, d) then
      dest_busy[d] := DEST_GAP - 1;
    elsif dest_busy[d] > 0 then
      dest_busy[d] := dest_busy[d] - 1;
    end;
    credit_seen[d] := credit_pulse[d];
  end;

  -- DESTINATIONS
  for d: dest_t do
    if receiving[d] > 0 then
      receiving[d] := receiving[d] - 1;
    end;
    credit_pulse[d] := false;
    -- the egress frees a slot whose token has arrived in full
    if drain = d & occupied[d] > 0 & !(receiving[d] > 0 & occupied[d] = 1) then
      occupied[d] := occupied[d] - 1;
      credit_pulse[d] := true;
    end;
    if arriving(d) > 0 then
      assert arriving(d) = 1 & receiving[d] = 0 "overlapping transfers at a destination";
      assert occupied[d] < STORE "transfer without a free token-store slot";
      occupied[d] := occupied[d] + 1;
      receiving[d] := FLITS - 1;
    end;
  end;

  -- SOURCES
  for src: source_t do
    -- passes in flight
    for p: pass_t do
      if source[src].pass[p].timer != 0 then
        k := source[src].pass[p].slot;
      end;
      if source[src].pass[p].timer = ARRIVAL - 1 then
        for d: dest_t do
          if has(source[src].pass[p].mask, d) then
            assert has(ledger[src][source[src].slot[k].seq].wanted, d) "token sent to a slice outside its pending set";
            assert !has(ledger[src][source[src].slot[k].seq].received, d) "token sent twice to one slice";
            ledger[src][source[src].slot[k].seq].received := ledger[src][source[src].slot[k].seq].received + (1 << d);
          end;
        end;
      end;
      -- An earlier pass of the same token can end after a later pass has
      -- emptied the pending set, so only the emptying pass frees the slot.
      if source[src].pass[p].timer = LAST_READ then
        if source[src].pass[p].last then
          source[src].slot[k].full := false;
          undefine source[src].slot[k].seq;
        end;
        source[src].pass[p].timer := 0;
        source[src].pass[p].mask := 0;
        undefine source[src].pass[p].slot;
        source[src].pass[p].last := false;
      elsif source[src].pass[p].timer > 0 then
        source[src].pass[p].timer := source[src].pass[p].timer + 1;
      end;
    end;

    -- grant at the slice port
    if grant[src] != 0 then
      assert within(grant[src], source[src].req) "grant outside xs_req";
      assert source[src].pass[0].timer = 0 | source[src].pass[1].timer = 0 "grant while two passes are in flight";
      if source[src].pass[0].timer = 0 then
        p := 0;
      else
        p := 1;
      end;
      source[src].pass[p].timer := 1;
      source[src].pass[p].mask := grant[src];
      source[src].pass[p].slot := source[src].offered;
    end;

    -- xs_req from c + 2, or from zero when a token is ready
    for q: pass_t do
      if source[src].pass[q].timer = REQ_UPDATE then
        k := source[src].pass[q].slot;
        source[src].slot[k].pending := without(source[src].slot[k].pending, source[src].pass[q].mask);
        source[src].pass[q].last := source[src].slot[k].pending = 0;
        source[src].req := 0;
        undefine source[src].offered;
      end;
    end;
    if source[src].req = 0 then
      for j: slot_t do
        k := (pick + j) % STAGING;
        if source[src].req = 0 & source[src].slot[k].full & source[src].slot[k].pending != 0 then
          source[src].offered := k;
          source[src].req := source[src].slot[k].pending;
        end;
      end;
    end;

    -- new token, walk ended and payload staged
    if arrival_source = src & source[src].arrived < token_limit(src) then
      slot_free := false;
      for j: slot_t do
        if !slot_free & !source[src].slot[j].full then
          slot_free := true;
          k := j;
        end;
      end;
      if slot_free then
        source[src].slot[k].full := true;
        source[src].slot[k].seq := source[src].arrived;
        source[src].slot[k].pending := arrival;
        ledger[src][source[src].arrived].wanted := arrival;
        source[src].arrived := source[src].arrived + 1;
      end;
    end;
  end;

  for src: source_t do
    grant[src] := new_grant[src];
  end;
end;
end;

-- The toggle keeps the final state from reading as a deadlock, so any other
-- state in which nothing can change is reported as one.
rule "all delivered"
  !work_left()
==>
begin
  for s: source_t do
    for q: seq_t do
      assert ledger[s][q].received = ledger[s][q].wanted "token missed a slice of its pending set";
    end;
  end;
  finished := !finished;
end;

-- PROPERTIES

invariant "credits match free token-store slots"
  forall d: dest_t do
    credit[d] + occupied[d] + granted_in_flight(d)
    + (credit_pulse[d] ? 1 : 0) + (credit_seen[d] ? 1 : 0) = STORE
  end;

invariant "staging slot held until its last pass is read"
  forall s: source_t do
    forall p: pass_t do
      source[s].pass[p].timer = 0 | source[s].slot[source[s].pass[p].slot].full
    end
  end;

invariant "token keeps its slot while destinations are pending"
  forall s: source_t do
    forall k: slot_t do
      source[s].slot[k].full | source[s].slot[k].pending = 0
    end
  end;
