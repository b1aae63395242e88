Slice and lock table pipelines
==============================

Each aggregator slice runs every change of its state through one pipeline of
six stages. A command can enter stage 0 only in every second core cycle, at a
fixed phase, so two cycles form a slot. An event reads the lookup table in the
cycle in which it enters, and every command reads the slot record and its
links in stage 2. Each block RAM read has a register at the block output, so
its data reaches logic two cycles after its address. Stage 4, the decision
stage, settles what the command does to its key, and stage 5, the apply stage,
makes every write. Commands are decided and applied in the order in which they
entered, and because the next command reaches stage 4 two cycles later, every
command ahead has been applied to the registers when a command is decided.
Only the memory reads miss commands ahead, the lookup read up to three and the
record read up to two, and the decision corrects them from a history of three
entries. No command waits for another one inside the pipeline.

The central lock table works the same way with a pipeline of its own, which
the lock table chapter describes. Both pipelines were checked with the Murphi
model ``model/slice_pipeline.m`` before their logic was written.

The slot of two cycles and the shared link memory below replace a pipeline
that took a command in every cycle. The RTL implements everything described
here except the threaded free lists. The slice keeps its free lists in memories
of their own, because the read and write cycles that the threaded lists would
need are taken by the grant path and by the unlink writes of the P link (see
Free lists). It therefore uses 45 blocks instead of the 42 of the design.

Command rate
------------

A slice sees a quarter of the messages on average, and the skew of the
(flow, destination) hash decides how much more the busiest slice sees. A
vector costs its events and at most two further commands in the slots (a lock
decision and a timeout), because its grant takes no slot (see Grant path). With the average of five members per vector that
the egress budget assumes, the 62.5 M messages/s of the ingress links are
52.08 M events and 10.42 M releases, one per vector. A slice that receives a
share ``f`` of the messages therefore needs at most

``52.08 f + 2 x 10.42 f = 72.9 f`` M commands/s.

A slot of two cycles gives 46.875 M commands/s at 93.75 MHz, which covers a
share of 0.643 at this worst mix. The shares that the rate targets allow are
listed below. Each flow sends to one destination, which gives the fewest keys
and the largest skew, and the hash places each key in a slice with
probability 1/4.

================================================ ================================ =============== ======================
Load                                             Busiest slice                    Commands        Probability of more
================================================ ================================ =============== ======================
64 flows of 0.977 M/s                            41 keys, share 0.641             46.7 M/s        3.6 x 10^-11 (any slice)
one flow at 7.8125 M/s, 63 flows of 0.868 M/s    that flow and 37 keys, 0.639     46.6 M/s        3.1 x 10^-9
the same, no atomic flows (no lock decisions)    that flow and 45 keys, 0.750     46.9 M/s        1.7 x 10^-15
================================================ ================================ =============== ======================

The probabilities are binomial tails (64 or 63 keys, p = 1/4). A full-rate
load on at least 64 flows therefore fits one command per slot, with the single
exception of about three flow assignments in 10^9 when one flow runs at a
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
lock decision    The lock table's done queue. Queues the atomic vector, or sends its seal again when its retry bit is 1.
grant            The 16-entry grant queue fed by the arbiter. Takes no slot, it pops its head through the grant path below.
timeout          A timeout class whose list head has expired (see Timeout sealing). Seals the head of that list.
event            The two 8-entry event FIFOs, one per context bank, alternating when both hold an event. Appends, opens or drops.
================ ============================================================================

A lock decision hands the lock of a released flow to a parked vector (a
hand-over, ``lock_done_handover`` set), answers a seal that took the lock, or
asks for the seal of its slot again (a retry, ``lock_done_retry`` set). The
lock table sends a retry when the vector has waited in the wait list of its
lock table set and reaches the head of that list (the lock table chapter,
Decision). The slice keeps no state for the wait. A slot that waits is sealed
and with the lock table, as it is between any atomic seal and its decision,
and it stays so until a decision without the retry bit queues it. A retry
counts as a sealing lock decision for the slot positions below.

Slots are numbered in a repeating round of four, and each position prefers one
source. A position whose preferred source does not wait goes to the next one
that does, so no slot is left empty while a command waits.

======== ============================================================================
Position Order of the sources
======== ============================================================================
0 and 2  timeout, lock decision, event
1        sealing lock decision, event, timeout, hand-over
3        event, timeout, lock decision
======== ============================================================================

A hand-over never takes a slot from a waiting timeout, because its flow held a
lock and its vector is outside the 2 µs bound. While every source waits,
timeouts therefore get every second slot, events and sealing lock decisions
one slot in four each, and hand-overs wait. When events and timeouts wait but
no sealing lock decision does, events get positions 1 and 3 and timeouts
positions 0 and 2. Timeouts never need position 1 for their bound, because
the bound of Timeout sealing is derived with positions 0 and 2 alone, so an
event waiting at position 1 goes ahead of them. At the head of its queue a
timeout waits at most one slot, and an event or a sealing lock decision at
most three. A hand-over waits while timeouts keep coming, and runs of timeouts
end, because each seals an open vector (see Timeout sealing). While no timeout
waits, a hand-over takes positions 0 and 2 ahead of events.

Lock decisions enter, and grants are taken, while the read-out job queue holds
at most 10 of its 16 entries. Only a grant pushes a job, in its hold step (see
Grant path), and at most two grants are between their take and their push, so
the 16 entries take every push with room to spare.

Lock decisions push nothing into the lock request queue. A retry leaves the
apply stage straight for the lock port, ahead of the queued requests and
without a credit (see Interfaces), so lock decisions enter whatever the lock
request queue holds. Timeouts and events push at most one lock request each,
and they need, in addition, at most 12 of the 16 entries of the lock request
queue, which only the three commands ahead can fill further. A simulation
check stops on a push into a full lock request queue. In a copy of the slice
whose events and timeouts enter whatever that queue holds, it stops scenario
``lock_path_storm`` at 1,254.8 µs (seed 1, RTL of commit 0d6ef7c). Checking the lock
request queue for lock decisions would deadlock, because the lock table admits
a request only while the done queue of the request's slice, or for a release
or wake request every slice's done queue, has seven free entries, and the
done queue drains only by lock decisions. During the 512 cycles after reset,
in which the lookup table is cleared, nothing enters.

The command select and the grant take read both limits from registers, each
written with the compare (at most 10 jobs, at most 12 lock requests) for the
count that the queue holds after the cycle, so no count compare lies on the
select path. For the lock request queue both outcomes are formed without the
push of the apply stage, which only selects one. A simulation check stops
whenever either register differs from the compare that it stands for.

A lock decision names its own slot.

Grant path
----------

A grant needs no lookup and changes only the queue registers, so it does not
take a slot. It uses the read ports of the record and link memories in the
cycle of each slot that the pipeline leaves free, the cycle of the apply stage:

===== ====================== =====================================================================
Step  Cycle                  Work
===== ====================== =====================================================================
take  a stage 2 read cycle   grant taken from the queue, head slot of its destination registered
read  the next (apply) cycle records A and BC and the queue link of the head read
wait  the next cycle         words registered at the block outputs
hold  the next (apply) cycle read-out job pushed from the output registers, words held for the pop, queue link replaced from A4 and A2, queue tail of the destination registered
pop   the next cycle         head replaced by its queue link or the queue emptied, ``pop_*`` registered
===== ====================== =====================================================================

The words reach the output registers in an apply cycle, so the pop waits one
more cycle for a cycle without an apply. It is then the only writer of the
queue registers in its cycle, and the next apply sees its result. The head
slot is stable from the take on, because the arbiter never grants a
destination again before its ``pop_valid`` and a queue grows only at its tail.
The queue link read misses three enqueues: that of the slot before the read,
whose queue link reaches the memory in the read cycle, and those applied in
the read and in the hold cycle. The hold step takes the first two from A4 and
A2 of the apply history, and the pop the third from A1, so that one comparison
stands in front of the queue head. The queue tail is taken in the hold cycle
with that cycle's enqueue already added, in the way the apply stage preselects
its own. A grant is captured into flip-flops before it is written into the
grant queue, and it reaches ``pop_valid`` 7 or 8 cycles after the port. The
output registers cost two of these cycles. The read-out job does not wait for
the pop: it is pushed in the hold step, so the read-out starts as early as
before the output registers and its first beat still follows ``pop_valid``.
With up to three grants between take and pop, one per slot, the grant path is
a pipeline of its own.

A threaded free list of slots would read the P lanes in the same free cycle,
so it could read only in free cycles that no grant takes. The slice does not
thread its free lists (see Free lists).

Stages
------

================ ======================================== ================================================
Stage            Reads                                    Work
================ ======================================== ================================================
entry            lookup sets of both tables (8 ways)      source chosen, command registered
0                lookup words at the block outputs        words registered
1                                                         tags compared with the 8 ways, valid bits kept
2                record A, record BC and P, link N/Q      hit slot selected and used as the read address, slot of a timeout resolved
3                record and link words at the outputs     words registered, keys compared with the three decisions ahead, way occupancy, cap and first-event seal comparisons, append results of the three decisions ahead
4                decision history D2, D4 and D6           key state, append, open, seal or drop, way choice, slot and row taken, cap counts
5                apply history A2, A4 and A6              every memory write but the lookup, timeout list and queue registers, lock request or retry
================ ======================================== ================================================

Record column A is written at the end of the apply stage, and the lookup and
the list link one cycle later, through registers. Columns B and C, the P link
and the queue link follow two cycles after the apply stage, in the next apply
cycle. The lookup read of an event in its entry cycle therefore misses the
lookup writes of the three commands ahead. Its record read in stage 2 misses
the A write of the command ahead and the BC, P and link writes of the two
commands ahead. The lookup is written in cycles without an entry, so no lookup
read that a command takes meets a write.

Reads during writes
-------------------

A DP16KD that reads on one port the word that its other port writes in the
same cycle returns undefined data, and the whole word is treated as undefined,
also the bytes that the write leaves alone. The slice schedules its writes so
that such data is never used:

================= ======================== =============================== ============================================
Memory            Writes                   Reads                           Collision
================= ======================== =============================== ============================================
lookup            cycle after the apply    entry cycle                     only in cycles without an entry, whose read
                                                                           nothing takes
record A          apply cycle              stage 2 and grant read          only at slot 0 in an apply cycle without a
                                                                           grant read, see below
record BC and P   next apply cycle         stage 2 and grant read          as for A
link N/Q          list link the cycle      stage 2 and grant read          by design, replaced by forwarding, and at an
                  after the apply, queue                                   idle read port
                  link the next apply
                  cycle
member pool, row  apply cycle              read-out row                    only at the row that an idle read-out last
chain                                                                      held, because a row is written only after
                                                                           its last read and a free-list round trip
free lists        returned words           registered counts               only while no word is stored and no read is
                                                                           issued, when both pointers are equal
================= ======================== =============================== ============================================

Stage 2 reads in the cycle of the slot without an apply, in which no record
column is written. The grant path reads in apply cycles, but only the head of
a destination queue, which the arbiter saw several cycles before it granted
it. An apply writes A of an open slot, and B, C and P of a slot that it opens
or of the list successor of a slot that it seals, and none of these is a
queue head. In an apply cycle without a grant read the read address is slot
0, and nothing takes that word. Note that the P link of an unlink is written
at the successor's address, which a stage 2 read can take in the same slot,
so that write must not fall in a stage 2 read cycle.

The link memory meets reads by design in two places, and in both the read is
replaced. The list link written in the cycle after an apply can meet the
stage 2 read of the command two behind, which takes that write from A4 in
stage 5, or, for a chained timeout, from the comparison of the apply of the
third last cycle (see Timeout sealing). The queue link written two cycles
after an apply can meet the grant's read, which takes it from A4 in its hold
step.

The testbench stops at every block RAM read that met a write of its word when
the data is used. Each memory flags such a read in step with its data, and
the logic that takes the data decides whether it is used: the lookup words
in stage 1 of an event, the record words in stage 4 of an event that hits
without a decision ahead, of a timeout that seals and of a lock decision, and
in the grant's hold step, and a link where it is taken without a forwarded
write. The same check covers the block RAMs of the lock table, the dispatch
records, the ingress message FIFOs and the host statistics.

Before the record columns moved, the P link was written in the cycle after the
apply through the port of the block that also holds the limit, class, lookup
way and first row. That write fell in stage 2 read cycles, and its collisions
were used. ``make read-collision-test`` puts it back and shows that the check
stops the ``back_to_back_key`` scenario (see the verification chapter, Block
RAM read during write).

Block RAM reads
---------------

An ECP5 DP16KD without its output register has a clock-to-output of 4.07 ns
at speed grade 8, against 0.70 ns with it (Trellis timing database, DP16KD
with ``REGMODE`` ``NOREG`` and ``OUTREG``). In the full design the 204 blocks
fill the four block RAM rows of the die, so a slice's blocks and its logic lie
far apart, and a block RAM read followed by logic in the same cycle cannot
close there. Yosys does not map the DP16KD output register, so every read that
feeds logic is followed by a fabric register that has the block output as its
only load, and the logic starts from that register in the cycle after.

================ ======================= ====================== =========================================
Memory           Address                 Data registered        First use
================ ======================= ====================== =========================================
lookup           entry cycle             stage 0                tag compare in stage 1
record A, BC, P  stage 2 or grant read   stage 3 or wait        decision in stage 4, or job and pop
link N/Q         stage 2 or grant read   stage 3 or wait        timeout slot and unlink, or the pop
free lists       registered counts       cycle after the read   ready values
member pool      read-out row            cycle after the read   beat multiplexer (unchanged)
row chain        read-out row            not registered         next read-out row
================ ======================= ====================== =========================================

The record reads keep their place. Their stage 3 register is the output
register, and only two stage 3 uses of the link word move to stage 4: the
timeout slot of a chain (see Timeout sealing) and the link of the grant path.
The stage 2 read address is an AND-OR of the candidate slots, whose selects
(event hit, chained link, forwarded link, list head of each class, lock
decision) are registered from the command in stage 1, and the grant's slot in
the other cycle.

