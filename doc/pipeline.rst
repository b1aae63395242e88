Slice and lock table pipelines
==============================

Each aggregator slice runs every change of its state through one pipeline of
six stages. A command can enter stage 0 only in every second core cycle, at a
fixed phase, so two cycles form a slot. It reads the lookup table in stage 0 and the slot record and its
links in stage 2. Stage 4, the decision stage, settles what the command does to
its key, and stage 5, the apply stage, makes every write. Commands are decided
and applied in the order in which they entered, and because the next command
reaches stage 4 two cycles later, every command ahead has been applied to the
registers when a command is decided. Only the memory reads of stages 0 and 2
miss up to two commands ahead, and the decision corrects them from a history
of two entries. No command waits for another one inside the pipeline.

The central lock table works the same way with a five-stage pipeline,
described under Lock table pipeline below. Both pipelines were checked with the
Murphi model ``model/slice_pipeline.m`` before their logic was written.

The slot of two cycles, the shared link memory and the threaded free lists
below replace a pipeline that took a command in every cycle. The model has been
run on the new pipeline, and the RTL still implements the previous one until
the change has been reviewed.

Command rate
------------

A slice sees a quarter of the messages on average, and the skew of the
(flow, destination) hash decides how much more the busiest slice sees. A
vector costs its events and at most three further commands (a grant, a lock
decision and a timeout). With the average of five members per vector that
the egress budget assumes, the 62.5 M messages/s of the ingress links are
52.08 M events and 10.42 M releases, one per vector. A slice that receives a
share ``f`` of the messages therefore needs at most

``52.08 f + 3 x 10.42 f = 83.3 f`` M commands/s.

A slot of two cycles gives 46.875 M commands/s at 93.75 MHz, which covers a
share of 0.5625 at this worst mix. The shares that the rate targets allow are
listed below. Each flow sends to one destination, which gives the fewest keys
and the largest skew, and the hash places each key in a slice with
probability 1/4.

================================================ ================================ =============== ======================
Load                                             Busiest slice                    Commands        Probability of more
================================================ ================================ =============== ======================
64 flows of 0.977 M/s                            36 keys, share 0.5625            46.9 M/s        1.0 x 10^-7 (any slice)
one flow at 7.8125 M/s, 63 flows of 0.868 M/s    that flow and 31 keys, 0.555     46.3 M/s        9.6 x 10^-6
the same, no atomic flows (no lock decisions)    that flow and 37 keys, 0.639     46.6 M/s        3.1 x 10^-9
================================================ ================================ =============== ======================

The probabilities are binomial tails (64 or 63 keys, p = 1/4). A full-rate
load on at least 64 flows therefore fits one command per slot, with the single
exception of about one flow assignment in 100,000 when one flow runs at a
link's rate and every vector is atomic and sealed by timeout. The load of
eight flows at a link's rate that land in one slice is not covered. Such a
slice holds ``event_ready`` low, and events are lost at the ingress FIFOs of
that bank and counted there. One command per cycle would cover that load too,
at the cost of the five-entry forwarding and of the packings below that need a
free port cycle, about 2,200 logic cells and 6 blocks per slice (see Logic and
Block RAM).

Commands
--------

A command enters stage 0 only when it can finish, so nothing in the pipeline
ever stalls. The slot is taken by one of these sources:

================ ============================================================================
Command          Source and effect
================ ============================================================================
lock decision    The 4-entry done FIFO fed by the lock table. Queues the atomic vector, or frees it when its drop bit is 1.
grant            The 16-entry grant queue fed by the arbiter. Pops the head of the destination queue and hands the vector to the read-out.
timeout          A timeout class whose list head has expired (see Timeout sealing). Seals the head of that list.
event            The two 8-entry event FIFOs, one per context bank, alternating when both hold an event. Appends, opens or drops.
================ ============================================================================

Lock decisions and grants go first, then timeouts, then events. When a
timeout waits together with a lock decision or a grant, the slot goes to the
timeout every second time, so that neither side waits more than one slot for
the other.

