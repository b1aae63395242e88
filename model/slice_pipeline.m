-- Slice and lock table pipelines

-- One start state checks the slice (lookup and slot table loops, parts 1, 3
-- and 4), the other the central lock table (part 2). The unused part stays
-- undefined. A slice command enters stage 0 every second cycle at most, so
-- each slice rule is two core cycles, the first with the entry. An event reads
-- the lookup in its entry cycle, from the set of its event FIFO head.

const
  KEYS: 3;
  SLOTS: 3;
  WAYS: 3;
  LIMIT: 2;
  DEPTH: 6;
  HISTORY: 6;
  FORWARD: true;
  EARLY_FORWARD: true;
  SECOND_FORWARD: true;
  HEAD_CHECK: true;
  RECORD_GUARD: true;
  ATOMIC_KEY: false;
  IN_FLIGHT: 3;

  FLOWS: 2;
  VECTORS: 4;
  LOCK_WAYS: 1;
  LOCK_DEPTH: 5;
  LOCK_HISTORY: 4;
  LOCK_FORWARD: true;

type
  Part: 1..4;
  KeyT: 0..KEYS-1;
  SlotT: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  WayT: 0..WAYS-1;
  LimitT: 1..LIMIT;
  CountT: 0..LIMIT;
  StageT: 0..DEPTH-1;
  HistT: 1..HISTORY;
  HistSel: 0..HISTORY;
  SeqT: 0..1;
  Kind: enum { C_NONE, C_EVENT, C_TIMEOUT, C_LOCKDONE };
  GrantStep: enum { G_IDLE, G_TAKEN, G_READ, G_HELD };
  Action: enum { A_NONE, A_APPEND, A_APPEND_SEAL, A_OPEN, A_OPEN_SEAL, A_TIMEOUT };

  Command: record
    kind: Kind;
    key: KeyT;
    limit: LimitT;
    big: boolean;
    slot: SlotT;
    drop: boolean;
    hit: boolean;
    way: WayT;
    valid: array [WayT] of boolean;
    read: boolean;
    rcount: CountT;
    rlimit: LimitT;
    rkey: KeyT;
    rway: WayT;
    rlink: SlotT;
    rprev: SlotT;
    action: Action;
    dslot: SlotT;
    dway: WayT;
    dkey: KeyT;
    dcount: CountT;
  end;

  Commit: record
    keyed: boolean;
    key: KeyT;
    open: boolean;
    slot: SlotT;
    count: CountT;
    limit: LimitT;
    way: WayT;
    lookup_we: boolean;
    lookup_way: WayT;
    lookup_valid: boolean;
  end;

  -- the next and queue links share one memory, written once or twice per
  -- apply (list link first, queue link second)
  Applied: record
    next_we: boolean;
    next_unlink: boolean;
    next_addr: SlotT;
    next_data: SlotT;
    prev_we: boolean;
    prev_addr: SlotT;
    prev_data: SlotT;
    queue_we: boolean;
    queue_addr: SlotT;
    queue_data: SlotT;
  end;

  Entry: record
    valid: boolean;
    key: KeyT;
    slot: SlotT;
  end;

  SlotRecord: record
    count: CountT;
    limit: LimitT;
    key: KeyT;
    way: WayT;
  end;

  Links: array [SlotT] of SlotT;

  List: record
    valid: boolean;
    head: SlotT;
    tail: SlotT;
  end;

  FlowT: 0..FLOWS-1;
  VecT: 0..VECTORS-1;
  VecCount: 0..VECTORS;
  LockWayT: 0..LOCK_WAYS-1;
  LockStageT: 0..LOCK_DEPTH-1;
  LockHistT: 1..LOCK_HISTORY;
  LockHistSel: 0..LOCK_HISTORY;
  LockKind: enum { L_NONE, L_SEAL, L_RELEASE };
  VecState: enum { V_IDLE, V_SEALING, V_WAITING, V_HOLDING, V_RELEASING };

  LockEntry: record
    valid: boolean;
    flow: FlowT;
    parked: boolean;
    head: VecT;
    tail: VecT;
  end;

  LockRequest: record
    kind: LockKind;
    flow: FlowT;
    vector: VecT;
    valid: array [LockWayT] of boolean;
    hit: boolean;
    way: LockWayT;
    parked: boolean;
    head: VecT;
    tail: VecT;
    read: boolean;
    rnext: VecT;
  end;

  LockCommit: record
    flowed: boolean;
    flow: FlowT;
    held: boolean;
    parked: boolean;
    head: VecT;
    tail: VecT;
    way: LockWayT;
    next_we: boolean;
    next_addr: VecT;
    next_data: VecT;
    entry_we: boolean;
    entry_way: LockWayT;
    entry_valid: boolean;
  end;

var
  part: Part;

  -- part 1: slice
  pipe: array [StageT] of Command;
  history: array [HistT] of Commit;
  applied: array [HistT] of Applied;
  lookup: array [WayT] of Entry;
  slots: array [SlotT] of SlotRecord;
  next_link: array [SlotT] of SlotT;
  prev_link: array [SlotT] of SlotT;
  timeouts: List;
  queue: List;
  grant_busy: boolean;
  grant_wanted: boolean;
  grant_step: GrantStep;
  grant_slot: SlotT;
  grant_link: SlotT;
  grant_key: KeyT;
  free_list: array [SlotT] of SlotT;
  free_count: SlotCount;
  locks: array [SlotT] of SlotT;
  lock_count: SlotCount;
  ghost_open: array [KeyT] of boolean;
  ghost_slot: array [KeyT] of SlotT;
  ghost_count: array [KeyT] of CountT;
  ghost_sealed: array [KeyT] of SeqT;
  ghost_left: array [KeyT] of SeqT;
  slot_seal: array [SlotT] of SeqT;
  record_open: boolean;
  record_slot: SlotT;
  head_opened: boolean;

  -- part 2: lock table
  lpipe: array [LockStageT] of LockRequest;
  lhistory: array [LockHistT] of LockCommit;
  lentries: array [LockWayT] of LockEntry;
  lnext: array [VecT] of VecT;
  vstate: array [VecT] of VecState;
  vdropped: array [VecT] of boolean;
  holder: array [FlowT] of VecT;
  order: array [FlowT] of array [VecT] of VecT;
  order_count: array [FlowT] of VecCount;