The row chain is the one read without its own register. Its output passes one
select into the row register, which addresses the pool and the chain, and a
row lasts two cycles of read-out, so a register after the chain read would
need a row every three cycles.

The lookup read moves one cycle ahead instead of the pipeline growing by a
stage. The event FIFO head that a command takes in its entry cycle is stable
from the cycle before, in which no command enters, so the slice registers the
lookup sets of the next head there (see Interfaces) and issues the read from
that register in the entry cycle. The registered lookup words are then
compared in stage 1 as before, and the decision stays in stage 4. The cost is
forwarding. The read misses the lookup write of a third command ahead, so the
key state and the way occupancy are forwarded from D6 as well, and the P link
from A6. Adding two stages instead would keep the lookup's distance but make
the record read miss a third command as well, delay the chain of timeouts by a
slot or put the apply of the same cycle in front of its read address, and add
two cycles to every command's latency. The early read adds about 130
flip-flops of history and a third set of append results, and the lookup
address still comes straight from a register.

Stages 0, 2 and 4 hold commands in the cycles in which 1, 3 and 5 are empty,
and the other way round. Every read port that the pipeline uses is therefore
free in one cycle of each slot, and the free lists use that cycle (see Free
lists).

Forwarding
----------

Every decision leaves an entry in the decision history and every apply an
entry in the apply history. D2 and A2 are the entries of the command ahead,
D4 and A4 those of the command before it, and D6 and A6 those of the third
command ahead. Entries 1, 3 and 5 are always empty. Each stage takes the
youngest entry that applies. Nothing else is forwarded.

======================== ============================================= ====================================
Forwarded value          Taken from                                    Matched by
======================== ============================================= ====================================
state of the key         D2, D4 and D6: open or closed, slot, column   same key, for a decision that
                         A, count limit, class, lookup way             changed the key (event or timeout)
lookup way occupancy     D2, D4 and D6 lookup changes, valid bit       same table, set and way
                         written
cap counts               D2 increment of slots or handles              same destination
next or queue link       A2 and A4 writes, the queue link of an apply  address equal to the slot applied
                         before its list link
prev link (P)            A2, A4 and A6 writes of P                     address equal to the slot applied
======================== ============================================= ====================================

The prev link of the command's own slot is read in stage 2, in the cycle
before the P write of A4 reaches the block, so A4 and A2 replace it. A slot
that an event found in the decision history was opened by D6, D4 or D2 and was
never read, so its P link comes from A6, A4 or A2. A D6 entry is needed only
because of the early lookup read. The record read sees the apply of the third
command ahead, but an event whose lookup missed a slot opened by it reads no
record of that slot.

Stage 3 prepares the append results of D2, D4 and D6 (member count, count
seal, count seal of the append after it, byte seal and bytes left), and stage
4 only selects among them and the results of the record read. When a decision ahead
has changed the key, its entry replaces both the lookup result and the record
read, so an event behind an opening event hits the slot just opened, and an
event behind a seal opens a new slot and is never a 33rd member. When no entry
matches, no command since the lookup read has touched the key, so the lookup
result and the record read of that slot are current.

Way occupancy is forwarded in both directions, so two new keys of one set in
neighbouring slots never choose the same way and a freed way is reused at once.
A cap check compares in stage 3 the count plus 0 and 1 with the cap and picks
the result by the increment of D2, which the counters do not hold yet. Releases
of slots and handles by the read-out are seen up to three cycles late, which can
only drop an event that would have fitted at exactly the cap.

Timeout sealing
---------------

Each timeout class keeps its open vectors on a list in opening order, linked
through N (next, with the tick of the next slot) and P (previous). In every
cycle the head of each list is compared with ``(now_tick - open_tick) mod 2^16
>= timeout_ticks[class]`` and with ``>`` instead of ``>=``, with a nonzero
register, and the results are registered as the class's expired and overdue
bits. These bits only decide whether a timeout enters. They can be two cycles
older than the head register, so the decision never uses them.

A timeout command carries only its class and takes its slot and that slot's
tick in stage 2, where the record read needs them:

* If stage 4 holds a timeout of the same class, the slot is that timeout's
  next link, read in its own stage 2 and taken from the output register of the
  link memory in its stage 4. The link write of the apply of the third last
  cycle, which reached the memory in the read cycle, replaces it. It is
  compared a cycle early, in stage 3 of the timeout ahead, so that no
  comparison stands in front of the read address. The link is used only while
  the slot of the timeout ahead is the list head and was not its tail in the
  cycle before, because the next link of a tail holds whatever was last
  written there, possibly before a reset. Otherwise the timeout is void.
* The link is followed only when the timeout ahead found its own slot (the
  list head, or the link of a slot that was the head), which stage 1 sees in
  the registered found bit of that timeout. When the timeout ahead found no
  slot it is void, and the timeout behind it restarts from the list head
  register. A timeout finds no slot when it follows the link of a list head
  that an event sealed in the slot before, because that head is gone when the
  link is checked, and when it follows the link of a tail. Without the
  restart a chain went on along the next links past the new head, and its
  timeouts were void for as long as the chain lasted.
* The apply of the last cycle can change that link in two ways only: by
  opening a slot behind the slot ahead while that one is the tail, which the
  tail check above voids, and by unlinking the slot after it, whose link write
  is forwarded. That write is compared with the slot ahead in the cycle of the
  apply, one comparison for each candidate of the prev link, so that no
  comparison stands in front of the read address either.
* Otherwise the slot is the list head register, which holds every apply except
  that of the command in stage 4. A timeout that finds the list empty here is
  void. It is void as well when the apply of the last cycle opened that head
  into an empty list, because the record of the new slot reaches the memory
  only in the cycle after the read. Such a head can expire that early only
  when its class times out after one tick, and a later timeout seals it.

Stage 3 compares the age of the resolved slot, from the tick that came with it,
with the class's timeout. The decision then checks, against registers that are
current, that the slot is the list head, and takes the age comparison of stage
3. Otherwise the timeout does nothing (it is void). A stale slot, from a head
that the command in stage 4 sealed by count or from a link of a timeout that
turned out void, is therefore never sealed, and a slot is never sealed before
its own deadline.

A timeout of a class enters when the class has expired and no timeout of that
class is in flight, so a class without a chain seals one vector per 8 cycles.
The in-flight bits are registered from the stages of the cycle before each
entry cycle, which hold exactly the timeouts that count, and the expired bit
of an entry cycle already reflects the apply of the timeout that left stage 5
two cycles before. While the list head is overdue, that is
expired for at least one tick, a timeout of that class also enters behind one
in flight. Timeouts in neighbouring slots then form a chain that seals one
vector per slot, and a timeout two slots behind the one ahead finds that one
applied in the list head register. The apply of a timeout reaches the expired
and overdue bits of the entry four slots after its own, so three more
timeouts can enter behind the last one that seals, and a chain ends with at
most three void timeouts. A chain whose head an event seals has at most two
void timeouts before the restart seals the new head: the one that read the
sealed head and the one behind it, which followed that head's link. A
timeout is never started for a head that is not yet overdue behind another one,
because most such timeouts would be void and would take slots from the other
sources when deadlines arrive one by one.

