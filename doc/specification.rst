Event vector aggregator specification
=====================================

The event vector aggregator takes events from eight ingress links, groups the
events of one flow and destination into vectors, and sends each vector as a
frame of handles to one of 16 destinations over four egress links. It runs on
a Lattice LFE5U-85F, speed grade 8, in the CABGA554 package. This chapter
describes what the design does as seen from its links, its SRAM banks and its
host port. The wire formats and registers are in the interface specification,
the unit ports in the chapter on unit interfaces, and the pipelines in the
chapters on the slice pipeline and the message protocol.

Operation
---------

A link partner sends 128-bit frames back to back on two LVDS data pairs with a
forwarded clock. Each frame is an event, a release, an idle frame or a
training frame. An ingress link aligns to the frames, checks their CRC, and
places events and releases in elastic FIFOs. Events go to one FIFO per context
bank and releases to a FIFO of their own.

Flow steering takes one event per cycle for each of the two context banks and
one release per cycle for the dispatch arbiter, each by round-robin over the
eight links. The order in which a bank output takes the events of one flow is
that flow's arrival order. Releases never wait behind events.

A context controller reads the 36-bit flow context word of each event from its
SRAM bank, passes the event and the context to the slice chosen by the
(flow, destination) hash, and writes the word back with its sequence number
advanced. A later event of the same flow sees every earlier update, even one
still on its way to the SRAM.

Each of the four aggregator slices looks up the open vector of the event's
flow and destination. A miss opens a vector in a free slot, and a hit appends
the event's handle. A vector is sealed when its member count reaches the count
limit, when its byte sum reaches the byte limit, or when it has been open for
its timeout. A sealed parallel or ordered vector joins the queue of its
destination in its slice. A sealed atomic vector goes first to the lock table,
and joins its queue only once its flow's lock is its own.

For each egress link, the dispatch arbiter grants the oldest eligible queue
head among the link's four destinations in all four slices. The second release
can instead serve a link by weighted dispatch with a strict-priority class
(section Weighted dispatch). The grant opens an outstanding record, which
gives the vector its tag and takes one credit from its destination. The slice
then reads the header and the handles out to the egress link, two handles per
cycle, and the frame leaves on the wire while its handles are still being
read.

A worker answers every vector with one release carrying the vector's tag. The
release frees the outstanding record, which returns the credit, and, for an
atomic vector, hands the flow's lock to the oldest parked vector of the flow.

Frames and words
----------------

Ingress frame
~~~~~~~~~~~~~

An ingress frame is 128 bits, ``F[127:0]``, sent most significant bit first,
and frames follow each other with no gap. At bit time ``t`` (0 to 63 within a
frame) lane 0 (``rx_d0``) carries ``F[127-2t]`` and lane 1 (``rx_d1``) carries
``F[126-2t]``. Bit times alternate between the rising and the falling edge of
the forwarded clock (250 MHz, so 500 Mb/s per lane), and bit time 0 of a frame
may fall on either edge. A link therefore carries 7.8125 million frames per
second.

=============== ======================================================
Bits            Field
=============== ======================================================
``F[127:120]``  sync, ``8'hD5``
``F[119:116]``  type: 0 idle, 1 event, 2 release, 3 training
``F[115:32]``   type fields, below
``F[31:0]``     CRC-32 of ``F[127:32]``
=============== ======================================================

============ ==================================================================================================
Type         ``F[115:32]``
============ ==================================================================================================
event        flow ``[115:96]``, destination ``[95:92]``, byte count ``[91:76]``, handle ``[75:44]``, zero ``[43:32]``
release      flow ``[115:96]``, destination ``[95:92]``, vector tag ``[91:60]``, zero ``[59:32]``
idle         zero
training     ``84'h333333333333333333333``
============ ==================================================================================================

The CRC is CRC-32 with polynomial ``0x04C11DB7`` and initial value
``0xFFFFFFFF``, computed most significant bit first with no reflection and no
final inversion. A frame with a bad CRC, a bad sync byte or a type above 3 is
counted and discarded. Reserved bits are sent as zero and ignored on receipt.

Egress frame
~~~~~~~~~~~~

An egress link sends 32-bit words ``W[31:0]`` most significant bit first. At
bit time ``t`` (0 to 15 within a word) lane 0 (``tx_d0``) carries ``W[31-2t]``
and lane 1 (``tx_d1``) carries ``W[30-2t]``. The forwarded clock ``tx_clk``
runs at 250 MHz with its edges on the bit boundaries, and bit time 0 of every
word starts on a rising edge. The receiver centres its own sampling point.

While the link is down it sends the training word ``32'hD5333333``. While it is
up and has no frame to send it sends the idle word ``32'hD5000000``. A vector
frame is three header words ``H[95:0]``, the ``n`` handles in member order,
and a CRC-32 word over the header and the handles with the parameters of the
ingress CRC. It takes ``128 + 32n`` bits, so a vector of 32 members occupies the
link for 1.15 µs.

============== ====================================================
Bits           Header field
============== ====================================================
``H[95:88]``   sync, ``8'hD5``
``H[87:84]``   type, 1 (vector)
``H[83:80]``   destination
``H[79:74]``   member count, 1 to 32
``H[73:72]``   class: 0 parallel, 1 ordered, 2 atomic
``H[71:52]``   flow
``H[51:36]``   flow sequence of the first member
``H[35:4]``    vector tag
``H[3:2]``     seal reason: 0 count, 1 byte, 2 timeout
``H[1:0]``     zero
============== ====================================================

The vector tag is ``{generation[20:0], record[10:0]}``. The record field names
one of the arbiter's 2,048 outstanding records, and the generation counts the
allocations of that record. A release returns the tag unchanged.

Flow context
~~~~~~~~~~~~

================= ==================================================================
Bits              Field
================= ==================================================================
``C[35:32]``      check bits, odd parity of bytes 3, 2, 1 and 0 of ``C[31:0]``
``C[31:30]``      class: 0 parallel, 1 ordered, 2 atomic, 3 disabled
``C[29:25]``      count limit minus one (1 to 32 members)
``C[24:18]``      byte limit in KiB, 0 for none
``C[17:16]``      timeout class
``C[15:0]``       sequence number of the flow's next event
================= ==================================================================

A flow lives in bank ``^flow`` (the XOR of its 20 bits) at word address
``flow[19:1]``, which maps the 2^20 flows one to one onto the 2 x 2^19 words.
Word ``0x7FFFF`` of each bank is the calibration word of the SRAM PHY, so
flows ``0xFFFFE`` and ``0xFFFFF`` are reserved. An event of a reserved flow, of
a flow whose check bits fail, or of a disabled flow is dropped and counted, and
its context is not written. Odd parity makes an all-zero word fail, and an
all-one word reads as a disabled flow. An arbitrary word passes the check with
a chance of 1 in 16, so initialize the banks or write the contexts before
traffic starts.

Sealing
-------

A vector takes the class, the limits and the timeout class of the event that
opened it. A context written by the host while a vector of the flow is open
therefore applies from the flow's next vector on.

================== ==========================================================================================
Seal               Rule
================== ==========================================================================================
count              the member count after an append equals the count limit (1 to 32)
byte               the byte limit ``L`` is not zero and the sum of the members' byte counts reaches ``1024 L``
timeout            ``(now_tick - open_tick) mod 2^16 >= TIMEOUT[class]`` at the head of the class's list
================== ==========================================================================================

When an append meets the count and the byte rule together, the seal reason is
count. A count limit of one seals every vector at its opening event. The tick
is 16 core cycles (170.7 ns), and a timeout register of zero disables the
timeout of its class. Each timeout class keeps its open vectors on a list in
opening order, and only the head of each list is compared, every cycle, so a
changed register applies at once to every open vector of the class. Vectors of
one class open in tick order, which is deadline order, so a vector never waits
behind a later deadline. Ages are taken modulo 2^16 ticks (11.2 ms), so a
timeout must stay below 2^15 ticks.

The deadline of a vector is the first core cycle in which its age reaches its
timeout. A slice seals timed-out vectors at up to one per two core cycles
(46.9 M vectors/s), the highest rate at which it can open vectors, and at
least one per four cycles (23.4 M/s) while events or other commands wait too.
The worst mix is the case in which every source of its pipeline waits. At
the worst mix a timed-out vector is sealed
within ``14 + 4b`` cycles of its deadline, where ``b`` counts the vectors of
its slice, itself included, with the same or an earlier deadline that are
still open at its deadline. Without other waiting sources it is sealed within
34 cycles (363 ns), whatever the number of deadlines.

