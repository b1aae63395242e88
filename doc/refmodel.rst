Reference model
===============

The reference model is a C++17 library in ``refmodel/`` that scores the
top-level testbench. It rebuilds every vector that the aggregator must form,
bit for bit in membership, order, count, flow sequence and seal reason, and it
checks each vector that appears at the egress pins against it. It also checks
the timeout seals, the order of vectors, the exclusivity of atomic locks and the
dispatch latency.

The model does not simulate the pipeline. You give it the cycles at which the
design commits each event and each timeout seal, which the slices expose as
trace outputs (see the unit interfaces, section aggregator_slice), and the
model applies them in that order. You also give it the cycle at which flow
steering passes each event to its context bank, and the model numbers the
events of each flow in that order, as the context controller must. Given those
points, the membership, order and sequence numbers of every vector are exact.
Everything that depends on cycle timing inside
the design, such as when a vector is granted, is checked against bounds instead.

The grant rule of the dispatch arbiter is the one exception. It is checked
exactly, grant by grant, from the arbiter's ports (see Grant rule).

The library has three parts:

==========================  ========================================
File                        Contents
==========================  ========================================
``refmodel/eva_format.h``   link frames, CRC-32, context words and steering functions (header only)
``refmodel/eva_model.h``    the model class, its configuration, the summary and the error kinds
``refmodel/eva_model.cpp``  the model
``refmodel/eva_grant.h``    the grant rule class, the arbiter's ports of one cycle and the state of a link
``refmodel/eva_grant.cpp``  the grant rule
==========================  ========================================

Build the library with ``make refmodel`` and run its unit tests with ``make
refmodel-test``. Both write to ``build/refmodel/``. ``make refmodel-fault``
runs a scenario on a copy of the design with a planted numbering fault (see
Planted numbering fault), and ``make refmodel-grant-fault`` one with a planted
grant fault (see Planted grant fault). Each takes one testbench build and
neither is part of CI.

Format code
-----------

The format code follows the unit interfaces, section Data formats, and
``rtl/eva_functions.vh``. You can use it on its own to drive and decode the pins.

=========================================  ========================================
Function                                   Use
=========================================  ========================================
``build_event_frame``                      128-bit event frame with its CRC
``build_release_frame``                    128-bit release frame with its CRC
``build_idle_frame``                       idle frame
``build_training_frame``                   training frame
``parse_ingress_frame``                    status (good, bad CRC, bad sync, bad type), type and fields
``frame_lanes``, ``word_lanes``            the two lane bits at a bit time
``ingress_crc``, ``crc32_words``           CRC-32 of ``F[127:32]`` and of a word sequence
``encode_header``, ``decode_header``       the 96-bit vector header as three words
``build_vector_frame``                     header, handles and CRC word of a vector
``EgressParser``                           splits one egress link's word stream into frames and link state
``encode_context``, ``decode_context``     36-bit context words with their check bits
``bank_of``, ``context_address``           bank and word address of a flow's context
``slice_of``, ``link_of``                  slice of a key and egress link of a destination
``reserved_flow``                          flows ``0xFFFFE`` and ``0xFFFFF``
=========================================  ========================================

Give ``EgressParser::push`` every 32-bit word of a link with the time of its
first bit. Outside a frame, the idle word means the link is up and the training
word means it is down. A word of type 1 starts a frame, and the parser then takes
the header, the number of handles in its count and the CRC word, whatever their
values. After a link drop the design finishes the word on the wire and then
sends training words (links chapter, Words and framing). A training word can also be a legal
handle or second header word, so a frame counts as cut only where training words
stand in place of a word that cannot be training: the CRC word of a frame whose
CRC fails, or the third header word, in which the training word sets the
reserved bits. A frame cut after its header is returned with ``truncated`` set
and the handles before the training words. A frame cut inside its header is
returned with ``truncated`` and ``header_cut`` set, no handles, and the fields of
the header words before the first training word, which are still checked. The
word after such a third header word must be training too, so a header with
nonzero reserved bits on a link that stays up is returned with that problem. If
your link partner knows that the link dropped, call ``link_lost`` to end the
frame at once, which cuts an incomplete header as well.

A frame cut inside its header carries no tag, sequence or member, so the model
cannot match it to a vector. It counts the frame (``headers cut`` in the
summary) and leaves the vector sealed, and the vector counts as flushed once its
link is seen down, as does any vector that never left. At ``finish`` a cut
header whose link was not down within ``link_down_margin_ps`` of it is an
``egress_format`` error.

What the model computes
-----------------------

The model keeps one open vector per key (flow, destination). It applies each
committed event as follows:

1. An event carries the sequence number that it took at its arrival (see
   Sequence numbers). Events dropped by a slice for lack of resources have a
   number too, because their context was already written.
