-- Lock table pipeline

const
  FLOWS: 2;
  VECTORS: 3;
  WAYS: 1;
  SETS: 1;
  DEPTH: 7;
  HISTORY: 6;
  FORWARD: true;
  HEAD_LINK: true;
  KEEP_LINK: true;
  WAIT_LINK: true;
  STALL: true;
  GUARD_READ: true;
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
    way: WayT;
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
    entry_way: WayT;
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
    ways: array [WayT] of Entry;
    word: SetWord;
    read: boolean;
    rhead: VecT;
    rnext: VecT;
    resolved: State;
    sresolved: SetState;
    taken_found: array [WayT] of boolean;
    taken: array [WayT] of boolean;
    made: Decision;
  end;

var
  pipe: array [StageT] of Request;
  history: array [HistT] of Decision;
  entries: array [SetT] of array [WayT] of Entry;
  words: array [SetT] of SetWord;
  links: array [VecT] of VecT;
  due_queue: array [SetT] of SetT;
  due_count: SetCount;
  token_busy: boolean;
  token_set: SetT;
  token_vector: VecT;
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

function forward_way(s: SetT; w: WayT; first: HistT; last: HistT): HistSel;
begin
  if !FORWARD then return 0; end;
  for j: HistT do
    if j >= first & j <= last then
      if history[j].entry_we then
        if history[j].set = s & history[j].entry_way = w then return j; end;
      end;
    end;
  end;
  return 0;
end;

-- The flow's state from the entry read. Every way that a decision of the
-- window has written is ignored, because the read may have met that write
-- and returned undefined data.
procedure state_from_read(r: Request; last: HistSel; var s: State);
var j: HistSel;
begin
  s.held := false; s.linked := false;
  for w: WayT do
    j := 0;
    if last > 0 & GUARD_READ then j := forward_way(r.set, w, 1, last); end;
    if j = 0 then
      assert !isundefined(r.ways[w].valid) "undefined entry read used";
      if r.ways[w].valid then
        if r.ways[w].flow = r.flow then
          s.held := true; s.way := w; s.parked := r.ways[w].parked;
          if s.parked then s.head := r.ways[w].head; s.tail := r.ways[w].tail; end;
        end;
      end;
    end;
  end;
end;

-- the state from the youngest of the first decisions of the history, else the read
procedure state_from(r: Request; last: HistSel; var s: State);
var j: HistSel;
begin
  j := forward_flow(r.flow, 1, last);
  if j > 0 then s := history[j].state; else state_from_read(r, last, s); end;
end;

procedure set_from(r: Request; last: HistSel; var t: SetState);
var j: HistSel;
begin
  j := forward_set(r.set, 1, last);
  if j > 0 then
    t := history[j].sstate;
  else
    assert !isundefined(r.word.waiting) "undefined set word read used";
    t.word := r.word; t.linked := false; undefine t.link;
  end;
end;

-- stage 4: flow state, set state and free ways from the decisions that will
-- be D2 and older at the decision, else from the read
procedure resolve(var r: Request);
var j: HistSel;
begin
  if r.kind != L_WAKE then state_from(r, HISTORY - 1, r.resolved); end;
  set_from(r, HISTORY - 1, r.sresolved);
  for w: WayT do
    j := forward_way(r.set, w, 1, HISTORY - 1);
    r.taken_found[w] := j > 0;
    if j > 0 then r.taken[w] := history[j].entry_valid; end;
  end;
end;

------------------------------------------------------------------------
-- ghost checks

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

-- the lowest free way, each way from D1, else from D2 to D6, else the read
procedure free_way(r: Request; var found: boolean; var w: WayT);
var j: HistSel; taken: boolean;
begin
  found := false;
  for v: WayT do
    j := forward_way(r.set, v, 1, 1);
    if j > 0 then taken := history[1].entry_valid;
    elsif r.taken_found[v] then taken := r.taken[v];
    else assert !isundefined(r.ways[v].valid) "undefined way read used"; taken := r.ways[v].valid;
    end;
    if !found & !taken then found := true; w := v; end;
  end;
end;

-- park behind the flow's lock
procedure park(v: VecT; var s: State; var m: Decision);
begin
  assert older_settled(v) "vector parked ahead of an older waiting vector of its flow";
  m.entry_we := true; m.entry_way := s.way; m.entry_valid := true;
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
procedure leave(r: Request; var t: SetState; var m: Decision);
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

