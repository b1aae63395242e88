Dispatch protocol
=================

A sealed vector reaches its worker through three units. The lock table decides
whether an atomic vector may be queued, the dispatch arbiter grants queue heads
to the egress links and keeps one outstanding record per granted vector, and the
worker answers every vector with one release. This chapter gives the rules that
these units follow, how the dispatch arbiter and the lock table implement them,
and what the Murphi models of the message protocol (``model/protocol.m``) and
of weighted selection (``model/dispatch_pipeline.m``) prove about them.

Rules
-----

Seal and lock
~~~~~~~~~~~~~

A parallel or ordered vector joins its destination queue at seal. An atomic
vector first goes to the lock table. It takes its flow's lock if the flow holds
none and joins its queue at once. Otherwise it parks behind the vectors already
parked for the flow, in the order in which the lock table takes the seals. The
queued vector of an atomic flow holds the lock from then on, until its record
is retired or the vector is dropped at the head of a down destination.

Every event that ends a lock holder sends one lock release for its flow to the
lock table: a matched release, a watchdog retirement, the retirement of a
flushed granted vector, and the drop of a queued atomic vector at a down
destination. The lock table hands the lock to the oldest parked vector of the
flow, which then joins its destination queue, or frees the lock if none is
parked. A lock release for a flow without a lock is counted by the lock table
and has no other effect.

Grant and outstanding record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each egress link, the arbiter grants the oldest eligible head among the
sixteen queues of its four destinations (four slices each), by the rule of the
next section. From the second release a link can be set to weighted dispatch
instead (section Weighted dispatch). A head is eligible when its link is up
and takes a vector, its destination has credit, a free record is ready, and
its own queue has no grant whose pop has not yet arrived. Grants to other
queues of the same slice do not hold a head back.

A grant allocates an outstanding record and gives the vector the tag
``{generation, record}``. The generation is the record's previous generation
plus one, modulo 2^21. Free records are reused in first-in, first-out order.
After a core reset the free records are taken in index order, and records
freed after the reset follow in the order in which they were freed.

A record holds, while it is live:

============== ====== ==========================================================
Field          Bits   Use
============== ====== ==========================================================
generation     21     compared with the tag of a release or a flushed vector
live           1      set at the pop of the granted vector, cleared at retirement
destination    4      compared with a release, and the credit to return
atomic         1      whether retirement sends a lock release
flow           20     compared with a release, and the flow of the lock release
stamp          24     time of the pop in ticks, for the watchdog
============== ====== ==========================================================

The slice of a record is not stored, because it is always
``slice_of(flow, destination)``.

Oldest-first grant
~~~~~~~~~~~~~~~~~~

Each queue (slice ``s``, destination ``d``) shows its head through
``head_valid`` and ``head_tick``, the tick in which the vector joined the
queue. The arbiter examines one link per cycle in turn, so each link has a turn
every fourth cycle. A grant that leaves the arbiter in cycle ``G``
(``grant_valid`` high at its outputs) was chosen in the snapshot of cycle
``G - 5``, with all cycles counted at the arbiter's ports:

* The heads are those that ``head_valid`` and ``head_tick`` showed in cycle
  ``G - 5``.
* Head ``a`` is older than head ``b``, or as old, when
  ``(head_tick_b - head_tick_a)`` modulo 2^16 is below 2^15.
* A head is eligible when its queue has no grant whose ``pop_valid`` came
  later than cycle ``G - 6`` and, if ``link_up`` of its link was high in cycle
  ``G - 5``, the ``outstanding`` count of its destination in cycle ``G - 5`` was
  below the ``credit_limit`` of cycle ``G - 6``, which the arbiter registers
  before the comparison.

The winner is the oldest eligible head. Between heads that joined in the same
tick the lower destination wins, then the lower slice. It is granted in cycle
``G - 1`` if its link is up, ``link_take`` is high, the link has not been
granted since ``link_take`` was last low, its destination still has credit and
a free record is ready, or with ``grant_flush`` if its link is down. In both
cases the winner's slice must have had no grant in the seven cycles before, so
grants to one slice are at least eight cycles apart. Otherwise no grant is
issued in this turn and the next turn of the link takes a new snapshot. These conditions
are the same for every head of the link or hold the winner back without
granting another head, so they change no choice. A link that starts to take
is granted from a choice already made.

A vector is overtaken when a grant of its link goes to another head while the
vector was an eligible head in that grant's snapshot that was older, or joined
in the same tick with a lower destination, or in the same tick with the same
destination and a lower slice. The arbiter never overtakes a vector, so every
overtaken vector is an error. A head that becomes eligible
after the snapshot, for example through a returned credit or a vector joining
an empty queue, is compared in the next turn of its link. The rule holds among
heads that joined their queues less than 2^15 ticks (5.6 ms) apart, because
the comparison of join ticks wraps beyond that.

A queue whose grant has not yet been popped still shows the granted vector, so
it is left out until the pop. This never hides an older vector from a grant
with a record. A link takes its next vector only after the last read-out beat
of the one before, and the slice pops a vector before its first beat, so every
queue of the link has had its pop seen by the time the link takes again.

Weighted dispatch
~~~~~~~~~~~~~~~~~

Weighted dispatch is the grant rule of the second release. The RTL of release
1.0 grants oldest-first only and holds none of the registers, state or
counters of this section. Section Weighted selection describes how the
arbiter implements it.

Each egress link has a mode, set in its ``DISPATCH_MODE`` register. In
oldest-first mode, the reset state, the link is granted exactly by the rule of
Oldest-first grant. In weighted mode each destination of the link is either
strict-priority or weighted, by the strict bit of its ``DISPATCH_CLASS``
register, which also holds its weight ``w`` (1 to 255). Strict-priority heads
go before weighted heads, and the weighted destinations share the rest of the
link by a deficit round robin in frame words. A frame of ``n`` members takes
``n + 4`` words (three header words and the CRC word), 36 at most, and the
quantum ``Q`` is 36 words, so every visit of a destination sends at least
one frame.

Eligibility, the snapshot cycles of the heads, credit and queues, and the
conditions that hold a winner back at the grant stage are those of
Oldest-first grant in both modes. Only the choice among the eligible heads of
an up link changes. A down link is drained by flush grants in oldest-first
order in either mode, and these grants change no weighted state.

State
^^^^^

Each link keeps the state below. It changes only with the grants of its own
link, as the table of updates gives.

