Flow context controller
=======================

The context controller keeps the flow context words of one SRAM bank. There
are two in the design, one per bank. For each event from flow steering it
reads the context word of the event's flow, passes the event with that word to
its aggregator slice, and writes the word back with the next sequence number.
The controller has two halves. The core half (``rtl/context_pipeline.v``)
orders the requests and keeps every write until the SRAM has taken it. The
PHY half (``rtl/sram_phy.v`` and ``rtl/context_calibration.v``) runs in
``sram_clk``, drives the SRAM pins and calibrates the read capture, which takes
place in the I/O cells of the data pins. Three asynchronous FIFOs connect the
halves: read commands and write commands go to the PHY, and responses come back
in the order the SRAM executed the commands. The event input from flow
steering, the event output to the slices, the host request and the status
outputs are registered at both ends.

Ports and parameters
--------------------

The ports are those of the unit interface chapter, with the event handshake
of the next section, a grant input per slice, the acknowledge of the host
request (section Host access) and one status output.

============================== ===== ======== =====================================================
Port                           Dir   Clock    Use
============================== ===== ======== =====================================================
``in_ready``                   out   core     grant to flow steering, from a flip-flop
``out_ready[3:0]``             in    core     grant of slice s at bit s
``bank_ready``                 out   core     from a flip-flop
``sram_in_reset``              in    core     core view of ``rst_sram``, captured before any logic
``host_acknowledge``           out   core     the host request was taken, from a flip-flop
``status[15:0]``               out   core     calibration and pipeline state, below, from flip-flops
============================== ===== ======== =====================================================

=========== =====================================================================
Bits        ``status``
=========== =====================================================================
0           the PHY is calibrated
1           calibration found no window, so the bank stays not ready
2           an initialization is running
3           the pipeline is restarting after a reset and takes no requests
10:4        chosen DELAYF tap, 0 to 126
11          chosen capture edge, 1 for the falling edge
13:12       chosen read latency, 0 to 2 for 5 to 7 ``sram_clk`` cycles
15:14       zero
=========== =====================================================================

Bits 1 and 4 to 13 come from the ``sram_clk`` domain through two-flop
synchronizers. They are static while bit 0 is set. The whole word passes one
more register before it leaves the controller, so it shows the state of the
cycle before.

==================== ======= ================================================================
Parameter            Default Use
==================== ======= ================================================================
``BANK``             0       bank number, for naming only
``TAP_STEP``         2       DELAYF taps from one calibration position to the next
``SETTLE_CYCLES``    8       ``sram_clk`` cycles to wait after each delay change
``MIN_WINDOW``       16      fewest passing positions that count as a window
==================== ======= ================================================================

The statistics outputs are one-cycle strobes.

======================== ===============================================================
``stat_increment`` bit   Occurrence
======================== ===============================================================
0                        event dropped because its flow is reserved
1                        event dropped because its context class is disabled
2                        event dropped because its context check bits are wrong
3                        write replayed after a PHY reset
======================== ===============================================================

Event interfaces
----------------

The events from flow steering and the events with their context to the slices
cross the die, so both interfaces are registered at both ends. The sender
drives valid and data from flip-flops, and the receiver captures them into
flip-flops before any logic. The receiver's ready is a grant, which it drives
from a flip-flop and the sender captures. Because the sender sees the grant two
cycles late, the handshake differs from the one of the unit interface chapter:

* Every cycle in which valid is high carries one event, which the receiver
  takes whatever its ready.
* A sender may drive valid in cycle t only if the grant that it captured in
  cycle t−1, which the receiver drove in cycle t−2, was high.

A grant in cycle k therefore brings at most one event, which the receiver
captures at the end of cycle k+2. When the receiver decides the grant of cycle
k, the events of its grants in cycles k−1, k−2 and k−3 and the event in its
capture register, four at most, are still on their way into its queue. The
receiver keeps a 16-entry queue in LUT RAM and grants only while the queue
holds 11 events or fewer, so that these four and the granted one always find
room. At one event per cycle in and out the queue holds one or two events, so
a receiver whose reader never stalls grants every cycle and the interface
carries one event per cycle.

