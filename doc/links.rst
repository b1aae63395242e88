Links
=====

The aggregator has eight ingress links and four egress links. Each link has two
LVDS data pairs at 500 Mb/s and a forwarded clock. An ingress link turns the
bits at its pins into event and release messages for ``flow_steering``, which
hands them to the two context banks and the dispatch arbiter. An egress link
sends the vectors that the arbiter grants to it as frames of 32-bit words. The
frame and word formats are those of the unit interfaces chapter.

Ingress link
------------

Capture
~~~~~~~

Each data pair passes through a ``DELAYF`` in user-defined mode and an
``IDDRX1F`` clocked by the forwarded clock ``rx_clk`` (250 MHz). The
``IDDRX1F`` delivers two bits per pair and cycle, ``Q0`` from the rising edge
and ``Q1`` from the following falling edge. A gearbox in ``rx_clk`` collects
four cycles into a 16-bit word, which holds eight bit times in arrival order,
lane 0 before lane 1 within each bit time. The words cross to the core clock
at 62.5 M words/s through a 16-entry LUT-RAM FIFO with Gray-coded pointers
(``ingress_crossing``). The core takes a word in every cycle in which one is
waiting, at 93.75 MHz, so no more than three entries are ever in use. The
write side therefore has no full flag and keeps only its own pointer, which
leaves the ``rx_clk`` domain with 40 flip-flops besides the ``IDDRX1F``. A
toggle bit that changes with every word crosses through a two-flop
synchronizer, so the core can tell whether the forwarded clock is running.

The delay controls come from core registers. ``LOADN`` returns a delay to tap
0, and a pulse on ``MOVE`` with ``DIRECTION`` low adds one tap of about 25 ps.
Each pulse is held for two core cycles and followed by two idle cycles. The
link keeps its own count of the taps of each pair, because the delay cell does
not report them, and the ``CFLAG`` outputs are not used.

Bring-up
~~~~~~~~

You bring a link up by releasing its resets. The link then runs through the
states below by itself, and ``link_up`` is high only in state 6. The state is
visible in ``status[31:28]``.

===== ========== ==================================================================
State Name       Action
===== ========== ==================================================================
0     request    ``rx_reset_request`` is high until ``rx_in_reset`` is seen high
1     release    waits for ``rx_in_reset`` to fall, which needs a running ``rx_clk``
3     taps       steps the delays toward their targets, then moves to the next state
2     hunt       searches the word and bit offset of the frames
4     scan       counts good frames at one tap of one pair
7, 8  score      updates the passing run and chooses the next tap or bit
5     verify     needs four good frames in a row at the trained taps
6     up         frames are accepted
===== ========== ==================================================================

After a core reset both delays are loaded to tap 0 and then moved to tap 64,
the middle of their range, before the first hunt. A later retrain starts from
the taps that were trained before.

The hunt tries one candidate alignment at a time. A candidate is a bit offset
(0 to 7 bit times within the 16-bit word) and a word offset (0 to 7 words within
the 128-bit frame). The first word of a candidate frame must carry the sync
byte ``8'hD5`` and a type of 3 or less, otherwise the candidate is rejected at
once and the word offset moves on by one word. A candidate that passes this
check is rejected at the end of the frame if its CRC fails, and the word after
it is skipped. After nine rejected candidates the bit offset advances by one.
The ninth covers the first rejection counted after an advance, which can still
come from a word checked at the old bit offset. After 72 candidates, nine at
each bit offset, both delays move on to the next multiple of 16 above the tap
of lane 0, wrapping from 112 to 0. The link locks after four good frames in a
row at one candidate.

Delay training
~~~~~~~~~~~~~~

Training uses the frames that the partner sends anyway, whether training,
idle, event or release frames, because the partner cannot be asked for
training frames. A frame is good when its sync byte and CRC are correct.

With the alignment from the hunt fixed, lane 0 is scanned from tap 0 to tap
127 while lane 1 stays where it is. At each tap the link lets two frames pass
to settle and then counts good frames among the next 16. A tap passes when all
16 are good. The link keeps the widest run of passing taps and sets lane 0 to
its centre (start plus half the length). Lane 1 is then scanned and centred in
the same way. A lane whose widest run is shorter than 8 taps (200 ps) sends
the link back to the hunt with both delays at the next multiple of 16 above the
tap of lane 0. That tap is 127 while lane 0 is scanned, so a short lane 0
sends both delays to tap 0.

