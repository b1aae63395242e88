-- Weighted dispatch pipeline

const
  QUANTUM: 4;
  FRAME: 4;               -- longest frame in words
  MAX_WEIGHT: 2;
  DEPTH: 2;               -- vectors waiting on one link
  OUTSTANDING: 4;         -- grants of the slice not yet popped
  POP_FIRST: 11;          -- earliest pop, in cycles after the grant stage
  TAKE_AFTER_POP: 8;      -- earliest link_take after the pop
  SPACING: 8;             -- grants to one slice
  CHARGE_LATE: 8;         -- latest charge after the pop
  SNAPSHOT_TO_GRANT: 5;   -- grant stage after the snapshot

  -- registers at reset of the run
  WEIGHTED: true;
  STRICT_FIRST: false;    -- position 0 of each link strict-priority
  WEIGHT_FIRST: 1;
  WEIGHT_SECOND: 2;
  GUARD: 16;

  -- environment
  OTHER_LINKS: true;      -- links 2 and 3 take the adder
  SECOND_DEPTH: 0;        -- link 1 queues vectors for its destination 1 only
  SECOND_FRAME: 4;        -- and they are all of this length
  LINK_CHANGES: false;
  REGISTER_WRITES: false;
  WRITES: 1;

  -- design choices, each changed in one failing variant
  PENDING_HOLD: true;
  UP_HOLD: true;
  LOAD_WHILE_PENDING: true;
  WEIGHT_DELAY: 7;

  -- liveness, where the run stays within five minutes
  DRAIN_CHECK: false;

type
  LinkT: 0..1;
  PosT: 0..3;
  DestT: 0..1;
  PhaseT: 0..3;
  StageT: 0..SNAPSHOT_TO_GRANT-1;   -- turns taken 1 to 5 cycles ago
  Deficit: -16..16;
  Guard: 0..63;
  Weight: 1..MAX_WEIGHT;
  Words: 1..FRAME;
  EntryT: 0..DEPTH-1;
  CountT: 0..DEPTH;
  SlotT: 0..OUTSTANDING-1;
  SlotCount: 0..OUTSTANDING;
  WriteT: 0..WRITES-1;
  WriteCount: 0..WRITES;

  -- events of a cycle besides the pop and link_take
  EventT: enum { E_NONE, E_ARRIVE, E_UP, E_MODE, E_STRICT, E_WEIGHT };
  Heads: array [DestT] of boolean;

  LinkRegs: record
    weighted: boolean;
    guard: Guard;
    strict: array [DestT] of boolean;
    weight: array [DestT] of Weight;
  end;

  Turn: record
    valid: boolean;
    link: LinkT;
    chosen: boolean;
    winner: DestT;
    up: boolean;
    pending: boolean;
    eligible: Heads;
    regs: LinkRegs;
  end;

  Grant: record
    valid: boolean;
    age: 0..1;
    link: LinkT;
    dest: DestT;
    weighted: boolean;
    waiting: boolean;      -- a weighted head was eligible in the snapshot
  end;

  Popping: record
    link: LinkT;
    dest: DestT;
    flush: boolean;
    weighted: boolean;
    timer: 0..POP_FIRST;
  end;

  TableWrite: record
    valid: boolean;
    link: LinkT;
    dest: DestT;
    weight: Weight;
    wait: 0..WEIGHT_DELAY;
  end;

  Arbiter: record
    p: PosT;
    dreg: Deficit;
    table: array [PosT] of Deficit;
    c: Guard;
    pending: boolean;
    loaded: boolean;
    charge: Words;
    waited: 1..CHARGE_LATE;
    ready: boolean;
    since_pop: 0..TAKE_AFTER_POP;
    last_granted: boolean;
    held: 0..3;
  end;

  Reference: record
    p: PosT;
    d: array [PosT] of Deficit;
    c: Guard;
    open: boolean;
    dest: DestT;
    frame: Words;
  end;

var
  phase: PhaseT;
  pipe: array [StageT] of Turn;
  grant: Grant;
  arb: array [LinkT] of Arbiter;
  weights: array [LinkT] of array [DestT] of Weight;
  writes: array [WriteT] of TableWrite;
  writes_left: WriteCount;
  regs: array [LinkT] of LinkRegs;
  up: array [LinkT] of boolean;
  queue: array [LinkT] of array [EntryT] of DestT;
  count: array [LinkT] of CountT;
  slice: array [SlotT] of Popping;
  popping: SlotCount;
  since_slice: 0..SPACING;
  ref: array [LinkT] of Reference;