================================ ================================================ ================================================
Interface                        Sending end                                      Receiving end
================================ ================================================ ================================================
events from flow steering        steering's output register, which sends only on  ``context_event_receiver`` in the controller,
                                 a ready that it captured two cycles before       ahead of the accept register
events to slice s                the controller's output register, which sends    the slice's own 8-entry event FIFO of the bank,
                                 to slice s only on a grant of slice s captured   which keeps the events whose ``out_slice`` is s
                                 in ``slice_permit``                              and grants while 5 entries are free
``bank_ready``                   a flip-flop in the controller                    a flip-flop in the top level ahead of steering
================================ ================================================ ================================================

The registers add three core cycles on the way in (sender, capture, queue) and
two on the way out (capture, queue), 53 ns in all. While ``bank_ready`` is low,
steering sends no event to the bank. Events that it had already sent wait in
the receiver's queue and are handled once the pipeline runs again.

Context pipeline
----------------

A request is an event or a host access. The controller accepts at most one
request per cycle into its accept register. When a host access and an event
are offered in the same cycle, the host access is taken. In the next cycle the
request's address is compared with every slot of the slot table, and the
result is registered in the lookup stage. In the cycle after that the request
is given a slot, and an event or a host read sends the read command for its
word. Slots are handed out and released in acceptance order. A request moves
on from each stage in the cycle in which the next stage is free, so the
pipeline takes one request per cycle with no stall of its own.

The table has 32 slots. A slot is held from allocation until its write is
confirmed. In the scratch testbench at light load this took 23.3 core cycles
on average and at most 26. At one request per cycle, 26 slots are therefore
live at once, and 32 is the next power of two. With 16 slots the table would
limit the controller to 16 requests in 23 to 26 cycles, about 0.6 to 0.7 per
cycle. The table is full only
when 32 requests are between allocation and write confirmation. Then the
lookup stage holds its request, a host access waits in the request register
once the accept register is also taken, and events queue in the input
receiver until its grant falls.

Requests are resolved in slot order, one per cycle, in two stages. The resolve
stage waits for the read data of an event or a host read and picks the context
word. The update stage then checks it, sends the write and the output, and
stores the value that the request leaves. An event whose context passes the
checks leaves on ``out_valid`` with the context as read, and its word is written
back with the sequence number plus one and new check bits. An event whose
context fails is dropped and counted, and nothing is written. The checks are,
in this order: check bits, then class. An event for a reserved flow (context
address ``0x7FFFF``) is dropped and counted at the accept register. It takes
no slot and costs no SRAM access.

A write is held in its slot until the PHY confirms it. The PHY confirms a write
after it has driven the write data on the bus. Slots are released in order
once they have left the update stage, and a slot that wrote is released only after its confirmation.

Same-flow bypass
~~~~~~~~~~~~~~~~

When a request is given a slot, the table is searched for the newest live slot
of the same context address. If there is one, the new request records it as
its predecessor. At resolve time the request takes its context from the
value that the predecessor left (its written word, or the word it read if it
wrote nothing) instead of from the SRAM data. Because resolution is in order,
the predecessor has always resolved before. When the predecessor is in the
update stage in that same cycle, its value is forwarded from there. The check
bits of a forwarded written word are generated in the update stage of the
successor, which keeps the parity out of the forwarding loop.

The address compare is made while the request waits in the accept register,
against the slot addresses of that cycle. The slot that the lookup stage
allocates in the same cycle is compared with the lookup stage's address
instead. The live and newest flags are applied at allocation, so a slot
released or superseded in between is not matched. The predecessor's value stays
valid even if its slot has been released meanwhile, because only a request
accepted later can reuse the slot, and it resolves later. A request without a
predecessor uses the SRAM data. That data is current because the newest
earlier writer of its word has been released, so its confirmation arrived
before this read's data, and responses arrive in execution order.

Every request still reads its word. The bypass needs no stall. Two events of
one flow in back-to-back cycles resolve in back-to-back cycles.

While the PHY is in reset, a request held in the update stage keeps its
context and completes after the replay (see Reset behaviour).

Host access
~~~~~~~~~~~

