Slice and lock table pipelines
==============================

Each aggregator slice runs every change of its state through one pipeline of
six stages. A command enters stage 0, reads the lookup table there, and reads
the slot record and its links in stage 2. Stage 4, the decision stage, settles
what the command does to its key, and stage 5, the apply stage, makes every
write. Exactly one command is decided and one applied per cycle, in the order
in which the commands entered. Because a command reads its memories several
cycles before it takes effect, both stages correct what it read with the five
commands ahead of it. No command waits for another one in the slice pipeline.

The central lock table works the same way with a pipeline of its own, which
the lock table chapter describes. Both pipelines were checked with the Murphi
model ``model/slice_pipeline.m`` before their logic was written.

Commands
--------

A command enters stage 0 only when it can finish, so nothing in the pipeline
ever stalls. The sources are taken in this order of priority:

================ ============================================================================
Command          Source and effect
================ ============================================================================
lock decision    ``lock_done_*``. Queues the atomic vector, or frees it when ``lock_done_drop`` is 1.
grant            A 16-entry grant queue filled from ``grant_*``. Pops the head of the destination queue and hands the vector to the read-out.
timeout          The timeout candidate register. Seals the head of a timeout list.
event            ``event_valid[1:0]``, alternating between the inputs when both are valid. Appends, opens or drops.
================ ============================================================================

Any command enters only while the lock request queue and the read-out job queue
each hold at most 9 of their 16 entries, so the six commands in flight always
find room when they are applied. During the 512 cycles after reset, in which the
lookup table is cleared, nothing enters and every ready output is low.

A grant enters with the slot of its destination's head as it stands at that
time. The arbiter never grants a destination again before its ``pop_valid``,
and a queue can only grow at its tail, so that head is still the head when the
grant is applied. A lock decision names its own slot.

A timeout enters with the class and slot of the candidate register. That
register is loaded every cycle with the lowest class whose list head has
expired, ``(now_tick - open_tick) mod 2^16 >= timeout_ticks[class]`` with a
nonzero register, and which has no timeout in flight. It therefore shows the
head as it stood after the apply stage three cycles before the timeout enters
stage 0. The timeout takes effect only if that slot is still open and the head
of its list at the decision stage: the youngest decision of its key within the
last five must have left the slot open, or, without one, the list head register
must still name it. Otherwise an event ahead has already sealed the slot by
count or bytes, and the timeout does nothing.

Stages
------

================ ======================================== ================================================
Stage            Reads                                    Work
================ ======================================== ================================================
0                lookup sets of both tables (8 ways)      command registered, lookup sets hashed on entry
1                lookup data                              tags compared with the 8 ways, valid bits kept
2                record columns A and BC, links N and Q   hit slot selected and used as the read address
3                record and link data, link P             data registered, keys compared with the decisions ahead, way occupancy, cap and first-event seal comparisons, append results from D2 to D5
4                decision history D1 to D5                key state, append, open, seal or drop, way choice, slot and row taken, cap counts, append results for the next command
5                apply history A1 to A5                   every memory write, timeout list and queue registers, lock request, read-out job, pop report
================ ======================================== ================================================

An event reads the record of the slot that its lookup found. Every other
command reads the record of the slot that it names. Memory reads take effect at
the end of the cycle, so a read in stage 0 misses the writes of the five
commands ahead of it. The N, P and Q writes pass through a register and reach
their memory one cycle after the apply stage, so a read in stage 2 misses the
link writes of the four commands ahead. A read and a write of one address in the
same cycle returns undefined data, which is always replaced by forwarding.

The P link is read in stage 3 from LUT RAM, at the slot registered in stage 2.
Its writes pass through a second register, so they reach the memory two cycles
after the apply stage, and the stage 3 read returns exactly what a block read in
stage 2 would return. The slot address therefore never passes the read
multiplexer of the LUT RAM in the cycle in which it is selected.

Forwarding
----------

Every decision leaves an entry in the decision history and every apply an
entry in the apply history. D1 and A1 are the entries of the previous cycle.
Each stage takes the youngest entry that applies. Nothing else is forwarded.

