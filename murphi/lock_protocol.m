const
  NUM_CORES: 3;
  NUM_ENTRIES: 2;
  PKT_MOD: 6;

type
  core_t: 0..NUM_CORES-1;
  entry_t: 0..NUM_ENTRIES-1;
  pkt_t: 0..PKT_MOD-1;
  value_t: 0..1;
  op_t: enum { READ, LREAD, WRITE, UWRITE, UNLOCK };
  phase_t: enum { FREE, RUN, DEAD };

  request_t: record
    valid: boolean;
    op: op_t;
    entry: entry_t;
    pkt: pkt_t;
    data: value_t;
    locked: boolean;           -- sender holds the entry's lock (ghost)
  end;

  release_t: record
    valid: boolean;
    pkt: pkt_t;
  end;

  response_t: record
    valid: boolean;
    pkt: pkt_t;
    data: value_t;
    err: boolean;
    lock: boolean;
  end;

  core_state_t: record
    phase: phase_t;
    pkt: pkt_t;
    busy: boolean;
    op: op_t;
    entry: entry_t;
    held: boolean;
    held_entry: entry_t;
    value: value_t;
  end;

  waiter_t: record
    valid: boolean;
    entry: entry_t;
    pkt: pkt_t;
  end;

var
  core: array[core_t] of core_state_t;
  req: array[core_t] of request_t;
  rel: array[core_t] of release_t;
  rsp: array[core_t] of response_t;

  owned: array[entry_t] of boolean;
  owner: array[entry_t] of core_t;
  waiter: array[core_t] of waiter_t;
  mem: array[entry_t] of value_t;   -- a locked update writes the value read plus one

  next_pkt: pkt_t;
  next_core: core_t;
  oldest_core: core_t;


-- PACKET AGE
function pkt_older(a: pkt_t; b: pkt_t): boolean;
var diff: 0..PKT_MOD-1;
begin
  diff := (b + PKT_MOD - a) % PKT_MOD;
  return diff != 0 & diff < PKT_MOD / 2;
end;

function holds_lock(c: core_t): boolean;
begin
  return exists e: entry_t do owned[e] & owner[e] = c end;
end;


-- BANK NODE
procedure respond(c: core_t; pkt: pkt_t; data: value_t; err: boolean);
begin
  if rsp[c].valid then
    error "second response in flight to one core";
  end;
  rsp[c].valid := true;
  rsp[c].pkt := pkt;
  rsp[c].data := data;
  rsp[c].err := err;
  rsp[c].lock := holds_lock(c);
end;

-- Pass the lock of entry e to its oldest waiter with the entry's current value.
procedure hand_off(e: entry_t);
var found: boolean;
    next: core_t;
begin
  found := false;
  for w: core_t do
    if waiter[w].valid & waiter[w].entry = e then
      if !found | pkt_older(waiter[w].pkt, waiter[next].pkt) then
        found := true;
        next := w;
      end;
    end;
  end;
  if found then
    for w: core_t do
      if waiter[w].valid & waiter[w].entry = e & w != next then
        assert !pkt_older(waiter[w].pkt, waiter[next].pkt) "waiter granted out of packet order";
      end;
    end;
    owner[e] := next;
    waiter[next].valid := false;
    respond(next, waiter[next].pkt, mem[e], false);
    undefine waiter[next].entry;
    undefine waiter[next].pkt;
  else
    owned[e] := false;
    undefine owner[e];
  end;
end;

procedure bank_request(c: core_t);
var e: entry_t;
    holder: boolean;