Any command enters only while the lock request queue and the read-out job queue
each hold at most 12 of their 16 entries. At most three commands are in the
pipeline, and the registered count is one cycle old, so every command finds
room when it is applied. During the 512 cycles after reset, in which the
lookup table is cleared, nothing enters.

A grant enters with the slot of its destination's head as it stands at that
time. The arbiter never grants a destination again before its ``pop_valid``,
and a queue can only grow at its tail, so that head is still the head when the
grant is applied. A lock decision names its own slot.

Stages
------

================ ======================================== ================================================
Stage            Reads                                    Work
================ ======================================== ================================================
0                lookup sets of both tables (8 ways)      command registered, lookup sets hashed on entry
1                lookup data                              tags compared with the 8 ways, valid bits kept
2                record A, record BC and P, link N/Q      hit slot selected and used as the read address, slot of a timeout resolved
3                record and link data                     data registered, keys compared with the two decisions ahead, way occupancy, cap and first-event seal comparisons, append results of the two decisions ahead
4                decision history D2 and D4               key state, append, open, seal or drop, way choice, slot and row taken, cap counts
5                apply history A2 and A4                  every memory write, timeout list and queue registers, lock request, read-out job, pop report
================ ======================================== ================================================

The lookup and the record columns are written at the end of the apply stage.
The lookup read of a command in stage 0 misses the writes of the two commands
ahead, and its record read in stage 2 misses those of the command ahead. The
shared link memory N/Q is written through registers, the list link one cycle
and the queue link two cycles after the apply stage, so a stage 2 read misses
the link writes of the two commands ahead. A read and a write of one address in
the same cycle returns undefined data, which is always replaced by forwarding.

Stages 0, 2 and 4 hold commands in the cycles in which 1, 3 and 5 are empty,
and the other way round. Every read port that the pipeline uses is therefore
free in one cycle of each slot, and the free lists use that cycle (see Free
lists).

Forwarding
----------

Every decision leaves an entry in the decision history and every apply an
entry in the apply history. D2 and A2 are the entries of the command ahead,
D4 and A4 those of the command before it. Entries 1, 3 and 5 are always empty.
Each stage takes the youngest entry that applies. Nothing else is forwarded.

======================== ============================================= ====================================
Forwarded value          Taken from                                    Matched by
======================== ============================================= ====================================
state of the key         D2 and D4: open or closed, slot, column A,    same key, for a decision that
                         count limit, class, lookup way                changed the key (event or timeout)
lookup way occupancy     D2 and D4 lookup changes, valid bit written   same table, set and way
cap counts               D2 increment of slots or handles              same destination
next or queue link       A2 and A4 writes, the queue link of an apply  address equal to the slot applied
                         before its list link
prev link (P)            A2 and A4 writes of P                         address equal to the slot applied
======================== ============================================= ====================================

The prev link of the command's own slot is read in stage 2 after every write of
A4, but a slot that an event found in the decision history was opened by D4 or
D2 and was never read, so its P link comes from A4 or A2.

Stage 3 prepares the append results of D2 and D4 (member count, count seal,
count seal of the append after it, byte seal and bytes left), and stage 4 only
selects among them and the results of the record read. When a decision ahead
has changed the key, its entry replaces both the lookup result and the record
read, so an event behind an opening event hits the slot just opened, and an
event behind a seal opens a new slot and is never a 33rd member. When no entry
matches, no command since the lookup read has touched the key, so the lookup
result and the record read of that slot are current.

Way occupancy is forwarded in both directions, so two new keys of one set in
neighbouring slots never choose the same way and a freed way is reused at once.
A cap check compares in stage 3 the count plus 0 and 1 with the cap and picks
the result by the increment of D2, which the counters do not hold yet. Releases
of slots and handles by the read-out are seen up to two cycles late, which can
only drop an event that would have fitted at exactly the cap.

Timeout sealing
---------------

Each timeout class keeps its open vectors on a list in opening order, linked
through N (next, with the tick of the next slot) and P (previous). The head of
each list is compared in every cycle, ``(now_tick - open_tick) mod 2^16 >=
timeout_ticks[class]`` with a nonzero register, and the result is registered
as the class's expired bit.