======================== ============================================= ====================================
Forwarded value          Taken from                                    Matched by
======================== ============================================= ====================================
state of the key         D1 to D5: open or closed, slot, column A,     same key, for a decision that
                         count limit, class, lookup location           changed the key (event or timeout)
lookup way occupancy     D1 to D5 lookup changes, valid bit written    same table, set and way
cap counts               D1 and D2 increments of slots or handles      same destination
next link (N)            A1 to A5 writes of N                          address equal to the slot applied
prev link (P)            A1 to A5 writes of P                          address equal to the slot applied
queue link (Q)           A1 to A5 writes of Q                          address equal to the slot applied
======================== ============================================= ====================================

Way occupancy from D2 to D5 is merged in stage 3, and D1 in stage 4.

The results of an append are prepared for every place that the key state can
come from, so that stage 4 only selects them. These are the member count, the
count seal, the count seal of the append after it, the byte seal and the bytes
left. Stage 3 computes them from D2 to D5 and registers which of these entries
is the youngest of the same key. Stage 4 computes them from the record read,
and from its own decision (an append or an open) for the command behind it in
stage 3. The selected values equal those that the decision would compute from
the selected key state.

When a decision ahead has changed the key, its entry replaces both the lookup
result and the record read, so an event one cycle behind an opening event hits
the slot just opened, and an event one cycle behind a seal opens a new slot and
is never a 33rd member. When no entry matches, no command since the lookup read
has touched the key, so the lookup result and the record read of that slot are
current. The links of a slot opened within the window come entirely from the
apply history, because its open wrote its P link there and any later open of
its class wrote its N link there. A timeout reads its own record, whose key,
class, destination and location were written when the slot was opened, long
before its stage 2 read, so its record needs no forwarding.

Way occupancy is forwarded in both directions. A way that a command ahead
filled is taken, and a way that a command ahead emptied is free, so two new
keys of one set in neighbouring cycles never choose the same way and a freed
way is reused at once.

A cap check compares in stage 3 the count plus 0, 1 and 2 with the cap and picks
the increment of the same destination in D2, which the counters do not hold yet,
in stage 3 and that of D1 in stage 4. The counts of the command's destination
are selected at the end of stage 2 from the values that the counters take at
that clock edge, so they equal the counters in stage 3. Releases of slots and
handles by the read-out are seen up to two cycles late, which can only drop an
event that would have fitted at exactly the cap.

Stalls
------

The slice pipeline has no stall. The only waits are at entry: a command waits
in front of stage 0 while a higher-priority command enters, while the lock
request or job queue is too full, or, for a timeout, while its class already has
a timeout in flight.

Decision and apply
------------------

An event that finds its key open appends. It writes the handle to lane
``count mod 4`` of the vector's tail row, taking a new row first when
``count mod 4`` is 0, and adds its bytes. It seals by count when the member
count reaches the vector's limit and by bytes when the byte total reaches the
limit times 1024, reporting count when both hold. A seal unlinks the slot from
its timeout list, clears its lookup entry and queues the vector, or sends an
atomic one to the lock request queue.

An event that finds its key closed opens a slot with the class, limits and
timeout class of its own context, which the vector keeps. If the first event
already reaches a limit, the vector is sealed at once and takes no lookup entry
and no timeout list place. An event is dropped and counted, in this order of
checks, when its destination is at its slot cap (opens only), at its handle cap,
when no slot is free, when no row is free, or when both lookup sets are full.

The slot record has these fields:

=========== ======================================================================================
Column      Fields
=========== ======================================================================================
A (36 bits) count minus one (5), bytes left (17, ``1FFFF`` for no byte limit), tail row (12), timeout class (2)
BC (72)     count limit minus one (5), class (2), destination (4), lookup location (12), first row (12), flow (20), sequence of the first member (16)
N (27)      next slot in the timeout list while open, and its open tick (16)
P (11)      previous slot in the timeout list while open
Q (27)      next slot in the destination queue while sealed, and its queue tick (16)
=========== ======================================================================================

A link carries the tick of the slot that it points to, so a list or queue head
and its tick are replaced in one step when the head leaves. The seal reason is
not stored. The grant derives it from the record: count when the count equals
the limit, bytes when no bytes are left, timeout otherwise.

