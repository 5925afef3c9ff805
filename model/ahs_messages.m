-- message protocol of the hazard scoreboard, each unit step atomic and
-- every return path an unordered message with any delay

const
  LINES: 2;
  PARTS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  LKQ_DEPTH: 1;
  QUEUE: 2;
  MESH_DEPTH: 1;
  MESSAGES: 3;
  SENDS: 3;
  SEEDS: 1;

  -- false gives the completion check as first written, which misses a
  -- stale completion captured in the cycle its tag is issued
  CPL_CHECK_AT_CAPTURE: true;

type
  line_t: 0..LINES-1;
  part_t: 0..PARTS-1;
  chan_t: 0..1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  lkq_t: 0..LKQ_DEPTH-1;
  qidx_t: 0..QUEUE-1;
  id_t: scalarset(MESSAGES);
  seed_t: 0..SEEDS-1;
  mask_t: 1..3;

  message_t: record
    id: id_t;
    line: line_t;
    source: part_t;
  end;

  slot_state_t: enum { slot_free, slot_wait, slot_ready };

  staging_slot_t: record
    state: slot_state_t;
    msg: message_t;
    owner: part_t;
    bank: part_t;
    entry: entry_t;
  end;

  lookup_t: record
    line: line_t;
    home: part_t;
    slot: slot_t;
    id: id_t;
  end;

  table_entry_t: record
    valid: boolean;
    line: line_t;
    owner: part_t;
    count: 0..SENDS;
  end;

  transfer_t: record
    valid: boolean;
    msg: message_t;
    home: part_t;
    bank: part_t;
    entry: entry_t;
  end;

  queue_entry_t: record
    valid: boolean;
    msg: message_t;
    bank: part_t;
    entry: entry_t;
    next: qidx_t;
    has_next: boolean;
    tail: boolean;
    in_service: boolean;
  end;

  tracker_t: record
    live: boolean;
    msg: message_t;
    chan: chan_t;
    home: part_t;
    tagged: boolean;
    bank: part_t;
    entry: entry_t;
    issued: boolean;
    at_engine: boolean;
  end;

var
  -- mesh receive
  mesh_count: array [chan_t] of 0..MESH_DEPTH;
  mesh_buffer: array [chan_t] of array [0..MESH_DEPTH-1] of message_t;

  -- dispatcher
  seed: seed_t;
  mask: mask_t;
  pending: boolean;
  next_seed: seed_t;
  next_mask: mask_t;
  slot_credit: array [part_t] of array [slot_t] of boolean;
  fifo_credit: array [part_t] of 0..LKQ_DEPTH;
  entry_credit: array [part_t] of 0..ENTRIES;

  -- entry credits, queue credits and releases on their way
  entry_return: array [part_t] of 0..ENTRIES;
  queue_return: array [part_t] of 0..QUEUE;
  release: array [part_t] of array [entry_t] of 0..SENDS;

  -- table banks
  fifo_count: array [part_t] of 0..LKQ_DEPTH;
  fifo: array [part_t] of array [lkq_t] of lookup_t;
  table: array [part_t] of array [entry_t] of table_entry_t;

  -- homes
  staging: array [part_t] of array [slot_t] of staging_slot_t;
  age_count: array [part_t] of 0..SLOTS;
  age: array [part_t] of array [slot_t] of slot_t;
  request_valid: array [part_t] of boolean;
  request_slot: array [part_t] of slot_t;

  -- migration crossbar
  queue_credit: array [part_t] of 0..QUEUE;
  mig_in: array [part_t] of transfer_t;

  -- wait queues and engines
  queue: array [part_t] of array [qidx_t] of queue_entry_t;
  ready_count: array [part_t] of 0..QUEUE;
  ready: array [part_t] of array [qidx_t] of qidx_t;
  held: array [part_t] of array [qidx_t] of boolean;
  cpl_valid: array [part_t] of boolean;
  cpl_tag: array [part_t] of qidx_t;
  cpl_in_service: array [part_t] of boolean;
  cpl_held: array [part_t] of boolean;
  cpl_error: array [part_t] of boolean;

  -- environment budget and checker
  sent: 0..SENDS;
  imaged: boolean;
  tracker: array [id_t] of tracker_t;
  lookup_before: array [id_t] of array [id_t] of boolean;
  channel_before: array [id_t] of array [id_t] of boolean;