Only the run that matches the alignment found by the hunt can pass. A run that
starts at tap 0 or ends at tap 127 can be the visible part of an eye that the
delay range cuts, and a lane centred on it keeps less than half the eye on one
side. The eyes of the neighbouring bit lie one bit time away, which is 80 taps
of the 25 ps assumed in the interface timing budgets, so they often lie whole
inside the range. When both lanes have been scanned and a run
of either lane ends at tap 127, the link therefore tries that bit:

#. It keeps both centres and the length of the shorter run.
#. It moves both lanes 80 taps down from their centres and hunts again, which
   finds the alignment one bit time over.
#. It scans both lanes again. As soon as a lane's run is shorter than the
   kept length, it moves both lanes back to the kept centres, hunts once
   more and goes straight to verify.
#. Otherwise it keeps the new centres.

A run that starts at tap 0 is handled in the same way with a move 80 taps up.
A run that ends at tap 127 takes precedence, and no move is made when either
centre would leave the delay range. A hunt after a move that finds no
alignment steps on to the next coarse tap and starts afresh. The link thus
trains on the bit whose narrower lane passes more taps, and a lane is centred
on a cut eye only when the lane skew cuts the eyes of both bits.

A scan takes 128 taps of 18 frames of 128 ns, which is 295 µs per lane. A
bring-up takes about 0.6 ms with two scans and up to 1.2 ms when the link
tries the neighbouring bit. The table gives the times measured in simulation
with eyes of 56 taps.

============================================ ===================
Case                                         Bring-up
============================================ ===================
no eye cut                                   598 to 604 µs
neighbouring bit rejected after its lane 0   902 µs
neighbouring bit scanned on both lanes       1,194 to 1,199 µs
============================================ ===================

Retrain rules
~~~~~~~~~~~~~

A link that is up drops and retrains in three cases:

* 8 bad frames (CRC or sync) within a window of 64 frames,
* no change of the clock toggle for 64 core cycles (683 ns, about 43 words),
* ``rx_in_reset`` going high.

Each drop of a link that was up is counted once as a link drop. After a bad
frame count or a lost clock the link asks for an ``rx_clk`` reset through
``rx_reset_request`` and holds it until ``rx_in_reset`` is high, then waits for
the reset to end. The reset can only end when the forwarded clock runs, so a
link whose clock has gone stays in state 1 until the clock returns. While
``rx_in_reset`` is high the core side treats the link as down and accepts no
frames, and the crossing FIFO is held in reset on both sides.

After a reset
~~~~~~~~~~~~~

The ``IDDRX1F`` and the gearbox leave reset at the first ``rx_clk`` edge after
the one at which ``rst_rx`` falls. The first word leaves the gearbox
(``word_valid``) at the fourth ``rx_clk`` edge after that edge and is stored in
the crossing FIFO at the fifth. It starts with the zeros that the capture
registers hold from the reset, followed by the bits sampled from the falling
edge after the release on. The read side of the crossing FIFO leaves reset one
core cycle after ``rx_in_reset`` falls, and the core reads the first word in
the cycle after the sixth ``core_clk`` edge that follows the fall of
``rst_rx``, which is as early as the two-flop synchronizers of ``rx_in_reset``
and of the write pointer allow. Every later word follows one per word time.
The link is then stepping its delays (state 3) or hunting (state 2), and the
hunt checks every word from its first cycle. No frame is accepted before the
link is up again. ``make links-test`` checks both edge counts at 16 phases of
the reset against the two clocks.

Messages and FIFOs
~~~~~~~~~~~~~~~~~~

While the link is up, every frame is checked. A frame with a bad CRC is counted
as a CRC error. A frame with a good CRC but a bad sync byte or a type above 3 is
counted as a format error. Idle and training frames are discarded. An event
goes to the queue of bank ``bank_of(flow)`` and a release to the release queue.
While ``enable`` is low, frames are still checked and errors counted, but events
and releases are discarded and not counted.

