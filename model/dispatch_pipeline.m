-- Weighted dispatch pipeline

const
  QUANTUM: 4;
  FRAME: 4;               -- longest frame in words
  MAX_WEIGHT: 2;
  DEPTH: 2;               -- vectors waiting on one link
  OUTSTANDING: 4;         -- grants of the slice not yet popped
  POP_FIRST: 9;           -- earliest pop capture, in cycles after the grant stage
  TAKE_AFTER_POP: 1;      -- earliest link_take at the port, in cycles after the pop capture
  SPACING: 8;             -- grants to one slice
  TURN_TO_GRANT: 3;       -- grant stage after the capture of the turn's heads
  HOLD_TURNS: 1;          -- turns that a pending charge may hold a link that can take

  -- registers at reset of the run
  WEIGHTED: true;
  STRICT_FIRST: false;    -- position 0 of each link strict-priority
  WEIGHT_FIRST: 1;
  WEIGHT_SECOND: 2;
  GUARD: 16;

  -- environment
  SECOND_DEPTH: 0;        -- vectors waiting on link 1
  SECOND_BOTH: false;     -- for both destinations of link 1, or for destination 1 only
  SECOND_FRAME: 4;        -- all of this length
  LINK_CHANGES: false;
  REGISTER_WRITES: false;
  WRITES: 1;

  -- design choices, each changed in one failing variant
  PENDING_HOLD: true;
  UP_HOLD: true;
  LOAD_WHILE_PENDING: true;
  COUNT_FLUSH: false;     -- flush pops write the member count
  STATE_AFTER_SLOT: true; -- the turn reads the link state in G - 3, after the slot
  WEIGHT_DELAY: 3;

  -- liveness, where the run stays within five minutes
  DRAIN_CHECK: false;

type
  LinkT: 0..1;
  PosT: 0..3;
  DestT: 0..1;
  PhaseT: 0..3;
  StageT: 0..TURN_TO_GRANT-1;
  Stored: -16..16;        -- deficit less one, as the LUT RAM holds it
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

  -- a turn from its capture in G - 4 to its grant stage in G - 1
  Turn: record
    valid: boolean;
    link: LinkT;
    chosen: boolean;
    winner: DestT;
    up: boolean;
    eligible: Heads;
    regs: LinkRegs;
    pointer: PosT;         -- link state read in G - 3
    positive: boolean;
    pending: boolean;
    count: Guard;
  end;

  -- the adder's slot of a link, looked up in its grant stage
  Slot: record
    valid: boolean;
    link: LinkT;
    quantum: boolean;
    charge: boolean;
    address: PosT;
    addend: 1..QUANTUM * MAX_WEIGHT;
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
    positive: boolean;
    table: array [PosT] of Stored;
    c: Guard;
    pending: boolean;
    loaded: boolean;
    members: Words;        -- frame of the last pop, from the slice's count LUT RAM
    ready: boolean;
    since_pop: 0..TAKE_AFTER_POP;
    held: 0..HOLD_TURNS;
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
  slot: Slot;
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
-- turn: heads captured in G - 4, ranks formed in G - 3

-- The link's slot is the cycle of its capture, so the state read here, after
-- the slot, is the state that G - 3 reads.
procedure capture_turn(l: LinkT; var t: Turn);
var a: Arbiter; guard: boolean; strict_class: boolean; found: boolean; position: PosT; k: PosT;
    contender: Heads; best: CountT;
begin
  a := arb[l];
  undefine t;
  t.valid := true; t.link := l;
  for d: DestT do t.eligible[d] := eligible(l, d); end;
  t.chosen := exists d: DestT do t.eligible[d] end;
  if !t.chosen then undefine t.eligible; return; end;

  t.up := up[l]; t.regs := regs[l];
  t.pointer := a.p; t.positive := a.positive; t.pending := a.pending; t.count := a.c;

  -- contenders of the four-to-one stage
  if !t.regs.weighted | !t.up then
    for d: DestT do contender[d] := true; end;
  else
    guard := a.c >= t.regs.guard;
    if guard then
      strict_class := !any_weighted(t.eligible, t.regs);
    else
      strict_class := exists d: DestT do t.eligible[d] & t.regs.strict[d] end;
    end;
    if strict_class then
      for d: DestT do contender[d] := t.regs.strict[d]; end;
    else
      -- the pointer's own destination while above zero, then p + 1 to p + 3, then p
      found := false;
      position := a.p;
      if a.p <= 1 then
        found := a.positive & t.eligible[a.p] & !t.regs.strict[a.p];
      end;
      for step: 1..4 do
        k := (a.p + step) % 4;
        if !found & k <= 1 then
          if t.eligible[k] & !t.regs.strict[k] then found := true; position := k; end;
        end;
      end;
      for d: DestT do contender[d] := d = position; end;
    end;
  end;

  -- oldest contender by join tick
  for d: DestT do contender[d] := contender[d] & t.eligible[d]; end;
  best := oldest(l, contender);
  assert best < DEPTH "turn with eligible heads and no contender";
  t.winner := best;