A slice opens at most eight vectors in a tick, so the vectors of one deadline
tick give ``b`` of at most 8, and every timed-out vector is sealed within 48
cycles (512 ns) while ``b`` is at most 8. This is not met at the worst mix when
a slice opened more than four vectors per tick in consecutive ticks: two ticks
of eight give 62 cycles (661 ns) for the sixteenth, and each further such tick
adds 16 cycles. A vector sealed by count or bytes after its deadline counts
in ``b`` of the later deadlines. The reference model checks every timeout seal
against ``14 + 4b`` cycles.

After its seal a vector reaches the egress pins through the steps below. The
arbiter grants in cycle ``G`` from the heads shown in ``G - 5`` and gives each
link a turn every fourth cycle (dispatch protocol chapter, Oldest-first grant).

=============================================== =============== ==========
Step                                            Cycles          Time
=============================================== =============== ==========
apply to ``head_valid``                         1               11 ns
head shown to grant, at the link's next turn    5 to 8          85 ns
grant to the first read-out beat                10 or 11        117 ns
first beat through the read-out switch to the   3               32 ns
link's capture
captured beat to the first header bit at the                    89 ns
pins
=============================================== =============== ==========

The switch row counts the two registers of the arbiter's read-out switch and
the link's capture register. The last figure is the largest that ``make
links-test`` measured (60 to 89 ns). The sum is 334 ns, and the vector then
waits for at most one frame (1,152 ns). A timed-out vector whose destination
has credit and whose flow holds no lock therefore leaves within ``512 + 334 +
1,152 = 1,998 ns`` of its deadline when ``b`` is at most 8. The design does
not meet 2 µs in three cases, which are known limits:

* The arbiter holds the link's turn, because the winner's slice had a grant in
  the seven cycles before. This adds 4 cycles when that grant came four to
  seven cycles before the winner's turn, which gives 2.04 µs, and 8 cycles
  when it came one to three cycles before, which gives 2.08 µs.
* The frame ahead waited in its own slice's read-out queue before its first
  beat, with the link idle meanwhile. Behind three full vectors granted to
  that slice at the spacing of 8 cycles, each taking 19 cycles of read-out, it
  starts ``3 x 19 - 3 x 8 = 33`` cycles (0.35 µs) late, which gives 2.35 µs.
* The two-tick case above (62 cycles to the seal) gives 2.15 µs.

The registered block RAM reads of the slice add nothing to these figures,
because a grant's read-out job leaves the slice's grant path as early as
before them.

A count- or byte-sealed vector's last member waits in front of its slice for
its slot. A slice gives events at least one slot in four, so at the worst mix
the member waits at most 8 cycles for each event ahead of it in the slice's
two event FIFOs and 8 for itself. The 2 µs path leaves about 32 cycles for
this wait (see Latency), which holds with at most three events ahead. While
timeouts wait but no lock decision that answers a seal does, events get one
slot in two and the bound holds with up to 7 events ahead, and when no other
source waits, events get every slot and it holds with up to 15. At the worst
mix events are served at 11.7 M/s, while a slice with a share ``f`` of the
messages receives ``52.08 f`` M events/s, so for a share above 0.225 the
events in front of a slice grow for as long as the worst mix lasts, and the
count-seal bound is then not met. Against timeouts alone events are served at
23.4 M/s, and the events in front grow only above a share of 0.45. With 64 equal flows
of one destination each, a slice receives more than 0.225 of the messages
with probability 0.66, so the bound at the worst mix is a known limit, not a
met figure. The slice pipeline chapter derives these figures.

An event and a seal of the same key meet in the lookup and the slot table
pipelines. An event that meets an in-flight opening of its key is a hit on the
new slot. An event that meets an in-flight seal of its key is a miss and opens
a new vector. A slice decides one command per two cycles, so a timeout seal and
an event of one key are never decided in the same cycle, and an event decided
after the timeout seal of its key opens a new vector.

Order and locks
---------------

Arrival order is the order in which flow steering takes the events of a flow.
Events of one flow pass through one context bank in that order, and events of
one flow and destination pass through one slice, so the members of every
vector and the vectors of every flow and destination are in arrival order.
Vectors of one flow and destination leave in seal order, because each
destination queue of a slice is first in, first out, and every vector of a
key is in the same slice. This holds for all three classes. Parallel and
ordered differ only in what the worker may assume.

An atomic vector holds its flow's lock from its seal (or from the hand-over)
until its release is matched or its record is retired. At seal, it takes the
lock if the flow holds none, and otherwise parks behind the vectors already
parked for the flow, in the order in which the lock table takes the seals. A
release hands the lock to the oldest parked vector, which then joins its
destination queue, or frees the lock. Seals and releases pass through one lock
table pipeline, releases first, with in-flight entries of the same flow
forwarded, so a seal and a release of one flow in neighbouring cycles never
leave a vector parked behind a free lock. A vector of an atomic flow therefore
leaves only after the previous vector of the flow has been released, retired or
flushed, whatever its destination.

The lock table keeps the locks in two tables of sets of four ways, each set
chosen by a hash of the flow, and in a stash of 16 entries (Capacity). A seal
whose flow holds no lock and that finds no free way in either of its sets and
no free stash entry waits in the wait list of its set in table A until a way
of that set frees, and it is counted. While a set has waiting vectors, every
seal of that set waits behind them in seal order, whatever its flow, so a
waiting vector never loses its place to a later vector of its flow. No atomic
vector is dropped at the lock table, and the wait is bounded (Latency).

Outstanding records and credit
------------------------------

A grant allocates an outstanding record holding the destination, the flow, the
class and the grant time. The slice is not kept, because it is always
``slice_of(flow, dest)``. Free records are reused in first-in,
first-out order, and each allocation increments the record's 21-bit
generation. The generations are kept in block RAM that a core reset does not
clear, so a tag repeats only after 2^21 allocations of one record, which is
2^32 vectors or about seven minutes at the full vector rate.

The credit of a destination is its credit limit less its live records. A head
is eligible only while its destination has credit. A release is matched by the
record field of its tag, its generation, its destination and its flow. A
match frees the record and, for an atomic vector, passes the lock on. A release
that matches no live record is counted and dropped, so a duplicated, late or
corrupted release can neither add credit nor free a lock. No credit is ever
reset.

The watchdog visits every record in turn and retires a live record whose age in
ticks has reached the ``WATCHDOG`` register ``W``. A register of zero turns the
watchdog off. The age counts from the stamp, the tick in which the arbiter
records the vector's pop. Retiring counts the record and does what a matched
release does. A live record is retired by the watchdog

* never before the first cycle in which the tick count has reached
  ``stamp + W``, and
* at most 16,450 core cycles (175.5 µs) after that cycle,

so a lost release costs at most ``W`` ticks plus 175.5 µs and never leaks a
credit or a lock. The bound comes from one visit that the arbiter forces every
8 cycles, which reaches each of the 2,048 records within 16,448 cycles while
the lock table takes lock releases (the chapter Dispatch protocol, section
Watchdog). Under ordinary load the free cycles of the record RAM visit every
record much sooner, within about 3,100 cycles (33 µs) at 0.11 vectors per
cycle.

Link failures
-------------

An ingress link that loses its clock, or sees eight bad frames within 64
frames, is dropped, its losses counted, and retrained alone. The aggregator is
not reset and messages already in the link's FIFOs are delivered.

An egress link is down while its far-end ready input is low or its transmit
side is in reset. When it goes down, every frame that has not completely left
is discarded and counted, and the record of each discarded vector is retired at
once, which returns its credit and passes on an atomic lock exactly once. While
the link stays down the arbiter keeps draining the queues of its four
destinations: each vector that reaches a queue head, including one queued by a
lock hand-over, is dropped and counted without a record, and an atomic one
passes its lock on. A parked vector of a down destination therefore never
blocks the vectors of its flow that go to healthy destinations.

Overload
--------

The design never stalls an ingress link. When a resource runs out, the new
event is dropped and counted. The lock table is the exception, because a seal
that finds its set full waits for a way there, without stalling the slice
that sent it. Each destination has a cap, per slice, on the
slots and on the member handles that its open and sealed vectors may hold, so a
stalled destination or an overloaded egress link loses only its own events.