2. An event dropped by a slice (drop code 1 to 5) goes no further.
3. An event opens a vector if its key has none. The vector takes its class,
   count limit, byte limit and timeout class from the opening event's context,
   and its flow sequence from the opening event.
4. The event's handle is appended and its byte count added.
5. The vector is sealed by count when it holds the count limit, else by bytes
   when the byte limit is nonzero and the sum reaches the limit times 1,024.
   Count wins when both hold.

A traced timeout seal seals the open vector of its key. Within one cycle the
model applies timeout seals before events, whatever order you give them in.

The model drops events itself from the context that you gave for the flow, in
this order: a reserved flow (``0xFFFFE`` or ``0xFFFFF``), a context word whose
check bits fail, and the disabled class. Such an event takes no sequence number.

Sequence numbers
~~~~~~~~~~~~~~~~

The specification defines a flow's arrival order as the order in which flow
steering takes its events. Every event of a flow passes through the flow's
bank, and the context controller numbers the events of its bank in the order
in which it accepts them, which is the order of steering's output to the bank.
The model therefore gives an event the next number of its flow when you report
it with ``event_arrived``, whatever order the slices commit it in later. It
decides the context drops again at that point, because a host write may have
changed the context since the event was sent, and keeps the context as the
event reads it, which a vector that the event opens takes. A context that you give with
``set_context`` sets the flow's next number, as a host write of ``C[15:0]`` does
for the events that the controller accepts after it. Give it while no event of
the flow is between steering and the controller, as the testbench does.

When a slice commits an event, the model compares the number that the slice
traced with its own and reports a ``sequence`` error if they differ. A header
whose flow sequence differs from the model's vector is a ``field_mismatch``.
The model never takes a number from the design.

If you set ``arrivals_reported``, a committed event that never arrived is a
``usage`` error. If you do not report arrivals at all, the model numbers the
events of a flow as the slices commit them, which is the arrival order only for
a flow whose events all commit in one slice.

A PHY reset changes no number, because the controller keeps its requests and
replays their writes. A core reset does change them. It loses the context
writes that have not reached the SRAM, so a flow with events in flight restarts
from an earlier number, and the events that steering had passed but the
controller had not accepted were never numbered by the design. The model does
not predict which writes are lost. Instead, when the core reset ends, you give
every flow's context as the SRAM holds it with ``set_context_after_reset``, and
the model checks that the flow restarts no later than its next number and no
earlier than the number of its oldest event among the last
``context_reset_events`` numbered arrivals of its bank. A flow with no such
arrival must restart at exactly its next number. The window of 64 events covers
the controller's input (four on their way and 16 in the receiver queue), its
accept and lookup registers and its 32 slots, 54 in all. The summary counts the
numbers given again after core resets.

What you give it
----------------

Times are simulation times in ps. Cycles count rising edges of the core clock.
Call ``clock`` every core cycle, or at least before each trace call, so that the
model can convert cycles into time and check open vectors against their
deadlines. The core period comes from the configuration.

===========================================  ========================================
Call                                         When
===========================================  ========================================
``set_context(flow, word)``                  for every flow before its first event, with the 36-bit word in the SRAM, and after each host write of it
``set_timeout(cycle, class, ticks)``         at the start and at every timeout register change
``set_credit_limit(ps, dest, limit)``        at the start and at every credit limit change
``set_tick_origin(cycle)``                   the cycle at which ``now_tick`` counted 0, after each core reset
``event_sent(ps, link, event)``              each event frame, at its last bit at the ingress pins
``event_lost(handle)``                       a sent event that the design cannot receive (CRC error injected, link down)
``release_sent(ps, link, release)``          each release frame that the design writes into an ingress FIFO, with the time of its last bit
``release_dropped(ps, link, release)``       each release frame that finds its ingress FIFO full
``clock(cycle, ps)``                         every core cycle
``event_arrived(cycle, bank, handle)``       each event that flow steering passes to a context bank
``trace_event(cycle, slice, handle, drop)``  each cycle in which a slice's ``trace_event_valid`` is high
``trace_timeout(cycle, slice, flow, dest)``  each cycle in which a slice's ``trace_timeout_valid`` is high
``lock_request(cycle, slice, flow, slot)``   each seal that the lock table takes (``seal_valid``, ``seal_flow``, ``seal_slot``)
``lock_retry(cycle, slice, slot)``           each lock decision with ``done_retry`` set (``done_valid``, ``done_slot``)
``lock_dropped(cycle, slice, slot)``         each lock decision with ``done_drop`` set
``egress_link_state(ps, link, up)``          the egress stream changed between training (down) and idle (up)
``vector_seen(frame, link)``                 each vector frame at the egress pins, including cut frames
``set_watchdog(ps, watchdog_ps)``            at every watchdog register change, 0 allows no retirement
``watchdog_retired(ps, tag, pop_ps)``        each record that the watchdog retires, with the time of its vector's pop
``core_reset(cycle, ps)``                    a core reset asserted, which empties the aggregator
``core_reset_end(cycle, ps)``                the core reset released
``set_context_after_reset(flow, word)``      for every flow after ``core_reset_end``, with the word in the SRAM
``finish(ps)``                               once, after the drain
===========================================  ========================================

