const
  DEPTH: 4;                 -- FIFO entries
  PTRS: 8;                  -- pointer range, 2 x DEPTH
  ENTRIES: 3;               -- entries per descriptor: descriptor flit, then pair entries
  DESCS: 3;                 -- descriptors queued per run of the core side
  PACKET: 5;                -- flits per egress packet, 1 + 2 x (ENTRIES - 1)
  EGRESS_RESETS: 2;
  CORE_RESETS: 1;

type
  ptr_t: 0..PTRS-1;
  desc_t: 0..DESCS-1;
  entry_t: 0..ENTRIES-1;
  flit_t: 0..1;
  epoch_t: 0..CORE_RESETS;

  fifo_entry: record
    epoch: epoch_t;
    desc: desc_t;
    entry: entry_t;
  end;

var
  -- PORTS (true = reset asserted)
  rst_core_port: boolean;
  rst_egress_port: boolean;
  core_resets: 0..CORE_RESETS;
  egress_resets: 0..EGRESS_RESETS;

  -- CORE DOMAIN
  core_rst: boolean;        -- local reset register
  core_rst_edges: 0..1;     -- core edges seen with core_rst asserted
  epoch: epoch_t;
  wptr: ptr_t;
  write_desc: 0..DESCS;     -- DESCS once every descriptor is written
  write_entry: entry_t;
  retired: 0..DESCS;
  retire_ptr: ptr_t;        -- FIFO position of the oldest unretired descriptor flit
  core_rptr1: ptr_t;
  core_rptr2: ptr_t;
  core_req1: boolean;
  core_req2: boolean;
  core_restarted: boolean;
  core_ack: boolean;
  fifo: array[0..DEPTH-1] of fifo_entry;

  -- EGRESS DOMAIN
  egress_rst_core: boolean; -- local register of rst_core_n on clk_egress
  egress_rst_core_edges: 0..1;
  egress_rst: boolean;      -- local register of rst_egress_n
  rptr: ptr_t;              -- entries taken in full on eg_*
  read_flit: flit_t;
  out_valid: boolean;
  out: fifo_entry;
  out_flit: flit_t;
  egress_wptr1: ptr_t;
  egress_wptr2: ptr_t;
  egress_ack1: boolean;
  egress_ack2: boolean;
  egress_stop: boolean;
  egress_req: boolean;

  -- CROSSING SIGNALS CHANGED ON THE LAST SOURCE EDGE
  wptr_old: ptr_t;
  wptr_fresh: boolean;
  rptr_old: ptr_t;
  rptr_fresh: boolean;
  req_fresh: boolean;
  ack_fresh: boolean;

  -- EXPERT ENGINE CHECKER
  check_epoch: epoch_t;
  packet_open: boolean;
  packet_desc: desc_t;
  packet_next: 0..PACKET-1;
  delivered: 0..DESCS;      -- descriptors received in full, in order
  restart_owed: boolean;    -- egress reset seen, no rewind since
  finished: boolean;

function gray(p: ptr_t): ptr_t;
begin
  return p ^ (p >> 1);
end;

function bit(value: ptr_t; position: 0..2): 0..1;
begin
  return (value >> position) % 2;
end;

-- A synchronizer stage that samples a Gray pointer in the cycle it changes
-- may settle to any mix of the old and new bits.
function settles_to(value: ptr_t; previous: ptr_t; current: ptr_t; fresh: boolean): boolean;
begin
  if !fresh then
    return value = current;
  end;
  for position: 0..2 do
    if bit(gray(value), position) != bit(gray(current), position)
       & bit(gray(value), position) != bit(gray(previous), position) then
      return false;
    end;
  end;
  return true;
end;

function distance(first: ptr_t; second: ptr_t): 0..PTRS-1;
begin
  return (second + PTRS - first) % PTRS;
end;

function last_flit_of_entry(e: fifo_entry; flit: flit_t): boolean;
begin
  return e.entry = 0 | flit = 1;
end;

function packet_index(e: fifo_entry; flit: flit_t): 0..PACKET-1;
begin
  if e.entry = 0 then
    return 0;
  end;
  return 2 * e.entry - 1 + flit;
end;

procedure receive(e: fifo_entry; flit: flit_t);
var index: 0..PACKET-1;
begin
  index := packet_index(e, flit);
  assert e.epoch = check_epoch "flit of a lost descriptor after rst_core_n";
  if index = 0 then
    -- a new descriptor flit abandons an open packet only after a reset
    assert !packet_open "packet cut without a reset";
    assert e.desc = delivered "descriptor lost or sent twice";
    packet_open := true;
    packet_desc := e.desc;
    packet_next := 1;
  else
    assert packet_open "payload flit without its descriptor flit";
    assert e.desc = packet_desc & index = packet_next "payload flit out of order";
    if index = PACKET - 1 then
      packet_open := false;
      delivered := delivered + 1;
      packet_next := 0;
    else
      packet_next := index + 1;
    end;
  end;