-- vector 0..2 belong to flow 0, vector 3 to flow 1
function flow_of(v: VecT): FlowT;
begin
  if v = VECTORS - 1 then return 1; else return 0; end;
end;

-- commands in flight, keys and slots that a part uses
function in_flight(): 0..DEPTH;
begin
  if part = 4 then return IN_FLIGHT - 1; else return IN_FLIGHT; end;
end;

function key_limit(): KeyT;
begin
  if part = 4 then return 2; else return 1; end;
end;

function slot_limit(): SlotCount;
begin
  if part = 4 then return 3; else return 2; end;
end;

-- with ATOMIC_KEY, key 1 is an atomic flow whose seals go to the lock table
function atomic(k: KeyT): boolean;
begin
  return ATOMIC_KEY & k = 1;
end;

------------------------------------------------------------------------
-- part 1: forwarding selects, youngest first

-- Commands decide and apply in alternate cycles, so only the even history
-- entries can hold a decision or an apply. The odd ones are checked empty.
function forward_key(k: KeyT): HistSel;
begin
  for j: HistT do
    if j % 2 = 1 then
      assert !history[j].keyed & !history[j].lookup_we "decision in an odd history entry";
    end;
  end;
  if !FORWARD then return 0; end;
  for j: HistT do
    if j % 2 = 0 & (j <= 4 | EARLY_FORWARD) & history[j].keyed then
      if history[j].key = k then return j; end;
    end;
  end;
  return 0;
end;

function forward_way(w: WayT): HistSel;
begin
  if !FORWARD then return 0; end;
  for j: HistT do
    if j % 2 = 0 & (j <= 4 | EARLY_FORWARD) & history[j].lookup_we then
      if history[j].lookup_way = w then return j; end;
    end;
  end;
  return 0;
end;

-- the shared next and queue link memory, from A2 and A4 at the apply stage
function forward_link(s: SlotT; var data: SlotT): boolean;
begin
  for j: HistT do
    if j % 2 = 1 then
      assert !applied[j].next_we & !applied[j].prev_we & !applied[j].queue_we "apply in an odd history entry";
    end;
  end;
  if !FORWARD then return false; end;
  for j: HistT do
    if j % 2 = 0 & j <= 4 then
      if SECOND_FORWARD & applied[j].queue_we then
        if applied[j].queue_addr = s then data := applied[j].queue_data; return true; end;
      end;
      if applied[j].next_we then
        if applied[j].next_addr = s then data := applied[j].next_data; return true; end;
      end;
    end;
  end;
  return false;
end;

-- The prev link lives in the record memory and is written at the apply stage
-- itself. A2 follows the stage 2 read, and A4 and A6 hold the prev link of a
-- slot opened so recently that the command found it in the decision history
-- and read no record of it.
function forward_prev(s: SlotT): HistSel;
begin
  if !FORWARD then return 0; end;
  for j: HistT do
    if j % 2 = 0 & (j <= 4 | EARLY_FORWARD) then
      if applied[j].prev_we then
        if applied[j].prev_addr = s then return j; end;
      end;
    end;
  end;
  return 0;
end;

-- links at the apply stage, from the apply history or the stage 2 read
function link_shared(c: Command; s: SlotT): SlotT;
var data: SlotT;
begin
  if forward_link(s, data) then return data; end;
  assert c.read "link used without a read";
  assert c.slot = s "link read for another slot";
  assert !isundefined(c.rlink) "undefined next or queue link used";
  return c.rlink;
end;

function link_next(c: Command; s: SlotT): SlotT;
begin
  return link_shared(c, s);
end;

function link_prev(c: Command; s: SlotT): SlotT;
var j: HistSel;
begin
  j := forward_prev(s);
  if j > 0 then return applied[j].prev_data; end;
  assert c.read "prev link used without a read";
  assert c.slot = s "prev link read for another slot";
  assert !isundefined(c.rprev) "undefined prev link used";
  return c.rprev;
end;

------------------------------------------------------------------------
-- part 1: apply stage procedures, writing through `done`

procedure list_append(s: SlotT; var done: Applied);
begin
  if timeouts.valid then
    next_link[timeouts.tail] := s;
    done.next_we := true; done.next_addr := timeouts.tail; done.next_data := s;
    prev_link[s] := timeouts.tail;
    done.prev_we := true; done.prev_addr := s; done.prev_data := timeouts.tail;
    timeouts.tail := s;
  else
    timeouts.valid := true; timeouts.head := s; timeouts.tail := s;
  end;
end;

procedure list_unlink(c: Command; s: SlotT; var done: Applied);
var after: SlotT; before: SlotT;
begin
  assert timeouts.valid "unlink from an empty timeout list";
  if timeouts.head = s & timeouts.tail = s then
    timeouts.valid := false; undefine timeouts.head; undefine timeouts.tail;
  elsif timeouts.head = s then
    timeouts.head := link_next(c, s);
  elsif timeouts.tail = s then
    timeouts.tail := link_prev(c, s);
  else
    after := link_next(c, s);
    before := link_prev(c, s);
    next_link[before] := after;
    done.next_we := true; done.next_unlink := true; done.next_addr := before; done.next_data := after;
    prev_link[after] := before;
    done.prev_we := true; done.prev_addr := after; done.prev_data := before;
  end;
  undefine next_link[s];
  undefine prev_link[s];