A simulation check in the slice counts the void timeouts of each class since
a timeout of that class last sealed or its list head last changed, and stops
at the fourth. In ``slice_case_25`` (seed 1) the longest run is three void
timeouts, at the ends of chains. Without the restart the same scenario ran
123 void timeouts in a row and sealed the keys behind the head up to 282
cycles after their deadlines, and the check stops it at the fourth. ``make
chain-restart-test`` plants the old rule, which follows the link whatever the
timeout ahead found, and expects the check to stop ``slice_case_25``.

The output registers move no step of a timeout. The link of the timeout ahead
reaches stage 4 from the output register in the cycle in which it came from the
stage 3 register before, and the entry, expired and in-flight bits are
unchanged, so the rates and the bound below are those of the design without
output registers, and the reference model keeps its timeout interval (4
cycles) and bound (18 cycles after a vector's turn).

==================================================== ==========================
Sealing rate per slice                               Vectors per second
==================================================== ==========================
chain, no other source waiting                       one per 2 cycles, 46.9 M
chain, events waiting                                one per 4 cycles, 23.4 M
every source waiting (worst mix)                     one per 4 cycles, 23.4 M
one class without a chain                            one per 8 cycles, 11.7 M
==================================================== ==========================

The deadline-to-seal time counts from the first cycle in which the age of a
vector reaches its timeout (its deadline) to the apply stage that seals it.
All vectors of a class opened within one tick share their deadline, and a
slice opens at most eight vectors in a tick. At the worst mix, with an event
and a sealing lock decision waiting in every slot, the timeouts of
one tick's eight vectors enter as follows (cycle 0 is the deadline, a timeout
enters at cycle ``e``, is decided at ``e + 5`` and applied at ``e + 6``):

============================================================== ===============
Step                                                           Cycle
============================================================== ===============
expired bit registered, first timeout position at or after 1   1 to 4
vector 1 entered, worst case                                   4
vector 2, after vector 1's apply reached the expired bit       12
vector 3, after vector 2's (the head is overdue from cycle 17) 20
vectors 4 to 8, at every timeout position                      24 to 40
vector 8 applied                                               46
============================================================== ===============

A timeout at the worst mix enters every fourth cycle, so the one in stage 4 is
never of the same class and the list head register already holds the timeout
ahead. Without waiting sources the same vectors enter at 2, 10, 18 and 20 to
28, a chain, and the eighth is applied at cycle 34.

In general a timed-out vector is applied within ``14 + 4b`` cycles of its
deadline at the worst mix, where ``b`` is the number of vectors of the slice,
itself included, whose deadlines are the same as or earlier than its own and
which are still open at its deadline. Without waiting sources a chain seals
one vector per slot, as fast as a slice can open vectors, so every vector is
applied within 34 cycles of its deadline whatever the run. The bound of 48
cycles (512 ns) that the specification gives (Sealing) holds for every vector
with ``b`` at most 8, which includes every vector of a run of deadlines in a
single tick.

The bound is not met at the worst mix when more than eight vectors of a slice
reach deadlines within a few ticks of each other. Two ticks of eight vectors
each give 62 cycles (661 ns) for the sixteenth, and every further such tick
adds 16 cycles. This needs a slice to have opened more than four vectors per
tick in consecutive ticks, one timeout earlier, and then to be saturated by
events and by lock decisions at the deadlines. Such a vector can
leave up to 0.14 µs after its 2 µs (0.661 + 0.324 + 1.152 = 2.14 µs for the
sixteenth), and more in longer runs. The probability of such a mix is not
estimated, and the reference model checks every timeout seal against
``14 + 4b`` cycles.

A vector that is sealed by count or bytes after its deadline counts in ``b``
of the later deadlines, because a timeout may already have resolved it as the
list head and then be void. Scenario ``lost_clock`` shows it at seed 1: the
timeouts for two list heads were void because both heads were sealed by count
while their timeouts were in flight, and the third vector was sealed 22 cycles
after its deadline, within ``14 + 4b`` for ``b`` of 3. The reference model
therefore gives such a vector a turn, as it does a timeout seal.

Stalls
------

The slice pipeline has no stall. The only waits are at entry: a command waits
in front of stage 0 for its slot and its position in the round, while the job
queue is too full, and, for an event or a timeout, while the lock request
queue is too full. A timeout also waits while its class has a timeout in
flight and its head is not overdue.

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
of the new slot. Both are written two cycles after their apply, so the write
port takes one apply in every apply cycle. A record keeps only the table and way of its lookup entry.
The set of a timed-out slot follows from its key and is hashed again in
stage 4.

A link carries the tick of the slot that it points to, so a list or queue head
and its tick are replaced in one step when the head leaves. A sealed slot has
left its timeout list, so its N/Q word becomes its queue link. An apply writes
N/Q at most twice: the list link of a predecessor or of the old list tail
first, and the queue link of the old queue tail second. The seal reason is not
stored. The grant derives it from the record: count when the count equals the
limit, bytes when no bytes are left, timeout otherwise.

Free lists
----------

Each free list hands out never-used values from a counter first, so it needs
no initialization. Returned values are stored three to a word in a memory of
the list's own (one block for the 1,280 slots, two for the 2,560 rows), and up
to six of them wait in registers, so a decision in stage 4 takes the head
value without a read. The pop itself is made in the cycle after the decision,
from a register, so that the decision logic does not reach the list, and the
next decision, two cycles later, sees it. A read is issued from registered
counts only, and returned values go straight to the registers while no word
is stored and no read is on its way. The word reaches the registers two
cycles after its read, through the output register. A read is issued while no
other is in flight and at most three values are ready, and a word arrives with
at least two values still ready, because a list gives at most one value per
slot. Neither list ever waits for a port, so an event is never dropped while a
value is free.

The design threads both lists through memories that the slice already has,
free slots through the P lanes and free rows through the row chain, which
saves these three blocks. The slice does not do so, because neither memory has
a spare cycle for it:

* A pop must read the link of the list's next value in the cycle of the slot
  that the pipeline leaves free, and the grant path reads the record and link
  memories in that cycle. A list that read only in cycles that no grant takes
  would need more values ahead in registers and a model run.
* A return must write the link of the old list tail in a cycle without an
  apply. The P lanes take the unlink writes in exactly those cycles, because
  an unlink's P address comes from the forwarded next link and is registered
  before the write. A run of seals fills every such cycle, so returns would
  wait without bound.

The slice therefore needs 45 blocks (see Block RAM).

Read-out
--------

A grant queues its read-out job in the hold step of the grant path, pops its
head in the next cycle and reports ``pop_*`` in the cycle after, when
``head_*`` already shows the new head. The single read-out engine serves the
jobs in order. It sends ``{H0, H1}``, ``{H2, 0}``
and then two handles per beat from the pool, following the row chain, and
frees each row as its last read is issued and the slot at the last beat. A
flushed grant walks the rows without sending beats.
A returned row reaches the free list one cycle after its last read.