Handles identify events in the trace, so every handle must be unique among the
events in flight. A run is easier to debug if handles are never reused.

What it checks
--------------

Each check reports an error kind, and every error fails the run.

=========================================================================================  ========================================
Error kind                                                                                 Reported when
=========================================================================================  ========================================
``usage``                                                                                  an input is out of order or incomplete, such as a flow without a context, a destination without a credit limit or traces going back in time
``unknown_handle``                                                                         a slice commits a handle that no sent event carries
``wrong_slice``                                                                            an event or timeout is traced by a slice other than ``slice_of(flow, dest)``
``wrong_bank``                                                                             an event arrives at the bank that does not hold its flow
``context_drop_committed``                                                                 a slice commits an event that the context controller must drop
``sequence``                                                                               a slice traces a sequence number other than the model's, or a flow restarts outside its window after a core reset
``untraced_event``                                                                         a sent event was never committed and not declared lost
``timeout_without_vector``                                                                 a timeout seal is traced for a key with no open vector
``timeout_early``                                                                          a timeout seal came before the vector's age reached its timeout
``timeout_late``                                                                           a timeout seal came more than the seal bound after its turn in the slice
``timeout_overdue``                                                                        a vector stays open more than the seal bound after its turn in the slice
``egress_format``                                                                          a vector frame has a bad CRC, a malformed header or a count that differs from its handles, or its header was cut on a link that stayed up
``wrong_link``                                                                             a vector appears on a link that does not serve its destination
``vector_not_sealed``                                                                      a vector leaves whose key the model still holds open
``unexpected_vector``                                                                      a vector matches no vector of its key
``duplicated_vector``                                                                      a vector leaves a second time
``field_mismatch``                                                                         a vector differs from the model's in members, count, class, sequence or seal reason
``order``                                                                                  a vector of a key leaves before an earlier-sealed vector of the same key
``missing_vector``                                                                         a sealed vector never left and cannot have been flushed or lost to a core reset
``tag_reused``                                                                             a vector tag appears twice in one run
``lock``                                                                                   an atomic vector leaves while an earlier vector of its flow still holds the lock
``lock_request``                                                                           the lock table takes a seal that no sealed atomic vector of the flow and slice matches, drops a slot it took no seal for or a vector that already left, or sends a retry to such a slot or vector
``atomic_order``                                                                           atomic vectors of one flow leave out of seal order
``latency_bound``                                                                          a checked vector exceeds the latency bound
``overtaken``                                                                              a younger vector of the same egress link left while the vector waited with credit
``watchdog_window``                                                                        a watchdog retirement falls outside its window, or a record that nothing else cleared is not retired within it
=========================================================================================  ========================================

Timeout seals
~~~~~~~~~~~~~

The age of an open vector is ``(now_tick - open_tick) mod 2^16`` in ticks of 16
core cycles, where ``open_tick`` is the tick of the cycle in which its first
member committed. A timeout seal is legal when the age at the seal has reached
the class's timeout register, and a register of 0 never times out. Because the
slices see a register change a few cycles late, the seal is legal if it meets
any value that the register held within the register latency before the seal.

The deadline of a vector is the first cycle at which its age reaches the
register value in force, so a shortened timeout can make the deadline
immediate, and the register latency is then added to it. A slice seals the
vectors that reach their deadlines together one per
``timeout_seal_interval_cycles``, so each timed-out vector has a turn in its
slice: its own deadline, or one interval after the turn of the slice's
previous timeout seal, whichever is later. A seal more than
``timeout_seal_bound_cycles`` after its turn is reported as late. While time
advances, every open vector more than that bound past its turn is reported once
as overdue. An interval of 4 cycles and a bound of 18 cycles give the
``14 + 4b`` cycles of the specification, section Sealing, for the ``b``-th
vector of a slice that reaches its deadline while earlier ones are still open.

Order, flushes and duplicates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model keeps the sealed vectors of each key in seal order. A vector seen at
the egress pins is matched by its first handle against the sealed vectors of
its key, and if that fails, by the model vector that owns its first handle. It
must then equal the model's vector in every field.

Sealed vectors of the key that were skipped are accepted as flushed if the
destination's egress link was down at some time between their seal and the
seen vector's header, widened by the link margin. Otherwise each one is an
order error and stays expected, so that it is accepted if it appears later. At
``finish`` every vector still expected is checked the same way against the end
of the run, and reported as missing if its link was never down.

Core resets
~~~~~~~~~~~