================================= ================================================================
Counter                           Occurrence
================================= ================================================================
ingress FIFO drop                 an event or release arrives at a full elastic FIFO
CRC error, format error           a frame fails its CRC, sync or type check
link drop                         an ingress or egress link goes down
bank not ready drop               an event of a bank whose PHY is in reset, calibrating or initializing
reserved, disabled, check drop    the context rules above
slot full, chunk full             no free slot or member storage in the slice
lookup full                       both buckets of the key's lookup entries are full
slot cap, handle cap              the destination's cap in the slice is reached
lock table wait                   an atomic seal joined a lock table wait list
release unmatched                 a release matches no live record
watchdog retirement               a record is retired by age
queued vector flushed             a vector is drained from the queue of a down destination
granted vector flushed            a granted vector is discarded at an egress link that went down
================================= ================================================================

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously in its own clock. A port never accepts a transfer while the logic
behind it is in reset.

=================== ====================================================================================
Domain reset        Effect
=================== ====================================================================================
one ``rx_clk``      that ingress link goes down, its counted losses are the frames it misses, and it retrains alone once the reset ends
one transmit side   its two egress links go down as above, and come up again through training
one SRAM PHY        the bank stops accepting events (those arriving are dropped at the ingress FIFO heads and counted), events already accepted keep their context, and their writes are replayed after calibration
core                every domain restarts, as after a board reset, except the record generations, the SRAM contents and the link partners' state, so every link retrains and both PHYs calibrate again
board reset         every domain, as at power-up
=================== ====================================================================================

Budgets
-------

============================= ============================================ ================================== ======
Budget                        Demand                                       Capacity                           Use
============================= ============================================ ================================== ======
ingress messages              8 x 7.8125 M/s = 62.5 M/s                    core 93.75 M/s per bank output     67%
rx crossing per link          one 16-bit word per 16 ns, 62.5 M words/s    read at 93.75 MHz                  67%
context SRAM, both banks      62.5 M events x 2 words = 125 M words/s      2 x 150 M x 70% = 210 M words/s    60%
one context bank              its share of 125 M words/s                   105 M words/s                      saturates above 84% of events
egress, all links             10.4 M vectors x 288 bits = 3.0 Gb/s         4 Gb/s                             75%
egress, one link              its destinations' share of 3.0 Gb/s          1 Gb/s                             over 1 Gb/s above a 33% share
============================= ============================================ ================================== ======

The egress figure takes messages as events and releases together. With an
average of ``n`` members per vector, each vector costs ``n`` events and one
release, so ``62.5 M / (n + 1)`` vectors per second leave. For ``n = 5`` that is
10.4 M vectors of ``128 + 32 x 5 = 288`` bits.

Latency
~~~~~~~

The count-seal bound is measured from the last bit of the last member's frame
at the ingress pins to the first bit of the vector's header at the egress pins,
for a vector whose destination has credit and whose flow holds no lock. The
table lists the design latency of each stage in core cycles (10.67 ns) or in
the stage's own clock. The testbench measures the whole path for every
vector, and its figures are in the verification chapter.

=============================== ========================== ===========
Stage                           Cycles                     Time
=============================== ========================== ===========
capture and gearbox             up to 5 rx cycles          20 ns
rx crossing                     4 core                     43 ns
alignment, CRC, decode          3 core                     32 ns
elastic FIFO and steering       6 core                     64 ns
context read and update         about 14 core              149 ns
slice lookup, slot, queue       9 or 10 core               107 ns
head shown to grant             5 to 8 core                85 ns
grant to the first read-out     10 or 11 core              117 ns
beat
read-out switch and the link's  3 core                     32 ns
capture
captured beat to the first      measured 60 to 89 ns       89 ns
header bit at the pins
**path before the link wait**                              **about 0.74 µs**
lock table, atomic vectors      9 core, 1 more per         96 ns
                                request ahead
**atomic path before the wait**                            **about 0.83 µs**
=============================== ========================== ===========

The slice, grant and read-out rows are those of Sealing and of the pipeline
chapter (Latency). The arbiter grants from the heads shown 5 cycles before and
gives each link a turn every fourth cycle. The last row is the largest figure
that ``make links-test`` measured.

A link takes its next vector when its frame FIFO holds fewer than
``LEAD_BEATS`` (12) beats, which is at least 0.74 µs of wire time. The read-out
of a granted vector waits for at most three other vectors of the same slice,
3 x 18 beats, which is 0.58 µs, so the read-out always finishes before the
frame ahead has left and adds nothing to the wait. A vector that finds its
link idle therefore leaves after about 0.74 µs plus at most 0.58 µs of read-out
wait, and one that finds a full frame just started leaves after about
``0.74 + 1.15 = 1.89 µs``. Both are below 2 µs. A timed-out vector follows the same
path after its seal, within the bound that Sealing gives.

An atomic vector whose flow holds no lock passes the lock table between its
seal and its queue. The lock table row counts from the cycle in which the
slice offers the seal to the cycle in which it takes the decision, and every
request that enters the lock table ahead of the seal adds one cycle. A retry,
a wake request and releases go first, at most one retry and one wake request
per retry round trip, and the slices take turns, so without releases a seal
waits behind at most three seals of other slices, the earlier seals of its
own slice and one retry and one wake request.
An atomic vector that finds a full frame just started leaves after about
``834 + 1,152 = 1,986 ns`` plus one cycle for each request ahead of its seal,
which stays below 2 µs with at most one request ahead. With more requests
ahead and a full frame just started, an atomic vector misses 2 µs, which is a
known limit. During a release storm of 0.67 releases per cycle a seal gets
one cycle in three, so 9 seals ahead cost 27 cycles (0.29 µs) and the vector
can leave after 2.27 µs. A vector whose
flow holds no lock but whose seal joins a lock table wait list, because its
two sets and the stash are full or because an earlier seal already waits in
its A set, waits for a way (Capacity gives how often) and misses 2 µs, which is a
known limit. The same holds for every vector sealed while its set is closed,
whether its flow holds a way or not. The testbench applies the 2 µs bound to
every atomic vector whose flow held no lock and whose seal joined no wait list
(no decision with ``done_retry`` went to its slot), and reports the others apart
(the reference model chapter).

A seal that joins the wait list of its A set behind ``k`` waiting vectors,
while ``p`` vectors are parked behind the four flows holding the ways of that
set in table A, takes its lock or parks within
``(4 + p + k) H + 2 (k + 1) x 513 R``.
``H`` is the longest time that one vector holds its flow's lock, its queue
wait and at most the watchdog time, and ``R`` is the round trip of a retry
through the vector's slice, 20 to 26 core cycles without other traffic and at
most 178 under load while no hand-over ahead of it in its slice is held back
by timeouts. Every later seal of the A set, the holders' included, joins the
list behind it, and only the retry of the list's head can take a way of the A
set in table A, so ``p`` and ``k`` are fixed when it joins. A way of table B
or a stash entry that a retry finds free shortens the wait, but it does not
enter the bound, because freeing one makes no set due. The lock table
chapter (Wait bound) derives the bound.

Capacity
--------

With 4,096 open vectors spread by the (flow, destination) hash, a slice holds
a binomial share with mean 1,024 and standard deviation
``sqrt(4096 x 1/4 x 3/4) = 27.7``. Its 1,280 slots are 9.2 standard deviations
above the mean. Because every class is steered by flow and destination, an
atomic flow with open vectors to many destinations spreads over the slices
like any other flow. The 64 atomic flows with 16 open vectors of 31 members
each (1,024 vectors, 31,744 handles) give each slice a mean of 256 vectors
with a standard deviation of 13.9. A vector of 31 members takes eight rows of
four handles, so the 2,560 rows of a slice hold 320 such vectors, which is
``(320 - 256) / 13.9 = 4.6`` standard deviations above the mean.

Member storage
~~~~~~~~~~~~~~

Member storage is allocated in rows of four handles, and a vector of ``n``
members takes ``ceil(n / 4)`` rows. A slice holds 2,560 rows and the four
slices 10,240. The hash places each vector in one of the four slices with
probability 1/4, independently of the others. A mix of ``c_r`` vectors of
``r`` rows, ``R`` rows in all, therefore puts a mean of ``R / 4`` rows into a
slice, with a standard deviation ``sigma = sqrt(3/16 x sum(c_r x r^2))``.
4,096 vectors of 8 members need 2,048 rows per slice with a sigma of 55.4, so
the 2,560 rows are 9.2 sigma above the mean, the same margin as the slots. The
target is that every mix of up to 4,096 open vectors of 1 to 32 members
holding up to 32,768 handles fits with that margin, and at the least with the
4.6 sigma of the 31-member vectors.

