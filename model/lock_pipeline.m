-- Lock table pipeline

const
  FLOWS: 2;
  VECTORS: 4;
  WAYS: 1;
  DEPTH: 7;
  HISTORY: 6;
  SPLIT: true;
  FORWARD: true;
  HEAD_LINK: true;
  KEEP_LINK: true;
  STALL: true;
  GUARD_READ: true;
  DRAIN_CHECK: true;

type
  FlowT: 0..FLOWS-1;
  VecT: 0..VECTORS-1;
  VecCount: 0..VECTORS;
  WayT: 0..WAYS-1;
  StageT: 0..DEPTH-1;
  HistT: 1..HISTORY;
  HistSel: 0..HISTORY;
  Kind: enum { L_NONE, L_SEAL, L_RELEASE };
  VecState: enum { V_IDLE, V_SEALING, V_WAITING, V_HOLDING, V_RELEASING };

  Entry: record
    valid: boolean;
    flow: FlowT;
    parked: boolean;
    head: VecT;
    tail: VecT;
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

  Decision: record
    flowed: boolean;
    flow: FlowT;
    state: State;
    entry_we: boolean;
    entry_way: WayT;
    entry_valid: boolean;
    next_we: boolean;
    next_addr: VecT;
    next_data: VecT;
  end;

  Request: record
    kind: Kind;
    flow: FlowT;
    vector: VecT;
    ways: array [WayT] of Entry;
    read: boolean;
    rhead: VecT;
    rnext: VecT;
    resolved: State;
    taken_found: array [WayT] of boolean;
    taken: array [WayT] of boolean;
    made: Decision;
  end;

var
  pipe: array [StageT] of Request;
  history: array [HistT] of Decision;
  entries: array [WayT] of Entry;
  links: array [VecT] of VecT;
  vstate: array [VecT] of VecState;
  vdropped: array [VecT] of boolean;
  holder: array [FlowT] of VecT;
  order: array [FlowT] of array [VecT] of VecT;
  order_count: array [FlowT] of VecCount;

-- the first vectors belong to flow 0, the last FLOWS - 1 to one flow each
function flow_of(v: VecT): FlowT;
begin
  if v <= VECTORS - FLOWS then return 0; else return v - (VECTORS - FLOWS); end;
end;

-- the decision stage and the stage whose writes reach the memories
function decide_stage(): StageT;
begin
  if SPLIT then return DEPTH - 2; else return DEPTH - 1; end;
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

function forward_way(w: WayT; first: HistT; last: HistT): HistSel;
begin
  if !FORWARD then return 0; end;
  for j: HistT do
    if j >= first & j <= last then
      if history[j].entry_we then
        if history[j].entry_way = w then return j; end;
      end;
    end;
  end;
  return 0;
end;

function forward_link(v: VecT): HistSel;
begin
  if !FORWARD then return 0; end;
  for j: HistT do
    if history[j].next_we then
      if history[j].next_addr = v then return j; end;
    end;
  end;
  return 0;
end;

-- The flow's state from the entry read. The split pipeline ignores every way
-- that a decision of the window has written, because the read may have met
-- that write and returned undefined data.
procedure state_from_read(r: Request; last: HistSel; var s: State);
var j: HistSel;
begin
  s.held := false; s.linked := false;
  for w: WayT do
    j := 0;
    if last > 0 & GUARD_READ then j := forward_way(w, 1, last); end;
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

-- stage 4 of the split pipeline: state and free ways from the decisions
-- that will be D2 and older at the decision, else from the read
procedure resolve(var r: Request);
var j: HistSel;
begin
  state_from(r, HISTORY - 1, r.resolved);
  for w: WayT do
    j := forward_way(w, 1, HISTORY - 1);
    r.taken_found[w] := j > 0;
    if j > 0 then r.taken[w] := history[j].entry_valid; end;
  end;
end;

------------------------------------------------------------------------
-- decision

procedure grant_lock(v: VecT);
var f: FlowT;
begin
  f := flow_of(v);
  assert isundefined(holder[f]) "two vectors of one atomic flow hold the lock";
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

