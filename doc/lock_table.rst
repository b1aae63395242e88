Lock table
==========

The lock table keeps the lock of every atomic flow. It holds one entry for
each flow that holds a lock, in 512 sets of 4 ways with set
``flow[8:0] ^ flow[17:9] ^ flow[19:18]``, so it holds 2,048 locks, as many
as the dispatch arbiter has records. A vector is named by
``{slice[1:0], slot[10:0]}``. The vectors parked behind a lock form a list
from ``head`` to ``tail`` through a link memory indexed by vector. An entry
exists exactly while its flow holds the lock.

A seal whose flow holds no lock and whose set has no free way is never
dropped. It waits in the set's wait list, which runs through the same link
memory, until a way of the set frees. While a set's wait list is not empty,
every seal of that set joins the end of the list, whatever its flow, and only
the head of the list leaves it. Because the lock table keeps no flow number
for a waiting vector, it asks the vector's slice to send the seal again when
the head can be decided. This request is a retry, and at most one retry is
outstanding in the whole lock table.

Seals and retries from the four slices, releases from the dispatch arbiter
and the lock table's own wake requests pass through one seven-stage pipeline,
and every decision goes back to the vector's slice on ``done``. The ports are
listed in the chapter Unit interfaces.

Interfaces
----------

Every interface is registered at both ends and works with credits. A sender
holds four credits after reset, sends one request per credit as a one-cycle
pulse with its data, both from flip-flops, and gets the credit back as a
one-cycle pulse from a flip-flop of the receiver. The lock table captures
every input in flip-flops before any logic, including the credit pulses of
the slices.

=========================== ========== ===================================================================
Interface                   Sender     Credit returns when
=========================== ========== ===================================================================
``seal_valid[s]``           slice s    the seal or retry leaves the buffer of slice ``s``, for stage 0 or the head register
``release_valid``           arbiter    the release leaves the buffer for the head register
``done_valid[s]``           lock table slice ``s`` takes the decision (``done_credit[s]``)
=========================== ========== ===================================================================

A retry is a seal with ``seal_retry[s]`` set. It uses the seal credits and
buffer of its slice and is taken in the same round-robin as new seals.

Each source has a buffer of four requests behind a head register, so the
buffer never overflows while the sender keeps to its credits (a simulation
check stops on an overflow). A seal that finds its buffer and head register
empty is offered to stage 0 straight from the capture register. A release
always passes the head register, where its stall is prepared.

A release that leaves the buffer in cycle t returns its credit in cycle t + 1,
and the arbiter, with its own capture register, can use it again from cycle
t + 3. A credit therefore comes back four cycles after the arbiter used it,
and four credits carry one release per cycle. The same holds for seals, whose
rate is set by stage 0.

The done queue of each slice stays in the lock table. The lock table holds
four credits per slice and sends one decision per credit. A decision whose
queue is empty goes from stage 5 straight to the output register, which saves
a cycle.

=================== =================== ==========================================================
``done_handover``   ``done_retry``      Meaning for the slice
=================== =================== ==========================================================
0                   0                   the seal took the lock, queue the vector
1                   0                   a release handed the lock over, queue the vector
0                   1                   send the seal of this slot again, with ``seal_retry`` set
=================== =================== ==========================================================

Requests
--------

One request enters stage 0 per cycle. The release at the head goes first,
unless a release of its flow is in stages 1 to 6, in which case it waits. A
wake request goes next, and otherwise a seal or retry enters, taken
round-robin over the slices that offer one. The seal order of a flow is the
order in which its new seals enter stage 0. A retry does not change it.

The stall of a release is worked out when the release enters the head
register. Its flow is compared there with the releases in stages 0 to 5, and
the matches move with the pipeline while the release waits. No other release
can enter meanwhile, because the arbiter is the only source.

A set is due when its wait list holds a vector that can perhaps be decided,
and due sets wait in the due queue, first in, first out. A wake request
enters only while the retry token is free and the due queue is not empty. It
takes the set at the head of the due queue and the token, reads the set's
word, and sends a retry to the head of the set's wait list. The token stays
with that vector until its retry is decided, so at most one wake request or
retry exists at a time, and wake requests take few cycles from the seals.