Interfaces
----------

Every interface of the slice with flow steering, the dispatch arbiter and the
lock table is driven from flip-flops at the sending unit and captured in one
register stage at the receiving unit before any logic. Each one-bit handshake
that goes back to the sender therefore arrives two cycles late, and the rules
below count those cycles.

======================== ========================= ===================================================================
Interface                Flow control              Rule
======================== ========================= ===================================================================
events, one per bank     ``event_ready``           ready is set from the next-state count and is high only while at least 5 of the 8 FIFO entries are free
grants                   none                      the grant queue has 16 entries, one per destination
``head_*``, ``pop_*``    none                      both leave from flip-flops and reach the arbiter in the same cycle
lock requests            4 credits                 ``lock_valid`` pulses once per credit, ``lock_credit`` returns one when the lock table takes a request from its 4-entry input buffer
retries                  none                      ``lock_valid`` with ``lock_retry`` set, sent ahead of the queue and without a credit, at most one in the design
lock decisions           4 credits                 the lock table pulses ``lock_done_valid`` once per credit, ``lock_done_credit`` returns one when the slice takes a decision from its 4-entry buffer
``lock_done_handover``   with each decision        1 for a lock handed over by a release, 0 for the answer to a seal
``lock_done_retry``      with each decision        1 asks for the seal of the slot again, 0 queues the vector
======================== ========================= ===================================================================

Each event FIFO also shows the event that will be at its head in the next
cycle if none is taken in this one: the head entry, or the captured event when
the FIFO is empty. In the cycle before an entry cycle no event is taken, so
the slice picks between the two FIFOs as the entry cycle will and registers
the lookup sets of that event, from which the entry cycle reads the lookup.
The FIFO counts, and therefore the ready rule below, are those of a FIFO
without this output, because an event still leaves the FIFO in its entry
cycle.

The controller sends an event to a slice in cycle ``t`` only when the ready
that it captured in ``t-1``, which the slice drove in ``t-2``, was high, and
every valid cycle carries an event (the context controller chapter, Event
interfaces). The slice captures valid, slice number and data in cycle ``t+1``
and writes every captured event of its own number into the FIFO at the end of
that cycle, whatever its ready is then. The table follows a ready set for cycle
``k`` (``R(k)``) through both units. ``N(k)`` is the FIFO count in cycle ``k``.

===== ===================================== ==========================================
Cycle Controller                            Slice
===== ===================================== ==========================================
k-1                                         ``R(k)`` set from ``N(k) + R(k-1) <= 3``
k     drives valid if ``R(k-2)`` was high   drives ``R(k)``
k+1   captures ``R(k)``
k+2   drives valid if ``R(k)`` was high
k+3                                         captures the event and writes it
k+4                                         the event is counted in ``N(k+4)``
===== ===================================== ==========================================

When ``R(k)`` is decided, ``N(k)`` already holds every event of the readies up
to ``R(k-4)``, and those of ``R(k-3)``, ``R(k-2)`` and ``R(k-1)`` are still on
their way. With ``N(k) + R(k-1) <= 3`` the FIFO can hold at most 3 + 3 = 6
events once these and the event of ``R(k)`` have arrived, without any read, so
it never overflows. The rule of the controller chapter and the slice's rule
agree in every cycle, and the testbench stops at any write into a full FIFO.

Both lock interfaces use four credits. A request leaves the slice's 16-entry
lock request queue as a one-cycle pulse of ``lock_valid``, ``lock_flow`` and
``lock_slot`` from flip-flops while the slice holds a credit, and
``lock_credit`` is captured before it is counted back. A decision is captured
into flip-flops and written into a 4-entry buffer, from which the slot sources
take it, and its credit leaves on ``lock_done_credit`` in the cycle after the
take. A credit loop takes four cycles (two registers each way), and both sides
send at most one item per slot, so two credits would sustain the rate and four
leave one slot of margin. The testbench stops if a decision arrives at a full
buffer.

The slice's lock ports are wired straight to the lock table's credit ports.

A lock decision with the retry bit set is applied like any other lock
decision. The apply stage takes the flow from the slot record, as a timeout
seal does, and loads ``{flow, slot}`` with ``lock_retry`` set into the output
registers of the lock port in the same cycle. A queued request that would
have been sent in that cycle waits one cycle and keeps its credit. A retry
and a new seal never meet there, because each comes from the apply stage of
a different command. The lock table holds the only retry of the design in a
register of its own and takes it ahead of every other request (the lock table
chapter, Interfaces), so a retry needs no credit and no room in the lock
request queue.

The lock table admits a seal or retry only while the done queue of its slice
has seven free entries, and a release or wake request only while every done
queue has, because its own pipeline delivers into that queue. The queue
drains by the credits above, and it always drains, because a slice admits lock
decisions whatever its lock request queue holds (see Commands).

Latency
-------

All figures are core cycles of 10.67 ns, for a command that finds its slot
position free.

======================================================= =======
Step                                                    Cycles
======================================================= =======
event at the port to its decision in stage 4            7 or 8
decision to the apply stage                             1
apply to ``head_valid`` and ``head_tick``               1
grant at the port to ``pop_valid``                      7 or 8
grant at the port to the first read-out beat, idle      10 or 11
======================================================= =======

The ranges come from the phase of the slot. A count-sealed parallel or ordered
vector therefore reaches its destination queue 9 or 10 cycles (96 to 107 ns)
after its last member reaches the slice's port, and its first beat leaves the
slice 10 or 11 cycles (107 to 117 ns) after its grant, including the capture
of the grant and the register that holds the member pool lanes before the beat
multiplexer. The early lookup read keeps the event's path to its queue as it
was, and the job push in the hold step keeps the grant's path to its first
beat as it was. Only ``pop_valid`` comes two cycles later. A job waits behind the
jobs queued before it, each taking 3 plus ``ceil(n / 2)`` cycles.

A waiting source adds to these figures. An event at the head of its FIFO waits
at most three slots (6 cycles), and every event ahead of it in the two FIFOs
adds at most one round of four slots (8 cycles) while sealing lock decisions
and timeouts wait, two slots (4 cycles) while only timeouts wait, and one
slot (2 cycles) when no other source waits. Grants do not wait for slots.

The count-seal bound of the specification leaves about 32 cycles (347 ns)
for these waits: 2000 ns less the path before the link wait (about 501 ns) and
one frame (1,152 ns). At the worst mix, an event with ``q`` events ahead waits
at most ``8 + 8q`` cycles, so the bound holds for ``q`` up to 3. While timeouts
wait without sealing lock decisions, each event ahead costs two slots and the
bound holds for ``q`` up to 7. When no other source waits, each event ahead
costs one slot and the bound holds for ``q`` up to 15. At the worst mix events
are served at 11.7 M/s, one slot in four, while a slice with a share ``f`` of
the messages receives ``52.08 f`` M events/s, so the events in front of the
slice grow for as long as the worst mix lasts once ``f`` exceeds 0.225. While
timeouts alone compete with events, events are served at 23.4 M/s, one slot
in two, and the events in front grow only above a share of 0.45.