-- hashes

function bank_of(line: line_t; s: seed_t): part_t;
begin
  if s = 0 then
    return 0;
  else
    return line;
  end;
end;

function enabled(p: part_t; m: mask_t): boolean;
begin
  if p = 0 then
    return m != 2;
  else
    return m != 1;
  end;
end;

function home_of(source: part_t; s: seed_t; m: mask_t): part_t;
var raw: part_t;
begin
  raw := source;
  if enabled(raw, m) then
    return raw;
  else
    return 1 - raw;
  end;
end;

function all_credits_home(): boolean;
begin
  return forall p: part_t do
           fifo_credit[p] = LKQ_DEPTH & entry_credit[p] = ENTRIES
           & queue_credit[p] = QUEUE
           & (forall s: slot_t do slot_credit[p][s] endforall)
         endforall;
end;

function holders(b: part_t; e: entry_t): 0..SENDS;
var n: 0..SENDS;
begin
  n := 0;
  for i: id_t do
    if tracker[i].live then
      if tracker[i].tagged & tracker[i].bank = b & tracker[i].entry = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function valid_entries(b: part_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if table[b][e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function queued(o: part_t): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for t: qidx_t do
    if queue[o][t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- mesh stop

ruleset c: chan_t; i: id_t; l: line_t; s: part_t do
  rule "accept"
    mesh_count[c] < MESH_DEPTH & !tracker[i].live & sent < SENDS
  ==>
  begin
    sent := sent + 1;
    mesh_buffer[c][mesh_count[c]].id := i;
    mesh_buffer[c][mesh_count[c]].line := l;
    mesh_buffer[c][mesh_count[c]].source := s;
    mesh_count[c] := mesh_count[c] + 1;

    -- checker
    for j: id_t do
      if tracker[j].live & tracker[j].chan = c & !tracker[j].tagged then
        channel_before[j][i] := true;
      end;
    end;
    tracker[i].live := true;
    tracker[i].msg := mesh_buffer[c][mesh_count[c] - 1];
    tracker[i].chan := c;
    tracker[i].tagged := false;
    tracker[i].issued := false;
    tracker[i].at_engine := false;
  end;
end;

-- dispatcher

ruleset c: chan_t do
  rule "dispatch"
    mesh_count[c] > 0 & !pending
    & exists s: slot_t do
        slot_credit[home_of(mesh_buffer[c][0].source, seed, mask)][s]
      endexists
    & fifo_credit[bank_of(mesh_buffer[c][0].line, seed)] > 0
    & entry_credit[bank_of(mesh_buffer[c][0].line, seed)] > 0
  ==>
  var m: message_t;
      h: part_t;
      b: part_t;
      s: slot_t;
      found: boolean;
  begin
    m := mesh_buffer[c][0];
    h := home_of(m.source, seed, mask);
    b := bank_of(m.line, seed);

    found := false;
    for k: slot_t do
      if !found & slot_credit[h][k] then
        s := k;
        found := true;
      end;
    end;

    -- slot write, which reaches the home ahead of any lookup result
    slot_credit[h][s] := false;
    if staging[h][s].state != slot_free then
      error "dispatch to a slot that is not free";
    end;
    staging[h][s].state := slot_wait;
    staging[h][s].msg := m;

    -- lookup
    fifo_credit[b] := fifo_credit[b] - 1;
    entry_credit[b] := entry_credit[b] - 1;
    if fifo_count[b] = LKQ_DEPTH then
      error "lookup into a full bank FIFO";
    end;
    fifo[b][fifo_count[b]].line := m.line;
    fifo[b][fifo_count[b]].home := h;
    fifo[b][fifo_count[b]].slot := s;
    fifo[b][fifo_count[b]].id := m.id;
    fifo_count[b] := fifo_count[b] + 1;

    -- mesh buffer pop and credit
    for k: 0..MESH_DEPTH-1 do
      if k + 1 < mesh_count[c] then
        mesh_buffer[c][k] := mesh_buffer[c][k + 1];
      end;
    end;
    mesh_count[c] := mesh_count[c] - 1;
    undefine mesh_buffer[c][mesh_count[c]];

    tracker[m.id].home := h;
  end;
end;

-- table bank

ruleset b: part_t do
  rule "lookup"
    fifo_count[b] > 0
  ==>
  var q: lookup_t;
      e: entry_t;
      hit: boolean;
      found: boolean;
      owner: part_t;
  begin
    q := fifo[b][0];

    -- compare
    hit := false;
    for k: entry_t do
      if table[b][k].valid & table[b][k].line = q.line then
        if hit then
          error "two entries hold one line";
        end;
        hit := true;
        e := k;
      end;
    end;

    -- hit, or allocate on a miss
    if hit then
      table[b][e].count := table[b][e].count + 1;
      if entry_return[b] = ENTRIES then
        error "entry credit return overflows";
      end;
      entry_return[b] := entry_return[b] + 1;
    else
      found := false;
      for k: entry_t do
        if !found & !table[b][k].valid then
          e := k;
          found := true;
        end;
      end;
      if !found then
        error "miss finds no free entry";
      end;
      table[b][e].valid := true;
      table[b][e].line := q.line;
      table[b][e].owner := q.home;
      table[b][e].count := 1;
    end;
    owner := table[b][e].owner;

    -- FIFO pop
    for k: lkq_t do
      if k + 1 < fifo_count[b] then
        fifo[b][k] := fifo[b][k + 1];
      end;
    end;
    fifo_count[b] := fifo_count[b] - 1;
    undefine fifo[b][fifo_count[b]];
    if fifo_credit[b] = LKQ_DEPTH then
      error "FIFO credit overflows";
    end;
    fifo_credit[b] := fifo_credit[b] + 1;

    -- result to the home
    if staging[q.home][q.slot].state != slot_wait then
      error "lookup result for a slot that is not waiting";
    end;
    if staging[q.home][q.slot].msg.id != q.id then
      error "lookup result for another message";
    end;
    staging[q.home][q.slot].state := slot_ready;
    staging[q.home][q.slot].owner := owner;
    staging[q.home][q.slot].bank := b;
    staging[q.home][q.slot].entry := e;
    age[q.home][age_count[q.home]] := q.slot;
    age_count[q.home] := age_count[q.home] + 1;

    -- checker
    for j: id_t do
      if tracker[j].live & tracker[j].tagged & !tracker[j].issued
         & tracker[j].msg.line = q.line & tracker[j].home = q.home then
        lookup_before[j][q.id] := true;
      end;
      if channel_before[j][q.id] & tracker[j].live & !tracker[j].tagged
         & bank_of(tracker[j].msg.line, seed) = b then
        error "lookups of one channel out of acceptance order";
      end;
    end;
    for j: id_t do
      channel_before[q.id][j] := false;
    end;
    tracker[q.id].tagged := true;
    tracker[q.id].bank := b;
    tracker[q.id].entry := e;
  end;
end;

ruleset b: part_t; e: entry_t do
  rule "release"
    release[b][e] > 0
  ==>
  begin
    release[b][e] := release[b][e] - 1;
    if !table[b][e].valid | table[b][e].count = 0 then
      error "release for an entry that no message holds";
    end;
    table[b][e].count := table[b][e].count - 1;
    if table[b][e].count = 0 then
      undefine table[b][e];
      table[b][e].valid := false;
      if entry_return[b] = ENTRIES then
        error "entry credit return overflows";
      end;
      entry_return[b] := entry_return[b] + 1;
    end;
  end;
end;

-- home staging

ruleset h: part_t do
  rule "request"
    !request_valid[h]
    & exists k: slot_t do
        k < age_count[h] & queue_credit[staging[h][age[h][k]].owner] > 0
      endexists
  ==>
  var found: boolean;
  begin
    found := false;
    for k: slot_t do
      if !found & k < age_count[h] then
        if queue_credit[staging[h][age[h][k]].owner] > 0 then
          request_slot[h] := age[h][k];
          request_valid[h] := true;
          found := true;
        end;
      end;
    end;
  end;

  rule "withdraw"
    request_valid[h] & queue_credit[staging[h][request_slot[h]].owner] = 0
  ==>
  begin
    request_valid[h] := false;
    undefine request_slot[h];
  end;
end;

-- migration crossbar

ruleset o: part_t; h: part_t do
  rule "grant"
    request_valid[h] & staging[h][request_slot[h]].owner = o
    & queue_credit[o] > 0 & !mig_in[o].valid
  ==>
  var s: slot_t;
      position: slot_t;
  begin
    s := request_slot[h];
    queue_credit[o] := queue_credit[o] - 1;
    mig_in[o].valid := true;
    mig_in[o].msg := staging[h][s].msg;
    mig_in[o].home := h;
    mig_in[o].bank := staging[h][s].bank;
    mig_in[o].entry := staging[h][s].entry;

    -- slot freed at the grant
    for k: slot_t do
      if k < age_count[h] & age[h][k] = s then
        position := k;
      end;
    end;
    for k: slot_t do
      if k >= position & k + 1 < age_count[h] then
        age[h][k] := age[h][k + 1];
      end;
    end;
    age_count[h] := age_count[h] - 1;
    undefine age[h][age_count[h]];
    undefine staging[h][s];
    staging[h][s].state := slot_free;
    request_valid[h] := false;
    undefine request_slot[h];
    if slot_credit[h][s] then
      error "slot returned twice";
    end;
    slot_credit[h][s] := true;
  end;
end;

-- wait queue

ruleset o: part_t do
  rule "append"
    mig_in[o].valid
  ==>
  var t: qidx_t;
      tail: qidx_t;
      found: boolean;
      linked: boolean;
      m: transfer_t;
  begin
    m := mig_in[o];
    undefine mig_in[o];
    mig_in[o].valid := false;

    -- ownership
    if !table[m.bank][m.entry].valid | table[m.bank][m.entry].line != m.msg.line then
      error "message arrives for an entry that does not hold its line";
    end;
    if table[m.bank][m.entry].owner != o then
      error "message arrives at a queue that does not own its line";
    end;

    found := false;
    for k: qidx_t do
      if !found & !queue[o][k].valid then
        t := k;
        found := true;
      end;
    end;
    if !found then
      error "message arrives at a full queue";
    end;

    -- chain append
    linked := false;
    for k: qidx_t do
      if queue[o][k].valid & queue[o][k].tail
         & queue[o][k].bank = m.bank & queue[o][k].entry = m.entry then
        if linked then
          error "two tails for one line";
        end;
        queue[o][k].next := t;
        queue[o][k].has_next := true;
        queue[o][k].tail := false;
        linked := true;
      end;
    end;
    queue[o][t].valid := true;
    queue[o][t].msg := m.msg;
    queue[o][t].bank := m.bank;
    queue[o][t].entry := m.entry;
    queue[o][t].has_next := false;
    queue[o][t].tail := true;
    queue[o][t].in_service := false;
    if !linked then
      ready[o][ready_count[o]] := t;
      ready_count[o] := ready_count[o] + 1;
    end;
  end;

  rule "issue"
    ready_count[o] > 0
  ==>
  var t: qidx_t;
      m: message_t;
  begin
    t := ready[o][0];
    for k: qidx_t do
      if k + 1 < ready_count[o] then
        ready[o][k] := ready[o][k + 1];
      end;
    end;
    ready_count[o] := ready_count[o] - 1;
    undefine ready[o][ready_count[o]];
    queue[o][t].in_service := true;
    held[o][t] := true;
    m := queue[o][t].msg;

    -- checker
    if !tracker[m.id].live | tracker[m.id].issued then
      error "message issued twice";
    end;
    if tracker[m.id].msg != m then
      error "message changed on its way";
    end;
    for j: id_t do
      if lookup_before[j][m.id] then
        error "same-line messages of one home out of lookup order";
      end;
      if tracker[j].live & tracker[j].at_engine & tracker[j].msg.line = m.line then
        error "two messages of one line at their engines";
      end;
    end;
    for j: id_t do
      lookup_before[m.id][j] := false;
    end;
    tracker[m.id].issued := true;
    tracker[m.id].at_engine := true;
  end;
end;

-- engines

ruleset o: part_t; t: qidx_t do
  rule "complete"
    held[o][t] & !cpl_valid[o]
  ==>
  begin
    held[o][t] := false;
    cpl_valid[o] := true;
    cpl_tag[o] := t;
    cpl_in_service[o] := queue[o][t].valid & queue[o][t].in_service;
    cpl_held[o] := true;
    tracker[queue[o][t].msg.id].at_engine := false;
  end;

  -- one stale completion per engine is enough to reach every window
  rule "bad completion"
    !held[o][t] & !cpl_valid[o] & !cpl_error[o]
  ==>
  begin
    cpl_valid[o] := true;
    cpl_tag[o] := t;
    cpl_in_service[o] := queue[o][t].valid & queue[o][t].in_service;
    cpl_held[o] := false;
  end;
end;

ruleset o: part_t do
  rule "completion"
    cpl_valid[o]
  ==>
  var t: qidx_t;
      i: id_t;
      good: boolean;
  begin
    t := cpl_tag[o];
    good := queue[o][t].valid & queue[o][t].in_service
            & (cpl_in_service[o] | !CPL_CHECK_AT_CAPTURE);
    if good & !cpl_held[o] then
      error "stale completion frees a message that its engine holds";
    end;
    if !good & cpl_held[o] then
      error "completion of an issued message is dropped";
    end;
    cpl_valid[o] := false;
    undefine cpl_tag[o];
    undefine cpl_in_service[o];
    undefine cpl_held[o];

    if good then
      if queue[o][t].has_next then
        ready[o][ready_count[o]] := queue[o][t].next;
        ready_count[o] := ready_count[o] + 1;
      end;
      release[queue[o][t].bank][queue[o][t].entry] :=
        release[queue[o][t].bank][queue[o][t].entry] + 1;
      queue_return[o] := queue_return[o] + 1;

      -- checker
      i := queue[o][t].msg.id;
      undefine tracker[i];
      tracker[i].live := false;
      for j: id_t do
        lookup_before[i][j] := false;
        lookup_before[j][i] := false;
        channel_before[i][j] := false;
        channel_before[j][i] := false;
      end;

      undefine queue[o][t];
      queue[o][t].valid := false;
    else
      cpl_error[o] := true;
    end;
  end;
end;

-- credit returns

ruleset b: part_t do
  rule "entry credit"
    entry_return[b] > 0
  ==>
  begin
    entry_return[b] := entry_return[b] - 1;
    if entry_credit[b] = ENTRIES then
      error "entry credit overflows";
    end;
    entry_credit[b] := entry_credit[b] + 1;
  end;
end;

ruleset o: part_t do
  rule "queue credit"
    queue_return[o] > 0
  ==>
  begin
    queue_return[o] := queue_return[o] - 1;
    if queue_credit[o] = QUEUE then
      error "queue credit overflows";
    end;
    queue_credit[o] := queue_credit[o] + 1;
  end;
end;

-- seed and enable image

-- engine 1 alone stands for every mask with a disabled engine
ruleset s: seed_t; m: mask_t do
  rule "image"
    !pending & !imaged & (s != seed | m != mask) & m != 2
  ==>
  begin
    imaged := true;
    pending := true;
    next_seed := s;
    next_mask := m;
  end;
end;

rule "apply"
  pending & all_credits_home()
==>
begin
  seed := next_seed;
  mask := next_mask;
  pending := false;
  undefine next_seed;
  undefine next_mask;
end;

startstate
begin
  undefine mesh_buffer;
  undefine fifo;
  undefine table;
  undefine staging;
  undefine age;
  undefine request_slot;
  undefine mig_in;
  undefine queue;
  undefine ready;
  undefine cpl_tag;
  undefine cpl_in_service;
  undefine cpl_held;
  undefine tracker;
  undefine next_seed;
  undefine next_mask;

  sent := 0;
  imaged := false;
  seed := 0;
  mask := 3;
  pending := false;
  for c: chan_t do
    mesh_count[c] := 0;
  end;
  for p: part_t do
    fifo_credit[p] := LKQ_DEPTH;
    entry_credit[p] := ENTRIES;
    queue_credit[p] := QUEUE;
    entry_return[p] := 0;
    queue_return[p] := 0;
    fifo_count[p] := 0;
    age_count[p] := 0;
    request_valid[p] := false;
    mig_in[p].valid := false;
    ready_count[p] := 0;
    cpl_valid[p] := false;
    cpl_error[p] := false;
    for s: slot_t do
      slot_credit[p][s] := true;
      staging[p][s].state := slot_free;
    end;
    for e: entry_t do
      table[p][e].valid := false;
      release[p][e] := 0;
    end;
    for t: qidx_t do
      queue[p][t].valid := false;
      held[p][t] := false;
    end;
  end;
  for i: id_t do
    tracker[i].live := false;
    for j: id_t do
      lookup_before[i][j] := false;
      channel_before[i][j] := false;
    end;
  end;
end;

-- ownership

invariant "a line has at most one entry"
  forall l: line_t do
    forall b1: part_t do forall e1: entry_t do
      forall b2: part_t do forall e2: entry_t do
        (table[b1][e1].valid & table[b2][e2].valid
         & table[b1][e1].line = l & table[b2][e2].line = l)
        -> (b1 = b2 & e1 = e2)
      endforall endforall
    endforall endforall
  endforall;

invariant "lines are owned by enabled engines"
  forall b: part_t do forall e: entry_t do
    table[b][e].valid -> enabled(table[b][e].owner, mask)
  endforall endforall;

invariant "queued messages sit at their owner"
  forall o: part_t do forall t: qidx_t do
    queue[o][t].valid ->
      (table[queue[o][t].bank][queue[o][t].entry].valid
       & table[queue[o][t].bank][queue[o][t].entry].line = queue[o][t].msg.line
       & table[queue[o][t].bank][queue[o][t].entry].owner = o)
  endforall endforall;

-- counts and credits

invariant "entry count equals its messages"
  forall b: part_t do forall e: entry_t do
    (table[b][e].valid ->
       table[b][e].count = release[b][e]
         + holders(b, e))
    & (!table[b][e].valid -> release[b][e] = 0)
  endforall endforall;

invariant "entry credits are conserved"
  forall b: part_t do
    entry_credit[b] + entry_return[b] + fifo_count[b]
      + valid_entries(b) = ENTRIES
  endforall;

invariant "queue credits are conserved"
  forall o: part_t do
    queue_credit[o] + queue_return[o] + (mig_in[o].valid ? 1 : 0)
      + queued(o) = QUEUE
  endforall;

invariant "slot credits are conserved"
  forall h: part_t do forall s: slot_t do
    slot_credit[h][s] = (staging[h][s].state = slot_free)
  endforall endforall;

-- deadlock freedom: with a finite budget every run ends, and the verifier
-- (stuck detection) reports any end state that is not drained

rule "drained"
  (forall i: id_t do !tracker[i].live endforall) & !pending
==>
begin
end;
