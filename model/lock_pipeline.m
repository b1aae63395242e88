-- Lock table pipeline

const
  FLOWS: 2;
  VECTORS: 3;
  WAYS: 1;
  SETS: 1;
  B_WAYS: 1;
  B_SETS: 1;
  STASH: 1;
  DEPTH: 7;
  HISTORY: 6;
  FORWARD: true;
  FORWARD_B: true;
  FORWARD_STASH: true;
  GUARD_TABLE: true;
  PLACE_FULLER: false;
  HEAD_LINK: true;
  KEEP_LINK: true;
  WAIT_LINK: true;
  STALL: true;
  GUARD_READ: true;
  STATE_GUARD: 3;
  LINK_GUARD: 4;
  STASH_FREE_READ: 4;
  CLOSED_PARK: 0;
  TOKEN_SET: true;
  TOKEN_TO_RETRY: true;
  RELEASE_DUE: true;
  RETRY_STAYS: true;
  PASS_CHECK: true;
  DRAIN_CHECK: true;

type
  FlowT: 0..FLOWS-1;
  VecT: 0..VECTORS-1;
  VecCount: 0..VECTORS;
  WayT: 0..WAYS-1;
  SetT: 0..SETS-1;
  SetCount: 0..SETS;
  BSetT: 0..B_SETS-1;
  PlaceT: 0..WAYS+B_WAYS+STASH-1;
  PlaceCount: 0..WAYS+B_WAYS+STASH;
  CellT: 0..SETS*WAYS+B_SETS*B_WAYS+STASH-1;
  CellCount: 0..SETS*WAYS+B_SETS*B_WAYS+STASH;
  Table: enum { T_A, T_B, T_STASH };
  StageT: 0..DEPTH-1;
  HistT: 1..HISTORY;
  HistSel: 0..HISTORY;
  Kind: enum { L_NONE, L_SEAL, L_RELEASE, L_WAKE, L_RETRY };
  RetryCount: 0..2;
  VecState: enum { V_IDLE, V_SEALING, V_PARKED, V_HOLDING, V_RELEASING, V_LISTED, V_RETRY_SENT, V_RETRYING };

  Entry: record
    valid: boolean;
    flow: FlowT;
    parked: boolean;
    head: VecT;
    tail: VecT;
  end;

  SetWord: record
    waiting: boolean;
    due: boolean;
    head: VecT;
    tail: VecT;
    marks: array [WayT] of boolean;
  end;

  State: record
    held: boolean;
    parked: boolean;
    head: VecT;
    tail: VecT;
    cell: CellT;
    linked: boolean;
    link: VecT;
  end;

  SetState: record
    word: SetWord;
    linked: boolean;
    link: VecT;
  end;

  Decision: record
    flowed: boolean;
    flow: FlowT;
    state: State;
    set_we: boolean;
    set: SetT;
    sstate: SetState;
    entry_we: boolean;
    entry_cell: CellT;
    entry_valid: boolean;
    next_we: boolean;
    next_addr: VecT;
    next_data: VecT;
    stale_we: boolean;
    stale_addr: VecT;
    push: boolean;
  end;

  Request: record
    kind: Kind;
    flow: FlowT;
    set: SetT;
    vector: VecT;
    fresh: array [PlaceT] of boolean;
    seen: array [PlaceT] of Entry;
    word_fresh: boolean;
    read: boolean;
    rhead: VecT;
    rnext: VecT;
  end;

var
  -- pipeline, with the results of stage 4 for stage 5
  pipe: array [StageT] of Request;
  history: array [HistT] of Decision;
  pending: Decision;
  resolved_state: State;
  resolved_set: SetState;
  taken_found: array [PlaceT] of boolean;
  taken: array [PlaceT] of boolean;

  -- tables
  entries: array [CellT] of Entry;
  words: array [SetT] of SetWord;
  links: array [VecT] of VecT;
  due_queue: array [SetT] of SetT;
  due_count: SetCount;
  token_busy: boolean;
  token_set: SetT;
  token_vector: VecT;

  -- ghost
  vstate: array [VecT] of VecState;
  retries: array [VecT] of RetryCount;
  passes: array [VecT] of VecCount;
  holder: array [FlowT] of VecT;
  order: array [FlowT] of array [VecT] of VecT;
  order_count: array [FlowT] of VecCount;

-- the first vectors belong to flow 0, the last FLOWS - 1 to one flow each
function flow_of(v: VecT): FlowT;
begin
  if v <= VECTORS - FLOWS then return 0; else return v - (VECTORS - FLOWS); end;
end;

function set_of(f: FlowT): SetT;
begin
  return f % SETS;
end;

-- Flows f and f + SETS share a B set, so with one B set every A set
-- shares it, and with two of each the two hashes are independent.
function b_set_of(f: FlowT): BSetT;
begin
  return (f / SETS) % B_SETS;
end;

------------------------------------------------------------------------
-- cells: the ways of table A, then those of table B, then the stash

function table_of(c: CellT): Table;
begin
  if c < SETS * WAYS then return T_A;
  elsif c < SETS * WAYS + B_SETS * B_WAYS then return T_B;
  else return T_STASH;
  end;