The message FIFOs of a link share one DP16KD, used as a 512 × 36 memory with
one write port and one read port. The memory is split into three queues of 64
messages, one for the events of each bank and one for releases, and each
message takes two 36-bit words. Behind each queue sits one output register,
which drives ``event_valid`` and ``event_data`` of its bank, or
``release_valid`` and ``release_data``.

The widths and rates below decide the block count. A message has 72 bits, so
one word per message would need two blocks. A frame is eight words, and the
core takes at most one word per cycle, so a link delivers at most one message
every eight core cycles (one per 12 cycles on average). Two words per message
therefore leave the write port idle for six cycles in eight. A read engine
fetches the two words of the oldest message of a queue into its output
register in three cycles (upper word, lower word, load) and starts the next
fetch as soon as the read port is free, so it moves one message every two
cycles, four times the highest arrival rate. When several queues have a
message waiting and an empty output register, the engine serves them in
turn. One block per link is therefore enough, and each link uses one.

=============================== ======================= ==============================
Step                            Write port              Read port
=============================== ======================= ==============================
cycle of ``frame_valid``        upper word, queue
                                pointer advances
next cycle                      lower word              upper word, if the engine
                                                        is idle
following cycle                                         lower word
next edge                                               output register loaded
=============================== ======================= ==============================

The queue pointer moves with the upper word, one cycle before the lower word
is written. This is safe, because the engine reads the lower word a cycle after
the upper word, by which time it has been written.

A message whose queue is empty, with nothing in flight and its output register
free, skips the memory. It is loaded into the output register at the edge that
ends the cycle of ``frame_valid``, and the queue pointers do not move. The
framer holds the whole payload for at least eight cycles, so both words are
there. This bypass saves the three cycles of the block RAM round trip for
every message that finds its queue idle, which is the normal case below the
full rate, and it keeps the order because the queue holds nothing older.