A timeout command carries only its class and takes its slot in stage 2, where
the record read needs it:

* If stage 4 holds a timeout of the same class, the slot is that timeout's
  next link, read in its own stage 2 and replaced by the link writes of the
  two commands before it (the applies of the last and of the third last cycle).
* Otherwise the slot is the list head register, which holds every apply except
  that of the command in stage 4.

The decision then checks, against registers that are current, that the slot
is the list head and that the class has expired. Otherwise the timeout does
nothing (it is void). A stale slot, from a head that the command in stage 4
sealed by count or from a link of a timeout that turned out void, is therefore
never sealed.

A timeout of a class enters when the class has expired and no timeout of that
class is in flight. While the list head has been expired for at least one
tick, ``(now_tick - open_tick) mod 2^16 > timeout_ticks[class]``, a timeout of
that class also enters behind one in flight, and the chain of timeouts seals
one vector per slot. The list head register lags the timeouts in flight, so a
chain ends with at most two void timeouts. A chain is never started for a
single deadline, so an isolated timeout costs one slot.

==================================================== ==========================
Sealing rate per slice                               Vectors per second
==================================================== ==========================
chain, no grant or lock decision waiting             one per 2 cycles, 46.9 M
chain, a grant or lock decision waiting every slot   one per 4 cycles, 23.4 M
one class without a chain                            one per 8 cycles, 11.7 M
==================================================== ==========================

A slice opens at most one vector per slot, so a chain keeps up with deadlines
arriving as fast as a slice can open vectors. The budgeted load at the share
of 0.5625 opens 5.9 M vectors/s in the busiest slice, a quarter of the sealing
rate at the worst mix.

The deadline-to-seal bound counts from the first cycle in which the age of a
vector reaches its timeout (cycle 0) to the apply stage that queues it. All
vectors opened within one tick share their deadline, and a slice opens at most
eight in a tick. At the worst mix, where a grant or a lock decision waits for
every slot, the eighth of them enters stage 0 as follows:

================================================================= ===============
Step                                                              Cycle
================================================================= ===============
vector 1: expired bit registered, next slot, a grant goes first   4
vector 1 applied, its successor's expired bit registered          10
vector 2, after a grant                                           14
head expired for one tick at cycle 16, vector 3                   20
vectors 4 to 8, every second slot                                 24 to 40
vector 8 applied                                                  45
================================================================= ===============

Without a waiting grant or lock decision the same vectors enter at 2, 10, 18
and 20 to 28, and the eighth is applied at cycle 33. A timed-out vector is
therefore sealed within 48 cycles (512 ns) of its deadline, and within 36
cycles (384 ns) when no grant or lock decision waits. Once a chain runs it
seals at least as fast as deadlines arrive, so the bound holds while the
timeouts, grants and lock decisions of a slice need no more than its slots,
one per two cycles, on average over a tick. Every load of the budget above
meets this, and so does scenario ``capacity``, which opens about one vector
per slice every six cycles. Deadlines arrive faster only when vectors of
several classes with different timeouts, opened at the full rate, reach their
deadlines together. At the worst mix a backlog of n expired vectors is then
sealed within 10 + 4n cycles.

Stalls
------

The slice pipeline has no stall. The only waits are at entry: a command waits
in front of stage 0 for its slot, while a higher-priority command enters, while
the lock request or job queue is too full, or, for a timeout, while its class
has a timeout in flight and its head has been expired for less than one tick.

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

============= ======================================================================================
Column        Fields
============= ======================================================================================
A (36 bits)   count minus one (5), bytes left (17, ``1FFFF`` for no byte limit), tail row (12), timeout class (2)
BC (62)       count limit minus one (5), class (2), destination (4), lookup table and way (3), first row (12), flow (20), sequence of the first member (16)
P (11)        previous slot in the timeout list while open, next free slot while free
N/Q (27)      next slot in the timeout list while open, or in the destination queue while sealed, and its tick (16)
============= ======================================================================================