begin
  e := req[c].entry;
  if waiter[c].valid then
    error "request from a core whose LREAD waits";
  end;
  holder := owned[e] & owner[e] = c;
  switch req[c].op
  case READ:
    respond(c, req[c].pkt, mem[e], false);
  case LREAD:
    if holds_lock(c) & !holder then
      respond(c, req[c].pkt, 0, true);
    elsif owned[e] & !holder then
      waiter[c].valid := true;
      waiter[c].entry := e;
      waiter[c].pkt := req[c].pkt;
    else
      owned[e] := true;
      owner[e] := c;
      respond(c, req[c].pkt, mem[e], false);
    end;
  case WRITE, UWRITE:
    if req[c].locked then
      assert holder "locked write from a core that does not hold the lock";
      assert mem[e] + 1 = req[c].data | mem[e] = req[c].data + 1 "lost write";
    end;
    if req[c].locked then
      mem[e] := req[c].data;
    end;
    if req[c].op = UWRITE & holder then
      hand_off(e);
    end;
    respond(c, req[c].pkt, 0, false);
  case UNLOCK:
    if holder then
      hand_off(e);
    end;
    respond(c, req[c].pkt, 0, false);
  end;
  req[c].valid := false;
  undefine req[c];
  req[c].valid := false;
end;

procedure bank_release(c: core_t);
begin
  if waiter[c].valid then
    if waiter[c].pkt != rel[c].pkt then
      error "release for another packet than the waiting request";
    end;
    waiter[c].valid := false;
    undefine waiter[c].entry;
    undefine waiter[c].pkt;
  end;
  for e: entry_t do
    if owned[e] & owner[e] = c then
      hand_off(e);
    end;
  end;
  rel[c].valid := false;
  undefine rel[c].pkt;
end;


-- CORES
procedure send(c: core_t; op: op_t; e: entry_t);
begin
  core[c].busy := true;
  core[c].op := op;
  core[c].entry := e;
  req[c].valid := true;
  req[c].op := op;
  req[c].entry := e;
  req[c].pkt := core[c].pkt;
  req[c].locked := core[c].held & core[c].held_entry = e & (op = WRITE | op = UWRITE);
  -- A plain write of an entry that the core does not hold would overwrite
  -- the holder's update, as plain writes ignore locks, so it carries no data.
  if req[c].locked then
    req[c].data := (core[c].value + 1) % 2;
  else
    undefine req[c].data;
  end;
  if req[c].locked & op = WRITE then
    core[c].value := req[c].data;
  end;
  if core[c].held & core[c].held_entry = e & (op = UWRITE | op = UNLOCK) then
    core[c].held := false;
    undefine core[c].held_entry;
    undefine core[c].value;
  end;
end;

procedure core_response(c: core_t);
var r: response_t;
begin
  r := rsp[c];
  rsp[c].valid := false;
  undefine rsp[c].pkt;
  undefine rsp[c].data;
  undefine rsp[c].err;
  undefine rsp[c].lock;

  if core[c].phase = DEAD & r.pkt = core[c].pkt then
    -- answer to a request in flight at the deadline
    return;
  end;
  if core[c].phase != RUN | !core[c].busy | r.pkt != core[c].pkt then
    error "unexpected response";
  end;

  switch core[c].op
  case LREAD:
    if core[c].held & core[c].held_entry != core[c].entry then
      if !r.err | !r.lock then
        error "LREAD while holding another lock not refused";
      end;
    else
      if r.err | !r.lock then
        error "LREAD answered without the lock";
      end;
      core[c].held := true;
      core[c].held_entry := core[c].entry;
      core[c].value := r.data;
    end;
  else
    if r.err then
      error "error response to a legal request";
    end;
    if r.lock != core[c].held then
      error "lock flag differs from the core's view";
    end;
  end;
  core[c].busy := false;
  undefine core[c].op;
  undefine core[c].entry;
end;


-- START
startstate
begin
  undefine core;
  undefine req;
  undefine rel;
  undefine rsp;
  undefine owner;
  undefine waiter;
  for c: core_t do
    core[c].phase := FREE;
    core[c].busy := false;
    core[c].held := false;
    req[c].valid := false;
    rel[c].valid := false;
    rsp[c].valid := false;
    waiter[c].valid := false;
  end;
  for e: entry_t do
    owned[e] := false;
    mem[e] := 0;
  end;
  next_pkt := 0;
  next_core := 0;
  oldest_core := 0;
end;


