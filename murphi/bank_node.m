const
  NUM_CORES: 3;
  NUM_ENTRIES: 2;
  REL: NUM_CORES;              -- contender index of the release register
  SERVICE: 2 * NUM_CORES;      -- cycles a contender may wait for the bank

type
  core_t: 0..NUM_CORES-1;
  contender_t: 0..NUM_CORES;
  entry_t: 0..NUM_ENTRIES-1;
  value_t: 0..1;
  op_t: enum { READ, LREAD, WRITE, UWRITE, UNLOCK };
  phase_t: enum { FREE, RUN, DEAD };
  choice_t: 0..5;
  age_t: 0..SERVICE + 1;

  -- core and its port registers
  core_state_t: record
    phase: phase_t;
    busy: boolean;
    op: op_t;
    entry: entry_t;
    held: boolean;
    held_entry: entry_t;
    value: value_t;
    req_valid: boolean;        -- request port
    req_op: op_t;
    req_entry: entry_t;
    req_data: value_t;
    req_locked: boolean;       -- sender holds the entry's lock (ghost)
    rel_valid: boolean;        -- release port
  end;

  slot_t: record
    valid: boolean;
    wait: boolean;
    op: op_t;
    entry: entry_t;
    locked: boolean;
    wait_for: core_t;
  end;

  lock_t: record
    valid: boolean;
    entry: entry_t;
  end;

  sram_t: record
    valid: boolean;
    we: boolean;
    entry: entry_t;
    data: value_t;
    locked: boolean;
  end;

  data_lane_t: record
    valid: boolean;
    target: core_t;
    pass: boolean;             -- data from the passing core's write data, not the SRAM
    source: core_t;
  end;

  status_lane_t: record
    valid: boolean;
    target: core_t;
    err: boolean;
  end;

  response_t: record
    valid: boolean;
    data: value_t;
    err: boolean;
    lock: boolean;
  end;

var
  core: array[core_t] of core_state_t;

  slot: array[core_t] of slot_t;
  wdata: array[core_t] of value_t;   -- core-side write data registers
  rel_valid: boolean;
  rel_core: core_t;
  rel_age: age_t;              -- cycles the release has waited (ghost)
  slot_age: array[core_t] of age_t;  -- cycles a request has waited for the bank (ghost)
  first: array[contender_t] of array[contender_t] of boolean;
  own: array[core_t] of lock_t;
  hold_any: array[core_t] of boolean;

  write_b: sram_t;             -- write stage, cycle t+2
  sram_b: sram_t;              -- wrapper input registers, cycle t+2 (writes t+3)
  read_c: boolean;             -- macro output, cycle t+3
  data_c: value_t;
  rdata: value_t;              -- wrapper output register, cycle t+4
  mem: array[entry_t] of value_t;   -- a locked update writes the value read plus one

  data_b: data_lane_t;
  data_c_lane: data_lane_t;
  data_o: data_lane_t;
  status_b: status_lane_t;
  status_c: status_lane_t;
  status_o: status_lane_t;
  rsp: array[core_t] of response_t;

  next_core: core_t;
  oldest_core: core_t;
  cores_turn: boolean;


-- PACKET AGE
-- Packets go to the cores in turn and a core takes its next packet only after
-- its last one has drained, so the packets in flight are ordered by core,
-- starting from the core that takes the next packet. This is the order that
-- pkt_older gives on packet numbers less than 128 apart.
function older(a: core_t; b: core_t): boolean;
begin
  return (a + NUM_CORES - next_core) % NUM_CORES < (b + NUM_CORES - next_core) % NUM_CORES;
end;

function contender_core(i: contender_t): core_t;
begin
  if i = REL then
    return rel_core;
  else
    return i;
  end;
end;

function contender_valid(i: contender_t): boolean;
begin
  if i = REL then
    return rel_valid;
  else
    return slot[i].valid;
  end;
end;

-- Of two contenders that arrive together, the older packet goes first; a
-- release goes after its own core's request.
function goes_first(i: contender_t; j: contender_t): boolean;
begin
  if i < j then
    return !older(contender_core(j), contender_core(i));
  else
    return older(contender_core(i), contender_core(j));
  end;
end;

function beats(i: contender_t; j: contender_t): boolean;
begin
  return first[i][j];
end;

function referenced(c: core_t): boolean;
begin
  return (data_b.valid & data_b.pass & data_b.source = c) |
         (data_c_lane.valid & data_c_lane.pass & data_c_lane.source = c) |
         (data_o.valid & data_o.pass & data_o.source = c);
end;


-- CLEARING
procedure clear_data_lane(var lane: data_lane_t);
begin
  undefine lane;
  lane.valid := false;