A seal or retry enters only when the done queue of its slice has at least
seven of its 16 entries free, and a release or wake request, which may send
its decision to any slice, only when every done queue has. No request makes
more than one decision. The room is registered, so it reflects the queue
counts of the cycle before. A request that enters stage 0 in cycle t writes
its decision at the end of cycle t + 5. The count of cycle t - 1 can miss the
decisions of the six requests in stages 0 to 5 in that cycle, and with the
request's own decision seven entries are needed. The capture and output
registers lie outside this window, so they add nothing to it. A slice that is
slow to take its decisions therefore holds up releases and wake requests but
not the seals of the other slices.

During the 512 cycles after reset, in which the way blocks and the set block
are cleared, no request enters. The buffers and credits work as usual in that
time.

Stages
------

===== ============================================ ==========================================================
Stage Reads                                        Work
===== ============================================ ==========================================================
0     the four way blocks and the set block        request chosen
1     way data, set word                           tags compared in pairs of bits
2                                                  states decoded, hit per way, flow and set compared with the decisions ahead
3     link at the head found here                  head of the flow from D3 to D6 or the read (release), own vector (retry)
4     link data                                    flow state, set state and free ways from D2 to D6 of its decision, else from the read
5                                                  D1 merged, decision, ``done`` to the output or the queue
6                                                  way, set word and link writes, due queue push
===== ============================================ ==========================================================

D1 to D6 are the six decisions made before a request's own, D1 the youngest.
D1 is in stage 6 when the request is decided, so its writes land in the same
cycle. A request reads its set six cycles before its own writes, which is why
D1 to D6 hold every write that its read can miss. The block RAM output arrives
late in stage 1, so only one LUT level follows it there. The four tag
comparisons are independent of each other and add no level.

Where both sides of a comparison are known a cycle early, it is made then.
The flow and set of a request in stages 2 to 4 are compared with the request
in stage 5, which is D1 of the next cycle, and with the older decisions, and
the matches move on with the request.

The set address of stage 0 drives nine address bits into five blocks. The
worst path of the two-way table already ran from the room of a slice through
the choice of a seal into the way block address, so the AND-OR that forms the
address is built twice, one copy for ways 0 and 1 and the set block and one
for ways 2 and 3.

Forwarding
----------

Each decision carries the state of its flow (``held``, ``parked``, ``head``,
``tail``, the way) and, where it is known, the link of ``head``. It also
carries the state of its set (``waiting``, ``due``, the wait list's ``head``
and ``tail``) and, where it is known, the link of the wait list's head.

A seal that parks behind a single parked vector knows that link, because it
writes it. A seal that parks behind a longer list keeps the link that its own
state carried, and a release that hands the lock on does not know the link of
its new head. At stage 5 the link of the head is taken from D1 if D1 is of the
same flow and knows it, else from the state resolved in stage 4 if that knows
it, else from the stage 3 read. Only seals and retries of the flow write its
links, and any such write in the window is a decision of the same flow that
knows the link, so no forwarding by link address is needed.

The wait list of a set follows the same rules with the set in place of the
flow. Only seals that join the wait list write its links, and a retry that
leaves the list does not know the link of the new head. The retry reads the
link of its own vector in stage 3, which is the link of the head because a
retry is always the head of its wait list. A vector is in at most one list at
a time, so a link written for one list is never read for the other. When a
retry parks behind its flow, the link it held in the wait list stays in the
memory until a later seal parks behind it, and no decision uses it before
then, because the vector is the tail of its flow's list.

The head used in stage 3 comes from D3 to D6, which are all decided by then.
D1 and D2 cannot change the head of a flow that a release needs, because no
other release of the flow is in the window and a seal or retry changes the
head only when it parks first, which leaves ``head`` equal to ``tail``. The address of a
retry's read is its own vector, known from stage 0.

A way of the same set that a decision from D2 to D6 has written is never taken
from the read, because the read can coincide with that write and return
undefined data. The flow of the request cannot be in such a way unless that
decision is of the same flow, and then the decision supplies the state. The
guard must compare the set as well as the way. A guard on the way alone would
ignore the real entry of the flow after a write to the same way of another
set, and a second entry could then take the lock. The set word follows the
same rule, and every decision writes the set word of its set, so any
decision of the same set in D2 to D6 supplies the set state.