end;

function way_of(c: CellT): CellCount;
begin
  if c < SETS * WAYS then return c % WAYS;
  elsif c < SETS * WAYS + B_SETS * B_WAYS then return (c - SETS * WAYS) % B_WAYS;
  else return c - SETS * WAYS - B_SETS * B_WAYS;
  end;
end;

function set_index_of(c: CellT): CellCount;
begin
  if c < SETS * WAYS then return c / WAYS;
  elsif c < SETS * WAYS + B_SETS * B_WAYS then return (c - SETS * WAYS) / B_WAYS;
  else return 0;
  end;
end;

-- the places of a flow: the ways of its A set, of its B set, the stash
function cell_of(f: FlowT; p: PlaceT): CellT;
begin
  if p < WAYS then return set_of(f) * WAYS + p;
  elsif p < WAYS + B_WAYS then return SETS * WAYS + b_set_of(f) * B_WAYS + p - WAYS;
  else return SETS * WAYS + B_SETS * B_WAYS + p - WAYS - B_WAYS;
  end;
end;

function place_table(p: PlaceT): Table;
begin
  if p < WAYS then return T_A; elsif p < WAYS + B_WAYS then return T_B; else return T_STASH; end;
end;

function cell_forwarded(c: CellT): boolean;
begin
  if table_of(c) = T_B then return FORWARD_B; end;
  if table_of(c) = T_STASH then return FORWARD_STASH; end;
  return true;
end;

-- The read guard compares table, set and way. Without the table a write
-- to a way of table B hides the same way of the same set number in table A.
function guard_hit(written: CellT; c: CellT): boolean;
begin
  if GUARD_TABLE | table_of(c) = T_STASH | table_of(written) = T_STASH then return written = c; end;
  return set_index_of(written) = set_index_of(c) & way_of(written) = way_of(c);
end;

-- D2 writes after the stage 4 resolve and D3 after the stage 3 link read,
-- so a guard that leaves out only these still finds every read fresh. The
-- stale reads are kept only for narrower guards, so the others keep their states.
function keeps_stale_reads(): boolean;
begin
  return STATE_GUARD > 3 | LINK_GUARD > 4;
end;

-- a read as its flow sees it: its own entry, else none
function seen_entry(f: FlowT; e: Entry): Entry;
var seen: Entry;
begin
  undefine seen;
  seen.valid := false;
  if e.valid then
    if e.flow = f then seen := e; end;
  end;
  return seen;
end;

------------------------------------------------------------------------
-- forwarding, youngest first

function forward_flow(f: FlowT; first: HistT; last: HistT): HistSel;
begin
  if !FORWARD then return 0; end;
  for j: HistT do
    if j >= first & j <= last then
      if history[j].flowed then
        if history[j].flow = f then return j; end;
      end;
    end;
  end;
  return 0;
end;

function forward_set(s: SetT; first: HistT; last: HistT): HistSel;
begin
  if !FORWARD then return 0; end;
  for j: HistT do
    if j >= first & j <= last then
      if history[j].set_we then
        if history[j].set = s then return j; end;
      end;
    end;
  end;
  return 0;
end;

-- free places: decisions that wrote the cell
function forward_cell(c: CellT; first: HistT; last: HistT): HistSel;
begin
  if !FORWARD | !cell_forwarded(c) then return 0; end;
  for j: HistT do
    if j >= first & j <= last then
      if history[j].entry_we then
        if history[j].entry_cell = c then return j; end;
      end;
    end;
  end;
  return 0;
end;

function guard_cell(c: CellT; first: HistT; last: HistT): HistSel;
begin
  if !FORWARD | !GUARD_READ | (table_of(c) = T_STASH & !FORWARD_STASH) then return 0; end;
  for j: HistT do
    if j >= first & j <= last then
      if history[j].entry_we then
        if guard_hit(history[j].entry_cell, c) then return j; end;
      end;
    end;
  end;
  return 0;
end;

-- The flow's state from the read. Every place that a decision from first
-- to last has written is ignored, because the read is older than that
-- write. A read is kept as a flag that a write to its place clears, and
-- while the flag is set the read equals the table. Where a guard leaves out
-- younger decisions, the first write also keeps the stale read.
procedure state_from_read(var r: Request; first: HistT; last: HistSel; var s: State);
var j: HistSel; e: Entry;
begin
  s.held := false; s.linked := false;
  for p: PlaceT do
    j := 0;
    if last > 0 & first <= last then j := guard_cell(cell_of(r.flow, p), first, last); end;
    if j = 0 then
      if r.fresh[p] then
        e := entries[cell_of(r.flow, p)];
      else
        assert keeps_stale_reads() & !isundefined(r.seen[p].valid) "undefined way or stash entry read used";
        e := r.seen[p];
      end;
      if e.valid then
        if e.flow = r.flow then
          s.held := true; s.cell := cell_of(r.flow, p); s.parked := e.parked;
          if s.parked then s.head := e.head; s.tail := e.tail; end;
        end;
      end;
    end;
  end;