A vector of ``4r - 3`` members is the smallest that takes ``r`` rows. No mix
therefore needs more than ``(32,768 + 3 x 4,096) / 4 = 11,264`` rows, and
every mix of 4,096 vectors of 1, 5, 9 and up to 29 members that holds 32,768
handles needs exactly that many, for example 1,024 vectors of 5 and 3,072 of
9. That is 2,816 rows per slice on average, 256 more than a slice holds
before any spread. Of these mixes, 3,072 vectors of 1 member and 1,024 of 29
spread the most, with a sigma of 113.4 rows (77.2 for the mix of 5 and 9).
This mix also has the largest mean plus ``k`` sigma of every mix for each
``k`` up to 9.2, so the target needs the rows per slice below.

=========================== ==================
Margin                      Rows per slice
=========================== ==================
mean only                   2,816
4.6 sigma                   3,338
9.2 sigma                   3,860
=========================== ==================

Mixes of one size do not all fit either, because a size just above a
multiple of four leaves up to three handles of its last row empty. Sizes of
1 to 8 members keep at least 9.2 sigma. Above that, 32,768 handles in
vectors of one size give these margins over 2,560 rows:

============ ========= ======== =============== ======= ========
Members      Vectors   Rows     Mean per slice  Sigma   Margin
============ ========= ======== =============== ======= ========
9            3,640     10,920   2,730           78.4    -2.17
10           3,276     9,828    2,457           74.4    1.39
13           2,520     10,080   2,520           86.9    0.46
17           1,927     9,635    2,409           95.0    1.59
21           1,560     9,360    2,340           102.6   2.14
25           1,310     9,170    2,293           109.7   2.44
29           1,129     9,032    2,258           116.4   2.59
32           1,024     8,192    2,048           110.9   4.62
============ ========= ======== =============== ======= ========

With 2,560 rows per slice, the worst mix has its mean 2.26 sigma above the
slice's rows. Every mix fits on average while it holds at most 28,675
handles. With 4.6 sigma every mix of up to 21,981 handles fits, and so does
every mix of up to 1,024 vectors with 32,768 handles. With 9.2 sigma the
figures are 17,056 handles and 822 vectors. The remedies and their cost per
slice are these:

======================================== ======== ========= ======== =========
Member storage                           Rows     Margin    DP16KD   Change
======================================== ======== ========= ======== =========
rows of four (as built)                  2,560    -2.26     26       0
rows of four, deeper pool                3,072    2.26      30       +16
rows of four, deeper pool                3,584    6.77      35       +36
rows of four, deeper pool                4,096    11.29     39       +52
rows of two, same 10,240 handles         5,120    2.38      32       +24
rows of two, deeper pool                 5,632    4.75      35       +36
rows of two, deeper pool                 6,656    9.50      41       +60
rows of four, threaded free lists        2,560    -2.26     23       -12
rows of four, threaded, deeper pool      3,072    2.26      27       +4
rows of four, threaded, deeper pool      3,584    6.77      31       +20
rows of four, threaded, deeper pool      4,096    11.29     35       +36
======================================== ======== ========= ======== =========

The margin is the least that any mix keeps, in sigma. The DP16KD count is
that of the member pool, the row chain, the two free lists and, for 13-bit
row numbers, the extra bit of the record. The change is for the four slices
together. A deeper pool adds one block per lane for every 512 rows, four per
slice, and the row chain and free lists grow with it. Row numbers stay 12
bits up to 4,096 rows. The logic of each remedy is an estimate:

* A deeper pool widens the pool's read multiplexer from 5 blocks per lane to
  7 or 8, about one or two LUT4 per bit on 128 bits, 130 to 260 LUT4 per
  slice. That multiplexer lies on the worst path of the slice (pipeline
  chapter, Logic), which misses its out-of-context target already.
* Rows of two handles need 13-bit row numbers, so record A, which has no
  spare bit, takes a 37th bit in one more block or in LUT RAM (record BC has
  one spare bit for the first row). A vector's read-out then needs a new row
  from the row chain every cycle instead of every second cycle, which is the
  reason given for rows of four in the pipeline chapter (Decisions). It has
  not been worked out further.
* Threaded free lists save three blocks and about 700 logic cells per slice
  by the pipeline chapter's estimate (Logic). Neither the P lanes nor the row
  chain has a cycle to spare for them (the pipeline chapter, Free lists), so
  they need a change of the slice's schedule and a model run first. They add
  no row by themselves, because a row of the pool takes a block in each of
  four lanes.

The lock table comes first. With table B the design uses 208 of the 208
blocks (Block RAM), so none of these remedies fits, and the device cannot
hold the target. The cheapest option that keeps 4.6 sigma, threaded free
lists with 3,584 rows, needs 20 more blocks, and 9.2 sigma needs 36. The
design keeps 2,560 rows per slice, with the figures above, and what limits
it is the block RAM, four DP16KD per slice for every 512 rows. This is a
known limit. ``python3 scripts/capacity_mix.py`` prints every figure of this
section, evaluating every mix of one or two sizes and bounding mixes of more
sizes (commit 8219f47).

Locks
~~~~~

The lock table keeps one entry for each atomic flow that holds its lock, in
one of three places. Table A is the table of release 2.0, 512 sets of four
ways at set ``hA = flow[8:0] ^ flow[17:9] ^ flow[19:18]``. Table B has the
same shape at set

    ``hB = rev9(flow[8:0]) ^ M(flow[17:9]) ^ flow[19:18]``

where ``rev9`` reverses the nine bits and ``M`` is the fixed XOR matrix that
the lock table chapter gives bit by bit (Lock table). The stash holds 16
entries in flip-flops. A new lock takes the lowest free way of its A set when
that set has a free way and at least as many free ways as its B set, otherwise
the lowest free way of its B set, otherwise the lowest free stash entry. An
entry stays where it was placed until its lock is freed. A seal that finds no
room joins the wait list of its A set. While that list holds a vector the set
is closed, and every seal of the set joins the list, whether or not room is
free elsewhere. Only a freed way of a closed A set makes it due. The lock
table chapter gives the rules.

Together ``hA`` and ``hB`` have rank 18 over GF(2) as functions of the 20
flow bits, so for flows drawn uniformly the two sets of a flow are uniform
and independent. ``make lock-room`` computes the rank and stops when it is
below 18. It does so for a planted ``hB = rev9(flow[8:0]) ^ rev9(flow[17:9])
^ flow[19:18]``, whose rank is 11. It also checks that the first 2,048
multiples of every power of two from 1 to 2,048 put at most four flows into
any set of either table, and stops otherwise. The multiples of 1,024 and
2,048 wrap round the 20-bit flow number, so these two counts take 1,024 and
512 distinct flows twice and four times. Two planted hashes of full rank
fail this check: ``hB = rev9(flow[8:0])`` puts every multiple of 512 into
set 0, and ``--hash-b=previous``, which mixes flow bits 2, 3 and 4 only
with bits 17, 16 and 15, puts up to 16 multiples of 16 or 32 into one B set.

Call a flow active while it has a sealed vector that holds or waits for its
lock. The Monte Carlo program ``scripts/lock_room.cpp`` keeps ``n`` flows
active. Each step releases the lock of a random flow that holds one and then
seals a flow drawn uniformly from the flows that are not active, the two
reserved flows excluded. The wait list is modelled as the table keeps it.
When a way of a closed A set frees, the head of its list takes a place by
the new-lock rule, and so does each next head while it finds room. A freed B
way or stash entry serves no list. Retries take no time in the model. Each
run seals ``n`` flows into the empty table, takes ``100 n`` steps to warm up
and then counts 10^7 seals. The figures below come from ``make lock-room`` on
commit 59161fb with seed 1, which also runs 10^8 seals at 2,048 flows.

The table of release 2.0 serves as a check. Its previous figures took the
active flows of a set as binomial, which holds when a waiting flow leaves as
often as one that holds its lock, and the model with that behaviour
(``--waiting-leave``) matches them. When only lock holders release, as in
the design, a set with waiting flows drains at four flows per hold time. The
chance is then that of 512 four-server queues with ``n - 1`` other flows in
product form, and the model matches that too. At 2,048 flows up to 667 flows
wait at once in the closed sets, which leaves the other sets below four, so
fewer seals wait.

=============== ============ ============= ============== ================
Active flows    Binomial     Model,        Model,         Product form
                             waiting       holders
                             flows leave   release
=============== ============ ============= ============== ================
512             1.89%        1.87%         1.96%          1.97%
1,024           14.27%       14.20%        14.33%         14.38%
2,048           56.67%       56.60%        45.36%         45.30%
=============== ============ ============= ============== ================

