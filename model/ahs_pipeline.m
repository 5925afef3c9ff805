-- pipeline of the hazard scoreboard, one rule per core_clk cycle; every
-- register reads the state before the edge (o) and writes the state after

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
  SEEDS: 2;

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
  id_t: 0..MESSAGES-1;
  seed_t: 0..SEEDS-1;

  message_t: record
    id: id_t;
    line: line_t;
    source: part_t;
  end;

  mesh_register_t: record
    valid: boolean;
    msg: message_t;
  end;

  dispatch_lane_t: record
    valid: boolean;
    home: part_t;
    slot: slot_t;
    msg: message_t;
  end;

  lookup_t: record
    valid: boolean;
    bank: part_t;
    line: line_t;
    home: part_t;
    slot: slot_t;
    id: id_t;
  end;

  slot_state_t: enum { slot_free, slot_wait, slot_ready };

  staging_slot_t: record
    state: slot_state_t;
    msg: message_t;
    owner: part_t;
    bank: part_t;
    entry: entry_t;
  end;

  table_entry_t: record
    valid: boolean;
    line: line_t;
    owner: part_t;
    count: 0..MESSAGES+PARTS;
  end;

  result_t: record
    valid: boolean;
    home: part_t;
    slot: slot_t;
    owner: part_t;
    entry: entry_t;
    id: id_t;
  end;

  request_t: record
    valid: boolean;
    slot: slot_t;
  end;

  free_t: record
    valid: boolean;
    slot: slot_t;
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

  tag_register_t: record
    valid: boolean;
    tag: qidx_t;
  end;

  completion_t: record
    valid: boolean;
    tag: qidx_t;
    in_service: boolean;
    held: boolean;
  end;

  release_t: record
    valid: boolean;
    bank: part_t;
    entry: entry_t;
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

  state_t: record
    -- mesh stop and receive
    mesh_credit: array [chan_t] of 0..MESH_DEPTH;
    mesh_in: array [chan_t] of mesh_register_t;
    mesh_buffer: array [chan_t] of mesh_register_t;
    credit_pulse: array [chan_t] of boolean;

    -- dispatcher
    seed: seed_t;
    pending: boolean;
    next_seed: seed_t;
    slot_map: array [part_t] of array [slot_t] of boolean;
    fifo_credit: array [part_t] of 0..LKQ_DEPTH;
    entry_credit: array [part_t] of 0..ENTRIES;
    priority: chan_t;
    dispatch: array [chan_t] of dispatch_lane_t;
    lookup: array [chan_t] of lookup_t;

    -- table banks
    fifo_count: array [part_t] of 0..LKQ_DEPTH;
    fifo: array [part_t] of array [lkq_t] of lookup_t;
    table: array [part_t] of array [entry_t] of table_entry_t;
    result: array [part_t] of result_t;
    pop: array [part_t] of boolean;
    entry_return: array [part_t] of 0..ENTRIES+1;

    -- homes
    to_home: array [part_t] of array [part_t] of result_t;
    staging: array [part_t] of array [slot_t] of staging_slot_t;
    age_count: array [part_t] of 0..SLOTS;
    age: array [part_t] of array [slot_t] of slot_t;
    request: array [part_t] of request_t;
    slot_free: array [part_t] of free_t;

    -- migration crossbar
    queue_credit: array [part_t] of 0..QUEUE;
    space: array [part_t] of boolean;
    pointer: array [part_t] of part_t;
    mig_in: array [part_t] of transfer_t;

    -- wait queues
    queue: array [part_t] of array [qidx_t] of queue_entry_t;
    ready_count: array [part_t] of 0..QUEUE;
    ready: array [part_t] of array [qidx_t] of qidx_t;
    read: array [part_t] of tag_register_t;
    issue: array [part_t] of tag_register_t;
    cpl: array [part_t] of completion_t;
    release: array [part_t] of release_t;
    queue_return: array [part_t] of boolean;
    cpl_error: array [part_t] of boolean;

    -- environment budget, engines and checker
    sent: 0..SENDS;
    imaged: boolean;
    drained: boolean;
    held: array [part_t] of array [qidx_t] of boolean;
    tracker: array [id_t] of tracker_t;
    lookup_before: array [id_t] of array [id_t] of boolean;
    channel_before: array [id_t] of array [id_t] of boolean;
    lost: array [chan_t] of 0..2;
  end;