procedure decide(var r: Request);
var j: HistSel; s: State; found: boolean; taken: boolean; w: WayT; after: VecT; m: Decision;
begin
  undefine m;
  m.flowed := true; m.flow := r.flow;
  m.entry_we := false; m.next_we := false;

  -- key state: the youngest decision of the flow, else the read
  if SPLIT then
    j := forward_flow(r.flow, 1, 1);
    if j > 0 then s := history[1].state; else s := r.resolved; end;
  else
    j := forward_flow(r.flow, 1, HISTORY);
    if j > 0 then s := history[j].state; else state_from_read(r, 0, s); end;
  end;
  if !s.held then undefine s.parked; end;
  if s.held & !s.parked then undefine s.head; undefine s.tail; s.linked := false; end;

  if r.kind = L_SEAL then
    order[r.flow][order_count[r.flow]] := r.vector;
    order_count[r.flow] := order_count[r.flow] + 1;
    if !s.held then
      -- the lowest free way, each way from the youngest write in the window, else the read
      found := false;
      for v: WayT do
        if SPLIT then
          j := forward_way(v, 1, 1);
          if j > 0 then taken := history[1].entry_valid;
          elsif r.taken_found[v] then taken := r.taken[v];
          else assert !isundefined(r.ways[v].valid) "undefined way read used"; taken := r.ways[v].valid;
          end;
        else
          j := forward_way(v, 1, HISTORY);
          if j > 0 then taken := history[j].entry_valid;
          else assert !isundefined(r.ways[v].valid) "undefined way read used"; taken := r.ways[v].valid;
          end;
        end;
        if !found & !taken then found := true; w := v; end;
      end;
      if found then
        m.entry_we := true; m.entry_way := w; m.entry_valid := true;
        s.held := true; s.parked := false; s.way := w; s.linked := false;
        grant_lock(r.vector);
      else
        assert isundefined(holder[r.flow]) "drop while the flow holds the lock";
        order_count[r.flow] := order_count[r.flow] - 1;
        undefine order[r.flow][order_count[r.flow]];
        vstate[r.vector] := V_IDLE;
        vdropped[r.vector] := true;
      end;
    else
      m.entry_we := true; m.entry_way := s.way; m.entry_valid := true;
      if s.parked then
        m.next_we := true; m.next_addr := s.tail; m.next_data := r.vector;
        if s.head = s.tail then s.linked := true; s.link := r.vector;
        elsif !KEEP_LINK then s.linked := false;
        end;
        s.tail := r.vector;
      else
        s.parked := true; s.head := r.vector; s.tail := r.vector; s.linked := false;
      end;
      vstate[r.vector] := V_WAITING;
    end;
  else
    assert s.held "release of a flow without a lock";
    assert vstate[holder[r.flow]] = V_RELEASING "release by a vector that does not hold the lock";
    vstate[holder[r.flow]] := V_IDLE;
    undefine holder[r.flow];
    m.entry_we := true; m.entry_way := s.way;
    if !s.parked then
      m.entry_valid := false;
      s.held := false;
    else
      m.entry_valid := true;
      grant_lock(s.head);
      if s.head = s.tail then
        s.parked := false; undefine s.head; undefine s.tail;
      else
        -- the link of the head: carried by the state, else from the history, else the stage 2 read
        if SPLIT & HEAD_LINK & s.linked then
          after := s.link;
        else
          j := 0;
          if !SPLIT then j := forward_link(s.head); end;
          if j > 0 then
            after := history[j].next_data;
          else
            assert r.read & r.rhead = s.head "parked list read for another head";
            assert !isundefined(r.rnext) "undefined parked link used";
            after := r.rnext;
          end;
        end;
        s.head := after;
      end;
      s.linked := false; undefine s.link;
    end;
  end;
  if !s.held then undefine s.parked; undefine s.way; end;
  if !s.linked then undefine s.link; end;
  m.state := s;
  r.made := m;

  -- drop the reads, which no later stage uses
  undefine r.ways; undefine r.read; undefine r.rhead; undefine r.rnext;
  undefine r.resolved; undefine r.taken_found; undefine r.taken;
  undefine r.vector;
end;

------------------------------------------------------------------------
-- one core cycle

procedure apply(m: Decision);
begin
  if m.entry_we then
    if m.entry_valid then
      entries[m.entry_way].valid := true;
      entries[m.entry_way].flow := m.flow;
      entries[m.entry_way].parked := m.state.parked;
      if m.state.parked then
        entries[m.entry_way].head := m.state.head; entries[m.entry_way].tail := m.state.tail;
      else
        undefine entries[m.entry_way].head; undefine entries[m.entry_way].tail;
      end;
    else
      entries[m.entry_way].valid := false;
      undefine entries[m.entry_way].flow; undefine entries[m.entry_way].parked;
      undefine entries[m.entry_way].head; undefine entries[m.entry_way].tail;
    end;
  end;
  if m.next_we then links[m.next_addr] := m.next_data; end;
end;

procedure link_read(var r: Request; h: VecT; writes: boolean; m: Decision);
begin
  r.read := true; r.rhead := h;
  if isundefined(links[h]) then undefine r.rnext; else r.rnext := links[h]; end;
  if writes then
    if m.next_we & m.next_addr = h then undefine r.rnext; end;
  end;
end;