With tables A and B and the stash, a seal waits only when both of its sets
are full and the stash is full, or when its A set is closed. Let ``a_k`` and
``b_k`` be the shares of A and B sets that hold ``k`` or more entries. A
seal lands in an A set of ``k - 1`` entries when its B set holds ``k - 1``
or more, and in a B set of ``k - 1`` entries when its A set holds ``k`` or
more. Every entry leaves at a rate of one per hold time, so in the steady
state, for ``k`` from 1 to 4 with ``a_0 = b_0 = 1`` and ``a_5 = b_5 = 0``,

    ``k (a_k - a_(k+1)) = n/512 x (a_(k-1) - a_k) x b_(k-1)``

    ``k (b_k - b_(k+1)) = n/512 x (b_(k-1) - b_k) x a_k``

``lock_room`` solves these equations. A seal finds both sets full with the
chance ``a_4 b_4``. Stash entries then arrive at ``n a_4 b_4`` per hold time
and each stays one hold time on average, so the stash holds ``n a_4 b_4``
entries on average, close to a Poisson count. A seal finds its sets and a
stash of ``S`` entries full with the chance ``a_4 b_4 P(X >= S)``. That wait
closes its A set until one of the four holders releases, a quarter of a hold
time on average, and the ``n / 2,048`` seals of the set that arrive meanwhile
join the list as well. The waits per seal are therefore about
``(1 + n / 2,048) a_4 b_4 P(X >= S)``.

=============== ========== ========== ============= ============= =========
Active flows    A sets     B sets     Both full     Both full     Stash
                full       full       (equations)   (model)       mean
=============== ========== ========== ============= ============= =========
512             1.9e-10    8.9e-17    1.7e-26       none          9e-24
1,024           6.7e-5     1.3e-7     8.7e-12       none in 10^8  9e-9
2,048           0.0737     0.0160     1.18e-3       1.16e-3       2.41
=============== ========== ========== ============= ============= =========

At 2,048 flows the model finds 7.3% of the A sets and 1.6% of the B sets
full, and a stash of 2.37 entries on average. With a stash of 8 the estimate
is ``2 x 1.18e-3 x 3.4e-3 = 8e-6`` waits per seal, and the model gives 863
waits in 10^8 seals (8.6e-6), 410 with both sets and the stash full and 453
in closed sets. With a stash of 16 the estimate is ``2 x 1.18e-3 x 6.5e-9 =
1.5e-11``. The model's stash occupancy at 2,048 flows, as seen by each of
10^8 seals, follows the Poisson tail up to 11 entries and lies above it
beyond:

=============== ============================== ===============
Stash entries   Seals that find this many      Poisson, mean
                or more (model)                2.41
=============== ============================== ===============
8               4.2e-3                         3.4e-3
9               1.1e-3                         8.9e-4
10              2.6e-4                         2.1e-4
11              7.1e-5                         4.5e-5
12              2.8e-5                         8.8e-6
13              1.3e-5                         1.6e-6
14              5.4e-7 (54 seals)              2.7e-7
16              none                           6.5e-9
=============== ============================== ===============

The counts at exactly 12 and 13 entries are nearly equal (1,528 and 1,263
seals), which points to a few long stays at that level rather than frequent
visits. From 13 to 14 entries the count falls by a factor of 24. If it only
halved for each entry beyond 14, a stash of 16 would be full for 1.4e-7 of the
seals. If every such seal also found both sets full, and the closed sets
doubled the count, 2.7e-7 of the seals would wait, still fewer than one in
10^6. This bound rests on that assumed fall beyond 14 entries, which the run
does not reach. The seals that find both sets full are 1.16e-3 of all, and
1.22e-3 of those that find 8 entries or more, so the full stash and the full
sets are nearly independent. At 1,024 flows a seal finds both sets full with a
chance of 8.7e-12, about 1e-4 times in a run of 10^7 seals, and none did in
10^8. A wait there needs 16 such seals whose entries are all held at once, so
no seal waits in a run of 10^7.

=============== ================ ================ ================
Active flows    Release 2.0      Stash of 8       Stash of 16
=============== ================ ================ ================
512             1.96%            none             none
1,024           14.33%           none             none
2,048           45.36%           1.2e-5 (10^7     none in 10^8,
                                 seals), 8.6e-6   at most 14
                                 (10^8 seals)     entries used
=============== ================ ================ ================

For flows numbered at random, the stash of 16 therefore meets the target:
fewer than one seal in 10^6 joins a wait list at 2,048 active atomic flows,
and none in 10^7 at 1,024. The stash of 8 misses it at 2,048. Counter
``stat_increment[0]`` counts the seals that join a wait list, so you can
see the rate in operation.

Flow numbers given out in sequence, or with a stride, are spread by the
hashes less evenly. The model draws them from a counter, releasing either
a random holder or the oldest, which keeps the active flows a sliding window
of the sequence. At 512 and 1,024 active flows no seal waits with the stash
of 16 for any of the strides below except 513. At 2,048:

=========== ================= ================= ================= ================
Stride      Release 2.0,      Stash of 16,      Release 2.0,      Stash of 16,
            random release    random release    oldest released   oldest released
=========== ================= ================= ================= ================
1           39.4%             none              50.0%             none
3           34.3%             1.7e-4            67.8%             4.0e-6
4           39.4%             none              50.0%             none
8           39.3%             none              50.0%             none
16          39.3%             none              50.0%             none
32          39.3%             none              50.0%             none
64          39.4%             none              50.0%             none
513         76.6%             53.0%             95.8%             71.9%
=========== ================= ================= ================= ================

Multiples of 512 are run at 512 and 1,024 flows only, because there are only
2,048 of them, and no seal waits there. With the stash of 8, strides 1, 4, 8,
16, 32 and 64 give no wait at 2,048 flows either, and stride 3 gives 2.9e-3
(random release) and 4.9e-4 (oldest released) waits per seal.

Two of these flow sets defeat the hashes. Both hashes are linear over GF(2),
so each of them maps exactly 2^11 flows onto every set value, and a flow set
that falls mostly onto one such class of flows crowds into one set. The
multiples of 513 do this for ``hA``: the first 512 have ``flow[8:0] =
flow[17:9]`` and so ``hA = 0``, and of the first 2,048 multiples, 1,152 fall
into A set 0 and the rest into 17 other A sets. Table B spreads them (at most
7 per B set), but the four ways of A set 0 and the stash soon fill, and the
first seal that finds no place closes A set 0. Every later seal of that set
then joins its wait list, even when its B set has room, and the longest list
reaches 1,149 vectors at 2,048 flows. Multiples of 3 are not linear in the
flow bits because of the carries, and their first 2,048 put up to 12 flows
into one A set and up to 10 into one B set. The stash of 16 catches most of
the flows whose two sets are both full, and it was full in these runs.

Seals of these flow sets fall back to the wait lists of their A sets. None is
dropped, and the wait keeps the bound of the lock table chapter (Wait bound),
which grows with the seal's place in the list. The target is met for flows
numbered at random and for flows numbered in sequence or by the strides 4, 8,
16, 32, 64 and 512. It is missed at 2,048 active flows for stride 3 (1.7e-4
waits per seal with random release, 4.0e-6 with the oldest released), and at
every size for stride 513 (4.3%, 32.6% and 53.0% with random release at 512,
1,024 and 2,048 flows, 6.2%, 34.5% and 71.9% with the oldest released). This
is a known limit. Counter ``stat_increment[0]`` shows it in operation.

Block RAM
~~~~~~~~~

The device has 208 DP16KD blocks. Synthesis of the whole design with ``make
synth`` on commit 0d6ef7c gave 207, one spare. Table B needs four more, one
for each of its ways, and they come from the spare block and from three
memories that move into LUT RAM. The table gives the count of each unit
from ``make synth`` on commit 22366e2, 208 of 208. ``make synth`` fails when
a resource exceeds the device.

============================== ======= ========== ========
Unit                           Count   DP16KD     Total
============================== ======= ========== ========
ingress link                   8       1          8
egress link                    4       0          0
context controller             2       0          0
aggregator slice               4       45         180
lock table                     1       12         12
dispatch arbiter               1       8          8
host port                      1       0          0
**design**                                        **208 of 208**
============================== ======= ========== ========

The plan estimated each move at 350 to 1,100 logic cells. Synthesis of each
unit alone (``synth_ecp5 -nowidelut``, commit 24775d3) measured them, and
the read multiplexers of the two lock table memories cost more than the
estimate:

================================================ ======== ====================
Move                                             DP16KD   LUT4 equivalents
================================================ ======== ====================
host statistics counters (128 words of 32 bits)  1        376
into LUT RAM
lock table set words (512 words) into LUT RAM,   1        1,705
read in stage 1 from the registered set
lock table links of slots 1,024 to 1,279         1        1,736
(addresses 4,096 to 5,119) into LUT RAM
**total**                                        **3**    **3,847** (3,471
                                                          in the lock table
                                                          with both moves)
================================================ ======== ====================

The lock table holds four blocks for table A, four for table B and four for
the links of slots 0 to 1,023 of every slice. With table B and its stash of
16 entries it takes 9,097 LUT4 equivalents and 3,035 flip-flops (commit
22366e2), against 3,776 and 1,994 for the single table.

A slice needs 20 blocks for its member pool of 10,240 handles, 6 for the
lookup, 10 for the slot records with the previous link in the record memory,
3 for the next link, which also holds the queue link of a sealed slot, 3 for
the row chain of the member pool and 3 for its free lists. The pipeline
chapter derives each. An ingress link keeps its event and release queues in one
block. An egress link keeps its frame FIFO of 32 beats in LUT RAM, because in
block RAM it would take two blocks per link, which the device does not have
left, and it never holds more than 29 beats (the links chapter). The context
controller's tables are in LUT RAM.

The slice design of the pipeline chapter threads the free slots through the
previous links and the free rows through the row chain, which would save the 3
blocks of the free lists and bring the slice to 42. The slice as built does not,
because the read and write cycles that the threaded lists need are taken by
the grant path and the unlink writes (the pipeline chapter, Free lists). Slot
and handle capacity are the same either way, and no block is left for a
deeper member pool (Member storage).

Weighted dispatch
-----------------

The second release adds weighted dispatch with a strict-priority class to the
dispatch arbiter (the chapter Dispatch protocol, section Weighted dispatch).
The bounds below are derived from that rule, from the grant selection of 5 to
8 cycles from head to grant (dispatch protocol chapter, Weighted selection)
and from the release 1.0 figures that they name. The verification chapter
gives the scenarios that check them.

The bounds use these figures:

============ ================================================================= ====================
Symbol       Meaning                                                           Value
============ ================================================================= ====================
``T0``       path before the link wait (Latency), 0.83 µs for an atomic vector 0.74 µs
``t``        one 32-bit word on a 1 Gb/s egress link                           32 ns
``M``, ``m`` longest and shortest frame, 32 and 1 members                      36 and 5 words
``F``        wire time of the longest frame, ``36 t``                          1.152 µs
``Q``        quantum                                                           36 words
``w[j]``     weight of destination ``j``                                       1 to 255
``N``        guard of the link                                                 1 to 63, 16 at reset
``L``        longest grant loop of a short frame, 76 core cycles               0.811 µs
============ ================================================================= ====================

Both bounds are for a vector that is the oldest eligible head of its
destination, whose destination keeps its credit and whose flow holds its lock
or needs none, as for the 2 µs bound of release 1.0. A vector that waits behind
older vectors of its own destination is bounded only from the cycle in which
it becomes the oldest eligible head, and the bound then counts from that
cycle.

Strict-priority vector
~~~~~~~~~~~~~~~~~~~~~~

A strict-priority vector ``V`` waits for the ``j`` frames that its link has
started, or granted from a snapshot taken before ``V`` was shown, and that
have not yet left the wire, for the ``k`` strict-priority heads of its link
that are older and eligible before it is granted, and for the weighted frames
of guard turns. A saturated link grants its next frame up to 0.86 µs before
the header of that frame, while the frame before is still on the wire, so
``j`` is 1 or 2. A guard turn is due after ``N`` strict grants in a row with a
weighted head waiting, so ``k + 1`` strict grants meet at most
``g = 1 + floor(k / N)`` guard turns, and none when no weighted head waits.
Each frame takes at most ``F``, so

``Ts <= T0 + F x (j + k + g)``.

As in release 1.0 (Latency), the 2 µs bound is read for a vector behind at
most one older frame of its link (``j = 1``). Behind two frames a vector with
``k = 0`` leaves within ``0.74 + 2 x 1.152 = 3.04 µs``. With no older
strict-priority head (``k = 0``) and one frame ahead, ``V`` leaves within
``0.74 + 1.15 = 1.89 µs`` as in release 1.0, unless the guard is due at its
turn. It is due only when strict-priority vectors have taken the link for
``N`` grants in a row while a weighted head waited. ``V`` then waits for one
weighted frame more and leaves within ``0.74 + 2 x 1.152 = 3.04 µs``, which
misses the 2 µs bound. An atomic vector, with ``T0`` of 0.83 µs, leaves within
``0.83 + 1.15 = 1.98 µs`` without the guard turn and
``0.83 + 2 x 1.152 = 3.13 µs`` with it. This is a known limit of the guard,
kept because an unguarded strict class can hold an atomic flow's lock for as
long as its traffic lasts (design review, row W5). A larger ``N`` makes the
guard due less often and lengthens the weighted wait below. The known limits
of release 1.0 (Sealing) add to these figures as they add to 1.89 µs.

Behind ``k`` older strict-priority heads of its link, ``V`` waits for each of
their frames, for the frame on the wire and the one granted (``j = 2``) and for
``g = 1 + floor(k / N)`` guard turns. Counted from its last member, it leaves
within

``Ts <= T0 + F x (3 + k + floor(k / N))``,

for example ``0.74 + 7 x 1.152 = 8.80 µs`` behind four older heads with ``N``
of 16. Unlike the bounds above, this one starts at the last member even when
``V`` waits behind vectors of its own destination, because every vector ahead
of it in its queue is one of the ``k``. The ``k`` older heads are the
strict-priority vectors of the link granted between the last member of ``V``
and its own grant. Each of them goes before ``V`` by join tick (Oldest-first
grant), because ``V`` is a head again before its link can take after the frame
ahead of it in its queue, and its destination keeps its credit.

The hold of a turn for a pending charge (the chapter Dispatch protocol,
section Snapshot) keeps every frame within ``F``. The charge is made within
five cycles of the pop's capture, and the pop comes before the frame's first
beat, so the charge has landed before the link can take again, and the grant
loop of a short frame is at most ``L`` (section Weighted vector).

Weighted vector
~~~~~~~~~~~~~~~

Short frames are limited by the grant loop and not by the wire. Take a frame
of three read-out beats (one or two members) granted in cycle ``G``. The slice
shows its pop at ``G + 7`` or ``G + 8``, the arbiter captures it a cycle later
(``G + 8`` or ``G + 9``, as the weighted pipeline model of the dispatch
protocol chapter takes it) and makes the charge in the link's slot at
``G + 12``. The last beat leaves the slice at ``G + 12`` or ``G + 13`` and
reaches the link's capture register three cycles later. ``link_take`` is high
in the next cycle and is captured a cycle after that, so the link's turn at
``G + 20`` is the first that can grant. That turn reads the link's state at
``G + 17``, after the charge, so the next grant comes at ``G + 20``, 20 cycles
(0.213 µs) after the one before, against 0.16 µs of wire time. When the
read-out of the frame also waits for three other vectors of its slice (54
cycles, Latency), which a long frame ahead hides and a short one does not, its
beats and the link's take come 54 cycles later, while the pop and the charge
do not wait. The next grant is then at the first turn of the link from
``G + 74``, which is ``G + 76``. A frame of ``n`` members therefore keeps its
link for at most ``max(t (n + 4), L)``, with ``L`` of 76 cycles (0.811 µs),
which is its wire time from 26 words up and ``L`` below. The testbench checks
the cycles of the pop and of the charge (verification chapter, Weighted
dispatch scenarios).

A weighted vector ``V`` of destination ``d`` waits longest when the pointer has
just left ``d``. Before the round comes back to ``d``, every other weighted
destination ``j`` of the link is visited at most once. A visit starts with a
deficit of at most ``Q w[j]`` and goes on while the deficit is above zero, so
every frame of the visit but the last falls within ``Q w[j] - 1`` words, and
there are at most ``floor((Q w[j] - 1) / m)`` of them, with at most
``ceil(Q w[j] / m)`` frames in all. Because ``L / m`` is more than ``t``,
frames of ``m`` words keep the link longest for their words, and the visit
keeps the link for at most

``Tv[j] = floor((Q w[j] - 1) / m) x L + F``.