=============== ============ ======= =========================================================
State           Range        Reset   Meaning
=============== ============ ======= =========================================================
``p``           0 to 3       3       pointer, the position (``dest mod 4``) of the destination being visited
``D[k]``        -35 to 9,180 0       deficit of the destination at position ``k``, in words
``c``           0 to 63      0       strict grants in a row that had a weighted head waiting
=============== ============ ======= =========================================================

The reset pointer of 3 makes the first round start at position 0.

Winner
^^^^^^

In weighted mode, every eligible head of an up link gets a key of three
fields, compared in this order, and the head with the greatest key wins.
Between equal keys the lower destination wins, then the lower slice, as in
release 1.0.

=============== =========================================================================================
Field           Value
=============== =========================================================================================
class rank      1 for a head of a strict-priority destination and 0 for a weighted one, swapped in a guard turn
visit rank      for a weighted head at position ``k``: 4 if ``k = p`` and ``D[p] > 0``, otherwise ``3 - ((k - p - 1) mod 4)``. A strict-priority head has 0
age             the join tick, the older head greater, compared as in Oldest-first grant
=============== =========================================================================================

A guard turn is a turn whose snapshot has ``c >= N``, with ``N`` from the
link's ``DISPATCH_MODE`` register. Outside guard turns, the oldest
strict-priority head therefore wins whenever one is eligible. Otherwise the
destination at the pointer keeps the link while its deficit is above zero and
it has an eligible head. After that the round passes to the next position in
the order ``p + 1``, ``p + 2``, ``p + 3`` whose destination is weighted and has
an eligible head, and comes back to the pointer's own destination last.
Within one destination the oldest head wins. In a guard turn the same choice
is made among the weighted heads first, and a strict-priority head wins only
when no weighted head is eligible.

A weighted grant is a grant to a weighted destination, and a strict grant one
to a strict-priority destination, both with a record and in weighted mode.

Updates
^^^^^^^

========================================================== =========================================================================
Event                                                      Change
========================================================== =========================================================================
weighted grant to position ``v`` with ``v != p``           ``D[p] := min(D[p], 0)``, then ``D[v] := D[v] + Q x w[v]`` and ``p := v``
weighted grant to ``v = p`` with ``D[p] <= 0``             ``D[p] := D[p] + Q x w[p]``
weighted grant to ``v = p`` with ``D[p] > 0``              none
pop of a weighted grant                                    ``D[v] := D[v] - (pop_count + 4)``
strict grant with a weighted head eligible in its snapshot ``c := min(c + 1, 63)``
every other weighted or strict grant                       ``c := 0``
========================================================== =========================================================================

The weight ``w`` of a destination is the one of the grant's snapshot. A turn
without a grant, a flush grant and every grant in oldest-first mode change
nothing. A destination that the pointer leaves therefore gives up a deficit
above zero and keeps a debt, and it gains its quantum again only when the
round comes back to it. A destination that loses its credit while it holds
the pointer keeps its deficit until another weighted destination of the link
is granted.

The charge is the frame's length, from the slice's ``pop_count`` (the member
count) plus four. Only weighted grants are charged. The granted destination
always holds the pointer at its pop, because the pointer moves only with a
grant and the link gets no other grant with a record before that pop.

Every deficit other than ``D[p]`` lies between -35 and 0, and ``D[p]`` between
-35 and 255 x 36 = 9,180. A quantum is added only to a deficit of at most 0,
which it raises to at least 1, and a charge of at most 36 words falls only on
a deficit of at least 1. A deficit is held in 15-bit two's complement, which
covers this range, so no saturation is needed. In simulation the arbiter stops
the testbench if a deficit leaves the range.

Snapshot
^^^^^^^^

A grant that leaves the arbiter in cycle ``G`` is chosen from these values,
with all cycles counted at the arbiter's ports:

* the heads, their eligibility, the credit and ``link_up`` of cycle ``G - 5``,
  as in Oldest-first grant,
* the link's mode and ``N`` and each destination's strict bit, as
  ``dispatch_weighted``, ``dispatch_guard`` and ``dispatch_strict`` showed
  them in cycle ``G - 5``, and each destination's weight as written by the
  last strobe on ``dispatch_weight_write`` in cycle ``G - 5`` or before, or 1
  if none came after the core reset,
* the pointer, the deficits and the guard count of the link after every
  update of every earlier grant of the link and after the charge of every
  earlier weighted grant of the link.

A host write reaches the dispatch ports, the weight write strobe included, in
the cycle in which a page 0x00 write reaches ``credit_limit`` (the chapter
Interface specification gives the cycle).

Two holds are added in weighted mode. Like those of release 1.0 they hold the
winner back and never grant another head.

* A turn that finds the charge of the link's last weighted grant still
  pending gives no grant with a record. The charge is made in the link's
  first slot from the second cycle after the arbiter captures the pop, at
  most five cycles after the capture (section Weighted selection). With the slices' timing the charge has landed before
  the first turn that can grant again, so the hold acts only on a pop later
  than that.
* A turn gives no grant when the up state of its link at the grant stage
  (``link_up`` of cycle ``G - 2``) differs from that of cycle ``G - 5``, so
  that a weighted choice never becomes a flush grant and a flush choice never
  becomes a grant with a record.

A reference model can therefore name the winner of every grant from the ports
alone. It takes the heads and registers of cycle ``G - 5``, keeps the state of
this section for each link, applies the updates in grant order, and takes
each charge from the ``pop_count`` of the first ``pop_valid`` with
``pop_flush`` low of the granted queue after the grant. In weighted mode the
arbiter never grants another head, and the testbench reports every grant that
differs from the model. The rule of overtaking of Oldest-first grant still
applies in oldest-first mode and to flush grants.

Order and locks do not depend on the rule. Every vector of one flow and
destination is in one queue, first in, first out, and an atomic vector reaches
its queue only with its lock, so no class, weight or mode can reorder a key or
break exclusivity.

Credit
~~~~~~

The credit of a destination is its credit limit less its outstanding records,
which are counted from the grant to the retirement (``outstanding`` port, 12
bits per destination). A destination with a credit limit of zero never gets a
grant while its link is up. Lowering a limit below the outstanding count only
withholds grants until enough records are retired. No credit is ever reset,
and a link coming up changes no credit.

Release matching
~~~~~~~~~~~~~~~~