A core reset restarts the aggregator, so every vector that is open, queued or
on the wire when it is asserted can be lost or cut. At ``core_reset`` the model
marks its open and sealed vectors as lost to the reset and counts them. A
vector frame that matches none of the later vectors of its key is then
compared with the vectors lost to a reset, by its first handle or, for a frame
cut right after its header, by its flow sequence. It is accepted only if its
header lies in the reset window, which runs from ``reset_before_ps`` before the
reset was asserted to ``reset_after_ps`` after it was released, and only if the
vector was sealed before the reset. Its members must equal the model's, or be
their first members for a cut frame. Such vectors are counted as cut by the
reset or sent across it and are left out of the latency figures. The same
frame outside the window is an ``unexpected_vector``, and a vector that was
still open at the reset is a ``vector_not_sealed``.

Drops at the lock table and the ingress FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sealed atomic vector that finds no lock entry is dropped by the lock table
(the specification, Overload). The model does not predict these drops from the
lock table's sets, so that it stays right if the design changes its table. It
learns of each drop from the lock table's ports instead. Each seal that the
lock table takes belongs to the oldest sealed atomic vector of its flow in its
slice that has not reached the lock table yet, because the seals of one slice
reach the table in seal order. A decision with ``done_drop`` names the slot of
its seal, and the model removes that vector from the expected vectors of its
key and counts it. A run in which the lock table drops nothing is checked as
before. If the dropped vector appears at the egress pins, it is an
``unexpected_vector``.

A release that finds its ingress FIFO full is lost, so its record and lock
stay until the watchdog retires them. Report such a release with
``release_dropped`` instead of ``release_sent``. The model counts it and
treats the vector as not released, so the next vector of an atomic flow may
leave only within the watchdog allowance.

Atomic locks
~~~~~~~~~~~~

After the run, the model takes the dispatched vectors of each atomic flow in
the order of their headers. A vector may leave only when every earlier vector
of its flow has been cleared in one of these ways:

* a matching release (flow, destination and tag) was sent before the vector's
  first header bit
* the earlier vector's link went down before its frame ended, which retires its
  record at once
* a core reset came between the two
* the watchdog can have retired it, which the model allows when the vector's
  header comes no earlier than the watchdog slack before the retirement time

The retirement time of a vector is the first time at which its age, counted
from its header, reaches the watchdog register in force at that time. A
lowered watchdog can therefore retire a vector at the moment of the change.

The grant of the earlier vector precedes its header by up to one frame and its
age is counted in whole ticks, so the watchdog slack covers both. The summary
reports how often the watchdog allowance was used.

Watchdog retirements
~~~~~~~~~~~~~~~~~~~~

The testbench reports each record that the watchdog retires, with its tag and
the pop of its vector. A retirement must fall in the window that the
specification gives (Outstanding records and credit): no earlier than the
watchdog time after the pop, less one tick because the age counts whole ticks,
and no later than ``watchdog_sweep_cycles`` after it (16,450 cycles,
175.5 µs, the bound that the specification gives). A record retired after its matched release is an
error too. When ``watchdog_observed`` is set, a dispatched vector whose record
was neither released, flushed at a link drop nor lost to a core reset before
the end of its window must have been retired in it.

Atomic vectors of one flow must also leave in the order of their seals,
across destinations. Seals of one flow from different slices reach the lock
table through separate handshakes, so two seals within the atomic seal window
of each other may leave in either order.

Releases that match no dispatched vector are counted, not reported, because the
testbench sends duplicated and late releases on purpose.

Latency
~~~~~~~

The latency of a vector runs to the first bit of its header at the egress pins.
It starts at the last bit of its last member's frame at the ingress pins for a
count or byte seal, and at its deadline for a timeout seal.

The model counts the frames that the vector waited behind: the frames of its
egress link that were on the wire at some time between its reference and its
header, and that were sealed no later than ``overtake_margin_cycles`` (two
ticks) after it. A frame already on the wire at the reference counts, because
the vector waits for its end. Every dispatched vector falls in one of these
categories:

=============  ========================================
Category       Meaning
=============  ========================================
contended      it waited behind two or more older frames, reported apart with their number
credit_wait    behind at most one frame, but the destination had no credit at some time during the wait
lock_wait      behind at most one frame, but an earlier vector of its atomic flow held the lock during the wait, or its seal joined a lock table wait list
checked        every other vector, held to the latency bound
reset          a vector sent across a core reset, not measured
=============  ========================================

An earlier vector of the flow that a link drop flushed before it left holds
the lock from its seal until that drop, plus the release latency, because the
retirement of the flushed record passes the lock on. Unit test
``flushed_holder_is_a_lock_wait`` checks both sides, and it fails on a model
that looks for holders only among vectors that left.

The 2 µs bound of the specification holds for a vector that waits behind at
most one frame, of any destination (the specification, section Contradictions
between external figures). Two full vectors of one destination sealed together
are therefore checked when the link was idle, and reported apart when another
frame was on the wire too.