end;

-- the state from the youngest of the first decisions of the history, else
-- the read with the places written from guard to last ignored
procedure state_from(var r: Request; last: HistSel; guard: HistT; var s: State);
var j: HistSel;
begin
  j := forward_flow(r.flow, 1, last);
  if j > 0 then s := history[j].state; else state_from_read(r, guard, last, s); end;
end;

procedure set_from(var r: Request; last: HistSel; var t: SetState);
var j: HistSel;
begin
  j := forward_set(r.set, 1, last);
  if j > 0 then
    t := history[j].sstate;
  else
    assert r.word_fresh "undefined set word read used";
    t.word := words[r.set]; t.linked := false; undefine t.link;
  end;
end;

-- stage 4: flow state, set state and free places from the decisions that
-- will be D2 and older at the decision, else from the read
procedure resolve(var r: Request);
var j: HistSel;
begin
  if r.kind != L_WAKE then state_from(r, HISTORY - 1, STATE_GUARD - 1, resolved_state); end;
  set_from(r, HISTORY - 1, resolved_set);
  if r.kind = L_SEAL | r.kind = L_RETRY then
    for p: PlaceT do
      if place_table(p) = T_STASH & STASH_FREE_READ = 4 then
        -- read the stash valid bits now, with D2 merged
        j := forward_cell(cell_of(r.flow, p), 1, 1);
        taken_found[p] := true;
        if j > 0 then taken[p] := history[j].entry_valid; else taken[p] := entries[cell_of(r.flow, p)].valid; end;
      else
        j := forward_cell(cell_of(r.flow, p), 1, HISTORY - 1);
        taken_found[p] := j > 0;
        if j > 0 then taken[p] := history[j].entry_valid; end;
      end;
    end;
  end;
  undefine r.seen;
end;

------------------------------------------------------------------------
-- ghost checks

-- the entry that a decision writes
function written_entry(var m: Decision): Entry;
var e: Entry;
begin
  undefine e;
  e.valid := m.entry_valid;
  if m.entry_valid then
    e.flow := m.flow; e.parked := m.state.parked;
    if m.state.parked then e.head := m.state.head; e.tail := m.state.tail; end;
  end;
  return e;
end;

-- a cell as it will be once D1 has written, which is what a decision sees
function true_entry(c: CellT): Entry;
begin
  if history[1].entry_we then
    if history[1].entry_cell = c then return written_entry(history[1]); end;
  end;
  return entries[c];
end;

function entry_count(f: FlowT): CellCount;
var count: CellCount; e: Entry;
begin
  count := 0;
  for c: CellT do
    e := true_entry(c);
    if e.valid then
      if e.flow = f then count := count + 1; end;
    end;
  end;
  return count;
end;

-- the decision's flow state matches the tables
procedure check_state(f: FlowT; var s: State);
var e: Entry;
begin
  for c: CellT do
    e := true_entry(c);
    if e.valid then
      if e.flow = f then
        assert s.held & s.cell = c "flow state differs from the tables";
        assert s.parked = e.parked "parked state differs from the tables";
        if e.parked then assert s.head = e.head & s.tail = e.tail "parked list differs from the tables"; end;
      end;
    end;
  end;
  assert s.held -> entry_count(f) = 1 "flow state holds a lock that the tables do not";
end;

procedure grant_lock(v: VecT);
var f: FlowT;
begin
  f := flow_of(v);
  assert isundefined(holder[f]) "two vectors of one atomic flow hold the lock";
  -- spend one pass of every other vector waiting in the set
  for u: VecT do
    if u != v & set_of(flow_of(u)) = set_of(f) & !isundefined(passes[u]) then
      if PASS_CHECK then
        assert passes[u] > 0 "waiting vector passed more often than the wait bound allows";
      end;
      if passes[u] > 0 then passes[u] := passes[u] - 1; end;
    end;
  end;
  assert order_count[f] > 0 & order[f][0] = v "lock handed over out of seal order";
  for i: VecT do
    if i < VECTORS - 1 then
      if isundefined(order[f][i + 1]) then undefine order[f][i]; else order[f][i] := order[f][i + 1]; end;
    end;
  end;
  undefine order[f][VECTORS - 1];
  order_count[f] := order_count[f] - 1;
  holder[f] := v;
  vstate[v] := V_HOLDING;
end;

-- every older vector of the flow must hold the lock or be parked already
function older_settled(v: VecT): boolean;
var f: FlowT; before: boolean;
begin
  f := flow_of(v); before := true;
  for i: VecT do
    if i < order_count[f] then
      if order[f][i] = v then before := false; end;
      if before & vstate[order[f][i]] != V_PARKED then return false; end;
    end;
  end;
  return true;
end;

------------------------------------------------------------------------
-- decision

-- Choose the place of a new lock: the less full of the flow's A and B
-- sets, ties to A, else the lowest free stash entry. Each place is taken
-- from D1, else from D2 to D6, else from the read.
procedure place_new(var r: Request; var found: boolean; var c: CellT);
var j: HistSel; is_taken: boolean; e: Entry; free: array [Table] of PlaceCount; first: array [Table] of CellT;
    true_free: array [Table] of PlaceCount; true_first: array [Table] of CellT; found_true: boolean; c_true: CellT;
    pick: Table;