A release matches when the record named by its tag is live and its generation,
destination and flow equal those of the release. A match retires the record.
Every other release is counted as unmatched and dropped, so a duplicated,
late, misrouted or corrupted release changes neither credit nor lock.

Retirement
~~~~~~~~~~

Retiring a record clears it, returns one credit to its destination, appends the
record to the free list and, for an atomic vector, sends one lock release. A
record is retired exactly once by whichever of these comes first:

* a matching release (counted as release matched),
* the watchdog, when the record's age in ticks has reached ``watchdog_ticks``
  (counted as watchdog retirement),
* a flushed tag from the egress link that matches the record by record field and
  generation (counted as granted vector flushed).

A flushed tag that matches no live record is counted as release unmatched,
because the unit's counters have no place of their own for it. It occurs when
the watchdog has already retired the record. A record becomes live at the pop
of its vector, so the slice must pulse ``pop_valid`` before the first read-out
beat. A flushed tag that arrived before the pop would be counted as unmatched,
and the record would wait for the watchdog.

Watchdog
~~~~~~~~

The watchdog visits the records in index order. A visit retires a record when
it is live and its age, ``now - stamp`` modulo 2^24 ticks, has reached
``watchdog_ticks``. The record unit extends ``now_tick`` to a 24-bit time in a
register, which therefore runs one cycle behind ``now_tick`` and carries the
wrap of ``now_tick`` in the same cycle as the low bits. The stamp is that time
in the cycle in which the record unit writes the pop into the record, seven or
more cycles after ``pop_valid`` reaches the arbiter. A ``watchdog_ticks`` of
zero turns the watchdog off.

Visits take the cycles in which the record RAMs are not needed for anything
else. In addition one visit is owed every 8 cycles. An owed visit goes ahead of
every other command, and while it waits for its record to leave the pipeline
or for room in the lock release queue no other command is issued. Every record
is therefore visited at least once in every 16,448 cycles, which is 8 × 2,048
cycles plus 64 for the wait of an owed visit. This holds as long as the lock
table takes the lock releases offered to it, because a full lock release queue
delays the owed visit by the time it takes to drain. The simulation check in
``rtl/dispatch_records.v`` stops the testbench when a record goes longer than
16,448 cycles between two visits.

A live record with the watchdog set to ``W`` ticks is therefore retired:

* never before the first cycle in which the tick count has reached
  ``stamp + W``, and
* at most 16,450 cycles (175.5 µs, less than 1,029 ticks) after that cycle.

A visit compares the age three cycles after it is chosen and retires a cycle
later. Because the time runs one cycle behind, a visit chosen three cycles
before the tick count reaches ``stamp + W`` can still miss, so the next visit
retires the record at most 16,449 cycles after that cycle.

The retirement is the cycle in which the record is written, the credit
returned and the lock release queued. The watchdog retirement counter pulses
one cycle later.

The owed visits take one cycle in eight. This fits beside the highest command
load, three commands per vector (fetch, pop and release) at the 0.27 vectors
per cycle of single-member vectors, which take 0.81 of the cycles. At the full
vector rate of 0.11 vectors per cycle the free cycles alone visit every record
within about 3,100 cycles (33 µs).

Egress link down
~~~~~~~~~~~~~~~~

While a link is down, every head of its four destinations is granted with
``grant_flush`` set, whatever the credit, at most one in each turn of the
link (every four cycles) and one every eight cycles to each slice. Such a
grant allocates no record and takes no credit. When its pop arrives, the arbiter counts a queued vector flushed and sends a lock release if
the vector is atomic. A vector that is handed the lock while its destination is
down is queued and dropped in the same way, so a parked vector of a down
destination never blocks its flow on other destinations.

A granted vector that the egress link discards is reported by its tag on
``link_flush_valid``. The arbiter retires its record at once, which returns the
credit and, for an atomic vector, passes the lock on. This single retirement is
the only one, because a later release or watchdog visit finds the record
retired. Each link has a queue of 16 flushed tags, which is the most that an
egress link can hold.

Core reset
~~~~~~~~~~

A core reset clears every queue, lock, credit count and record state, but not
the generations, which are kept in block RAM. The first record allocated after
the reset is record 0 with its generation before the reset plus one, so a
release of a vector from before the reset never matches a vector after it.

Dispatch arbiter
----------------

The arbiter (``rtl/dispatch_arbiter.v``) contains the grant selection
(``dispatch_select``), the record unit (``dispatch_records``), the read-out
switch (``dispatch_readout_switch``) and small distributed-RAM queues
(``dispatch_fifo`` with a count, ``dispatch_queue`` with empty and full flags
only).

Interfaces
~~~~~~~~~~

Every interface to the slices, the lock table and steering is registered at
both ends. The arbiter captures each input of such an interface in one
register stage before any logic, the same stage for every signal of the
interface, and drives each output straight from a register.

=============================== ========== ============================================================
Interface                       Direction  Registers in the arbiter
=============================== ========== ============================================================
``head_valid``, ``head_tick``   in         one capture stage
``pop_*``                       in         one capture stage, so a pop and the head it changed stay aligned
``readout_*``                   in         one capture stage, then the switch
``grant_*``                     out        output registers
``link_readout_*``              out        output registers of the switch
``release_valid``,              in         one capture stage, then the 16-entry release queue,
``release_data``                           ``release_ready`` from a register
``lock_release_valid``,         out        output registers, ``lock_release_credit`` captured
``lock_release_flow``
=============================== ========== ============================================================

Neither the release input nor the lock release output has a same-cycle
handshake, because each side sees the other's signal a cycle late. Two rules
count the added cycles.

Releases follow steering's push rule (chapter Links, section Registered
outputs). A release is transferred in every cycle in which ``release_valid`` is
high, and steering raises it only if ``release_ready`` was high two cycles
before. The arbiter captures the release and writes it into the release queue
in the next cycle. Its ready is computed a cycle ahead, so up to five releases
can be on their way that the queue count does not show yet, and
``release_ready`` is high only while at least five of the 16 entries are free.
A queue overflow stops the testbench.