end;

procedure enqueue(s: SlotT; var done: Applied);
begin
  if queue.valid then
    next_link[queue.tail] := s;
    done.queue_we := true; done.queue_addr := queue.tail; done.queue_data := s;
    queue.tail := s;
  else
    queue.valid := true; queue.head := s; queue.tail := s;
  end;
end;

procedure leave(s: SlotT);
var k: KeyT;
begin
  k := slots[s].key;
  assert slot_seal[s] = ghost_left[k] "vectors of a key leave out of seal order";
  ghost_left[k] := (ghost_left[k] + 1) % 2;
  undefine slot_seal[s];
  undefine slots[s];
  free_list[free_count] := s;
  free_count := free_count + 1;
end;

procedure seal_out(s: SlotT; k: KeyT; var done: Applied);
begin
  if part = 4 then
    -- part 4 checks the timeout lists, so a sealed vector leaves at once
    leave(s);
  elsif atomic(k) then
    locks[lock_count] := s;
    lock_count := lock_count + 1;
  else
    enqueue(s, done);
  end;
end;

-- ghost seal order, kept at the decision
procedure ghost_seal(s: SlotT; k: KeyT);
begin
  slot_seal[s] := ghost_sealed[k];
  ghost_sealed[k] := (ghost_sealed[k] + 1) % 2;
end;

------------------------------------------------------------------------
-- part 1: decision stage (stage DEPTH-2)

procedure decide_event(var c: Command; var made: Commit);
var j: HistSel; open: boolean; s: SlotT; count: CountT; limit: LimitT;
    w: WayT; found: boolean; taken: boolean; seal: boolean; truly: boolean;
begin
  -- resolve the key's state
  j := forward_key(c.key);
  if j > 0 then
    open := history[j].open;
    if open then
      s := history[j].slot; count := history[j].count;
      limit := history[j].limit; w := history[j].way;
    end;
  else
    open := c.hit;
    if open then
      assert c.read "hit without a record read";
      s := c.slot; count := c.rcount; limit := c.rlimit; w := c.way;
    end;
  end;

  -- compare with the ghost
  assert open = ghost_open[c.key] "open state of a key differs from the ghost";
  if open then
    assert s = ghost_slot[c.key] "event reaches another slot than the key's open one";
    assert count = ghost_count[c.key] "member count differs from the ghost";
    assert count < limit "member appended beyond the count limit";
  end;

  c.action := A_NONE;
  if open then
    -- append
    count := count + 1;
    ghost_count[c.key] := count;
    seal := count = limit | c.big;
    made.keyed := true; made.key := c.key; made.slot := s;
    made.limit := limit; made.way := w; made.count := count;
    c.dslot := s; c.dway := w; c.dcount := count;
    if seal then
      c.action := A_APPEND_SEAL;
      made.lookup_we := true; made.lookup_way := w; made.lookup_valid := false;
      made.open := false;
      ghost_open[c.key] := false; undefine ghost_slot[c.key]; undefine ghost_count[c.key];
      ghost_seal(s, c.key);
    else
      c.action := A_APPEND;
      made.open := true;
    end;
  else
    -- open a new slot, or drop
    seal := c.limit = 1 | c.big;
    found := false;
    if !seal then
      for v: WayT do
        j := forward_way(v);
        if j > 0 then taken := history[j].lookup_valid; else taken := c.valid[v]; end;
        if !found & !taken then found := true; w := v; end;
      end;
      -- the true occupancy includes the decision waiting in the apply stage
      truly := false;
      for v: WayT do
        taken := lookup[v].valid;
        if pipe[DEPTH - 1].kind = C_EVENT | pipe[DEPTH - 1].kind = C_TIMEOUT then
          if pipe[DEPTH - 1].action = A_OPEN & pipe[DEPTH - 1].dway = v then taken := true; end;
          if (pipe[DEPTH - 1].action = A_APPEND_SEAL | pipe[DEPTH - 1].action = A_TIMEOUT)
             & pipe[DEPTH - 1].dway = v then taken := false; end;
        end;
        if !taken then truly := true; end;
      end;
      assert found = truly "way choice differs from the lookup contents";
    end;
    if free_count > 0 & (seal | found) then
      s := free_list[0];
      for i: SlotT do
        if i < SLOTS - 1 then
          if isundefined(free_list[i + 1]) then undefine free_list[i]; else free_list[i] := free_list[i + 1]; end;
        end;
      end;
      undefine free_list[SLOTS - 1];
      free_count := free_count - 1;
      made.keyed := true; made.key := c.key; made.slot := s;
      made.limit := c.limit; made.count := 1;
      c.dslot := s; c.dcount := 1;
      if seal then
        c.action := A_OPEN_SEAL;
        made.open := false;
        ghost_seal(s, c.key);
      else
        c.action := A_OPEN;
        c.dway := w; made.way := w;
        made.lookup_we := true; made.lookup_way := w; made.lookup_valid := true;
        made.open := true;
        ghost_open[c.key] := true; ghost_slot[c.key] := s; ghost_count[c.key] := 1;
      end;
    end;
  end;
end;