``V`` is then the first frame of the visit of ``d``, because a visit always
starts with a deficit above zero. Let ``R`` be the sum of
``ceil(Q w[j] / m)`` over the other weighted destinations. ``V`` stays
eligible throughout, so every strict grant of the wait counts towards the
guard, and at most ``N`` strict frames go before each of the ``R`` weighted
grants and before ``V``'s own. Every frame, short or long, keeps the link for
at most ``F``. With the frames ahead, at most two as for a strict-priority
vector,

``Tw <= T0 + 2F + sum(Tv[j]) + N x (R + 1) x F``,

with the sum over the other weighted destinations of the link. Without strict
traffic the last term is zero. A weighted vector that waits behind at most one
frame, with no strict-priority head of its link eligible, leaves within
1.89 µs as in release 1.0, because the round goes to the first destination
with an eligible head. With frames of one known length the same steps
give tighter figures, which the example uses.

Worked example. Link 0 has destination 0 strict-priority and destinations 1,
2 and 3 weighted with weights 1, 2 and 4, and ``N = 16``. ``V`` is a vector of
destination 1, the case with the longest wait, and the other two visits have
``Q w`` of 72 and 144 words.

======================================== =========== ============ ============== ================ ==========
Traffic on link 0                        Weighted    Weighted     Strict frames  ``Tw``, no       ``Tw``
                                         frames      words                       read-out wait
======================================== =========== ============ ============== ================ ==========
weighted only, frames of 5 to 36 words   15 + 29     106 + 176    0              14.3 µs          39.4 µs
strict saturating, every frame 36 words  2 + 4       72 + 144     16 x 7 = 112   139.0 µs         139.0 µs
strict of 36 words, weighted of 5 words  15 + 29     75 + 145     16 x 45 = 720  841.9 µs         868.2 µs
======================================== =========== ============ ============== ================ ==========

In the first row each visit is 14 or 28 frames of 5 words and one of 36, so
``Tw = 0.74 + 4 x 1.152 + 42 L``, which is 39.4 µs with ``L`` of 0.811 µs and
14.3 µs with the 20-cycle loop (0.213 µs) of frames whose read-out does not
wait. In the second, each visit sends exactly ``w[j]`` frames of 36 words, so
``0.74 + 1.152 x (2 + 6 + 112) = 139.0 µs``. In the third, the 44 weighted
frames of 5 words (220 words) each take ``L``, so
``Tw = 0.74 + 2 x 1.152 + 44 L + 720 x 1.152``, which is 868.2 µs, or 841.9 µs
without read-out waits. The guard counts grants, not words, so short weighted
frames let the most strict traffic through. An atomic flow
whose weighted vector waits holds its lock for that time, and its next vector
for another link waits for ``Tw`` plus the release of that vector.

Logic estimate
~~~~~~~~~~~~~~

The release run of commit c12e63d gives the dispatch arbiter 4,730 logic cells
in its per-unit table, so the specification's limit for the second release is
5,203. Logic cells count LUT4, two per CCU2C and four per LUT RAM cell
(``TRELLIS_DPR16X4``), as that table does. The change adds no block RAM and no
port at the pins, and the slices do not change. The comparison of join ticks
(dispatch protocol chapter, Oldest-first grant) brought the arbiter to 4,831
logic cells, which leaves 372 for the change. The items follow the
implementation of the chapter Dispatch protocol, section Weighted selection.
They come from syntheses of the arbiter with one item taken out at a time
(``synth_ecp5 -nowidelut``), rounded, and ABC moves a total by up to about 40
cells from one such change to another.

=========================================================================== ============
Item                                                                        Logic cells
=========================================================================== ============
contender mask from the class and visit ranks, with the turning link's      72
strict bits, mode, up state, pointer and sign
guard comparisons with ``N`` per link, guard count update                   35
weight of the winner, 16 to 1 from the ports' delayed registers             60
quantum ``36 w``                                                            10
deficit table, 16 by 15 bits in LUT RAM                                     16
shared 15-bit adder with its operand selects and the reset sweep            50
member counts, 4 by 6 bits per slice in LUT RAM                             32
slot selects of the member count, its slice, the pointer and the charge     40
bits, and ``pop_count + 4``
per link pointer, sign, pending, loaded and slice updates                   40
grant-stage holds                                                           15
grant steps per link and class                                              8
word counts per link, 6 bits down, with the next frame waiting              42
**sum of the items**                                                        **420**
=========================================================================== ============

The items add up to 420 against 372, so the estimate missed the limit by
about 50 cells. The range checks of the deficits and the word counts run in
simulation only.

Measured size
^^^^^^^^^^^^^

As first built, with the weights at 128-bit ports, the arbiter took 5,344
logic cells, 141 above the limit. Three changes brought it to 5,046, and the
rule and every grant stay as they were:

* The weights are kept in a 16 by 8 bit LUT RAM in the arbiter, written from a
  strobe of the page 0x03 copy (dispatch protocol chapter, Weighted
  selection). This removes the 16 to 1 select of the winner's weight and 512
  flip-flops of the four register stages.
* Every counter that steps up and down in one cycle (the 16 credit counts, the
  free list count, the lock credits and the count of the lock release queue)
  adds one value of -1, 0 or +1 instead of adding the increment and
  subtracting the decrement. Yosys built two adders for the old form, and the
  credit counts alone took 146 cells more.
* Each slice's grant spacing is a shift register of seven bits instead of a
  3-bit down counter, and ``grant_tag`` is cleared by the flip-flops'
  synchronous reset, which the clear in every cycle without a grant allows.

These figures are from ``synth_ecp5 -nowidelut -top dispatch_arbiter`` on the
arbiter's files alone:

========= ======================================================== ======= ======= ======= ===========
Commit    RTL                                                      LUT4    CCU2C   DPR16X4 Logic cells
========= ======================================================== ======= ======= ======= ===========
f661dcc   weighted dispatch as first built                         3,854   539     103     **5,344**
9dd1ee9   weights in LUT RAM                                       3,771   539     105     **5,269**
13e0852   one adder per up-and-down counter, spacing, grant tag    3,560   533     105     **5,046**
========= ======================================================== ======= ======= ======= ===========

``make synth`` gives the ``dispatch`` row of the per-unit table 5,344 logic
cells on commit f661dcc and 5,056 on commit 13e0852, against the limit of
5,203, and 4,551 and 4,090 flip-flops. The page 0x03 copy next to the arbiter
(``dispatch_settings``) goes from 53 to 54 logic cells and from 356 to 241
flip-flops, so no logic moved into it. ABC moves a total by up to about 40
cells from one change to another, so the parts of the second and third
changes do not add up exactly (the spacing and the grant tag measured 7 and 9
cells alone). Out of context
(``make build/ooc/dispatch_arbiter/report.json``, heap placer, seed 1) the
arbiter reaches 139.2 MHz on commit f661dcc and 135.9 MHz on the RTL of
commit 13e0852, against its target of 125 MHz.

The largest blocks are below, by ``scripts/logic_cones.py`` on the netlist of
commit 13e0852 (LUT4 and CCU2C counted once each):

========================================================================= =====
Block                                                                     Cells
========================================================================= =====
capture of the turning link's 16 heads, 17 bits each, 4 to 1 by link turn 885
read-out switch, 272 bits each selected from four slices                  771
record unit's command pipeline and free list                              440
sixteen to four, 24 tick comparisons and the group winners                317
========================================================================= =====

The first two are 4 to 1 selects. Without wide multiplexers a 4 to 1 select
takes three LUT4s per bit, so they can only shrink by a change of structure,
such as a register stage more on the read-out path, which would add a cycle
to every vector's latency.

Outside the limit, the host port grows by about 240 logic cells: about 60 for
reading page 0x03 back, and about 180 for 16 more counters with 8-bit low
counts (chapter Interface specification, section Weighted dispatch). That
takes the host port from 2,327 to about 2,570 logic cells, 3% above the
requirements' estimate of 2,500, and its block RAM holds the 126 counters as
it holds 110.

The class and visit ranks enter the four-to-one stage as a mask of the
contending destinations, so every comparator keeps its 16 bits. The deficit
updates of a grant land before the link's next turn reads them.

The host side was then built, and the host port measured alone with
``synth_ecp5 -nowidelut -top host_port`` grew from 2,382 logic cells on commit
d1ac4e5 to 2,814 on commit ab34935, 13% above the requirements' estimate. The
estimate was too low for the counters.

========================================= ========= ========= =========
Host port, logic cells                    d1ac4e5   ab34935   Change
========================================= ========= ========= =========
LUT4                                      2,214     2,634     +420
CCU2C (two cells each)                    66        66        0
``TRELLIS_DPR16X4`` (four cells each)     9         12        +3
**host port**                             **2,382** **2,814** **+432**
``host_statistics`` alone                 1,064     1,406     +342
rest of the host port                     1,318     1,408     +90
========================================= ========= ========= =========