Lock releases are sent against credits. The arbiter holds four credits after
reset, one for each entry of the lock table's release buffer. It sends a lock
release as a one-cycle pulse of ``lock_release_valid`` with
``lock_release_flow`` and uses up one credit. The lock table returns a
one-cycle ``lock_release_credit`` pulse when it takes a lock release from its
buffer. The arbiter captures the pulse and may use the credit for a lock
release in the same cycle, ahead of its count. Nothing is offered twice and a
lock release is never dropped. If the lock table takes a lock release in the
cycle after the one in which it was sent and pulses the credit in the cycle
after that, the credit is back four cycles after it was used, so four credits
carry one lock release per cycle. Each further cycle that the lock table
holds a lock release adds one cycle to that loop. The lock table takes the
pulses itself, returning a credit as each lock release leaves its buffer (the
chapter Lock table, section Interfaces).

Grant selection
~~~~~~~~~~~~~~~

One link is examined per cycle, in turn. In the first cycle its sixteen
captured heads are registered with their join ticks and eligibility. The
second cycle reduces the sixteen to four, one for each destination of the
link, and the third cycle reduces the four to one. Each reduction of four
compares all six pairs of join ticks side by side, each by one 16-bit
subtraction, and the entry that wins is the first of the oldest, which is the
result of a tree of pairwise comparisons in which the first of a pair wins a
tie. The
winner's credit and the spacing of its slice are looked up in the third cycle
for each of the four, beside the comparisons, and the winner's are registered
with it. In the fourth cycle its link and the free record are checked and the
winner is granted. Its head needs no second look, because only a grant of its
own link can take it. In simulation the arbiter stops the testbench if a grant
names a queue without a head or a queue already granted.

The grant marks its queue busy before the snapshot of the link's next turn,
four cycles later, so every turn can grant, and a down link is drained at one
flush grant per turn. Grants to one slice are kept eight cycles apart,
because a slice takes a grant ahead of a timeout seal, and a burst of grants
to one slice would hold its timeout seals back. A winner held back by the
spacing waits for its link's next turn, which is four cycles if the slice's
last grant came four to seven cycles before the winner's turn and eight cycles
if it came one to three cycles before.

A grant drives ``grant_valid`` of one slice, ``grant_dest``, ``grant_link``,
``grant_tag``, ``grant_flush`` and, for a grant with a record, ``link_grant``,
all registered. At most one grant is issued per cycle.

After a grant the link is masked until its ``link_take`` has been seen low,
and the granted queue is marked busy until its pop has been captured. A slice
can therefore hold grants of several destinations at once, at most one per
queue, which its 16-entry grant queue takes. The credit of each destination is
counted from the registered grant and compared with its limit a cycle later,
and the winner's comparison is picked a cycle before its grant, to keep the
counters off the grant path. The comparison shows a grant three cycles after
it, and the link's next grant comes four cycles later at the earliest, so the
comparison picked for it is up to date. In simulation the arbiter checks both
lookups at the grant.

Weighted selection
~~~~~~~~~~~~~~~~~~

Weighted dispatch keeps the grant selection of one link per cycle. A grant
that leaves in cycle ``G`` passes these stages:

========= ====================================================================================
Cycle     Stage
========= ====================================================================================
``G - 4`` the link's sixteen captured heads are registered with their join ticks
``G - 3`` sixteen to four, one per destination; the link's state is read and the ranks formed
``G - 2`` four to one among the contenders, by join tick
``G - 1`` grant stage: take, credit, record, spacing and the two holds; pointer, guard count and pending bit written
``G``     grant registers; quantum of a weighted grant into the deficit table
========= ====================================================================================

The class and visit ranks enter in the four-to-one stage, where the four
groups are the destinations of the link. In cycle ``G - 3`` the arbiter ranks
the destinations that have an eligible head and registers a mask of the
contenders beside the four group winners. In weighted mode on an up link the
contenders are every eligible strict-priority destination when the class rank
puts them first, and otherwise the one weighted destination that the visit
rank puts first. In oldest-first mode and on a down link all four are
contenders. The four-to-one stage then compares join ticks among the
contenders only, which gives the winner of the three-field key of section
Winner, because weighted destinations never share a visit rank. The six
comparators keep their 16 bits.

Each link keeps the registers below. A turn reads them in cycle ``G - 3``,
and the link's previous turn wrote them at the end of cycle ``G - 5`` at the
latest, so a turn always sees the updates of every earlier grant of its link.
A turn that reads a pending charge is held and uses none of the state.

================ ===== ========================== =======================================================
Register         Bits  Read                       Written
================ ===== ========================== =======================================================
pointer ``p``    2     ``G - 3``, and in the slot end of ``G - 1``, weighted grant
sign of ``D[p]`` 1     ``G - 3``                  end of ``G - 1`` (set), end of the charge
guard count      6     ``G - 4`` against ``N``,   end of ``G - 1``
                       ``G - 3`` for its update
pending          1     ``G - 3``, and the cycle   set at the end of ``G - 1``, cleared at the charge
                       before the slot
loaded           1     the cycle before the slot  at the end of the cycle in which the pop is captured
================ ===== ========================== =======================================================

The deficits are in a 16 by 15 bit LUT RAM indexed by destination, each held
less one, so that its sign bit tells whether it is above zero. ``D[p]`` is the
entry at the pointer, and the link's sign register copies its sign for the
ranks. A destination that the pointer leaves keeps a positive entry, which
stands for zero, so a quantum adds to ``min(D, 0) - 1``, found from the sign
bit without an adder. The weights are in a 16 by 8 bit LUT RAM indexed by
destination. A write on ``dispatch_weight_write`` passes three register stages
and is written at the end of its third cycle after the port, so the table
holds the weights of cycle ``G - 5`` in cycle ``G - 1``. The grant stage reads
the winner's weight and registers ``36 w``.

One 15-bit adder serves the quantum and the charge. Cycle ``t`` is the slot of
the link whose grant can leave in ``t``, one link per cycle in turn. In its
slot a link's deficit at the pointer is read, added to and written back: the
quantum of a grant that leaves in that cycle, or else the link's charge when
it was pending and loaded in the cycle before. The slot's address, member
count and charge are looked up in that cycle, the grant stage of the same
link, and registered, so that the slot holds only the LUT RAM read, the adder
and the write. The grant updates of a link and the charge of the link before
it share a cycle, so no register is written twice in one cycle, and no link
waits for the adder of another. The charge is the frame's
``pop_count`` plus four. The first pop of a link with ``pop_flush`` low sets
the loaded bit while the charge is pending, and every pop of a link with
``pop_flush`` low writes its member count into a four-entry LUT RAM of its
slice, indexed by link, and records the slice for the link. The slot reads the
count back. A link has no grant with a record before the pop of the one
before, so the first pop after a weighted grant is its own, and the count of a
link stays until the pop after its charge. LUT RAM has no reset, so for 16
cycles after a core reset the arbiter writes a deficit of 0 and a weight of 1
into every entry and holds every weighted grant. A host write takes far more
than 16 cycles after the core reset, which also resets the host port, so no
weight write meets the sweep, and the arbiter stops the testbench in
simulation if one does.