begin
  undefine first; undefine true_first;
  for k: Table do free[k] := 0; true_free[k] := 0; end;
  for p: PlaceT do
    j := forward_cell(cell_of(r.flow, p), 1, 1);
    if j > 0 then is_taken := history[1].entry_valid;
    elsif taken_found[p] then is_taken := taken[p];
    else
      assert r.fresh[p] "undefined way or stash entry read used";
      is_taken := entries[cell_of(r.flow, p)].valid;
    end;
    if !is_taken then
      if free[place_table(p)] = 0 then first[place_table(p)] := cell_of(r.flow, p); end;
      free[place_table(p)] := free[place_table(p)] + 1;
    end;
    e := true_entry(cell_of(r.flow, p));
    if !e.valid then
      if true_free[place_table(p)] = 0 then true_first[place_table(p)] := cell_of(r.flow, p); end;
      true_free[place_table(p)] := true_free[place_table(p)] + 1;
    end;
  end;

  found := true;
  if PLACE_FULLER & free[T_A] > 0 & free[T_B] > 0 then
    if free[T_A] <= free[T_B] then c := first[T_A]; else c := first[T_B]; end;
  elsif free[T_A] > 0 & free[T_A] >= free[T_B] then c := first[T_A];
  elsif free[T_B] > 0 then c := first[T_B];
  elsif free[T_STASH] > 0 then c := first[T_STASH];
  else found := false;
  end;

  -- the same rule on the tables
  found_true := true;
  if true_free[T_A] > 0 & true_free[T_A] >= true_free[T_B] then c_true := true_first[T_A];
  elsif true_free[T_B] > 0 then c_true := true_first[T_B];
  elsif true_free[T_STASH] > 0 then c_true := true_first[T_STASH];
  else found_true := false;
  end;
  assert found = found_true "new lock placed where the tables have no free place, or not placed where they have one";
  if found then assert c = c_true "new lock placed against the placement rule"; end;
end;

-- park behind the flow's lock
procedure park(v: VecT; var s: State; var m: Decision);
begin
  assert older_settled(v) "vector parked ahead of an older waiting vector of its flow";
  m.entry_we := true; m.entry_cell := s.cell; m.entry_valid := true;
  if s.parked then
    m.next_we := true; m.next_addr := s.tail; m.next_data := v;
    if s.head = s.tail then s.linked := true; s.link := v;
    elsif !KEEP_LINK then s.linked := false;
    end;
    s.tail := v;
  else
    s.parked := true; s.head := v; s.tail := v; s.linked := false;
  end;
  vstate[v] := V_PARKED;
end;

-- take a new lock in cell c
procedure take(v: VecT; c: CellT; var s: State; var m: Decision);
begin
  m.entry_we := true; m.entry_cell := c; m.entry_valid := true;
  s.held := true; s.parked := false; s.cell := c; s.linked := false;
  grant_lock(v);
end;

-- The vectors that may take a lock of the set ahead of a joining vector: those
-- parked in the set and those in its wait list.
function ahead_of_join(v: VecT): VecCount;
var count: VecCount;
begin
  count := 0;
  for u: VecT do
    if u != v & set_of(flow_of(u)) = set_of(flow_of(v)) then
      if vstate[u] = V_PARKED | vstate[u] = V_LISTED | vstate[u] = V_RETRY_SENT | vstate[u] = V_RETRYING then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- join the end of the set's wait list
procedure join(v: VecT; var t: SetState; var m: Decision);
begin
  passes[v] := ahead_of_join(v);
  if t.word.waiting then
    m.next_we := true; m.next_addr := t.word.tail; m.next_data := v;
    if t.word.head = t.word.tail then t.linked := true; t.link := v;
    elsif !WAIT_LINK then t.linked := false;
    end;
    t.word.tail := v;
  else
    t.word.waiting := true; t.word.head := v; t.word.tail := v; t.linked := false;
  end;
  vstate[v] := V_LISTED;
end;

-- the head leaves the wait list: the link of the head is carried by the set
-- state, else from the stage 3 read of the retry's own link
procedure leave(var r: Request; var t: SetState; var m: Decision);
var after: VecT;
begin
  undefine retries[r.vector];
  undefine passes[r.vector];
  m.stale_we := true; m.stale_addr := r.vector;
  if t.word.head = t.word.tail then
    t.word.waiting := false; undefine t.word.head; undefine t.word.tail;
    for w: WayT do t.word.marks[w] := false; end;
  else
    if WAIT_LINK & t.linked then
      after := t.link;
    else
      assert r.read & r.rhead = t.word.head "wait list read for another head";
      assert !isundefined(r.rnext) "undefined wait list link used";
      after := r.rnext;
    end;
    t.word.head := after;
    assert !t.word.due "retry decided while its set is due";
    t.word.due := true; m.push := true;
  end;
  t.linked := false; undefine t.link;
