Lock table
==========

The lock table keeps the lock of every atomic flow. It holds one entry per flow
that holds a lock, ``{valid, flow[19:0], parked, head[12:0], tail[12:0]}``
(48 bits), in 512 sets of 2 ways with set
``flow[8:0] ^ flow[17:9] ^ flow[19:18]``. A vector is named by
``{slice[1:0], slot[10:0]}``. The parked vectors of a flow form a list from
``head`` to ``tail`` through a link memory indexed by vector. An entry exists
exactly while its flow holds the lock, and ``parked`` tells whether the list is
used. Seals from the four slices and releases from the dispatch arbiter pass
through one pipeline, and every decision goes back to the vector's slice on
``done``. The ports are listed in the chapter Unit interfaces.

Interfaces
----------

Every interface of the lock table is registered at both ends. The lock table
captures ``seal_valid``, ``seal_flow``, ``seal_slot``, ``release_valid``,
``release_flow`` and ``done_ready`` in flip-flops before any logic, and drives
``seal_ready``, ``release_ready``, ``done_valid``, ``done_slot`` and
``done_drop`` straight from flip-flops.

A transfer takes place in a cycle in which valid and ready are both high at
the ports. Each end learns of it one cycle later, from its captured copy of the
other end's signal and its own registered one. Because a sender may see its
ready only one cycle late, the lock table never raises a ready, or a
``done_valid``, in two cycles in a row. A sender that holds its valid and data
until it sees the transfer therefore never sends one request twice, and a
receiver whose ready comes from a flip-flop never takes one decision twice.

==================== ================================================================================
Register             Use
==================== ================================================================================
capture              every input, loaded in every cycle
hold                 one request per slice and one release, loaded from the capture registers when a transfer took place
``seal_ready[s]``    high for one cycle after a cycle in which it was low, no transfer was taken into hold ``s`` and hold ``s`` ended empty
``release_ready``    the same rule for the release hold
done output          the head of the slice's done queue, shown on ``done_valid`` for one cycle and again after a free cycle until it was taken
==================== ================================================================================

A request passes the capture register and its hold before it enters stage 0,
so it enters two cycles after its transfer at the earliest. A source can send
one request every three cycles, which is about 31 million per second for each
slice and for the arbiter. A decision appears on ``done`` two cycles after the
cycle in which stage 4 makes it, and each slice can take one every two cycles.
A seal therefore gets its ``done`` three cycles later than with ports that
lead straight into stage 0.

Requests
--------

One request enters stage 0 per cycle, from the hold registers. A release
enters whenever its hold is full, unless a release of the same flow is in
stages 1 to 4, in which case it waits. Otherwise a seal enters, taken
round-robin over the slices with a full hold. The seal order of a flow is the
order in which its seals enter stage 0.

A request enters only when every slice's done queue has at least five of its
16 entries free. A request that enters stage 0 in cycle t writes its decision
into the queue at the end of cycle t + 4, so the count seen in cycle t misses
at most the four requests ahead of it, and with its own decision five entries
are needed. The capture and hold registers come before stage 0 and the done
output register after the queue, so neither adds a cycle between the check and
the write, and the figure stays at five.

During the 512 cycles after reset, in which the sets are cleared, no request
enters. The hold registers and ready outputs work as usual in that time.

Stages
------

===== ================================================== ==========================================
Stage Reads                                              Work
===== ================================================== ==========================================
0     entry set of the request's flow                    request taken from its hold
1     entry data                                         flow compared with the ways in pairs of bits
2     link of the parked head found in stage 1           hit and way, head selected
3     link data                                          registered, flow and set compared with H1 to H3
4     history H1 to H4                                   forwarding, decision, writes, history entry
===== ================================================== ==========================================

Forwarding
----------

At stage 4 the request takes, from the youngest of H1 to H4 that committed a
request of the same flow, whether the flow holds the lock, ``parked``,
``head``, ``tail`` and the way. Without such an entry it uses its stage 1 read.
The link of the head comes from the youngest of H1 to H4 that wrote the link
of that vector, otherwise from the stage 3 read, which was made at the head
seen in stage 1. Free ways for a new entry come from the stage 1 valid bits,
replaced per way by the youngest H1 to H4 write of the same set and way.

Where both sides are known a cycle early, the comparisons are made then. The
flow and set of a request in stage 3 are compared with the request ahead of it
and with H1 to H3, and the link of every head that stage 4 may choose is found
side by side with the choice of the head.

A link read in the cycle in which the same link is written returns undefined
data, because the link memory has no bypass. That write is H2 at the decision,
so forwarding always replaces it. The set memory keeps the old data in that
case, because Yosys builds a bypass for its byte-enable writes.