The per-class counters take one step per grant, from the class of its
snapshot. A frame's ``pop_count`` plus four words are counted from its pop,
one per cycle, on the class of the link's last grant: each link has a 6-bit
count of words left, loaded in the link's slot once the words of the frame
before are counted. A word takes three cycles on the wire and one to count,
so the counts keep up with the link, and a frame's count waits at most for the
words of the frame before it.

In simulation the arbiter stops the testbench when a deficit leaves the range
of section Updates, and when the words of a frame are not yet counted at the
next pop of its link.

The unit testbench ``sim/dispatch/dispatch_weighted_tb.v`` (``make
dispatch-test``, seeds 1 to 3) drives link 0 in weighted mode and link 1 in
oldest-first mode with random heads, member counts, pop delays and
``link_take`` delays, and changes the strict bits, weights, ``N`` and mode of
link 0 and its up state at random cycles. It writes one weight at a time on
``dispatch_weight_write`` and keeps its own copy of the table, changed in the
cycle of the strobe. Its arrivals come in phases of 700 cycles, to every
destination, to some of them, or to the strict-priority destinations of link
0 alone. It keeps the ports of the last 16
cycles and checks every grant against the rule of section Weighted dispatch,
taken from the ports of cycle ``G - 5`` and its own copy of the link's state.
After 4,000 grants it stops the arrivals, lets the queues drain and compares
the 16 per-class counters with its own counts. It needs a tenth of the grants
weighted, a twentieth strict and at least one flush grant. With the RTL of
commit 413669a, seeds 1 to 8 pass with 6,000 grants each. ``make dispatch-fault`` plants a charge of one word too few
(``pop_count + 3``) into a copy of the arbiter and must see the testbench
fail, which it does on seed 1 with a grant that differs from the rule. Three
more faults were planted by hand once, each caught within seeds 1 to 3: no
pending-charge hold, no up-state hold, and a guard count that a strict grant
without a waiting weighted head does not clear.

Record unit
~~~~~~~~~~~

The records are two block RAMs without reset: word A ``{atomic, destination,
live, generation}`` (27 bits, three DP16KD) and word B ``{flow, stamp}`` (44
bits, five DP16KD). A free record keeps the index of the next free record in
the low bits of its word B, so the free list costs no RAM of its own. Records
not yet allocated since the reset are counted out in index order and are
treated as free whatever their RAM content.

One command per cycle enters a four-stage pipeline. The command is chosen in
this order: an owed watchdog visit, the pop register, the request register (a
flushed tag or a release), fetch of the next free record, a watchdog visit in
a free cycle. Stage 1 reads both words, stage 2 waits for the RAM, stage 3
compares and stage 4 writes and retires. A pop goes ahead of a release, so
that a release finds its record written. Releases go ahead of fetches, so that
a release storm delays grants and grants never delay releases. A command waits
while another command on the same record is in stages 1 to 3, which the
arbiter finds by comparing the whole record index. A command chosen while the
other one is in stage 4 reads the record in the cycle after that write. A
watchdog visit in a free cycle is not chosen while a request waits.
Otherwise, in a run of releases in record order, the visits would keep pace
with the releases and hold each of them back.

The choice reads registers only. The hazards of the request and of the sweep
position against stages 1 to 3 are compared a cycle ahead, against the
records that those stages will hold (stages 1 and 2 of this cycle and the
command being chosen), for each register that the request or the position can
hold next, and the result is registered. The queues are read into registers
of their own before the choice sees them: pops into the pop register, and
flushed tags and releases into an incoming register ahead of the request
register. Every read of a queue therefore depends on the choice only through
whether its register is being emptied, and no compare waits for the choice. In
simulation the record unit stops the testbench if a registered hazard differs
from a direct comparison with the stages.

The fetch reads the record's generation and, for a list record, its successor,
and leaves the record with the next generation in one of two prefetch
registers, four cycles after it was chosen. A grant takes the first register
and the second moves up, and a fetch is chosen while the second is empty. A
single register was empty for the next link's turn after every grant, because
the refill takes at least five cycles, and in ``full_rate`` it was the most
frequent reason for a link that could take and had an eligible head to get no
grant. The fetch also writes word A back with live cleared and the next
generation. A record taken from index order after a reset can still be live in
the RAM from before the reset, and the write keeps a release or a visit from
matching it between its grant and its pop. A record that was fetched but not
yet granted when the core is reset skips one generation. The
pop reads the generation back and writes both words (live, the vector's
destination, class, flow and the pop time as stamp). A retirement writes word A
with live cleared, appends the record to the free list and pushes a lock
release into a 16-entry queue to the lock table. A command that can push a lock
release, and every pop, is chosen only while that queue has room for every
command in flight. A fetch does not take the last record of the free list in
a cycle in which a retirement appends to it.

Pops wait in one 16-entry queue per slice, which is the most grants that a
slice can hold, and a pop that finds its queue full stops the testbench. A
queued pop keeps only the record index of its tag, because the generation is
already in the RAM. The pop register takes the pop of the lowest slice whose
queue is not empty whenever it is empty or its pop is chosen. Flushed tags
wait in one queue per link and releases in the release queue. The incoming
register takes one of them, flushed tags first, and passes it to the request
register whenever that is empty or its request is chosen. A release is taken
in every cycle in which the incoming register is empty or moves up, and a
flushed tag only in a cycle in which it is empty, so that the pop of a flushed
tag queue never waits for the choice of the cycle. Both registers add one
cycle to a release or a pop on its way to stage 1, and neither lowers the rate
of one command per cycle.

Release rate
~~~~~~~~~~~~

All eight links together deliver at most 62.5 M releases/s, 0.67 per core
cycle, for example when the releases of all 2,048 outstanding records arrive
back to back. The pipeline takes one command per cycle, and the owed watchdog
visits take one cycle in eight. A release storm therefore retires up to 0.875
releases per cycle, less the pops of grants issued meanwhile. A fetch is
chosen only in a cycle in which no request can go, so grants slow down while
releases queue, and each grant adds one pop. Releases of atomic vectors also need room in the 16-entry
lock release queue, and so they retire no faster than the lock table takes
lock releases.