var
  S: state_t;

-- hashes

function bank_of(line: line_t; s: seed_t): part_t;
begin
  if s = 0 then
    return line;
  else
    return 0;
  end;
end;

function home_of(source: part_t): part_t;
begin
  return source;
end;

function free_slots(var x: state_t; h: part_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if x.slot_map[h][s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function all_credits_home(var x: state_t): boolean;
begin
  return forall p: part_t do
           free_slots(x, p) = SLOTS & x.fifo_credit[p] = LKQ_DEPTH
           & x.entry_credit[p] = ENTRIES & x.queue_credit[p] = QUEUE
         endforall;
end;

function block_empty(var x: state_t): boolean;
begin
  return forall p: part_t do
           (forall e: entry_t do !x.table[p][e].valid endforall)
           & x.fifo_count[p] = 0 & !x.result[p].valid
           & !x.mig_in[p].valid & !x.request[p].valid
           & (forall t: qidx_t do !x.queue[p][t].valid endforall)
         endforall
         & forall c: chan_t do !x.lookup[c].valid & !x.dispatch[c].valid endforall;
end;

-- one cycle

-- to keep the run short, both engines hold issue_ready high, only engine 0
-- sends stale completions, the image comes in a cycle without a message, and
-- channel 1 sends line l only with source l (send1 = 1 + l); completions may
-- still wait at will
ruleset send0: 0..4; send1: 0..2;
        done0: 0..QUEUE; done1: 0..QUEUE; image: boolean do
  rule "cycle"
    (send0 = 0 | S.mesh_credit[0] > 0)
    & (send1 = 0 | S.mesh_credit[1] > 0)
    & S.sent + (send0 = 0 ? 0 : 1) + (send1 = 0 ? 0 : 1) <= SENDS
    & (done0 = 0 | S.held[0][done0 - 1] | !S.cpl_error[0])
    & (done1 = 0 | S.held[1][done1 - 1])
    & (!image | (!S.pending & !S.imaged & send0 = 0 & send1 = 0))
  ==>
  var o: state_t;
      send: array [chan_t] of 0..4;
      ready_in: array [part_t] of boolean;
      done_in: array [part_t] of 0..QUEUE;
      handshake: array [part_t] of boolean;
      frees: array [part_t] of boolean;
      freed: array [part_t] of qidx_t;
      wake: array [part_t] of boolean;
      woken: array [part_t] of qidx_t;
      granted: array [part_t] of boolean;
      good: boolean;
      t: qidx_t;
      n: qidx_t;
      found: boolean;
      linked: boolean;
      arrival_ready: boolean;
      moves: boolean;
      popped: boolean;
      h: part_t;
      b: part_t;
      e: entry_t;
      s: slot_t;
      k: 0..SLOTS;
      i: id_t;
      m: message_t;
      hit: boolean;
      release_hit: array [entry_t] of boolean;
      count: 0..MESSAGES+PARTS+1;
      returned: 0..ENTRIES+1;
      taken_slot: slot_t;
      head: array [chan_t] of mesh_register_t;
      head_home: array [chan_t] of part_t;
      head_bank: array [chan_t] of part_t;
      alone: array [chan_t] of boolean;
      go: array [chan_t] of boolean;
      winner: chan_t;
  begin
    o := S;
    send[0] := send0;
    send[1] := (send1 = 2 ? 4 : send1);
    ready_in[0] := true;
    ready_in[1] := true;
    done_in[0] := done0;
    done_in[1] := done1;

    -- engine issue handshake
    for q: part_t do
      handshake[q] := o.issue[q].valid & ready_in[q];
      if handshake[q] then
        t := o.issue[q].tag;
        S.queue[q][t].in_service := true;
        S.held[q][t] := true;
        m := o.queue[q][t].msg;
        if !S.tracker[m.id].live | S.tracker[m.id].issued then
          error "message issued twice";
        end;
        if S.tracker[m.id].msg != m then
          error "message changed on its way";
        end;
        for j: id_t do
          if S.lookup_before[j][m.id] then
            error "same-line messages of one home out of lookup order";
          end;
          if S.tracker[j].live & S.tracker[j].at_engine & S.tracker[j].msg.line = m.line then
            error "two messages of one line at their engines";
          end;
        end;
        for j: id_t do
          S.lookup_before[m.id][j] := false;
        end;
        S.tracker[m.id].issued := true;
        S.tracker[m.id].at_engine := true;
      end;
    end;

    -- completion processing
    for q: part_t do
      frees[q] := false;
      wake[q] := false;
      undefine S.release[q];
      S.release[q].valid := false;
      S.queue_return[q] := false;
      if o.cpl[q].valid then
        t := o.cpl[q].tag;
        good := o.queue[q][t].valid & o.queue[q][t].in_service
                & (o.cpl[q].in_service | !CPL_CHECK_AT_CAPTURE);
        if good & !o.cpl[q].held then
          error "stale completion frees a message that its engine holds";
        end;
        if !good & o.cpl[q].held then
          error "completion of an issued message is dropped";
        end;
        if good then
          frees[q] := true;
          freed[q] := t;
          if o.queue[q][t].has_next then
            wake[q] := true;
            woken[q] := o.queue[q][t].next;
          end;
          S.release[q].valid := true;
          S.release[q].bank := o.queue[q][t].bank;
          S.release[q].entry := o.queue[q][t].entry;
          S.queue_return[q] := true;
          i := o.queue[q][t].msg.id;
          undefine S.tracker[i];
          S.tracker[i].live := false;
          for j: id_t do
            S.lookup_before[i][j] := false;
            S.lookup_before[j][i] := false;
            S.channel_before[i][j] := false;
            S.channel_before[j][i] := false;
          end;
          undefine S.queue[q][t];
          S.queue[q][t].valid := false;
        else
          S.cpl_error[q] := true;
        end;
      end;
    end;

    -- completion capture
    for q: part_t do
      undefine S.cpl[q];
      S.cpl[q].valid := false;
      if done_in[q] != 0 then
        t := done_in[q] - 1;
        S.cpl[q].valid := true;
        S.cpl[q].tag := t;
        S.cpl[q].in_service := o.queue[q][t].valid & o.queue[q][t].in_service
                               & !(frees[q] & freed[q] = t);
        S.cpl[q].held := o.held[q][t];
        if o.held[q][t] then
          S.held[q][t] := false;
          S.tracker[o.queue[q][t].msg.id].at_engine := false;
        end;
      end;
    end;

    -- queue write and chain append
    for q: part_t do
      arrival_ready := false;
      if o.mig_in[q].valid then
        m := o.mig_in[q].msg;
        b := o.mig_in[q].bank;
        e := o.mig_in[q].entry;
        if !o.table[b][e].valid | o.table[b][e].line != m.line then
          error "message arrives for an entry that does not hold its line";
        end;
        if o.table[b][e].owner != q then
          error "message arrives at a queue that does not own its line";
        end;

        found := false;
        for x: qidx_t do
          if !found & !o.queue[q][x].valid then
            n := x;
            found := true;
          end;
        end;
        if !found then
          error "message arrives at a full queue";
        end;

        linked := false;
        for x: qidx_t do
          if o.queue[q][x].valid & o.queue[q][x].tail
             & o.queue[q][x].bank = b & o.queue[q][x].entry = e then
            if linked then
              error "two tails for one line";
            end;
            linked := true;
            if !(frees[q] & freed[q] = x) then
              S.queue[q][x].next := n;
              S.queue[q][x].has_next := true;
              S.queue[q][x].tail := false;
            else
              arrival_ready := true;
            end;
          end;
        end;
        if !linked then
          arrival_ready := true;
        end;
        S.queue[q][n].valid := true;
        S.queue[q][n].msg := m;
        S.queue[q][n].bank := b;
        S.queue[q][n].entry := e;
        S.queue[q][n].has_next := false;
        S.queue[q][n].tail := true;
        S.queue[q][n].in_service := false;
      end;

      -- issue output and skid
      moves := o.read[q].valid & (!o.issue[q].valid | handshake[q]);
      if moves then
        S.issue[q] := o.read[q];
      elsif handshake[q] then
        undefine S.issue[q];
        S.issue[q].valid := false;
      end;
      popped := (!o.read[q].valid | moves) & o.ready_count[q] > 0;
      if popped then
        S.read[q].valid := true;
        S.read[q].tag := o.ready[q][0];
      elsif moves then
        undefine S.read[q];
        S.read[q].valid := false;
      end;

      -- ready list: pop, then the wake-up, then the arrival
      undefine S.ready[q];
      S.ready_count[q] := 0;
      for x: qidx_t do
        if x < o.ready_count[q] & !(popped & x = 0) then
          S.ready[q][S.ready_count[q]] := o.ready[q][x];
          S.ready_count[q] := S.ready_count[q] + 1;
        end;
      end;
      if wake[q] then
        if S.ready_count[q] = QUEUE then
          error "ready list overflows";
        end;
        S.ready[q][S.ready_count[q]] := woken[q];
        S.ready_count[q] := S.ready_count[q] + 1;
      end;
      if arrival_ready then
        if S.ready_count[q] = QUEUE then
          error "ready list overflows";
        end;
        S.ready[q][S.ready_count[q]] := n;
        S.ready_count[q] := S.ready_count[q] + 1;
      end;
    end;

    -- migration crossbar
    for x: part_t do
      granted[x] := false;
    end;
    for q: part_t do
      undefine S.mig_in[q];
      S.mig_in[q].valid := false;
      if o.queue_credit[q] > 0 then
        found := false;
        for r: part_t do
          h := (o.pointer[q] + r) % PARTS;
          if !found & o.request[h].valid then
            if o.staging[h][o.request[h].slot].owner = q then
              found := true;
              granted[h] := true;
              s := o.request[h].slot;
              S.pointer[q] := (h + 1) % PARTS;
              S.mig_in[q].valid := true;
              S.mig_in[q].msg := o.staging[h][s].msg;
              S.mig_in[q].home := h;
              S.mig_in[q].bank := o.staging[h][s].bank;
              S.mig_in[q].entry := o.staging[h][s].entry;
            end;
          end;
        end;
      end;
      S.queue_credit[q] := o.queue_credit[q] - (S.mig_in[q].valid ? 1 : 0)
                           + (o.queue_return[q] ? 1 : 0);
      S.space[q] := o.queue_credit[q] != 0;
    end;

    -- homes
    for y: part_t do
      undefine S.slot_free[y];
      S.slot_free[y].valid := false;

      -- dispatch writes
      for c: chan_t do
        if o.dispatch[c].valid & o.dispatch[c].home = y then
          s := o.dispatch[c].slot;
          if o.staging[y][s].state != slot_free then
            error "dispatch to a slot that is not free";
          end;
          S.staging[y][s].state := slot_wait;
          S.staging[y][s].msg := o.dispatch[c].msg;
        end;
      end;

      -- lookup results, lower bank first
      for x: part_t do
        if o.to_home[y][x].valid then
          s := o.to_home[y][x].slot;
          if o.staging[y][s].state != slot_wait then
            error "lookup result for a slot that is not waiting";
          end;
          if o.staging[y][s].msg.id != o.to_home[y][x].id then
            error "lookup result for another message";
          end;
          S.staging[y][s].state := slot_ready;
          S.staging[y][s].owner := o.to_home[y][x].owner;
          S.staging[y][s].bank := x;
          S.staging[y][s].entry := o.to_home[y][x].entry;
          S.age[y][S.age_count[y]] := s;
          S.age_count[y] := S.age_count[y] + 1;
        end;
      end;

      -- granted slot is freed and returned
      if granted[y] then
        s := o.request[y].slot;
        found := false;
        for x: slot_t do
          if x < S.age_count[y] then
            if S.age[y][x] = s then
              found := true;
            elsif found then
              S.age[y][x - 1] := S.age[y][x];
            end;
          end;
        end;
        S.age_count[y] := S.age_count[y] - 1;
        undefine S.age[y][S.age_count[y]];
        undefine S.staging[y][s];
        S.staging[y][s].state := slot_free;
        S.slot_free[y].valid := true;
        S.slot_free[y].slot := s;
      end;

      -- next request
      if !o.request[y].valid | granted[y] | !o.space[o.staging[y][o.request[y].slot].owner] then
        undefine S.request[y];
        S.request[y].valid := false;
        for x: slot_t do
          if !S.request[y].valid & x < S.age_count[y] then
            if o.space[S.staging[y][S.age[y][x]].owner] then
              S.request[y].valid := true;
              S.request[y].slot := S.age[y][x];
            end;
          end;
        end;
      end;
    end;

    -- lookup results across the spine
    for y: part_t do
      for x: part_t do
        undefine S.to_home[y][x];
        S.to_home[y][x].valid := false;
        if o.result[x].valid & o.result[x].home = y then
          S.to_home[y][x] := o.result[x];
        end;
      end;
    end;

    -- table banks
    for x: part_t do
      for f: entry_t do
        release_hit[f] := false;
        for q: part_t do
          if o.release[q].valid & o.release[q].bank = x & o.release[q].entry = f then
            if release_hit[f] then
              error "two releases for one entry in one cycle";
            end;
            release_hit[f] := true;
          end;
        end;
      end;

      returned := 0;
      undefine S.result[x];
      S.result[x].valid := false;
      S.pop[x] := o.fifo_count[x] > 0;
      hit := false;
      if o.fifo_count[x] > 0 then
        for f: entry_t do
          if o.table[x][f].valid & o.table[x][f].line = o.fifo[x][0].line then
            if hit then
              error "two entries hold one line";
            end;
            hit := true;
            e := f;
          end;
        end;
        if hit then
          returned := returned + 1;
        else
          found := false;
          for f: entry_t do
            if !found & !o.table[x][f].valid then
              e := f;
              found := true;
            end;
          end;
          if !found then
            error "miss finds no free entry";
          end;
        end;
      end;

      -- count plus hit minus release, one update per entry
      for f: entry_t do
        if o.table[x][f].valid then
          count := o.table[x][f].count + ((hit & e = f) ? 1 : 0) - (release_hit[f] ? 1 : 0);
          if count > MESSAGES + PARTS then
            error "entry count overflows";
          end;
          if count = 0 then
            undefine S.table[x][f];
            S.table[x][f].valid := false;
            returned := returned + 1;
          else
            S.table[x][f].count := count;
          end;
        elsif release_hit[f] then
          error "release for an entry that no message holds";
        end;
      end;
      if o.fifo_count[x] > 0 & !hit then
        S.table[x][e].valid := true;
        S.table[x][e].line := o.fifo[x][0].line;
        S.table[x][e].owner := o.fifo[x][0].home;
        S.table[x][e].count := 1;
      end;
      S.entry_return[x] := returned;

      if o.fifo_count[x] > 0 then
        i := o.fifo[x][0].id;
        S.result[x].valid := true;
        S.result[x].home := o.fifo[x][0].home;
        S.result[x].slot := o.fifo[x][0].slot;
        S.result[x].owner := (hit ? o.table[x][e].owner : o.fifo[x][0].home);
        S.result[x].entry := e;
        S.result[x].id := i;

        for j: id_t do
          if S.tracker[j].live then
            if S.tracker[j].tagged & !S.tracker[j].issued
               & S.tracker[j].msg.line = o.fifo[x][0].line
               & S.tracker[j].home = o.fifo[x][0].home then
              S.lookup_before[j][i] := true;
            end;
            if S.channel_before[j][i] & !S.tracker[j].tagged
               & bank_of(S.tracker[j].msg.line, o.seed) = x then
              error "lookups of one channel out of acceptance order";
            end;
          end;
        end;
        for j: id_t do
          S.channel_before[i][j] := false;
        end;
        S.tracker[i].tagged := true;
        S.tracker[i].bank := x;
        S.tracker[i].entry := e;
      end;

      -- FIFO pop, then lane 0 and lane 1 writes
      undefine S.fifo[x];
      S.fifo_count[x] := 0;
      for f: lkq_t do
        if f < o.fifo_count[x] & f > 0 then
          S.fifo[x][S.fifo_count[x]] := o.fifo[x][f];
          S.fifo_count[x] := S.fifo_count[x] + 1;
        end;
      end;
      for c: chan_t do
        if o.lookup[c].valid & o.lookup[c].bank = x then
          if S.fifo_count[x] = LKQ_DEPTH then
            error "lookup into a full bank FIFO";
          end;
          S.fifo[x][S.fifo_count[x]] := o.lookup[c];
          S.fifo_count[x] := S.fifo_count[x] + 1;
        end;
      end;
    end;

    -- dispatcher credit returns
    for p: part_t do
      if o.slot_free[p].valid then
        if o.slot_map[p][o.slot_free[p].slot] then
          error "slot returned twice";
        end;
        S.slot_map[p][o.slot_free[p].slot] := true;
      end;
      if o.pop[p] then
        S.fifo_credit[p] := S.fifo_credit[p] + 1;
      end;
      if S.entry_credit[p] + o.entry_return[p] > ENTRIES then
        error "entry credit overflows";
      end;
      S.entry_credit[p] := S.entry_credit[p] + o.entry_return[p];
    end;

    -- channel heads and arbitration
    for c: chan_t do
      if o.mesh_buffer[c].valid then
        head[c] := o.mesh_buffer[c];
      else
        head[c] := o.mesh_in[c];
      end;
      alone[c] := false;
      if head[c].valid then
        head_home[c] := home_of(head[c].msg.source);
        head_bank[c] := bank_of(head[c].msg.line, o.seed);
        alone[c] := !o.pending & free_slots(o, head_home[c]) > 0
                    & o.fifo_credit[head_bank[c]] > 0 & o.entry_credit[head_bank[c]] > 0;
      end;
      go[c] := alone[c];
    end;
    if alone[0] & alone[1] then
      if (head_home[0] = head_home[1] & free_slots(o, head_home[0]) < 2)
         | (head_bank[0] = head_bank[1]
            & (o.fifo_credit[head_bank[0]] < 2 | o.entry_credit[head_bank[0]] < 2)) then
        winner := o.priority;
        go[1 - winner] := false;
        S.priority := 1 - winner;
        if S.lost[1 - winner] = 1 then
          error "a channel loses two conflicts in a row";
        end;
        S.lost[1 - winner] := S.lost[1 - winner] + 1;
      end;
    end;

    -- dispatch and lookup lanes
    for c: chan_t do
      undefine S.dispatch[c];
      S.dispatch[c].valid := false;
      undefine S.lookup[c];
      S.lookup[c].valid := false;
      S.credit_pulse[c] := go[c];
      if go[c] then
        h := head_home[c];
        b := head_bank[c];
        m := head[c].msg;
        found := false;
        for x: slot_t do
          if !found & o.slot_map[h][x] & !(c = 1 & go[0] & head_home[0] = h & taken_slot = x) then
            s := x;
            found := true;
          end;
        end;
        taken_slot := s;
        S.slot_map[h][s] := false;
        S.fifo_credit[b] := S.fifo_credit[b] - 1;
        S.entry_credit[b] := S.entry_credit[b] - 1;
        S.dispatch[c].valid := true;
        S.dispatch[c].home := h;
        S.dispatch[c].slot := s;
        S.dispatch[c].msg := m;
        S.lookup[c].valid := true;
        S.lookup[c].bank := b;
        S.lookup[c].line := m.line;
        S.lookup[c].home := h;
        S.lookup[c].slot := s;
        S.lookup[c].id := m.id;
        S.tracker[m.id].home := h;
        S.lost[c] := 0;
      end;

      -- mesh buffer
      if o.mesh_buffer[c].valid then
        if go[c] then
          S.mesh_buffer[c] := o.mesh_in[c];
        elsif o.mesh_in[c].valid then
          error "mesh buffer overflows";
        end;
      elsif o.mesh_in[c].valid & !go[c] then
        S.mesh_buffer[c] := o.mesh_in[c];
      end;
      if !S.mesh_buffer[c].valid then
        undefine S.mesh_buffer[c];
        S.mesh_buffer[c].valid := false;
      end;
    end;

    -- mesh input registers
    for c: chan_t do
      undefine S.mesh_in[c];
      S.mesh_in[c].valid := false;
      S.mesh_credit[c] := o.mesh_credit[c] + (o.credit_pulse[c] ? 1 : 0);
      if send[c] != 0 then
        found := false;
        for j: id_t do
          if !found & !S.tracker[j].live then
            i := j;
            found := true;
          end;
        end;
        if !found then
          error "budget allows more messages than identifiers";
        end;
        S.mesh_credit[c] := S.mesh_credit[c] - 1;
        S.sent := S.sent + 1;
        S.mesh_in[c].valid := true;
        S.mesh_in[c].msg.id := i;
        S.mesh_in[c].msg.line := (send[c] - 1) / 2;
        S.mesh_in[c].msg.source := (send[c] - 1) % 2;
        for j: id_t do
          if S.tracker[j].live & S.tracker[j].chan = c & !S.tracker[j].tagged then
            S.channel_before[j][i] := true;
          end;
        end;
        S.tracker[i].live := true;
        S.tracker[i].msg := S.mesh_in[c].msg;
        S.tracker[i].chan := c;
        S.tracker[i].tagged := false;
        S.tracker[i].issued := false;
        S.tracker[i].at_engine := false;
      end;
    end;

    -- seed drain and apply
    if o.pending & all_credits_home(o) then
      if !block_empty(o) then
        error "seed applied on a block that is not empty";
      end;
      S.seed := o.next_seed;
      S.pending := false;
      undefine S.next_seed;
    end;
    if image then
      S.imaged := true;
      S.pending := true;
      S.next_seed := 1 - o.seed;
    end;
  end;
end;

startstate
begin
  undefine S;
  S.sent := 0;
  S.imaged := false;
  S.drained := false;
  S.seed := 0;
  S.pending := false;
  S.priority := 0;
  for c: chan_t do
    S.mesh_credit[c] := MESH_DEPTH;
    S.mesh_in[c].valid := false;
    S.mesh_buffer[c].valid := false;
    S.credit_pulse[c] := false;
    S.dispatch[c].valid := false;
    S.lookup[c].valid := false;
    S.lost[c] := 0;
  end;
  for p: part_t do
    for s: slot_t do
      S.slot_map[p][s] := true;
      S.staging[p][s].state := slot_free;
    end;
    S.fifo_credit[p] := LKQ_DEPTH;
    S.entry_credit[p] := ENTRIES;
    S.fifo_count[p] := 0;
    for e: entry_t do
      S.table[p][e].valid := false;
    end;
    S.result[p].valid := false;
    S.pop[p] := false;
    S.entry_return[p] := 0;
    for x: part_t do
      S.to_home[p][x].valid := false;
    end;
    S.age_count[p] := 0;
    S.request[p].valid := false;
    S.slot_free[p].valid := false;
    S.queue_credit[p] := QUEUE;
    S.space[p] := true;
    S.pointer[p] := 0;
    S.mig_in[p].valid := false;
    for t: qidx_t do
      S.queue[p][t].valid := false;
      S.held[p][t] := false;
    end;
    S.ready_count[p] := 0;
    S.read[p].valid := false;
    S.issue[p].valid := false;
    S.cpl[p].valid := false;
    S.release[p].valid := false;
    S.queue_return[p] := false;
    S.cpl_error[p] := false;
  end;
  for i: id_t do
    S.tracker[i].live := false;
    for j: id_t do
      S.lookup_before[i][j] := false;
      S.channel_before[i][j] := false;
    end;
  end;
end;

-- ownership

invariant "a line has at most one entry"
  forall l: line_t do
    forall b1: part_t do forall e1: entry_t do
      forall b2: part_t do forall e2: entry_t do
        (S.table[b1][e1].valid & S.table[b2][e2].valid
         & S.table[b1][e1].line = l & S.table[b2][e2].line = l)
        -> (b1 = b2 & e1 = e2)
      endforall endforall
    endforall endforall
  endforall;

invariant "queued messages sit at their owner"
  forall q: part_t do forall t: qidx_t do
    S.queue[q][t].valid ->
      (S.table[S.queue[q][t].bank][S.queue[q][t].entry].valid
       & S.table[S.queue[q][t].bank][S.queue[q][t].entry].line = S.queue[q][t].msg.line
       & S.table[S.queue[q][t].bank][S.queue[q][t].entry].owner = q)
  endforall endforall;

-- counts and credits

function holders(b: part_t; e: entry_t): 0..MESSAGES+PARTS;
var n: 0..MESSAGES+PARTS;
begin
  n := 0;
  for i: id_t do
    if S.tracker[i].live then
      if S.tracker[i].tagged & S.tracker[i].bank = b & S.tracker[i].entry = e then
        n := n + 1;
      end;
    end;
  end;
  for q: part_t do
    if S.release[q].valid then
      if S.release[q].bank = b & S.release[q].entry = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function lanes_to_bank(b: part_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for c: chan_t do
    if S.lookup[c].valid then
      if S.lookup[c].bank = b then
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
    if S.table[b][e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function queued(q: part_t): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for t: qidx_t do
    if S.queue[q][t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "entry count equals its messages"
  forall b: part_t do forall e: entry_t do
    (S.table[b][e].valid -> S.table[b][e].count = holders(b, e))
    & (!S.table[b][e].valid -> holders(b, e) = 0)
  endforall endforall;

invariant "entry credits are conserved"
  forall b: part_t do
    S.entry_credit[b] + S.entry_return[b] + lanes_to_bank(b) + S.fifo_count[b]
      + valid_entries(b) = ENTRIES
  endforall;

invariant "FIFO credits are conserved"
  forall b: part_t do
    S.fifo_credit[b] + (S.pop[b] ? 1 : 0) + lanes_to_bank(b) + S.fifo_count[b] = LKQ_DEPTH
  endforall;

invariant "queue credits are conserved"
  forall q: part_t do
    S.queue_credit[q] + (S.queue_return[q] ? 1 : 0) + (S.mig_in[q].valid ? 1 : 0)
      + queued(q) = QUEUE
  endforall;

-- deadlock freedom: the clock rule always fires, so a block that can no
-- longer move only repeats its state, which the verifier reports unless the
-- block has drained (the drained rule toggles a bit to mark that case)

function quiet(): boolean;
begin
  return forall i: id_t do !S.tracker[i].live endforall & !S.pending
         & forall p: part_t do
             !S.result[p].valid & !S.release[p].valid & !S.slot_free[p].valid
             & !S.pop[p] & S.entry_return[p] = 0 & !S.queue_return[p]
             & !S.cpl[p].valid
           endforall
         & forall c: chan_t do !S.credit_pulse[c] endforall;
end;

rule "drained"
  quiet()
==>
begin
  S.drained := !S.drained;
end;