end;

procedure decide(var r: Request; var made: Decision);
var j: HistSel; s: State; t: SetState; found: boolean; c: CellT; after: VecT; m: Decision; closed_park: boolean;
begin
  undefine m;
  m.flowed := r.kind != L_WAKE;
  if m.flowed then m.flow := r.flow; end;
  m.set_we := true; m.set := r.set;
  m.entry_we := false; m.next_we := false; m.stale_we := false; m.push := false;

  -- set state: D1 of the same set, else the state resolved in stage 4
  j := forward_set(r.set, 1, 1);
  if j > 0 then t := history[1].sstate; else t := resolved_set; end;

  -- flow state: D1 of the same flow, else the state resolved in stage 4
  if r.kind != L_WAKE then
    j := forward_flow(r.flow, 1, 1);
    if j > 0 then s := history[1].state; else s := resolved_state; end;
    if !s.held then undefine s.parked; end;
    if s.held & !s.parked then undefine s.head; undefine s.tail; s.linked := false; end;
    check_state(r.flow, s);
  else
    undefine s; s.held := false; s.linked := false;
  end;

  if r.kind = L_SEAL then
    order[r.flow][order_count[r.flow]] := r.vector;
    order_count[r.flow] := order_count[r.flow] + 1;
    closed_park := false;
    if t.word.waiting & s.held then
      if CLOSED_PARK = 2 then closed_park := true;
      elsif CLOSED_PARK = 1 then
        closed_park := table_of(s.cell) != T_A;
        if !closed_park then closed_park := !t.word.marks[way_of(s.cell)]; end;
      end;
    end;
    if t.word.waiting & !closed_park then
      join(r.vector, t, m);
    elsif s.held then
      park(r.vector, s, m);
    else
      place_new(r, found, c);
      if found then take(r.vector, c, s, m); else join(r.vector, t, m); end;
    end;

  elsif r.kind = L_RETRY then
    if TOKEN_TO_RETRY then
      assert token_busy & token_vector = r.vector "retry for a vector other than the token's";
      token_busy := false; undefine token_set; undefine token_vector;
    end;
    assert t.word.waiting "retry finds its wait list empty";
    assert t.word.head = r.vector "retry of a vector that is not the head of its wait list";
    if s.held then
      park(r.vector, s, m);
      leave(r, t, m);
    else
      place_new(r, found, c);
      if found then
        assert older_settled(r.vector) "vector took a way ahead of an older waiting vector of its flow";
        take(r.vector, c, s, m);
        if CLOSED_PARK = 1 & table_of(c) = T_A then t.word.marks[way_of(c)] := true; end;
        leave(r, t, m);
      elsif RETRY_STAYS | t.word.head = t.word.tail then
        vstate[r.vector] := V_LISTED;
      else
        -- decided as a new seal, so the vector goes round to the end of the list
        leave(r, t, m);
        join(r.vector, t, m);
      end;
    end;

  elsif r.kind = L_WAKE then
    assert t.word.waiting "wake finds its wait list empty";
    assert token_busy & token_set = r.set "wake without the token";
    assert vstate[t.word.head] = V_LISTED "wake for a vector that is not waiting";
    t.word.due := false;
    token_vector := t.word.head;
    vstate[t.word.head] := V_RETRY_SENT;
    if !TOKEN_TO_RETRY then token_busy := false; undefine token_set; undefine token_vector; end;
    assert isundefined(retries[t.word.head]) | retries[t.word.head] < 2 "third retry for one waiting vector";
    if isundefined(retries[t.word.head]) then retries[t.word.head] := 1; else retries[t.word.head] := 2; end;

  else
    assert s.held "release of a flow without a lock";
    assert vstate[holder[r.flow]] = V_RELEASING "release by a vector that does not hold the lock";
    vstate[holder[r.flow]] := V_IDLE;
    undefine holder[r.flow];
    m.entry_we := true; m.entry_cell := s.cell;
    if !s.parked then
      m.entry_valid := false;
      -- only a way of table A freed in a closed set makes it due
      if table_of(s.cell) = T_A & t.word.waiting & !t.word.due & RELEASE_DUE then
        if !(token_busy & (!TOKEN_SET | token_set = r.set)) then
          t.word.due := true; m.push := true;
        end;
      end;
      s.held := false;
    else
      m.entry_valid := true;
      m.stale_we := true; m.stale_addr := s.head;
      grant_lock(s.head);
      if s.head = s.tail then
        s.parked := false; undefine s.head; undefine s.tail;
      else
        -- the link of the head: carried by the state, else the stage 3 read
        if HEAD_LINK & s.linked then
          after := s.link;
        else
          assert r.read & r.rhead = s.head "parked list read for another head";
          assert !isundefined(r.rnext) "undefined parked link used";
          after := r.rnext;
        end;
        s.head := after;
      end;
      s.linked := false; undefine s.link;
    end;
  end;

  if !s.held then undefine s.parked; undefine s.cell; end;
  if !s.linked then undefine s.link; end;
  if m.flowed then m.state := s; end;
  if !t.word.waiting then undefine t.word.head; undefine t.word.tail; end;
  if !t.linked then undefine t.link; end;
  m.sstate := t;
  made := m;

  -- drop the reads, which no later stage uses
  undefine r.fresh; undefine r.seen; undefine r.word_fresh; undefine r.read; undefine r.rhead; undefine r.rnext;
  undefine resolved_state; undefine resolved_set; undefine taken_found; undefine taken;
  undefine r.vector; undefine r.set;
  if r.kind != L_RELEASE then undefine r.flow; end;
