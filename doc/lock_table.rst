Lock table
==========

The lock table keeps the lock of every atomic flow. It holds one entry for
each flow that holds a lock, in 512 sets of 2 ways with set
``flow[8:0] ^ flow[17:9] ^ flow[19:18]``. A vector is named by
``{slice[1:0], slot[10:0]}``. The vectors parked behind a lock form a list
from ``head`` to ``tail`` through a link memory indexed by vector. An entry
exists exactly while its flow holds the lock. Seals from the four slices and
releases from the dispatch arbiter pass through one seven-stage pipeline, and
every decision goes back to the vector's slice on ``done``. The ports are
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
``seal_valid[s]``           slice s    the seal leaves the buffer of slice ``s``, for stage 0 or the head register
``release_valid``           arbiter    the release leaves the buffer for the head register
``done_valid[s]``           lock table slice ``s`` takes the decision (``done_credit[s]``)
=========================== ========== ===================================================================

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

Requests
--------

One request enters stage 0 per cycle. The release at the head goes first,
unless a release of its flow is in stages 1 to 6, in which case it waits.
Otherwise a seal enters, taken round-robin over the slices that offer one. The
seal order of a flow is the order in which its seals enter stage 0.

The stall of a release is worked out when the release enters the head
register. Its flow is compared there with the releases in stages 0 to 5, and
the matches move with the pipeline while the release waits. No other release
can enter meanwhile, because the arbiter is the only source.

A seal enters only when the done queue of its slice has at least seven of its
16 entries free, and a release, which may hand the lock to any slice, only
when every done queue has. The room is registered, so it reflects the queue
counts of the cycle before. A request that enters stage 0 in cycle t writes
its decision at the end of cycle t + 5. The count of cycle t - 1 can miss the
decisions of the six requests in stages 0 to 5 in that cycle, and with the
request's own decision seven entries are needed. The capture and output
registers lie outside this window, so they add nothing to it. A slice that is
slow to take its decisions therefore holds up releases but not the seals of
the other slices.

During the 512 cycles after reset, in which both way blocks are cleared, no
request enters. The buffers and credits work as usual in that time.

Stages
------

===== ============================================ ==========================================================
Stage Reads                                        Work
===== ============================================ ==========================================================
0     both way blocks of the request's set         request chosen
1     way data                                     tags compared in pairs of bits
2                                                  states decoded, hit per way, flow and set compared with the decisions ahead
3     link at the head found here                  head of the flow from D3 to D6 of its decision, else from the read
4     link data                                    state and free ways from D2 to D6 of its decision, else from the read
5                                                  D1 merged, decision, ``done`` to the output or the queue
6                                                  set and link writes
===== ============================================ ==========================================================

D1 to D6 are the six decisions made before a request's own, D1 the youngest.
D1 is in stage 6 when the request is decided, so its writes land in the same
cycle. A request reads its set six cycles before its own writes, which is why
D1 to D6 hold every write that its read can miss. The block RAM output arrives
late in stage 1, so only one LUT level follows it there.

Where both sides of a comparison are known a cycle early, it is made then.
The flow and set of a request in stages 2 to 4 are compared with the request
in stage 5, which is D1 of the next cycle, and with the older decisions, and
the matches move on with the request.

Forwarding
----------

Each decision carries the state of its flow (``held``, ``parked``, ``head``,
``tail``, the way) and, where it is known, the link of ``head``. A seal that
parks behind a single parked vector knows that link, because it writes it. A
seal that parks behind a longer list keeps the link that its own state
carried, and a release that hands the lock on does not know the link of its
new head. At stage 5 the link of the head is taken from D1 if D1 is of the same
flow and knows it, else from the state resolved in stage 4 if that knows it,
else from the stage 3 read. Only seals of the flow write its links, and any
such write in the window is a decision of the same flow that knows the link,
so no forwarding by link address is needed.

