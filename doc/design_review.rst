Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix now in the design, and the test or run that covers it. Rows R1 to R13 come
from the review of the architecture, rows S1 to S5 from a second review of the
plan. Rows T1 to T8 come from the review of the two-cycle slot slice, rows T9
and T10 from the review of its registered block RAM reads, and rows
L1 to L7 from the review of the seven-stage lock table, both made on their
chapters and models before their RTL. Rows F1 to F4 are shortfalls that
release 1.0 listed among its own known issues, and rows L8 to L13 come from
the review of the four-way lock table with wait lists, made on its chapter
before its RTL. Rows W1 to W5 come from the review of
the plan of weighted dispatch for the second release, and rows W6 to W12 from
the review of its specification, both made before its RTL. Rows L14 to L17
come from the review of the lock table of release 2.1, with two tables and a
stash, made on its chapter before its RTL. The scenarios that
rows W1 to W12 name were run on seed 1, the ``ci`` ones on commit a6f0f6d and
the ``full`` ones on commit 6f95a5b, with the results of the verification
chapter (section Weighted dispatch scenarios). Their model runs
have been run (chapter Dispatch protocol, section Weighted pipeline model). A test
named here is a scenario of the top-level testbench (see the verification
chapter) unless it says otherwise, and its status in the current release is
in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a credit burst of eight full vectors to one destination, a
       count-sealed vector to another destination of the same link left
       6.6 µs after its last member, because the frame FIFO took any vector
       that fitted.
     - high
     - A link takes its next vector only when its frame FIFO holds fewer than
       12 beats, and a frame starts on the wire while its handles are read.
     - Scenario ``credit_burst``, latency asserted against 2 µs.
   * - R2
     - Four destinations of one link sealing full vectors together put the
       last header out 5.45 µs after its last member, and the plan exempted
       that case from the bound.
     - high
     - Oldest-first grant per link. The case is recorded in the specification
       as a contradiction between external figures, with its arithmetic.
     - Latency histogram of every vector in the full-rate run, contended and
       uncontended reported apart.
   * - R3
     - One read-out engine per slice at one handle per cycle held a vector
       1.23 µs behind three full vectors of its slice on other links.
     - high
     - Read-out at two handles per cycle, one engine per slice taking grants
       in order, and its wait (0.58 µs at most) hidden under the link's lead.
     - Scenario ``readout_contention``, latency asserted.
   * - R4
     - A lost release leaked a credit and, for an atomic flow, a lock. A
       duplicated release added a credit, and a credit reset at link-up let
       late releases double it.
     - high
     - Outstanding records. Credit is the limit less the live records, a
       release must match destination, tag and flow, unmatched releases are
       dropped and counted, the watchdog retires records by age, and credit is
       never reset.
     - Scenarios ``release_lost``, ``release_duplicate`` and
       ``release_late``, each checking credit and lock state. Murphi protocol
       model.
   * - R5
     - The watchdog freed the lock of a vector still queued behind a failed
       egress link, so a second vector of the flow left on another link and
       the first followed later.
     - high
     - On link down, frames in the FIFO and every vector reaching a queue
       head of the link's destinations are flushed and counted, and a flushed
       atomic vector hands its lock on once.
     - Scenario ``egress_down_atomic``. Murphi protocol model.
   * - R6
     - A 64-bit header had no room for a record number and generation, so a
       late release matched a newer vector in the same slot.
     - medium
     - 96-bit header with a 32-bit tag (record and 21-bit generation), echoed
       by the release.
     - Scenario ``release_late`` with the record reused.
   * - R7
     - A release and a seal of one atomic flow in neighbouring cycles each read
       the lock entry before the other's write, leaving a vector parked behind
       a free lock.
     - high
     - Seals and releases share one lock table pipeline, releases first, with
       in-flight entries of the same flow forwarded.
     - Murphi pipeline model, and scenario ``seal_release_offsets`` at every
       cycle offset within the pipeline depth.
   * - R8
     - Two back-to-back events of one key both missed and opened two slots, and
       an event one cycle after a seal became a 33rd member.
     - high
     - The lookup forwards in-flight openings and seals.
     - Murphi pipeline model, and scenario ``back_to_back_key``.
   * - R9
     - Timeout FIFOs kept stale entries, so a 1 ms timeout needed 2,600 entries
       against 1,024, and a shortened timeout fired late.
     - medium
     - One doubly linked list per timeout class through the slot table,
       unlinked at count or byte seal, with the head compared against the
       current register.
     - Scenario ``timeouts``: a slow flow with a long timeout beside hot
       flows of the same class, and a register change in mid-traffic.
   * - R10
     - With 1,024 slots per slice and a flow-only hash, 4,096 open vectors
       overflowed some slice almost surely, and one destination without credit
       took every slot within 6 ms.
     - high
     - (Flow, destination) steering, 1,280 slots and 10,240 handles per slice,
       and per-destination caps per slice.
     - Scenarios ``capacity`` (4,096 open vectors, 32,768 handles) and
       ``stalled_destination``.
   * - R11
     - During a context PHY reset, events of that bank blocked the heads of
       every ingress FIFO, stopped the other bank and the releases, and the
       FIFOs overflowed.
     - high
     - Separate FIFOs per bank and for releases, releases first, and events of
       a bank that is not ready dropped at the FIFO head and counted.
     - Scenario ``reset_sram`` with releases flowing.
   * - R12
     - Four forwarded clocks use GR_PCLK pins with a placement-dependent fabric
       delay, and IDDRX1F at 250 MHz is at its rated limit.
     - medium
     - The eye budget takes the clock path from routed delays and marks every
       assumed datasheet figure. DELAYF is trained from live frames.
     - LVDS skew budget in the budgets chapter (``make budgets``), and scenario ``drift``, which keeps a per-pair skew of up to 400 ps.
   * - R13
     - Egress was budgeted as one 4 Gb/s pool, but each link serves four fixed
       destinations, and random destinations overload one link in 3.6% of
       draws.
     - medium
     - Egress budgeted per link, the full-rate run states its destination
       spread, and caps keep an overloaded link's losses to its destinations.
     - Full-rate run with its spread stated, and scenario
       ``egress_overload``.
   * - S1
     - A parked atomic vector for a destination whose link had failed received
       the lock after the flush was over, was never granted, and hung its flow
       on healthy destinations.
     - high
     - The queues of a down link keep draining, so a vector queued by a lock
       hand-over is dropped and passes the lock on.
     - Scenario ``egress_down_parked``. Murphi protocol model.
   * - S2
     - A granted atomic vector flushed from a frame FIFO passed its lock on,
       and its record, still live, freed the lock a second time at the
       watchdog while a later vector was held.
     - high
     - A flushed granted vector has its record retired at once, and that single
       retirement returns the credit and passes the lock on.
     - Scenario ``egress_down_atomic`` run past the watchdog time. Murphi
       protocol model.
   * - S3
     - With a 4-bit generation and reuse of the lowest free record, a stale
       release matched the sixteenth next vector of the flow, and a core reset
       that cleared the generations repeated tags at once.
     - high
     - Records reused in FIFO order, a 21-bit generation, and generations kept
       through a core reset.
     - Scenario ``release_late`` after record reuse, and scenario
       ``reset_core`` with releases held across the reset.
   * - S4
     - Steering atomic flows by flow alone put all 496 handles of each of 64
       flows into one slice, which overflowed in about 10% of flow sets within
       the required totals.
     - high
     - Every class is steered by (flow, destination), and the lock table is
       one central unit indexed by flow that takes sealed atomic vectors from
       all four slices.
     - Capacity derivation in the specification, and scenario
       ``capacity_atomic``.
   * - S5
     - A context PHY reset lost a write still in the SRAM domain, so a flow
       sequence repeated, and calibration overwrote a live flow's context.
     - medium
     - Context writes stay in the core domain until the PHY confirms them and
       are replayed after calibration. One word per bank is reserved for
       calibration.
     - Scenario ``reset_sram`` checking flow sequences across the reset.
   * - T1
     - A slice with 13 or more expired atomic vectors of one class and a storm
       of lock hand-overs for the same slice stopped admitting commands once
       its lock request queue held 13, so it took no more lock decisions, the
       lock table's done queue never drained, and all ingress stopped.
     - high
     - Lock decisions and grants enter whatever the lock request queue holds,
       because neither pushes a lock request. Only timeouts and events check
       it.
     - Scenario ``lock_path_storm``, which shows no deadlock. It fails on late
       timeout seals, overtaken vectors and one latency miss under the storm,
       listed as a known issue.
   * - T2
     - A chained timeout was decided against the expired bit of the previous
       head, so it sealed a vector opened five ticks later 45 cycles before
       its deadline.
     - medium
     - Every timeout is checked against the age of its own slot, taken from
       the tick that its link carries.
     - Scenario ``chained_timeout_deadline``, which fails on any vector sealed
       before its deadline.
   * - T3
     - With deadlines over two ticks and a lock decision waiting in every
       slot, the sixteenth timed-out vector was sealed 61 cycles after its
       deadline and left 2.08 µs after it.
     - high
     - Hand-overs never take a slot from a waiting timeout, and slots are
       shared by position. The bound is derived without a condition on the
       load, ``14 + 4b`` cycles (specification, Sealing). In the two-tick case
       at the worst mix it gives 2.04 µs from the deadline to the pins, which
       is listed as a known issue.
     - Scenario ``timeout_two_ticks``, timeout bound checked by the reference
       model. The scenario fails, because its stimulus does not reach the
       worst mix on the two-cycle slot slice.
   * - T4
     - An event could wait behind lock decisions for any number of slots, so
       the last member of a count-sealed vector under a release storm left the
       vector 2.08 µs after it.
     - high
     - Each slot position prefers one source, so an event at the head of its
       FIFO waits at most three slots. At the worst mix the bound holds with
       at most 3 events queued ahead, which a slice with more than 0.225 of the
       messages exceeds. This is stated as a limitation in the pipeline chapter
       and listed as a known issue.
     - Scenario ``count_seal_storm``, 2 µs bound checked.
   * - T5
     - The event FIFO raised ready with four free entries while four events
       could still arrive after ready fell, so a fifth was lost.
     - medium
     - Ready is computed from the next-state count and is high only while five
       of the eight entries are free.
     - Scenario ``slice_stall_events``, which traces every accepted event. It
       fails, because its stimulus no longer makes the slice hold events for
       eight cycles, so the threshold is checked by the testbench stop on an
       event that meets a full FIFO.
   * - T6
     - Cap counts in LUT RAM had one read port for three reads per slot, and a
       release written between a count's read and its increment was lost, so a
       destination stuck at its cap.
     - medium
     - The counts are kept in two LUT RAM copies, one read by the cap check
       and one that reads and writes one word per cycle, so an increment and a
       release of one destination are applied in the same update.
     - Scenario ``dest_cap_churn``.
   * - T7
     - The unit chapter still listed same-cycle handshakes for the lock ports
       and gave no credit return or buffer depth.
     - low
     - Credit interfaces listed with their depths in the unit and pipeline
       chapters.
     - ``make interfaces`` on the synthesized netlist.
   * - T8
     - The order between grants and lock decisions was not stated, and the
       second write of the shared link memory was given the wrong slot parity.
     - low
     - Grants take a path of their own in the free read cycle of each slot,
       and the chapter gives the parity of both link writes.
     - Murphi slice pipeline model, parts 1, 3 and 4.
   * - T9
     - A timed-out vector of the eighth deadline of a tick at the worst mix,
       behind a 32-member frame of another slice on its link that waited in
       that slice's read-out queue behind three full vectors, left about
       2.26 µs after its deadline. The Sealing figures counted 5 cycles from
       head to grant instead of 7 to 10, and the registered reads added two
       cycles from grant to first beat.
     - high
     - The read-out job is pushed in the hold step of the grant path, so the
       first beat follows the grant by 10 or 11 cycles as before. The
       specification (Sealing) derives the path from the arbiter's snapshot
       and turns and the measured egress figure (1.99 µs), and lists a held
       turn (2.03 µs), a frame ahead held in its slice's read-out (2.34 µs)
       and the two-tick case (2.14 µs) as known limits.
     - Testbench case 23 of the pipeline chapter, not yet a scenario.
       Scenario ``readout_contention`` for the grant to first beat latency.
   * - T10
     - No slice model run entered a lock decision, because no configuration
       set ``ATOMIC_KEY``. With it set, part 1 failed when a lock decision
       dropped a vector of a key whose earlier vector was still queued.
     - low
     - A drop is allowed only when every earlier vector of the key has left,
       as in the lock table, which drops only while the flow holds no lock.
     - ``make model``, run ``slice_part1_atomic``.
   * - L1
     - The registered release port of the lock table took one release in three
       cycles, so a storm of 2,048 atomic releases at the full ingress rate lost
       about 750 of them at the ingress FIFOs.
     - high
     - Releases reach the lock table against four credits into a four-entry
       buffer, one per cycle. The arbiter's release input takes one release
       per cycle into a queue of its own.
     - Scenarios ``release_storm`` and ``release_storm_atomic``.
   * - L2
     - A decision offered again every second cycle met a slice that admits on
       fixed even cycles, so the done queue filled, the all-slice room rule
       stopped every request and the whole chip stalled.
     - high
     - Lock decisions are sent against credits, one per credit, and never
       offered again.
     - Scenario ``lock_path_storm``.
   * - L3
     - No model configuration had four vectors of one flow, so a seal behind a
       longer parked list that dropped its carried link passed the model.
     - medium
     - A configuration with one flow and four vectors, and its bad variant.
     - ``make model``, lock table runs.
   * - L4
     - Sets cleared to zero read as "parked behind vector 0" in the new
       encoding, so after reset an atomic vector of flow 0x00001 parked forever.
     - medium
     - The reset value of a way is the free code.
     - Scenario ``lock_flow_zero_after_reset``.
   * - L5
     - The latency table had no lock table row, and nine queued seals put an
       atomic vector at 2.08 µs.
     - medium
     - The lock path and its queueing are rows of the latency table, and
       atomic vectors are reported apart.
     - Latency of atomic vectors in ``full_rate``.
   * - L6
     - The chapter said the release stall was never exercised in the model,
       which it is.
     - low
     - Sentence corrected.
     - ``make model``, lock table runs with and without the stall.
   * - L7
     - A read guard on the way alone would ignore a flow's real entry after a
       write to another set and give a second holder.
     - medium
     - The guard compares set and way.
     - Chapter text and the lock table RTL, scenario ``seal_release_offsets``.
   * - F1
     - The lock table held 1,024 locks in 512 sets of two ways against 2,048
       records, so a third flow needing a lock in one set was dropped at seal
       even with the table nearly empty, and ``release_storm_atomic`` dropped
       1,024 of its 2,048 atomic vectors.
     - high
     - Four ways per set (2,048 locks, now 4,096 in two tables and 16 in a
       stash), and a seal that finds no place joins the wait list of its set
       (its A set) and takes its lock by a retry through its slice (chapter
       Lock table). No seal is dropped. A vector that waits for
       a way misses the 2 µs bound, which the specification lists.
     - Scenarios ``release_storm_atomic`` (passes), ``lock_set_eight``
       (passes with the B sets and the stash filled first, 16 waits and 18
       retries) and ``corner_lock_set`` (passes, eight flows of one A set
       hold at once), ``make lock-test`` with two full sets, ``make model``
       runs ``lock_wait_*``.
   * - F2
     - The slice wrote the prev link through the port of the block that holds
       record fields 4 to 6 in the cycle in which stage 2 could read the same
       slot on the other port. With the write put back at that cycle, the
       read-during-write check stops 14 of the 41 CI scenarios, so release 1.0
       used undefined record data in ordinary traffic. The host statistics
       took a collided read too.
     - high
     - Record columns B, C and P are written in the next apply cycle, and the
       statistics slot takes the written word. Every block RAM of the design
       has a simulation check that stops on a collided read whose data is
       used (chapter Aggregator slice, Reads during writes).
     - ``make read-collision-test`` (planted collision, stops
       ``back_to_back_key``), the checks in every scenario, planted lock table
       faults in ``make lock-test``.
   * - F3
     - The reference model took each flow's sequence number from the slice
       trace, so a context path that repeated a number passed ``smoke``.
     - medium
     - The model numbers every flow's events in steering order and compares
       the slices' numbers, and models the lock table's decisions and the
       releases dropped at full ingress FIFOs from the ports.
     - ``make refmodel-fault`` (planted numbering fault, fails ``smoke``),
       ``make refmodel-test``.
   * - F4
     - Timed-out vectors behind the slice spacing, behind a frame waiting in
       its slice's read-out and in two consecutive ticks, atomic vectors behind
       lock requests or in a release storm, and count seals at the worst mix
       missed 2 µs by design (2.03 to 2.34 µs), and three of the scenarios that
       aimed at these cases no longer reached them.
     - high
     - The arbiter takes 5 to 8 cycles from head to grant (7 to 10 before), the
       read-out switch 2 cycles (3), and a granted link no longer skips its
       next turn. Events get one slot in two against timeouts alone. The cases
       that still miss are listed in the specification and the README.
     - Scenarios ``corner_two_ticks``, ``corner_timeout_readout``,
       ``corner_timeout_spacing``, ``corner_count_share`` (passes),
       ``corner_atomic_requests``, ``corner_atomic_storm``,
       ``timeout_two_ticks``, ``slice_stall_events``, ``slice_case_23`` and
       ``full_rate_timeouts``.
   * - L8
     - A busy set, once closed, never reopened: every vector of a flow holding
       a way joined the wait list and needed its own retry, one retry served
       the whole table, and a flow at one link's rate kept the set closed until
       its slots overflowed. The first fix, a mark per way under which a seal
       whose flow held an unmarked way parked at once, let a waiting seal
       starve while every holder kept a vector parked at each release.
     - high
     - Fixed for the wait: every seal of a closed set joins the wait list, and
       the marks are gone, so the holders' parked lists only drain and a
       waiting seal is passed only by the vectors parked or waiting ahead of
       it when it joined (lock table chapter, Wait bound). The drain rate of
       closed sets, which again limits the holders, is stated as a limit.
     - ``make model`` runs ``lock_wait_ways``, ``lock_bad_closed_park`` and
       ``lock_bad_unbounded_wait`` (the marks rule, fails the pass count),
       ``make lock-test`` with its starvation phase and the planted marks rule
       (fails), scenarios ``lock_starve`` and ``lock_set_eight``.
   * - L9
     - The slice chapter still admitted events up to 12 of 16 lock request
       queue entries with a retry admitted on top, so a retry could overflow
       the queue and stop every wait list.
     - medium
     - A retry goes from the apply stage straight to the lock table, ahead of
       the queue and without a credit, and a simulation check stops on a push
       into a full queue.
     - Planted fault in the pipeline chapter (queue limit removed stops
       ``lock_path_storm``), the check in every scenario.
   * - L10
     - No model or testbench had two closed sets, so a "token busy" shortcut
       that leaves a set not due would have passed.
     - medium
     - The token is held for its set. The unit testbench has two full sets and
       80 sets due at once.
     - ``make lock-test`` with the token-busy fault (fails), ``make model``
       runs ``lock_wait_two_sets`` and ``lock_bad_token_busy``.
   * - L11
     - The wait bound counted 512 retries instead of 513 and used an unloaded
       retry round trip, about 1.1 ms under a release storm.
     - low
     - The bound uses 513 R, and a retry bypasses the slice's queue and goes
       first at stage 0, so the loaded R is at most 178 cycles.
     - Chapter Lock table, Wait bound (derivation only, not measured).
   * - L12
     - The capacity table counted flows holding locks where it meant flows
       wanting them, and left out seals that wait only because their set is
       closed.
     - low
     - The table counts active atomic flows and says that every seal of a
       closed set waits.
     - Specification, Capacity (text).
   * - L13
     - Counter 102 had three different definitions.
     - low
     - One name everywhere: atomic seal joined a lock table wait list.
     - Scoreboard check of retries against counter 102 in every scenario.
   * - W1
     - Link take, the free record and the slice spacing were counted as
       eligibility, and a destination without an eligible head gave up its
       deficit. With 32-member frames a link takes about once in 27 turns, so
       every deficit was lost between takes and weights 1:2:4:8 each got about
       a quarter of the link. A down link had no eligible head, so no flush
       grant went out and queued atomic vectors kept their locks, the R5 case.
     - high
     - Eligibility is the queue and credit test of release 1.0, and take,
       record and spacing only hold the winner at the grant stage. A turn
       without a grant changes no deficit. A down link is drained by flush
       grants, oldest-first in either mode, which change no weighted state.
     - Scenarios ``weighted_share`` (its 32-member phase, shares within
       0.50% of the weights) and ``weighted_link_down_atomic`` (21 flush
       grants, one lock release per vector), both run and passing.
   * - W2
     - With a quantum below one frame, two weight-1 destinations with 36-word
       heads needed several rounds of quanta before either could send. If
       deficits changed only at grants the link never granted, and if turns
       without a grant changed them, the next turn of the link, registered
       before the change landed, repeated or undid it, so a reference model
       named another winner.
     - high
     - A quantum of 36 words, the longest frame. A visit starts with a
       deficit above zero and carries its debt, so every visit grants. Every
       change is made with a grant or its charge at the pop, a granted link
       skips its next turn, and a turn with its link's charge pending gives
       no grant.
     - The grant rule's check of every grant in every scenario, and
       ``weighted_share`` with frames of 1 to 32 members (shares within
       0.23%), run and passing.
   * - W3
     - Testing each head's deficit against its frame length needed member
       counts at the 16 leaves, a comparison each and a wider tree, about 730
       logic cells against an allowance of 473.
     - high
     - Each destination enters a class rank and a visit rank where the four
       destination winners meet, and a frame is charged at its pop from
       ``pop_count``. The specification's itemized estimate is 415 logic
       cells.
     - Per-unit table of the first synthesis with the change, against 5,203
       logic cells for the arbiter, planned.
   * - W4
     - A member count shown at each head needed the next head's count at a
       pop, which the slice's queue link memory (three DP16KD, every bit
       used) does not hold. That meant a fourth block per slice, 208 of 208,
       or a second dependent record read in the grant path.
     - medium
     - No head count. The frame is charged at its pop.
     - Per-unit table of the first synthesis with the change, no slice
       change and no added block RAM, planned.
   * - W5
     - A weighted atomic vector behind a strict-priority destination kept busy
       at 0.87 M full vectors/s held its flow's lock without a record, so the
       flow's next vector for an idle link waited as long as the strict
       traffic lasted. A weight of 0 never granted, even on an idle link.
     - medium
     - A guard ``N`` per link (16 at reset) turns the class ranks round after
       ``N`` strict grants in a row with a weighted head eligible, and the
       specification bounds the weighted wait. A weight or guard of 0 is
       stored as 1, and weights reset to 1. In return a strict-priority
       vector can wait for one guard frame (3.03 µs).
     - Scenarios ``atomic_behind_strict`` (passes, 16 or 17 strict grants
       ahead of the atomic vector, at most 20.4 µs against ``Tw`` of
       59.6 µs) and ``strict_beside_weighted`` (runs of at most 16 strict
       grants, passes with the bounds that count two frames ahead).
   * - W6
     - The weighted bound priced every frame at its wire time, but a frame of
       one or two members is limited by the grant loop. With weights 1, 2
       and 4 and no strict traffic (the worked example's first row), the
       visits of destinations 2 and 3 are 14 and 28 frames of 5 words and one
       of 36 each. A 3-beat frame gives the next grant 20 cycles after its
       own, and the hold for the pending charge, met at nearly every such
       grant, makes it 28 cycles (0.299 µs against 0.16 µs on the wire), so
       ``Tw`` was 16.7 µs and not 11.03 µs. A read-out that waits for three
       other vectors of its slice (54 cycles) is not hidden behind a short
       frame and adds about 24 µs more.
     - medium
     - Every frame keeps its link for at most ``max(t (n + 4), L)``, with
       ``L`` of 84 cycles (0.896 µs), and a visit for at most
       ``floor((Q w - 1) / m) x L + F``. The worked example gives 41.8 µs
       (16.7 µs without read-out waits), 137.8 µs and 870.7 µs (844.5 µs).
       The strict bounds keep 1.88 and 3.03 µs because ``L`` is below
       ``F``. The hold is no longer called rare.
     - Scenarios ``weighted_short_frames`` (passes, gaps of at most 20
       cycles alone and 28 beside full vectors) and ``strict_beside_weighted``
       (passes), both run. Model run ``dispatch_bad_pending_hold``,
       which fails as expected.
   * - W7
     - ``strict_beside_weighted`` checked every weighted vector against
       ``Tw``, which bounds only a vector that is the oldest eligible head of
       its destination. With destinations 5 to 7 saturating, a vector ten
       deep waits about ten visits from its seal on RTL that follows the
       rule, so the scenario would fail every run.
     - medium
     - ``Tw`` counts from the cycle in which the vector becomes the oldest
       eligible head of its destination, as the specification now states, and
       both scenarios measure from the cycle in which the model sees this.
     - Scenarios ``strict_beside_weighted`` and ``atomic_behind_strict``,
       both run. They measure from the cycle that the testbench's watch of
       the arbiter's ports sees, not the model. On that measure
       ``strict_beside_weighted`` found waits up to 0.115 µs above ``Tw``,
       because the vector became eligible just after its link granted the
       frame ahead of it. ``Tw`` and ``Ts`` now count that frame beside the
       one on the wire (specification, section Weighted dispatch), and the
       scenario passes.
   * - W8
     - ``weighted_link_down_atomic`` required the pointer, deficits and
       guard count to stay unchanged while link 2 was down, but the pop of a
       weighted grant that is pending when the link fails is charged as
       usual. With 1-member frames the link nearly always fails within 20
       cycles of a weighted grant, and the deficit then drops by
       ``pop_count + 4`` on correct RTL.
     - low
     - The scenario allows exactly one charge during the outage, that of the
       last weighted grant before the link went down, and the interface's
       row for a pending pop says that it is the only change.
     - Scenario ``weighted_link_down_atomic``, run and passing: one deficit
       changed during the outage, by the 14-word charge.
   * - W9
     - The waiting charge had no load condition beyond ``pop_flush`` low, so
       the pops of strict grants loaded it too. After a 32-member strict grant
       and a 1-member weighted grant, the strict pop left 36 in the register,
       the weighted grant's charge fired at once with 36, its own pop found
       the pending bit clear and its 5 words were never charged. ``D[p]`` was
       31 words off and the model named another winner.
     - low
     - The waiting charge is loaded only while the charge-pending bit is set.
       This needs no clear, and the pop of an earlier strict grant always
       arrives before the weighted grant sets the bit.
     - Scenario ``weighted_short_frames`` (its alternating phase, 25
       weighted grants right behind a 32-member strict grant), run and
       passing, and planted fault 15 of ``tests/mutations/table.csv``. Model
       run ``dispatch_bad_charge_load``, which fails as expected.
   * - W10
     - ``dispatch_register_churn`` wrote registers from 8 cycles before to 8
       after a grant. A write taken in cycle ``W`` reaches the copy at
       ``W + 4`` and a grant ``G`` uses it from a snapshot at ``G - 6``, so
       the boundary is between ``W = G - 11`` and ``G - 10``, which the sweep
       never reached.
     - low
     - The sweep covers -14 to +2 cycles around each grant.
     - Scenario ``dispatch_register_churn``, run and passing, which reaches
       every offset of the ports' change from -10 to +6 cycles of a grant,
       the host port's -14 to +2. Model run ``dispatch_register_write``,
       which passes with one write per run.
   * - W11
     - The third row of the worked example gave 76 + 148 weighted words and
       the text 224. Quanta of 72 and 144 with 5-word frames give 15 frames
       (75 words) and 29 frames (145 words), 220 in all, so ``Tw`` at wire
       time was 838.4 µs and not 838.5 µs.
     - low
     - The row reads 75 + 145 words. With the loop time of W6 it gives
       870.7 µs (844.5 µs without read-out waits).
     - Arithmetic of the specification, recomputed. The ``Tw`` check of
       ``strict_beside_weighted``, run, computes the second row from its own
       settings, 138.980 µs since the bound counts a frame on the wire and a
       granted frame ahead.
   * - W12
     - The per-class counters counted by the strict bit in either mode,
       while the protocol defines weighted and strict grants in weighted mode
       only. In the release 1.0 suites counter 111 counted every grant as
       "granted to a weighted destination", while the verification row
       expected no weighted or strict grant.
     - low
     - Counter +0 counts strict grants (weighted mode with the strict bit
       set) and +1 every other grant with a record, with the word counters
       alike, so a link in oldest-first mode counts everything on +1 and +3.
       This departs from counting by the strict bit alone, which would move
       oldest-first grants to +0 whenever a strict bit is set.
     - Scenario ``class_counters`` in oldest-first mode (+0 and +2 stay
       zero), ``weighted_share`` and ``strict_beside_weighted``, all run, with
       the counters equal to the pins, ``class_increment`` and the grant
       rule.
   * - L14
     - Two slices that take one decision per 8 cycles and keep sealing new
       flows that find places keep their done queues above the room that a
       wake request and a release need in every queue. In a cycle-by-cycle
       trace no wake request or release entered for 3,000 cycles, and with
       the 4,112 places of two tables and the stash the block could reach
       about 16,400 cycles, beyond the ``513 R`` of one retry.
     - medium
     - Each due set keeps the slice of its wait list's head, so a wake
       request needs room only in that slice's done queue. A release that
       has waited 64 cycles for room holds seals out of stage 0 until it
       enters, so it waits at most 430 cycles while no hand-over ahead of it
       is held back by timeouts (lock table chapter, Requests and Wait
       bound). Each turn of the due queue is counted as ``R + 1``.
     - Simulation check in every run of the lock table that a wake request's
       decision goes to the slice whose room it took; ``make lock-test``
       room case with two slow slices.
   * - L15
     - The specification still described the single table: 2,048 locks, the
       binomial chance table of one table, no figure for the stash or for a
       seal that finds no place, and a 2 µs exclusion that would skip the
       vectors taking a B way or a stash entry.
     - medium
     - The specification's Capacity (Locks) derives the chance of a wait for
       two tables and the stash from the occupancy equations and gives the
       Monte Carlo figures with the real hashes, the flow sets that defeat
       them, and the block RAM plan of 208 of 208. Latency and Order and
       locks name the three places.
     - ``make lock-room`` (10^7 and 10^8 seals, strides, rank and spread
       checks, each planted bad hash rejected); scenario ``full_rate_atomic``.
   * - L16
     - The pipeline model put flow ``f`` in one set only, so the guards and
       forwarding of table B and the stash and the rule that only a freed A
       way makes a set due were not model-checked. With a read guard that
       ignores the table, a write to the same set number and way of the
       other table hides a real entry and two vectors of one flow hold the
       lock.
     - medium
     - The model holds tables A and B and the stash, with an A set and a B
       set for each flow, and checks one place per holding flow and the
       placement rule.
     - ``make model``: ``lock_three_hold`` and ``lock_wait_ways`` (both
       bounded to 30 cycles after reset), ``lock_wait_two_sets``,
       ``lock_wait_parked``, ``lock_wait_stash`` and ``lock_stash_two``
       pass, and ``lock_bad_b_forward``,
       ``lock_bad_stash_forward``, ``lock_bad_table_guard`` and
       ``lock_bad_fuller_set`` fail as expected; ``make lock-test`` case with
       the same set number in both tables.
   * - L17
     - A waiting head's retry may take a B way or a stash entry and leave a
       freed A way to the next head, which the chapter's order section did
       not say, and the host statistics move was costed at 350 logic cells.
     - low
     - The lock table chapter says where a retry may take its lock. The
       measured cost of the statistics move is 376 LUT4 equivalents.
     - ``make lock-test`` placement case in which a later seal of a closed
       A set takes a B way by its retry; ``make synth`` of the host port.