BC and P share one memory of nine 9-bit byte lanes, seven for BC and two for P,
so a list change writes the P lanes of one slot while an open writes BC and P
of the new slot. The lookup set of a timed-out slot follows from its key and is
hashed again in stage 4.

A link carries the tick of the slot that it points to, so a list or queue head
and its tick are replaced in one step when the head leaves. A sealed slot has
left its timeout list, so its N/Q word becomes its queue link. An apply writes
N/Q at most twice: the list link of a predecessor or of the old list tail
first, and the queue link of the old queue tail second. The seal reason is not
stored. The grant derives it from the record: count when the count equals the
limit, bytes when no bytes are left, timeout otherwise.

Free lists
----------

Free slots are linked through the P lanes of the records and free rows through
the row chain, in the order in which they were returned. Both lists hand out
never-used values from a counter first, so they need no initialization. Each
keeps its head and the value after it in registers, so a pop in stage 4 needs
no read. After a pop the list reads the link of its new second value in the
next cycle, which is the cycle of the slot in which the pipeline does not use
that read port, and the value is registered before the next decision.

A returned value is written into the link of the old list tail in a cycle
without an apply, through a one-entry buffer. The read-out reads the row chain
of a row in one cycle of each two-cycle row step, and it starts every job in
the same cycle of the slot, so its chain reads never meet a free list read. A
returned value whose link is being read in the same cycle is taken from the
buffer. Neither list ever waits for a port, so an event is never dropped while
a value is free.

Read-out
--------

A grant pops its head in the apply stage, reports ``pop_*`` in the next cycle, when
``head_*`` already shows the new head, and queues a read-out job. The single
read-out engine serves the jobs in order. It sends ``{H0, H1}``, ``{H2, 0}``
and then two handles per beat from the pool, following the row chain, and
frees each row as its last read is issued and the slot at the last beat. A
flushed grant and a dropped lock decision walk the rows without sending beats.
A returned row reaches the free list one cycle after its last read.

Interfaces
----------

Every interface of the slice with flow steering, the dispatch arbiter and the
lock table is driven from flip-flops at the sending unit and captured in one
register stage at the receiving unit before any logic. Each one-bit handshake
that goes back to the sender therefore arrives two cycles late, and the rules
below count those cycles.

======================== ================ ===================================================================
Interface                Flow control     Rule
======================== ================ ===================================================================
events, one per bank     ``event_ready``  ready is high while the 8-entry event FIFO has at least 4 free entries
grants                   none             the grant queue has 16 entries, one per destination
``head_*``, ``pop_*``    none             both leave from flip-flops and reach the arbiter in the same cycle
lock requests            4 credits        one request per credit, a credit returns when the lock table takes a request
lock decisions           4 credits        the lock table sends a decision per credit, a credit returns when the slice takes one
======================== ================ ===================================================================

The event threshold is the count of events that can still arrive once ready
goes low. The slice's ready register changes at an edge, the sender sees it one
edge later and its valid register one edge after that, and the slice captures
and writes that event two edges later, so four events can arrive after the
count on which ready was set. A credit loop takes four cycles (two registers
each way), and both sides send at most one item per slot, so two credits would
sustain the rate and four leave one slot of margin.

The lock table keeps its rule that every slice's done queue has five free
entries before it admits a request, because its own pipeline delivers into that
queue. The queue now drains by the credits above instead of by a same-cycle
``lock_done_ready``.

Latency
-------

All figures are core cycles of 10.67 ns.

======================================================= =======
Step                                                    Cycles
======================================================= =======
event captured to its decision in stage 4               6 or 7
decision to the apply stage                             1
apply to ``head_valid`` and ``head_tick``               1
grant captured to ``pop_valid``                         8 to 11
grant captured to the first read-out beat, engine idle  11 to 14
======================================================= =======

The ranges come from the wait for the slot and, for a grant, from a timeout
that takes the slot first. A count-sealed parallel or ordered vector therefore
reaches its destination queue 8 or 9 cycles (85 to 96 ns) after its last
member is captured, one cycle for the capture register and up to one for
the slot more than with a command every cycle, and its first beat leaves the slice 11
to 14 cycles (117 to 149 ns) after its grant is captured. A job
waits behind the jobs queued before it, each taking 3 plus ``ceil(n / 2)``
cycles.