The head used in stage 3 comes from D3 to D6, which are all decided by then.
D1 and D2 cannot change the head of a flow that a release needs, because no
other release of the flow is in the window and a seal changes the head only
when it parks first, which leaves ``head`` equal to ``tail``.

A way of the same set that a decision from D2 to D6 has written is never taken
from the read, because the read can coincide with that write and return
undefined data. The flow of the request cannot be in such a way unless that
decision is of the same flow, and then the decision supplies the state. The
guard must compare the set as well as the way. A guard on the way alone would
ignore the real entry of the flow after a write to the same way of another
set, and a second entry could then take the lock.

Decision
--------

================================ ================================================================
Case                             Effect at stage 5
================================ ================================================================
seal, flow holds no lock         new entry in the lowest free way, ``done`` with drop 0; with no free way, ``done`` with drop 1 and ``stat_increment[0]``
seal, lock held, nothing parked  ``parked`` set, ``head`` and ``tail`` the vector
seal, lock held, list in use     link of ``tail`` set to the vector, ``tail`` the vector
release, no entry                ``stat_increment[1]``
release, nothing parked          entry freed
release, list in use             ``done`` with handover 1 for ``head``; ``parked`` cleared if ``head`` equals ``tail``, otherwise ``head`` set to the link of ``head``
================================ ================================================================

Each ``done`` goes to the vector's slice and leaves in order. In the whole
design only the holder's release can arrive, and the next holder exists only
once the first release is decided, so the release stall does not act on
normal traffic.

Memories
--------

Each way takes a DP16KD of its own, 512 words of 36 bits, so a write of one way
touches only its own block and a read of the other way in the same cycle is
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
both of them. After a core reset every word of both blocks is written with
state 31. A word of zeros would read as a list parked behind vector 0, so a
seal of a flow with tag 0 would park forever and other flows would find no
free way.

The link of vector ``{slice, slot}`` is kept at ``{slot[10:8], slice,
slot[7:0]}``. Because a slice has 1,280 slots, ``slot[10:8]`` never exceeds 4,
so the links of the four slices fill addresses 0 to 5119 and the address needs
no adder. Neither memory has a collision bypass, because forwarding replaces
every read that can meet a write of its own address.

================ ==================== ======== ==============================================
Memory           Size                 DP16KD   Contents
================ ==================== ======== ==============================================
way blocks       2 x 512 x 36         2        one way each
parked links     5,120 x 13           5        next parked vector of each vector
done queues      4 x 16 x 13          0        LUT RAM
request buffers  5 x 4 x 40           0        LUT RAM
================ ==================== ======== ==============================================

The lock table uses 7 DP16KD against a budget of 6. The two memories need
1,024 x 36 = 36,864 bits and 5,120 x 13 = 66,560 bits, 103,424 bits in all,
and six blocks hold 110,592 bits only when every block is used at its full 9,
18 or 36-bit width. The way blocks fill their two blocks exactly. The links
would need four blocks, 4,096 words of 18 bits, which can hold them only with
five links packed in every 72 bits. A seal then writes 13 bits inside a word
that no byte enable covers, so it must read the word of its tail first. When
that tail comes from the window, only the seal that parked it could have read
its word, so every seal would read both its own word and its tail's word.
With the write, that is three accesses per cycle on blocks with two ports, and
reaching 6 DP16KD needs a read-modify-write of packed links that has not been
worked out.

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
cycle. The specification gives the lock path in its latency budget.

Slice ports
-----------