The counters take 342 cells, because every low count is selected through an
AND-OR tree and both the bits of a low count (7 to 8) and the groups of 16
counters (7 to 8) grew, and each 8-bit low count steps with four LUTs instead
of three. The rest is mostly the read-back of page 0x03, which was estimated
at 60 cells. The block RAM is unchanged. Out of context (``make
build/ooc/host_port/report.json``, heap placer, seed 1) the host port reaches
161.0 MHz on commit ab34935 against 155.9 MHz on commit d1ac4e5, with a target
of 125 MHz. The register copy of page 0x03 next to the arbiter adds 20 LUT4
and 173 flip-flops (``config_copy`` with and without ``DISPATCH``, the
arbiter's parameters). ``make synth`` of the same RTL gives the host
port 2,813 logic cells in the per-unit table and the design 58,579 LUT4
equivalents (70.0%) and 207 DP16KD. In that run the arbiter does not read
the copy yet, so Yosys removes it and ``dispatch_settings`` keeps its release
1.0 size of 33 logic cells.

Differences from the plan
~~~~~~~~~~~~~~~~~~~~~~~~~

The rule differs from the plan of the second release (Event vector aggregator
architecture, chapter Second release: weighted dispatch with a strict-priority
class) in five places, and this specification holds.

* The plan gave every eligible weighted destination its quantum at once when
  none had a deficit above zero. Here a destination gains its quantum when the
  round reaches it, with that grant. Only the destination at the pointer can
  then be above zero, so a grant changes at most two deficits and one adder
  serves every link. The plan's rule changes up to four deficits in one grant,
  and by the count of the logic estimate its adders and their selects would
  take about 280 logic cells against about 80 here. Both rules share the link
  in proportion to the weights.
* The class and deficit flags join the comparator key where the four
  destination winners meet, not at the leaves, because the first two tree
  levels compare heads of one destination only.
* The plan let the charge land before the link's next grant by timing, which
  does not hold behind short frames. Here a turn that meets a pending charge
  gives no grant, and so does a turn whose link changed its up state, so the
  rule does not depend on the read-out timing.
* The guard ``N`` is 6 bits, and a written 0 is stored as 1.
* The plan kept the 2 µs bound for a strict-priority vector behind one frame.
  A due guard turn can put one weighted frame more ahead of it (3.03 µs, and
  3.12 µs for an atomic vector).

Pipeline model
~~~~~~~~~~~~~~

The arbiter reads the pointer, the sign of ``D[p]``, the pending bit and the
guard count of a link in cycle ``G - 3`` and writes them at the end of the
grant stage in ``G - 1``, so every turn of the link sees the updates of the
one before. The quantum and the charge use the link's own slot of the adder,
the charge within five cycles of the pop's capture. A Murphi model of this
pipeline, cycle by cycle, follows the RTL: ``model/dispatch_pipeline.m``,
described with its results in the chapter Dispatch protocol, section Weighted
pipeline model. It has one slice, weights 1 and 2, a quantum of 4 words and
frames of 1 to 4 words, so that the deficits range from -3 to 8. It holds the
deficit table held less one with the sign register, the weight table with its
delayed write, the pending and loaded bits and the member count of each link,
the slots, the turns and both holds. The pop arrives at any cycle from the
earliest that the slice allows, and ``link_take`` at any cycle after the pop,
earlier than the egress link allows, so that the pending-charge hold is
reached. No other stall or bypass is modelled. It leaves out the other
slices, links 2 and 3, credit, the records and the counters, and link 1 takes
part in two runs only, with one vector at a time.

Beside the pipeline the model applies the rule of the chapter Dispatch
protocol, section Weighted dispatch, in grant order. It checks that every
grant goes to the winner of the rule (order), that every weighted grant is
charged exactly once with its own frame (data and ownership of the member
count), that every deficit stays in its range, and that the pending-charge
hold holds a link with an eligible head and ``link_take`` high for at most
one of its turns (deadlock), and in three runs that every state can drain.
With ``link_take`` no earlier than the slice and the egress link allow, the
hold never acts. Every run gave its expected result on commit 3bb03f8.

============================= ====== ===============================================================
Run                           Result Setting
============================= ====== ===============================================================
dispatch_weighted             pass   both destinations of link 0 weighted, link 1 active
dispatch_weighted_late        pass   as above with link 1 idle, and every state can drain
dispatch_strict_guard         pass   position 0 of link 0 strict-priority, ``N`` of 1
dispatch_link_down            pass   link 0 goes down and comes back at any cycle
dispatch_register_write       pass   mode, strict bit or weight written once at any cycle
dispatch_slice_timing         pass   ``link_take`` no earlier than the link allows, no turn held
dispatch_bad_pending_hold     fail   no hold for a pending charge
dispatch_bad_charge_load      fail   loaded bit set by every pop with ``pop_flush`` low
dispatch_bad_count_write      fail   member count written by flush pops too
dispatch_bad_state_read       fail   link state read in ``G - 4``, before the link's slot
dispatch_bad_up_hold          fail   no hold for a changed up state
dispatch_bad_weight_delay     fail   weight table written a cycle before the grant pipeline's delay
============================= ====== ===============================================================

Known limits
~~~~~~~~~~~~

In oldest-first mode, the reset state, the bounds and known limits of release
1.0 hold unchanged. In weighted mode the specification misses the
requirements' 2 µs bound in the first two cases below, and the last two
are open.

* A weighted vector loses the 2 µs bound, even as the oldest head of its
  link, whenever another weighted destination holds the pointer with frames
  queued or a strict-priority head of its link is eligible. Its bound is
  ``Tw``, which for the worked example is 39.4 µs without strict traffic
  (14.3 µs when no read-out waits) and 868.2 µs beside strict traffic of full
  frames, and which grows with the weights and ``N``. It keeps 1.89 µs only
  behind at most one frame with no strict-priority head eligible. An atomic
  flow whose weighted vector waits holds its lock for that time.
* A strict-priority vector whose turn meets a due guard turn leaves within
  3.04 µs, and within 3.13 µs when it is atomic.
* The arbiter's 5,043 logic cells in the per-unit table of commit b4a1058
  (``runs/2026-12-24-room-flags``) leave 160 cells of the limit of 5,203,
  and ABC alone moves a total by up to about 40 cells from one change to
  another.
* The pipeline model above checks the snapshot, charge and hold rules with
  link 1 cut down, and runs Rumur's liveness check only in its two smallest
  runs, so elsewhere a grant lost for another reason than a pending charge
  would go unseen.

Contradictions between external figures
---------------------------------------

Where two figures of the requirements cannot both hold, the external one is
kept and the arithmetic is recorded here.

Receive clocking
~~~~~~~~~~~~~~~~

The requirements name eight 125 MHz receive domains. A 125 MHz domain for a
500 Mb/s lane needs x2 gearing (IDDRX2F), which needs an edge clock and a
CLKDIVF divider per link. The device has four CLKDIVF dividers and the two
transmit sides use two of them, so at most two links could be geared this way.
Each ingress link therefore captures with IDDRX1F on its own 250 MHz
forwarded clock, and a 4:16 gearbox in that domain hands 16-bit words to the
core at 62.5 M words/s. The link rate of 1 Gb/s is kept.

SRAM pins
~~~~~~~~~

The requirements place the SRAM on the top edge. Two banks need 61 pins each
(36 data, 19 address, a clock and five controls), 122 in all, and banks 0 and
1 on the top edge have 72 I/O. Each SRAM bank therefore takes one top bank and
the upper bank of its side (banks 0 and 7 for bank A, banks 1 and 2 for bank
B), all at 3.3 V.

Latency on a contended link
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2 µs bound holds for a vector that waits behind at most one frame. When
the other three destinations of the same link each have an older eligible
vector of 32 members, oldest-first arbitration sends those three first, so the
last header leaves ``0.74 + 4 x 1.15 = 5.34 µs`` after its last member, or
``0.85 + 4 x 1.15 = 5.45 µs`` with the full internal allowance. Two full vectors
of one destination sealed together meet the same arithmetic, because the
second waits for the first and for any frame ahead of it, which is
``0.74 + 2 x 1.15 = 3.04 µs``. A 1 Gb/s link that carries 32-member vectors
cannot meet both the bound and these cases. The
design keeps the link rate and oldest-first order, and the testbench reports
the latency of contended vectors apart from the others rather than as meeting
the bound.