------------------------------------------------------------------------
-- queues

function head_index(l: LinkT; d: DestT): CountT;
begin
  for i: EntryT do
    if i < count[l] then
      if queue[l][i] = d then return i; end;
    end;
  end;
  return DEPTH;
end;

function busy(l: LinkT; d: DestT): boolean;
begin
  for s: SlotT do
    if s < popping then
      if slice[s].link = l & slice[s].dest = d then return true; end;
    end;
  end;
  return false;
end;

function eligible(l: LinkT; d: DestT): boolean;
begin
  return head_index(l, d) < DEPTH & !busy(l, d);
end;

-- the oldest of the heads that pass the filter, DEPTH if none
function oldest(l: LinkT; e: Heads): CountT;
var best: CountT; i: CountT;
begin
  best := DEPTH;
  for d: DestT do
    if e[d] then
      i := head_index(l, d);
      if best = DEPTH then best := d;
      elsif i < head_index(l, best) then best := d;
      end;
    end;
  end;
  return best;
end;

procedure remove_head(l: LinkT; d: DestT);
var i: CountT;
begin
  i := head_index(l, d);
  assert i < DEPTH "pop of a queue without a head";
  for j: EntryT do
    if j >= i & j < DEPTH - 1 then
      if isundefined(queue[l][j + 1]) then undefine queue[l][j]; else queue[l][j] := queue[l][j + 1]; end;
    end;
  end;
  count[l] := count[l] - 1;
  undefine queue[l][count[l]];
end;

------------------------------------------------------------------------
-- the rule of Weighted dispatch, from the reference state

function any_weighted(e: Heads; r: LinkRegs): boolean;
begin
  return exists d: DestT do e[d] & !r.strict[d] end;
end;

function rule_winner(l: LinkT; t: Turn; flush: boolean): CountT;
var strict: Heads; weighted: Heads; k: PosT;
begin
  if flush | !t.regs.weighted then return oldest(l, t.eligible); end;
  for d: DestT do
    strict[d] := t.eligible[d] & t.regs.strict[d];
    weighted[d] := t.eligible[d] & !t.regs.strict[d];
  end;

  -- strict-priority heads first, unless the guard is due and a weighted head waits
  if exists d: DestT do strict[d] end then
    if ref[l].c < t.regs.guard | !any_weighted(t.eligible, t.regs) then return oldest(l, strict); end;
  end;

  -- the pointer's destination while its deficit is above zero, then the round
  if ref[l].p <= 1 then
    if weighted[ref[l].p] & ref[l].d[ref[l].p] > 0 then return ref[l].p; end;
  end;
  for step: 1..4 do
    k := (ref[l].p + step) % 4;
    if k <= 1 then
      if weighted[k] then return k; end;
    end;
  end;
  return DEPTH;
end;

procedure rule_grant(l: LinkT; t: Turn; v: DestT);
var p: PosT;
begin
  if !t.regs.weighted then return; end;
  p := ref[l].p;
  if t.regs.strict[v] then
    if any_weighted(t.eligible, t.regs) then
      if ref[l].c < 63 then ref[l].c := ref[l].c + 1; end;
    else
      ref[l].c := 0;
    end;
    return;
  end;
  if v != p then
    if ref[l].d[p] > 0 then ref[l].d[p] := 0; end;
    ref[l].d[v] := ref[l].d[v] + QUANTUM * t.regs.weight[v];
    ref[l].p := v;
  elsif ref[l].d[p] <= 0 then
    ref[l].d[p] := ref[l].d[p] + QUANTUM * t.regs.weight[v];
  end;
  ref[l].c := 0;
  assert !ref[l].open "weighted grant before the last one was charged";
  ref[l].open := true; ref[l].dest := v; undefine ref[l].frame;
end;

------------------------------------------------------------------------
-- snapshot: class rank, visit rank and age of each eligible head