Decision
--------

A set is open while its wait list is empty. In an open set the decisions are
those of the two-way table, with the lowest of four free ways.

================================ ================================================================
Case, set open                   Effect at stage 5
================================ ================================================================
seal, no lock, free way          new entry in the lowest free way, ``done`` with both bits 0
seal, no lock, no free way       wait list started with the vector as ``head`` and ``tail``, ``stat_increment[0]``
seal, lock held, nothing parked  ``parked`` set, ``head`` and ``tail`` the vector
seal, lock held, list in use     link of ``tail`` set to the vector, ``tail`` the vector
release, no entry                ``stat_increment[1]``
release, nothing parked          entry freed
release, list in use             ``done`` with handover 1 for ``head``; ``parked`` cleared if ``head`` equals ``tail``, otherwise ``head`` set to the link of ``head``
================================ ================================================================

A set is closed while its wait list holds a vector. A seal then neither takes
a way nor parks, even when its flow holds the lock or a way is free, because
an earlier vector of its flow may be in the wait list.

================================ ================================================================
Case, set closed                 Effect at stage 5
================================ ================================================================
seal, any flow                   link of the wait list's ``tail`` set to the vector, ``tail`` the vector, ``stat_increment[0]``
release, no entry                ``stat_increment[1]``
release, list in use             as in an open set
release, nothing parked          entry freed; the set is made due unless it is due already or the token is with its head
wake                             ``done`` with retry 1 for the wait list's ``head``, ``due`` cleared, the token kept for that vector
retry, flow holds the lock       parks behind its flow as a seal would, and leaves the wait list
retry, no lock, free way         new entry in the lowest free way, ``done`` with both bits 0, and leaves the wait list
retry, no lock, no free way      stays the head of the wait list
================================ ================================================================

A retry frees the token in every case. A retry that leaves the wait list sets
the list's ``head`` to its link, or empties the list if it was also the
``tail``, which opens the set. When the list is not empty afterwards, the set
is made due, because its new head may belong to a flow that holds the lock.
Making a set due writes its ``due`` bit and pushes the set into the due queue
at stage 6. At most one request per cycle does so, and a set is in the due
queue at most once, so the queue of 512 entries never overflows.

Each ``done`` goes to the vector's slice and leaves in order. In the whole
design only the holder's release can arrive, and the next holder exists only
once the first release is decided, so the release stall does not act on
normal traffic. A simulation check stops when a retry arrives for a vector
other than the token's, or a wake finds its wait list empty.

Order of a waiting vector
-------------------------

The lock passes in seal order because three rules hold together:

* Every vector of a flow that is sealed and does not yet hold the lock is in
  the flow's parked list or in the wait list of the flow's set, and the
  vectors in the parked list are all older than those in the wait list.
* While the wait list of a set is not empty, no seal of that set parks or
  takes a way. Both lists therefore keep seal order.
* Only the head of a wait list leaves it. It parks at the tail of its flow's
  list, behind older vectors only, or it takes a way when its flow holds no
  lock, in which case its flow has no parked list and no older vector of the
  flow waits anywhere.

Two vectors A and B of one flow from two slices, sealed in that order while
the set is full, both join the wait list, A first. When a way frees, the set
becomes due, A gets the retry and takes the way, and the set is due again. B
then gets the retry, finds its flow holding the lock and parks behind A. A
vector C of the same flow sealed while B still waits joins the wait list
behind B, and one sealed after B has left it finds the set open and parks
behind B. B cannot get a retry before the retry of A is decided, because only
the head of a wait list gets one and only one is outstanding.

A release that frees a way while seals wait makes the set due. No seal can
take the freed way meanwhile, because the set is closed, so the head takes it
when its retry arrives. If the token was with the set's head already, the
release does not make the set due, and that head finds the freed way.

With eight flows of one set each sealing one vector, the first four take the
ways and the other four wait in seal order. Each release of a holder with
nothing parked lets the head of the wait list take the freed way, the set is
made due again, and the next head, whose flow holds no lock, stays at the
head until the next way frees.

A core reset restarts the lock table and the slices together. The token, the
due queue and every buffer are emptied, and the clearing sweep writes every
way free and every set word open, so no retry from before the reset can
arrive.

Wait bound
----------