procedure decide(var r: Request);
var j: HistSel; s: State; t: SetState; found: boolean; w: WayT; after: VecT; m: Decision; closed_park: boolean;
begin
  undefine m;
  m.flowed := r.kind != L_WAKE;
  if m.flowed then m.flow := r.flow; end;
  m.set_we := true; m.set := r.set;
  m.entry_we := false; m.next_we := false; m.stale_we := false; m.push := false;

  -- set state: D1 of the same set, else the state resolved in stage 4
  j := forward_set(r.set, 1, 1);
  if j > 0 then t := history[1].sstate; else t := r.sresolved; end;

  -- flow state: D1 of the same flow, else the state resolved in stage 4
  if r.kind != L_WAKE then
    j := forward_flow(r.flow, 1, 1);
    if j > 0 then s := history[1].state; else s := r.resolved; end;
    if !s.held then undefine s.parked; end;
    if s.held & !s.parked then undefine s.head; undefine s.tail; s.linked := false; end;
  else
    undefine s; s.held := false; s.linked := false;
  end;

  if r.kind = L_SEAL then
    order[r.flow][order_count[r.flow]] := r.vector;
    order_count[r.flow] := order_count[r.flow] + 1;
    closed_park := false;
    if t.word.waiting & s.held then
      closed_park := CLOSED_PARK = 2 | (CLOSED_PARK = 1 & !t.word.marks[s.way]);
    end;
    if t.word.waiting & !closed_park then
      join(r.vector, t, m);
    elsif s.held then
      park(r.vector, s, m);
    else
      free_way(r, found, w);
      if found then
        m.entry_we := true; m.entry_way := w; m.entry_valid := true;
        s.held := true; s.parked := false; s.way := w; s.linked := false;
        grant_lock(r.vector);
      else
        join(r.vector, t, m);
      end;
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
      free_way(r, found, w);
      if found then
        assert older_settled(r.vector) "vector took a way ahead of an older waiting vector of its flow";
        m.entry_we := true; m.entry_way := w; m.entry_valid := true;
        s.held := true; s.parked := false; s.way := w; s.linked := false;
        if CLOSED_PARK = 1 then t.word.marks[w] := true; end;
        grant_lock(r.vector);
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
    m.entry_we := true; m.entry_way := s.way;
    if !s.parked then
      m.entry_valid := false;
      s.held := false;
      -- a way freed in a closed set makes it due
      if t.word.waiting & !t.word.due & RELEASE_DUE then
        if !(token_busy & (!TOKEN_SET | token_set = r.set)) then
          t.word.due := true; m.push := true;
        end;
      end;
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

  if !s.held then undefine s.parked; undefine s.way; end;
  if !s.linked then undefine s.link; end;
  if m.flowed then m.state := s; end;
  if !t.word.waiting then undefine t.word.head; undefine t.word.tail; end;
  if !t.linked then undefine t.link; end;
  m.sstate := t;
  r.made := m;

  -- drop the reads, which no later stage uses
  undefine r.ways; undefine r.word; undefine r.read; undefine r.rhead; undefine r.rnext;
  undefine r.resolved; undefine r.sresolved; undefine r.taken_found; undefine r.taken;
  undefine r.vector; undefine r.set;
  if r.kind != L_RELEASE then undefine r.flow; end;
end;

------------------------------------------------------------------------
-- one core cycle

procedure apply(m: Decision);
var e: Entry;
begin
  if m.entry_we then
    undefine e;
    e.valid := m.entry_valid;
    if m.entry_valid then
      e.flow := m.flow; e.parked := m.state.parked;
      if m.state.parked then e.head := m.state.head; e.tail := m.state.tail; end;
    end;
    entries[m.set][m.entry_way] := e;
  end;
  if m.set_we then words[m.set] := m.sstate.word; end;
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

procedure link_read(var r: Request; h: VecT; writes: boolean; m: Decision);
begin
  r.read := true; r.rhead := h;
  if isundefined(links[h]) then undefine r.rnext; else r.rnext := links[h]; end;
  if writes then
    if m.next_we & m.next_addr = h then undefine r.rnext; end;
    if m.stale_we & m.stale_addr = h then undefine r.rnext; end;
  end;
end;