``host_command`` 1 reads the word of ``host_flow``, 2 writes ``host_data``
with generated check bits, and 3 initializes the bank. A host access goes
through the same slot table as the events, so a host access and an event take
effect in the order in which the controller accepts them. A host read returns
the word as the pipeline sees it, including writes that have not yet reached
the SRAM. ``host_done`` pulses when a read or write resolves. A read or write
of a reserved flow, and command 0, complete at once with no effect and read
data 0. Only one host access is in progress at a time, and the pipeline takes
no host access from its acceptance until its ``host_done``.

The host port and the controller sit apart on the die, so the request is
registered at both ends and uses an acknowledge instead of a ready:

* The host port raises ``host_valid`` with the command, flow and data, and
  holds all four until it has captured ``host_acknowledge``.
* The controller captures ``host_valid``. When it holds no request and its
  acknowledge is low, it loads the request register and raises
  ``host_acknowledge`` from a flip-flop. The command, flow and data are
  captured in the same register while it is empty.
* ``host_acknowledge`` stays high until the controller captures
  ``host_valid`` low. The host port starts no new request until it has seen
  the acknowledge fall.

The copies of ``host_valid`` that are still on their way when the request is
loaded therefore meet a high acknowledge, so every request is taken exactly
once. The request register keeps the command, flow and data of its load cycle,
two core cycles after the host port raised ``host_valid``, until the pipeline
takes the access, and the pipeline keeps them in the access's slot after
that. The host port changes ``host_flow`` and ``host_data`` only when the host
writes ``CONTEXT_FLOW`` or ``CONTEXT_DATA``, which takes effect 28 core cycles
or more after the command, so an access never sees a later register write,
even one made while it waits through a PHY reset (interface chapter, Requests
that meet). The request register passes the access to the accept register as soon
as the pipeline takes host accesses, so an access reaches the accept register
three core cycles after the host port raises ``host_valid`` (capture, request
register, accept register). The host port ends the access when it has captured
``host_done`` and seen the acknowledge fall, at least eight core cycles after
it raised ``host_valid``.

Initialization
~~~~~~~~~~~~~~