Each queue holds 64 messages and its output register one more, so a bank's
events or the releases can wait 65 frames (8.3 µs at a link's full rate)
before any is dropped. Releases have their own queue and output register, so
they never wait behind events. The read engine serves the queues in turn, so
a waiting release is fetched after at most two fetches of event queues (four
cycles). A message that finds its queue full is dropped and counted as a FIFO
drop, and the receive path never stalls.

Latency
~~~~~~~

From the end of the last bit of a frame at the pins to ``event_valid`` the
path takes 7 core cycles at 93.75 MHz (75 ns) when the message finds its queue
idle. It is made up of up to 4 ``rx_clk`` cycles to fill the word, the
crossing FIFO with its two-flop synchronizer, one cycle of alignment, one cycle
of frame check, and one cycle into the output register. A message that queues
behind another takes three cycles more for the block RAM round trip. The
cycles are counted from the RTL and were not measured.

Status and counters
~~~~~~~~~~~~~~~~~~~

=============== =========================================================
Bits            ``status``
=============== =========================================================
``[31:28]``     state, as in the bring-up table
``[27:21]``     tap of lane 1
``[20:14]``     tap of lane 0
``[13:11]``     word offset, counted modulo 8 from the first candidate
``[10:8]``      bit offset
``[7]``         forwarded clock seen within the last 64 core cycles
``[6]``         ``rx_in_reset``
``[5:4]``       zero
``[3:0]``       bad frames in the current 64-frame window
=============== =========================================================

Bit 7 falls once 64 core cycles pass without a change of the clock toggle and
rises at the next change, whatever the state. The toggle stops while the
receive side is in reset, so a link whose clock has gone reads 0 in state 1.

=============== =========================================================
Bit             ``stat_increment``
=============== =========================================================
0               event accepted into the FIFO, FIFO drops excluded
1               release accepted into the FIFO, FIFO drops excluded
2               CRC error
3               format error
4               FIFO drop
5               link drop
=============== =========================================================

Egress link
-----------

Words and framing
~~~~~~~~~~~~~~~~~

The transmit side runs on ``tx_clk`` (125 MHz). It shifts out one byte of the
current 32-bit word per cycle, four bits per lane, into one ``ODDRX2F`` per
lane with ``SCLK`` on ``tx_clk`` and ``ECLK`` on ``tx_eclk`` (250 MHz). A word
takes four cycles. The forwarded clock comes from a third ``ODDRX2F`` with the
pattern 1, 0, 1, 0, so bit time 0 of every word starts on a rising edge. While
the link is down it sends the training word ``32'hD5333333``, and while it is
up and has no frame it sends the idle word ``32'hD5000000``.

A frame starts at the next word boundary once its first beat is in the
transmit side, because the read-out fills the frame FIFO faster than the wire
empties it. The CRC is updated one byte per cycle as the words leave and is
sent as the word after the last handle. From the ``core_clk`` edge at which the link captures
the first beat to the first header bit at the pins,
``make links-test`` measures 75.4 to 89.3 ns over 72 frames that start on an
idle link at different clock phases. The link captures each beat before it
writes it into the frame FIFO, which accounts for one core cycle of this.

Frame FIFO and take rule
~~~~~~~~~~~~~~~~~~~~~~~~

Read-out beats cross to ``tx_clk`` through a 32-entry FIFO of 68 bits
(first, last, word count and 64 data bits) in LUT RAM, written in ``core_clk``
and read in ``tx_clk``. It never holds more than ``LEAD_BEATS`` and one
full frame of 18 beats, 30 entries (section Registered boundaries). A slice reads out two handles per
cycle, so a beat can arrive in every core cycle, and a DP16KD writes at most 36
bits per cycle, so block RAM would take two blocks per link. The device has no
eight blocks to spare once the slices, the ingress FIFOs, the arbiter and the
lock table are placed (specification, Block RAM), and the LUT RAM FIFO costs
about 250 logic cells per link, an estimate that the next synthesis replaces.
The head register that the serializer reads is loaded straight from the
FIFO's output register whenever it is empty or its beat is being taken. The
LUT RAM FIFO ends in a plain flip-flop, so no landing register is needed
between the two, and a frame starts one ``tx_clk`` cycle sooner without it.

``take`` is high when the link is up, no granted vector is pending, and the
FIFO holds fewer than 12 beats (``LEAD_BEATS``) as seen from the core side.
``take`` and ``link_up`` leave flip-flops, so they show the state of the cycle
before (section Registered boundaries). A beat takes 64 ns on the wire, so 12
beats are 768 ns of lead. The beats in the
FIFO's output register and in the head register are not in the level that the
core sees, so up to two beats (128 ns) more can be ahead of a newly granted
vector. ``grant`` sets
the pending flag, and the last beat of the granted vector clears it. The flag
is also cleared while the link is down, and a grant while the link is down is
ignored.

Link up and down
~~~~~~~~~~~~~~~~

``tx_ready`` is synchronized into ``tx_clk`` with two flops. The link goes down
when the synchronized ``tx_ready`` has been low for two cycles, or while its
``tx_clk`` domain is in reset. It comes up when ``tx_ready`` has been high for
64 cycles. ``link_up`` in the core is the synchronized transmit state, low
while ``tx_in_reset`` is high or tags are still being flushed. Every fall of
``link_up`` is counted as a link drop.

Flush at link down
~~~~~~~~~~~~~~~~~~

A frame is either sent or flushed, and it is counted once as one or the other.
Let E0 be the ``tx_clk`` edge that loads the last byte of a frame's CRC word
into the lane registers, and E1 the next ``tx_clk`` edge, at which the
``ODDRX2F`` outputs take that byte. A frame is sent when E1 occurs. The
serializer changes words only at a word boundary, so once the CRC word is in
its shift register the word leaves whole even if the link goes down meanwhile,
and the frame is reported sent. Every other frame is flushed: a frame whose CRC
word had not started when the link went down, which is cut at the next word
boundary and followed by training words, a frame cut by a transmit reset before
E1, and the frames whose beats arrive while the link is down. For each flushed frame the core reports its tag (header bits
``H[35:4]``) once on ``flush_valid`` and ``flush_tag``, and the arbiter retires
its record at once. The tags are not always reported in grant order.

The core keeps the tags of the frames in the FIFO in a queue of 16 entries. The
transmit side flips a sent toggle or a flush toggle for each finished frame,
and the core pops the queue for each change it sees. The take rule keeps at
most about seven frames between the queue and the wire (four minimal frames
under 12 beats, the frame being sent, a newly granted one and one result in
the synchronizer), so the queue never fills. Changes of the toggles are at
least four ``tx_clk`` cycles apart (32 ns, three core cycles), so none is
missed.

Transmit reset
~~~~~~~~~~~~~~

A reset of the transmit side stops ``tx_clk`` at once, because the
``CLKDIVF`` reset and ``rst_tx`` are asserted together, while ``tx_eclk`` runs
on until the stretched reset request has ended (16 core cycles at least, as the
clocks chapter gives under Transmit restart). The sent toggle flips at E1, from
a register set at E0 that ``rst_tx`` clears. For two ``tx_clk`` cycles after
E1 the ``ODDRX2F`` outputs and the forwarded clock are held out of reset, so a
reset in that time still shifts the last byte out whole on ``tx_eclk``. The
outcome of a reset thus depends only on whether E1 came before it.

======================================== ===================================================
``rst_tx`` rises                         Frame
======================================== ===================================================
before E1                                cut at the pins, reported flushed
at or after E1                           complete at the pins, reported sent
======================================== ===================================================

A frame that reached the far end completely is therefore never reported as
flushed, which matters because a flushed atomic vector hands its lock on, and
a frame cut by the reset is never reported as sent. A reset that rises within
the recovery time of E1 itself can leave the toggle and the outputs on
different sides of that edge, as for any asynchronous reset.

The reset empties the frame FIFO and stops the frame on the wire. The two
toggles are the only ``tx_clk`` flip-flops without a reset, so a frame sent
just before the reset still flips its sent toggle. Its change takes up to three
core cycles to pass the synchronizer, so the core keeps popping its queue on
toggle changes for the first cycles of the reset and only then reports every
tag left in the queue as flushed, one per cycle, oldest first. Counted from
the ``core_clk`` edges after ``rst_tx`` rises, ``tx_in_reset`` is registered
at the first, the flush starts at the second, the queue settles during the
third to fifth, and ``flush_valid`` is high for the oldest queued tag in the
cycle after the sixth. A frame cut by the reset is the oldest in the queue,
so its tag is reported in that cycle. From the first cycle of the reset the
core also discards every beat that arrives until the queue is empty and the
reset is over, and reports the tag of such a frame when its second beat
arrives, ahead of the queued tags.

The outputs are held out of reset for two ``tx_clk`` cycles after E1 only, so
any other reset stops the data lanes and the forwarded clock at once, and the
far end sees the frame end without a clock instead of a wrong CRC word. After
a held reset the far end sees the whole frame and then a few bytes that repeat
the last one, which form no frame header.

An Icarus run of ``egress_link`` alone (``make links-test``) resets the
transmit side at 72 offsets from 7.5 ns before E0 to 28 ns after it, in steps
of 0.5 ns, and samples the lanes on the forwarded clock as the far end does.
Every frame whose CRC word left the pins complete was reported sent and every
other frame flushed, with its tag, in the cycle given above, and ``up`` rose at
the edge given below. The same run with the earlier transmit side, which
flipped the sent toggle at E0 and reset the outputs with ``rst_tx``, failed 38
of the 72 frames, each a cut frame reported as sent.

After the reset
~~~~~~~~~~~~~~~

After ``rst_tx`` falls the link comes up through the ready rule above. With
``tx_ready`` high throughout, the ``tx_ready`` synchronizer leaves reset at
the first ``tx_clk`` edge, and ``up`` rises at the 66th ``tx_clk`` edge after
the one at which ``rst_tx`` falls. ``link_up`` and ``take`` rise together after
the third ``core_clk`` edge that follows, and a grant in that first cycle is
taken. Its beats are written into the frame FIFO from the cycle in which they
arrive, and the frame starts at the first word boundary after its first beat
reaches the head register, as in normal operation. The frame FIFO, the tag
queue and the pending flag are empty by then, because ``tx_in_reset`` falls
two core cycles after ``rst_tx``, long before ``up`` rises.

=============== =========================================================
Bit             ``stat_increment``
=============== =========================================================
0               vector sent
1               vector flushed
2               link drop
=============== =========================================================

Flow steering
-------------

Steering captures every link's ``event_valid``, ``event_data``,
``release_valid`` and ``release_data`` in flip-flops before any logic. Each
bank output and the release output choose their next input one cycle ahead.
In every cycle the round-robin picks, among the captured heads that are valid
and not masked, the first one after the input picked last, and registers the
pick as a one-hot grant. In the next cycle the granted head is taken if it is
still valid and unmasked, into the output register, and a flip-flop raises
``event_ready`` or ``release_ready`` of that head for one cycle. The grant thus
drives the 8-to-1 data selection from a register. Releases have their own
round-robin and output stage, so they never wait behind events.

Ready is a one-cycle take pulse, not a level. The link captures it and clears
its head register a cycle later, and steering sees the cleared valid another
cycle after that. A taken head therefore still looks valid to steering for
three cycles, and steering masks it for exactly those cycles, so no head is
taken twice. The link then fetches its next message for that queue, which is
valid at steering six cycles after the take at the earliest (section Messages
and FIFOs). One queue thus gives a message every seven cycles at most, against
one in 12 cycles at a link's full rate, so a link's backlog still drains.

Registered outputs
~~~~~~~~~~~~~~~~~~

The outputs toward the context controllers (``out_*``) and toward the
dispatch arbiter (``release_out_*``) are registered at both ends. Steering
drives ``out_valid``, ``out_data``, ``release_out_valid`` and
``release_out_data`` straight from flip-flops. Each output register is the
whole output stage, and it takes a new message in the cycle in which it sends
the one it holds, so its room depends on registers alone. Steering captures
``out_ready``, ``release_out_ready`` and ``bank_ready`` in flip-flops before
any logic uses them. Because a ready seen through two registers cannot answer
a message in the same cycle, each output is a push with a two-cycle
permission:

* a message is transferred in every cycle in which its valid is high, and the
  receiver takes it whatever its ready is in that cycle,
* steering raises ``out_valid[b]`` in cycle ``t`` only if ``out_ready[b]`` was
  high in cycle ``t - 2``, and ``release_out_valid`` in the same way.

A receiver that registers its inputs and drives its ready from a flip-flop
computes that ready a cycle ahead, sees a message one cycle after it was sent,
and writes it into its queue a cycle later. Up to five messages are therefore
on their way that its queue count does not yet show, and its ready must be
high only while at least five entries of its queue are free. Each context
controller has this receiving stage at its event input (``context_event_receiver``,
a capture register and a 16-entry queue), and the dispatch arbiter has the same
stage of its own at its release input. The top level registers ``bank_ready``
toward steering.

While ``bank_ready[b]`` as captured is low, the round-robin still takes one
event per cycle for bank ``b`` and drops it, and each drop is counted on
``stat_increment[b]``. An event taken before it fell stays in the output
register until the receiver's ready lets it go. A controller's ``bank_ready``
reaches steering's decision two cycles after it changes, so up to two more
events can be taken for the bank after it falls, and they wait in the
receiving queue.

The latency below is from the first cycle in which a message is valid at an
idle unit to the first cycle in which it is valid at the output, with the
output's ready high.

============================================== ========
Case                                           Result
============================================== ========
``event_valid`` to ``out_valid``               3 cycles
``release_valid`` to ``release_out_valid``     3 cycles
``out_valid`` to the receiver's ``in_valid``   1 cycle with its queue empty
Messages taken per output and cycle            1
============================================== ========

Registered boundaries
---------------------

Every core-clock signal between a link and another unit leaves a flip-flop in
the sending unit and is captured into a flip-flop in the receiving unit before
any logic reads it. The capture is one register stage for the whole
interface, so the signals of an interface keep their relative timing. The
table lists what each boundary adds and the rule that has to count it.

================================== ====================== ======== ====================================
Signals                            From, to               Added    Counted in
================================== ====================== ======== ====================================
``event_*``, ``release_*`` heads   ingress link, steering 1 cycle  three-cycle mask after each take
``event_ready``, ``release_ready`` steering, ingress link 2 cycles three-cycle mask after each take
``enable``, ``rx_in_reset``        host, clock_reset      1 cycle  reset port rule below
``up``, ``status``                 ingress link, host     2 cycles host reads only
``link_readout_*``, ``link_grant`` arbiter, egress link   1 cycle  lead below
``take``, ``link_up``              egress link, arbiter   2 cycles grant mask, FIFO room and lead below
``flush_valid``, ``flush_tag``     egress link, arbiter   1 cycle  none, every report passes
``stat_increment``                 both links, host       1 cycle  counters only
================================== ====================== ======== ====================================

A grant needs ``take`` as the arbiter captured it. After a grant the arbiter
masks the link until it sees ``take`` low. ``take`` falls in the link two
cycles after the grant leaves the arbiter (the capture of ``link_grant`` and
the take register) and reaches the arbiter's decision a cycle later, so the
mask holds for the four cycles after the grant and clears in the fifth. Only
one grant per link can therefore be in flight, as before.

The link computes ``take`` from the frame FIFO level of the cycle before. No
beat is written between that cycle and the grant, except the last beat of the
vector before, which can be written in the same cycle. The FIFO therefore holds
at most 12 beats at a grant, and at most 12 plus one full frame of 18 beats,
30 of its 32 entries, after it.

The lead that ``LEAD_BEATS`` buys must cover the time from ``take`` to the
first beat of the granted vector. The arbiter captures ``take`` a cycle after
it rises and grants at the link's next turn from heads it already holds, so
the grant reaches the slices at most 5 cycles (53 ns) after ``take``. The
first beat of a granted vector leaves its slice 10 or 11 cycles after the
grant when the slice's read-out is idle (specification, Sealing). Behind three
other vectors of the same slice, which the arbiter granted at least 8, 16 and
24 cycles earlier because a slice gets at most one grant in 8 cycles, the
first beat leaves at most ``11 + 3 x 18 - 24 = 41`` cycles (437 ns) after the
grant. The arbiter's read-out switch and the link's capture of the beat add 3
cycles (32 ns). The path is then at most ``53 + 437 + 32 = 522 ns`` against
the 0.74 µs of wire time that 12 beats give at least. ``LEAD_BEATS`` stays at 12, and a busy link
sends back to back.

Flush reports leave flip-flops in the link and pass the arbiter's capture
register, which has no enable, so each tag reaches the record unit one cycle
later and none is merged or lost. The record of a flushed vector is retired
one cycle later than before.

The arbiter sees a link go down three cycles after ``tx_in_reset`` rises (the
link's capture, the ``link_up`` register and the arbiter's capture). A vector
granted in those cycles meets a link whose ``tx_held`` is already set, so the
link discards its beats and reports its tag as flushed, as it does for every
vector whose beats arrive while the link is down. The testbench's reset
monitor therefore compares each grant with ``tx_in_reset`` four cycles before
it, one cycle more for the ``link_grant`` register.

Each ingress link captures ``rx_in_reset`` and accepts no message from the
cycle after the capture. Because ``rx_in_reset`` itself follows ``rst_rx``
through two synchronizer stages, every frame decoded in that cycle was written
into the crossing FIFO before ``rst_rx`` rose. The reset monitor compares each
FIFO write with ``rx_in_reset`` of the cycle before.

Three simulation checks stop the testbench if one of these rules breaks: a
take pulse that meets an empty head register in an ingress link, a grant that
reaches an egress link with a vector still pending, and a beat that the frame
FIFO refuses. ``make links-test`` drives the ingress link with take pulses as
steering does, and each check was seen to stop a run with a planted fault (a
ready held high, a grant held for three cycles, a frame of 42 beats).

``make interfaces`` checks these boundaries together with every other
boundary of the core domain (flow chapter, Registered interfaces). On the RTL
of commit 0a5c728 it finds no exception. Each slice captures its copy of the
time base, and the context controllers capture ``sram_in_reset`` and the
host's context request and drive their status and acknowledge from
flip-flops.