end;

procedure clear_status_lane(var lane: status_lane_t);
begin
  undefine lane;
  lane.valid := false;
end;

procedure clear_slot(c: core_t);
begin
  undefine slot[c];
  slot[c].valid := false;
  slot[c].wait := false;
end;


-- BANK NODE, ONE CYCLE
-- Next-state values are built in these variables and copied at the end, so
-- that every register sees the values of the cycle before the edge. They are
-- undefined between cycles.
var
  n_slot: array[core_t] of slot_t;
  n_own: array[core_t] of lock_t;
  n_rel_valid: boolean;
  n_write_b: sram_t;
  n_sram_b: sram_t;
  n_data_b: data_lane_t;
  n_status_b: status_lane_t;

procedure hand_off(h: core_t; pass: boolean);
var found: boolean;
    w: core_t;
begin
  n_own[h].valid := false;
  undefine n_own[h].entry;
  found := false;
  for k: core_t do
    if slot[k].valid & slot[k].wait & slot[k].wait_for = h then
      if !found then
        found := true;
        w := k;
      elsif older(k, w) then
        w := k;
      end;
    end;
  end;
  if found then
    for k: core_t do
      if slot[k].valid & slot[k].wait & slot[k].entry = own[h].entry & k != w then
        assert !older(k, w) "waiter granted out of packet order";
      end;
    end;
    assert !own[w].valid "second lock for one core";
    n_own[w].valid := true;
    n_own[w].entry := own[h].entry;
    for k: core_t do
      if slot[k].valid & slot[k].wait & slot[k].wait_for = h & k != w then
        n_slot[k].wait_for := w;
      end;
    end;
    n_slot[w].valid := false;
    n_data_b.valid := true;
    n_data_b.target := w;
    n_data_b.pass := pass;
    if pass then
      n_data_b.source := h;
    end;
  end;
end;

procedure sram_read(e: entry_t);
begin
  assert !n_sram_b.valid "two SRAM accesses in one cycle";
  n_sram_b.valid := true;
  n_sram_b.we := false;
  n_sram_b.entry := e;
end;

-- A write goes to the SRAM one cycle after it wins, from the write stage.
procedure sram_write(e: entry_t; data: value_t; locked: boolean);
begin
  n_write_b.valid := true;
  n_write_b.we := true;
  n_write_b.entry := e;
  n_write_b.data := data;
  n_write_b.locked := locked;
end;

procedure status(c: core_t; err: boolean);
begin
  n_status_b.valid := true;
  n_status_b.target := c;
  n_status_b.err := err;
end;

procedure serve_slot(i: core_t);
var e: entry_t;
    same_own: boolean;
    locked_by: core_t;
    locked_other: boolean;
begin
  e := slot[i].entry;
  same_own := own[i].valid & own[i].entry = e;
  locked_other := false;
  for h: core_t do
    if h != i & own[h].valid & own[h].entry = e then
      locked_other := true;
      locked_by := h;
    end;
  end;
  n_slot[i].valid := false;

  switch slot[i].op
  case READ:
    sram_read(e);
    n_data_b.valid := true;
    n_data_b.target := i;
    n_data_b.pass := false;
  case LREAD:
    if (hold_any[i] | own[i].valid) & !same_own then
      status(i, true);
    elsif locked_other then
      n_slot[i].valid := true;
      n_slot[i].wait := true;
      n_slot[i].wait_for := locked_by;
    else
      assert same_own | !own[i].valid "second lock for one core";
      n_own[i].valid := true;
      n_own[i].entry := e;
      sram_read(e);
      n_data_b.valid := true;
      n_data_b.target := i;
      n_data_b.pass := false;
    end;
  case WRITE:
    sram_write(e, wdata[i], slot[i].locked);
    status(i, false);
  case UWRITE:
    sram_write(e, wdata[i], slot[i].locked);
    status(i, false);
    if same_own then
      hand_off(i, true);
    end;
  case UNLOCK:
    sram_read(e);
    status(i, false);
    if same_own then
      hand_off(i, false);
    end;
  end;
end;

procedure serve_release();
var r: core_t;
begin
  r := rel_core;
  n_rel_valid := false;
  if slot[r].valid then
    if !slot[r].wait then
      error "release served before its core's request";
    end;
    n_slot[r].valid := false;
  end;
  if own[r].valid then
    sram_read(own[r].entry);
    hand_off(r, false);
  end;
end;

procedure core_response(c: core_t);
var r: response_t;
begin
  r := rsp[c];
  if core[c].phase = DEAD then
    -- answer to a request in flight at the deadline
    return;
  end;
  if core[c].phase != RUN | !core[c].busy then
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