-- Every command ahead has been applied when a timeout is decided, so the
-- list head register is current and is the only check.
procedure decide_timeout(var c: Command; var made: Commit);
var k: KeyT; valid: boolean;
begin
  c.action := A_NONE;
  valid := !isundefined(c.slot);
  if valid & HEAD_CHECK then valid := timeouts.valid; end;
  if valid & HEAD_CHECK then valid := timeouts.head = c.slot; end;
  if valid then
    assert c.read "timeout without a record read";
    assert c.rkey = slots[c.slot].key & c.rway = slots[c.slot].way & c.rlimit = slots[c.slot].limit
      "timeout used a stale record";
    k := c.rkey;
    assert ghost_open[k] & ghost_slot[k] = c.slot "timeout seals a slot that is not open";
    c.action := A_TIMEOUT; c.dkey := k; c.dslot := c.slot; c.dway := c.rway;
    made.lookup_we := true; made.lookup_way := c.rway; made.lookup_valid := false;
    made.keyed := true; made.key := k; made.open := false; made.slot := c.slot;
    ghost_open[k] := false; undefine ghost_slot[k]; undefine ghost_count[k];
    ghost_seal(c.slot, k);
  end;
end;

------------------------------------------------------------------------
-- part 1: apply stage (stage DEPTH-1)

procedure apply_command(c: Command; var done: Applied);
var s: SlotT;
begin
  if c.kind = C_EVENT & c.action != A_NONE then
    s := c.dslot;
    if c.action = A_APPEND | c.action = A_APPEND_SEAL then
      slots[s].count := c.dcount;
    end;
    if c.action = A_APPEND_SEAL then
      list_unlink(c, s, done);
      lookup[c.dway].valid := false; undefine lookup[c.dway].key; undefine lookup[c.dway].slot;
      seal_out(s, c.key, done);
    end;
    if c.action = A_OPEN | c.action = A_OPEN_SEAL then
      slots[s].count := 1; slots[s].limit := c.limit; slots[s].key := c.key;
      record_open := true; record_slot := s;
    end;
    if c.action = A_OPEN then
      head_opened := !timeouts.valid;
      slots[s].way := c.dway;
      assert !lookup[c.dway].valid "new entry written over a valid way";
      lookup[c.dway].valid := true; lookup[c.dway].key := c.key; lookup[c.dway].slot := s;
      list_append(s, done);
    end;
    if c.action = A_OPEN_SEAL then
      seal_out(s, c.key, done);
    end;
  elsif c.kind = C_TIMEOUT then
    if c.action = A_TIMEOUT then
      s := c.dslot;
      assert timeouts.valid & timeouts.head = s "timeout applied to a slot that is not the head";
      list_unlink(c, s, done);
      lookup[c.dway].valid := false; undefine lookup[c.dway].key; undefine lookup[c.dway].slot;
      seal_out(s, c.dkey, done);
    end;
  elsif c.kind = C_LOCKDONE then
    if c.drop then
      leave(c.slot);
    else
      enqueue(c.slot, done);
    end;
  end;
end;

-- A timeout takes its slot in stage 2. Behind a timeout in stage 4 it takes
-- that timeout's next link, which was read in stage 2 and is replaced by A3,
-- the write still on its way to the memory at that read, and by A1 when that
-- apply unlinked the next slot. An open of A1 behind the slot ahead voids
-- the timeout, as the RTL's check that the slot ahead was not the tail does.
-- Otherwise it takes the list head register. Without a defined value
-- it names no slot and does nothing.
procedure timeout_slot(var c: Command; ahead: Command);
var found: boolean; data: SlotT;
begin
  undefine c.slot;
  if ahead.kind = C_TIMEOUT then
    if !ahead.read | isundefined(ahead.slot) then return; end;
    if applied[1].next_we & !applied[1].next_unlink then
      if applied[1].next_addr = ahead.slot then return; end;
    end;
    found := false;
    if FORWARD then
      for j: HistT do
        if !found & (j = 3 | j = 1 & applied[j].next_unlink) then
          if SECOND_FORWARD & applied[j].queue_we & j = 3 then
            if applied[j].queue_addr = ahead.slot then found := true; data := applied[j].queue_data; end;
          end;
          if !found & applied[j].next_we then
            if applied[j].next_addr = ahead.slot then found := true; data := applied[j].next_data; end;
          end;
        end;
      end;
    end;
    if found then
      c.slot := data;
    elsif !isundefined(ahead.rlink) then
      c.slot := ahead.rlink;
    end;
  elsif timeouts.valid then
    c.slot := timeouts.head;
  end;
end;

-- The lookup read of an event is issued in its entry cycle, before that
-- cycle's apply, so it misses the lookup writes of the three commands ahead.
-- The RTL writes the lookup one cycle after the apply, in a cycle without a
-- lookup read, which no read can tell apart from the write at the apply here.
procedure lookup_read(var n: Command);
begin
  if n.kind = C_EVENT then
    n.hit := false;
    for w: WayT do
      n.valid[w] := lookup[w].valid;
      if lookup[w].valid then
        if lookup[w].key = n.key then
          n.hit := true; n.way := w; n.slot := lookup[w].slot;
        end;
      end;
    end;
  end;
end;