Read-out switch
~~~~~~~~~~~~~~~

Each slice's read-out beat goes to the link named by its ``readout_link``. The
beats are captured, and the link of each is decoded and the selected beats are
merged into the output registers in the next cycle. The switch therefore adds
two cycles from the slice's read-out bus to the link, and the link's capture
register a third. The decode of a beat's link is shared by its 68 bits, so
the arbiter out of context needs no more LUT4s than with the decode
registered a cycle ahead (5,253 against 5,263 on the RTL of commit b89ed55,
heap placer, seed 1). Only one slice addresses a link at a time, because a
link takes its next vector only after the last beat of the one before. The
switch reports a violation in simulation.

Counters
~~~~~~~~

============ ==================================================================
Bit          Counted
============ ==================================================================
0            a release matched its record
1            a release, or a flushed tag, matched no live record
2            the watchdog retired a record
3            a queued vector was dropped at the head of a down destination
4            a flushed granted vector retired its record
5            a vector was granted with a record
============ ==================================================================

Lock table
----------

The lock table (``rtl/lock_table.v``) is described in the chapter Lock table,
which gives its entries, interfaces, requests, stages, forwarding, decisions
and memories.

Model
-----

The model checks the message protocol of seals, locks, parked vectors,
destination queues, grants, outstanding records, credit, releases, the watchdog,
egress link failures and the core reset, at the smallest sizes at which these
collide. It runs one rule per message, and a message that a state does not
expect is an error: a lock release for a flow without a lock, more lock
releases than lock holders, the retirement of a free record, and a release or
flushed tag that matches a record which no longer belongs to its vector.

Configuration
~~~~~~~~~~~~~

Destination ``d`` is served by its own link ``d``. Flows below
``ATOMIC_FLOWS`` are atomic, the others ordered. The release channel is an
unordered bag that can deliver, lose or copy any message (copies limited by
``COPIES`` in a run), so releases arrive late, twice, out of order or never. The
watchdog may retire any live record at any time, which covers every watchdog
setting. A link may go down or come up at any time, and the core may be reset
at any time.

Tags carry a bounded generation. The model assumes that a release or a flushed
tag outlives at most ``LATE_REUSES`` reuses of its record, and drops a release
(or holds back the grant, for a flushed tag) that would be later than that.
With 2^21 generations this is a release that arrives before its record has
been allocated 2^21 more times, which at the highest vector rate takes at least
0.2 s even if that single record is the only free one, and about seven minutes
when the records are reused in turn.

Properties
~~~~~~~~~~

============================================= =========================================================
Property                                      Checked as
============================================= =========================================================
ownership                                     a flow's queued vectors, live records of its granted atomic vectors and pending lock releases add up to at most one, and to one exactly while its lock is held
no vector parked behind a free lock           a flow with parked vectors holds its lock
seal order                                    every vector leaving a queue (grant or drop) has no older vector of its flow and destination waiting
atomic exclusion                              an atomic vector is granted only when no earlier vector of its flow is granted, not flushed and not retired
credit never above the limit                  outstanding count at most the credit limit
credit never leaked                           outstanding count equals the live records of the destination, the free list holds exactly the free records, and an idle design has full credit and free locks
tags                                          a matched release or flushed tag belongs to the record's current vector
deadlock                                      from every state the design can reach a state with no vector waiting, no lock release pending and no record live (liveness)
============================================= =========================================================

Results
~~~~~~~

Each configuration is generated with ``--threads 2`` and checked on two cores.

=================== ============================================================ =========== ========
Run                 Constants changed from the file                              States      Time
=================== ============================================================ =========== ========
main                none (one atomic flow, 2 destinations, 3 records, credit 2,  2,980,224   152 s
                    1-bit generation, 3 vectors, frame FIFO 1, channel 2,
                    1 copy)
two atomic flows    FLOWS=2 ATOMIC_FLOWS=2 RECORDS=2 CREDIT_LIMIT=1              3,354,176   237 s
                    MAX_VECTORS=2
atomic and ordered  FLOWS=2 ATOMIC_FLOWS=1 RECORDS=2 CREDIT_LIMIT=1              2,068,352   132 s
                    MAX_VECTORS=2
frame FIFO of 2     RECORDS=2 CREDIT_LIMIT=1 LINK_DEPTH=2                          369,024    16 s
two reuses late     RECORDS=2 CREDIT_LIMIT=1 MAX_VECTORS=2 GENERATIONS=4         1,693,184    72 s
                    LATE_REUSES=2
=================== ============================================================ =========== ========

Every run passed. A two-bit generation with three vectors (``RECORDS=2
CREDIT_LIMIT=1 GENERATIONS=4 LATE_REUSES=3``) ran past five minutes and was cut
down to the two-reuses-late run above, which keeps the two-bit generation at
two vectors.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Cycle timing. Grant and pop are one step, and so are a seal and its lock
  decision. The window between a grant and its pop and the record pipeline
  with its hazards are not part of this model. The lock table pipeline is
  checked by the pipeline model (``model/slice_pipeline.m``).
* Oldest-first choice. Any eligible head may be granted, which includes the
  oldest.
* More than one slice per destination and more than one destination per link.
* Drops at seal (caps), which only remove vectors before they hold a lock, and
  waits for a lock table way, which only delay a seal. The pipeline model
  checks that a wait keeps seal order.
* A frame lost on the wire, which is the same as a lost release.
* A corrupted release that happens to match another live record, which the
  CRC of the ingress frame has to prevent.
* Vectors beyond three, records beyond three and generations beyond four.

Decisions
~~~~~~~~~

These choices were made while writing the model and are part of the design:

* A flushed granted vector is retired through its tag, exactly like a release
  but without the destination and flow check. Passing the lock without retiring
  the record frees the lock a second time when the watchdog retires it.
* A flushed tag that finds its record retired is dropped, because the
  retirement has already returned the credit and passed the lock.
* The generation is incremented at allocation and survives a core reset. The
  free list restarts at record 0 after a reset, so record 0 is reused
  immediately, and only the generation tells its vectors apart.
* Lock releases reach the lock table in the order of the retirements, through
  one queue. A seal that meets a pending lock release of its flow parks, and the
  release hands the lock to it.