end;

procedure cut_packet();
begin
  packet_open := false;
  packet_next := 0;
end;

startstate
begin
  rst_core_port := false;
  rst_egress_port := false;
  core_resets := 0;
  egress_resets := 0;

  core_rst := false;
  core_rst_edges := 0;
  epoch := 0;
  wptr := 0;
  write_desc := 0;
  write_entry := 0;
  retired := 0;
  retire_ptr := 0;
  core_rptr1 := 0;
  core_rptr2 := 0;
  core_req1 := false;
  core_req2 := false;
  core_restarted := false;
  core_ack := false;
  undefine fifo;

  egress_rst_core := false;
  egress_rst_core_edges := 0;
  egress_rst := false;
  rptr := 0;
  read_flit := 0;
  out_valid := false;
  undefine out;
  out_flit := 0;
  egress_wptr1 := 0;
  egress_wptr2 := 0;
  egress_ack1 := false;
  egress_ack2 := false;
  egress_stop := false;
  egress_req := false;

  wptr_old := 0;
  wptr_fresh := false;
  rptr_old := 0;
  rptr_fresh := false;
  req_fresh := false;
  ack_fresh := false;

  check_epoch := 0;
  packet_open := false;
  packet_desc := 0;
  packet_next := 0;
  delivered := 0;
  restart_owed := false;
  finished := false;
end;

-- Every descriptor is out and no reset is left to come. The toggle keeps this
-- state from reading as a deadlock, so a state with work left in which
-- nothing can change is reported as one.
rule "all delivered"
  delivered = DESCS & !rst_core_port & !rst_egress_port
  & core_resets = CORE_RESETS & egress_resets = EGRESS_RESETS
==>
begin
  finished := !finished;
end;

-- RESET PORTS

rule "rst_egress_n falls"
  !rst_egress_port & egress_resets < EGRESS_RESETS
==>
begin
  rst_egress_port := true;
  egress_resets := egress_resets + 1;
end;

rule "rst_egress_n rises"
  rst_egress_port & egress_rst
==>
begin
  rst_egress_port := false;
end;

rule "rst_core_n falls"
  !rst_core_port & core_resets < CORE_RESETS
==>
begin
  rst_core_port := true;
  core_resets := core_resets + 1;
end;

-- The port is held low until both sides have reset their logic and every
-- crossing signal has settled, which the minimum hold of 16 core cycles
-- gives in the design.
rule "rst_core_n rises"
  rst_core_port & egress_rst_core & core_rst
  & egress_rst_core_edges = 1 & core_rst_edges = 1
  & !wptr_fresh & !rptr_fresh & !req_fresh & !ack_fresh
==>
begin
  rst_core_port := false;
end;

-- CORE EDGE

ruleset rptr_sample: ptr_t; req_meta: boolean; take_rst: boolean do
rule "clk_core edge"
  settles_to(rptr_sample, rptr_old, rptr, rptr_fresh)
  & (req_fresh | !req_meta)
  & (!take_rst | core_rst != rst_core_port)
  -- The egress side is taken to enter rst_core_n first. The core logic
  -- clears one edge after its local register, and the clear needs two
  -- egress edges to reach the reader, which has stopped by then.
  & (!take_rst | !rst_core_port | egress_rst_core)
==>
var
  next_wptr: ptr_t;
  next_retired: 0..DESCS;
  next_retire_ptr: ptr_t;
  previous_ack: boolean;
  retire_due: boolean;
  rewind: boolean;
begin
  next_wptr := wptr;
  previous_ack := core_ack;

  if core_rst then
    next_wptr := 0;
    write_desc := 0;
    write_entry := 0;
    retired := 0;
    retire_ptr := 0;
    core_rptr1 := 0;
    core_rptr2 := 0;
    core_req1 := false;
    core_req2 := false;
    core_restarted := false;
    core_ack := false;
    core_rst_edges := 1;
  else
    -- retire descriptors taken in full, one per edge
    retire_due := retired < write_desc & distance(retire_ptr, core_rptr2) >= ENTRIES;
    next_retired := retired;
    next_retire_ptr := retire_ptr;
    if retire_due then
      next_retired := retired + 1;
      next_retire_ptr := (retire_ptr + ENTRIES) % PTRS;
    end;

    -- The rewind waits until every descriptor taken in full is retired,
    -- otherwise the restart would resend one of them.
    rewind := core_req2 & !core_restarted & !retire_due;

    if rewind then
      -- rewind to the frozen read pointer
      assert egress_stop | egress_rst | egress_rst_core "rewind while the egress side runs";
      next_wptr := core_rptr2;
      write_desc := retired;
      write_entry := 0;
      retire_ptr := core_rptr2;
      restart_owed := false;
    else
      retired := next_retired;
      retire_ptr := next_retire_ptr;

      -- write one entry
      if write_desc < DESCS & distance(core_rptr2, wptr) < DEPTH then
        fifo[wptr % DEPTH].epoch := epoch;
        fifo[wptr % DEPTH].desc := write_desc;
        fifo[wptr % DEPTH].entry := write_entry;
        next_wptr := (wptr + 1) % PTRS;
        if write_entry = ENTRIES - 1 then
          write_entry := 0;
          write_desc := write_desc + 1;
        else
          write_entry := write_entry + 1;
        end;
      end;
    end;

    core_ack := core_restarted & core_req2;
    core_restarted := core_req2 & (core_restarted | rewind);

    core_rptr2 := core_rptr1;
    core_rptr1 := rptr_sample;
    core_req2 := core_req1;
    if req_meta then
      core_req1 := !egress_req;
    else
      core_req1 := egress_req;
    end;
  end;

  -- crossing bookkeeping
  ack_fresh := core_ack != previous_ack;
  wptr_fresh := next_wptr != wptr;
  if wptr_fresh then
    wptr_old := wptr;
  end;
  wptr := next_wptr;
  rptr_fresh := false;
  req_fresh := false;

  -- reset register
  if take_rst then
    core_rst := rst_core_port;
    if core_rst then
      core_rst_edges := 0;
      if epoch < CORE_RESETS then
        epoch := epoch + 1;
      end;
    end;
  end;