-- stage 2 record read, before this cycle's writes
procedure stage_reads();
var r: SlotRecord; s: SlotT; k: Kind;
begin
  if pipe[2].kind = C_TIMEOUT then
    timeout_slot(pipe[2], pipe[4]);
    -- a list head opened by the apply of the last cycle is void
    if RECORD_GUARD & head_opened & pipe[4].kind != C_TIMEOUT then undefine pipe[2].slot; end;
  end;
  if pipe[2].kind != C_NONE then
    if !isundefined(pipe[2].slot) then
      pipe[2].read := true;
      -- only the fields that the command uses are kept, to hold the state count down
      r := slots[pipe[2].slot];
      s := pipe[2].slot;
      k := pipe[2].kind;
      if k = C_EVENT then
        if isundefined(r.count) then undefine pipe[2].rcount; else pipe[2].rcount := r.count; end;
        if isundefined(r.limit) then undefine pipe[2].rlimit; else pipe[2].rlimit := r.limit; end;
      end;
      if k = C_TIMEOUT then
        if isundefined(r.key) then undefine pipe[2].rkey; else pipe[2].rkey := r.key; end;
      end;
      if k = C_TIMEOUT then
        if isundefined(r.way) then undefine pipe[2].rway; else pipe[2].rway := r.way; end;
        if isundefined(r.limit) then undefine pipe[2].rlimit; else pipe[2].rlimit := r.limit; end;
      end;
      -- The RTL writes the key, way and limit of an open two cycles after
      -- the apply, so the read misses those of the apply of the last cycle.
      if record_open then
        if record_slot = s then undefine pipe[2].rkey; undefine pipe[2].rway; undefine pipe[2].rlimit; end;
      end;
      if k = C_EVENT | k = C_TIMEOUT then
        if isundefined(next_link[s]) then undefine pipe[2].rlink; else pipe[2].rlink := next_link[s]; end;
      end;
      if k = C_EVENT then
        if isundefined(prev_link[s]) then undefine pipe[2].rprev; else pipe[2].rprev := prev_link[s]; end;
      end;
      -- The link memory is written one cycle (list link) and two cycles
      -- (queue link) after the apply stage. The apply of the last cycle has
      -- therefore not reached it, and the read returns an undefined value.
      if applied[1].next_we then
        if applied[1].next_addr = s then undefine pipe[2].rlink; end;
      end;
      if applied[1].queue_we then
        if applied[1].queue_addr = s then undefine pipe[2].rlink; end;
      end;
    end;
  end;
end;

-- one core cycle with a new command entering stage 0
procedure cycle(n: Command);
var made: Commit; done: Applied; c: Command; e: Command;
begin
  e := n;
  lookup_read(e);
  stage_reads();

  -- decision in stage DEPTH-2, before the apply stage changes the registers
  undefine made;
  made.keyed := false; made.lookup_we := false;
  c := pipe[DEPTH - 2];
  if c.kind = C_EVENT then decide_event(c, made);
  elsif c.kind = C_TIMEOUT then decide_timeout(c, made);
  end;
  pipe[DEPTH - 2] := c;

  -- writes of stage DEPTH-1
  undefine done;
  done.next_we := false; done.next_unlink := false; done.prev_we := false; done.queue_we := false;
  record_open := false; undefine record_slot; head_opened := false;
  apply_command(pipe[DEPTH - 1], done);

  for j: HistT do
    if j < HISTORY then
      history[HISTORY + 1 - j] := history[HISTORY - j];
      applied[HISTORY + 1 - j] := applied[HISTORY - j];
    end;
  end;
  -- a sealed key needs only its closed state in the history
  if made.keyed then
    if !made.open then undefine made.slot; undefine made.way; undefine made.count; undefine made.limit; end;
  end;
  history[1] := made;
  applied[1] := done;
  -- only the prev link of A6 is ever used
  applied[HISTORY].next_we := false; applied[HISTORY].next_unlink := false;
  undefine applied[HISTORY].next_addr; undefine applied[HISTORY].next_data;
  applied[HISTORY].queue_we := false; undefine applied[HISTORY].queue_addr; undefine applied[HISTORY].queue_data;
  for i: StageT do
    if i < DEPTH - 1 then pipe[DEPTH - 1 - i] := pipe[DEPTH - 2 - i]; end;
  end;
  pipe[0] := e;
end;

function idle_command(): Command;
var n: Command;
begin
  undefine n;
  n.kind := C_NONE;
  return n;
end;

function slot_command(k: Kind; s: SlotT): Command;
var n: Command;
begin
  undefine n;
  n.kind := k; n.slot := s; n.read := false;
  return n;
end;