procedure clock();
var any: boolean;
    winner: contender_t;
    load: array[contender_t] of boolean;
    stays: array[contender_t] of boolean;
    nf: array[contender_t] of array[contender_t] of boolean;
    n_rdata: value_t;
    n_read_c: boolean;
    n_data_c: value_t;
    read_c_was: boolean;
begin
  -- core-side response registers (t+5) from the bank output (t+4)
  for c: core_t do
    if rsp[c].valid then
      core_response(c);
    end;
  end;
  for c: core_t do
    undefine rsp[c];
    rsp[c].valid := false;
    if data_o.valid & data_o.target = c then
      if status_o.valid & status_o.target = c then
        error "two responses to one core in one cycle";
      end;
      rsp[c].valid := true;
      if data_o.pass then
        rsp[c].data := wdata[data_o.source];
      else
        rsp[c].data := rdata;
      end;
      rsp[c].err := false;
      rsp[c].lock := hold_any[c];
    elsif status_o.valid & status_o.target = c then
      rsp[c].valid := true;
      rsp[c].data := 0;
      rsp[c].err := status_o.err;
      rsp[c].lock := hold_any[c];
    end;
  end;

  -- SRAM: access at the end of t+2, data in the output register in t+4
  undefine n_data_c;
  n_read_c := false;
  if sram_b.valid then
    if sram_b.we then
      if sram_b.locked then
        assert mem[sram_b.entry] + 1 = sram_b.data | mem[sram_b.entry] = sram_b.data + 1 "lost write";
      end;
      mem[sram_b.entry] := sram_b.data;
    else
      n_read_c := true;
      n_data_c := mem[sram_b.entry];
    end;
  end;
  undefine n_rdata;
  read_c_was := read_c;
  if read_c then
    n_rdata := data_c;
  end;

  -- arbitration and the lock table (t+1)
  n_slot := slot;
  n_own := own;
  n_rel_valid := rel_valid;
  undefine n_sram_b;
  n_sram_b.valid := false;
  undefine n_write_b;
  n_write_b.valid := false;
  clear_data_lane(n_data_b);
  clear_status_lane(n_status_b);

  -- The write stage holds the SRAM, and nobody wins in its cycle.
  if write_b.valid then
    n_sram_b := write_b;
  end;

  any := false;
  for i: contender_t do
    if !write_b.valid & contender_valid(i) & (i = REL | !slot[i].wait) then
      if !any then
        any := true;
        winner := i;
      elsif beats(i, winner) then
        winner := i;
      end;
    end;
  end;
  if any then
    for i: contender_t do
      if i != winner & contender_valid(i) & (i = REL | !slot[i].wait) then
        assert beats(winner, i) & !beats(i, winner) "arbitration order not total";
      end;
    end;
    if winner = REL then
      serve_release();
    else
      serve_slot(winner);
    end;
  end;

  -- response lanes move on
  data_o := data_c_lane;
  data_c_lane := data_b;
  data_b := n_data_b;
  status_o := status_c;
  status_c := status_b;
  status_b := n_status_b;
  sram_b := n_sram_b;
  write_b := n_write_b;
  read_c := n_read_c;
  if n_read_c then
    data_c := n_data_c;
  else
    undefine data_c;
  end;
  if read_c_was then
    rdata := n_rdata;
  else
    undefine rdata;
  end;

  -- lock summary lags the lock table by one cycle
  for c: core_t do
    hold_any[c] := own[c].valid;
  end;
  own := n_own;

  -- slots and the release register load from the ports
  for c: core_t do
    stays[c] := n_slot[c].valid;
    load[c] := core[c].req_valid;
    if load[c] then
      if n_slot[c].valid then
        error "second request from a core";
      end;
      if referenced(c) & (core[c].req_op = WRITE | core[c].req_op = UWRITE) then
        error "passed data overwritten";
      end;
    end;
  end;
  stays[REL] := n_rel_valid;
  load[REL] := false;
  for c: core_t do
    if core[c].rel_valid then
      if n_rel_valid then
        error "second release before the first was served";
      end;
      load[REL] := true;
      rel_core := c;
    end;
  end;
  if !n_rel_valid & !load[REL] then
    undefine rel_core;
  end;
  rel_valid := n_rel_valid | load[REL];

  for c: core_t do
    if load[c] then
      slot[c].valid := true;
      slot[c].wait := false;
      slot[c].op := core[c].req_op;
      slot[c].entry := core[c].req_entry;
      if core[c].req_op = WRITE | core[c].req_op = UWRITE then
        wdata[c] := core[c].req_data;
      end;
      slot[c].locked := core[c].req_locked;
      undefine slot[c].wait_for;
    else
      slot[c] := n_slot[c];
      if !slot[c].valid then
        clear_slot(c);
      end;
    end;
  end;

  -- Write data is kept while a write waits for the bank or a pass uses it.
  for c: core_t do
    if !referenced(c) & !(slot[c].valid & (slot[c].op = WRITE | slot[c].op = UWRITE)) then
      undefine wdata[c];
    end;
  end;

  -- Every contender is served within 2 * NUM_CORES cycles of its arrival:
  -- those that arrived earlier go first, each write among them holds the bank
  -- for one more cycle, and a core sends nothing new meanwhile.
  if rel_valid & !load[REL] then
    if rel_age = SERVICE then
      error "release not served in time";
    end;
    rel_age := rel_age + 1;
  elsif load[REL] then
    rel_age := 0;
  else
    undefine rel_age;
  end;
  for c: core_t do
    if load[c] then
      slot_age[c] := 0;
    elsif slot[c].valid & !slot[c].wait then
      if slot_age[c] = SERVICE then
        error "request not served in time";
      end;
      slot_age[c] := slot_age[c] + 1;
    else
      undefine slot_age[c];
    end;
  end;

  -- arrival order
  for i: contender_t do
    for j: contender_t do
      if i = j | !(stays[i] | load[i]) | !(stays[j] | load[j]) then
        nf[i][j] := false;
      elsif load[j] & !load[i] then
        nf[i][j] := true;
      elsif load[j] & load[i] then
        nf[i][j] := goes_first(i, j);
      elsif load[i] then
        nf[i][j] := false;
      else
        nf[i][j] := first[i][j];
      end;
    end;
  end;
  first := nf;

  undefine n_slot;
  undefine n_own;
  undefine n_rel_valid;
  undefine n_write_b;
  undefine n_sram_b;
  undefine n_data_b;
  undefine n_status_b;

  -- ports are pulses
  for c: core_t do
    core[c].req_valid := false;
    undefine core[c].req_op;
    undefine core[c].req_entry;
    undefine core[c].req_data;
    undefine core[c].req_locked;
    core[c].rel_valid := false;
  end;