Block RAM
---------

================= ========================= ======== ==================================================
Memory            Size                      DP16KD   Why
================= ========================= ======== ==================================================
member pool       4 x 2,560 x 32            20       four lanes, a row of four handles per chunk
lookup            2 x 3 x 512 x 36          6        four 27-bit entries per set in three words
record A          1,280 x 36                3        appended every event
record BC and P   1,280 x 81                7        two 36-bit columns and one 2,048 x 9 column
link N/Q          1,280 x 27                3        next link while open, queue link while sealed
row chain         2,560 x 12                3        next row of each row, next free row of a free row
total                                       42
================= ========================= ======== ==================================================

A block holds 512 words of 36 bits, so a memory of 1,280 slots takes three
blocks for every 36 bits of width, and in 2,048 x 9 mode one block for every 9
bits. The nine byte lanes of BC and P take three blocks for each of two 36-bit
columns and one block for the ninth lane. A lookup entry holds
``{valid, tag[14:0], slot[10:0]}``, where the tag is the 15 key bits that,
together with the 9 set bits, determine the key. Table 0 keeps
``{key[23:11], key[7:6]}`` and table 1 keeps ``{key[23:10], key[8]}``, and in
both tables the set functions restricted to the remaining 9 key bits have full
rank. Four entries fill 108 bits, three words, and a way is written with its
three 9-bit bytes alone, so the other ways of the set are kept.

The table is the design. The slice as built uses 47 blocks: the queue link in
a memory of its own (3), the P link in LUT RAM, the record BC at 72 bits (6)
and free lists that store returned values three to a word (3). The change frees
20 blocks over the four slices, which brings the ingress event FIFOs and the
egress frame FIFOs (12 to 20 blocks) back into block RAM. The slot depth of
1,280 leaves a sixth of every 512-word column unused. A depth of 1,536 would
use it at no block cost, and 1,024 slots would save 4 blocks but leave no
margin over the mean of 1,024 open vectors (see the specification, Capacity).

Logic
-----

The table gives where the logic of the slice goes, for the RTL of commit
0e22992. Synthesis of the slice alone (``synth_ecp5 -nowidelut``) gives 7,595
LUT4, 487 CCU2C and 285 ``TRELLIS_DPR16X4``. Each LUT4 and CCU2C is counted against the registers, memory ports
and outputs that it feeds, split evenly where it feeds several
(``scripts/logic_cones.py``).

========================================================= ==============
Logic                                                     LUT4 and CCU2C
========================================================= ==============
stage 3 registers: append results of D2 to D5, caps       1,029
the two free lists                                        888
decision into the histories, list and queue registers     780
P link in LUT RAM: read multiplexer                       748
P link in LUT RAM: write decode                           240
per-destination slot and handle counts                    665
link writes through their registers, apply history        about 640
read-out beat and pool multiplexers                       588
queue heads and ticks by destination                      about 370
========================================================= ==============

The slice of commit 09f93aa, with the stage 5 queue selection moved to stage
4, packs into 10,356 logic cells. A scratch variant of it with the P link in
block RAM packs into 8,132 cells and 49 blocks (``nextpnr-ecp5
--out-of-context --pack-only``), so the LUT RAM of the P link costs 2,224
cells. With both free lists of that variant replaced by a stub of a counter and
three registers it packs into 7,139 cells, so the present free lists take
about 990 cells more than such registers, of which a threaded list keeps about
150 each. The other figures below are estimates from the table above.

========================================================= ============
Change                                                    Logic cells
========================================================= ============
P link in block RAM (measured)                            -2,224
threaded free lists                                       -700
two forwarding entries instead of five, stages 3 to 5     -1,100
per-destination counts in LUT RAM, updated once a slot    -400
event FIFOs, interface registers, credit counters         +250
timeout slot resolution, second link write, list links    +200
net, from 10,356                                          about 6,400
========================================================= ============