Read-out
--------

A grant pops its head in the apply stage, reports ``pop_*`` in the next cycle, when
``head_*`` already shows the new head, and queues a read-out job. The single
read-out engine serves the jobs in order. It sends ``{H0, H1}``, ``{H2, 0}``
and then two handles per beat from the pool, following the row chain, and
frees each row as its last read is issued and the slot at the last beat. A
flushed grant and a dropped lock decision walk the rows without sending beats.

Latency
-------

All figures are core cycles of 10.67 ns.

======================================================= =======
Step                                                    Cycles
======================================================= =======
event accepted to its decision in stage 4               5
decision to the apply stage                             1
apply to ``head_valid`` and ``head_tick``               1
grant to ``pop_valid``                                  8
grant to the first read-out beat, engine idle           11
======================================================= =======

A count-sealed parallel or ordered vector therefore reaches its destination
queue 7 cycles (75 ns) after its last member is accepted, and its first beat
leaves the slice 11 cycles (117 ns) after its grant. A job waits behind the
jobs queued before it, each taking 3 plus ``ceil(n / 2)`` cycles.

Block RAM
---------

================= ========================= ======== ==================================================
Memory            Size                      DP16KD   Why
================= ========================= ======== ==================================================
member pool       4 x 2,560 x 32            20       four lanes, a row of four handles per chunk
lookup            2 x 3 x 512 x 36          6        four 27-bit entries per set in three words
record A          1,280 x 36                3        appended every event
record BC         1,280 x 72                6        written at open only
link N            1,280 x 27                3        slot and tick
link Q            1,280 x 27                3        slot and tick
link P            1,280 x 11                0        LUT RAM (240 ``TRELLIS_DPR16X4``)
row chain         2,560 x 12                3        next row of each row
free rows         1,024 x 36                2        returned rows, three to a word
free slots        512 x 33                  1        returned slots, three to a word
total                                       47
================= ========================= ======== ==================================================

The figures are those of ``synth_ecp5`` on the slice alone. A block holds 512
words of 36 bits, so a memory of 1,280 slots takes three blocks for every 36
bits of width. A lookup entry holds ``{valid, tag[14:0], slot[10:0]}``, where
the tag is the 15 key bits that, together with the 9 set bits, determine the
key. Table 0 keeps ``{key[23:11], key[7:6]}`` and table 1 keeps
``{key[23:10], key[8]}``, and in both tables the set functions restricted to the
remaining 9 key bits have full rank. Four entries fill 108 bits, three words,
and a way is written with its three 9-bit bytes alone, so the other ways of the
set are kept. A free list stores returned values three to a word and keeps up
to six values ready. It hands out never-used values from a counter first, as
before, so 427 words of slots and 854 words of rows are the most it can hold.

The P link moved to LUT RAM because it is the narrowest memory with one block of
depth waste per column. Its read address and its writes are registered once more
(see Stages), so the data that stage 4 receives is unchanged. Synthesized alone
it takes 846 LUT4 and 240 ``TRELLIS_DPR16X4``. With all the changes above the
slice grew from 5,981 to 7,850 LUT4, and from 45 to 285 ``TRELLIS_DPR16X4``.

The slice uses 47 blocks, against a target of 40 (four slices and the 41
blocks of the other units must fit in 208). The 7 blocks that remain can come
from these changes, each of which changes the pipeline and must pass the model
again:

* The queue link can share the N memory, because a sealed slot has left its
  timeout list (3 blocks). A seal of a slot in the middle of its list then
  writes N twice, once at its predecessor and once at the queue tail, and the
  second write needs a port of its own or a bounded write buffer with
  forwarding.
* The free lists can be threaded through the P and row chain memories
  (3 blocks beyond the packing above). A linked free list needs one read per
  pop, at up to one pop per cycle, and both memories already give their read
  port to the pipeline or to the read-out, so a pop must never wait for a port,
  or an event is dropped while a value is free.
* Record BC holds 62 bits once its lookup location is cut to the table and way
  (the set follows from the key). At 54 bits it fits one 36-bit column and two
  9-bit columns in 2,048 x 9 mode (1 block).