A retry takes the token from the entry of its wake request to the decision of
the retry. This round trip ``R`` is 20 to 26 cycles without other traffic
(done output, the slice's capture, a slot for the lock decision, the slice
pipeline, the lock request queue, the lock table's capture and stages). Every
request that enters stage 0 ahead of the retry adds a cycle, and so does every
slot that the slice gives to another command first. Each of these sources is
served in turn, so ``R`` is bounded under load, but its loaded figure has not
been derived, and the testbenches report the longest ``R`` they see. A due
set waits in the due queue behind at most 511 other sets, so its retry is
decided within ``512 R`` of the set becoming due.

Take a seal that joins a wait list behind ``k`` waiting vectors, while the
four flows of its set have ``p`` vectors parked in all. After it has joined,
no vector of the set parks or takes a way unless it was ahead of it in the
wait list, so at most ``4 + p + k`` vectors are ahead of it. Until the seal
takes its lock or parks, either one of them holds a lock, or the set is due,
or the token is with the set's head. Each vector of the wait list gets at most
two retries, one when it becomes the head and one after a way frees, and the
second always decides it, because no other request can take a way of a closed
set. The wait is therefore that of a vector parked behind every vector ahead
of it, plus at most ``2 (k + 1)`` retries of ``512 R`` each, which is the
bound that the specification gives (Latency). With ``R`` of 26 cycles one
retry takes at most 142 µs when all 512 sets are due, and 0.28 µs when its set
is the only one.

Memories
--------

Each way takes a DP16KD of its own, 512 words of 36 bits, so a write of one way
touches only its own block and a read of the other ways in the same cycle is
not disturbed. A way holds:

================= ====== =====================================================
Field             Bits   Meaning
================= ====== =====================================================
tag               11     ``flow[19:9]``, which with the set gives the flow
state             5      0 to 24 parked, with ``head`` slot bits 10 to 8 equal to state / 5 and ``tail`` slot bits 10 to 8 equal to state mod 5; 30 held with nothing parked; 31 free
head              10     ``{slice, slot[7:0]}``
tail              10     ``{slice, slot[7:0]}``
================= ====== =====================================================

The slot bits 10 to 8 take five values below 1,280 slots, so 25 codes name
both of them. After a core reset every word of the four blocks is written with
state 31. A word of zeros would read as a list parked behind vector 0, so a
seal of a flow with tag 0 would park forever and other flows would find no
free way.

The set block holds one word of 36 bits per set:

================= ====== =====================================================
Field             Bits   Meaning
================= ====== =====================================================
waiting           1      the wait list holds at least one vector
due               1      the set is in the due queue
head              13     oldest waiting vector
tail              13     youngest waiting vector
================= ====== =====================================================

Eight bits are unused. A word of zeros is an open set, and the clearing sweep
writes zeros.

The link of vector ``{slice, slot}`` is kept at ``{slot[10:8], slice,
slot[7:0]}``. Because a slice has 1,280 slots, ``slot[10:8]`` never exceeds 4,
so the links of the four slices fill addresses 0 to 5119 and the address needs
no adder. A vector's link is the next vector of its parked list or of its
wait list. No memory has a collision bypass, because forwarding replaces
every read that can meet a write of its own address.

================ ==================== ======== ==============================================
Memory           Size                 DP16KD   Contents
================ ==================== ======== ==============================================
way blocks       4 x 512 x 36         4        one way each
set block        512 x 36             1        wait list of each set
parked links     5,120 x 13           5        next vector of each parked or waiting vector
due queue        512 x 9              0        LUT RAM, head read ahead into a register
done queues      4 x 16 x 13          0        LUT RAM
request buffers  5 x 4 x 41           0        LUT RAM
================ ==================== ======== ==============================================

The lock table uses 10 DP16KD, three more than the two-way table, which
leaves one of the device's 208 blocks spare. Fewer blocks would need the
links packed five to a 72-bit word, which needs a read-modify-write that has
not been worked out (the two-way table's derivation is unchanged), or the due
queue in the set block, whose two ports are taken by the stage 0 read and the
stage 6 write. The due queue in LUT RAM takes 96 blocks of 16 x 4 bits and a
32-to-1 read multiplexer, whose output is registered a cycle before a wake
request can use it. The set block could also go into LUT RAM, read in stage
1 from the registered set, which would leave two blocks spare. It takes a
block instead, because 512 words of 28 bits in LUT RAM need 224 blocks of
16 x 4 bits and a 32-to-1 multiplexer per bit, about 1,000 LUTs next to the
2,325 logic cells of the whole two-way table.

Latency
-------

A seal pulse in cycle t is captured in t + 1 and enters stage 0 in the same
cycle when its buffer is empty. It is decided in t + 6, and its ``done`` pulse
leaves in t + 7. From the slice's seal pulse to the decision in the slice's
buffer, the lock path took 9 cycles (96 ns) while the top level held adapters
between the slices' same-cycle ports and these credit ports. The slices are now
wired straight to the credit ports, which removes the adapters' registers, so
the path is at most that. The five-stage pipeline
with its registered interfaces took 8 cycles, and with ports straight into
stage 0 it took 6. Each request that enters stage 0 ahead of a seal adds one
cycle, and so does a wake request. The four ways do not change the path of a
seal whose set is open and has a free way. A seal that waits is outside this
path and within the wait bound above. The specification gives the lock path
in its latency budget.

Slice ports
-----------

The slices hold four seal credits and four decision buffers each and are wired
straight to the lock table's credit ports, as is the arbiter's release port. A
seal is a one-cycle pulse from the slice's flip-flops, captured here before any
logic, and ``seal_credit`` returns one credit for each request taken out of
the slice's buffer. A decision is a one-cycle pulse sent against the four
decision credits of its slice, and ``done_credit`` returns one for each
decision that the slice takes from its buffer.

A slice answers a decision with retry 1 by a lock decision command like any
other. Its apply stage takes the flow from the slot record, as a timeout seal
does, and pushes ``{flow, slot}`` with the retry bit into the lock request
queue, which grows to 32 bits and sends it with ``lock_retry`` set. The
slice no longer drops a vector on a lock decision.

Lock decisions are still admitted whatever the lock request queue holds,
because the lock table's admission waits for the done queue that only they
drain. A retry decision is the only lock decision that pushes a lock request,
and at most one is outstanding in the whole design, so events and timeouts
enter only while the lock request queue holds at most 11 of its 16 entries,
one less than before. The three commands ahead of an event then push at most
three, the event one, and the retry the sixteenth. A waiting seal therefore
never stalls the slice pipeline, and releases, which reach the lock table from
the arbiter without passing a slice, are never held up by it.

Timing and size
---------------

Out of context, with the heap placer and seed 1
(``make build/ooc/lock_table/report.json``, then ``scripts/timing_summary.py``):

=================================== ========== ============ ====== ========
RTL                                 Core clock Logic cells  FF     DP16KD
=================================== ========== ============ ====== ========
five stages, ports into stage 0     110.3 MHz  2,148        895    8
five stages, registered interfaces  111.9 MHz  2,043        1,206  8
seven stages, credit interfaces     139.2 MHz  2,325        1,362  7
=================================== ========== ============ ====== ========

The first line is commit 0e22992, the second commit 8afd358 and the third
commit 88b6d16, all of the two-way table. The four-way table with wait lists
has not been built yet. Its target is 125 MHz, with one request per cycle. The
worst path of the two-way table runs from a done
queue count through the room of its slice and the choice of a seal into the
way block address (1.83 ns logic, 5.36 ns routing). Routing dominates every
near-critical path, and the result moves with small changes: commit e1b52b3,
which sent ``done`` from stage 6, reached 143.5 MHz, and commit cb54a18,
with one room for all slices, 133.8 MHz. An earlier build with the state decoded right behind the
block RAM reached 110.0 MHz, because the DP16KD output without its output
register arrives 4.3 ns after the clock, so stage 1 only compares the tag.
The four-way table adds the second address copy of stage 0, two more tag
comparisons in stage 1, a four-way free-way choice and the set state in stage
4, and the wait list cases in stage 5, whose inputs are all registered.

Top-level scenarios
-------------------

The top-level testbench tells a waiting vector by the retry decision for its
slot, and leaves such vectors out of the 2 µs check, reporting them apart.
Two scenarios load the wait lists:

======================== ==========================================================================================
Scenario                 Stimulus and checks
======================== ==========================================================================================
lock_set_eight           Eight atomic flows of one lock table set, two in each slice, with count limit 1 and every
                         release held by the worker for 2 µs. In the first round each flow seals one vector, so four
                         wait. In the second, one flow with destinations in two slices seals two vectors back to
                         back while the set is full. In the third, the holders release in the reverse of their
                         seal order. Every vector must leave in seal order per flow with one lock release, and
                         ``COUNTER[102]`` must rise by the number of seals that found the set full or closed, with
                         no release for a flow without a lock
release_storm_atomic     As in the verification chapter, with at most four flows in one set, so all 2,048 atomic
                         vectors hold their locks at once and ``COUNTER[102]`` stays at 0
======================== ==========================================================================================

Neither has been run on this design, and ``release_storm_atomic`` stays in
the list of known failures until it passes.

Unit testbench
--------------

``make lock-test`` runs ``sim/lock/lock_table_tb.v`` with Icarus on seeds 1
to 3. Four slices seal 32 vectors each on 16 flows, ten of which share one set
so that seals wait, and two of those ten seal from two slices each. Every
holder releases its flow within 15 cycles, and one of the ten holds its lock
for 2,000 cycles at a time, so that wait lists grow behind a full set. The
testbench answers a retry like a slice, after a random delay of 10 to 40
cycles. It applies each request to a reference in the order in which it
enters stage 0 and compares every ``done`` with the reference, slice by slice.
The reference keeps the wait lists, the due queue and the token by the
decision tables above. It returns decision credits at full rate, then in
bursts with long pauses, then to one sealing slice at a time, and at the end
it checks that every vector is idle, every flow free and every set open. A
run fails on any mismatch, on a done queue above 16 entries, on a vector
that waits in an open set, on a closed set with a free way whose head neither
has the token nor is due once the pipeline is empty, or with fewer than 1,000
seals, 100 handovers, 100 waits or 100 retries. It reports the longest wait.

The figures below are of the two-way table, whose testbench dropped seals in
the full set instead (three flows in one set, and at least 10 drops).

On commit 88b6d16 the three seeds pass with 8,524 to 8,599 seals, 286 to 322
drops and 4,958 to 4,973 handovers, and the deepest done queue holds 11 or 12
entries. The planted faults below were run on commit cb54a18. The testbench fails at once with D1 forwarding turned off, with the
carried link dropped behind a longer list and with a read guard that compares
the way alone. It does not catch a read guard that is turned off, because the
simulated memories return the old data on a collision, nor a room rule that
allows 11 used entries, because its traffic never has seven decisions for one
slice in flight at the limit, nor a release stall that is turned off. The
model and the derivation of the room rule cover those.

Pipeline model
--------------

``model/lock_pipeline.m`` models the lock table cycle by cycle, either as
built (``SPLIT`` true, seven stages, history of 6) or as the former five-stage
pipeline (``SPLIT`` false, history of 4). Each rule is one core cycle in which
one request or none enters stage 0. In each cycle the decision stage works on
the registers as they stood at the start of the cycle, the reads happen before
the cycle's writes, the apply stage writes, and the history and stages shift.
A read of an address written in the same cycle is undefined, for the links in
both pipelines and for the written way in the seven-stage one. The five-stage
set memory kept the old data, because its writes and reads were bypassed.
Using any undefined value is an error. The seven-stage pipeline reads no
further back than D6, so the model clears the oldest history entry each cycle
to merge states that differ only there.

A ghost records for every vector whether it is idle, sealing, waiting or
holding, the holder of each flow and the seal order of each flow. The model
checks at every decision that at most one vector of a flow holds the lock and
that the lock passes in seal order, that a drop happens only while the flow
holds no lock, and that a release finds a lock. It checks in every state that a
flow has at most one entry, and in every state with an empty pipeline that no
vector is parked behind a free lock and that an entry exists exactly when the
flow has a holder. The liveness property requires that from every state the
table can drain with every vector idle. A release may enter in the cycle after
its vector got the lock, which is sooner than the arbiter can send one.

The model leaves out the interface registers and buffers, the round-robin
among slices (any order is possible), the done queues and the room rule, and
the hashing of flows into sets. All flows share one set. A release enters only
while a vector of its flow holds the lock. The release stall still acts in the
model, because the next holder can release while the release that handed it
the lock is in stage 6, so with ``STALL`` false the configuration
``lock_seven_stage`` reaches 4,208,023 states instead of 4,058,011. It still
passes, as the decision does not depend on the stall in that case
(``scripts/run_model.sh`` with ``STALL=false DRAIN_CHECK=false``, 133 s on one
thread).

The wait lists extend the model with a constant ``WAIT``. With ``WAIT`` true a
seal that finds no free way joins the set's wait list, and the model keeps the
set word, the due bit (the due queue of a single set), the token, wake
requests and retries as the decision tables give them. A retry enters in any
later cycle after its wake request was decided, which covers every round
trip through a slice. A link is undefined once its vector leaves a list. The
ghost adds the waiting vectors to the seal order of each flow. The model
checks at every decision that no vector is dropped, that a retry is the
token's vector and the head of its wait list, and that a wake finds a waiting
vector. It checks in every state with an empty pipeline and a free token that
a closed set is due or has no free way. With one way and two flows, the set
is full whenever one flow holds the lock, so every seal of the other flow
waits.

``WAIT`` is true in every configuration of the four-way table. The
configurations of the table below are run again with it, and these are added:

========================= ============================================== ======== ================================================
Configuration             Settings                                       Expected Purpose
========================= ============================================== ======== ================================================
lock_wait_drain           2 flows, 3 vectors, 1 way, liveness            pass     every waiting vector gets its lock
lock_bad_closed_park      a seal of a holding flow parks in a closed set fail     lock passed out of seal order
lock_bad_early_token      the token freed at the wake decision           fail     lock passed out of seal order
lock_bad_wait_link        wait list link not carried                     fail     undefined link used
lock_bad_due              a freed way in a closed set leaves it not due  fail     liveness
========================= ============================================== ======== ================================================

With ``WAIT`` true, ``lock_seven_stage`` checks order and exclusivity while
one flow waits behind the other, and ``lock_seven_stage_ways`` a retry that
finds the way another flow freed. None of these has been run. The results in
the table below are of the two-way table, with a drop in place of the wait. A
configuration that runs past five minutes is cut down, and this chapter will
say what it leaves out.

Run a configuration with ``make build/model/<name>.ok``, or all of them with
``make model``. The configurations are lines of ``model/configurations.txt``.

====================== ============================================ ======== ============ ======== ===============================================
Configuration          Settings                                     Expected States       Time     Result
====================== ============================================ ======== ============ ======== ===============================================
lock_five_stage        former five stages, 2 flows, 4 vectors       pass     1,239,069    34 s     pass
lock_seven_stage       as built, 2 flows, 4 vectors, 1 way          pass     4,058,011    118 s    pass
lock_seven_stage_drain as built, 1 flow, 3 vectors, liveness        pass     275,647      17 s     pass
lock_seven_stage_ways  as built, 3 flows, 4 vectors, 2 ways         pass     1,003,429    40 s     pass
lock_seven_stage_long  as built, 1 flow, 4 vectors, three threads   pass     25,023,423   235 s    pass
lock_five_bad_forward  former five stages, forwarding off           fail     917          0 s      two vectors of one atomic flow hold the lock
lock_bad_forward       forwarding off                               fail     3,109        0 s      two vectors of one atomic flow hold the lock
lock_bad_history       history of 5                                 fail     13,954       1 s      undefined entry read used
lock_bad_head_link     carried link ignored                         fail     43,565       1 s      parked list read for another head
lock_bad_read_guard    written ways taken from reads                fail     25,022       1 s      undefined entry read used
lock_bad_long_link     1 flow, 4 vectors, link dropped behind       fail     46,105       1 s      undefined parked link used
                       a longer list
====================== ============================================ ======== ============ ======== ===============================================

The figures come from ``make build/model/<name>.ok MODEL_THREADS=1`` on
commit 109a17e, so every line but ``lock_seven_stage_long``, which asks for
three threads itself, ran on one thread. ``make model`` was not run as a
whole for this change. Only a flow with four vectors reaches a seal that parks
behind a list of two or more, which is where the carried link is kept, and
with four vectors the liveness proof does not finish in five minutes, so
``lock_seven_stage_long`` leaves it out.