end;
end;

-- EGRESS EDGE

ruleset wptr_sample: ptr_t; ack_meta: boolean; ready: boolean; take_rst: boolean; take_rst_core: boolean do
rule "clk_egress edge"
  settles_to(wptr_sample, wptr_old, wptr, wptr_fresh)
  & (ack_fresh | !ack_meta)
  & (!take_rst | egress_rst != rst_egress_port)
  & (!take_rst_core | egress_rst_core != rst_core_port)
==>
var
  fire: boolean;
  next_rptr: ptr_t;
  next_req: boolean;
  was_stopped: boolean;
begin
  was_stopped := egress_stop;
  fire := out_valid & ready & !egress_rst & !egress_rst_core;
  next_rptr := rptr;
  next_req := egress_req;

  if fire then
    receive(out, out_flit);
  end;

  if egress_rst_core then
    next_rptr := 0;
    read_flit := 0;
    out_valid := false;
    egress_wptr1 := 0;
    egress_wptr2 := 0;
    egress_ack1 := false;
    egress_ack2 := false;
    egress_stop := false;
    next_req := false;
    egress_rst_core_edges := 1;
  else
    -- restart handshake
    egress_stop := egress_rst | (egress_stop & !(egress_req & egress_ack2));
    if egress_stop & !was_stopped then
      restart_owed := true;
    end;
    if egress_req then
      next_req := !(egress_ack2 & !egress_rst);
    else
      next_req := egress_stop & !egress_ack2;
    end;

    -- read side, frozen while stopped
    if egress_rst | egress_stop then
      out_valid := false;
      read_flit := 0;
    else
      if fire then
        if last_flit_of_entry(out, out_flit) then
          next_rptr := (rptr + 1) % PTRS;
          read_flit := 0;
        else
          read_flit := 1;
        end;
      end;
      if fire | !out_valid then
        if next_rptr != egress_wptr2 then
          assert distance(next_rptr, wptr) >= 1 & distance(next_rptr, wptr) <= DEPTH "read of an unwritten entry";
          out := fifo[next_rptr % DEPTH];
          out_flit := read_flit;
          out_valid := true;
        else
          out_valid := false;
        end;
      end;
    end;

    egress_wptr2 := egress_wptr1;
    egress_wptr1 := wptr_sample;
    egress_ack2 := egress_ack1;
    if ack_meta then
      egress_ack1 := !core_ack;
    else
      egress_ack1 := core_ack;
    end;
  end;

  -- crossing bookkeeping
  rptr_fresh := next_rptr != rptr;
  if rptr_fresh then
    rptr_old := rptr;
  end;
  rptr := next_rptr;
  req_fresh := next_req != egress_req;
  egress_req := next_req;
  wptr_fresh := false;
  ack_fresh := false;

  -- reset registers
  if take_rst then
    egress_rst := rst_egress_port;
    if egress_rst then
      cut_packet();
    end;
  end;
  if take_rst_core then
    egress_rst_core := rst_core_port;
    if egress_rst_core then
      egress_rst_core_edges := 0;
      cut_packet();
      delivered := 0;
      restart_owed := false;
      if check_epoch < CORE_RESETS then
        check_epoch := check_epoch + 1;
      end;
    end;
  end;
end;
end;

-- PROPERTIES

invariant "pointers never pass"
  rst_core_port | core_rst | egress_rst_core
  | distance(rptr, wptr) <= DEPTH;

invariant "egress leaves reset only after the acknowledgment"
  egress_rst | egress_stop | egress_rst_core | !restart_owed;

invariant "no descriptor delivered beyond those written"
  delivered <= DESCS;