end;

------------------------------------------------------------------------
-- grant stage, cycle G - 1

procedure grant_stage(t: Turn; var next: Slot);
var l: LinkT; a: Arbiter; flush: boolean; v: DestT; w: CountT; go: boolean; held: boolean; weighted: boolean;
begin
  l := t.link;
  a := arb[l];

  -- look up the link's slot: the charge when pending and loaded, with the member count at the pointer
  undefine next;
  next.link := l;
  next.quantum := false;
  next.charge := a.pending & a.loaded;
  if next.charge then
    assert !isundefined(a.members) "charge without a member count";
    next.address := a.p; next.addend := a.members;
  end;

  go := t.chosen & since_slice = SPACING;
  if go & UP_HOLD & t.regs.weighted then go := up[l] = t.up; end;
  flush := !up[l];
  held := false;
  if go & !flush then
    go := a.ready;
    if go & PENDING_HOLD & t.regs.weighted & t.pending then go := false; held := true; end;
  end;

  -- deadlock: the pending charge holds a link that can take for one turn at most
  if held then
    assert a.held < HOLD_TURNS "pending charge held a link that could take for more than one turn";
    arb[l].held := a.held + 1;
  else
    arb[l].held := 0;
  end;

  if go then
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
      if weighted then
        -- quantum unless the pointer's destination is granted again above zero
        if !(v = t.pointer & t.positive) then
          assert !next.charge "quantum and charge in one slot";
          next.quantum := true; next.address := v; next.addend := QUANTUM * weights[l][v];
        end;
        arb[l].p := v; arb[l].positive := true; arb[l].pending := true; arb[l].c := 0;
      elsif t.regs.weighted then
        if !any_weighted(t.eligible, t.regs) then arb[l].c := 0;
        elsif t.count < 63 then arb[l].c := t.count + 1;
        end;
      end;
    end;

    assert popping < OUTSTANDING "slice grant queue full";
    slice[popping].link := l; slice[popping].dest := v; slice[popping].flush := flush;
    slice[popping].weighted := weighted; slice[popping].timer := 0;
    popping := popping + 1;
    since_slice := 0;
  end;

  next.valid := next.quantum | next.charge;
  if !next.valid then undefine next; next.valid := false; end;
end;

------------------------------------------------------------------------
-- slot: one 15-bit adder on the deficit LUT RAM

procedure charge_check(l: LinkT);
begin
  -- data and ownership: the frame of the link's own weighted grant
  assert ref[l].open "charge without a weighted grant";
  if isundefined(ref[l].frame) then
    error "weighted grant charged before its pop";
  end;
  assert ref[l].frame = slot.addend & ref[l].dest = slot.address "charge is not the frame of its weighted grant";
  ref[l].open := false; undefine ref[l].dest; undefine ref[l].frame;
end;

procedure apply_slot();
var l: LinkT; s: Stored;
begin
  l := slot.link;
  s := arb[l].table[slot.address];
  if slot.quantum then
    -- a positive entry off the pointer stands for zero
    if s >= 0 then s := -1; end;
    arb[l].table[slot.address] := s + slot.addend;
  else
    charge_check(l);
    arb[l].table[slot.address] := s - slot.addend;
    arb[l].positive := s - slot.addend >= 0;
    arb[l].pending := false;
    arb[l].loaded := false;
    undefine arb[l].members;
  end;
  undefine slot;
  slot.valid := false;
end;

------------------------------------------------------------------------
-- one core cycle

-- A pop's member count is dead unless its link waits for a charge, so it is
-- left undefined then.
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

  if !e.flush | COUNT_FLUSH then
    if pending[l] | !LOAD_WHILE_PENDING then arb[l].members := words; else undefine arb[l].members; end;
  end;
  if e.flush then return; end;

  if pending[l] | !LOAD_WHILE_PENDING then arb[l].loaded := true; end;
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