procedure snapshot(l: LinkT; var t: Turn);
var a: Arbiter; guard: boolean; key: array [DestT] of 0..9; best: CountT;
begin
  a := arb[l];
  undefine t;
  t.valid := true; t.link := l; t.up := up[l]; t.pending := a.pending;
  t.regs := regs[l];
  for d: DestT do t.eligible[d] := eligible(l, d); end;
  t.chosen := exists d: DestT do t.eligible[d] end;
  if !t.chosen then
    undefine t.up; undefine t.pending; undefine t.eligible; undefine t.regs;
    return;
  end;

  if !t.regs.weighted | !t.up then
    t.winner := oldest(l, t.eligible);
  else
    guard := a.c >= t.regs.guard;
    for d: DestT do
      if t.eligible[d] then
        if t.regs.strict[d] != guard then key[d] := 5; else key[d] := 0; end;
        if !t.regs.strict[d] then
          if d = a.p & a.dreg > 0 then key[d] := key[d] + 4;
          else key[d] := key[d] + 3 - ((d + 7 - a.p) % 4);
          end;
        end;
      end;
    end;
    best := DEPTH;
    for d: DestT do
      if t.eligible[d] then
        if best = DEPTH then best := d;
        elsif key[d] > key[best] then best := d;
        elsif key[d] = key[best] & head_index(l, d) < head_index(l, best) then best := d;
        end;
      end;
    end;
    t.winner := best;
  end;
end;

------------------------------------------------------------------------
-- grant stage, cycle G - 1

procedure grant_stage(t: Turn);
var l: LinkT; a: Arbiter; flush: boolean; v: DestT; w: CountT; go: boolean; held: boolean; weighted: boolean;
begin
  l := t.link;
  a := arb[l];
  go := t.chosen & !a.last_granted & since_slice = SPACING;
  if go & UP_HOLD & t.regs.weighted then go := up[l] = t.up; end;
  flush := !up[l];
  held := false;
  if go & !flush then
    go := a.ready;
    if go & PENDING_HOLD & t.regs.weighted & t.pending then go := false; held := true; end;
  end;

  -- deadlock: the pending charge holds a link that can take for two turns at most
  if held then
    assert a.held < 2 "pending charge held a link that could take for three turns";
    arb[l].held := a.held + 1;
  else
    arb[l].held := 0;
  end;
  arb[l].last_granted := go;
  if !go then return; end;

  -- order: the winner of the rule
  v := t.winner;
  w := rule_winner(l, t, flush);
  if flush then
    assert w = v "flush grant to another head than the oldest";
  else
    assert w = v "grant to another head than the rule's winner";
  end;
  assert head_index(l, v) < DEPTH & !busy(l, v) "grant to a queue without an eligible head";

  weighted := !flush & t.regs.weighted & !t.regs.strict[v];
  if !flush then
    rule_grant(l, t, v);
    arb[l].ready := false;
    undefine arb[l].since_pop;
    if weighted then arb[l].pending := true; end;
    if t.regs.weighted then
      grant.valid := true; grant.age := 0; grant.link := l; grant.dest := v;
      grant.weighted := weighted;
      grant.waiting := any_weighted(t.eligible, t.regs);
    end;
  end;

  assert popping < OUTSTANDING "slice grant queue full";
  slice[popping].link := l; slice[popping].dest := v; slice[popping].flush := flush;
  slice[popping].weighted := weighted; slice[popping].timer := 0;
  popping := popping + 1;
  since_slice := 0;
end;

------------------------------------------------------------------------
-- grant updates in cycle G + 1, with the adder

procedure apply_grant();
var l: LinkT; a: Arbiter; v: DestT;
begin
  l := grant.link; v := grant.dest;
  a := arb[l];
  if grant.weighted then
    if v != a.p then
      if a.dreg > 0 then arb[l].table[a.p] := 0; else arb[l].table[a.p] := a.dreg; end;
      assert !isundefined(a.table[v]) "deficit table read at the pointer";
      arb[l].dreg := a.table[v] + QUANTUM * weights[l][v];
      undefine arb[l].table[v];
      arb[l].p := v;
    elsif a.dreg <= 0 then
      arb[l].dreg := a.dreg + QUANTUM * weights[l][v];
    end;
    arb[l].c := 0;
  elsif grant.waiting then
    if a.c < 63 then arb[l].c := a.c + 1; end;
  else
    arb[l].c := 0;
  end;
  undefine grant;
  grant.valid := false;
end;

procedure charge(l: LinkT);
begin
  -- data and ownership: the frame of the link's own weighted grant
  assert ref[l].open "charge without a weighted grant";
  if isundefined(ref[l].frame) then
    error "weighted grant charged before its pop";
  end;
  assert ref[l].frame = arb[l].charge & ref[l].dest = arb[l].p "charge is not the frame of its weighted grant";
  ref[l].open := false; undefine ref[l].dest; undefine ref[l].frame;

  arb[l].dreg := arb[l].dreg - arb[l].charge;
  arb[l].pending := false;
  arb[l].loaded := false;
  undefine arb[l].charge; undefine arb[l].waited;