-- commands in stages 0 to DEPTH-2, which are still in flight after this cycle
function busy_stages(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: StageT do
    if i < DEPTH - 1 then
      if pipe[i].kind != C_NONE then n := n + 1; end;
    end;
  end;
  return n;
end;

function pipeline_empty(): boolean;
begin
  for i: StageT do
    if pipe[i].kind != C_NONE then return false; end;
  end;
  return true;
end;

-- ownership checks
function in_free(s: SlotT): boolean;
begin
  for i: SlotT do
    if i < free_count then
      if free_list[i] = s then return true; end;
    end;
  end;
  return false;
end;

function in_locks(s: SlotT): boolean;
begin
  for i: SlotT do
    if i < lock_count then
      if locks[i] = s then return true; end;
    end;
  end;
  return false;
end;

function in_lookup(s: SlotT): boolean;
begin
  for w: WayT do
    if lookup[w].valid then
      if lookup[w].slot = s then return true; end;
    end;
  end;
  return false;
end;

function in_list(l: List; links: Links; s: SlotT): boolean;
var p: SlotT; done: boolean;
begin
  if !l.valid then return false; end;
  p := l.head; done := false;
  for i: SlotT do
    if !done then
      if p = s then return true; end;
      if p = l.tail then done := true; else p := links[p]; end;
    end;
  end;
  return false;
end;

function list_length(l: List; links: Links): SlotCount;
var p: SlotT; n: SlotCount; done: boolean;
begin
  if !l.valid then return 0; end;
  p := l.head; n := 1; done := false;
  for i: SlotT do
    if !done then
      if p = l.tail then done := true; else p := links[p]; n := n + 1; end;
    end;
  end;
  assert done "linked list without its tail";
  return n;
end;

function open_count(): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for w: WayT do
    if lookup[w].valid then n := n + 1; end;
  end;
  return n;
end;

function places(s: SlotT): 0..5;
var n: 0..5;
begin
  n := 0;
  if in_free(s) then n := n + 1; end;
  if in_lookup(s) then n := n + 1; end;
  if in_list(queue, next_link, s) then n := n + 1; end;
  if in_locks(s) then n := n + 1; end;
  for i: StageT do
    if pipe[i].kind = C_LOCKDONE then
      if pipe[i].slot = s then n := n + 1; end;
    end;
  end;
  -- a slot taken by a decision is in the apply stage until its writes are made
  if pipe[DEPTH - 1].kind = C_EVENT then
    if pipe[DEPTH - 1].action = A_OPEN | pipe[DEPTH - 1].action = A_OPEN_SEAL then
      if pipe[DEPTH - 1].dslot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

------------------------------------------------------------------------
-- part 2: lock table

function lock_forward_flow(f: FlowT): LockHistSel;
begin
  if !LOCK_FORWARD then return 0; end;
  for j: LockHistT do
    if lhistory[j].flowed then
      if lhistory[j].flow = f then return j; end;
    end;
  end;
  return 0;
end;

function lock_forward_next(v: VecT): LockHistSel;
begin
  if !LOCK_FORWARD then return 0; end;
  for j: LockHistT do
    if lhistory[j].next_we then
      if lhistory[j].next_addr = v then return j; end;
    end;
  end;
  return 0;
end;

function lock_forward_way(w: LockWayT): LockHistSel;
begin
  if !LOCK_FORWARD then return 0; end;
  for j: LockHistT do
    if lhistory[j].entry_we then
      if lhistory[j].entry_way = w then return j; end;
    end;
  end;
  return 0;
end;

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

procedure lock_commit(r: LockRequest; var made: LockCommit);
var j: LockHistSel; held: boolean; parked: boolean; head: VecT; tail: VecT;
    w: LockWayT; found: boolean; taken: boolean; after: VecT;
begin
  -- resolve the flow's entry
  j := lock_forward_flow(r.flow);
  if j > 0 then
    held := lhistory[j].held;
    if held then
      parked := lhistory[j].parked; w := lhistory[j].way;
      if parked then head := lhistory[j].head; tail := lhistory[j].tail; end;
    end;
  else
    held := r.hit;
    if held then
      parked := r.parked; w := r.way;
      if parked then head := r.head; tail := r.tail; end;
    end;
  end;
  made.flowed := true; made.flow := r.flow;

  if r.kind = L_SEAL then
    order[r.flow][order_count[r.flow]] := r.vector;
    order_count[r.flow] := order_count[r.flow] + 1;
    if !held then
      found := false;
      for v: LockWayT do
        j := lock_forward_way(v);
        if j > 0 then taken := lhistory[j].entry_valid; else taken := r.valid[v]; end;
        if !found & !taken then found := true; w := v; end;
      end;
      if found then
        lentries[w].valid := true; lentries[w].flow := r.flow; lentries[w].parked := false;
        made.entry_we := true; made.entry_way := w; made.entry_valid := true;
        made.held := true; made.parked := false; made.way := w;
        grant_lock(r.vector);
      else
        -- no free entry, so the vector is dropped
        assert isundefined(holder[r.flow]) "drop while the flow holds the lock";
        order_count[r.flow] := order_count[r.flow] - 1;
        undefine order[r.flow][order_count[r.flow]];
        made.held := false;
        vstate[r.vector] := V_IDLE;
        vdropped[r.vector] := true;
      end;
    else
      if parked then
        lnext[tail] := r.vector;
        made.next_we := true; made.next_addr := tail; made.next_data := r.vector;
        tail := r.vector;
      else
        parked := true; head := r.vector; tail := r.vector;
      end;
      lentries[w].parked := true; lentries[w].head := head; lentries[w].tail := tail;
      made.held := true; made.parked := true; made.head := head; made.tail := tail; made.way := w;
      vstate[r.vector] := V_WAITING;
    end;
  else
    -- release
    assert held "release of a flow without a lock";
    assert vstate[holder[r.flow]] = V_RELEASING "release by a vector that does not hold the lock";
    vstate[holder[r.flow]] := V_IDLE;
    undefine holder[r.flow];
    if !parked then
      lentries[w].valid := false; undefine lentries[w].flow; undefine lentries[w].parked;
      undefine lentries[w].head; undefine lentries[w].tail;
      made.entry_we := true; made.entry_way := w; made.entry_valid := false;
      made.held := false;
    else
      grant_lock(head);
      if head = tail then
        lentries[w].parked := false; undefine lentries[w].head; undefine lentries[w].tail;
        made.held := true; made.parked := false; made.way := w;
      else
        j := lock_forward_next(head);
        if j > 0 then
          after := lhistory[j].next_data;
        else
          assert r.read & r.head = head "parked list read for another head";
          assert !isundefined(r.rnext) "undefined parked link used";
          after := r.rnext;
        end;
        undefine lnext[head];
        lentries[w].head := after;
        made.held := true; made.parked := true; made.head := after; made.tail := tail; made.way := w;
      end;
    end;
  end;
end;

procedure lock_reads();
begin
  -- stage 0 entry read, compared at stage 2
  if lpipe[0].kind != L_NONE then
    lpipe[0].hit := false;
    for w: LockWayT do
      lpipe[0].valid[w] := lentries[w].valid;
      if lentries[w].valid then
        if lentries[w].flow = lpipe[0].flow then
          lpipe[0].hit := true; lpipe[0].way := w; lpipe[0].parked := lentries[w].parked;
          if lentries[w].parked then
            lpipe[0].head := lentries[w].head; lpipe[0].tail := lentries[w].tail;
          end;
        end;
      end;
    end;
  end;
  -- stage 2 parked link read at the head seen by stage 0
  if lpipe[2].kind = L_RELEASE then
    if lpipe[2].hit then
      if lpipe[2].parked then
        lpipe[2].read := true;
        if isundefined(lnext[lpipe[2].head]) then
          undefine lpipe[2].rnext;
        else
          lpipe[2].rnext := lnext[lpipe[2].head];
        end;
      end;
    end;
  end;
end;

procedure lock_cycle(n: LockRequest);
var made: LockCommit; r: LockRequest;
begin
  lock_reads();
  undefine made;
  made.flowed := false; made.next_we := false; made.entry_we := false;
  r := lpipe[LOCK_DEPTH - 1];
  if r.kind != L_NONE then lock_commit(r, made); end;
  for j: LockHistT do
    if j < LOCK_HISTORY then lhistory[LOCK_HISTORY + 1 - j] := lhistory[LOCK_HISTORY - j]; end;
  end;
  lhistory[1] := made;
  for i: LockStageT do
    if i < LOCK_DEPTH - 1 then lpipe[LOCK_DEPTH - 1 - i] := lpipe[LOCK_DEPTH - 2 - i]; end;
  end;
  lpipe[0] := n;
end;

function lock_request(k: LockKind; f: FlowT; v: VecT): LockRequest;
var n: LockRequest;
begin
  undefine n;
  n.kind := k; n.flow := f; n.read := false;
  if k = L_SEAL then n.vector := v; end;
  return n;
end;

function release_in_flight(f: FlowT): boolean;
begin
  for i: LockStageT do
    if i > 0 then
      if lpipe[i].kind = L_RELEASE then
        if lpipe[i].flow = f then return true; end;
      end;
    end;
  end;
  return false;
end;

function lock_pipeline_empty(): boolean;
begin
  for i: LockStageT do
    if lpipe[i].kind != L_NONE then return false; end;
  end;
  return true;
end;

------------------------------------------------------------------------
-- start states

ruleset p: Part do
startstate "start"
begin
  undefine pipe; undefine history; undefine applied; undefine lookup; undefine slots;
  undefine next_link; undefine prev_link;
  undefine timeouts;
  undefine queue; undefine grant_busy; undefine grant_wanted; undefine grant_step;
  undefine grant_slot; undefine grant_link; undefine grant_key; undefine free_list; undefine free_count;
  undefine locks; undefine lock_count;
  undefine ghost_open; undefine ghost_slot; undefine ghost_count;
  undefine ghost_sealed; undefine ghost_left; undefine slot_seal;
  record_open := false; undefine record_slot; head_opened := false;
  undefine lpipe; undefine lhistory; undefine lentries; undefine lnext;
  undefine vstate; undefine vdropped; undefine holder; undefine order; undefine order_count;
  part := p;
  if p != 2 then
    for i: StageT do pipe[i].kind := C_NONE; end;
    for j: HistT do
      history[j].keyed := false; history[j].lookup_we := false;
      applied[j].next_we := false; applied[j].next_unlink := false; applied[j].prev_we := false; applied[j].queue_we := false;
    end;
    for w: WayT do lookup[w].valid := false; end;
    timeouts.valid := false;
    queue.valid := false; grant_busy := false; grant_wanted := false; grant_step := G_IDLE;
    for i: SlotT do
      if i < slot_limit() then free_list[i] := i; end;
    end;
    free_count := slot_limit(); lock_count := 0;
    for k: KeyT do ghost_open[k] := false; ghost_sealed[k] := 0; ghost_left[k] := 0; end;
  else
    for i: LockStageT do lpipe[i].kind := L_NONE; end;
    for j: LockHistT do
      lhistory[j].flowed := false; lhistory[j].next_we := false; lhistory[j].entry_we := false;
    end;
    for w: LockWayT do lentries[w].valid := false; end;
    for v: VecT do vstate[v] := V_IDLE; vdropped[v] := false; end;
    for f: FlowT do order_count[f] := 0; end;
  end;
end;
end;

------------------------------------------------------------------------
-- part 1 rules: two core cycles each, the first with the command entering stage 0

-- The grant path reads in the cycle of a slot whose read ports the pipeline
-- leaves free. The data reaches the output register of the memories two
-- cycles later, in an apply cycle, and is held for the pop in the cycle after,
-- in which no apply stage runs. The queue link written by the apply of the
-- slot before reaches the memory in the read cycle and reads as undefined,
-- and the applies of the read cycle and of the slot after it have not reached
-- it, so the pop takes these links from A5, A3 and A1.
procedure grant_read();
begin
  if isundefined(next_link[grant_slot]) then undefine grant_link; else grant_link := next_link[grant_slot]; end;
  if applied[2].queue_we then
    if applied[2].queue_addr = grant_slot then undefine grant_link; end;
  end;
  if isundefined(slots[grant_slot].key) then undefine grant_key; else grant_key := slots[grant_slot].key; end;
  grant_step := G_READ;
end;

procedure grant_pop();
var s: SlotT; data: SlotT; found: boolean;
begin
  s := grant_slot;
  assert queue.valid & queue.head = s "grant pops another head";
  assert !isundefined(grant_key) & grant_key = slots[s].key "grant used a stale record";
  if queue.tail = s then
    queue.valid := false; undefine queue.head; undefine queue.tail;
  else
    found := false;
    if FORWARD then
      for j: HistT do
        if !found & (j = 1 | j = 3 | j = 5) then
          if SECOND_FORWARD & applied[j].queue_we then
            if applied[j].queue_addr = s then found := true; data := applied[j].queue_data; end;
          end;
        end;
      end;
    end;
    if !found then
      assert !isundefined(grant_link) "undefined queue link used by a grant";
      data := grant_link;
    end;
    queue.head := data;
  end;
  undefine next_link[s];
  undefine grant_slot; undefine grant_link; undefine grant_key;
  grant_step := G_IDLE;
  grant_busy := false;
  leave(s);
end;

-- Applies run in the first cycle of a slot and the stage 2 reads in the
-- second, so the grant path takes and pops in the second and reads in the
-- first. The pop falls one slot after the read.
procedure slot_time(n: Command);
begin
  if grant_step = G_TAKEN then grant_read(); end;
  cycle(n);
  if grant_step = G_HELD then grant_pop();
  elsif grant_step = G_READ then grant_step := G_HELD;
  end;
  if grant_wanted then
    grant_wanted := false; grant_slot := queue.head; grant_step := G_TAKEN;
  end;
  cycle(idle_command());
end;

rule "idle slot"
  part != 2
==>
begin
  slot_time(idle_command());
end;

-- byte seals are taken by key 0 alone, to hold the state count down
ruleset k: KeyT; b: boolean do
rule "event enters"
  part != 2 & k <= key_limit() & (part = 1 & (k = 0 | !b) | part != 1 & !b)
& busy_stages() < in_flight()
==>
var n: Command;
begin
  undefine n;
  n.kind := C_EVENT; n.key := k; n.limit := LIMIT; n.big := b; n.read := false;
  slot_time(n);
end;
end;

-- A timeout enters in any slot, because the expired bit that lets it enter
-- lags the list by two cycles. Expiry is left free, so any head may time out
-- at any time, and a timeout that finds no slot does nothing.
rule "timeout enters"
  part = 3
& busy_stages() < in_flight()
==>
var n: Command;
begin
  undefine n;
  n.kind := C_TIMEOUT; n.read := false;
  slot_time(n);
end;

-- A grant arrives at the queue of grants and is taken with the next slot.
rule "grant arrives"
  (part = 1 | part = 3) & queue.valid & !grant_busy
==>
begin
  grant_busy := true; grant_wanted := true;
end;

-- The lock table drops a vector only when its flow holds no lock, so every
-- earlier vector of the key has left by then.
ruleset d: boolean do
rule "lock decision enters"
  part = 1 & lock_count > 0
& busy_stages() < in_flight()
& (!d | slot_seal[locks[0]] = ghost_left[slots[locks[0]].key])
==>
var n: Command;
begin
  n := slot_command(C_LOCKDONE, locks[0]);
  n.drop := d;
  for i: SlotT do
    if i < SLOTS - 1 then
      if isundefined(locks[i + 1]) then undefine locks[i]; else locks[i] := locks[i + 1]; end;
    end;
  end;
  undefine locks[SLOTS - 1];
  lock_count := lock_count - 1;
  slot_time(n);
end;
end;

------------------------------------------------------------------------
-- part 2 rules

rule "lock idle cycle"
  part = 2
==>
begin
  lock_cycle(lock_request(L_NONE, 0, 0));
end;

ruleset v: VecT do
rule "seal enters lock table"
  part = 2 & vstate[v] = V_IDLE & !vdropped[v]
==>
begin
  vstate[v] := V_SEALING;
  lock_cycle(lock_request(L_SEAL, flow_of(v), v));
end;
end;

ruleset f: FlowT do
rule "release enters lock table"
  part = 2 & !isundefined(holder[f]) & !release_in_flight(f)
==>
begin
  if vstate[holder[f]] = V_HOLDING then
    vstate[holder[f]] := V_RELEASING;
    lock_cycle(lock_request(L_RELEASE, f, 0));
  else
    lock_cycle(lock_request(L_NONE, 0, 0));
  end;
end;
end;

------------------------------------------------------------------------
-- part 1 properties

invariant "slot in exactly one place"
  part != 2 ->
  forall s: SlotT do s < slot_limit() -> places(s) = 1 end;

invariant "one open slot per key"
  part != 2 ->
  forall w: WayT do forall v: WayT do
    (w != v & lookup[w].valid & lookup[v].valid) -> lookup[w].key != lookup[v].key
  end end;

invariant "timeout list holds exactly the open slots"
  part != 2 ->
  (list_length(timeouts, next_link) = open_count()
   & forall w: WayT do lookup[w].valid -> in_list(timeouts, next_link, lookup[w].slot) end);

invariant "prev links mirror next links"
  part != 2 ->
  (timeouts.valid -> (timeouts.head = timeouts.tail |
     forall s: SlotT do (in_list(timeouts, next_link, s) & s != timeouts.tail)
       -> prev_link[next_link[s]] = s end));

invariant "count never above the limit"
  part != 2 ->
  forall w: WayT do lookup[w].valid ->
    slots[lookup[w].slot].count <= slots[lookup[w].slot].limit end;

invariant "no command flag left set"
  part != 2 ->
  (pipeline_empty() & grant_step = G_IDLE & !grant_wanted -> !grant_busy);

------------------------------------------------------------------------
-- part 2 properties

invariant "at most one holder per flow"
  part = 2 ->
  forall v: VecT do forall u: VecT do
    (v != u & vstate[v] = V_HOLDING & vstate[u] = V_HOLDING) -> flow_of(v) != flow_of(u)
  end end;

invariant "no vector parked behind a free lock"
  part = 2 ->
  (lock_pipeline_empty() -> forall f: FlowT do
     (isundefined(holder[f]) -> order_count[f] = 0) end);

invariant "lock entry matches the holder"
  part = 2 ->
  (lock_pipeline_empty() -> forall f: FlowT do
     (!isundefined(holder[f]) = exists w: LockWayT do lentries[w].valid & lentries[w].flow = f end) end);

liveness "lock table drains"
  part = 2 -> (lock_pipeline_empty() & forall v: VecT do vstate[v] = V_IDLE end);