The model does not see grants or releases inside the design, so it estimates
credit and locks from the pins. A dispatched vector holds a record from its
header less the grant lead until its clearing (release, link drop, watchdog or
reset) plus the release latency. A destination has no credit when the records
of its other vectors reach its credit limit. The margins make the model exclude
a vector from the bound rather than report a false violation, and the summary
shows how many vectors each exclusion took.

A seal whose flow holds no lock still waits for a way when it joins the wait
list of its A set, because its A set, its B set and the stash are full or
because the A set is closed (the lock table chapter). Only the head of a wait
list leaves it, through a retry, so every such vector gets at least one
decision with ``done_retry`` set for its slot before its lock is decided, and
no other vector gets one. The testbench reports every retry decision with
``lock_retry``, and the model marks the vector that the lock table took for
that slot. A marked vector is a ``lock_wait`` even when its flow held no lock,
and the summary gives these vectors apart as "wait list alone". Every other
atomic vector whose flow held no lock is classified like a parallel vector,
whatever the other flows of its sets did.

Overtaking
~~~~~~~~~~

The arbiter grants the oldest eligible head of a link (the message protocol
chapter, section Grant and outstanding record), and a head's age counts whole
ticks from its queueing. A frame of the same link that starts on the wire
before a vector, although it was sealed more than ``overtake_margin_cycles``
after the vector was queued, was granted while the vector was the older head.
The vector is then reported as ``overtaken``, an error, unless its destination
had no credit at some time of its wait. A parallel or ordered vector is queued
at its seal. An atomic vector is taken as queued ``lock_queue_cycles`` after
its seal when no earlier vector of its flow held the lock during its wait and
its seal joined no wait list, and is not checked otherwise, because its
hand-over or retry time is not seen at the pins.

The summary prints one histogram for the vectors behind at most one older frame
and one for the vectors behind two or more, with a line for each number of
frames. ``write_latency_csv`` writes every dispatched vector with its reference
time, header time, latency and category.

Grant rule
----------

The grant rule (class ``GrantModel``) names the winner of every grant of the
dispatch arbiter, in oldest-first and in weighted mode, by the rules of the
chapter Dispatch protocol, sections Oldest-first grant and Weighted dispatch,
and reports every grant that differs. It keeps, for each egress link, the
pointer ``p``, the deficits ``D[0..3]`` and the guard count ``c`` of section
Weighted dispatch, with their reset values of 3, 0 and 0.

Give it the arbiter's ports with ``cycle(cycle, ps, ports)`` in every core
cycle outside a core reset, and call ``reset`` in every cycle of a core reset.
It needs no other input of the model.

===========================================================================================  ==================================================
Ports (``ArbiterPorts``)                                                                     Use
===========================================================================================  ==================================================
``head_valid``, ``head_tick``                                                                heads of the snapshot and their join ticks
``link_up``, ``outstanding``, ``credit_limit``                                               eligibility at the snapshot
``pop_valid``, ``pop_flush``, ``pop_dest``, ``pop_count``                                    end of a grant, and the frame length of its charge
``grant_valid``, ``grant_dest``, ``grant_link``, ``grant_flush``                             the grant to check
``dispatch_weighted``, ``dispatch_guard``, ``dispatch_strict``, ``dispatch_weight``          mode, guard ``N``, strict bits and weights of the snapshot
===========================================================================================  ==================================================

For a grant in cycle ``G``, the model takes the heads, credit, link state and
dispatch registers that the ports showed in cycle ``G - 5``, and the state of
the link after every earlier grant and charge of that link. A head is eligible
when it is valid, its queue has no grant whose pop came later than cycle
``G - 6``, and, if its link was up, the outstanding count of its destination is
below its credit limit. While the link is down every head of the snapshot is a
flush candidate.

Heads are compared by their join ticks. Head ``a`` is at least as old as head
``b`` when ``(tick_b - tick_a) mod 2^16 < 2^15``, and equal ticks go to the
lower destination, then the lower slice. In weighted mode with the link up,
the class rank and the visit rank of section Winner are compared first, and a
guard turn is a snapshot with ``c >= N``. Oldest-first mode and flush grants
use the tick alone. The winner is the eligible head that beats every other. If
no head does, because eligible heads joined exactly 2^15 ticks apart or their
ticks span more than half the tick range, the grant is counted as undecided
and checked only for going to an eligible head. An undecided grant fails the
run unless the scenario expects it with ``expect_undecided(reason)``, whose
reason must say why heads of one link waited 2^15 ticks (5.6 ms) or more
apart, the only case that the rule leaves open (dispatch protocol chapter,
Oldest-first grant). ``passed()`` and the ``GRANTS`` line then count them as
a failure, and the summary lists the first 20 with the eligible heads of their
snapshot. Note that an arbiter that
compares ages (``now_tick - head_tick``) grants the same heads as long as every
head joined less than 2^15 ticks before the snapshot.