This is a limitation of the design, not a met figure. With 64 equal flows, one
destination each, a given slice receives a share above 0.225 (15 or more of the
64 keys) with probability 0.66, and some slice does so with probability 0.99.
The worst mix itself needs timeouts in half of the slots and sealing lock
decisions in a quarter, which no load of the budget sustains (they need
``20.8 f`` M commands/s in all), so the bound fails only while a run of
timeouts meets a storm of sealing lock decisions. A run of timeouts alone
leaves events half of the slots. How often the worst mix happens is not
estimated.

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

The table is the design. The slice as built uses 45 blocks, three more than
the table, for its free lists, which keep returned values three to a word in
memories of their own (see Free lists). This is the count of ``synth_ecp5
-nowidelut`` on the slice alone. The shared N/Q memory saves 3 blocks and the
P link in the record memory 1 against the slice before them (49 blocks), so
the four slices free 16 blocks, and at least 4 more are needed elsewhere for
the design to fit (the specification, Block RAM). The slot depth of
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

The slice at commit ffdd118, placed and routed alone with ``make
build/ooc/aggregator_slice/report.json`` (heap placer, seed 1), packs into 6,657
logic cells, 4,043 flip-flops, 111 LUT RAM cells and 49 DP16KD, and reaches
109.0 MHz against the 125 MHz target. Commit 09f93aa, with a command in every
cycle, took 10,356 cells and reached 97.2 MHz. The worst path runs from a
member pool lane through the read-out beat multiplexer (5.0 ns logic, 4.2 ns
routing). Earlier runs of the same change had their worst paths from the
apply stage into the list registers (102.3 MHz) and from the stage 0 choice
into the stage 0 registers (97.6 MHz), so those may follow closely behind.
The counts in LUT RAM saved 1,142 cells against their registers, more than the
estimate of 400. The shared N/Q memory and the P link in the record memory
took the slice to 45 blocks, and the threaded free lists, not built, would
take it to 42.

================================== ========= ============ =====================
Commit                             Cells     DP16KD       MHz (heap, seed 1)
================================== ========= ============ =====================
09f93aa, a command every cycle     10,356    47           97.2
5d2e1e8, slot of two cycles        7,694     49           94.4
b1337bd, stage 3 link forwarding   7,651     49           102.3
fb4e622, grant path                7,787     49           91.9
60f7265, jobs held a cycle         7,808     49           101.0
f6dbb31, job fields behind it      7,799     49           105.1
ffdd118, counts in LUT RAM         6,657     49           109.0
409622e, packing, credit ports     6,783     45           105.0
30d810d, grant captured            6,789     45           107.3
registered block RAM reads         7,241     45           113.1
ef0a0be, the same RTL as c12e63d   7,278     45           110.8
7f0dabc, late record writes and    7,255     45           110.8
two-cycle count update
abc71c3, timeout chain restart     7,168     45           109.3
================================== ========= ============ =====================

The packing of commit b29ff2a and the read-out register of 409622e were placed
and routed together with the same command. The first attempt wrote the P link
of an open at the apply stage, straight from the apply logic into the block
RAM, and reached 98.0 MHz with that as its worst path, so every P write now
goes through the register of the cycle after. Hashing the lookup set of a
timed-out slot from the record read in stage 3 then gave 94.0 MHz, because the
block RAM output (4.26 ns clock to output) and its depth multiplexer left no
time for the XOR folds, so the hash moved to stage 4.

==================================== ============ =====================================================
Run                                  MHz          Worst path
==================================== ============ =====================================================
P of an open written at apply        98.0         apply stage, next link, into the BC and P write data
P through a register, hash stage 3   94.0         record BC read, set hash, ``record_set_4``
hash in stage 4 (409622e)            105.0        lookup word read, tag compare, ``match_2``
grant captured (30d810d)             107.3        lookup word read, tag compare, ``match_2``
==================================== ============ =====================================================

The read-out path is gone from the top. The worst path was then a lookup
read, where 4.26 ns of the 9.31 ns are the block RAM's clock to output, and
every path that started at a block RAM output had the same limit. The
registered reads (see Block RAM reads) remove all of them. The runs below are
the steps of that change, each placed and routed with the same command.

============================================ ======== ================================================
Run                                          MHz      Worst path
============================================ ======== ================================================
output registers, early lookup read          111.6    apply of the last cycle compared with the chained timeout's slot, into the record read address
A1 compared a cycle early from the apply     96.9     apply stage link address into that comparison
A1 not forwarded, tail checked a cycle early 102.9    stage 4 decode of the chain, into the record read address
read address as AND-OR, selects registered   105.3    decision into the free list registers
free list popped a cycle after the decision  112.3    captured event, FIFO pick, set hash, into the lookup address
sets hashed per FIFO, picked last            109.1    apply stage unlink comparisons into the list registers
read-out job pushed in the hold step         113.4    per-destination count update: address select, LUT RAM read, adder, LUT RAM write
unlink of the last apply forwarded again     113.1    column A output register, member count, decision, lookup way into the history
============================================ ======== ================================================

The figure moves by a few MHz from one netlist to the next with the placement,
and the last netlist gives 108.6 and 114.5 MHz with seeds 2 and 3 of the same
nextpnr command.
No path from a block RAM output is among the worst any more. The remaining
ones are the count update, the decision and apply stages (about eight LUT
levels with 5 to 6.6 ns of routing) and the timeout read address, so 125 MHz
is not met. The last run packs into 7,241 LUT4 and carry cells, 5,132
flip-flops, 115 LUT RAM cells and 45 DP16KD. The next
step would be to compare the list head and tail with every candidate slot of
the decision in stage 3 and 4, as the append results already are.

The last two rows come from ``make build/ooc/aggregator_slice/report.json``
(heap placer, seed 1), and the cells are the ``TRELLIS_COMB`` of nextpnr's
utilisation. On ef0a0be the worst path runs from the decision register of the
apply stage through the unlink's link address into the apply history (9 LUT
levels, 1.6 ns of logic and 7.0 ns of routing). On 7f0dabc it runs from stage
4's valid bit through the decision and the class of the key into the enable
of a queue tick register (9 LUT levels, 1.8 ns of logic and 6.9 ns of
routing). The count update was the worst path of the full design, not of the
slice alone. In the synthesized slice its deepest input went from 13 cells
(the read-out's release destination, three LUTs of address selection, the
LUT RAM read, seven carry cells and a LUT into the LUT RAM data) to 9 (the
registered address, the LUT RAM read, the carry cells and a LUT), so it is no
longer among the deepest slice paths, which are now the decision stage's
(12 cells). In the full-size run of commit b4a1058
(``runs/2026-12-24-room-flags``) the count update of slice 3
(``history_slot_increment`` to ``history_slot``, 10.62 ns) is the worst core
path of seed 1, with 0.05 ns of margin.
The late record writes add 164 flip-flops (5,312 against 5,148).