end;

------------------------------------------------------------------------
-- one core cycle

-- Write the decision of stage 6. The read flag of every request in stages
-- 0 to 4 that has read the written place or set word is cleared, so a read
-- older than a write is never used unnoticed. Requests in stages 0 to 3
-- keep the stale read for the narrower guards. A way written in the cycle of
-- its read in stage 0, and a stash entry written in the cycle of its compare
-- in stage 1, whose fields are taken a cycle later, are kept undefined.
procedure apply(var m: Decision);
var e: Entry;
begin
  if m.entry_we then
    e := entries[m.entry_cell];
    if m.entry_valid & !e.valid then
      for c: CellT do
        if entries[c].valid then assert entries[c].flow != m.flow "second entry written for a flow"; end;
      end;
    else
      assert e.valid & e.flow = m.flow "entry written over the entry of another flow";
    end;
    entries[m.entry_cell] := written_entry(m);
    for i: StageT do
      if i < DEPTH - 2 then
        if pipe[i].kind = L_SEAL | pipe[i].kind = L_RETRY | pipe[i].kind = L_RELEASE then
          for p: PlaceT do
            if cell_of(pipe[i].flow, p) = m.entry_cell & (i > 0 | place_table(p) != T_STASH) then
              if keeps_stale_reads() & i < 4 & pipe[i].fresh[p] then
                if i = 0 | (i = 1 & place_table(p) = T_STASH) then
                  undefine pipe[i].seen[p];
                else
                  pipe[i].seen[p] := seen_entry(pipe[i].flow, e);
                end;
              end;
              pipe[i].fresh[p] := false;
            end;
          end;
        end;
      end;
    end;
  end;
  if m.set_we then
    words[m.set] := m.sstate.word;
    for i: StageT do
      if i >= 1 & i < DEPTH - 2 then
        if pipe[i].kind != L_NONE then
          if pipe[i].set = m.set then pipe[i].word_fresh := false; end;
        end;
      end;
    end;
  end;
  if m.stale_we then undefine links[m.stale_addr]; end;
  if m.next_we then links[m.next_addr] := m.next_data; end;
  if m.push then
    assert due_count < SETS "due queue overflow";
    for i: SetT do
      if i < due_count then assert due_queue[i] != m.set "set twice in the due queue"; end;
    end;
    due_queue[due_count] := m.set;
    due_count := due_count + 1;
  end;
end;

-- a link written in the same cycle reads as undefined
procedure link_read(var r: Request; h: VecT; var m: Decision);
begin
  r.read := true; r.rhead := h;
  if isundefined(links[h]) then undefine r.rnext; else r.rnext := links[h]; end;
  if m.next_we & m.next_addr = h then undefine r.rnext; end;
  if m.stale_we & m.stale_addr = h then undefine r.rnext; end;
end;

procedure no_decision(var m: Decision);
begin
  undefine m;
  m.flowed := false; m.set_we := false; m.entry_we := false; m.next_we := false;
  m.stale_we := false; m.push := false;
end;