The credit limit is taken from cycle ``G - 6``, one cycle before the
outstanding count, because the arbiter registers the limit before the
comparison (chapter Dispatch protocol, section Oldest-first grant). No
scenario of the CI suite raises a limit while an older head of the
destination waits, so this cycle has been read from the RTL and not seen in a
run.

The updates of section Updates are applied in grant order. The charge of a
weighted grant, ``pop_count + 4`` words, is taken from the first pop of the
granted queue after the grant, which must have ``pop_flush`` low. Strict
grants, flush grants and every grant in oldest-first mode leave the deficits
alone. A weight or guard of 0 at a port acts as 1. The updates follow the
grant that the design made, even when it differs, so that one wrong grant is
reported once and does not change the model's later choices.

===============  ===========================================================================================================================
Check            Reported when
===============  ===========================================================================================================================
winner           a grant goes to another head than the rule's winner or to a head that was not eligible, or no head was eligible
up state         a link in weighted mode gives a flush grant from a snapshot in which it was up, or a grant with a record from one in which it was down
pending charge   a link is granted with a record before the pop that charges its last weighted grant
pops             a queue is granted again before the pop of its grant, a pop finds no grant waiting, or ``pop_flush`` differs from ``grant_flush``
deficit range    a deficit other than ``D[p]`` leaves -35 to 0, or ``D[p]`` leaves -35 to 9,180, after a charge
register ports   a weight or guard of 0 at a port, once per run
===============  ===========================================================================================================================

The message of a winner or up state error gives the link, the granted head
and the rule's winner, the mode, ``N``, ``p``, ``D`` and ``c``, and each head
of the snapshot with its tick and its class and visit rank, or busy, or no
credit.

The model also counts for each link ``j`` what counters ``110 + 4j + k`` of
the interface specification (section Weighted dispatch) count: the strict
grants, the other grants with a record, and the words of each, taken as
``pop_count + 4`` at the pop. ``counter(110 + 4j + k)`` returns them. The design counts
the words as their beats leave the read-out switch, up to 63 words behind, so
compare the word counters after the drain.

``print_summary`` prints the grants checked by kind, the guard turns, charges
and undecided grants, and each link's counters and state. It gives the
cycles from ``grant_valid`` to the ``pop_valid`` of its queue over all pops,
and the undecided grants with the reason that the scenario gave or the note
that it gave none. It ends with one line, which keeps the count of undecided
grants whether they are expected or not:

.. code-block:: text

   GRANTS result=PASS errors=0 oldest_first=147 weighted=0 strict=0 flush=0 guard_turns=0 charges=0 undecided=0

In the testbench
~~~~~~~~~~~~~~~~

The scoreboard feeds the grant rule in every scenario. It reads the ports in
the scope of the arbiter, found as the one scope that also holds
``link_grant``. The heads are read at the outputs of the four slices and the
link state at ``egress_up``, which are wired straight to the arbiter's
``head_valid``, ``head_tick`` and ``link_up``, because the slices and the
ingress links have ports of these names too. ``tb/tb.vlt`` makes these signals
public. The dispatch registers are read through ``DispatchRegisters``
(``Scoreboard::dispatch_registers``). When the arbiter has no
``dispatch_*`` ports, as in release 1.0, it gives the reset values of the
registers (every link oldest-first, guard 16, weight 1), which a test can
change, and the summary says so. A scenario fails when a port of the arbiter
is not visible, when the arbiter has ``class_increment`` but not its four
register ports, for every grant that the rule reports, for undecided grants
that the scenario does not expect, and for a ``pop_valid`` that comes fewer
than 7 cycles after its grant. Seven cycles is the shortest grant path of the
slice (chapter Slice and lock table pipelines), and the weighted pipeline
model of the dispatch protocol chapter takes no earlier pop. The pulses of
``class_increment`` are counted beside the model's counters
(``Scoreboard::class_increments``), so that a scenario can compare both. A
netlist run has no internal names, and the grant rule is replaced there by the
match with the RTL record, as the rest of the model is.

Configuration
-------------