Lookup
------

Each key ``{dest, flow}`` has one set in each table, given by nine XOR folds
(``set_0`` and ``set_1`` in ``rtl/aggregator_slice.v``). The 18 masks together
with the two masks of ``slice_of`` have rank 20, so within one slice the two
sets of a key are independent and uniform. A new key goes to the table whose
set has more free ways, table 0 on a tie, and to the lowest free way.

The overflow probability was estimated by filling both tables with random keys,
as many times as shown, and summing for every key the probability that both of
its sets are full at that moment. The method was checked at 2,048 keys against
a direct count of overflowing fills (129 in 200,000, 6.5 x 10^-4). A key can
overflow only while a full set exists in both tables, which never happened in
the million fills of 1,024 keys, so that probability is far below 10^-6 per
fill.

============== ============ ==================================================
Open keys      Fills        Expected overflowing keys per complete fill
============== ============ ==================================================
1,024          1,000,000    0, no fill reached a full set in both tables
1,280          200,000      about 5 x 10^-10, from a single fill, so only its order
2,048          20,000       6.0 x 10^-4
============== ============ ==================================================

Pipeline model
--------------

The model is cycle by cycle. Each rule is one core cycle in which one command
(or none) enters stage 0, the stage 0 and stage 2 reads happen before the
cycle's writes, the decision stage works on the registers as they stood at the
start of the cycle, the apply stage writes, and the histories and stages
shift. It contains the lookup, the record, the N, P and Q links with their
write delay (a link written in the previous cycle reads as undefined), the
timeout list and destination queue registers, the free list, and exactly the
forwarding and the timeout entry delay listed above. A ghost records
for every key whether it is open, its slot and its count, and for every vector
its position in its key's seal order.

================ ===============================================================================
Part             Configuration
================ ===============================================================================
1                2 keys, 2 slots, 3 lookup ways in one set, count limit 2, events with and without an immediate byte seal, grants
2                lock table: 2 flows, 4 vectors (3 of flow 0), 1 entry way, seals and releases
3                as part 1 with timeouts and grants, no byte seals
4                3 keys, 3 slots, events and count seals only, sealed vectors leave at once, search depth 30 cycles
================ ===============================================================================

In parts 1, 3 and 4 at most three commands (two in part 4) are in stages 0 to 4
at once. Every part checks at every commit that the key's open state, slot and
count equal the ghost's and that no member goes beyond the count limit. It
checks in every state:

* that every slot is in exactly one place: free, open (in the lookup), queued, with the lock table, in a lock decision in flight, or taken by a decision not yet applied,
* that a key has at most one lookup entry,
* that the timeout list holds exactly the open slots and its prev links mirror its next links,
* that an open count never exceeds its limit,
* that no flag of a command in flight is left set when the pipeline is empty.

It checks at every grant and lock drop that the vectors of a key leave in seal
order, that a grant pops the head it entered with, that an applied timeout
seals the list head, that a new lookup entry is never written over a valid way,
and that the way choice finds a free way exactly when one exists. A link used by a commit must come from the
history or from a read of the same slot, and any use of an undefined value is
an error.

The lock part checks at every decision that at most one vector of a flow holds
the lock and that the lock passes in seal order, and in every state with an
empty pipeline that no vector is parked behind a free lock and that an entry
exists exactly when the flow has a holder. Its liveness property requires that
from every state the table can drain with every vector idle.

The model leaves out byte counts (an event either reaches the byte limit or
not), rows and the member pool, whose chaining follows the record's tail row,
cap drops, the read-out timing (a vector is freed at its grant), and priorities
between sources at stage 0, which the model replaces by any choice. Deadlock
cannot occur in the slice parts, because a cycle with no new command is always
possible. Part 4 is explored to a depth of 30 cycles, which leaves out
sequences longer than that, because the full space does not finish in five
minutes.

Run each part with:

.. code-block:: sh

   sed 's/  Part: 1..4;/  Part: P..P;/' model/slice_pipeline.m > part.m
   rumur -t 2 --pack-state off part.m -o part.c     # add --bound 30 for part 4
   cc -O2 -mcx16 -o part part.c -lpthread
   ./part