procedure cycle(n: Request);
var d: StageT; writes: boolean; m: Decision; none: Decision; head: State;
begin
  for i: StageT do
    if i < DEPTH - 1 then pipe[DEPTH - 1 - i] := pipe[DEPTH - 2 - i]; end;
  end;
  pipe[0] := n;
  d := decide_stage();

  -- the writes of this cycle: the decision made a cycle ago, or this cycle's in the five-stage pipeline
  if pipe[d].kind != L_NONE then decide(pipe[d]); end;
  writes := pipe[DEPTH - 1].kind != L_NONE;
  if writes then m := pipe[DEPTH - 1].made; end;

  -- stage 0 entry read, undefined in a way written in the same cycle (split) or the old data (five stages)
  if pipe[0].kind != L_NONE then
    pipe[0].ways := entries;
    if SPLIT & writes then
      if m.entry_we then undefine pipe[0].ways[m.entry_way]; end;
    end;
  end;

  -- Link read of a release in stage 2 at the head seen in stage 0, or in the
  -- split pipeline in stage 3 at the head that D3 and older decisions or the
  -- read give. A link written in the same cycle reads as undefined.
  if SPLIT then
    if pipe[3].kind = L_RELEASE then
      state_from(pipe[3], HISTORY - 2, head);
      if head.held then
        if head.parked then link_read(pipe[3], head.head, writes, m); end;
      end;
    end;
    if pipe[4].kind != L_NONE then resolve(pipe[4]); end;
  elsif pipe[2].kind = L_RELEASE then
    for w: WayT do
      if pipe[2].ways[w].valid then
        if pipe[2].ways[w].flow = pipe[2].flow & pipe[2].ways[w].parked then
          link_read(pipe[2], pipe[2].ways[w].head, writes, m);
        end;
      end;
    end;
  end;

  if writes then apply(m); end;

  -- history: the decision of this cycle becomes D1
  for j: HistT do
    if j < HISTORY then history[HISTORY + 1 - j] := history[HISTORY - j]; end;
  end;
  undefine none;
  none.flowed := false; none.entry_we := false; none.next_we := false;
  if pipe[d].kind != L_NONE then history[1] := pipe[d].made; else history[1] := none; end;

  -- The split pipeline reads no further than D5 of a stage-4 request, which
  -- is D6 at its decision, so the oldest entry is cleared to merge states.
  if SPLIT then history[HISTORY] := none; end;
  if writes then undefine pipe[DEPTH - 1].made; end;
end;

function request(k: Kind; f: FlowT; v: VecT): Request;
var n: Request;
begin
  undefine n;
  n.kind := k; n.flow := f; n.read := false;
  if k = L_SEAL then n.vector := v; end;
  return n;
end;

-- a release waits while a release of its flow is in stages 1 to DEPTH - 1
function release_waits(f: FlowT): boolean;
begin
  if !STALL then return false; end;
  for i: StageT do
    if i < DEPTH - 1 then
      if pipe[i].kind = L_RELEASE & pipe[i].flow = f then return true; end;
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
-- start state and rules, one core cycle each

startstate "start"
begin
  undefine pipe; undefine history; undefine entries; undefine links;
  undefine holder; undefine order;
  for i: StageT do pipe[i].kind := L_NONE; end;
  for j: HistT do
    history[j].flowed := false; history[j].entry_we := false; history[j].next_we := false;
  end;
  for w: WayT do entries[w].valid := false; end;
  for v: VecT do vstate[v] := V_IDLE; vdropped[v] := false; end;
  for f: FlowT do order_count[f] := 0; end;
end;

rule "idle cycle"
  true
==>
begin
  cycle(request(L_NONE, 0, 0));
end;

ruleset v: VecT do
rule "seal enters"
  vstate[v] = V_IDLE & !vdropped[v]
==>
begin
  vstate[v] := V_SEALING;
  cycle(request(L_SEAL, flow_of(v), v));
end;
end;

ruleset f: FlowT do
rule "release enters"
  !isundefined(holder[f]) & !release_waits(f)
==>
begin
  if vstate[holder[f]] = V_HOLDING then
    vstate[holder[f]] := V_RELEASING;
    cycle(request(L_RELEASE, f, 0));
  else
    cycle(request(L_NONE, 0, 0));
  end;
end;
end;

------------------------------------------------------------------------
-- properties

invariant "at most one holder per flow"
  forall v: VecT do forall u: VecT do
    (v != u & vstate[v] = V_HOLDING & vstate[u] = V_HOLDING) -> flow_of(v) != flow_of(u)
  end end;

invariant "no vector parked behind a free lock"
  pipeline_empty() -> forall f: FlowT do (isundefined(holder[f]) -> order_count[f] = 0) end;

invariant "lock entry matches the holder"
  pipeline_empty() -> forall f: FlowT do
    (!isundefined(holder[f]) = exists w: WayT do entries[w].valid & entries[w].flow = f end) end;

invariant "one entry per flow"
  forall w: WayT do forall u: WayT do
    (w != u & entries[w].valid & entries[u].valid) -> entries[w].flow != entries[u].flow
  end end;

-- Set DRAIN_CHECK to false where the proof would not finish in five minutes.
liveness "lock table drains"
  !DRAIN_CHECK | (pipeline_empty() & forall v: VecT do vstate[v] = V_IDLE end);