procedure cycle(n: Request);
var writes: boolean; m: Decision; none: Decision; head: State;
begin
  for i: StageT do
    if i < DEPTH - 1 then pipe[DEPTH - 1 - i] := pipe[DEPTH - 2 - i]; end;
  end;
  pipe[0] := n;

  -- the decision of stage 5, and the writes of the decision made a cycle ago
  if pipe[DEPTH - 2].kind != L_NONE then decide(pipe[DEPTH - 2]); end;
  writes := pipe[DEPTH - 1].kind != L_NONE;
  if writes then m := pipe[DEPTH - 1].made; end;

  -- stage 0 reads, undefined where the same cycle writes
  if pipe[0].kind != L_NONE then
    pipe[0].ways := entries[pipe[0].set];
    pipe[0].word := words[pipe[0].set];
    if writes then
      if m.set = pipe[0].set then
        undefine pipe[0].word;
        if m.entry_we then undefine pipe[0].ways[m.entry_way]; end;
      end;
    end;
  end;

  -- Link read in stage 3: a release at the head that D3 and older decisions
  -- or the read give, a retry at its own vector. A link written in the same
  -- cycle reads as undefined.
  if pipe[3].kind = L_RELEASE then
    state_from(pipe[3], HISTORY - 2, head);
    if head.held then
      if head.parked then link_read(pipe[3], head.head, writes, m); end;
    end;
  elsif pipe[3].kind = L_RETRY then
    link_read(pipe[3], pipe[3].vector, writes, m);
  end;
  if pipe[4].kind != L_NONE then resolve(pipe[4]); end;

  if writes then apply(m); end;

  -- history: the decision of this cycle becomes D1
  for j: HistT do
    if j < HISTORY then history[HISTORY + 1 - j] := history[HISTORY - j]; end;
  end;
  undefine none;
  none.flowed := false; none.set_we := false; none.entry_we := false; none.next_we := false;
  none.stale_we := false; none.push := false;
  if pipe[DEPTH - 2].kind != L_NONE then history[1] := pipe[DEPTH - 2].made; else history[1] := none; end;

  -- Stage 4 reads no further back than D5, which is D6 at the decision, so
  -- the oldest entry is cleared to merge states.
  history[HISTORY] := none;
  if writes then undefine pipe[DEPTH - 1].made; end;
end;

function request(k: Kind; f: FlowT; s: SetT; v: VecT): Request;
var n: Request;
begin
  undefine n;
  n.kind := k; n.read := false;
  if k != L_NONE then n.set := s; end;
  if k = L_SEAL | k = L_RELEASE | k = L_RETRY then n.flow := f; end;
  if k = L_SEAL | k = L_RETRY then n.vector := v; end;
  return n;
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
  for w: WayT do
    if entries[set_of(f)][w].valid then
      if entries[set_of(f)][w].flow = f then found := true; e := entries[set_of(f)][w]; end;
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
  return exists w: WayT do !entries[s][w].valid end;
end;

function in_due_queue(s: SetT): boolean;
begin
  return exists i: SetT do i < due_count & due_queue[i] = s end;
end;

------------------------------------------------------------------------
-- start state and rules, one core cycle each

startstate "start"
begin
  undefine pipe; undefine history; undefine entries; undefine words; undefine links;
  undefine due_queue; undefine token_set; undefine token_vector;
  undefine holder; undefine order; undefine retries; undefine passes;
  for i: StageT do pipe[i].kind := L_NONE; end;
  for j: HistT do
    history[j].flowed := false; history[j].set_we := false; history[j].entry_we := false;
    history[j].next_we := false; history[j].stale_we := false; history[j].push := false;
  end;
  for s: SetT do
    for w: WayT do entries[s][w].valid := false; words[s].marks[w] := false; end;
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
  cycle(request(L_NONE, 0, 0, 0));
end;

ruleset v: VecT do
rule "seal enters"
  vstate[v] = V_IDLE
==>
begin
  vstate[v] := V_SEALING;
  cycle(request(L_SEAL, flow_of(v), set_of(flow_of(v)), v));
end;

-- A retry may enter in any cycle after its wake was decided, which covers
-- every round trip through the slice.
rule "retry enters"
  vstate[v] = V_RETRY_SENT
==>
begin
  vstate[v] := V_RETRYING;
  cycle(request(L_RETRY, flow_of(v), set_of(flow_of(v)), v));
end;
end;

ruleset f: FlowT do
rule "release enters"
  !isundefined(holder[f]) & !release_waits(f)
==>
begin
  if vstate[holder[f]] = V_HOLDING then
    vstate[holder[f]] := V_RELEASING;
    cycle(request(L_RELEASE, f, set_of(f), 0));
  else
    cycle(request(L_NONE, 0, 0, 0));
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
  cycle(request(L_WAKE, 0, s, 0));
end;

------------------------------------------------------------------------
-- properties

invariant "at most one holder per flow"
  forall v: VecT do forall u: VecT do
    (v != u & vstate[v] = V_HOLDING & vstate[u] = V_HOLDING) -> flow_of(v) != flow_of(u)
  end end;

invariant "no vector parked behind a free lock"
  pipeline_empty() -> forall v: VecT do (vstate[v] = V_PARKED -> !isundefined(holder[flow_of(v)])) end;

invariant "lock entry matches the holder"
  pipeline_empty() -> forall f: FlowT do
    (!isundefined(holder[f]) = exists w: WayT do entries[set_of(f)][w].valid & entries[set_of(f)][w].flow = f end)
  end;

invariant "one entry per flow"
  forall s: SetT do forall w: WayT do forall u: WayT do
    (w != u & entries[s][w].valid & entries[s][u].valid) -> entries[s][w].flow != entries[s][u].flow
  end end end;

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