The slices hold four seal credits and four decision buffers each and are wired
straight to the lock table's credit ports, as is the arbiter's release port. A
seal is a one-cycle pulse from the slice's flip-flops, captured here before any
logic, and ``seal_credit`` returns one credit for each request taken out of
the slice's buffer. A decision is a one-cycle pulse sent against the four
decision credits of its slice, and ``done_credit`` returns one for each
decision that the slice takes from its buffer.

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
commit 88b6d16. The target is 125 MHz. The worst path runs from a done
queue count through the room of its slice and the choice of a seal into the
way block address (1.83 ns logic, 5.36 ns routing). Routing dominates every
near-critical path, and the result moves with small changes: commit e1b52b3,
which sent ``done`` from stage 6, reached 143.5 MHz, and commit cb54a18,
with one room for all slices, 133.8 MHz. An earlier build with the state decoded right behind the
block RAM reached 110.0 MHz, because the DP16KD output without its output
register arrives 4.3 ns after the clock, so stage 1 only compares the tag.

Unit testbench
--------------

``make lock-test`` runs ``sim/lock/lock_table_tb.v`` with Icarus on seeds 1
to 3. Four slices seal 32 vectors each on 16 flows, three of which share a set
so that seals are dropped, and every holder releases its flow within 15
cycles. The testbench applies each request to a reference in the order in
which it enters stage 0 and compares every ``done`` with the reference, slice
by slice. It returns decision credits at full rate, then in bursts with long
pauses, then to one sealing slice at a time, and at the end it checks that
every vector is idle and every flow free. A run fails on any mismatch, on a
done queue above 16 entries, or with fewer than 1,000 seals, 100 handovers or
10 drops.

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

``model/lock_pipeline.m`` models the seven-stage lock table of four-way sets
with wait lists cycle by cycle. Each rule is one core cycle in which one
request or none enters stage 0: a seal, a release, a wake request or a retry.
In each cycle stage 5 decides on the registers as they stood at the start of
the cycle, the reads happen before the cycle's writes, stage 6 writes, and
the history and stages shift. The model holds every table of the design: the
ways and the set word of each set (marks, ``waiting``, ``due``, the wait
list's ``head`` and ``tail``), the link memory that parked lists and wait
lists share, the due queue and the retry token. Every decision carries the
state of its flow and of its set, each with the link of its list's head where
it knows it, and stages 4 and 5 take both states from D2 to D6 and from D1.
A read of a way, a set word or a link that the same cycle writes is
undefined, and so is the link of a vector once it has left its list, which
the model undefines at that decision's write. Using any undefined value is
an error. Stage 4 reads no further back than D6, so the model clears the
oldest history entry each cycle to merge states that differ only there.

The constants set the size and plant the faults:

================== ====== ====================================================================================================================
Constant           Design Meaning
================== ====== ====================================================================================================================
``FLOWS``                 flows, the first holding ``VECTORS - FLOWS + 1`` vectors and every other one
``VECTORS``               vectors
``WAYS``                  ways per set
``SETS``                  sets, flow ``f`` in set ``f mod SETS``
``HISTORY``        6      decisions kept for forwarding
``FORWARD``        true   forwarding from the history
``HEAD_LINK``      true   a release uses the parked list link that the flow state carries
``KEEP_LINK``      true   a seal behind a longer parked list keeps the carried link
``WAIT_LINK``      true   a retry uses the wait list link that the set state carries
``GUARD_READ``     true   ways written in the window are never taken from the read
``STALL``          true   a release waits while a release of its flow is in stages 1 to 6
``CLOSED_PARK``    1      in a closed set a seal parks when its flow holds an unmarked way (1), never (0) or whenever its flow holds a way (2)
``TOKEN_SET``      true   a freed way makes its closed set due unless the token is held for that set, not whenever the token is out
``TOKEN_TO_RETRY`` true   the token is freed at the retry's decision, not at the wake request's
``RELEASE_DUE``    true   a freed way makes its closed set due
``RETRY_STAYS``    true   a retry without a way stays the head, instead of going to the tail
``DRAIN_CHECK``           the liveness properties are checked
================== ====== ====================================================================================================================

Where the chapter leaves a choice open, the model takes the one below, and
the RTL must do the same:

* The token is held for its set from the entry of the wake request to the
  decision of the retry. A release that frees a way in a closed set compares
  the set with the token's set, not the set's head with the token's vector,
  because from the wake request's entry to its decision the token names no
  vector, and a vector left over from an earlier retry could match.
* A mark stays set when its way is freed and is cleared only when the set
  opens. No decision reads the mark of a free way.
* A retry enters in any cycle after its wake request was decided, and any
  request may enter in any cycle. This covers every round trip through a
  slice and every order that the priority of stage 0 allows.

A ghost records for every vector whether it is idle, sealing, parked, holding
or releasing, waiting in its set's list, or has its retry sent or in the
pipeline, and it records the holder and the seal order of each flow and the
retries of each waiting vector. The checks are:

=================== ============================================================================
Checked             Property
=================== ============================================================================
every decision      at most one vector of a flow holds the lock, and the lock passes in seal order
every decision      a vector parks or takes a way only when every older vector of its flow holds the lock or is parked, which is seal order across the wait list
every decision      a retry is the token's vector and the head of its wait list, its set is not due, and a wake request finds a waiting vector at the head
every decision      no waiting vector gets a third retry
every decision      a release finds a lock, and the due queue never holds a set twice or overflows
every state         at most one holder per flow, and at most one entry per flow
empty pipeline      no seal is dropped: every vector is idle, holding, parked, waiting or has its retry sent
empty pipeline      each parked list and each wait list links exactly its vectors from head to tail
empty pipeline      no vector is parked behind a free lock, and an entry exists exactly when its flow has a holder
empty pipeline      a set is due exactly when it is in the due queue, and a held token belongs to the head of its set's wait list
empty pipeline      a closed set with a free way is due or its head has its retry
liveness            from every state the table can drain with every vector idle
liveness            from every state each waiting vector can take its lock or park
=================== ============================================================================

Liveness here means that a state with the property can be reached from every
state. It does not mean that every schedule reaches one, so the model cannot
show the unbounded wait of a seal whose set's holders keep parking (Wait
bound). A release may enter in the cycle after its vector got the lock, which
is sooner than the arbiter can send one.