procedure cycle(k: Kind; f: FlowT; s: SetT; v: VecT);
var m: Decision; made: Decision; head: State; keep: boolean;
begin
  for i: StageT do
    if i < DEPTH - 1 then pipe[DEPTH - 1 - i] := pipe[DEPTH - 2 - i]; end;
  end;

  -- enter stage 0
  undefine pipe[0];
  pipe[0].kind := k; pipe[0].read := false;
  if k != L_NONE then pipe[0].set := s; end;
  if k = L_SEAL | k = L_RELEASE | k = L_RETRY then pipe[0].flow := f; end;
  if k = L_SEAL | k = L_RETRY then pipe[0].vector := v; end;

  -- decide in stage 5, write the decision of stage 6 at the end of the cycle
  m := pending;
  no_decision(made);
  if pipe[DEPTH - 2].kind != L_NONE then decide(pipe[DEPTH - 2], made); end;

  -- read the ways of both tables in stage 0
  if pipe[0].kind = L_SEAL | pipe[0].kind = L_RETRY | pipe[0].kind = L_RELEASE then
    for p: PlaceT do
      if place_table(p) != T_STASH then pipe[0].fresh[p] := true; end;
    end;
  end;

  -- Stage 1 compares the stash with the registered flow and reads the set
  -- word from LUT RAM, both after the writes of the cycle before.
  if pipe[1].kind = L_SEAL | pipe[1].kind = L_RETRY | pipe[1].kind = L_RELEASE then
    for p: PlaceT do
      if place_table(p) = T_STASH then pipe[1].fresh[p] := true; end;
    end;
  end;
  if pipe[1].kind != L_NONE then pipe[1].word_fresh := true; end;

  -- Read the link in stage 3: a release at the head that D3 and older
  -- decisions or the read give, a retry at its own vector.
  if pipe[3].kind = L_RELEASE then
    state_from(pipe[3], HISTORY - 2, LINK_GUARD - 2, head);
    if head.held then
      if head.parked then link_read(pipe[3], head.head, m); end;
    end;
  elsif pipe[3].kind = L_RETRY then
    link_read(pipe[3], pipe[3].vector, m);
  end;
  if pipe[4].kind != L_NONE then resolve(pipe[4]); end;

  -- Stage 6 holds nothing once it has written, so it is emptied to merge states.
  apply(m);
  pending := made;
  undefine pipe[DEPTH - 1];
  pipe[DEPTH - 1].kind := L_NONE;

  -- History: the decision of this cycle becomes D1. Forwarding needs no
  -- link write or due push of a decision, so those are dropped to merge states.
  for j: HistT do
    if j < HISTORY then history[HISTORY + 1 - j] := history[HISTORY - j]; end;
  end;
  history[1] := made;
  history[1].next_we := false; history[1].stale_we := false; history[1].push := false;
  undefine history[1].next_addr; undefine history[1].next_data; undefine history[1].stale_addr;

  -- Clear the decisions that no request can look at any more, to merge
  -- states. A request in stage i looks back to history[i + 2] in later
  -- cycles, a request that enters next only to history[1], and one in stage
  -- 4 has taken D2 to D6 already.
  for h: HistT do
    if h >= 2 then
      keep := false;
      for i: StageT do
        if i <= 3 & i + 2 >= h & pipe[i].kind != L_NONE then keep := true; end;
      end;
      if !keep then no_decision(history[h]); end;
    end;
  end;
end;

-- a release waits while a release of its flow is in stages 1 to DEPTH - 1
function release_waits(f: FlowT): boolean;
begin
  if !STALL then return false; end;
  for i: StageT do
    if i < DEPTH - 1 then
      if pipe[i].kind = L_RELEASE then
        if pipe[i].flow = f then return true; end;
      end;
    end;
  end;
  return false;
end;

function pipeline_empty(): boolean;
begin
  for i: StageT do
    if pipe[i].kind != L_NONE then return false; end;
  end;
  return true;
end;

------------------------------------------------------------------------
-- list walks for the invariants

-- the parked list of a flow links exactly its parked vectors, head to tail
function parked_list_whole(f: FlowT): boolean;
var count: VecCount; x: VecT; found: boolean; e: Entry; steps: VecCount;
begin
  count := 0;
  for v: VecT do
    if flow_of(v) = f & vstate[v] = V_PARKED then count := count + 1; end;
  end;
  found := false;
  for c: CellT do
    if entries[c].valid then
      if entries[c].flow = f then found := true; e := entries[c]; end;
    end;
  end;
  if !found | !e.parked then return count = 0; end;
  x := e.head; steps := 1;
  while x != e.tail do
    if flow_of(x) != f | vstate[x] != V_PARKED | steps >= count then return false; end;
    if isundefined(links[x]) then return false; end;
    x := links[x]; steps := steps + 1;
  end;
  return flow_of(x) = f & vstate[x] = V_PARKED & steps = count;
end;

-- the wait list of a set links exactly its waiting vectors, head to tail
function wait_list_whole(s: SetT): boolean;
var count: VecCount; x: VecT; steps: VecCount;
begin
  count := 0;
  for v: VecT do
    if set_of(flow_of(v)) = s & (vstate[v] = V_LISTED | vstate[v] = V_RETRY_SENT) then count := count + 1; end;
  end;
  if !words[s].waiting then return count = 0; end;
  x := words[s].head; steps := 1;
  while x != words[s].tail do
    if set_of(flow_of(x)) != s | (vstate[x] != V_LISTED & vstate[x] != V_RETRY_SENT) | steps >= count then
      return false;
    end;
    if isundefined(links[x]) then return false; end;
    x := links[x]; steps := steps + 1;
  end;
  return set_of(flow_of(x)) = s & (vstate[x] = V_LISTED | vstate[x] = V_RETRY_SENT) & steps = count;
end;

function way_free(s: SetT): boolean;
begin
  return exists w: WayT do !entries[s * WAYS + w].valid end;
end;

function in_due_queue(s: SetT): boolean;
begin
  return exists i: SetT do i < due_count & due_queue[i] = s end;
end;

-- every flow has exactly one entry while it holds, else none
function entries_match_holders(): boolean;
var count: array [FlowT] of CellCount; e: Entry;
begin
  for f: FlowT do count[f] := 0; end;
  for c: CellT do
    e := true_entry(c);
    if e.valid then count[e.flow] := count[e.flow] + 1; end;
  end;
  for f: FlowT do
    if isundefined(holder[f]) then
      if count[f] != 0 then return false; end;
    elsif count[f] != 1 then return false;
    end;
  end;
  return true;
end;