Decision
--------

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

Each ``done`` goes to the queue of the vector's slice and leaves in order. The
release stall covers a release that follows a release of the same flow, which
would need the link of a head that the first release has only just chosen and
that neither request read. In the whole design only the holder's release can
arrive, and the next holder exists only once the first release is decided, so
the stall never acts on normal traffic.

Memories
--------

================ ==================== ======== ==============================================
Memory           Size                 DP16KD   Contents
================ ==================== ======== ==============================================
sets             512 x 108            3        two 48-bit ways, each in six 9-bit bytes
parked links     5,120 x 13           5        next parked vector of each vector
done queues      4 x 16 x 12          0        LUT RAM
================ ==================== ======== ==============================================

A commit writes its own way alone through the byte enables. The link of vector
``{slice, slot}`` is kept at ``{slot[10:8], slice, slot[7:0]}``. Because a
slice has 1,280 slots, ``slot[10:8]`` never exceeds 4, so the links of the four
slices fill addresses 0 to 5119 and the address needs no adder.

Timing and size
---------------

Out of context, with the heap placer and seed 1
(``make build/ooc/lock_table/report.json``, then ``scripts/timing_summary.py``):

=================================== ========== ============ ====== ========
RTL                                 Core clock Logic cells  FF     DP16KD
=================================== ========== ============ ====== ========
ports straight into stage 0         110.3 MHz  2,148        895    8
registered interfaces               111.9 MHz  2,043        1,206  8
=================================== ========== ============ ====== ========

The first line is commit 0e22992, the second commit 8afd358. The
target is 125 MHz. The registered interfaces added 311 flip-flops. Logic cells
fell even so, because the link address lost its adder and the link memory its
collision bypass. Small changes move the result by several MHz (a variant with
the set hashed in the hold registers reached 104.9 MHz). The worst path
runs from the history registers through the link comparisons of stage 4, the
choice of the head and the new entry into the write data of the set memory
(2.19 ns logic, 6.74 ns routing). Stage 4 cannot be shortened without moving
work to other stages, which changes what they read, so the proposal below
splits it.

Proposed seven-stage pipeline
-----------------------------

This section describes a change of the pipeline and of the set memory that
has been modelled (see Pipeline model) and is not yet built. It splits the
decision from the writes, as the slice pipeline does, and moves the link read
behind the first forwarding step.

Stages
~~~~~~

===== ============================================= ==================================================
Stage Reads                                         Work
===== ============================================= ==================================================
0     both way blocks of the request's set          request taken from its hold
1     way data                                      tags compared in pairs of bits, head and tail decoded
2                                                   hit and way selected, flow and set compared with the decisions ahead
3     link at the head from D3 to D6, else the read head of the flow from the youngest of D3 to D6, else from the read
4     link data                                     state and free ways from the youngest of D2 to D6, else from the read
5     D1                                            D1 merged, decision, link of the new head chosen
6                                                   set and link writes, ``done`` into the queue
===== ============================================= ==================================================

D1 is the decision of the previous cycle, which is applied in stage 6 in the
same cycle in which the next request is decided. A request reads its set six
cycles before its own writes, so the decisions D1 to D6 hold every write that
its read can miss, and a release that follows a release of its flow must now
wait while that release is in any of stages 1 to 6.

Forwarding
~~~~~~~~~~

Each decision carries the state of its flow, ``held``, ``parked``, ``head``,
``tail``, the way and, where it is known, the link of ``head``. A seal that
parks behind a single parked vector knows that link, because it writes it. A
seal that parks behind a longer list keeps the link that its own state
carried, and a release that hands the lock on does not know the link of its
new head. At stage 5 the link of the head is taken from D1 if D1 is of the same
flow and knows it, else from the state resolved in stage 4 if that knows it,
else from the stage 3 read. Only seals of the flow write its links, and any
such write in the window is a decision of the same flow that knows the link,
so no forwarding by link address is needed.

The head used in stage 3 comes from D3 to D6, which are all in the history at
that time. D1 and D2 cannot change the head of a flow that a release needs,
because no release of the flow is in the window and a seal changes the head
only when it parks first, which leaves ``head`` equal to ``tail``.

A way that a decision from D2 to D6 has written is never taken from the read,
because its read can coincide with that write. The flow of the request cannot
be in such a way unless that decision is of the same flow, and then the
decision supplies the state.

Set memory
~~~~~~~~~~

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
both of them and 5 bits carry ``valid``, ``parked`` and 6 bits of the two
vectors. The tag needs 11 bits because ``flow[8:0]`` follows from the set and
``flow[19:9]``.