The model leaves out the interface registers and buffers, the retry register,
the priority and round-robin of stage 0 (any order is possible), the done
queues and the room rule, the slices and their lock request queues, and the
hashing of flows into sets. A release enters only while a vector of its flow
holds the lock. The due queue holds ``SETS`` entries, so it never wraps. The
liveness properties are left out of ``lock_wait_marks`` and
``lock_wait_two_sets``, because their proof does not finish in five minutes
(``lock_wait_two_sets`` with them was stopped at 300 s), and of the planted
faults, which fail on a safety check first. The planted fault of
``lock_bad_due`` was also run once with the check of closed sets removed, to
see the liveness property fail (see below). The release stall still acts in
the model, because the next holder can release while the release that handed
it the lock is in stage 6. It does not act on any
decision, as ``lock_seven_stage`` without it shows (below).

The five-stage pipeline and the drop of a seal in a full set are no longer
part of the design, so the model no longer contains them, and the
configurations ``lock_five_stage`` and ``lock_five_bad_forward`` were
removed. The other configurations keep their names, and their seals now wait
where they were dropped. ``lock_wait_drain`` is the smallest case in which seals
wait. ``lock_seven_stage`` adds the flow whose three vectors wait behind
another flow, where a seal of a flow that holds a marked way must join the
list. ``lock_wait_two_sets`` is the smallest case with two closed sets, one of
which frees a way while the other's head has the token.

Run a configuration with ``make build/model/<name>.ok``, or all of them with
``make model``. The configurations are lines of ``model/configurations.txt``.

