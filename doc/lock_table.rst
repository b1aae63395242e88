Lock table
==========

The lock table keeps the lock of every atomic flow. It holds one entry for
each flow that holds a lock, in one of three places: a way of the flow's set
in table A, a way of the flow's set in table B, or an entry of the stash. Each
table has 512 sets of 4 ways, so the two tables hold 4,096 locks, and the
stash holds 16 more. An entry exists exactly while its flow holds the lock,
a flow has at most one entry, and an entry never moves while it exists. A
vector is named by ``{slice[1:0], slot[10:0]}``. The vectors parked behind a
lock form a list from ``head`` to ``tail`` through a link memory indexed by
vector, wherever the lock is.

The two tables take their sets from two hashes of the flow:

.. code-block:: text

   hA = flow[8:0] ^ flow[17:9] ^ {7'b0, flow[19:18]}
   hB = rev9(flow[8:0]) ^ M(flow[17:9]) ^ {7'b0, flow[19:18]}

Here ``rev9`` reverses the nine bits (bit 0 and bit 8 change places) and
``M`` is a fixed XOR matrix over the nine bits of ``y = flow[17:9]``. Each
bit of ``hB`` is the XOR of these flow bits, and the last column gives the
bits of ``y`` that ``M`` takes into it:

==== ================== ==============
hB   Flow bits          Bits of ``y``
==== ================== ==============
0    8, 17, 18          8
1    7, 16, 19          7
2    6, 14, 17          5, 8
3    5, 11, 14, 17      2, 5, 8
4    4, 13, 14          4, 5
5    3, 9, 12, 13       0, 3, 4
6    2, 11, 15          2, 6
7    1, 10, 16          1, 7
8    0, 9, 13           0, 4
==== ================== ==============

A way of either table keeps the tag ``flow[19:9]``, and the set together with
the tag gives back the whole flow. With ``y = tag[8:0]`` and
``z = {7'b0, tag[10:9]}``, ``flow[8:0]`` is ``hA ^ y ^ z`` in table A and
``rev9(hB ^ M(y) ^ z)`` in table B. A tag that matches in the set that the
flow's own hash names is therefore a match of the whole flow, and the way word
is the same in both tables. The stash keeps the whole flow. Together the two
hashes have rank 18 over the 20 flow bits, so for flows drawn uniformly the A
set and the B set of a flow are uniform and independent, and exactly four
flows share any pair of sets. The first 2,048 multiples of every power of two
up to 2,048 put at most four flows in any set of either table. The lock room
program (``make lock-room``) computes the rank and these counts from the bit
table and stops when the rank is below 18 or a count is above four.

Each hash maps exactly 2^11 flows onto every set, so some groups of flows
crowd into a few sets. The first 2,048 multiples of 513 put 1,152 flows into A
set 0, among them the first 512, whose ``flow[8:0]`` equals ``flow[17:9]``.
Multiples of 3 put up to 12 flows into one A set through the carries. Table B
and the stash take part of these flows, and the rest wait in the wait lists
below. The specification (Capacity) gives the wait rates.

A seal or a retry whose flow holds no lock, and which may take one (a seal
while its A set is open, or the retry of a wait list's head), gets a new entry in the first place that this list gives, with the free ways counted
after the decisions in flight (Forwarding):

1. the lowest free way of its A set, if that set has a free way and at least
   as many free ways as its B set,
2. else the lowest free way of its B set, if that set has one,
3. else the lowest free stash entry, if there is one,
4. else none, and the request waits in the wait list of its A set.

The less full set keeps the two tables level, and ties go to table A. The
stash takes the flows whose two sets are both full. How often a seal reaches
the stash, and how often it still finds no place, is given in the
specification (Capacity).

A seal is never dropped. One that finds no place waits in the wait list of its
A set, which runs through the same link memory, until a way of that set in
table A frees or a retry finds another place. While the wait list of an A set is not empty, the set is
closed, and every seal whose A set it is joins the end of the list, whatever
its flow and wherever that flow's lock is. Only the head of the list leaves
it. Because the lock table keeps no flow number for a waiting vector, it asks
the vector's slice to send the seal again when the head can be decided. This
request is a retry, and at most one retry is outstanding in the whole lock
table.

Seals and retries from the four slices, releases from the dispatch arbiter
and the lock table's own wake requests pass through one seven-stage pipeline,
and every decision goes back to the vector's slice on ``done``. The ports are
listed in the chapter Unit interfaces, and none of them changes with the
second table and the stash.

Interfaces
----------

Every interface is registered at both ends and works with credits, except
the retry below. A sender
holds four credits after reset, sends one request per credit as a one-cycle
pulse with its data, both from flip-flops, and gets the credit back as a
one-cycle pulse from a flip-flop of the receiver. The lock table captures
every input in flip-flops before any logic, including the credit pulses of
the slices.

=========================== ========== ===================================================================
Interface                   Sender     Credit returns when
=========================== ========== ===================================================================
``seal_valid[s]``           slice s    the seal leaves the buffer of slice ``s``, for stage 0 or the head register
``release_valid``           arbiter    the release leaves the buffer for the head register
``done_valid[s]``           lock table slice ``s`` takes the decision (``done_credit[s]``)
=========================== ========== ===================================================================

A retry is a seal with ``seal_retry[s]`` set. It takes no credit and does not
enter the buffer of its slice. The lock table holds it in a register of its
own, which never overflows because the token allows one retry in the design
(a simulation check stops on a second one), and stage 0 takes it ahead of
every other request. A retry therefore waits neither behind the seals of its
slice nor behind releases, which bounds its round trip (Wait bound).

Each source has a buffer of four requests behind a head register, so the
buffer never overflows while the sender keeps to its credits (a simulation
check stops on an overflow). A seal that finds its buffer and head register
empty is offered to stage 0 straight from the capture register. A release
always passes the head register, where its stall is prepared. Both hashes
are formed from the captured flow before a request enters its buffer or the
retry register, and they travel with it, so that stage 0 only chooses them.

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

A decision does not say where the lock is, so a slice sees the same decisions
whether its flow's entry is in table A, in table B or in the stash.

Requests
--------

One request enters stage 0 per cycle, in this order of priority:

1. the retry,
2. a wake request,
3. the release at the head, unless a release of its flow is in stages 1 to 6,
4. a seal, taken round-robin over the slices that offer one.

A retry exists only while the token is out and a wake request needs the
token, so the first two never compete. Each takes one cycle in a round trip
of at least 20, so neither holds up releases or seals for long. The seal order
of a flow is the order in which its new seals enter stage 0. A retry does not
change it, because the retry's vector keeps its place in the wait list until
the retry is decided, and every later seal of its flow is behind it there or
sees the retry's decision.

The stall of a release is worked out when the release enters the head
register. Its flow is compared there with the releases in stages 0 to 5, and
the matches move with the pipeline while the release waits. No other release
can enter meanwhile, because the arbiter is the only source.

An A set is due when its wait list holds a vector that can perhaps be decided,
and due sets wait in the due queue, first in, first out. A wake request
enters only while the retry token is free and the due queue is not empty. It
takes the set at the head of the due queue and the token, reads the set's
word, and sends a retry to the head of the set's wait list. The token stays
with that vector until its retry is decided, so at most one wake request or
retry exists at a time, and wake requests take few cycles from the seals.

A seal or retry enters only when the done queue of its slice has at least
seven of its 16 entries free. So does a wake request, whose decision goes to
the head of its set's wait list. The due queue keeps the slice of that head
with the set, because the head of a due set cannot change before its retry
is decided. A release, which may hand the lock to a vector of any slice,
enters only when every done queue has that room. No request makes more than
one decision. The room is registered, so it reflects the queue counts of the
cycle before. A request that enters stage 0 in cycle t writes its decision
at the end of cycle t + 5. The count of cycle t - 1 can miss the decisions of
the six requests in stages 0 to 5 in that cycle, and with the request's own
decision seven entries are needed. The capture and output registers lie
outside this window, so they add nothing to it. A slice that is slow to take
its decisions therefore holds up releases, but neither the seals of the other
slices nor the wake requests whose heads are in them.

A release that has waited more than 64 cycles at the head register holds
the seals out of stage 0 until it enters. Without this, the seals of the
four slices could keep the done queues above the limit in turn, so that no
cycle had room in all four and the release never entered. Retries and wake
requests still go first. While the seals are held, they alone add decisions,
at most two in a round trip of at least 20 cycles, and a slice takes a
decision at least every 8 cycles (Wait bound), so each done queue loses at
least one entry in 40 cycles. A release therefore enters at most
``64 + 6 + 9 x 40 = 430`` cycles (4.6 µs) after it reached the head
register, when every queue has come down from 16 entries to 7, while no
hand-over at the head of a slice's buffer is held back by a run of timeouts.
A release that waits only for a slow slice enters within ``7 x 8 = 56``
cycles, once that slice has taken the seven decisions of the room rule, so
the limit of 64 holds the seals only when they keep refilling the queues.

During the 512 cycles after reset, in which the way blocks of both tables and
the set words are cleared, no request enters. The reset itself clears the
valid bit of every stash entry. The buffers and credits work as usual in that
time.

Stages
------

===== ================================================================ ==============================================================================
Stage Reads                                                            Work
===== ================================================================ ==============================================================================
0     the four way blocks of table A at ``hA``, the four of table B at  request chosen
      ``hB``
1     way data of both tables, set word (LUT RAM, from the registered   tags of the eight ways compared in pairs of bits, flow compared with the 16 stash entries
      A set), the stash
2                                                                      states decoded, hit per way, the stash entry that hits selected, places written by D4 to D6 guarded, head from the read, flow, A set and B set compared with the decisions ahead
3     link at the head found here (block part)                         head of the flow from D3 to D6 or the read (release), own vector (retry), flow state from the read with D3 guarded
4     link data (block part, and the LUT RAM part from the registered   flow state with its place, set state and free ways of both sets from D2 to D6 of its decision, else from the read, free stash entries from the flip-flops with D2 merged
      address), stash valid bits
5                                                                      D1 merged, place chosen, decision, ``done`` to the output or the queue
6                                                                      way, stash entry, set word and link writes, due queue push
===== ================================================================ ==============================================================================

D1 to D6 are the six decisions made before a request's own, D1 the youngest.
D1 is in stage 6 when the request is decided, so its writes land in the same
cycle. A request reads its ways six cycles before its own writes, which is
why D1 to D6 hold every write that its read can miss. The block RAM output
arrives late in stage 1, so only one LUT level follows it there. The eight tag
comparisons are independent of each other and add no level.

The stash is compared in stage 1, the first stage that holds the request's
flow in a register. Both sides of the 16 comparisons come from flip-flops, so
they have the whole cycle beside the tag comparisons, and a flow whose lock
is in the stash has its head ready in stage 3 for the link address, as a
flow whose lock is in a way does. In stage 1 the stash holds every write up
to that of D6, which landed at the end of the cycle before. Its free entries
are taken later, in stage 4, from the valid bits, which by then hold every
write up to that of D3. Only D2 (stage 4) and D1 (stage 5) are then merged
into them, and no free mask travels down the pipeline.

The set words are in LUT RAM and are read in stage 1 from the registered A
set, so the read follows the write of D6 and never meets a write. A wake
request reads the set word of its set like any other request. The ways that
it reads are not used.

Where both sides of a comparison are known a cycle early, it is made then.
The flow, A set and B set of a request in stages 2 to 4 are compared with the
request in stage 5, which is D1 of the next cycle, and with the older
decisions, and the matches move on with the request.

The A set of stage 0 drives nine address bits into the four blocks of table A,
and the B set nine into the four of table B. Both sets come out of the same
choice of a request, from their own bits of the request buffers and the retry
register, so table B adds no load to the address of table A. The set words
take no address in stage 0. The wake request's room is kept in a register of
its own, taken from the queue count of the slice of the due queue's next head,
so that no multiplexer by that slice lies on the choice of a seal.

Forwarding
----------

Each decision carries the state of its flow (``held``, ``parked``, ``head``,
``tail`` and the place) and, where it is known, the link of ``head``. The
place is table A or table B with the way, or the stash with the entry, coded
in six bits ``{table, index}`` with table 0 for A, 1 for B and 2 for the
stash. A
decision also carries its A set and its B set, the state of its A set
(``waiting``, ``due``, the wait list's ``head`` and ``tail``) and, where it is
known, the link of the wait list's head.

A seal that parks behind a single parked vector knows that link, because it
writes it. A seal that parks behind a longer list keeps the link that its own
state carried, and a release that hands the lock on does not know the link of
its new head. At stage 5 the link of the head is taken from D1 if D1 is of the
same flow and knows it, else from the state resolved in stage 4 if that knows
it, else from the stage 3 read. Only seals and retries of the flow write its
links, and any such write in the window is a decision of the same flow that
knows the link, so no forwarding by link address is needed. None of this
depends on the place of the lock.

The wait list of an A set follows the same rules with the set in place of the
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

A decision that takes or frees an entry changes the free places of the
requests behind it in three ways. A way of table A counts for the requests
of the same A set, a way of table B for those of the same B set, and a stash
entry for every request. The match is on the table and the set together: a
decision that wrote way 2 of set 37 in table B changes nothing for a request
whose A set is 37. Stage 4 takes each way of the A set and of the B set from
the youngest decision of D2 to D6 that wrote it in that set, else from the
read, and each stash entry from the valid bit with D2 merged. Because D1
changes at most one place, stage 5 only has to select. Stage 4 counts the free
ways of both sets and prepares the table of a new lock for each of the five
ways in which D1 can change them: not at all, a way of the A set taken or
freed, or a way of the B set taken or freed. It also registers the lowest and
second lowest free way of each set and the two lowest free stash entries. A
decision that takes a new place takes the lowest free way of its table's set,
because it sees the same ways, so stage 5 takes the second way or entry when
D1 takes the first, or the one that D1 frees when it is lower. A simulation
check places every new lock again by counting the merged ways in stage 5 and
stops where the two choices differ.

A way that a decision from D3 to D6 has written is never taken from the read
for the flow state, because the read can coincide with that write and return
undefined data. The flow of the request cannot be in such a way unless that
decision is of the same flow, and then the decision supplies the state. A way
written by D2 needs no guard for the flow state, because D2 writes it after
stage 4 has resolved, and a write by D2 that could hold the flow's entry is of
the same flow or follows a release of it, both forwarded by flow match. The
link address in stage 3 is guarded against D4 to D6 only, for the same
reason with D3. The pipeline model checks these windows (Pipeline model). The read guard compares
the table, the set and the way. A guard on the way alone would ignore the
real entry of the flow after a write to the same way of another set, and a
guard on set and way without the table would ignore it after a write to the
same way and set number of the other table. In both cases a second entry
could then take the lock. The set state follows the same rule with the A
set, and every decision writes the set word of its A set, so any decision of
the same A set in D2 to D6 supplies the set state. Since the read in stage 1
already holds the write of D6, only D2 to D5 are needed for the set word, but
the D6 match is kept because the ways of table A need it.

A stash entry that a decision from D2 to D6 has written is never taken from
the stage 1 comparison either. That read cannot be undefined, because the
stash is in flip-flops, and the request's flow can be in such an entry only
if the decision is of the same flow, which then supplies the state. The guard
is kept so that every place follows one rule, which the pipeline model
checks, and it compares the table and the entry. Stage 2 takes the fields of
the entry that hits from the stash itself, a cycle after the comparison, so
they include the write of D5. They can differ from the compared entry only
where D5 wrote it, and the guard then replaces them.

The guards of D4 to D6 are formed in stage 2, where those decisions are
known, and stage 2 also takes the head of the flow from the read. Stage 3
adds D3 to the guards for stage 4, but not on the way to the link address.
D3 can write a place that the read shows holding the flow only when D3 is
of the same flow, or when a release of the flow in D4 to D6 freed the place
first, and in both cases the head comes from the decision of the flow. The
flow match of D3 to D6 and the retry's own vector are then the only choices
between the stage 3 registers and the link address.

Each flow has at most one place. A simulation check stops when the read of a
request, after the guards of stage 4, finds its flow in more than one place,
or in a place other than the one that a decision of its flow in D2 to D6
names.

In simulation every way block of both tables and the block part of the links
carry a read collision check (the verification chapter, Block RAM read during
write). Each flag travels with its read data and stops the run if that data
is used. A way word is used at stage 3 for the link address, at stage 4 for
the flow state and at stage 5 for the free ways, each time only where no
guard or flow match replaces it. A link from the block part is used at stage
5 when a hand-over or a retry that leaves its wait list needs the link of a
head with more vectors behind it and no decision supplies it. The set words
and the LUT RAM part of the links are read after every write that can reach
them has landed, or before it in the same cycle, so they have no check.

Decision
--------

An A set is open while its wait list is empty. A request in an open set takes
a new entry by the place rule above, parks, or hands the lock on.

=============================================================== ================================================================
Case, A set open                                                Effect at stage 5
=============================================================== ================================================================
seal, no lock, the A set has a free way and at least as many as the B set new entry in the lowest free way of the A set, ``done`` with both bits 0
seal, no lock, more free ways in the B set than in the A set    new entry in the lowest free way of the B set, ``done`` with both bits 0
seal, no lock, both sets full, a stash entry free               new entry in the lowest free stash entry, ``done`` with both bits 0
seal, lock held, nothing parked                                 ``parked`` set, ``head`` and ``tail`` the vector, in the place of the lock
seal, lock held, list in use                                    link of ``tail`` set to the vector, ``tail`` the vector
seal, no lock, no place                                         wait list started with the vector as ``head`` and ``tail``, ``stat_increment[0]``
release, nothing parked                                         entry freed in its place
release, list in use                                            ``done`` with handover 1 for ``head``; ``parked`` cleared if ``head`` equals ``tail``, otherwise ``head`` set to the link of ``head``
release, no entry                                               ``stat_increment[1]``
=============================================================== ================================================================

An A set is closed while its wait list holds a vector. Every seal whose A set
it is then joins the wait list, even when a place is free or its flow holds
the lock in table A, in table B or in the stash. A seal whose flow holds the
lock parks when it reaches the head and its retry finds the lock held. While
the set is closed, the parked lists of its flows therefore only drain, which
bounds the wait (Wait bound).

=============================================================== ================================================================
Case, A set closed                                              Effect at stage 5
=============================================================== ================================================================
seal                                                            link of the wait list's ``tail`` set to the vector, ``tail`` the vector, ``stat_increment[0]``
release, list in use                                            as in an open set
release, nothing parked, entry in table A                       entry freed; the set is made due unless it is due already or the token is with its head
release, nothing parked, entry in table B or the stash          entry freed, no set made due
release, no entry                                               ``stat_increment[1]``
wake                                                            ``done`` with retry 1 for the wait list's ``head``, ``due`` cleared, the token kept for that vector
retry, flow holds the lock                                      parks behind its flow as a seal would, wherever the lock is, and leaves the wait list
retry, no lock, a place free                                    new entry by the place rule of an open set, ``done`` with both bits 0, and leaves the wait list
retry, no lock, no place                                        stays the head of the wait list
=============================================================== ================================================================

A retry frees the token in every case. A retry that leaves the wait list sets
the list's ``head`` to its link, or empties the list if it was also the
``tail``, which opens the set. When the list is not empty afterwards, the set
is made due, because its new head may belong to a flow that holds the lock.
Making a set due writes its ``due`` bit and pushes the set into the due queue
at stage 6. At most one request per cycle does so, and a set is in the due
queue at most once, so the queue of 512 entries never overflows.

Only a freed way of table A makes its closed set due. The ways of a closed A
set can only be taken by the retry of its head, because only flows of that A
set map there and all their seals join the list, so a freed way waits for
that retry. A freed way of table B or a stash entry can be taken meanwhile by
a seal of any open set, so making a set due for it would promise nothing,
and it makes no set due even when the release's own A set is closed. A retry
takes such a place whenever it finds one. A retry that finds more free ways
in its B set than in its A set takes the B way and leaves the free A way to
the next head, for which the set is made due as the retry leaves the list.

Each ``done`` goes to the vector's slice and leaves in order. In the whole
design only the holder's release can arrive, and the next holder exists only
once the first release is decided, so the release stall does not act on
normal traffic. A simulation check stops when a second retry arrives while
one is held, when a retry is not the token's vector at the head of its wait
list, or when a wake finds its wait list empty. The first of these stops seed
1 of ``make lock-test`` at 5,885 ns when a copy of the testbench sends every
retry again in the next cycle (``retry_vector = -1;`` replaced by
``retry_at = cycle + 1;``), which was run on commit 3886420 with the single
table.

Order of a waiting vector
-------------------------

The lock passes in seal order because three rules hold together:

* Every vector of a flow that is sealed and does not yet hold the lock is in
  the flow's parked list, wherever the lock is, or in the wait list of the
  flow's A set, and the vectors in the parked list are all older than those
  in the wait list.
* While the wait list of an A set is not empty, every seal of that set joins
  it, so no seal takes a place or parks. The wait list keeps seal order, and a
  vector enters a parked list only from the head of the wait list.
* Only the head of a wait list leaves it. It parks at the tail of its flow's
  list, behind older vectors only, or it takes a place when its flow holds no
  lock, in which case its flow has no parked list and no older vector of the
  flow waits anywhere.

Two vectors V1 and V2 of one flow from two slices, sealed in that order while
both sets of the flow and the stash are full, both join the wait list of the
A set, V1 first. When a way of the A set frees, the set becomes due, V1 gets
the retry and takes the way, and the set is due again. V2 then gets the
retry, finds its flow holding the lock and parks behind V1. A vector V3 of the
same flow sealed while V2 still waits joins the wait list behind V2, and one
sealed after V2 has left it finds the set open and parks behind V2. V2 cannot
get a retry before the retry of V1 is decided, because only the head of a
wait list gets one and only one is outstanding.

A release that frees a way of table A while seals wait makes the set due. No
seal can take the freed way meanwhile, because the set is closed, so the head
takes it when its retry arrives. If the token was with the set's head
already, the release does not make the set due, and that head finds the freed
way.

With eight flows of one A set each sealing one vector while their B sets and
the stash are full, the first four take the ways of the A set and the other
four wait in seal order. Each release of a holder with nothing parked lets the
head of the wait list take the freed way, the set is made due again, and the
next head, whose flow holds no lock, stays at the head until the next way
frees, unless its retry finds a way of its B set or a stash entry free. A
further vector of any of the eight flows, sealed while the set is closed,
joins the wait list and parks behind its flow when it reaches the head.

Closed sets pass waiting vectors only through retries, one per round trip
``R`` plus the cycle of the next wake request, shared by every closed set of
the table. With ``R`` of 26 cycles at the core clock of 93.75 MHz, all closed
sets together pass at most 3.5 M vectors/s. Every flow of a closed A set, the
holders included, sends every seal through the wait list while the set stays
closed, so it gets at most that rate. If its flows seal faster, their vectors
gather in the wait list and keep the set closed until the rate drops. They
are not lost, but they hold slots of their slice, whose destination cap then
drops new events.

A core reset restarts the lock table and the slices together. The token, the
due queue and every buffer are emptied, the clearing sweep writes every way of
both tables free and every set word open, and the reset clears every stash
entry, so no retry from before the reset can arrive and no lock survives in
any place.

Wait bound
----------

A retry takes the token from the entry of its wake request to the decision of
the retry. This round trip ``R`` is 20 to 26 cycles without other traffic
(wake request to decision, done output, the slice's capture, a slot for the
lock decision, the slice pipeline, the lock port, the lock table's capture
and stages). In the lock table neither the wake request nor the retry waits
for other requests, because they go first at stage 0, and the retry bypasses
the slice's lock request queue. They wait only for room in the done queue of
the head's slice, so the other slices' queues do not delay them. The load
therefore acts on ``R`` only through the decisions ahead of the wake
request's decision in its slice's done queue and buffer. A wake request enters
while that done queue holds at most 9 decisions, and at most 6 more can be in
flight, so at most 15 are ahead in the queue and 4 in the slice's buffer. A
retry is a sealing lock decision, which the slice takes within four slots (8
cycles) of reaching the head of its buffer, and each decision ahead takes as
long, unless it is a hand-over held back by a run of timeouts (the slice
pipeline chapter, Commands). The loaded round trip is therefore at most
``26 + 19 x 8 = 178`` cycles while no hand-over ahead is held back by
timeouts, and the testbenches report the longest ``R`` they see.

A set that becomes due waits behind at most 511 other sets in the due queue.
The token may just have left with a wake request of another set, whose retry
must be decided first, so the retry of the set's head is decided within
``513 R`` of the set becoming due.

Take a seal that joins the wait list of its A set behind ``k`` waiting
vectors, while ``p`` vectors are parked behind the four flows that hold the
ways of that set in table A. After it has joined, every later seal of the A
set joins the list behind it. A way of the A set in table A can then be
taken, or parked behind, only by the retries of the ``k`` vectors ahead of the
seal, each of them once, because only flows of that A set map there. Besides
the four holders, at most ``p + k`` vectors therefore hold a way of the A set
before the seal takes its lock or parks, each of them once, whatever the
holders seal meanwhile. A vector ahead that takes a way of its B set or a
stash entry, or parks behind a lock there, leaves the list without holding a
way of the A set, which only shortens the wait. Until the seal takes its lock
or parks, either one of these ``4 + p + k`` vectors holds a way of the A set,
or the set is due, or the token is with the set's head, because a closed set
with a free way of table A is always due or has its head's retry. Each vector
of the wait list gets at most two retries, one when it becomes the head and
one after a way of table A frees, and the second always decides it, because
no other request can take that way. The wait is therefore that of a vector
parked behind every vector ahead of it, plus at most ``2 (k + 1)`` retries of
``513 R`` each, which is the bound that the specification gives (Latency):

.. code-block:: text

   (4 + p + k) H + 2 (k + 1) x 513 R

With ``R`` of 26 cycles one retry takes at most 142 µs when all 512 sets are
due, and 0.28 µs when its set is the only one. With the loaded ``R`` of 178
cycles it takes at most 0.97 ms.

Each ``H`` ends with the holder's release passing the lock table, and a
release waits at the head register at most 430 cycles (4.6 µs) for room in
the done queues (Requests), however many seals the slices offer, so a stream
of seals cannot stretch ``H`` without bound. A wake request and a retry wait
only for the queue of their own slice.

The bound has the form of the single table's, with the four holders of the A
set, and table B and the stash do not enter it. Freed ways of table B and
stash entries make no set due, so a head that found no place keeps waiting
for a way of its A set even while such places are free, and a seal of a
closed A set waits even when its own B set has room. They shorten a wait
only when a retry happens to find them. Vectors parked behind flows of the A
set whose locks are in table B or the stash are not counted in ``p``, because
no waiting vector needs their locks to free a way of the A set. A waiting
vector of such a flow parks behind them when it reaches the head, which ends
its wait in the bound's sense, and it then waits as a parked vector.

The count ``p + k`` is fixed when the seal joins, because the holders' parked
lists only drain while the set is closed. The model and the unit testbench
check it as a count of passes: each lock of a way of the A set that goes to
another vector while a vector waits spends one of that vector's ``p + k``
passes, and a run fails when such a lock goes to another vector after the
waiting one has none left. The figures of the model and the testbench below
are those of the single table, in which every lock of a set is in a way of
it.

The price is the drain rate above, which also limits the holders and is
shared by all closed sets. Busy flows that seal into closed sets faster than
that keep their sets closed, and their slots can fill until the destination
cap drops their events. An earlier rule let a seal park at once when its flow
held a way taken while the set was open, which the set word recorded with a
mark per way. That kept the holders at full rate, but a holder that kept a
vector parked at each of its releases never freed its way, so a waiting seal
could wait without bound, and the marks were removed with that rule. The lock
table could park such a seal itself when it reaches the head, without a retry
through its slice, if the waiting vector's link word kept the place of its
flow. The place takes six bits, against five spare bits in the link blocks
and none in the LUT RAM part of the links, and the link read that the wake
request would need in stage 3 has not been worked out.

Memories
--------

Each way of each table takes a DP16KD of its own, 512 words of 36 bits, so a
write of one way touches only its own block and a read of the other ways in
the same cycle is not disturbed. Both tables read all eight ways in stage 0
with the same request, and a decision writes at most one of the eight blocks
or one stash entry. A way holds:

================= ====== =====================================================
Field             Bits   Meaning
================= ====== =====================================================
tag               11     ``flow[19:9]``, which with the set gives the flow
state             5      0 to 24 parked, with ``head`` slot bits 10 to 8 equal to state / 5 and ``tail`` slot bits 10 to 8 equal to state mod 5; 30 held with nothing parked; 31 free
head              10     ``{slice, slot[7:0]}``
tail              10     ``{slice, slot[7:0]}``
================= ====== =====================================================

The slot bits 10 to 8 take five values below 1,280 slots, so 25 codes name
both of them. After a core reset every word of the eight blocks is written
with state 31. A word of zeros would read as a list parked behind vector 0,
so a seal of a flow with tag 0 would park forever and other flows would find
no free way.

A stash entry holds the same state, head and tail as a way, with the whole
flow in place of the tag:

================= ====== =====================================================
Field             Bits   Meaning
================= ====== =====================================================
valid             1      the entry holds a lock
flow              20     ``flow[19:0]``
state             5      as in a way, 0 to 24 parked or 30 held
head              10     ``{slice, slot[7:0]}``
tail              10     ``{slice, slot[7:0]}``
================= ====== =====================================================

Only the valid bits have a reset. The other fields of an entry are written
with every decision that writes the entry, and a stash entry whose valid bit
is clear is never compared or used.

The set words hold one word of 28 bits per A set:

================= ====== =====================================================
Field             Bits   Meaning
================= ====== =====================================================
waiting           1      the wait list holds at least one vector
due               1      the set is in the due queue
head              13     oldest waiting vector
tail              13     youngest waiting vector
================= ====== =====================================================

A word of zeros is an open set, and the clearing sweep writes zeros. Table B
has no set words, because its sets have no wait lists.

The link of vector ``{slice, slot}`` is kept at ``{slot[10:8], slice,
slot[7:0]}``. Because a slice has 1,280 slots, ``slot[10:8]`` never exceeds 4,
so the links of the four slices fill addresses 0 to 5,119 and the address
needs no adder. A vector's link is the next vector of its parked list or of
its wait list. Addresses 0 to 4,095 (``slot[10:8]`` below 4) are in four
DP16KD of 1,024 words, and addresses 4,096 to 5,119 (``slot[10:8]`` equal to
4, the last 256 slots of each slice) in LUT RAM. Address bit 12 selects the
part. The block part is read at the end of stage 3 as before. The LUT RAM part
is read in stage 4 from the address registered at the end of stage 3, and bit
12 chooses between the two outputs before the register of stage 5. No memory
has a collision bypass, because forwarding replaces every read that can meet
a write of its own address.

================================= ================ ======== ===============================================
Memory                            Size             DP16KD   Contents
================================= ================ ======== ===============================================
way blocks, table A               4 x 512 x 36     4        one way each
way blocks, table B               4 x 512 x 36     4        one way each
stash                             16 x 46          0        flip-flops
set words                         512 x 28         0        LUT RAM, wait list of each A set
links, addresses 0 to 4,095       4,096 x 13       4        next vector of each parked or waiting vector
links, addresses 4,096 to 5,119   1,024 x 13       0        LUT RAM, the same for slots 1,024 to 1,279
due queue                         512 x 11         0        LUT RAM, A set and the slice of its head, read ahead into a register
done queues                       4 x 16 x 13      0        LUT RAM
request buffers                   4 x 4 x 49,      0        LUT RAM, each request with both hashes
                                  4 x 38
================================= ================ ======== ===============================================

The lock table uses 12 DP16KD, two more than the single table's 10. Table B
adds four, and the set words and the fifth link block leave block RAM. With
the device's spare block and the host statistics counters moved to LUT RAM,
the design then uses 208 of the 208 blocks (the specification, Capacity).
The due queue in LUT RAM takes 96 blocks of 16 x 4 bits, as many as without
the slice, whose two bits fill the last column, and a 32-to-1 read
multiplexer, whose output is registered a cycle before a wake request can use
it. Its read is asynchronous, which keeps synthesis from placing it in a
block RAM, and the set words and the LUT RAM part of the links are read the
same way for the same reason.

The logic that the new organization adds is estimated below, counting four
logic cells for each LUT RAM block of 16 x 4 bits as the per-unit table of
the full design does. Synthesis and ``make ooc`` must measure each line.

========================================================================================= =============== =============== ======
Change                                                                                    Logic cells     Flip-flops      DP16KD
========================================================================================= =============== =============== ======
table B: tag comparisons, state decode, head selection, B set matches, hash, place choice about 450       about 520       +4
stash: 16 flow comparisons, entry selection, guard, free entries, writes                  about 600       about 880       0
set words in LUT RAM: 224 blocks and a 32-to-1 multiplexer for each of 28 bits            about 1,400     0               -1
links 4,096 to 5,119 in LUT RAM: 256 blocks and a 64-to-1 multiplexer for each of 13 bits about 1,500     13              -1
**lock table**                                                                            **about 8,100** **about 3,400** **12**
========================================================================================= =============== =============== ======

The totals add the estimates to the 4,152 logic cells and 1,994 flip-flops of
commit d0cc16f out of context (Timing and size). The two LUT RAM moves are
above the 1,100 logic cells each that were estimated for them before,
because a read multiplexer takes about 18 LUTs per bit for 32 inputs and 36
for 64.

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
cycle, and so does a wake request. The second table and the stash add no
stage, because the stash is compared in stage 1 and the place is chosen in
stage 5, so a seal that takes a way of either table or a stash entry has the
same path as a seal that took a way of the single table. A seal that waits is
outside this path and within the wait bound above. The specification gives
the lock path in its latency budget.

Slice ports
-----------

The slices hold four seal credits and four decision buffers each and are wired
straight to the lock table's credit ports, as is the arbiter's release port. A
seal is a one-cycle pulse from the slice's flip-flops, captured here before any
logic, and ``seal_credit`` returns one credit for each seal taken out of the
slice's buffer. A decision is a one-cycle pulse sent against the four decision
credits of its slice, and ``done_credit`` returns one for each decision that
the slice takes from its buffer. How a slice answers a retry decision, and
why its lock request queue never overflows, is given in the slice pipeline
chapter (Commands and Interfaces). A waiting seal therefore never stalls the
slice pipeline, and releases, which reach the lock table from the arbiter
without passing a slice, are never held up by it.

Seen at the ports and counters
------------------------------

The second table and the stash change no port, register or counter, and no
decision says where a lock is. What you can see is this:

* A seal waits only when its A set is closed, or when its flow holds no lock
  and both of its sets and the stash are full. More than four flows of one A
  set can therefore hold their locks at once, up to the four ways of the A
  set and as many as find room in their B sets and the stash.
* ``stat_increment[0]`` (``COUNTER[102]``, an atomic seal joined a lock table
  wait list) keeps its meaning and is still counted once for every seal that
  joins a wait list, so under the same traffic it counts far fewer seals. No
  counter is added.
* The lock passes in seal order, a release hands the lock to the oldest parked
  vector, and ``done`` carries the same three kinds of decision as before.
* A waiting seal keeps the wait bound of the same form (Wait bound).
* The lock path of a seal that finds a place and the 512 cycles of clearing
  after a reset are unchanged.

Timing and size
---------------

Out of context, with the heap placer and seed 1
(``make build/ooc/lock_table/report.json``, then ``scripts/timing_summary.py``):

===================================== ========== ============ ====== ========
RTL                                   Core clock Logic cells  FF     DP16KD
===================================== ========== ============ ====== ========
five stages, ports into stage 0       110.3 MHz  2,148        895    8
five stages, registered interfaces    111.9 MHz  2,043        1,206  8
seven stages, credit interfaces       139.2 MHz  2,325        1,362  7
four ways, wait lists, retry register 115.4 MHz  4,223        2,030  10
the same, release 1.1 candidate       113.8 MHz  4,233        2,030  10
every closed-set seal waits, no marks 125.4 MHz  4,152        1,994  10
tables A and B, stash of 16           106.2 MHz  10,519       3,035  12
===================================== ========== ============ ====== ========

The last line is commit 7e57018. With seeds 2, 3 and 4 the same netlist
reaches 101.9, 104.4 and 107.9 MHz, 105.1 MHz on average, against 110 MHz on
average and 114.8 MHz with seed 1 for the single table with its set words and
links in LUT RAM. It misses the unit target of 125 MHz, and the full design's
93.75 MHz core clock keeps little margin over it. Synthesis of the whole
design (``make synth``) gives the lock table 9,097 LUT4 equivalents, 3,035
flip-flops, 654 LUT RAM blocks and 12 DP16KD, and the design 64,443 LUT4
equivalents and 208 of 208 DP16KD. The estimate under Memories was about
8,100 logic cells.

The first builds of the two tables put the guards of D2 and D3 in front of
the choice of the flow's head and state (92.6 MHz, then 94.7 MHz). The guards
of D4 to D6 are now formed in stage 2 and the head is taken there, the set
matches of stage 2 come from stage 1, the wake request's room has its own
register, and the place of a new lock is prepared in stage 4 for every way
in which D1 can change it. The worst paths of commit 7e57018 all end in that
stage 4 preparation: the ways of the two sets forwarded from D2 to D6, counted
and compared (seeds 2 to 4), and the two lowest free stash entries with D2
merged (seed 1).
Forwarding the ways of D3 to D6 in stage 3 instead, so that stage 4 merges
only D2, gave 100.5 MHz with seed 1 and was not kept, so the figure moves by
several MHz with the placement here as well.

The first line is commit 0e22992, the second commit 8afd358 and the third
commit 88b6d16, all of the two-way table. The fourth is the four-way table of
commit 0d6ef7c, which misses its target of 125 MHz with one request per
cycle. Its worst path runs from the capture register of a seal, which is
offered to stage 0 straight from there, through the round-robin choice and the
stage 0 multiplexer into the address of the set block (1.83 ns logic in six
LUT levels, 6.84 ns routing). The same RTL with every request kind in one
priority chain reached 113.3 MHz. Offering seals only from the head register
reached 121.3 MHz, but it adds a cycle to the lock path, which the 2 µs
budget of an atomic vector cannot spare (the specification, Latency), and a
further change that kept the room of all slices in a register of its own gave
114.0 MHz, so the figure moves by several MHz with small changes. The full
design runs the core at 93.75 MHz. The four-way table has about 1,900 more
logic cells than the two-way table, for the two extra ways, the set state in
the decision history and the due queue.

The fifth line is commit d1ac4e5 and the sixth commit d0cc16f. Dropping the
marks removes the mark lookup from the closed-set seal decision and the marks
from the decision history, 81 logic cells and 36 flip-flops. The worst path
of neither build is in that decision, though: commit d1ac4e5 is limited by a
done queue count through the choice of a seal into the set block address
(2.01 ns logic, 6.78 ns routing) and commit d0cc16f by a done queue count
through the seal buffer of slice 1 into the clock enable of its count
(1.65 ns logic, 6.32 ns routing). Most of the gain is therefore placement.
With seed 2 the two commits reach 116.0 and 121.7 MHz.

The worst path of the two-way table ran from a done queue count through the
room of its slice and the choice of a seal into the way block address
(1.83 ns logic, 5.36 ns routing). Routing dominates every near-critical path:
commit e1b52b3, which sent ``done`` from stage 6, reached 143.5 MHz, and
commit cb54a18, with one room for all slices, 133.8 MHz. An earlier build with
the state decoded right behind the block RAM reached 110.0 MHz, because the
DP16KD output without its output register arrives 4.3 ns after the clock, so
stage 1 only compares the tag.

Two paths grow with the new organization. Stage 5 merges D1 into three free
masks and compares the free counts of two sets before it can choose a place,
where the single table only tested four bits, and stage 4 selects the flow
state from nine places instead of four. The set word no longer takes a
stage 0 address, which removes the end point of the worst path of commit
0d6ef7c.

Top-level scenarios
-------------------

With table B and the stash a seal of a full A set takes a way of its B set or
a stash entry, so a scenario that means to reach a wait list must also fill
the B sets of its flows and the stash. ``lock_set_eight`` and ``lock_starve``
first seal 48 fill flows of four A sets and four B sets, one every 400 ns, and
hold their releases to the end. The testbench chooses them by ``hA`` and
``hB`` with a model of the place rule, so that their locks take every way of
those sets and the 16 stash entries without a wait, and it checks the stash
through ``stash_valid``. With the last four fill flows left out, both
scenarios fail on seed 1 with 12 stash entries in use, because the waiter of
``lock_starve`` takes a stash entry and no seal of ``lock_set_eight`` waits. ``corner_lock_set`` (eight flows of one A set holding at once)
needs no fill and passes. The figures below name the commit and table that
gave them.

``release_storm_atomic`` (the verification chapter) puts at most four flows in
one A set, so all 2,048 atomic vectors hold their locks at once and
``COUNTER[102]`` stays at 0. It passes on commit 0d6ef7c with the single table
and on commit 45d38b7 with both tables and the stash (``make test``, seed 1).

``lock_set_eight`` (the verification chapter) fills one A set with eight flows,
two in each slice. On commit ad7461c and seed 1, four seals of the first round
join the wait list and get four retry decisions, and in all 12 seals wait and
12 retries pass through the slices, so the lock table takes 36 seals for 24
vectors. On commit 2311e09 the second vectors of the holders also join the
wait list while the set is closed, so 16 seals wait, 18 retries pass and the
lock table takes 42 seals. On commit 45d38b7, with the B sets of the eight
flows and the stash filled, the first round has 4 waits and 4 retries, and in
all 16 seals wait and 18 retries pass.
Every vector leaves in seal order with one lock release. The reference model
leaves an atomic vector whose flow held no lock out of the 2 µs check only
when a retry decision went to its slot (the reference model chapter). Under
the rule before, which left a vector out when four other atomic flows of its
set held or awaited their locks, it checked 8 of the 72 vectors on commit
45d38b7. On commit 6996164 (``make test``, seed 1) it checks 32 and leaves 3
out as lock waits, 2 of them for their wait list alone. The scenario is simpler than first
planned: it does not release the holders in the reverse of their seal order.

``lock_starve`` (the verification chapter) is the starvation case through
the pins. Four holders of one set each have one vector parked when a fifth
flow's seal starts the wait list, so its bound is the four holders and four
parked vectors. The holders then seal every 2 µs while each vector holds its
lock for more than 4 µs. On commit 2311e09 and seed 1 the waiting vector
leaves 9.080 µs after its event, passed by 4 holder vectors, while the
holders go on sealing until 31 µs. With the RTL of the previous rule
(``tests/cases/lock_closed_park_fault.patch`` applied to a copy of
``rtl/lock_table.v``, which ``make tb TB_BUILD=build/tb_old`` builds when
``TB_RTL`` names the copy in place of the original) it fails: the vector leaves
83.928 µs after its event, passed by all 64 holder vectors, after the holders
stopped. On commit 45d38b7, with the holders taken from the fill flows that
the place rule puts in table A ways of the A set, the waiter's B set full and
all 16 stash entries in use, the waiting vector leaves 9.016 µs after its
event, passed by 4 holder vectors, and with the fault it leaves at 84.920 µs,
passed by all 64. The bound of 8 is unchanged, because table B and the stash
do not enter it (Wait bound). On commit 6996164 the reference model holds 24
of its vectors to 2 µs (8 before) and leaves the waiting vector out through
its retry decision. With the retries not reported to the model, that vector
fails the check at 8.835 µs, and ``lock_set_eight`` fails with two vectors of
one flow at 4.23 µs.

Unit testbench
--------------

``make lock-test`` runs ``sim/lock/lock_table_tb.v`` with Icarus on seeds 1
to 3. Four slices seal vectors of 128 slots each. In the random phases they
use 16 flows: six share set 5 and six set 9, so two sets are full and closed
at once, and four have sets of their own. Every holder releases its flow
within 15 cycles, except that flows 0 and 6 hold their locks for 2,000 cycles
one time in four, so that wait lists grow behind full sets. The testbench
answers a retry like a slice, after a random delay of 10 to 40 cycles, ahead
of any seal of that slice. It returns decision credits at full rate, then in
bursts with long pauses, then to one sealing slice at a time, and drains.
Then four rounds fill the four ways of 80 sets (100 to 179), seal two more
flows in each and a second vector of a holder in 32 of them, which joins the
wait list of the closed set, release the first holder of every set, so that 80 sets are
due at once and the second waiting flow of each finds its set full again, and
then release every holder. Over the rounds the due queue of 512 entries
wraps. Last comes the starvation case. Four flows of set 300 take its ways
and park one vector each, and a fifth flow's seal finds the set full. Each
holder then seals its next vector whenever it gets the lock and releases 40
cycles later, so under the previous rule every holder would have a vector
parked at each release. The waiting seal must get its lock within 20,000
cycles.

The testbench applies each request to a reference in the order in which it
enters stage 0 and compares every ``done`` with the reference, slice by
slice. The reference keeps each flow's holder and parked list, each set's
holders and wait list, the due queue and the token by the decision tables
above, and it checks that every wake request takes the set at the head
of its due queue and every retry is the token's vector at the head of its
wait list. It also counts the passes of every waiting vector (Wait bound),
starting at the vectors parked in its set and waiting ahead of it when it
joins. A run fails on any mismatch, on a lock that goes to another vector of
the set after a waiting vector has no pass left, on a decision that has not arrived
2,000 cycles after its request entered, on a done queue above 16 entries, on a
closed set with a free way that is neither due nor has the token while the
pipeline is empty, on anything left after a drain (a vector not idle, a flow
holding a lock, a set closed or used, the token or the due queue in use), or
with fewer than 1,000 seals, 100 hand-overs, 100 waits, 100 retries, 100
retries that leave the vector waiting, 100 parks in a closed set (which now
come only from retries), 65 sets due at once or 513 due pushes. It stops after 50 errors. The checks of the lock table itself stop
the run on a second retry, a retry that is not the token's or a wake that
finds no wait list, and on a read collision whose data is used.

On commit d0cc16f the three seeds pass:

==== ======= ======= ======= =========== ============ ============= ============ ============ =============
Seed Seals   Waits   Retries Hand-overs  Parks in a   Sets due at   Longest wait Deepest done Starvation
                                         closed set   once          (cycles)     queue        case (cycles)
==== ======= ======= ======= =========== ============ ============= ============ ============ =============
1    4,201   1,795   2,115   739         127          80            37,112       3            207
2    4,142   1,784   2,104   756         153          80            31,504       4            197
3    4,219   1,775   2,095   840         170          80            34,060       4            205
==== ======= ======= ======= =========== ============ ============= ============ ============ =============

In the starvation case the waiting seal is passed by the four parked vectors,
exactly its bound, and gets its lock about 200 cycles after its seal. Some
waiting vector of each seed reaches its last pass. On commit 823888b, under
the previous rule, seed 1 had 4,308 seals, 1,614 waits and 221 parks in a
closed set.

``make lock-test`` ends with ``lock-starve-planted``, which applies
``tests/cases/lock_closed_park_fault.patch`` (the RTL of the previous rule,
with the marks) to a copy and runs only the starvation case on seed 1, with
the reference on the previous rule (``+closed_park +starve_only``), so that
every decision matches and only the wait checks can fail. It must fail. On
commit d0cc16f the waiting vector is passed beyond its bound at cycle 1,059,
and 20,099 cycles after its seal it has been passed 1,540 times and still
has no lock.

In every seed 320 retries leave their vector waiting, all in the due rounds.
The longest waits come from the flows that hold their locks for 2,000 cycles.
The done queues stay shallow, because most seals of the full sets wait
instead of taking a decision, so this testbench does not load the room rule,
which the two-way table's figures below and the room derivation cover. Each
seed takes about 30 s.

Planted in a copy, the fault that the wait list design must not have, a
release that makes its closed set due only while no token is out at all
instead of while the token is not with the set's own head, makes the
testbench of commit 823888b fail on seed 1. The wake request of cycle 721 takes set 5, which
is not at the head of the reference's due queue, and the drain then finds the
token and the due queue still in use. The fault is planted and run with:

.. code-block:: sh

   mkdir -p build/lock/fault
   sed 's/!(token_valid \&\& token_set == s5_set)/!token_valid/' rtl/lock_table.v > build/lock/fault/lock_table.v
   make lock-test LOCK_BUILD=build/lock/fault LOCK_SEEDS=1 \
     LOCK_RTL="build/lock/fault/lock_table.v rtl/lock_buffer.v rtl/dispatch_fifo.v"

Each read collision check stops seed 1 in a copy of the RTL of commit 8ab9c38
that drops one forwarding term, planted and run as above with
``rtl/lib/read_collision_check.v`` added to ``LOCK_RTL``. The way checks stop
at 5,455, 5,395, 5,655 and 650,195 ns when ``&& !(j == 4 && w == N)`` is added
to the ``s3_guard`` condition for way N (0 to 3), the set word check at
5,365 ns when the set merge loop of stage 4 starts at ``j = 4``, and the link
check at 6,985 ns with ``r_linked = history_linked[j] && j != 2;``. The same
change to ``r_list_linked`` passes seed 1, so on that seed no retry needs a
wait list link written in the cycle of its read.

With tables A and B and the stash (commit 7e57018, ``make lock-test``), the
reference places each new lock by the rule of the Decision section, and
background locks fill chosen B sets and the stash so that seals still wait.
The three seeds pass:

==== ======= ======= ======= =========== ============ ============= ============= ============ =============
Seed Seals   Waits   Retries Hand-overs  New locks in Sets due at   Longest wait  Deepest done Starvation
                                         A, B, stash  once          (cycles)      queue        case (cycles)
==== ======= ======= ======= =========== ============ ============= ============= ============ =============
1    7,419   1,686   1,819   2,493       1,246, 554,  80            38,837        8            211
                                         540
2    6,948   1,754   1,903   2,276       1,456, 134,  80            58,171        8            199
                                         526
3    6,756   1,741   1,891   2,014       1,061, 506,  80            41,988        6            191
                                         608
==== ======= ======= ======= =========== ============ ============= ============= ============ =============

The new-lock counts are those of the random phases. The placement cases fill
all 16 stash entries, and the core reset case resets with 16 stash entries in
use and over 100 vectors waiting in A set 402. In the starvation case the
waiting seal is passed 4 times against its bound of 4. The checks of the lock
table itself (a flow in two places, a placement that differs from counting
the ways, a wake request whose head is in another slice than its room) did
not stop any seed. ``lock-starve-planted`` with the closed-park rule rebased
onto this RTL fails as it must: the waiting vector is passed beyond its bound
at cycle 1,827, and 20,099 cycles after its seal it has been passed 1,540
times and has no lock. The faults planted by hand above were not run again.

The figures before the last table and the planted faults are those of the
single table. The new organization adds these cases, which the testbench must cover
before the RTL of the two tables and the stash is merged, each with the
reference deciding the place by the rule of the Decision section:

==================================== ==========================================================================================================================================================================================================================================================================
Case                                 Content
==================================== ==========================================================================================================================================================================================================================================================================
both tables full for one flow        the A set and the B set of a flow full, so its seal takes a stash entry, with ties and more free ways in either set tried on the way
stash full                           all 16 stash entries held, and seals whose two sets are full
fallback                             a seal with no place joins its A set's wait list, a freed way of table B or a stash entry makes no set due, a freed way of table A does, and a head's retry takes a way of either table or a stash entry
a release in each place              a release with nothing parked and one that hands over, for an entry in table A, in table B and in the stash, each at every cycle offset within the window against a seal of the same flow, of the same A set, of the same B set, and against a stash write of another flow
set numbers shared by the tables     a flow whose A set number equals another flow's B set number, with writes to the same way number in the window, so that a guard or a free-way match without the table fails
core reset with locks in every place a core reset while entries exist in both tables and the stash and wait lists are in use, after which every place is free and every set open
==================================== ==========================================================================================================================================================================================================================================================================

The reference also keeps the ways of every A set and B set and the stash
entries one by one, so that it names the place of each new lock, lowest free
way or entry included. The testbench compares that place with the one that
stage 5 chooses (``free_place`` in a cycle with ``take_place``), because a
decision does not say where the lock is and a lock in the wrong place may
only show much later. Five directed cases run after the core reset case
and before the starvation case. ``+only=forwarding`` runs the first two
alone, and ``+only=guard``, ``+only=order`` and ``+only=room`` each of the
others. Each case checks that its requests entered stage 0 at the
spacing that it meant, and prints for each spacing whether it passed.

==================== ==========================================================================================
Case                 Content
==================== ==========================================================================================
B-set forwarding     A set 400 is full and ways 0 to 2 of B set 452 are held by flows of the full A sets 402 to
                     404. Two new flows of A set 400 and B set 452 enter 1 to 6 cycles apart. The first must
                     take way 3 of the B set and the second stash entry 0.
stash forwarding     Both sets of two new flows (A set 402, B set 402) are full and stash entries 3 and 9 are
                     free. Sealed 1 to 6 cycles apart, the first must take entry 3 and the second entry 9. With
                     entry 9 alone free, the first takes it and the second must join the wait list of A set
                     402, from which a freed A way lets it leave by its retry.
guard with the table Flow X holds way 0 of A set 450 and flow Y way 0 of B set 450. X parks a vector, or a
                     release of X hands its lock over, 1 to 6 requests before the release of Y enters. The
                     release of Y must free its way (state 31 in the way block) without a pulse of
                     ``stat_increment[1]``.
placement order      The four flows of A set 460 and B set 461 must take A0, B0, A1 and B1. Only four flows
                     share a pair of sets, so flows of A set 460 with the full B set 400 and flows of B set 461
                     with the full A set 400 then take A2, B2, A3 and B3 in turn, and a ninth flow stash entry
                     0. The nine seals enter 16, 1, 2 and 3 cycles apart.
room                 A set 470 is closed with its head in slice 2, and it is due while the token is out with a
                     retry of A set 480 that the testbench holds back. Slices 0 and 1 take one decision per 8
                     cycles and, for 4,000 cycles, keep sealing flows of A and B sets 200 to 263, which always
                     find a place. When both of their done queues hold 13 decisions, the held retry goes. The
                     wake request of A set 470 must then enter while neither slice 0 nor slice 1 has room.
==================== ==========================================================================================

In every phase a release must enter stage 0 within 430 cycles of reaching the
head register (Requests), and the testbench reports the longest wait there and
the longest retry round trip ``R``, from the entry of a wake request to the
decision of its retry, leaving out the retry that the room case holds back.
Its slices answer a retry 10 to 40 cycles after the decision arrives, so its
``R`` is longer than the 20 to 26 cycles of Wait bound.

On commit 204d9fb (``make lock-test``) the three seeds pass, and
``lock-starve-planted`` still catches the previous rule. The room figures are
those of the room case, the last two columns those of the whole run:

==== ======= ======= ============ =========== ========= ====== ============ =========== ============
Seed Places  Room    Done queues  Longest     Releases  Seals  Longest      Longest     Longest
     checked seals   of slices 0  release     over 64   held   ``R`` in the release     ``R``
                     and 1 at the wait        cycles           room case    wait        (cycles)
                     wake request (cycles)                     (cycles)     (cycles)
==== ======= ======= ============ =========== ========= ====== ============ =========== ============
1    6,078   1,052   12 and 14    114         23        23     28           114         188
2    5,882   1,094   14 and 13    114         24        24     27           114         154
3    5,928   1,067   14 and 12    114         24        24     25           114         142
==== ======= ======= ============ =========== ========= ====== ============ =========== ============

Each release that waits more than 64 cycles holds the seals once and then
enters about 50 cycles later, far inside the bound of 430 cycles, because
only two slices are slow. The longest ``R`` of the run comes from the random
phases, in which decision credits are held back for 100 cycles at a time.
With these cases a seed takes about two minutes.

Each directed case was seen to fail on seed 1 of commit 204d9fb with a fault
planted in a copy of ``rtl/lock_table.v`` and the case run alone, for example
the room case with:

.. code-block:: sh

   mkdir -p build/lock/fault
   sed -e 's/!token_valid && wake_room && !clearing/!token_valid \&\& \&done_room \&\& !clearing/' \
       -e 's/(due_head_valid && !token_valid && wake_room)/(due_head_valid \&\& !token_valid \&\& \&done_room)/' \
       rtl/lock_table.v > build/lock/fault/lock_table.v
   make lock-test LOCK_BUILD=build/lock/fault LOCK_SEEDS=1 LOCK_ORGANIZATION=+only=room \
     LOCK_RTL="build/lock/fault/lock_table.v rtl/lock_buffer.v rtl/dispatch_fifo.v rtl/lib/read_collision_check.v"

=========================== ========================================================== ==========================================================
Fault                       Change in the copy                                         Failure
=========================== ========================================================== ==========================================================
B free-way forwarding off   stage 4 takes no way of the B set from D2 to D6            B-set forwarding, 2 cycles apart (cycle 1,281): the second
                            (``w < 4 &&`` added to the condition of                    flow takes way 3 of B set 452 again instead of stash entry
                            ``r_taken_found``)                                         0. 3 to 5 cycles apart fail too, and then the read
                                                                                       collision check of way 3 of table B stops the run.
stash forwarding off        stage 4 merges no D2 into the free stash entries and       stash forwarding, 1 and 2 cycles apart (cycle 2,140): the
                            stage 5 no D1                                              second flow takes entry 3 again instead of entry 9.
guard without the table     stage 2 guards a way when D4 to D6 wrote the same way      guard with the table, X parking 4 to 6 requests ahead
                            number at the same set number in either table              (cycle 1,365): the release of Y pulses ``stat_increment[1]``
                                                                                       and leaves way 0 of B set 450 in state 30.
placement in the fuller set stage 4 and the lock table's own placement check take      the background fill (cycle 627), then the placement order
                            the A set when it has no more free ways than the B set,    16 cycles apart (cycle 979), where the second flow takes A1
                            or the B set none                                          instead of B0.
wake room in every queue    ``wake_go`` and the choice of stage 0 take ``&done_room``  room (cycle 1,957): the wake request enters only once
                            in place of ``wake_room``                                  slices 0 and 1 have room (9 and 4 entries). The unchanged
                                                                                       RTL lets it in at cycle 1,881 with 12 and 14.
seals never held            ``seals_held`` stays 0                                     room (cycle 2,621): a release enters 938 cycles after it
                                                                                       reached the head register, and three more exceed 430.
=========================== ========================================================== ==========================================================

In every case the first failure is the one given, and the later spacings
of the same run can fail as its consequence (with the guard fault, the
hand-overs 1 to 4 requests ahead fail after the parks). The guard fault
leaves D2 and D3 guarded, so the parks 1 to 3 requests ahead pass. The
placement fault keeps the rule of the lock table for a D1 of the same set,
so the lock table's own check stops the round 1 cycle apart. The
forwarding faults were not planted for D1 of the B set.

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

``model/lock_pipeline.m`` models the seven-stage lock table of release 2.1
cycle by cycle: table A, table B, the stash and the wait lists of the A sets.
Each rule is one core cycle in which one request or none enters stage 0: a
seal, a release, a wake request or a retry. In each cycle stage 5 decides on
the registers as they stood at the start of the cycle, the reads happen
before the cycle's writes, stage 6 writes, and the history and stages shift.
The model holds every table of the design: the ways of both tables, the
stash, the set word of each A set (``waiting``, ``due``, the wait list's
``head`` and ``tail``), the link memory that parked lists and wait lists
share, the due queue and the retry token. Every decision carries the state of
its flow with the place of its entry (a way of table A, a way of table B or a
stash entry) and the state of its A set, each with the link of its list's
head where it knows it. Stages 4 and 5 take both states, and the free places,
from D2 to D6 and from D1.

Stage 0 reads the ways of the flow's A set and B set. Stage 1 compares the
stash with the flow registered by stage 0 and reads the set word from LUT
RAM, so both see the writes of D6 and older. The model keeps each read as a
flag that a later write of the same way, stash entry or set word clears, and
while the flag is set the read equals the table. A read that a write of the
same cycle meets, or that a later decision has made stale, is therefore
undefined. A link read that the same cycle writes is undefined, and so is
the link of a vector once it has left its list. Using any undefined value
is an error.

The stash is compared in stage 1 against the registered flow, with the same
forwarding and guard as the ways, so that a stash entry written by a
decision in the window is never taken from the stale compare. A way or
stash entry that a guarded decision has written is ignored in the read, and
the guard compares table, set and way, or the stash index. The flow state
then comes from that decision if it is of the same flow. D6 has written
before the stage 1 compare, so the stash needs no guard of D6. It is kept,
so that one guard serves every place.

The model uses the read guards of the RTL by default. They leave out the
youngest decision of each window (D2 for the flow state, D3 for the link
address), because a decision of another flow can only write a place that
the read shows holding the flow after a release of the flow in the window,
and that release, like every decision of the same flow, is forwarded by the
flow match. In the model D2 writes after stage 4 has resolved and D3 after
stage 3 has read the link, so a read that these guards leave open is still
fresh there. The former windows of the model stay as a setting
(``lock_former_guards``):

================================ ================================== ====================== ======================
Read                             Forwarded from                     Guarded (RTL, default) Guarded (former model)
================================ ================================== ====================== ======================
flow state, ways and stash       D2 to D6 in stage 4, D1 in stage 5 D3 to D6               D2 to D6
head that addresses the link     D3 to D6 in stage 3                D4 to D6               D3 to D6
free ways of the A set and B set D2 to D6 in stage 4, D1 in stage 5 none needed            none needed
free stash entries               D2 in stage 4, D1 in stage 5       none needed            none needed
================================ ================================== ====================== ======================

The free ways come from the stage 0 read wherever no decision of the window
wrote them, in both windows. The RTL reads the stash valid bits in stage 4,
where they hold the writes of D3 and older, and merges D2 there and D1 in
stage 5. The former model took them from the stage 1 compare with D2 to D6
forwarded instead (``STASH_FREE_READ`` 1). Both give the free entries as D1
leaves them.

A guard narrower than the RTL's makes the model keep every read that a later
write meets, as it was, so a stale read can be used and checked. A way
written in the cycle of its stage 0 read is undefined, and so is a stash
entry written in the cycle of its stage 1 compare, because the RTL takes its
fields a cycle after the compare.

In the model flow ``f`` is in A set ``f mod SETS`` and B set
``(f div SETS) mod B_SETS``. With one set in each table every flow shares
both sets, with two A sets and one B set both A sets share the B set, and
with two sets in each table the four combinations are all taken.

The constants set the size and plant the faults:

=================== ====== ====================================================================================================================
Constant            Design Meaning
=================== ====== ====================================================================================================================
``FLOWS``                  flows, the first holding ``VECTORS - FLOWS + 1`` vectors and every other one
``VECTORS``                vectors
``WAYS``            4      ways per set of table A
``SETS``            512    sets of table A, each with its wait list
``B_WAYS``          4      ways per set of table B (0 leaves table B out)
``B_SETS``          512    sets of table B
``STASH``           16     stash entries (0 leaves the stash out)
``HISTORY``         6      decisions kept for forwarding
``FORWARD``         true   forwarding from the history
``FORWARD_B``       true   the free ways of the B set are forwarded from the history
``FORWARD_STASH``   true   the stash is forwarded and guarded like the ways
``GUARD_TABLE``     true   the read guard compares the table as well as set and way
``PLACE_FULLER``    false  a new lock goes to the fuller of two sets that both have a free way
``HEAD_LINK``       true   a release uses the parked list link that the flow state carries
``KEEP_LINK``       true   a seal behind a longer parked list keeps the carried link
``WAIT_LINK``       true   a retry uses the wait list link that the set state carries
``GUARD_READ``      true   places written in the window are never taken from the read
``STATE_GUARD``     3      the flow state read ignores places written by this decision and older, up to D6 (2 for the former model, 7 for none)
``LINK_GUARD``      4      the same for the head read that addresses the link in stage 3 (3 for the former model, 7 for none)
``STASH_FREE_READ`` 4      the stage whose stash valid bits give the free entries, 4 with D2 merged or 1 with D2 to D6 forwarded
``STALL``           true   a release waits while a release of its flow is in stages 1 to 6
``CLOSED_PARK``     0      in a closed set a seal never parks (0), parks when its flow holds no marked way of table A (1, the previous rule) or whenever its flow holds a lock (2)
``TOKEN_SET``       true   a freed way makes its closed set due unless the token is held for that set, not whenever the token is out
``TOKEN_TO_RETRY``  true   the token is freed at the retry's decision, not at the wake request's
``RELEASE_DUE``     true   a freed way of table A makes its closed set due
``RETRY_STAYS``     true   a retry without a place stays the head, instead of going to the tail
``PASS_CHECK``      true   the passes of waiting vectors are checked
``DRAIN_CHECK``            the liveness properties are checked
=================== ====== ====================================================================================================================

Where the chapter leaves a choice open, the model takes the one below, and
the RTL must do the same:

* The token is held for its set from the entry of the wake request to the
  decision of the retry. A release that frees a way in a closed set compares
  the set with the token's set, not the set's head with the token's vector,
  because from the wake request's entry to its decision the token names no
  vector, and a vector left over from an earlier retry could match.
* Only a way of table A that frees makes its closed set due. A freed way of
  table B or stash entry makes no set due, and the model shows that no
  waiting vector is lost by that (the liveness properties of
  ``lock_wait_drain`` and ``lock_wait_stash``).
* Marks exist only for the previous rule (``CLOSED_PARK`` 1). A retry that
  takes a way of table A marks it, and the marks are cleared when the set
  opens. A flow whose lock is in table B or the stash has no mark.
* A retry enters in any cycle after its wake request was decided, and any
  request may enter in any cycle. This covers every round trip through a
  slice and every order that the priority of stage 0 allows.

A ghost records for every vector whether it is idle, sealing, parked, holding
or releasing, waiting in its set's list, or has its retry sent or in the
pipeline, and it records the holder and the seal order of each flow and the
retries of each waiting vector. The tables "as D1 leaves them" below are the
tables with the write of D1, which lands in the cycle of the decision, taken
as done. The checks are:

=================== ============================================================================
Checked             Property
=================== ============================================================================
every decision      at most one vector of a flow holds the lock, and the lock passes in seal order
every decision      a vector parks or takes a place only when every older vector of its flow holds the lock or is parked, which is seal order across the wait list
every decision      a retry is the token's vector and the head of its wait list, its set is not due, and a wake request finds a waiting vector at the head
every decision      no waiting vector gets a third retry
every decision      a lock of an A set goes to another vector only while every vector waiting in the set has a pass left, and spends one; a vector starts with one pass for each vector of its A set parked or waiting ahead of it when it joins
every decision      a release finds a lock, and the due queue never holds a set twice or overflows
every decision      the flow state that the decision uses (lock held, place, parked list) equals the tables as D1 leaves them
every decision      a new lock goes where the placement rule puts it on the tables as D1 leaves them, and a seal waits only when its A set, its B set and the stash are full there, so a freed place is taken again
every write         a new entry is written only into a free place and only for a flow without an entry, and every other write of an entry is to its own flow's entry, so an entry never moves
every state         at most one holder per flow, and at most one entry per flow
every state         an entry exists in exactly one place while its flow holds the lock and in none otherwise (with D1's write taken as done), and it lies in its flow's A set, its flow's B set or the stash
empty pipeline      no seal is dropped: every vector is idle, holding, parked, waiting or has its retry sent
empty pipeline      each parked list and each wait list links exactly its vectors from head to tail
empty pipeline      no vector is parked behind a free lock
empty pipeline      a set is due exactly when it is in the due queue, and a held token belongs to the head of its set's wait list
empty pipeline      a closed A set with a free way of table A is due or its head has its retry
liveness            from every state the table can drain with every vector idle
liveness            from every state each waiting vector can take its lock or park
=================== ============================================================================

Liveness here means that a state with the property can be reached from every
state. It does not mean that every schedule reaches one. The wait bound is
therefore checked as the count of passes above, which holds on every
schedule, and ``lock_bad_unbounded_wait`` shows that the previous rule breaks
it. A release may enter in the cycle after its vector got the lock, which
is sooner than the arbiter can send one.

To keep states few, the model drops the link writes and the due push from a
decision once it has written, clears every decision of the history that no
request in the pipeline can still look at, and empties stage 6 once it has
written. None of these is read again, so they only merge states.

Run a configuration with ``make build/model/<name>.ok``, or all of them with
``make model``. The configurations are lines of ``model/configurations.txt``.
A configuration has one set in each table with one way each, one stash
entry and two flows of 2 and 1 vectors, unless its settings say otherwise.
Where the settings give the places, A, B and S are the ways of the A set
and the B set and the stash entries, and a place not named is left out. The
flows are listed with their vectors, and only the configurations marked
liveness check the liveness properties.

======================= ================================================ ======== ========== ===== ===========================================
Configuration           Settings                                         Expected States     Time  Result
======================= ================================================ ======== ========== ===== ===========================================
lock_wait_drain         A 1, B 1, 3 flows of 1, liveness                 pass     140,020    7 s   pass
lock_wait_stash         A 1, S 1, 3 flows of 1, liveness                 pass     132,691    6 s   pass
lock_seven_stage        A 1, B 1, S 1, 2 flows of 3 and 1, liveness      pass     295,806    24 s  pass
lock_seven_stage_drain  A 1, B 1, S 1, 1 flow of 3, liveness             pass     5,708      0 s   pass
lock_seven_stage_long   A 1, B 1, S 1, 1 flow of 4, liveness             pass     60,376     6 s   pass
lock_seven_stage_ways   A 2, B 2, S 1, 3 flows of 1, liveness            pass     106,291    9 s   pass
lock_stash_two          A 1, S 2, 3 flows of 1, liveness                 pass     92,566     6 s   pass
lock_wait_parked        A 1, B 1, 3 flows of 2, 1 and 1                  pass     3,011,773  54 s  pass
lock_wait_ways          A 2, B 1, 4 flows of 1, 30 cycles                pass     5,583,380  95 s  pass
lock_wait_two_sets      2 A sets of 1 way sharing B 1, 4 flows of 1      pass     5,097,255  96 s  pass
lock_three_hold         A 1, B 1, S 1, 4 flows of 1, 30 cycles           pass     4,580,842  76 s  pass
lock_former_guards      as lock_seven_stage, former guard windows        pass     295,806    25 s  pass
lock_bad_forward        forwarding off                                   fail     271        0 s   new lock placed against the placement rule
lock_bad_history        history of 5                                     fail     283        0 s   undefined way or stash entry read used
lock_bad_head_link      2 flows of 3 and 1, carried parked link ignored  fail     2,928      0 s   undefined parked link used
lock_bad_read_guard     written places taken from reads                  fail     249        0 s   undefined way or stash entry read used
lock_bad_long_link      1 flow of 4, carried link dropped behind a       fail     4,006      0 s   undefined parked link used
                        longer list
lock_bad_wait_link      as lock_wait_parked, carried wait list link      fail     153,542    2 s   undefined wait list link used
                        ignored
lock_bad_closed_park    A 1, 2 flows of 3 and 1, a seal parks in a       fail     213,513    2 s   vector parked ahead of an older waiting
                        closed set whenever its flow holds a lock,                                 vector of its flow
                        passes not checked
lock_bad_unbounded_wait as lock_wait_parked, the previous rule with      fail     43,739     1 s   waiting vector passed more often than the
                        marks                                                                      wait bound allows
lock_bad_retry_order    as lock_wait_parked, a retry without a place     fail     2,640,068  35 s  vector took a way ahead of an older waiting
                        goes to the tail                                                           vector of its flow
lock_bad_token_busy     2 A sets of 1 way, 4 flows of 1, a freed way     fail     130,437    2 s   closed set with a free way neither due nor
                        makes its set due only while no token is out                               with its head's retry
lock_bad_early_token    as lock_wait_parked, token freed at the wake     fail     1,744,425  28 s  retry decided while its set is due
                        request's decision
lock_bad_due            as lock_wait_parked, a freed way never makes its fail     19,693     0 s   closed set with a free way neither due nor
                        closed set due, liveness                                                   with its head's retry
lock_bad_b_forward      A 1, B 1, S 1, 3 flows of 1, free ways of the B  fail     193        0 s   new lock placed against the placement rule
                        set not forwarded
lock_bad_stash_forward  A 1, S 2, 3 flows of 1, stash not forwarded or   fail     167        0 s   undefined way or stash entry read used
                        guarded
lock_bad_table_guard    2 flows of 2 and 1, read guard without the table fail     512        0 s   flow state differs from the tables
lock_bad_fuller_set     A 2, B 2, S 1, 2 flows of 1, new lock in the     fail     68         0 s   new lock placed against the placement rule
                        fuller set
lock_bad_state_guard    flow state read without any guard                fail     533        0 s   undefined way or stash entry read used
lock_bad_link_guard     2 flows of 3 and 1, head read for the link       fail     1,538      0 s   undefined way or stash entry read used
                        without any guard
======================= ================================================ ======== ========== ===== ===========================================

The figures come from ``make build/model/<name>.ok MODEL_THREADS=3`` on commit bbf75b9,
whose model uses the read guards of the RTL, each configuration on three
threads and three configurations at a time. The rows of ``lock_wait_ways``
and ``lock_three_hold`` come from the same command on commit f9f61b2, which
bounds their search. With three threads the state count
and the first error of a failing configuration can change from run to run,
because the threads reach an error in a different order. Every ``lock_*``
configuration was run, the others of ``make model`` were not. The times
include neither Rumur nor the C compiler, which take 20 s to 90 s for each
configuration.

Every configuration gives the result that it gave with the former windows
(commit 87989da). The passing ones keep their state counts, except
``lock_wait_stash``, ``lock_stash_two`` and ``lock_three_hold``, which have 5 %
to 9 % fewer states because their free stash entries are now read in stage 4
(``lock_stash_two`` with ``STASH_FREE_READ`` 1 has the former 101,110 states
again).

The guards were also narrowed beyond the RTL's on the settings of
``lock_seven_stage``, with ``scripts/run_model.sh`` on commit bbf75b9 and three
threads. ``STATE_GUARD`` 4, 5 and 6 and ``LINK_GUARD`` 5 and 6 each pass with
300,714 states, so only the guard of D6 is needed, for the read that the
write of D6 meets in its own cycle. A copy of the model that stops on
every stale read used failed after 1,971 states with both guards at 6,
while a copy that stops on a stale read showing the flow's own entry passed.
This bears out the argument above, but it also means that these settings
cannot tell the RTL's windows from narrower ones. A fault in the guards of
D3 to D5 would pass them, and only the loss of the D6 guard is caught
(``lock_bad_state_guard``, ``lock_bad_link_guard``).

Four flows of one vector are the smallest case in which table A, table B and
the stash are all taken and a fourth seal waits (``lock_three_hold``). Its
full search has 10.9 million states and took 204 s on commit bbf75b9, and
that of ``lock_wait_ways`` has 12.6 million states and took 248 s. On a more
heavily loaded machine both ran past the 300 s limit of ``make model``
(commit 22366e2), so each is now bounded to 30 cycles from reset with the
``--bound`` option of Rumur. Every rule of the model is one cycle at stage 0,
so the bound leaves out every state that is reached only after more than 30
cycles. The bounded runs have 44 % and 42 % of the states. With three threads
the search is not strictly by depth, so a state can be recorded on a longer
path than its shortest one, and the states within the bound and their count
change from run to run (6,151,335 for ``lock_wait_ways`` in a run by hand on
the same settings). Neither configuration checks liveness or a flow with a
second vector.

Both cases lie inside the bound. Copies of the model with an invariant that
is false in the case were run by hand on commit f9f61b2, with the bound and
three threads. For ``lock_three_hold`` the invariant fails when every place
is taken while a seal waits, which it did after a trace of 12 cycles. For
``lock_wait_ways`` it also needs a flow that holds an A way taken with a
retry, and it failed after 27 cycles: four seals, a release, the wake, the
retry of the waiting vector and a new seal of the released flow, which then
waits in the closed set. The same copy without the bound, searched strictly
by depth on one thread, gives 26 cycles as the shortest such trace. What follows these cases is checked only up to the
30th cycle, so the later wake and retry of that waiting seal, and every
longer sequence of releases and seals after it, are left out. The bound was
tried on these two configurations only.

The liveness pass of Rumur is far slower
than its search: ``lock_wait_parked`` with the liveness properties still had
6.0 million of its 7.3 million liveness constraints open after about 200 s and
was stopped. The configurations with liveness therefore stay below about
300,000 states, and each leaves out a part of the organization:

* ``lock_wait_drain`` and ``lock_wait_stash`` are the smallest cases in which a
  seal waits, with table B or with the stash, but not both. A waiting flow
  has one vector, so no flow waits behind its own lock.
* ``lock_seven_stage`` has every place and a flow of three vectors that parks
  and hands over in any of them, but no seal waits.
* ``lock_seven_stage_ways`` has two ways in each table, so a new lock meets
  sets with different numbers of free ways, and ``lock_stash_two`` has two
  stash entries, so it chooses the lowest free one. No seal waits in either.
* ``lock_seven_stage_drain`` and ``lock_seven_stage_long`` have one flow,
  which always takes way 0 of table A.

The configurations without liveness put the wait list behind the new places:
``lock_wait_parked`` a flow whose second vector waits behind its own lock and
parks at its retry, ``lock_wait_ways`` a closed A set of two ways in which one
way is held by a flow that took it with a retry, and ``lock_wait_two_sets``
two A sets that share one B set. Each of them leaves out the stash, because
with a stash entry a seal waits only with one more flow, which takes them
past five minutes. No configuration has more than two sets in a table,
two ways in a set or two stash entries, two B sets, or flows spread over the
sets by the hashes of the design.

Two more runs of the model of commit 1a09bae were made by hand. A copy
without the check of closed sets, with ``RELEASE_DUE`` false and the
liveness properties, run by ``scripts/run_model.sh`` with
``--deadlock-detection off`` and the settings of ``lock_wait_drain``, violates
both liveness properties after 34,525 states. ``lock_seven_stage`` with
``STALL`` false and without liveness (``scripts/run_model.sh``, 7 s on three
threads) passes with 308,217 states instead of 295,806, so the release stall
still acts in the model but decides nothing.

The planted faults are run where their whole state space is small, because
with three threads Rumur does not search strictly by depth, and a failing
configuration can explore most of its states before it meets the error.
``lock_bad_token_busy`` with table B needs five flows for two closed sets at
once, and with them it failed after 66,736 states in one run and did not
finish in 300 s (12.5 million states) in the next. It now has table A alone,
as have ``lock_bad_closed_park``, whose flow of three vectors needs four
flows with table B (10.2 and 6.1 million states in two runs), and the stash
fault, which has table A and two stash entries. These faults lie in the wait
lists, which table B does not change, or in the stash alone.

None of the passing configurations has given a counterexample on the model
of release 2.1, so the rules of this chapter were not changed by it. The new
bad variants give the cases below, which the unit testbench must cover. Each
is written for the design's four ways and 16 stash entries, with flows whose
A set and B set are the same, and each fails in the model as listed above.

================== ==============================================================================================================
Case               Sequence and expected result
================== ==============================================================================================================
B set forwarding   With the A set full and one free way left in the B set, seal two new flows of these sets two cycles apart. The first takes the last B way, the second the lowest free stash entry. Without forwarding from the B set the second takes the same B way (``lock_bad_b_forward``: seals of flows 1, 0 and 2 in cycles 1, 2 and 3 take A, B and the stash).
Stash forwarding   With both sets full and two stash entries free, seal two new flows of these sets up to five cycles apart. They take the two entries, the lower first. With one entry free the second joins the wait list of its A set (``lock_bad_stash_forward``, without table B: seals of flows 1, 2 and 0 in cycles 1, 2 and 5 take A, stash entry 0 and stash entry 1).
Guard with table   Flow X takes way 0 of A set s and flow Y way 0 of B set s (Y's A set is s too, and its B set s has more free ways). A decision of X that writes its entry, a park or a hand-over, is made within six cycles ahead of Y's release. The release must free Y's B way and must not count a release without an entry (``lock_bad_table_guard``: seals of X, Y and a second vector of X in cycles 1, 2 and 6, releases of X and Y in cycles 9 and 10, and the park of the second vector writes X's way of table A within the window of Y's release).
Less full set      Seal new flows of one empty A set and one empty B set one after another. They take A way 0, B way 0, A way 1, B way 1 and so on, the B set whenever it has more free ways, and the stash after eight (``lock_bad_fuller_set``: with two ways, seals in cycles 3 and 5, the second flow must take B way 0).
================== ==============================================================================================================

The model leaves out the interface registers and buffers, the retry
register, the priority and round-robin of stage 0 (any order is possible),
the done queues and the room rule, the slices and their lock request queues,
and the hashing of flows into sets, so neither hash, the tag of a way nor the
flow that table B rebuilds from set and tag is checked. A stash entry holds
the flow as a way does. The link memory is modelled as block RAM, in which a
link written in the cycle of its read reads as undefined, while the links
that release 2.1 keeps in LUT RAM return the old data, so the model is
stricter there. A release enters only while a vector of its flow holds the
lock. The due queue holds ``SETS`` entries, so it never wraps.