================================  =========  ========================================
Field                             Default    Meaning
================================  =========  ========================================
``core_period_ps``                10,666.67  core clock period (93.75 MHz)
``tick_origin_cycle``             0          cycle at which ``now_tick`` counted 0
``timeout_seal_interval_cycles``  4          cycles between the timeout seals of one slice
``timeout_seal_bound_cycles``     18         bound of a timeout seal after its turn in the slice
``register_latency_cycles``       4          cycles for a register change to reach the slices
``atomic_seal_window_cycles``     8          seals of one atomic flow closer than this may leave in either order
``watchdog_ps``                   0          watchdog time, 0 allows no retirement
``watchdog_slack_ps``             1,300,000  grant-to-header lead plus one tick
``watchdog_sweep_cycles``         16,450     latest watchdog retirement after the watchdog time
``watchdog_observed``             false      the harness reports every watchdog retirement
``link_down_margin_ps``           1,000,000  widening of each link-down interval on both sides
``latency_bound_ps``              2,000,000  bound on checked vectors
``release_latency_ps``            1,000,000  a released record stays live this long after the release's last bit
``grant_lead_ps``                 1,300,000  a record becomes live this long before its header
``overtake_margin_cycles``        32         a frame sealed later than this after a queued vector is younger
``lock_queue_cycles``             16         seal to queue of an atomic vector that takes a free lock
``histogram_bin_ps``              100,000    latency histogram bin
``histogram_bins``                100        bins before the overflow count
``reset_before_ps``               1,300,000  start of a reset window before the reset, one full frame and the grant lead
``reset_after_ps``                3,000,000  end of a reset window after the reset is released
``listed_errors``                 20         errors printed in full
``untraced_events_are_errors``    true       a sent event never committed nor declared lost is an error
``arrivals_reported``             false      every committed event must have arrived at its bank
``context_reset_events``          64         latest numbered arrivals of a bank whose numbers a core reset can take back
================================  =========  ========================================

The seal interval and bound and the watchdog sweep are figures of the
specification, so change them only with it. The atomic seal window of 8 cycles
and the lock queue time of 16 cycles are estimates made before the lock table
RTL existed. Set them from the design's pipeline depths once these are known,
and never raise them to hide a failure.

Results
-------

``print_summary`` prints the counts of events, drops, seals, dispatches,
flushes, releases and lock checks, the latency histograms, the errors by kind
and the first errors in full, each with the vectors involved. It ends with one
machine-readable line:

.. code-block:: text

   REFMODEL result=PASS errors=0 events=20000 committed=20000 sealed=3475 dispatched=3475 lock_dropped=0 flushed=0 missing=0 lock_checks=1284 watchdog_allowances=0 latency_checked=1304 latency_checked_max_ns=564 uncontended_max_ns=14866 contended_max_ns=34717 overtaken=0 timeout_checked=2203 timeout_worst_cycles=7

``passed`` is true only after ``finish`` and with no error.

What it does not check
----------------------

The model does not check the following, which other checks of the testbench
must cover:

* credit enforcement itself, that is, whether the design sends more vectors to a
  destination than its credit limit allows
* statistics counters and registers
* the contents of idle and training words beyond their use as link state
* events lost before the context banks (ingress FIFO drops, bank-not-ready
  drops), which you declare with ``event_lost`` or count by switching off
  ``untraced_events_are_errors``
* which context writes a core reset loses, beyond the window of Sequence numbers
* the statistics counters 110 to 125 against the grant rule's counts, which is
  left to the scenarios

Planted numbering fault
-----------------------

``tests/cases/context_sequence_fault.patch`` plants a numbering fault in the
context pipeline. The value that the update stage forwards to the next request
of the same flow keeps the old sequence number, so an event that resolves in
the cycle after an earlier event of its flow repeats that event's number.
``make refmodel-fault`` copies ``rtl`` to ``build/refmodel/fault``, applies the
patch there, builds the testbench from the copy and runs ``smoke`` (set
``REFMODEL_FAULT_SCENARIO`` for another scenario and ``REFMODEL_FAULT`` for
another patch). The target passes only when the scenario fails and the model's
summary lists ``sequence`` errors, and it fails when the scenario passes or the
model reports no such error. It was seen to fail with ``REFMODEL_FAULT`` set to
``tests/cases/release_rate_fault.patch``, with which ``smoke`` passes.

With seed 1 on commits dbb8086 and 8f088bc, ``smoke`` fails with 495 ``sequence`` and 118
``field_mismatch`` errors of the model. The model before commit dbb8086, which
took each number from the slice trace, passed the same run
(``REFMODEL result=PASS``), and the scenario failed only on the scoreboard's
own sequence checks, each listed failure a traced number of a key that did not
rise. ``back_to_back_key`` gave the same picture with the earlier model.

Planted grant fault
-------------------

``tests/cases/grant_tie_fault.patch`` swaps the tie rule in
``rtl/dispatch_select.v``. It makes the join-tick comparison strict, so that
of two heads that joined in the same tick the higher destination or slice
wins. ``make refmodel-grant-fault`` copies ``rtl`` to
``build/refmodel/grant_fault``, applies the patch there, builds the testbench
from the copy and runs ``smoke`` (set ``GRANT_FAULT_SCENARIO`` for another
scenario and ``GRANT_FAULT`` for another patch). The target passes only when
the scenario fails and the grant rule's summary line reports at least one
error, and it fails otherwise.