end;

------------------------------------------------------------------------
-- one core cycle

procedure pop_vector(words: Words; pending: array [LinkT] of boolean);
var e: Popping; l: LinkT;
begin
  e := slice[0];
  l := e.link;
  for s: SlotT do
    if s < OUTSTANDING - 1 then
      if s + 1 < popping then slice[s] := slice[s + 1]; else undefine slice[s]; end;
    end;
  end;
  popping := popping - 1;
  undefine slice[popping];
  remove_head(l, e.dest);
  if e.flush then return; end;

  if pending[l] | !LOAD_WHILE_PENDING then
    arb[l].loaded := true; arb[l].charge := words; arb[l].waited := 1;
  end;
  if e.weighted then
    ref[l].frame := words;
    ref[l].d[e.dest] := ref[l].d[e.dest] - words;
  end;
  arb[l].since_pop := 0;
end;

procedure write_register(event: EventT; l: LinkT; d: DestT);
begin
  writes_left := writes_left - 1;
  switch event
  case E_MODE: regs[l].weighted := !regs[l].weighted;
  case E_STRICT: regs[l].strict[d] := !regs[l].strict[d];
  case E_WEIGHT:
    regs[l].weight[d] := MAX_WEIGHT + 1 - regs[l].weight[d];
    for i: WriteT do
      if !writes[i].valid then
        writes[i].valid := true; writes[i].link := l; writes[i].dest := d;
        writes[i].weight := regs[l].weight[d]; writes[i].wait := WEIGHT_DELAY;
        return;
      end;
    end;
  end;
end;

procedure cycle(words: 0..FRAME; take: 0..2; stall: boolean; event: EventT; l: LinkT; d: DestT);
var t: Turn; pending: array [LinkT] of boolean; adder: boolean;
begin
  for k: LinkT do pending[k] := arb[k].pending; end;

  -- snapshot of the link whose turn it is
  if phase <= 1 then snapshot(phase, t); else undefine t; t.valid := false; end;

  -- charge in a cycle whose adder no grant takes, lower link first
  adder := stall | (grant.valid & grant.age = 1);
  for k: LinkT do
    if !adder & arb[k].pending & arb[k].loaded then charge(k); adder := true; end;
  end;
  if grant.valid then
    if grant.age = 1 then apply_grant(); else grant.age := 1; end;
  end;

  if pipe[SNAPSHOT_TO_GRANT - 1].valid then grant_stage(pipe[SNAPSHOT_TO_GRANT - 1]); end;

  -- inputs captured in this cycle
  if words > 0 then pop_vector(words, pending); end;
  if take > 0 then arb[take - 1].ready := true; undefine arb[take - 1].since_pop; end;
  switch event
  case E_NONE:
  case E_ARRIVE: queue[l][count[l]] := d; count[l] := count[l] + 1;
  case E_UP: up[l] := !up[l];
  else write_register(event, l, d);
  end;

  -- weight table written behind the register copy
  for i: WriteT do
    if writes[i].valid then
      if writes[i].wait = 0 then
        weights[writes[i].link][writes[i].dest] := writes[i].weight;
        undefine writes[i]; writes[i].valid := false;
      else
        writes[i].wait := writes[i].wait - 1;
      end;
    end;
  end;

  -- timers and the turn pipeline
  for s: SlotT do
    if s < popping then
      if slice[s].timer < POP_FIRST then slice[s].timer := slice[s].timer + 1; end;
    end;
  end;
  for k: LinkT do
    if arb[k].loaded then
      if arb[k].waited < CHARGE_LATE then arb[k].waited := arb[k].waited + 1; end;
    end;
    if !isundefined(arb[k].since_pop) then
      if arb[k].since_pop < TAKE_AFTER_POP then arb[k].since_pop := arb[k].since_pop + 1; end;
    end;
  end;
  if since_slice < SPACING then since_slice := since_slice + 1; end;
  for i: StageT do
    if i < SNAPSHOT_TO_GRANT - 1 then pipe[SNAPSHOT_TO_GRANT - 1 - i] := pipe[SNAPSHOT_TO_GRANT - 2 - i]; end;
  end;
  pipe[0] := t;
  phase := (phase + 1) % 4;
end;