The counts can move to LUT RAM because an increment (decision) and a release
(read-out, held for one cycle when they meet) each take one cycle of the slot.
The frequency is expected to reach 125 MHz out of context, because the worst
paths of the slice as built (stage 3 key comparison into the append results,
the free list, the stage 5 queue selection) are shortened or removed, and 77%
of their delay is routing that less logic shortens. The scratch variant with
the P link in block RAM, placed and routed out of context (heap placer, seed
1), reaches 103.9 MHz against 97.4 MHz for commit 09f93aa. Its worst path runs
from the apply stage's action to the link write address, and 79% of it is
routing. The net cell count and the frequency of the design are not measured
yet.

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

The model is cycle by cycle. Each slice rule is one slot of two core cycles,
the first with the command (or none) entering stage 0. In each cycle the stage 0
and stage 2 reads happen before the cycle's writes, the decision stage works on
the registers as they stood at the start of the cycle, the apply stage writes,
and the histories and stages shift. It contains the lookup, the record, the
shared N/Q memory with its two write delays (a link written by the apply of the
last cycle reads as undefined), the P link written at the apply stage, the
timeout list and destination queue registers, the free list, and exactly the
forwarding and the timeout slot resolution listed above. It checks that
history entries 1, 3 and 5 are empty whenever it forwards. A ghost records for
every key whether it is open, its slot and its count, and for every vector its
position in its key's seal order.

================ ===============================================================================
Part             Configuration
================ ===============================================================================
1                2 keys, 2 slots, 3 lookup ways in one set, count limit 2, events with and without an immediate byte seal, grants
2                lock table: 2 flows, 4 vectors (3 of flow 0), 1 entry way, seals and releases
3                as part 1 with timeouts and grants, no byte seals
4                3 keys, 3 slots, events and count seals only, sealed vectors leave at once, search depth 25 slots (50 cycles)
================ ===============================================================================

In parts 1, 3 and 4 at most three commands (two in part 4) are in stages 0 to 4
at once. A timeout may enter in any slot while its list holds a vector or
another timeout is in flight, because expiry is left free and any head may time
out at any time. This covers the expired, the chained and the void timeouts of
the design. Every part checks at every commit that the key's open state, slot
and count equal the ghost's and that no member goes beyond the count limit. It
checks in every state:

* that every slot is in exactly one place: free, open (in the lookup), queued, with the lock table, in a lock decision in flight, or taken by a decision not yet applied,
* that a key has at most one lookup entry,
* that the timeout list holds exactly the open slots and its prev links mirror its next links,
* that an open count never exceeds its limit,
* that no flag of a command in flight is left set when the pipeline is empty.

It checks at every grant and lock drop that the vectors of a key leave in seal
order, that a grant pops the head it entered with, that an applied timeout
seals the list head, that a timeout that seals uses a current record, that a
new lookup entry is never written over a valid way, and that the way choice
finds a free way exactly when one exists. A link used by a commit must come
from the history or from a read of the same slot, and any use of an undefined
value is an error.

The lock part checks at every decision that at most one vector of a flow holds
the lock and that the lock passes in seal order, and in every state with an
empty pipeline that no vector is parked behind a free lock and that an entry
exists exactly when the flow has a holder. Its liveness property requires that
from every state the table can drain with every vector idle.

The model leaves out byte counts (an event either reaches the byte limit or
not), rows and the member pool, whose chaining follows the record's tail row,
cap drops, the read-out timing (a vector is freed at its grant), the threaded
free lists (the free list is a plain queue), the event FIFOs and credits of
the interfaces, the expiry comparison and the alternation between timeouts and
other commands, and priorities between sources at stage 0, which the model
replaces by any choice. It has a single timeout class. Deadlock cannot occur
in the slice parts, because a slot with no new command is always possible.
Part 4 is explored to a depth of 25 slots, which leaves out longer sequences,
because the full space does not finish in five minutes.

Run each part with ``make model``, or alone with:

.. code-block:: sh

   sed 's/  Part: 1..4;/  Part: P..P;/' model/slice_pipeline.m > part.m
   rumur --threads 2 --pack-state off part.m -o part.c     # add --bound 25 for part 4
   cc -O2 -mcx16 -o part part.c -lpthread
   ./part