end;


-- CORES
procedure send(c: core_t; op: op_t; e: entry_t);
begin
  core[c].busy := true;
  core[c].op := op;
  core[c].entry := e;
  core[c].req_valid := true;
  core[c].req_op := op;
  core[c].req_entry := e;
  core[c].req_locked := core[c].held & core[c].held_entry = e & (op = WRITE | op = UWRITE);
  if core[c].req_locked then
    core[c].req_data := (core[c].value + 1) % 2;
    if op = WRITE then
      core[c].value := core[c].req_data;
    end;
  end;
  if core[c].held & core[c].held_entry = e & (op = UWRITE | op = UNLOCK) then
    core[c].held := false;
    undefine core[c].held_entry;
    undefine core[c].value;
  end;
end;

function drained(c: core_t): boolean;
begin
  return !core[c].req_valid & !core[c].rel_valid & !slot[c].valid &
         !(rel_valid & rel_core = c) &
         !(data_b.valid & data_b.target = c) &
         !(data_c_lane.valid & data_c_lane.target = c) &
         !(data_o.valid & data_o.target = c) &
         !(status_b.valid & status_b.target = c) &
         !(status_c.valid & status_c.target = c) &
         !(status_o.valid & status_o.target = c) &
         !rsp[c].valid & !own[c].valid;
end;

-- A free core takes its next packet at once, in turn. Taking it later would
-- only add states in which the core idles.
procedure take_packet();
var c: core_t;
begin
  c := next_core;
  if core[c].phase = FREE then
    core[c].phase := RUN;
    next_core := (next_core + 1) % NUM_CORES;
  end;
end;

-- Choices: 0 nothing; 1 to 4 a request; 5 deadline.
-- Without a lock: 1 LREAD 0, 2 LREAD 1, 3 READ 0.
-- With the lock of e: 1 UWRITE e, 2 UNLOCK e, 3 WRITE e, 4 LREAD the other.
function choice_ok(c: core_t; k: choice_t): boolean;
begin
  switch k
  case 0:
    return true;
  case 1, 2, 3:
    return core[c].phase = RUN & !core[c].busy;
  case 4:
    return core[c].phase = RUN & !core[c].busy & core[c].held;
  case 5:
    -- Deadlines are a slot apart, and a release is served within
    -- 2 * NUM_CORES + 1 cycles, so two releases never meet at the bank node.
    return core[c].phase = RUN & c = oldest_core & !rel_valid &
           !core[0].rel_valid & !core[1].rel_valid & !core[2].rel_valid;
  end;