-- link_take of a link rises only after the pop of its last grant with a record
function take_allowed(take: 0..2): boolean;
var l: LinkT;
begin
  if take = 0 then return true; end;
  l := take - 1;
  if arb[l].ready then return false; end;
  if exists s: SlotT do s < popping & slice[s].link = l & !slice[s].flush end then return false; end;
  return isundefined(arb[l].since_pop) | arb[l].since_pop = TAKE_AFTER_POP;
end;

function pop_allowed(words: 0..FRAME): boolean;
begin
  if words = 0 then return true; end;
  if popping = 0 then return false; end;
  if slice[0].timer < POP_FIRST then return false; end;
  if slice[0].flush then return words = 1; end;
  return slice[0].link = 0 | words = SECOND_FRAME;
end;

-- The adder is taken by links 2 and 3 only while a charge of link 0 waits,
-- and never in its last two cycles, which a grant and the charge of link 1 can take.
function stall_allowed(stall: boolean): boolean;
begin
  if !stall then return true; end;
  return OTHER_LINKS & arb[0].loaded & arb[0].pending & arb[0].waited < CHARGE_LATE - 2;
end;

function event_allowed(event: EventT; l: LinkT; d: DestT): boolean;
begin
  switch event
  case E_NONE: return l = 0 & d = 0;
  case E_ARRIVE: return count[l] < DEPTH & (l = 0 | (count[l] < SECOND_DEPTH & d = 1));
  case E_UP: return LINK_CHANGES & d = 0 & (l = 0 | SECOND_DEPTH > 0);
  case E_MODE: return REGISTER_WRITES & writes_left > 0 & l = 0 & d = 0;
  case E_STRICT, E_WEIGHT: return REGISTER_WRITES & writes_left > 0 & l = 0;
  end;
  return false;
end;

------------------------------------------------------------------------
-- start state and rules, one core cycle each

startstate "reset"
begin
  undefine pipe; undefine grant; undefine arb; undefine writes; undefine queue;
  undefine slice; undefine ref;
  phase := 0;
  for i: StageT do pipe[i].valid := false; end;
  grant.valid := false;
  for i: WriteT do writes[i].valid := false; end;
  writes_left := WRITES;
  popping := 0;
  since_slice := SPACING;
  for l: LinkT do
    up[l] := true;
    count[l] := 0;
    regs[l].weighted := WEIGHTED;
    regs[l].guard := GUARD;
    regs[l].strict[0] := STRICT_FIRST; regs[l].strict[1] := false;
    regs[l].weight[0] := WEIGHT_FIRST; regs[l].weight[1] := WEIGHT_SECOND;
    weights[l] := regs[l].weight;
    arb[l].p := 3; arb[l].dreg := 0; arb[l].c := 0;
    for k: PosT do if k != 3 then arb[l].table[k] := 0; end; end;
    arb[l].pending := false; arb[l].loaded := false;
    arb[l].ready := true; arb[l].last_granted := false; arb[l].held := 0;
    ref[l].p := 3; ref[l].c := 0; ref[l].open := false;
    for k: PosT do ref[l].d[k] := 0; end;
  end;
end;

ruleset words: 0..FRAME do
ruleset take: 0..2 do
ruleset stall: boolean do
ruleset event: EventT do
ruleset target: 0..3 do
rule "cycle"
  pop_allowed(words) & take_allowed(take) & stall_allowed(stall) & event_allowed(event, target / 2, target % 2)
==>
begin
  cycle(words, take, stall, event, target / 2, target % 2);
end;
end; end; end; end; end;

------------------------------------------------------------------------
-- properties

invariant "deficit in range"
  forall l: LinkT do
    arb[l].dreg >= 1 - FRAME & arb[l].dreg <= QUANTUM * MAX_WEIGHT
    & forall k: PosT do
        isundefined(arb[l].table[k]) | (arb[l].table[k] >= 1 - FRAME & arb[l].table[k] <= 0)
      end
  end;

-- data: once its charge has landed, a link holds the state of the rule
invariant "link state of the rule"
  forall l: LinkT do
    (arb[l].pending | (grant.valid & grant.link = l))
    | (arb[l].p = ref[l].p & arb[l].dreg = ref[l].d[ref[l].p] & arb[l].c = ref[l].c
       & forall k: PosT do k = arb[l].p | arb[l].table[k] = ref[l].d[k] end)
  end;

liveness "dispatch drains"
  !DRAIN_CHECK | (popping = 0 & !grant.valid
    & forall l: LinkT do count[l] = 0 & !arb[l].pending & !arb[l].loaded & !ref[l].open end);