The restart of a timeout chain (commit abc71c3, see Timeout sealing) replaces
the stage 2 decode of a chain by a register and adds the found bit of the
timeout ahead to the registered read-address selects. It packs into 7,168
logic cells against 7,215 on commit d1ac4e5, with 45 DP16KD and about 5,270
flip-flops on both. With seed 1 it reaches 109.3 MHz against 111.9 MHz. Its
worst path runs from the apply stage's decision register into the enable of
a list register (9 LUT levels, 2.0 ns of logic and 7.1 ns of routing) and
passes no changed logic, and the same path class is the worst on d1ac4e5.
The two netlists placed and routed with seeds 1 to 5 of the same nextpnr
command give the figures below (MHz), so the seed 1 figure moves with the
placement rather than with the change.

============== ======== ======== ======== ======== ======== ========
Netlist        Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Mean
============== ======== ======== ======== ======== ======== ========
d1ac4e5        111.9    109.9    117.1    108.7    107.9    111.1
abc71c3        109.3    114.7    115.1    115.9    110.5    113.1
============== ======== ======== ======== ======== ======== ========

The per-destination counts move to LUT RAM in two copies of 16 words of 25
bits (slots and handles). A ``TRELLIS_DPR16X4`` has one read port beside its
write port, and a slot needs three reads: the cap check of stage 3, the
increment of the apply stage and the release of the read-out. Copy A serves the
cap check alone. Copy B serves the two updates. An increment uses the apply
cycle and a release the other cycle of the slot, a release that arrives in an
apply cycle is held for one cycle, and both copies take every write. The cap
check misses the increment of the command ahead, which it adds from D2, and
sees a release up to three cycles late, which can only drop an event that would
have fitted at exactly the cap.

An update takes two cycles. The first selects the address (the clear counter,
the increment's destination or the release's) and reads the word of copy B
into a register, and the second adds or subtracts and writes both copies.
Because the next update reads while the one before writes, a read of the word
being written takes the new sum instead, and so does the cap check's read of
copy A. Every read therefore sees the same counts as when each update read and
wrote in one cycle, and the cap check's figures above are unchanged. The split
takes the address selection and the LUT RAM read out of the path through the
adder, which was the worst core path at full size.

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
the first with the command (or none) entering stage 0. In each cycle the
lookup read of an entering event and the stage 2 reads happen before the
cycle's writes, the decision stage works on the registers as they stood at the
start of the cycle, the apply stage writes, and the histories and stages
shift. The model writes the lookup at the apply, which no lookup read can tell
apart from the write one cycle later, because lookup reads fall only in the
cycles of the applies. The output registers are not modelled as such. They
are the delay between a read and the stage that uses it, which the model
keeps. It contains the lookup, the record, the
shared N/Q memory with its two write delays (a link written by the apply of the
last cycle reads as undefined), the key, way and limit of an open written in
the next apply cycle (a stage 2 read in between finds them undefined), the P
link written at the apply stage, which the forwarding of A4 makes equivalent to
its write in the next apply cycle, the timeout list and destination queue registers, the free list, and exactly the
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
at once. Part 1 also runs with ``ATOMIC_KEY`` set, so that key 1 is atomic, its
seals go to the lock table and lock decisions enter the pipeline. A decision
may drop its vector only when every earlier vector of the key has left,
because the two-way lock table, which the model was written for, dropped a
vector only while its flow held no lock. A timeout may enter in any slot, because expiry is left free and any
head may time out at any time. This covers the expired, the chained and the
void timeouts of the design, and the timeouts that the lagging expired bit lets
in after the list has emptied. A grant arrives at any time while its queue has
a head and no grant is in flight, and runs through the grant path alongside
the commands of the slots. In the model the applies fall in the first cycle of
a slot, so it reads in the first cycle and takes and pops in the second, the
pop one slot after the read, which is the same order of reads and writes as in
the RTL. Every part checks at every commit that the key's open state, slot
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

The model was written for the two-way lock table and has not been changed for
the four-way one. To cover the slice side of the wait lists, the atomic-key
configuration of part 1 must replace the drop by a retry: a lock decision
with the retry bit, which the lock table may send at any time for a slot that
is with it and has no decision in flight, applies by sending the slot's seal
again and leaves the slot with the lock table. The model must then check that
a retry neither queues nor frees its slot, that a retried slot still leaves in
seal order, and that the lock request queue never takes a push while full,
with the admission limit of 12 entries and at most one retry in flight. Until
then the slice's retry path is checked only by simulation.

The model leaves out byte counts (an event either reaches the byte limit or
not), rows and the member pool, whose chaining follows the record's tail row,
cap drops, the read-out timing (a vector is freed at its grant), the threaded
free lists (the free list is a plain queue), the event FIFOs and credits of
the interfaces, the expiry comparison, and the slot positions of the sources
at stage 0, which the model replaces by any choice. Because expiry is free, a
timeout that seals a current head is always legal in the model, and the check
of the resolved slot's own age in stage 3 is covered by testbench case 14
instead. The admission of lock decisions whatever the lock request queue holds
is outside the model too, because it leaves out both queues. It has a single
timeout class. Deadlock cannot occur in the slice parts, because a slot with
no new command is always possible.
Part 4 is explored to a depth of 25 slots, which leaves out longer sequences,
because the full space does not finish in five minutes.

Run each part with ``make model``, or alone with:

.. code-block:: sh

   sed 's/  Part: 1..4;/  Part: P..P;/' model/slice_pipeline.m > part.m
   rumur --threads 2 --pack-state off part.m -o part.c     # add --bound 25 for part 4
   cc -O2 -mcx16 -o part part.c -lpthread
   ./part

============== =============== ============ ========== =========
Part           States          Rules fired  Threads    Time
============== =============== ============ ========== =========
1              638,080         2,734,848    2          24 s
1, atomic key  797,184         3,786,176    2          32 s
2              77,825          166,048      2          2 s
3              949,760         4,066,304    2          37 s
4 (25 slots)   5,257,379       15,832,012   3          126 s
============== =============== ============ ========== =========

These are the figures of ``make model`` (``scripts/run_model.sh``, wall
clock, 32 runs with their expected results) on the model of commit da4f6ba,
with the late record writes and the void timeouts behind a slot that has just
become a tail. Part 3 took 984,064 states before them, because a chained
timeout behind a tail went on with the tail's old link. The bounded search of part 4 explores a few
percent more or fewer states from run to run with more than one thread, and
``make model`` runs it with three to keep it well inside five minutes. Before
the early read the parts took 351,232, 77,825, 560,640 and 2,748,452 states,
because the history was one entry shorter. With a command in every cycle they
took 5,456,072, 5,482,568 and 3,786,127 states (part 4 to 30 cycles), because
every cycle could take a new command.