-- a valid cell lies in the A set or the B set of its flow, or in the stash
function cell_of_its_flow(c: CellT): boolean;
begin
  if !entries[c].valid then return true; end;
  return exists p: PlaceT do cell_of(entries[c].flow, p) = c end;
end;

------------------------------------------------------------------------
-- start state and rules, one core cycle each

startstate "start"
begin
  undefine pipe; undefine history; undefine pending; undefine entries; undefine words; undefine links;
  undefine due_queue; undefine token_set; undefine token_vector;
  undefine holder; undefine order; undefine retries; undefine passes;
  undefine resolved_state; undefine resolved_set; undefine taken_found; undefine taken;
  for i: StageT do pipe[i].kind := L_NONE; end;
  for j: HistT do no_decision(history[j]); end;
  no_decision(pending);
  for c: CellT do entries[c].valid := false; end;
  for s: SetT do
    for w: WayT do words[s].marks[w] := false; end;
    words[s].waiting := false; words[s].due := false;
  end;
  due_count := 0; token_busy := false;
  for v: VecT do vstate[v] := V_IDLE; end;
  for f: FlowT do order_count[f] := 0; end;
end;

rule "idle cycle"
  true
==>
begin
  cycle(L_NONE, 0, 0, 0);
end;

ruleset v: VecT do
rule "seal enters"
  vstate[v] = V_IDLE
==>
begin
  vstate[v] := V_SEALING;
  cycle(L_SEAL, flow_of(v), set_of(flow_of(v)), v);
end;

-- A retry may enter in any cycle after its wake was decided, which covers
-- every round trip through the slice.
rule "retry enters"
  vstate[v] = V_RETRY_SENT
==>
begin
  vstate[v] := V_RETRYING;
  cycle(L_RETRY, flow_of(v), set_of(flow_of(v)), v);
end;
end;

ruleset f: FlowT do
rule "release enters"
  !isundefined(holder[f]) & !release_waits(f)
==>
begin
  if vstate[holder[f]] = V_HOLDING then
    vstate[holder[f]] := V_RELEASING;
    cycle(L_RELEASE, f, set_of(f), 0);
  else
    cycle(L_NONE, 0, 0, 0);
  end;
end;
end;

rule "wake enters"
  !token_busy & due_count > 0
==>
var s: SetT;
begin
  s := due_queue[0];
  for i: SetT do
    if i < SETS - 1 then
      if isundefined(due_queue[i + 1]) then undefine due_queue[i]; else due_queue[i] := due_queue[i + 1]; end;
    end;
  end;
  undefine due_queue[SETS - 1];
  due_count := due_count - 1;
  token_busy := true; token_set := s;
  cycle(L_WAKE, 0, s, 0);
end;

------------------------------------------------------------------------
-- properties

invariant "at most one holder per flow"
  forall v: VecT do vstate[v] = V_HOLDING -> holder[flow_of(v)] = v end;

invariant "no vector parked behind a free lock"
  pipeline_empty() -> forall v: VecT do (vstate[v] = V_PARKED -> !isundefined(holder[flow_of(v)])) end;

-- D1 is written in the next cycle, so the entries are taken as they will be then
invariant "entry in exactly one place while its flow holds"
  entries_match_holders();

invariant "one entry per flow"
  forall c: CellT do forall d: CellT do
    (c != d & entries[c].valid & entries[d].valid) -> entries[c].flow != entries[d].flow
  end end;

invariant "entry in a place of its flow"
  forall c: CellT do cell_of_its_flow(c) end;

invariant "no seal dropped"
  pipeline_empty() -> forall v: VecT do
    vstate[v] = V_IDLE | vstate[v] = V_HOLDING | vstate[v] = V_PARKED | vstate[v] = V_LISTED | vstate[v] = V_RETRY_SENT
  end;

invariant "parked lists whole"
  pipeline_empty() -> forall f: FlowT do parked_list_whole(f) end;

invariant "wait lists whole"
  pipeline_empty() -> forall s: SetT do wait_list_whole(s) end;

invariant "due bit matches the due queue"
  pipeline_empty() -> forall s: SetT do words[s].due = in_due_queue(s) end;

invariant "token with the head of its set"
  (pipeline_empty() & token_busy) ->
    (vstate[token_vector] = V_RETRY_SENT & words[token_set].waiting & words[token_set].head = token_vector);

invariant "closed set with a free way is due or its head has a retry"
  pipeline_empty() -> forall s: SetT do
    (words[s].waiting & way_free(s)) ->
      (words[s].due | (token_busy & token_set = s) | vstate[words[s].head] = V_RETRY_SENT)
  end;

-- Set DRAIN_CHECK to false where the proof would not finish in five minutes.
liveness "lock table drains"
  !DRAIN_CHECK | (pipeline_empty() & forall v: VecT do vstate[v] = V_IDLE end);

ruleset v: VecT do
liveness "waiting seal takes its lock or parks"
  !DRAIN_CHECK | (vstate[v] != V_LISTED & vstate[v] != V_RETRY_SENT & vstate[v] != V_RETRYING);
end;