procedure cycle(words: 0..FRAME; take: 0..2; event: EventT; l: LinkT; d: DestT);
var t: Turn; next: Slot; pending: array [LinkT] of boolean;
begin
  for k: LinkT do pending[k] := arb[k].pending; end;

  -- slot of the link whose grant stage was the cycle before
  if slot.valid & STATE_AFTER_SLOT then apply_slot(); end;

  -- capture of the link whose turn it is
  if phase <= 1 then capture_turn(phase, t); else undefine t; t.valid := false; end;
  if slot.valid then apply_slot(); end;

  -- grant stage of the link three cycles behind
  undefine next; next.valid := false;
  if pipe[TURN_TO_GRANT - 1].valid then grant_stage(pipe[TURN_TO_GRANT - 1], next); end;
  slot := next;

  -- inputs captured in this cycle
  if words > 0 then pop_vector(words, pending); end;
  if take > 0 then arb[take - 1].ready := true; undefine arb[take - 1].since_pop; end;
  switch event
  case E_NONE:
  case E_ARRIVE: queue[l][count[l]] := d; count[l] := count[l] + 1;
  case E_UP: up[l] := !up[l];
  else write_register(event, l, d);
  end;

  -- weight table written behind the port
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
    if !isundefined(arb[k].since_pop) then
      if arb[k].since_pop < TAKE_AFTER_POP then arb[k].since_pop := arb[k].since_pop + 1; end;
    end;
  end;
  if since_slice < SPACING then since_slice := since_slice + 1; end;
  for i: StageT do
    if i < TURN_TO_GRANT - 1 then pipe[TURN_TO_GRANT - 1 - i] := pipe[TURN_TO_GRANT - 2 - i]; end;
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

function event_allowed(event: EventT; l: LinkT; d: DestT): boolean;
begin
  switch event
  case E_NONE: return l = 0 & d = 0;
  case E_ARRIVE: return count[l] < DEPTH & (l = 0 | (count[l] < SECOND_DEPTH & (d = 1 | SECOND_BOTH)));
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
  undefine pipe; undefine slot; undefine arb; undefine writes; undefine queue;
  undefine slice; undefine ref;
  phase := 0;
  for i: StageT do pipe[i].valid := false; end;
  slot.valid := false;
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
    arb[l].p := 3; arb[l].positive := false; arb[l].c := 0;
    for k: PosT do arb[l].table[k] := -1; end;
    arb[l].pending := false; arb[l].loaded := false;
    arb[l].ready := true; arb[l].held := 0;
    ref[l].p := 3; ref[l].c := 0; ref[l].open := false;
    for k: PosT do ref[l].d[k] := 0; end;
  end;
end;

ruleset words: 0..FRAME do
ruleset take: 0..2 do
ruleset event: EventT do
ruleset target: 0..3 do
rule "cycle"
  pop_allowed(words) & take_allowed(take) & event_allowed(event, target / 2, target % 2)
==>
begin
  cycle(words, take, event, target / 2, target % 2);
end;
end; end; end; end;

------------------------------------------------------------------------
-- properties

invariant "deficit in range"
  forall l: LinkT do
    forall k: PosT do
      arb[l].table[k] >= -FRAME & arb[l].table[k] < QUANTUM * MAX_WEIGHT
      & ref[l].d[k] > -FRAME & ref[l].d[k] <= (k = ref[l].p ? QUANTUM * MAX_WEIGHT : 0)
    end
  end;

-- data: once its charge and quantum have landed, a link holds the state of the rule
invariant "link state of the rule"
  forall l: LinkT do
    (arb[l].pending | (slot.valid & slot.link = l))
    | (arb[l].p = ref[l].p & arb[l].c = ref[l].c
       & arb[l].positive = (ref[l].d[ref[l].p] > 0)
       & arb[l].table[arb[l].p] + 1 = ref[l].d[ref[l].p]
       & forall k: PosT do
           k = arb[l].p | (arb[l].table[k] >= 0 ? 0 : arb[l].table[k] + 1) = ref[l].d[k]
         end)
  end;

liveness "dispatch drains"
  !DRAIN_CHECK | (popping = 0 & !slot.valid
    & forall l: LinkT do count[l] = 0 & !arb[l].pending & !arb[l].loaded & !ref[l].open end);