An initialization writes ``{host_data[31:16], 16'h0}`` with its check bits to
every word of the bank except the calibration word. It waits in its slot until
all earlier requests have resolved, so their writes reach the SRAM before the
fill. The PHY then writes addresses ``0x00000`` to ``0x7FFFE`` at one word per
``sram_clk`` cycle (3.50 ms). From acceptance until ``host_done``,
``bank_ready`` is low and the accept register takes no event and no host
access, so no request can meet the fill. Events already sent by steering wait in
the input receiver. The controller never initializes on its own. After
power-up the SRAM holds arbitrary data, of which about one word in 16 passes
the check, so initialize the banks or write the contexts before traffic
starts. ``make context-init-test`` runs a whole initialization of both banks
through the host port and checks every word (verification chapter, Context
initialization).

A PHY reset restarts its bank's fill at address 0 once the bank has
calibrated, because the fill is a write not yet confirmed and is replayed. The
other bank's fill goes on, and the command ends when both banks are done. A
core reset ends an initialization where it is. Words not yet written keep
their contents, no done interrupt follows, and you must write the command
again.

Responses and confirmation
--------------------------

A response is ``{read, count[5:0], data[35:0]}``. The PHY sends the data of
every read, and adds to it the number of writes confirmed since the previous
response. When no read is in flight it sends a response with ``read`` low for
the confirmations alone. The core counts confirmations as credits and
releases writer slots with them. A write is confirmed 4 ``sram_clk`` cycles
after its command is issued, which is after the SRAM has sampled its data,
whatever the read latency. A confirmation may therefore overtake the data of
an earlier read. Only slot release depends on confirmations, so this is safe.

The PHY issues a read only while the response FIFO has room for every read in
flight. It checks a FIFO level that is three cycles old, so it keeps six
entries spare and issues reads while the level plus the reads in flight is at
most 10.
Writes need no room, so a full response FIFO never blocks the writes that free
it.

PHY
---

Command selection
~~~~~~~~~~~~~~~~~

The PHY executes at most one command per ``sram_clk`` cycle. While it is
calibrating, only calibration commands use the bus. Otherwise it issues reads
and writes in batches of up to 8 and then changes direction if the other kind
is waiting. A read never follows a write in the next cycle, and a write never
follows a read, so a change of direction costs one idle cycle unless the bus
was already idle. This keeps the PHY and the SRAM from driving ``dq`` in
neighbouring data cycles (see the bus handover below). An initialization
occupies the bus for the whole fill. The order between reads and writes is
free, because the bypass does not depend on it.

The chosen command is registered once more before it reaches the pin
registers.

Pin timing
~~~~~~~~~~

Every SRAM output comes from a register in the I/O cell of its pin. The
address and control flip-flops carry ``syn_useioff``, so nextpnr places them in
the output register of their I/O cell. Each ``dq`` pin holds four parts in its
own I/O cell, all on ``sram_clk``: an ODDRX1F with equal halves as its output
register, an OFS1P3BX as its tristate register, a DELAYF and an IDDRX1F for the
read capture. An I/O cell in DDR input mode takes no plain output flip-flop,
which is why the output uses an ODDRX1F.

nextpnr packs a flip-flop into the tristate register only when its output
drives the T input of the pad and nothing else. Each pin therefore has its own
OFS1P3BX and an instantiated BB, and the register holds the inverted enable
(high releases the pin). Two other forms leave the enable in the fabric. With
an inferred tristate buffer, nextpnr inverts the enable in a LUT in front of T,
and a register marked ``syn_useioff`` then fails to pack. Synthesis also merges
36 identical enable registers into one, which then drives the whole bank.

``sram_clk_pad`` is ``sram_clk`` inverted, through an ODDRX1F with D0 = 0 and
D1 = 1. Its rising edge at the SRAM therefore comes half a cycle after the
outputs change, which gives the SRAM its setup and hold time (see the budget
below). The clock, the address, the control, the data and the enables all
leave through I/O cell registers on the same clock. ``adv_n`` and ``cen_n`` are
held low. A cycle without a command has ``ce_n`` high.

For a command in the operation register in ``sram_clk`` cycle c, the pins
behave as follows. Edges are those of ``sram_clk``. The SRAM clock rises
midway between them.

============ ========================================================================
Edge         Pins
============ ========================================================================
c+1          ``addr``, ``ce_n`` and ``we_n`` change
c+1.5        the SRAM registers the command
c+3          write: ``dq`` driven with the data. Read: ``oe_n`` low
c+3.5        write: the SRAM registers the data. Read: data valid from about here
c+4          write: ``dq`` released, the write is confirmed. Read: ``oe_n`` high
============ ========================================================================

``dq`` is driven only in write data cycles, and ``oe_n`` is low only in read
data cycles. A change between reads and writes takes one idle cycle.

Read capture and calibration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``dq`` pin passes through its DELAYF into its IDDRX1F. Capturing on
``sram_clk`` itself is what lets the capture share the I/O cell with the pin's
output register, because an I/O cell has one clock. The IDDRX1F presents a
sample taken at a rising edge and one taken at the falling edge after it, both
at the next rising edge, and the PHY registers the one that calibration selects
in ``read_data``. The 36 DELAYF of a bank share one delay setting.

With the delay d, the rising sample registered in ``read_data`` at edge m was
taken at edge m−2 less d, and the falling sample half a period later.
Calibration uses DELAYF taps 0 to 126 of 25 ps (3.15 ns, assumed figures) in
steps of ``TAP_STEP``, just under half of the 6.67 ns period, so the two edges
together reach every point of one period except two gaps of 0.18 ns. Calibration
numbers the 128 positions of one latency in the order of earlier sampling:

============ ============ ======================
Position     Sample       DELAYF tap
============ ============ ======================
0 to 63      falling edge 2 × position
64 to 127    rising edge  2 × (position − 64)
============ ============ ======================

The position after 127 is position 0 of the next shorter latency. The read
data of a command that is in the operation register in cycle c is in
``read_data`` in cycle c+5, c+6 or c+7 (latency 0, 1 or 2), and calibration
checks all three latencies from the same reads.

Calibration runs after every PHY reset and starts at once at position 0. At
each position it writes pattern ``36'h5A5A5A5A5`` to the calibration word and
reads it back, then does the same with ``36'hA5A5A5A5A``. Each read of the
calibration word sits between two reads of its neighbour (word ``0x7FFFE``) on
each side, and an idle cycle separates the write from the reads. A capture one
or two cycles off the right latency sees the neighbour, which cannot equal both
patterns, so a wrong latency never passes. The neighbour is only read, and no
data cycle of the PHY is next to one of the SRAM. A position passes at a
latency when both reads match at that latency.

After each position the delay moves on by ``TAP_STEP`` taps, one ``MOVE`` pulse
every other cycle. Between positions 63 and 64, ``LOADN`` returns it to tap 0
and the falling sample gives way to the rising one. Calibration then waits
``SETTLE_CYCLES`` (8) before its next command. The delay controls of a bank run
along a chain of six registers, one for each group of six pins, so that no
control net spans the bank. The last group therefore acts five cycles after the
first, and its new delay is in place before the settle time ends.

A run is a series of passing positions at one latency. A run that reaches
position 127 goes on at position 0 of the next shorter latency, so calibration
also joins the last run of each latency with the first run of the next shorter
one. The longest run is chosen, and the PHY uses its centre position, on the
shorter latency when the centre lies past position 127. A run shorter than
``MIN_WINDOW`` (16 positions, 0.8 ns) fails the calibration. ``status`` bit 1 is
then set and ``bank_ready`` stays low until the next PHY reset. Otherwise
calibration loads tap 0, selects the edge, moves the delay to the chosen tap
and sets ``calibrated``.

A position costs 44 ``sram_clk`` cycles, so the sweep takes about 38 µs. In the
testbench (``reset_sram``, seed 1) bank A was ready again 39.9 µs after its PHY
reset, which includes the replay of the core.

Reset behaviour
---------------

The core and the PHY restart each other through a handshake. A PHY reset sets
a restart flag in ``sram_clk``. When the core sees it, or sees its capture of
``sram_in_reset``, the core resets its side of the three FIFOs and signals
the PHY, which resets its side and clears the flag. The core then waits for
calibration and replays.

============ =======================================================================
Reset        Effect
============ =======================================================================
``rst``      Clears the slot table and resets the PHY's command side through the
             handshake. A core reset request also resets the PHY, which calibrates
             again. Writes not yet confirmed are lost, and a write on the bus at that
             moment may leave a corrupt word.
``rst_sram`` Resets the PHY and its calibration, deselects the SRAM and loses the
             commands in flight. The core keeps its slots and replays them.
             A request in the update stage stays there.
============ =======================================================================

The first command after a PHY reset is the calibration write of pattern
``36'h5A5A5A5A5``. ``rst_sram`` is released just after an ``sram_clk`` rising
edge, call it edge 0. The write enters the calibration's operation register at
edge 1, the first edge at which the PHY is out of reset, and ``ce_n``, ``we_n``
and ``addr`` show it from edge 2, so the SRAM registers it at the rising edge of
its clock between edges 2 and 3. No earlier cycle is possible, because every
pin register is held in reset until edge 0 and the command passes one register
on its way to the pins. Nothing needs to wait: the SRAM clock runs through the
reset, the bus has been idle for the whole reset (at least 16 core cycles), and
every DELAYF of the bank was loaded with tap 0 during the reset.

The controller captures ``sram_in_reset`` before any logic, so the pipeline
sees a PHY reset one core cycle after the view rises. In that first cycle it
can still accept one request, and in the first two cycles it can still send
read and write commands into the FIFOs. None of these commands reaches the
SRAM, because the PHY takes no command until it has calibrated again and the
core resets the FIFOs long before that. Each of them belongs to a request that
holds its slot, so the replay below sends it again. From the second cycle of
the view until the replay has ended, the pipeline accepts no request, and
``bank_ready`` is low from the third cycle.

Requests already accepted keep their slots. Requests that had already resolved
keep the context they saw. Their writes, if not yet
confirmed, are replayed. After calibration the core first sends again every
write that is not confirmed, in slot order, and then the read of every request
not yet resolved. A request held in the update stage has written nothing yet,
so it is skipped by both walks. It completes, and sends its write, when the core
runs again, and then the resolve stage continues. Only after the replay does
the core accept new requests. A replayed write may
have reached the SRAM before the reset, in which case it is simply written
twice. A write cut by the reset can leave a corrupt word, but that write is
always replayed, because its confirmation would have come later.

Rates and latency
-----------------

An event costs one read and one write of its word. The bank budget is
150 MHz × 70% = 105 M words/s, so 52.5 M events/s. With 62.5 M events/s in
all, a bank saturates above 84% of the events. Above that, the input
receiver's queue fills, its grant falls and flow steering holds the bank's
events. The core accepts and resolves one
request per core cycle.

With batches of 8 and one idle cycle per change of direction, a saturated PHY
uses 16 of every 18 cycles, which is 133 M words/s and above the budget. In the
scratch testbench at full offered load, where 85% of the resolved events
wrote, the bank accepted 3,122 events in 4,000 core cycles and released 2,662
slots, about 62 M events/s. The PHY was then the limit, and the slot table was
full in part of those cycles.

In the scratch testbench, ``in_valid`` to ``out_valid`` took 14 to 16 core
cycles (171 ns at most) at light load. Those runs used 1 ns board delays each
way, on the clock as well, and a 3 ns SRAM clock-to-output. The cycles are the
accept register, the lookup stage, the slot allocation, the read FIFO, about
six ``sram_clk`` cycles in the PHY, the response FIFO, the response register,
and the resolve and update stages. Those runs predate the capture in the I/O
cells, which adds one ``sram_clk`` cycle, and the registered event interfaces,
which add five core cycles from the steering output to the slice input. The
latency grows with queueing when the bank is loaded.

SRAM timing budget
------------------

Figures marked (assumed) are datasheet or board values that are not yet
confirmed by a chosen part, a routed design or a board. ``make budgets`` reads
the routed full design, and ``make budgets-pinout`` the routed pinout check
design, whose SRAM pins have the I/O cells of the PHY. On either,
``scripts/sram_budget.py`` checks that every data pin of both banks enters an
I/O cell in DDR input mode on ``sram_clk``, takes the routed pad to I/O cell
delays and prints the read capture arithmetic below. It then traces every SRAM
output pin (clock, address, control, data and ``dq`` enable) back through the
routed netlist to its ``sram_clk`` register, adds the routed delays and the
clock to output delay of a fabric register, and checks write setup, write hold
and both bus handovers against the forwarded clock of the bank. A pin held
constant is listed as held. The script fails when a pad, cell or arc is
missing, when a ``dq`` pin lacks its data or enable path, when an output is
driven from another clock, when a line of the SDF file does not parse, or when
a margin is negative.

================================================= ========== =================================
Figure                                            Value      Source
================================================= ========== =================================
clock period                                      6.67 ns    150 MHz
SRAM clock to data valid, tCO                     3.4 ns     (assumed)
SRAM output hold, tDOH                            1.3 ns     (assumed)
SRAM setup of address, control and data, tS       1.5 ns     (assumed)
SRAM hold of address, control and data, tH        0.5 ns     (assumed)
SRAM clock to low impedance, tCLZ                 1.3 ns     (assumed)
SRAM clock to high impedance, tCHZ                3.4 ns     (assumed)
output skew, forwarded clock to any output        ±0.3 ns    (assumed)
board trace mismatch                              ±0.1 ns    (assumed)
IDDRX1F setup plus hold                           0.30 ns    (assumed)
clock skew over the I/O cells of one bank         0.15 ns    (assumed)
clock path change over voltage and temperature    0.10 ns    (assumed)
DELAYF tap                                        25 ps      (assumed)
DELAYF change over voltage and temperature        5%         (assumed)
pad to I/O cell skew within a bank                0.000 ns   routed, ``make budgets-pinout``
I/O cell to pad, clock, address, control and data 0.10 ns    routed, ``make budgets-pinout``
I/O cell to pad, ``dq`` enable                    0.05 ns    routed, ``make budgets-pinout``
================================================= ========== =================================

Command and write data at the SRAM
  The forwarded clock is inverted, so its rising edge at the SRAM comes half a
  period (3.33 ns) after the edge that launches the outputs. Every output
  leaves from an I/O cell register, as the clock does, and changes within
  ±0.4 ns of its launch (output skew and board mismatch), counted against the
  clock at the SRAM. The script adds the routed difference between each output
  path and the clock path to that window. The setup margin is
  3.33 − 0.4 − 1.5 = 1.43 ns and the hold margin is 3.33 − 0.4 − 0.5 = 2.43 ns.
  A ``dq`` enable must meet the same setup time, because the first write of a
  batch is registered from the bus that the enable has just turned on. Its
  path is 0.05 ns shorter than the clock path, which gives it 1.48 ns of setup
  margin and 2.38 ns of hold margin.

Read data at the FPGA
  The data eye at the FPGA pins is 6.67 − 3.4 + 1.3 − 0.2 = 4.37 ns. The
  IDDRX1F window, the clock skew over the bank and the routed pad skew leave
  4.37 − 0.30 − 0.15 − 0 = 3.92 ns, so the centre of the eye is 1.96 ns from
  either edge. From that, the drift after calibration takes 5% of the 3.15 ns
  delay plus 0.10 ns of clock path, 0.26 ns, and the centre found by
  calibration can be off the true centre by half a position (25 ps) plus half
  a gap between the two edges (0.09 ns), 0.12 ns. The margin is
  1.96 − 0.26 − 0.12 = 1.58 ns on each side. The smallest window that
  calibration accepts, 16 positions or 0.8 ns, still leaves
  0.40 − 0.12 − 0.26 = 0.03 ns for the drift, so a bank that calibrates keeps
  its capture inside the eye.

Coverage
  The DELAYF reaches 3.15 ns and half a period is 3.33 ns, so the positions of
  one latency cover the period except two gaps of 0.18 ns. The eye is far wider
  than a gap, so it always shows as one run, joined across latencies where
  needed.

Bus handover
  The SRAM drives a read's data from tCLZ = 1.3 ns after the SRAM edge that
  starts its data cycle until tCHZ = 3.4 ns after the edge that ends it. The PHY
  drives a write's data from its launch edge, 3.33 ns before the SRAM edge that
  samples it, until 3.33 ns after that edge, each within ±0.4 ns. A PHY data
  cycle right after a read would overlap the SRAM by up to
  3.4 − 3.33 + 0.4 = 0.47 ns, and a read right after a write by up to
  3.33 + 0.4 − 1.3 = 2.43 ns. The PHY therefore never places a read and a write
  in neighbouring cycles, and calibration keeps an idle cycle between its write
  and its reads. With the idle cycle the margins become 6.67 − 0.47 = 6.2 ns
  and 3.33 + 1.3 − 0.4 = 4.23 ns. With its shorter path the enable turns on
  6.15 ns after the SRAM has released the bus and turns off 4.28 ns before the
  SRAM drives again.

An enable register in the fabric routed 5.4 ns from its pad would miss write
setup by 3.87 ns, so the first write of a batch would be registered from an
undriven bus, and it would overlap the first read data after the idle cycle by
1.07 ns. The check reports both, and ``make flow-test`` and ``make
budgets-selftest`` show it failing on such a path.

Clocking the outputs from the falling edge, or a delayed clock pin, gives the
same margins. A clock in phase with the outputs fails hold by 0.9 ns with the
figures above. The scratch testbench checks setup and hold at the SRAM model
with the skew of the budget added (1.9 ns and 0.9 ns), and reports a hold
violation at every command with the clock in phase.

``make budgets-pinout`` (pinout check design, nextpnr-0.11.1, default seed)
printed:

.. code-block:: text

   sram_budget: eye at the pins 4.367 ns, delay reach 3.150 ns per edge, 0.183 ns unreachable per half period
   sram_budget: A      0.050 to 0.050            0.000        3.917        1.584
   sram_budget: B      0.050 to 0.050            0.000        3.917        1.584
   sram_budget: Bank   Group     Pins  Held  Source              Routed (ns)          Setup    Hold     Off      On
   sram_budget: A      address      19     0 I/O cell            0.100 to 0.100       1.433   2.433
   sram_budget: A      control       5     0 I/O cell            0.100 to 0.100       1.433   2.433
   sram_budget: A      data         36     0 I/O cell            0.100 to 0.100       1.433   2.433
   sram_budget: A      enable       36     0 I/O cell            0.050 to 0.050       1.483   2.383   4.283   6.150
   sram_budget: A      clock         1     0 I/O cell            0.100 to 0.100
   sram_budget: PASS, worst read capture margin 1.58 ns each side, outputs within their budget

Bank B gives the same figures, and so does ``make budgets`` on the routed
committed seed of commit b4a1058 (``runs/2026-12-24-room-flags``) for both
banks, except that two control pins of each bank are held constant there.

nextpnr gives every pad to I/O cell path the same fixed 0.05 ns and models no
clock network delay, so the routed skew is 0 and the clock skew is assumed.
Neither does it model the clock to output delay of an I/O cell register, so an
output from an I/O cell shows only its 0.05 or 0.10 ns to the pad. That delay
is common to the clock and to every other output, and its spread is part of
the assumed output skew. A fabric register shows its clock to output delay and
its routing, which the check adds in full. The net from ``release_2`` to the 36
tristate registers of a bank is a register path on ``sram_clk`` and is covered
by the clock check of the flow.

The tristate register is configured through ``TSREG.OUTREGMODE``,
``TSREG.REGSET`` and ``TRIMUX_TSREG``, which nextpnr writes (72 of each in the
pinout check). The Project Trellis IOLOGIC fuzzer also names an
``IDDRX1_ODDRX1.TRISTATE`` setting, which the installed Trellis database lacks
and nextpnr-0.11.1 does not write. The same holds for ``IDDRX1_ODDRX1.OUTPUT``
of the ODDRX1F. No device has been configured, so it is not known whether the
tristate register and the ODDRX1F work in this mode without those bits.

Protocol model
--------------

``model/context_replay.m`` is a Murphi model of the write buffer, the
same-flow bypass, confirmation and replay across a PHY reset. Two flows share
three slots. Read and write queues and the response FIFO hold two entries each,
and the PHY has two commands in flight, which it takes in any order. A read's
data may leave after the confirmations of writes executed behind it. Up to two
PHY resets lose every command and response in flight, and a reset may leave the
word of the write on the bus corrupt. Sequence numbers count modulo 4, which is
more than the three slots can hold in flight.

The model checks that every event sees the sequence value left by the previous
event of its flow and never reads a corrupt word, that the core never holds
more credits than resolved writes, that the SRAM holds the last value of every
flow once no slot is live, and that no state is stuck.

Each resolve is one step, so the two resolve stages, the forwarding between
them and the lookup stage's compare are not modelled. It also leaves out host
accesses, initialization, events that fail their checks and the calibration
itself. The model has 7,006,441 states and runs in 25 s on two threads.

=========================================================== ==================================================
Command                                                     Result
=========================================================== ==================================================
``rumur --threads 2 model/context_replay.m -o m.c``         no error, 7,006,441 states
``sed 's/RELEASE_EARLY: false/RELEASE_EARLY: true/'``        the SRAM does not hold the last value, after 202 states
=========================================================== ==================================================

The generated C is compiled with ``cc -O2 -mcx16 -o m m.c -lpthread`` and run.
The second row makes a copy of the model with that command, in which a slot is
released before its write is confirmed, and checks it in the same way.

Known limitations
-----------------

* Out of context (``make ooc``, heap placer, seed 1, commit 0a5c728) the
  controller reaches 148.2 MHz on the core clock and 220.1 MHz on
  ``sram_clk``, against 125 and 200 MHz. Before the dual-clock FIFO's empty
  flag was registered, ``sram_clk`` reached 193.1 to 205.0 MHz depending on
  placement, limited by the FIFO's read side.
* All 36 pins of a bank share one delay, so the skew between pins on the board
  and at the SRAM outputs is not calibrated away. The budget covers it with
  the board mismatch and the SRAM's own figures.
* nextpnr times the DELAYF ``MOVE`` and ``LOADN`` pins as ``sram_clk`` paths,
  although a DELAYF has no clock. In the routed pinout check these nets take up
  to 5.6 ns, because the placer keeps the chain registers away from the pins.
  The full design must place them near the pins, or they will limit
  ``sram_clk`` in the timing report.
* Calibration now sweeps 128 positions, so a bank is ready again about 40 µs
  after a PHY reset instead of 27 µs.
* The testbench models the DELAYF as an exact 25 ps per tap and the SRAM with a
  4.97 ns eye, and it models no jitter, drift or IDDRX1F window. The margins of
  the budget are therefore not exercised in simulation.
* The setup margin of 1.43 ns at the SRAM rests on the assumed output skew
  of ±0.4 ns, which must be confirmed from routed delays and the board.
* The assertion of ``rst_sram`` is taken as asynchronous. If it lands within
  the setup window of the response register, a partial response could
  be pushed before the core resets the FIFOs.