-- RULES
ruleset c: core_t do

  -- Packets go to the cores in turn. A core takes its next packet only once
  -- everything of its last one has left the bank node and the channels.
  rule "take packet"
    core[c].phase = FREE & c = next_core
  ==>
  begin
    core[c].phase := RUN;
    core[c].pkt := next_pkt;
    next_pkt := (next_pkt + 1) % PKT_MOD;
    next_core := (next_core + 1) % NUM_CORES;
  end;

  -- Deadlines come in packet order.
  rule "deadline"
    core[c].phase = RUN & c = oldest_core
  ==>
  begin
    core[c].phase := DEAD;
    core[c].busy := false;
    undefine core[c].op;
    undefine core[c].entry;
    core[c].held := false;
    undefine core[c].held_entry;
    undefine core[c].value;
    rel[c].valid := true;
    rel[c].pkt := core[c].pkt;
    oldest_core := (oldest_core + 1) % NUM_CORES;
  end;

  rule "drained"
    core[c].phase = DEAD & !rel[c].valid & !req[c].valid & !rsp[c].valid
  ==>
  begin
    core[c].phase := FREE;
    undefine core[c].pkt;
  end;

  -- Firmware without a lock: LREAD either entry, READ, a plain WRITE and an
  -- UNLOCK of an entry it does not hold.
  ruleset op: op_t; e: entry_t do
    rule "send request"
      core[c].phase = RUN & !core[c].busy & !req[c].valid & !rsp[c].valid &
      !core[c].held &
      (op = LREAD | (op = READ & e = 0) | (op = WRITE & e = 1) | (op = UNLOCK & e = 0))
    ==>
    begin
      send(c, op, e);
    end;
  end;

  -- Firmware with a lock: update, write, unlock, LREAD it again or LREAD the
  -- other entry.
  ruleset op: op_t; other: boolean do
    rule "send request with lock"
      core[c].phase = RUN & !core[c].busy & !req[c].valid & !rsp[c].valid &
      core[c].held & (!other | op = LREAD) & op != READ
    ==>
    begin
      if other then
        send(c, op, (core[c].held_entry + 1) % NUM_ENTRIES);
      else
        send(c, op, core[c].held_entry);
      end;
    end;
  end;

  rule "response reaches core"
    rsp[c].valid
  ==>
  begin
    core_response(c);
  end;

  rule "request reaches bank"
    req[c].valid
  ==>
  begin
    bank_request(c);
  end;

  -- A release never overtakes its core's request.
  rule "release reaches bank"
    rel[c].valid & !req[c].valid
  ==>
  begin
    bank_release(c);
  end;

end;


-- PROPERTIES
invariant "mutual exclusion"
  forall e: entry_t do
    forall a: core_t do
      forall b: core_t do
        (a != b & core[a].phase = RUN & core[b].phase = RUN &
         core[a].held & core[b].held) -> core[a].held_entry != core[b].held_entry
      end
    end
  end;

invariant "core view of a lock matches the bank"
  forall c: core_t do
    (core[c].phase = RUN & core[c].held) ->
      (owned[core[c].held_entry] & owner[core[c].held_entry] = c)
  end;

invariant "at most one lock per core"
  forall c: core_t do
    forall e: entry_t do
      forall f: entry_t do
        (e != f & owned[e] & owned[f]) -> (owner[e] != c | owner[f] != c)
      end
    end
  end;

invariant "a waiter waits for another core's lock"
  forall c: core_t do
    waiter[c].valid ->
      (owned[waiter[c].entry] & owner[waiter[c].entry] != c)
  end;

invariant "a waiter holds no lock"
  forall c: core_t do
    waiter[c].valid -> !holds_lock(c)
  end;

invariant "nothing left after the release"
  forall c: core_t do
    ((core[c].phase = DEAD & !rel[c].valid) | core[c].phase = FREE) ->
      (!holds_lock(c) & !waiter[c].valid)
  end;

liveness "all packets can drain"
  forall c: core_t do
    core[c].phase = FREE
  end;