Block RAM
~~~~~~~~~

The sets then take 2 DP16KD and the links stay at 5, so the lock table uses 7
against a budget of 6. The two memories need 1,024 x 36 = 36,864 bits and
5,120 x 13 = 66,560 bits, 103,424 bits in all, and six blocks hold 110,592
bits only when every block is used at its full 9, 18 or 36-bit width. The sets
fill their two blocks exactly. The links would need four blocks, 4,096 words
of 18 bits, which can hold them only with five links packed in every 72 bits.
A seal then writes 13 bits inside a word that no byte enable covers, so it must
read the word of its tail first. When that tail comes from the window, only the
seal that parked it could have read its word, so every seal would read both its
own word and its tail's word. With the write, that is three accesses per cycle
on blocks with two ports. With 5 link blocks the lock table needs 7 DP16KD, and
reaching 6 needs a pipeline with a read-modify-write of packed links that has
not been worked out.

Requests
~~~~~~~~

A request that enters in cycle t writes its decision into its slice's done
queue at the end of cycle t + 6. The count seen at entry misses the six
requests ahead, so a request enters only when every done queue has at least
seven free entries (at most 9 of 16 used). If the done queues move into the
slices, the lock table sees each queue's count through the slice's count
register and its own capture register, and the decision reaches the queue
through the done output register and the slice's capture register. That adds
three cycles, and a request then needs ten free entries (eight with the
five-stage pipeline).

Changes to the RTL
~~~~~~~~~~~~~~~~~~

* the set memory as two way blocks with the encoding above and no collision
  bypass, the hit taken from the 11-bit tag
* stages 3 to 6 as in the table, with D1 to D6 replacing H1 to H4
* the link read moved from stage 2 to stage 3, at the head resolved there
* the link of the head carried in each decision, and the link comparisons of
  stage 4 removed
* the release stall extended to stages 1 to 6 and the done queue rule to
  seven free entries

Pipeline model
--------------

``model/lock_pipeline.m`` models the lock table cycle by cycle, either as
built (``SPLIT`` false, five stages, history of 4) or as proposed (``SPLIT``
true, seven stages, history of 6). Each rule is one core cycle in which one
request or none enters stage 0. In each cycle the decision stage works on the
registers as they stood at the start of the cycle, the reads happen before the
cycle's writes, the apply stage writes, and the history and stages shift. A
read of an address written in the same cycle is undefined, for the links in
both pipelines and for the written way in the proposed one. The five-stage
set memory keeps the old data, because its writes and reads are bypassed.
Using any undefined value is an error.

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

The model leaves out the interface registers, the round-robin among slices
(any order is possible), the done queues and the room rule, and the hashing
of flows into sets. All flows share one set. A release enters only while a
vector of its flow holds the lock, so two releases of one flow are never in
the pipeline together and the release stall (``STALL``) is never exercised.
The same holds in the design, where only the holder's release can arrive.

Run a configuration with ``make build/model/<name>.ok``, or all of them with
``make model``. The configurations are lines of ``model/configurations.txt``.

====================== ======================================== ======== ============ ======== =================================
Configuration          Settings                                 Expected States       Time     Result
====================== ======================================== ======== ============ ======== =================================
lock_five_stage        as built, 2 flows, 4 vectors, 1 way      pass     1,239,069    17 s     pass
lock_seven_stage       proposed, 2 flows, 4 vectors, 1 way      pass     6,224,734    93 s     pass
lock_seven_stage_drain proposed, 1 flow, 3 vectors, liveness    pass     397,093      18 s     pass
lock_seven_stage_ways  proposed, 3 flows, 4 vectors, 2 ways     pass     1,667,701    33 s     pass
lock_five_bad_forward  as built, forwarding off                 fail     370          0 s      two holders of one flow
lock_bad_forward       proposed, forwarding off                 fail     112          0 s      two holders of one flow
lock_bad_history       proposed, history of 5                   fail     1,478        0 s      undefined entry read used
lock_bad_head_link     proposed, carried link ignored           fail     4,895        0 s      undefined parked link used
lock_bad_read_guard    proposed, written ways taken from reads  fail     7,853        0 s      undefined entry read used
====================== ======================================== ======== ============ ======== =================================

The figures come from ``make build/model/<name>.ok`` on the committed model,
with wall clock times for two threads. ``make model`` runs these lines with
every other model, and all 25 configurations gave their expected result. The
liveness proof is left out of the larger configurations, because with 4
vectors it did not finish in five minutes. With two threads the first error
found can differ from run to run (an earlier run of ``lock_five_bad_forward``
stopped at the invariant that an entry matches the holder).