* Vectors of a down destination are queued as usual and dropped at the queue
  head, so that a vector handed the lock during the outage passes it on.

Failing variants
~~~~~~~~~~~~~~~~

Each variant changes one constant and fails at once. The states explored
before the error vary from run to run with the order in which the two threads
meet them.

=================== ================================ ====== ==================================================
Variant             Constant changed                 States Error
=================== ================================ ====== ==================================================
flush keeps record  FLUSH_RETIRES=false              338    more lock releases pending than flows
too-late release    LATE_REUSES=2                    4,827  late release matched a newer vector
reset clears gen    RESET_KEEPS_GENERATION=false     544    late release matched a newer vector
=================== ================================ ====== ==================================================

Each counterexample is a testbench scenario:

1. Flushed granted vector. Seal an atomic vector V1 on destination 0 and let
   it be granted, then take link 0 down so that the egress link flushes V1.
   Check that the outstanding count of destination 0 drops at once, that
   exactly one lock release for the flow follows, and that the granted vector
   flushed counter counts one. Then run past the watchdog time. The watchdog
   must not retire V1's record and no second lock release may follow. With a
   second vector of the flow parked, that vector is handed the lock exactly
   once.
2. Late release. Grant V1 and deliver it, but hold its release back. Let its
   record be allocated again, then deliver the old release. It must be counted
   as unmatched and change neither credit nor lock. The model needs two more
   allocations of the record with its one-bit generation, and reaches them
   with two core resets, after each of which record 0 is allocated first. The
   design needs 2^21, which a testbench cannot reach, so the testbench holds
   the release across one reuse of the record.
3. Reset. Grant V1 on record 0 and deliver it, holding its release back. Reset
   the core, seal and grant V2, which takes record 0 again with the next
   generation. Deliver the old release: it must be unmatched, destination 0
   must keep its outstanding count of one, and the lock of an atomic V2 must
   stay held.

Running the model
~~~~~~~~~~~~~~~~~

The model is plain Murphi for Rumur. A configuration is made by setting its
constants, for example with ``sed``::

  sed 's/^\(  RECORDS *: *\)[0-9]*;/\12;/' model/protocol.m > build/protocol_records2.m
  rumur --threads 2 --deadlock-detection off build/protocol_records2.m -o build/protocol_records2.c
  cc -O2 -mcx16 -o build/protocol_records2 build/protocol_records2.c -lpthread
  build/protocol_records2

Deadlock is checked by the liveness property, so Rumur's own deadlock
detection is turned off: the link and reset rules are always enabled. A run
that reports an error, or that does not end within five minutes, fails.

Weighted pipeline model
-----------------------

``model/dispatch_pipeline.m`` models the weighted selection of the arbiter
(section Weighted selection) cycle by cycle, as the RTL builds it. Each rule is
one core cycle. Link 0 captures its heads in the cycles 0 modulo 4 and link 1
in the cycles 1 modulo 4, and the cycle of a link's capture is also its slot
of the adder. A turn whose grant leaves in ``G`` captures the eligible heads,
the mode, the strict bits, the up state and the guard count against ``N`` in
``G - 4``, from the ports of ``G - 5``. It reads the pointer, the sign register
and the pending bit as ``G - 3`` sees them, after the link's slot in ``G - 4``,
forms the contenders as ``dispatch_select`` does and keeps the oldest of them.
Its grant stage in ``G - 1`` tests the slice spacing of eight cycles,
``link_take`` and, in weighted mode, the up-state hold and the pending-charge
hold, and writes the pointer, the sign register, the pending bit and the
guard count, so the next turn of the link grants without a skip. The same
stage looks up the link's slot in ``G``: the quantum of a weighted grant, from
the weight table, or else the charge when the pending and loaded bits were
both set in ``G - 1``, from the member count of the link's last pop. The slot
reads the deficit table, held less one, adds and writes back, and a charge
sets the sign register and clears both bits. A pop with ``pop_flush`` low
writes the member count and, while the link's charge is pending, sets the
loaded bit. A weight reaches the table at the end of the third cycle after its
strobe.

The queues, slice and egress links around the arbiter act at any cycle within
these limits:

* A vector joins either queue of link 0 at any cycle while fewer than two
  vectors wait on the link, counting a granted vector until its pop.
* The slice pops its grants in grant order, each captured at any cycle from
  the 9th after its grant stage (``G + 8``, from the 7 or 8 cycles from a
  grant to ``pop_valid`` of the chapter Slice and lock table pipelines), with
  a frame of 1 to 4 words.
* ``link_take`` rises at any cycle after the capture of the pop of the link's
  last grant with a record. By the figures of the specification (section
  Weighted vector), with the pop at least two cycles ahead of the frame's
  first read-out beat, the slice and the egress link let it rise no earlier
  than the 8th cycle after that capture. The charge has always landed by then,
  so the model allows earlier takes to reach the pending-charge hold.
  ``dispatch_slice_timing`` keeps the 8 cycles.
* In the runs that allow it, link 0 goes down or comes up at any cycle, and
  one register write (mode, strict bit or weight of link 0) reaches the ports
  at any cycle.

The quantum is 4 words and the weights are 1 and 2, so the deficits range
from -3 to 8. The model checks:

====================== ==============================================================================
Property               Checked as
====================== ==============================================================================
order                  every grant with a record goes to the winner of the rule of section Weighted dispatch, computed from a reference state that applies the updates in grant order and each charge at its pop, with the heads and registers of the snapshot, and every flush grant to the oldest head
charge                 every charge is the frame of the link's own weighted grant, after its pop, on the destination at the pointer, and a weighted grant finds the previous one charged
state                  once the charge and the quantum have landed, the pointer, the sign register, the deficit table (a positive entry off the pointer standing for zero) and the guard count equal the reference state
range                  every entry of the table from -3 to 8, and in the reference ``D[p]`` from -3 to 8 and every other deficit from -3 to 0
ownership              every grant names a queue that has a head and no grant in flight
deadlock               the pending-charge hold holds a link that has an eligible head and can take for at most one turn in a row, because the charge lands within five cycles of the pop's capture, and, where ``DRAIN_CHECK`` is set, from every state the model can reach a state with no vector waiting, no grant in flight and no charge pending (liveness)
====================== ==============================================================================