Each bad variant of ``model/configurations.txt`` must fail: ``FORWARD`` false
in part 1, ``SECOND_FORWARD`` false in part 3 (the queue link of an apply is
not forwarded), ``HEAD_CHECK`` false in part 3 (a timeout seals whatever slot
it resolved), ``LOCK_FORWARD`` false in part 2 and ``EARLY_FORWARD`` false in
part 1 (D6 and the P link of A6 are not forwarded). That one fails when an
event enters three slots after the opening event of its key, misses the new
lookup entry and would open a second vector of the key. ``RECORD_GUARD``
false in part 3 (a timeout takes a list head that the apply of the last cycle
opened into an empty list) fails (in 172 states in the run above) on a
timeout that reads the undefined key of such a head. Their counterexamples
are testbench cases below. The first version of the slice took every effect
in a single commit stage, which passed the model but ran at 61 MHz. It was
split into the decision and apply stages, moved to a slot of two cycles with
the shared link memory, and then to registered block RAM reads with the early
lookup read. The model was changed and run again each time. Its first run with
the early read failed in parts 1 and 3, because an event that found its slot
in D6 had read no record of it and had no P link to unlink it with, so the P
link is forwarded from A6 as well.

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
13  13 or more expired atomic vectors of one class in one slice and a    chain running, lock decision offered
    storm of 20 releases of atomic flows with parked vectors there       in every slot for 60 slots
    (lock decisions must still enter, ingress must not stall)
14  chained timeout whose slot was not yet expired: keys 1 to 8 opened   timeouts chained from tick 1 on, check
    in tick 0, key 9 in tick 5 (must not seal key 9 before its deadline) every seal against its own deadline
15  16 vectors of one class opened one per slot over two ticks, with a   check the seal of vector 16 against
    lock decision offered in every slot at their deadlines               62 cycles, and hand-overs yielding
16  count seal of a flow at link rate, limit 32, while lock decisions    the 32nd member entering at offsets 0
    and grants are offered in every slot for 20 slots                    to 3 of the slot round
17  event FIFO filled to the ready threshold by a sender that keeps      ready falling at every count, no event
    valid for four cycles after ready falls                              lost or written twice
18  cap count: a release of destination d landing between the cap check  read-out release at offsets 0 to 3
    and the increment of an event of d, repeated at the cap              from the event's stage 3
19  list and queue link writes of neighbouring applies to the            seal with an unlink at 0, seal with
    shared N/Q port                                                      an enqueue at 1
20  grant arriving at every offset of the slot round while events,       ``pop_valid`` 7 or 8 cycles after the
    timeouts and lock decisions wait, and an enqueue to its head in the  grant, head replaced by the link of the
    slot before the read, in the read cycle and in the hold cycle        enqueue
21  one key, events entering 1, 2 and 3 slots after the event that       events at 0 and at 1, 2 or 3,
    opens it, and after the event that seals it (EARLY_FORWARD off:      limit 2 and limit 32
    the event three slots behind opens a second vector)
22  open of a slot behind another one of its class, then an event of     events at 0 and 3, limit 2
    its key three slots later that seals it by count (unlinked with
    the P link of A6)
23  timed-out vector of slice S, b = 8 at the worst mix, behind a         latency of the vector reported against
    32-member frame of another slice on the same link that was granted    the specification's 2.34 µs
    after three full vectors of that slice on the other links
24  timeout of a class whose list has just emptied, while an event       event at 0, timeout entering at 1,
    opens its new head two slots ahead and the tick advances, timeout    timeout register of one tick
    register of one tick (RECORD_GUARD off: the timeout seals with an
    old record)
25  chain of timeouts over a list of eight, its head sealed by count     sealing event between two timeouts of
    by an event between two timeouts of the chain (the chain must        the chain, at most three void timeouts
    restart from the new head, not run past it)                          in a row
=== ==================================================================== =======================================

Cases 9, 10 and 13 to 20 are new with the slot of two cycles, the registered
reads or the late record writes and have no testbench scenario of their own
yet. Cases 21 to 25 run as ``slice_case_21`` to ``slice_case_25`` (chapter
Verification, section Latency corners). Case 25 is not a counterexample of
the model, whose checks are of safety only, and the restart of a chain is
not in the model.

Review of the registered reads
------------------------------

The review of this design found two faults, listed in the design review
chapter as T9 and T10.

* The time from a timeout to the pins counted 5 cycles from a queue head to
  its grant and left out the read-out wait of the frame ahead, and the design
  added two cycles from grant to first beat. The read-out job is now pushed in
  the hold step, so those two cycles are gone. The specification (Sealing)
  derives the path again from the arbiter's snapshot and turns and the
  measured egress figure, and lists the three cases in which a timed-out
  vector behind one frame misses 2 µs. They come from the arbiter and the
  read-out and were there before this design, and no change of the slice
  recovers them. Testbench case 23 covers the worst of them.
* No model run ever entered a lock decision, because no configuration set
  ``ATOMIC_KEY``, and with it set part 1 failed on a drop that the lock table
  cannot make. The drop rule is restricted as above, and ``slice_part1_atomic``
  runs part 1 with the atomic key, which passes.

Decisions
---------

* All state changes of a slice are commands of one pipeline, decided in one
  stage and applied in the next. A command enters at most once per slot of two
  cycles, which the command rate above covers, so every register is current at
  the decision, forwarding needs three history entries and no stage ever
  stalls.
* Every block RAM read that feeds logic has a fabric register at the block
  output, because a DP16KD without its output register leaves too little of a
  cycle at full size. The row chain alone keeps a single cycle.
* The lookup read is issued in the entry cycle from registered sets of the
  next FIFO head, so the pipeline keeps six stages and the record reads their
  distances, at the cost of D6 and the P link of A6.
* A timeout takes its slot in stage 2, from the timeout ahead of it or from the
  list head register, and is validated at its decision against the list head
  and the expired bit. A chain of timeouts seals one vector per slot, and
  restarts from the list head register behind a timeout that found no slot.
* A grant relies on the arbiter's rule that a destination is not granted again
  before its ``pop_valid``.
* The queue link shares the N memory, because a sealed slot has left its
  timeout list. The list link is written one cycle and the queue link two
  cycles after the apply, so list writes fall in cycles of one parity and queue
  writes in the other, and the write port never takes two in a cycle.
* Each slot position prefers one source, so timeouts get every second slot
  and events and sealing lock decisions one in four whenever they wait. A
  hand-over never goes ahead of a timeout.
* Grants take no slot. They read in the free cycle of the slot, push their
  read-out job when the words reach the output registers, and pop in the next
  cycle without an apply, so ``pop_valid`` follows a grant by 7 or 8 cycles
  and the first beat by 10 or 11, as before the output registers.
* Lock decisions are admitted whatever the lock request queue holds, because
  they push no lock request and the lock table's admission waits for the done
  queue that only they drain.
* A timeout checks the age of the slot that it resolved, from the tick carried
  with the slot, instead of the registered expired bit of the class.
* The P link shares the record memory with BC, and the free lists are threaded
  through the P lanes and the row chain, reading in the cycle of the slot in
  which the pipeline leaves the port free.
* Columns B and C and the P link are written two cycles after the apply, in the
  next apply cycle, so that no write meets a stage 2 read of their blocks. A
  block of its own for the P link would cost one DP16KD per slice.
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