============== =============== ============ ==========
Part           States          Rules fired  Time
============== =============== ============ ==========
1              176,544         812,032      10 s
2              77,825          166,048      3 s
3              262,952         1,108,432    19 s
4 (25 slots)   2,799,391       7,918,682    148 s
============== =============== ============ ==========

These are the figures of ``make model`` (``scripts/run_model.sh``, two
threads, wall clock). The bounded search of part 4 explores a few percent more
or fewer states from run to run with two threads. With a command in every
cycle the same parts took 5,456,072, 5,482,568 and 3,786,127 states (part 4 to
30 cycles), because every cycle could take a new command.

Each bad variant of ``model/configurations.txt`` must fail: ``FORWARD`` false
in part 1, ``SECOND_FORWARD`` false in part 3 (the queue link of an apply is
not forwarded), ``HEAD_CHECK`` false in part 3 (a timeout seals whatever slot
it resolved) and ``LOCK_FORWARD`` false in part 2. Their counterexamples are
testbench cases below. The first version of the slice took every effect in a single commit stage, which
passed the model but ran at 61 MHz. It was split into the decision and apply
stages, and this version moved to a slot of two cycles with the shared link
memory. The model was changed and run again each time.

Testbench cases
---------------

Each counterexample of the model without forwarding, and each hazard that the
model covers, is a testbench case. Cycle 0 is the cycle in which the first
command enters stage 0, and offsets are in slots of two cycles.