Each check was seen to fail: order, charge, state and the hold bound in the
failing variants below, and the others once by hand on copies of the model
on commit 3bb03f8. The range failed with the quantum added to a positive
entry off the pointer, the ownership check with busy queues left eligible and
link changes allowed, and the liveness check with the pops turned off.

What the runs show
~~~~~~~~~~~~~~~~~~

* Reading the link's state in ``G - 3``, after the slot in ``G - 4``, is what
  bounds the hold to one turn. A turn that reads it with the heads, before the
  slot, is held a second time (``dispatch_bad_state_read``).
* With ``link_take`` no earlier than the 8th cycle after the pop's capture,
  the hold never acts: ``dispatch_slice_timing`` allows no held turn at all
  and passes. By hand on commit 3bb03f8 with link 1 idle
  (``HOLD_TURNS=0``), takes from the 4th cycle after the capture gave no held
  turn in 65,779 states, and takes from the 3rd gave one. The hold still
  matters, because it keeps the rule independent of the read-out timing.
* The member count must be written by pops with ``pop_flush`` low only. A
  flush pop right behind a pending weighted pop otherwise replaces the count
  before the slot reads it (``dispatch_bad_count_write``).
* A pop's member count that no pending charge waits for is read only by the
  word counters, so the model leaves it undefined.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Link 1 takes part only in ``dispatch_weighted``, with one vector at a time
  for either destination, and in ``dispatch_slice_timing``, with one vector at
  a time for destination 1 (weight 2), both with frames of 4 words. The other
  runs leave link 1 idle. With two vectors for both destinations of link 1
  the run was stopped at 300 s on three threads with more than 20 million
  states explored. Links 2 and 3 are left out. Their slots are cycles of their
  own, and their grants to the slice would only hold a winner back, as a late
  ``link_take`` does.
* More than one slice, credit (every head whose queue has no grant in flight
  is eligible), the records (a free record is always ready), the per-class
  and word counters and the reset sweep.
* The cycles from the host port to the dispatch ports, writes of ``N``, more
  than one register write per run, and writes to link 1.
* Ties of age. Every head joined its queue in its own tick.
* The liveness check in ``dispatch_weighted``, ``dispatch_register_write``
  and ``dispatch_slice_timing``. With it ``dispatch_register_write`` did not
  finish in five minutes. In those runs a grant lost for another reason than
  a pending charge would go unseen.

Results
~~~~~~~

Run a configuration with ``make build/model/<name>.ok``. The settings are
lines of ``model/configurations.txt``.

========================= ================================================ ======== ========= ===== =================================================================
Configuration             Settings                                         Expected States    Time  Result
========================= ================================================ ======== ========= ===== =================================================================
dispatch_weighted         link 1 active for both destinations              pass     4,619,384 179 s pass
dispatch_weighted_late    link 1 idle, liveness                            pass     61,781    18 s  pass
dispatch_strict_guard     position 0 strict-priority, ``N`` of 1, liveness pass     5,950     1 s   pass
dispatch_link_down        link 0 goes down and comes up, liveness          pass     323,361   71 s  pass
dispatch_register_write   one write of mode, strict bit or weight          pass     1,070,019 35 s  pass
dispatch_slice_timing     ``link_take`` from the 8th cycle, no held turn   pass     4,291,874 153 s pass
dispatch_bad_pending_hold no hold for a pending charge                     fail     194       0 s   weighted grant before the last one was charged
dispatch_bad_charge_load  loaded bit set by every pop with a record        fail     277       0 s   weighted grant charged before its pop
dispatch_bad_count_write  member count written by flush pops too           fail     12,121    0 s   charge is not the frame of its weighted grant
dispatch_bad_state_read   link state read in ``G - 4``, before the slot    fail     300       0 s   pending charge held a link that could take for more than one turn
dispatch_bad_up_hold      no hold for a changed up state                   fail     593       0 s   flush grant to another head than the oldest
dispatch_bad_weight_delay weight table written a cycle early               fail     18,194    0 s   link state of the rule
========================= ================================================ ======== ========= ===== =================================================================

The figures come from ``make build/model/<name>.ok MODEL_THREADS=3`` on
commit 3bb03f8, one run after another on three threads, with every run of the
table and no other model. ``make model`` was not run as a whole. The states
that a fail run explores before its error vary with the order in which the
threads meet them. ``dispatch_weighted`` takes 60% of the five-minute limit.

Each counterexample is a case for a scenario of the testbench, named below
with the sizes of the model (a quantum of 4 words against 36 in the design).
Whether each scenario reaches its case at the RTL's timing was not checked.
Cases 1 and 4 need ``link_take`` within three cycles of the pop's capture,
earlier than the slice and the egress link allow, so no scenario can reach
them with the RTL's slice, and only the model checks the hold.

1. Pending hold. Destination 0 (weight 1) is granted and its 1-word frame is
   popped. ``link_take`` rises in the next cycle and a vector of destination
   1 has joined meanwhile. The next turn read the pending bit before the
   charge's slot and grants destination 1 while the charge of destination 0
   still waits for that slot.
2. Charge load (``weighted_short_frames``, its alternating phase).
   Destination 0 is strict-priority. Its 1-word frame is popped while no
   charge is pending and sets the loaded bit. The next weighted grant, to
   destination 1, sets the pending bit, and the link's next slot charges 1
   word before that grant's own pop.
3. Count write (``weighted_link_down_atomic``). Destination 0 is granted with
   vectors of both destinations waiting, link 0 goes down and destination 1
   gets a flush grant. The flush pop is captured in the cycle after the 2-word
   pop of destination 0 and replaces the member count, so the slot charges 1
   word.
4. State read. Destination 1 is granted and its 3-word frame is popped, with
   ``link_take`` high a cycle later. The turn ahead of the charge is held as
   it must be, and the next one, reading the pending bit in the same cycle as
   the slot that clears it, is held again.
5. Up hold (``weighted_link_down_atomic``). A vector of destination 1 and then
   one of destination 0 wait, and the weighted round from the reset pointer
   chooses destination 0. Link 0 goes down between the snapshot and the grant
   stage, and the choice leaves as a flush grant although destination 1 holds
   the oldest head.
6. Weight delay (``dispatch_register_churn``). The weight of destination 0 is
   written from 1 to 2 at the port in ``G - 4``, a cycle after the ports that
   its grant's snapshot takes. Written after two cycles instead of three, it
   reaches the table before the grant stage reads it, ``D[p]`` gains 8 words
   instead of 4 and differs from the rule once the charge lands.