============ =============== ============ ==========
Part         States          Rules fired  Time
============ =============== ============ ==========
1            5,456,072       17,324,192   163 s
2            77,825          166,048      5 s
3            5,482,568       15,319,496   146 s
4 (depth 30) 3,786,127       5,677,302    69 s
============ =============== ============ ==========

Times are wall clock with two threads.

Setting ``FORWARD`` to false makes parts 1, 3 and 4 fail, and setting
``LOCK_FORWARD`` to false makes part 2 fail, as listed below. During
development the model found no fault in the pipelines themselves, only in its
own bookkeeping. The first version of the slice took every effect in a single
commit stage, which passed the model but ran at 61 MHz. It was split into the
decision and apply stages above, the link writes were given their register,
and the model was changed and run again.

Testbench cases
---------------

Each counterexample of the model without forwarding, and each hazard that the
model covers, is a testbench case. Cycle 0 is the cycle in which the first
command is accepted.

=== ==================================================================== =======================================
#   Scenario                                                             Cycles
=== ==================================================================== =======================================
1   two new keys of one lookup set (forwarding off: the second writes    events of key A and key B at 0 and 1
    over the first one's way)
2   one key, limit 2: open, append with count seal, then a third event   events at 0, 1 and 4; also 0, 1, 2 and
    (forwarding off, five stages: the third is appended to the sealed    the third at every cycle 2 to 7
    vector)
3   two back-to-back events of a new key, the second must hit the slot   events at 0 and 1 (forwarding off, six
    just opened                                                          stages: the second opens a second
                                                                         vector), and at 0 and every offset 2
                                                                         to 6
4   event one cycle after a count seal opens a new slot                  limit 2, events at 0, 1, 2
5   byte seal at the first member, then the next event opens             events at 0 and every offset 1 to 5
6   timeout of a head while an event of its key is in flight             event at 0, timeout entering at 1 to 4
7   count seal of a middle list slot, then seal of its successor         three keys open, seals at 0 and 1 to 4
8   grant of a head whose queue link was written by the last enqueue     seal at 0, grant entering at 1 to 5
9   lock: seals of one flow in neighbouring cycles (forwarding off:      seals of flow A at 0 and 1, or 0 and 2,
    both take the lock)                                                  or 0 and 3
10  lock: seal and release of one flow at every offset within the        release at 0 and seal at 0 to 5, and
    pipeline depth, both orders                                          seal at 0 and release at 1 to 5
=== ==================================================================== =======================================

Decisions
---------

* All state changes of a slice are commands of one pipeline, decided in one
  stage and applied in the next, so forwarding is needed only from five history
  entries and no stage ever stalls. Timeouts, grants and lock decisions take event cycles, which
  the budgeted load leaves free.
* A timeout is validated at its decision against the decisions of its key and
  the head register, and a grant relies on the arbiter's rule that a
  destination is not granted again before its ``pop_valid``.
* The seal of a first event, the cap comparisons and the append results from D2
  to D5 are computed in stage 3, those from D1 by the decision before, and the
  free lists keep three values ready, so that no carry chain follows the
  selection of the key state in stage 4.
* The key state is forwarded whole, by key, instead of forwarding the lookup
  and the record separately.
* Links carry the tick of the slot they point to, so that no dependent read is
  needed when a head leaves.
* The seal reason is derived at the grant instead of being stored.
* A chunk is one row of four handles, one per lane. Smaller chunks would need a
  new row pointer every cycle of read-out, and larger ones waste about twice as
  many handles per vector.
* Rows are chained through a separate memory and freed as they are read, and
  both free lists hand out never-used entries from a counter first, so they need
  no initialization. The lookup is cleared in 512 cycles after reset.
* An event dropped for a cap is checked before resources, so a destination at
  its cap loses its own events even when slots are short.
* A lookup entry keeps a 15-bit tag instead of the key, and four entries share
  three words of a set, written by bytes. Free lists keep three values to a
  word. The P link lives in LUT RAM with a registered read address and writes
  delayed by one more cycle. Append results and cap choices are prepared a
  cycle ahead. None of these changes what a stage reads or writes, or when, so
  the pipeline model did not change.