With seed 1 on commit 74e1ec0 (release 1.0 grant selection, with an earlier
form of the patch that compared ages) and on commit 6233818 (the weighted
grant selection), ``smoke`` fails with the same 5 differing grants, each a tie
of equal ticks between two destinations of one link. The first reads:

.. code-block:: text

   link 2: granted dest 10 slice 0 with a record, the rule gives dest 9 slice 1; mode oldest-first;
   heads of cycle 115354: d9/s1 tick 1c1c d10/s0 tick 1c1c

The target was seen to fail with ``GRANT_FAULT`` set to
``tests/cases/release_rate_fault.patch``, with which ``smoke`` passes (commit
412eed1). On the unchanged design of both commits, every link oldest-first,
``make test`` checks 31,832 oldest-first and 43 flush grants in its 52
scenarios with no difference and no undecided grant, and gives its 43 passes
and 9 listed failures as before. On commit 6233818 the dispatch registers
come from the arbiter's ports. ``make test-full`` on commit eb4fbb4 checks
395,138 oldest-first grants in its 6 scenarios with no difference.

Unit tests
----------

``make refmodel-test`` builds ``build/refmodel/refmodel_tests`` and runs it. The
runner prints each test as it runs and ends with a line ``N passed, M failed``.
It exits non-zero on any failure.

The format tests check the CRC against the CRC-32/MPEG-2 check value of
``123456789`` (``0x0376E6E7``), which uses the same parameters, and against
known answers for each frame type and a vector frame. The known answers come
from a separate long-division implementation, which the tests also carry and
compare with the library on random frames. The other format tests cover frame
round trips, every single-bit error, lane order, the egress parser with idle,
training, corrupted and cut frames, context check bits and the steering
functions, with values worked out by hand. ``egress_parser_header_cut`` cuts
headers after their first and second word and by ``link_lost``, and shows that
the checks still fire: a header whose third word is training followed by an
idle word, and one with reserved bit 1 set, are both returned with ``nonzero
reserved bits``, a cut header with a member count of 0 with its count problem,
and a header whose second word equals the training word is taken whole.
``header_cut_by_link_drop_counts_as_flushed`` passes cut headers from the parser
to the model and expects the vector flushed while the link was down, and an
``egress_format`` error for a cut header on a link that stayed up (with the
vector missing) and for one with a member count of 0.

The model tests cover count, byte and tie seals, sequence numbering across
destinations and resource drops, numbering in arrival order while two slices
commit out of order (and the errors that commit order would give), a repeated
and a skipped number, reserved flows, host writes and a flow disabled between
send and arrival, an event at the wrong bank, restarts inside and outside the
window after a core reset, a vector dropped by the lock table beside the same
run without the drop and with the drop not reported, lock table errors, a
release dropped at a full FIFO with and without the watchdog, legal, early,
late and overdue timeouts, a burst of 40 timeouts in one slice sealed one per
cycle and one per 8 cycles, register changes, reserved flows, the disabled class and bad check bits, and
trace errors. Each checker has a test that gives it a bad input and expects its
error: order, field mismatch, duplicate, unexpected and early vectors, tag
reuse, missing vectors, locks (no release, a late release, a wrong tag),
atomic seal order, the latency bound behind one older frame of either
destination, overtaking, and watchdog retirements before, after and missing
from their window or after a release. Other tests show the accepted cases:
a flushed vector while its link was down, the watchdog allowance, a lock passed
on by a link drop and seals within the atomic window. Further tests cover a watchdog lowered in mid-run and one set too late to
excuse a vector, vectors cut by and sent across a core reset against the same
frames outside the reset window and a vector open at the reset, a vector
behind two older frames, one of them on the wire at its reference, and an
overtaking that a destination without credit allows.
The grant rule tests drive the arbiter's ports cycle by cycle. They cover
ties of equal ticks (and the swapped tie rule), ticks compared across the wrap
and heads 2^15 ticks apart (an undecided grant that fails the run until the
scenario expects it), the cycles from a grant to its pop, a pop in cycle
``G - 5`` and ``G - 6``, credit at
the snapshot on an up and a down link, the pointer moving from its reset
value, a deficit above zero keeping the link ahead of an older head, a debt
kept when the pointer leaves, the quantum added at the visit, a positive
deficit given up, the guard turn after ``N`` strict grants with a weighted
head waiting and a strict grant without one, flush grants that change no
state, a weighted grant charged while its link is down, both holds of
weighted mode, a mode change that keeps the state, the mode and strict bit of
the snapshot, a weight or guard of 0 acting as 1, pops without a grant or with
the wrong flush bit, and a core reset. Each wrong grant is expected with its
heads, keys and state in the message.
A last test drives 20,000
random events through a simple in-order design that shares no code with the
model, expects no error, and then expects exactly one error when that design
swaps two members of one vector.