====================== ============================================== ======== ========== ===== ===========================================
Configuration          Settings                                       Expected States     Time  Result
====================== ============================================== ======== ========== ===== ===========================================
lock_wait_drain        1 way, 2 flows of 2 and 1 vectors, liveness    pass     101,923    5 s   pass
lock_seven_stage       1 way, 2 flows of 3 and 1 vectors, liveness    pass     1,759,370  166 s pass
lock_seven_stage_drain 1 way, 1 flow of 3 vectors, liveness           pass     12,556     1 s   pass
lock_seven_stage_long  1 way, 1 flow of 4 vectors, liveness           pass     140,757    14 s  pass
lock_seven_stage_ways  2 ways, 3 flows of 1 vector, liveness          pass     917,252    53 s  pass
lock_wait_marks        2 ways, 3 flows of 2, 1 and 1 vectors          pass     18,188,070 195 s pass
lock_wait_two_sets     2 sets of 1 way, 2 flows of 1 vector in each   pass     4,885,352  50 s  pass
lock_bad_forward       forwarding off                                 fail     381        0 s   undefined entry read used
lock_bad_history       history of 5                                   fail     353        0 s   undefined entry read used
lock_bad_head_link     2 flows of 3 and 1 vectors, carried parked     fail     3,379      0 s   undefined parked link used
                       link ignored
lock_bad_read_guard    written ways taken from reads                  fail     488        0 s   undefined entry read used
lock_bad_long_link     1 flow of 4 vectors, carried link dropped      fail     5,753      0 s   undefined parked link used
                       behind a longer list
lock_bad_wait_link     carried wait list link ignored                 fail     11,875     0 s   undefined wait list link used
lock_bad_closed_park   2 flows of 3 and 1 vectors, a seal parks in a  fail     466,693    3 s   vector parked ahead of an older waiting
                       closed set whenever its flow holds a way                                 vector of its flow
lock_bad_retry_order   a retry without a way goes to the tail         fail     66,071     0 s   vector took a way ahead of an older waiting
                                                                                                vector of its flow
lock_bad_token_busy    2 sets as lock_wait_two_sets, a freed way      fail     409,115    4 s   closed set with a free way neither due nor
                       makes its set due only while no token is out                             with its head's retry
lock_bad_early_token   token freed at the wake request's decision     fail     59,580     0 s   retry decided while its set is due
lock_bad_due           a freed way never makes its closed set due,    fail     1,026      0 s   closed set with a free way neither due nor
                       liveness                                                                 with its head's retry
====================== ============================================== ======== ========== ===== ===========================================

Unless its settings say otherwise, a configuration has one set of one way
and two flows of 2 and 1 vectors, and it checks the liveness properties only
where the settings say so. The figures come from
``make build/model/<name>.ok MODEL_THREADS=3`` with the model of commit
a5bfb58, each configuration on three threads. ``lock_wait_drain``,
``lock_wait_marks`` and ``lock_wait_two_sets`` were run again after they got
their names and gave the same state counts. With three threads the state count of a
failing configuration changes from run to run, because the threads reach the
error in a different order. ``make model`` was not run as a whole for this
change.

``lock_bad_token_busy`` fails in this order. Flow 1 takes the way of set 1
and flow 0 that of set 0. A seal of flow 3 finds set 1 full and starts its
wait list. The release of flow 1 frees the way and makes set 1 due. A seal of
flow 2 finds set 0 full and starts its wait list. The wake request of set 1
takes the token. The release of flow 0 frees the way of set 0 but, with the
token out, leaves set 0 not due. The check fails as soon as the pipeline is
empty. Once the retry of flow 3 is decided, the token is free and the due
queue empty, and the head of set 0 waits beside a
free way until a release of set 0, which no flow of set 0 can send.

The liveness properties were seen to fail on ``lock_bad_due`` in a copy of
the model without the check of closed sets, run by ``scripts/run_model.sh``
with ``--deadlock-detection off``: both properties are violated after 13,138
states. With deadlock detection on, as in every configuration, the same copy
stops at a state that no rule leaves. ``lock_seven_stage`` with ``STALL``
false (``scripts/run_model.sh`` with ``STALL=false DRAIN_CHECK=false``, 17 s
on three threads) passes with 1,811,186 states instead of 1,759,370.