=== ==================================================================== =======================================
#   Scenario                                                             Slots
=== ==================================================================== =======================================
1   two new keys of one lookup set (forwarding off: the second writes    events of key A and key B at 0 and 1
    over the first one's way)
2   one key, limit 2: open, append with count seal, then a third event   events at 0, 1 and 2, and the third
    (forwarding off: the third is appended to the sealed vector)         also at 3
3   two back-to-back events of a new key, the second must hit the slot   events at 0 and 1, and at 0 and 2
    just opened
4   event one slot after a count seal opens a new slot                   limit 2, events at 0, 1, 2
5   byte seal at the first member, then the next event opens             events at 0 and every offset 1 to 3
6   timeout of a head while an event of its key is in flight             event at 0, timeout entering at 1 to 3
7   count seal of a middle list slot, then seal of its successor         three keys open, seals at 0 and 1 to 3
8   grant of a head whose queue link was written by the last enqueue     seal at 0, grant entering at 1 to 3
9   middle seal of a list slot queued behind a non-empty queue, then a   seal at 0 (two N/Q writes), grant and
    grant and a timeout reading both links (second write off: the        timeout entering at 1 and 2
    grant uses an undefined queue link)
10  chained timeouts over a list of three, the second one's successor    three vectors expired, events of the
    sealed by count while the chain runs (must end in a void timeout)    second key entering at 1 and 2
11  lock: seals of one flow in neighbouring cycles (forwarding off:      seals of flow A at 0 and 1, or 0 and 2,
    both take the lock)                                                  or 0 and 3 (cycles)
12  lock: seal and release of one flow at every offset within the        release at 0 and seal at 0 to 5, and
    pipeline depth, both orders                                          seal at 0 and release at 1 to 5 (cycles)
=== ==================================================================== =======================================

Cases 9 and 10 are new with the slot of two cycles and have no testbench
scenario yet, because the RTL of the change is not written.

Lock table pipeline
-------------------

The lock table holds one entry per flow that holds a lock:
``{valid, flow[19:0], parked, head[12:0], tail[12:0]}``, 48 bits, in 512 sets
of 2 ways with set ``flow[8:0] ^ flow[17:9] ^ flow[19:18]``. A vector is named
by ``{slice[1:0], slot[10:0]}``. The parked vectors of a flow form a list from
``head`` to ``tail`` through a link memory indexed by vector. An entry exists
exactly while its flow holds the lock, and ``parked`` tells whether the list is
used.

Requests
~~~~~~~~

One request enters stage 0 per cycle. A release enters whenever
``release_valid`` is high, unless a release of the same flow is in stages 1 to
4, in which case it waits. Otherwise a seal enters, taken round-robin over the
slices whose ``seal_valid`` is high. A request enters only when every slice's
``done`` queue has at least five free entries, so every decision in flight can
be delivered. The seal order of a flow is the order in which its seals enter
stage 0.

Stages
~~~~~~

===== ================================================== ==========================================
Stage Reads                                              Work
===== ================================================== ==========================================
0     entry set of the request's flow                    request registered
1     entry data                                         registered
2     link of the parked head found in stage 1           flow compared with the ways, head selected
3     link data                                          registered
4     history H1 to H4                                   forwarding, decision, writes, history entry
===== ================================================== ==========================================

Forwarding
~~~~~~~~~~

At stage 4 the request takes, from the youngest of H1 to H4 that committed a
request of the same flow, whether the flow holds the lock, ``parked``, ``head``,
``tail`` and the way. Without such an entry it uses its stage 1 read. The link
of the head comes from the youngest of H1 to H4 that wrote the link of that
vector, otherwise from the stage 3 read, which was made at the head seen in
stage 1. Free ways for a new entry come from the stage 1 valid bits, replaced
per way by the youngest H1 to H4 write of the same set and way.

Decision
~~~~~~~~

================================ ================================================================
Case                             Effect at stage 4
================================ ================================================================
seal, flow holds no lock         new entry in a free way, ``done`` with drop 0; with no free way, ``done`` with drop 1 and ``stat_increment[0]``
seal, lock held, nothing parked  ``parked`` set, ``head`` and ``tail`` the vector
seal, lock held, list in use     link of ``tail`` set to the vector, ``tail`` the vector
release, no entry                ``stat_increment[1]``
release, nothing parked          entry freed
release, list in use             ``done`` with drop 0 for ``head``; ``parked`` cleared if ``head`` equals ``tail``, otherwise ``head`` set to the link of ``head``
================================ ================================================================

Each ``done`` goes to the queue of the vector's slice and leaves on
``done_valid``, ``done_slot`` and ``done_drop`` in order. The release stall is
needed because a release after a release of the same flow needs the link of a
head that the first release has only just chosen, which was read by neither
request. In the whole design only the holder's release can arrive, so the stall
never delays normal traffic.

Decisions
---------

* All state changes of a slice are commands of one pipeline, decided in one
  stage and applied in the next. A command enters at most once per slot of two
  cycles, which the command rate above covers, so every register is current at
  the decision, forwarding needs two history entries and no stage ever stalls.
* A timeout takes its slot in stage 2, from the timeout ahead of it or from the
  list head register, and is validated at its decision against the list head
  and the expired bit. A chain of timeouts seals one vector per slot.
* A grant relies on the arbiter's rule that a destination is not granted again
  before its ``pop_valid``.
* The queue link shares the N memory, because a sealed slot has left its
  timeout list, and its second write uses the cycle of the slot without an
  apply.
* The P link shares the record memory with BC, and the free lists are threaded
  through the P lanes and the row chain, reading in the cycle of the slot in
  which the pipeline leaves the port free.
* The seal of a first event, the cap comparisons and the append results of the
  decisions ahead are computed in stage 3, so that no carry chain follows the
  selection of the key state in stage 4.
* The key state is forwarded whole, by key, instead of forwarding the lookup
  and the record separately.
* Links carry the tick of the slot they point to, so that no dependent read is
  needed when a head leaves.
* The seal reason is derived at the grant instead of being stored, and the
  lookup set of a timed-out slot is hashed again from its key.
* A chunk is one row of four handles, one per lane. Smaller chunks would need a
  new row pointer every cycle of read-out, and larger ones waste about twice as
  many handles per vector.
* Rows are chained through a separate memory and freed as they are read, and
  both free lists hand out never-used entries from a counter first, so they need
  no initialization. The lookup is cleared in 512 cycles after reset.
* An event dropped for a cap is checked before resources, so a destination at
  its cap loses its own events even when slots are short.
* A lookup entry keeps a 15-bit tag instead of the key, and four entries share
  three words of a set, written by bytes.