end;

procedure act(c: core_t; k: choice_t);
var e: entry_t;
begin
  if k >= 1 & k <= 4 & core[c].held then
    e := core[c].held_entry;
    switch k
    case 1: send(c, UWRITE, e);
    case 2: send(c, UNLOCK, e);
    case 3: send(c, WRITE, e);
    case 4: send(c, LREAD, (e + 1) % NUM_ENTRIES);
    end;
  else
    switch k
    case 0:
    case 1: send(c, LREAD, 0);
    case 2: send(c, LREAD, 1);
    case 3: send(c, READ, 0);
    case 5:
      core[c].phase := DEAD;
      core[c].busy := false;
      undefine core[c].op;
      undefine core[c].entry;
      core[c].held := false;
      undefine core[c].held_entry;
      undefine core[c].value;
      core[c].rel_valid := true;
      oldest_core := (oldest_core + 1) % NUM_CORES;
    end;
  end;
end;


-- START
startstate
begin
  undefine n_slot;
  undefine n_own;
  undefine n_rel_valid;
  undefine n_write_b;
  undefine n_sram_b;
  undefine n_data_b;
  undefine n_status_b;
  undefine core;
  undefine slot;
  undefine wdata;
  undefine own;
  undefine write_b;
  undefine sram_b;
  undefine data_b;
  undefine data_c_lane;
  undefine data_o;
  undefine status_b;
  undefine status_c;
  undefine status_o;
  undefine rsp;
  undefine rel_core;
  undefine rel_age;
  undefine slot_age;
  undefine data_c;
  undefine rdata;
  for c: core_t do
    core[c].phase := FREE;
    core[c].busy := false;
    core[c].held := false;
    core[c].req_valid := false;
    core[c].rel_valid := false;
    slot[c].valid := false;
    slot[c].wait := false;
    own[c].valid := false;
    hold_any[c] := false;
    rsp[c].valid := false;
  end;
  for i: contender_t do
    for j: contender_t do
      first[i][j] := false;
    end;
  end;
  rel_valid := false;
  write_b.valid := false;
  sram_b.valid := false;
  read_c := false;
  data_b.valid := false;
  data_c_lane.valid := false;
  data_o.valid := false;
  status_b.valid := false;
  status_c.valid := false;
  status_o.valid := false;
  for e: entry_t do
    mem[e] := 0;
  end;
  next_core := 0;
  oldest_core := 0;
  cores_turn := false;
end;


-- ONE CYCLE
-- A cycle is two steps: the clock edge, in which the cores also see this
-- cycle's responses, and then the cores drive the next cycle's ports.
rule "clock edge"
  !cores_turn
==>
begin
  clock();
  cores_turn := true;
end;

ruleset k0: choice_t; k1: choice_t; k2: choice_t do
  rule "cores drive their ports"
    cores_turn & choice_ok(0, k0) & choice_ok(1, k1) & choice_ok(2, k2)
  ==>
  begin
    act(0, k0);
    act(1, k1);
    act(2, k2);
    for c: core_t do
      if core[c].phase = DEAD & drained(c) then
        core[c].phase := FREE;
      end;
    end;
    take_packet();
    cores_turn := false;
  end;
end;


-- PROPERTIES
invariant "mutual exclusion"
  forall a: core_t do
    forall b: core_t do
      (a != b & core[a].phase = RUN & core[b].phase = RUN &
       core[a].held & core[b].held) -> core[a].held_entry != core[b].held_entry
    end
  end;

invariant "one owner per entry"
  forall a: core_t do
    forall b: core_t do
      (a != b & own[a].valid & own[b].valid) -> own[a].entry != own[b].entry
    end
  end;

invariant "core view of a lock matches the lock table"
  forall c: core_t do
    (core[c].phase = RUN & core[c].held) ->
      (own[c].valid & own[c].entry = core[c].held_entry)
  end;

invariant "a waiter waits for the entry's holder"
  forall c: core_t do
    (slot[c].valid & slot[c].wait) ->
      (slot[c].wait_for != c & own[slot[c].wait_for].valid &
       own[slot[c].wait_for].entry = slot[c].entry)
  end;

invariant "a waiter holds no lock"
  forall c: core_t do
    (slot[c].valid & slot[c].wait) -> !own[c].valid
  end;

invariant "nothing left after the release"
  forall c: core_t do
    (core[c].phase = DEAD & !core[c].rel_valid & !(rel_valid & rel_core = c)) ->
      (!own[c].valid & !slot[c].valid)
  end;

