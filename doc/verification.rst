Verification
============

The top-level testbench runs the real ``event_aggregator`` in Verilator and
talks to it only through its pins, as the board would. Link partners drive the
ingress lanes bit by bit, far-end receivers sample the egress lanes, two SRAM
models answer the context PHYs and a QSPI host reaches the registers. A
scoreboard checks every vector that leaves, and the reference model (see the
chapter on the reference model) checks membership, sequence numbers, order,
locks, timeouts and latency from the commit points that the slices trace and
from the order in which flow steering passes events to the context banks. A short Icarus run checks
that no control output is unknown after reset.

Testbench structure
-------------------

================================ ==================================================================
Part                             Files
================================ ==================================================================
primitive models                 ``sim/ecp5/*.v``
bench, scheduler and probes      ``tb/bench.h``, ``tb/bench.cpp``
clocks                           ``tb/clocks.cpp``
ingress link partners            ``tb/ingress.cpp``
egress receivers                 ``tb/egress.cpp``
SRAM models                      ``tb/sram.cpp``
QSPI host                        ``tb/qspi.cpp``
scoreboard and workers           ``tb/scoreboard.h``, ``tb/scoreboard.cpp``
port reset assertions            ``tb/reset_monitor.h``, ``tb/reset_monitor.cpp``
traffic generator                ``tb/traffic.h``, ``tb/traffic.cpp``
coverage check                   ``tb/coverage_check.py``
scenarios                        ``tb/scenario_*.cpp``, ``tb/common.cpp``
runner                           ``tb/main.cpp``
Verilator settings               ``tb/tb.vlt``
four-state check                 ``tb/icarus/xcheck_tb.v``
context initialization           ``sim/context/*.v``, ``mk/context.mk``
make targets                     ``mk/tb.mk``
================================ ==================================================================

Time and evaluation
~~~~~~~~~~~~~~~~~~~

The bench keeps one event queue in femtoseconds, so that the PLL periods
(1.333 ns VCO, 10.667 ns core) stay exact over long runs. Every clock edge is an
event. At each time that has an edge, the bench first applies all inputs of
that time, then evaluates the model once, and then lets the observers (egress
receivers and SRAM models) look at the outputs before and after the
evaluation. Events that only change a value that the design samples at a later
edge, such as SRAM read data or a QSPI data nibble, change the input without an
evaluation.

Verilator runs without ``--timing``. The testbench drives the PLL outputs by
writing public signals inside the PLL model, and finds every model instance
through the Verilator scope table. ``tb/tb.vlt`` makes these signals public,
together with the slice trace outputs, the domain resets, ``now_tick``, the
ingress ``link_up`` outputs, ``bank_ready``, ``egress_up``, ``stat_increment``,
the handshakes at the lock table inputs and its decisions, and the pop,
read-out start and link grant signals at the dispatch arbiter, from which the
testbench times the stages of each vector. It also makes public the last stage
of the record unit (``s4_kind``, ``s4_match``, ``s4_record``,
``s4_generation``), where a watchdog visit retires a record, the core views of
the domain resets (``rx_in_reset``, ``tx_in_reset``, ``sram_in_reset``) and the
FIFO writes and drops of each ingress link (``is_event``, ``is_release``,
``message_drop``), the events at steering's bank outputs (``steer_valid``,
``steer_data``), the drop flag of the lock table's decisions (``done_drop``),
and the event handshake of each slice (``event_valid``, ``event_ready``). Top-level
``inout`` ports are split with ``--pins-inout-enables``, so the testbench sees
the design's drive and enable of every ``sram_*_dq`` and ``qspi_io`` bit.

Clocks
~~~~~~

================================ ============ ============================================================
Clock                            Frequency    Source in the testbench
================================ ============ ============================================================
``ref_clk``                      100 MHz      bench, at the pin
PLL outputs                      dividers     written into the PLL model, phase from CPHASE, FPHASE and the steps
``core_clk``                     93.75 MHz    left PLL CLKOS, found as the output at 93.75 MHz
``sram_clk``, capture clocks     150 MHz      SRAM PLL, capture phase follows PHASESTEP
``tx_eclk``, ``tx_clk``          250, 125 MHz PLL CLKOP through the ECLKSYNCB and CLKDIVF models
``rx_clk[i]``                    250 MHz      link partner ``i``, with its own offset and drift
================================ ============ ============================================================

The PLL model gives the VCO period as the reference period times ``CLKI_DIV``
over ``CLKFB_DIV`` and the divider of the feedback output. An output's static
phase is ``8 (CPHASE - DIV + 1) + FPHASE`` eighths of a VCO period relative to
the feedback output. A falling edge of ``PHASESTEP`` moves the output chosen by
``PHASESEL`` (0 CLKOS, 1 CLKOS2, 2 CLKOS3, 3 CLKOP) by one eighth of a VCO period,
later for ``PHASEDIR`` low, when ``DPHASE_SOURCE`` is ``"ENABLED"``.
``PHASELOADREG`` is not modelled. ``LOCK`` rises 2 µs after start or after
``RST`` falls.

Primitive models
~~~~~~~~~~~~~~~~

The models in ``sim/ecp5`` follow the primitive descriptions of the ECP5
libraries. Each has a Verilator form and an Icarus form where they differ.

============ =====================================================================================
Primitive    Behaviour
============ =====================================================================================
EHXPLLL      outputs written by the testbench in Verilator, generated from the measured input period in Icarus
ECLKSYNCB    passes the edge clock, ``STOP`` taken on the falling edge, so the clock stops and starts low
CLKDIVF      ``DIV`` "2.0" or "4.0", asynchronous ``RST`` holds the output low, ``ALIGNWD`` slips one input period
DELAYF       tap 0 to 127 of 25 ps. ``LOADN`` low loads ``DEL_VALUE``, a falling ``MOVE`` steps up for ``DIRECTION`` low
IDDRX1F      ``Q0`` the bit of a rising edge, ``Q1`` the bit of the following falling edge, both at the next rising edge
ODDRX1F      ``D0`` while ``SCLK`` is high, ``D1`` while it is low
ODDRX2F      a word taken at ``SCLK`` leaves as ``D0``, ``D1``, ``D2``, ``D3`` on four ``ECLK`` edges from a rising edge
OFS1P3BX     starts set, ``PD`` sets it at once, ``D`` taken at a rising ``SCLK`` while ``SP`` is high
BB, IB, OB   buffers, ``BB`` drives its pad while ``T`` is low
``$_TBUF_``  Yosys tristate buffer, drives ``Y`` with ``A`` while ``E`` is high, for the netlist run
TRELLIS_IO   Yosys I/O buffer, drives ``B`` while ``T`` is low unless ``DIR`` is "INPUT", for the netlist run
DP16KD       1,024 words of 18 bits, port widths 1 to 36 as Yosys maps them, with byte enables on the low address bits
============ =====================================================================================

``DP16KD`` is needed only to simulate the synthesized netlist, because Yosys
ships it as a black box. It was checked against memories of 512 × 36 with a
separate read port, 1,024 × 18 with byte enables, 2,048 × 9 and 4,096 × 4,
each synthesized by ``synth_ecp5`` and compared with the RTL memory over 600
random accesses in Icarus.

The delay of a ``DELAYF`` is applied by the link partner, because a
cycle-based model has no time between edges. With ``DELAYF_TIMED`` defined,
Verilator builds the delay form of Icarus instead, which the context
initialization testbench uses with ``--timing``. At every edge of ``rx_clk`` the
partner computes the value that the capture flop takes and writes it to the
delay model's output.

Ingress link partners
~~~~~~~~~~~~~~~~~~~~~

Each partner sends 128-bit frames back to back in the ingress format, lane 0
and lane 1 interleaved, most significant bit first, one bit time per edge of
its forwarded clock. It sends a release first if one is waiting, else an event,
else an idle frame. Whether bit time 0 of its first frame falls on a rising or
a falling edge is drawn per link. A partner can stop its clock for a time (a
lost clock) and corrupt the CRC of a chosen frame.

The capture flop of a pair samples the data at the clock edge plus the link's
clock insertion delay, less the pair's skew and the ``DELAYF`` tap times 25 ps.
Within 350 ps of a data transition the sampled bit is random, so the eye is
1.3 ns of the 2 ns bit time and a wrong tap gives bit errors. The scenarios that
start from the ready state draw, per link, an offset within ±100 ppm, a skew
within ±400 ps per pair and a clock insertion delay from 0 to 1.5 ns.

The testbench finds the ``DELAYF`` behind each data pin at time zero by driving
one pin at a time and seeing which model's input follows.

Egress receivers
~~~~~~~~~~~~~~~~

A receiver samples ``tx_d0``, ``tx_d1`` and ``tx_clk`` 1 ns after every edge
of ``tx_clk``, in the middle of the bit time. It aligns to 32-bit words by
finding four idle or training words one word apart that end in a low clock
half, and keeps alignment while the words make sense. It hands every word to
the reference model's ``EgressParser``, which splits frames and checks their
CRC. A pause of ``tx_clk`` or two unexpected words drop the alignment. The
receiver drives ``tx_ready`` high while it is aligned, unless the scenario
holds it low. A frame that a link drop cuts, inside its header or later, is
counted as cut and passed to the reference model, which expects its vector to
be flushed (reference model chapter, Format code). The scoreboard's summary
gives the number of cut frames and of those cut inside the header.

Workers
~~~~~~~

Every complete vector is answered by one release with its flow, destination
and tag, sent after the worker delay (400 ns unless a scenario changes it) on
ingress link ``(tag + egress link) mod 8``, or the next link that is up. A
scenario can drop, duplicate or delay a share of the releases, hold them all
back until a given time, or keep one link free of releases. A truncated frame
gets no release.

SRAM models
~~~~~~~~~~~

Each bank is a pipelined NoBL SRAM of 512K words of 36 bits at the pins.
Address and controls are taken just before the rising edge of ``sram_*_clk``,
and ``sram_*_cen_n`` high makes the model ignore the edge. A write takes its
data two edges after its address. ``sram_*_adv_n`` high continues a linear
burst. All times below are from the FPGA's internal clock edge to its capture
flops, so they include the output delay, the board and the SRAM.

============================================ ============ ============
Figure                                       Bank A       Bank B
============================================ ============ ============
read data valid after edge k+1 (read at k)   8.6 ns       9.4 ns
read data held after edge k+2                6.9 ns       7.7 ns
own drive and ``oe_n`` seen after            4.0 ns       4.0 ns
============================================ ============ ============

Between the hold and the next valid data the bus carries random values, and
an undriven bus reads random values. Capture at zero phase therefore misses
the data of bank B, and each bank needs its own calibrated phase. A write whose
data the FPGA does not drive stores the floating bus. The model counts such
writes and the edges where both sides drive, and it keeps the words whose last
write was undriven. Contexts are loaded into the model's memory directly
before traffic starts.

Host
~~~~

The QSPI host follows the host port section of the interface specification in
mode 0 at 12.5 MHz: two command clocks, four address clocks, four dummy clocks
for a read, and eight clocks per data word. It samples read data on the rising
edge and counts nibbles that the design did not drive.

Checks
------

The scoreboard checks every vector at the egress pins:

* the frame is complete, its header well formed and its CRC good,
* the destination belongs to the link, and the member count matches the handles,
* every handle was sent, once, on an event of the vector's flow and destination, and was not in a corrupted frame,
* members from one ingress link keep their order,
* class, count limit and count seal agree with the flow's context,
* the header's flow sequence is that of the first member as traced,
* no vector of an atomic flow leaves before the release of the previous one has been sent (or the watchdog time has passed).

The reference model numbers the events of each flow itself, in the order in
which steering passes them to the flow's bank, and reports every traced
number and every header that differs. From the trace outputs the scoreboard
also checks that the sequence numbers of each (flow, destination) rise in trace
order and that each flow's sequence numbers form one run. At the end of a scenario it checks every defined flow's context
word in the SRAM model: good check bits, unchanged class and limits, and a
sequence advanced once per traced event. It fails when a word is left as an
undriven write stored it, or when a write and a read of the bus were in
conflict. A core reset loses the context writes still in the core domain, so a
flow's numbers can repeat after it. The scoreboard handles this for every
scenario: when a core reset ends it takes every context again from the SRAM
model, and the reference model checks that each flow restarts within the
numbers that the reset can have taken back (reference model chapter, Sequence
numbers). In ``reset_core`` (seed 1, commit 8f088bc) six numbers were given
again.

The scoreboard tells the model of each seal that the lock table takes and of
each decision that drops its vector for lack of a lock entry, and of each
release that its ingress link takes while ``message_drop`` shows the FIFO
full. It fails a scenario when these ports are not visible, and when the lock
table full counter (``COUNTER[102]``) differs from the dropping decisions in a
run without a core reset after the first.

Port reset assertions
~~~~~~~~~~~~~~~~~~~~~

Every scenario checks, from the end of the first core reset on, that no port
accepts or issues a transfer while the logic behind it is in reset (the
specification, Resets, and the clock and reset plan, Core views). A transfer
at each port is defined as follows.

============== =========================================================================== ==============================================
Port           Transfer                                                                    In reset
============== =========================================================================== ==============================================
ingress link i the link writes a message into its event or release FIFO (``is_event`` or   ``rx_in_reset[i]`` or ``rst_core`` high in the
               ``is_release``), sampled at the end of each core cycle                      same cycle
egress link j  a grant with a record (``link_grant[j]``), which is registered              ``tx_in_reset[j/2]`` high in the cycle before
egress pins    the first bit of a vector header at ``tx_d0`` and ``tx_d1``                 ``rst_tx[j/2]`` high at that time
SRAM bank b    a rising edge of ``sram_*_clk`` with ``sram_*_ce_n`` and ``sram_*_cen_n``   ``rst_sram[b]`` high just before the edge
               low
QSPI           ``qspi_io`` driven by the design, which it does only for a read it accepted ``rst_core`` high
============== =========================================================================== ==============================================

The host port has no reset of its own, so the core reset covers it. A message
whose frame ends while its ingress link is down or in reset must not be
delivered either, which the scoreboard checks as for a corrupted frame.
Each assertion fails the scenario with a line ``reset assertion``. The
scenario ``reset_planted`` shows that every assertion fires: it plants one
transfer in front of each check during a reset of its domain and expects
exactly one violation per port. A scenario fails when the design lacks a
signal that the assertions need.

A transmit reset stops the wire in mid-frame, which can leave a frame whose CRC
word arrived complete but wrong. The scoreboard treats a frame with a bad CRC
as cut when a transmit reset of its side began between its header and 64 ns
after its end, and passes it to the reference model as cut.

The testbench counts every occurrence on ``stat_increment`` in the core clock
and checks the scenarios' counts against these. The host counters are checked
separately: the smoke scenario reads 18 counters through the QSPI host before
and after its traffic, at quiet moments. Each must have advanced by exactly
the count that the pins show, and in the RTL also by exactly its occurrences.
Link drops are also counted from the falls of the ingress ``link_up``
outputs.

The pins show these counters:

============== ==================================================================
Counter        Count at the pins
============== ==================================================================
6i+0           events that left partner ``i`` intact while its link was up
48+3j+0        vectors received whole at egress link ``j``
70+8s+5        count-sealed vectors received whose key maps to slice ``s``
104            releases sent by the workers
109            vectors received
============== ==================================================================

The counts of 104 and 109 hold only while every vector gets one release and
no vector is flushed or cut, so the smoke scenario fails when the releases
differ from the vectors or a frame was cut.

The reference model gets every event as its last bit leaves the partner,
every core cycle with the slice trace outputs, the assertion and the
release of every core reset, every watchdog register change with its time
(including the return to its reset value at a core reset), the egress link
state and every vector seen. It fails a scenario on any error it
reports at its end checks. An event sent while its ingress link is down, or
in a corrupted frame, is given to the model as lost.

A release is given to the model, with the time its last bit left the
partner, in the core cycle in which its ingress link writes it into the
release FIFO (``is_release``). Each write is paired with the oldest release
sent on that link within the last 100 ns, the longest path from the pins to
the FIFO (six rx and five core cycles, 77.3 ns) with some margin, so a release
lost to a link drop or reset never reaches the model, and a write with none to
pair fails the scenario.

Block RAM read during write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every block RAM of the design that a port can read while the other port
writes the same word carries a check that stops the simulation (``$stop``
after a line ``ERROR: ... read a word written in the same cycle, and the data
is used``) when such a read's data is used. The read data of a collision is
treated as undefined in every byte. The check is simulation only
(``rtl/lib/read_collision_check.v``, inside ```ifndef SYNTHESIS``) and starts
in the cycle after the first reset. The slice memories flag a collision in
step with their read data (``read_collision`` of ``slice_memory`` and
``slice_byte_memory``), and the logic that takes the data says when it is
used:

======================= ==================================================================================
Memory                  Data used when
======================= ==================================================================================
slice lookup            stage 1 holds an event
slice record A, BC, P   stage 4 holds an event that hits with no decision ahead of its key, a timeout that
                        seals or a lock decision, or the grant path is in its hold step
slice link N/Q          a chained timeout takes the link in stage 4, an unlink of a list head or middle
                        slot takes it in stage 5, or the grant's pop takes the queue link, each time
                        without a forwarded write
slice member pool       the lanes of a handle beat
slice row chain         the second read of a row that is not the last one of its vector
slice free lists        the word arrives at the ready registers
lock table ways         stage 3 takes the way word for the link address, stage 4 for the flow state or stage 5
                        for the free ways, each time without a guard or flow match from the history
lock table links        a hand-over or a retry that leaves its wait list takes the link of a head with more
                        vectors behind it, and no decision of the flow or set knows that link, in the four
                        blocks and in the LUT RAM of links 4096 to 5119 alike
dispatch records        stage 3 matches a record that is not in flight (word B only with the record live),
                        or a fetch takes the generation and, with more records listed, the link
ingress message FIFO    every fetch read
======================= ==================================================================================

The lock table's set words and the host statistics are LUT RAM, read in the
cycle after the address is registered, so a word written as the address is
registered is read back and no read is undefined. They carry no check.

Most memories meet collisions whose data is not used. A build that counted
every flagged read (a local change of the check module, not committed) gave
these totals over the 41 ``ci`` scenarios with seed 1 on commit dc9f233, of
which none was used:

=============================== ================ ===================================================
Memory                          Flagged reads    Why the data is not used
=============================== ================ ===================================================
slice lookup, 4 slices          3,757            read in a cycle without an entry
slice record A                  644              slot 0 read by the idle grant port
slice record BC and P           116              the same
slice link N/Q                  736              forwarded, or read by an idle port
slice row chain                 28               the row that an idle read-out last held
slice free lists                208              no word stored and no read issued
lock table ways                 412              guarded by the history in stage 4
dispatch records A and B        192 and 36       no command, a record in flight or B of a free one
ingress message FIFOs, 8 links  546              no fetch in that cycle
host statistics                 1                the slot took the written word
=============================== ================ ===================================================

Outside the slice the check found one collision in use, in ``smoke``: a host
read of a counter that the sweep wrote in the same cycle. The statistics slot
now takes the written word in that case, which is as good a base for the
count as any stored word, and the LUT RAM that has since replaced the block
returns that word itself. The slice's own collision, the P link written
through the block of the limit, class, lookup way and first row in a stage 2
read cycle, is removed by writing columns B, C and P in the next apply cycle
(the pipeline chapter, Reads during writes).
``make read-collision-test`` shows that the check catches it: it copies
``rtl/aggregator_slice.v`` to ``build/tb/read_collision``, applies
``tests/cases/read_collision.patch`` (the P write of the cycle after the
apply), builds the testbench there and runs ``back_to_back_key``
(``COLLISION_SCENARIO``), which must stop with the record BC check. With seed
1 on commit 7f0dabc it stops at 1,205.8 µs in slice 3. The same build stopped
14 of the 41 ``ci`` scenarios on that check, among them ``crc``,
``reset_core`` and ``drift``, so the collision that the released RTL had was
reached and used in ordinary traffic.

Scenarios
---------

All scenarios except those marked run from a shared start: the runner brings
the design up once (board reset, PLL lock, SRAM calibration, training of all
eight links), then forks one process per scenario from that state. It takes
the design as ready when the status pins show the PLLs locked, every link up
and both banks ready, and only after the pins have first left their power-up
state, which is random in the simulation. A scenario passes when neither the
scoreboard, the end checks nor the reference model report an error. Register
reads go through the QSPI host.

=============== ========================================================================================================
Scenario        Stimulus and checks
=============== ========================================================================================================
bringup         Core clock measured at 93.75 MHz, ``ID``, ``VERSION`` and ``STATUS`` registers, a register written and read back, idle words on every egress link, no undriven SRAM write or bus conflict
smoke           8 parallel and ordered flows on all links for 20 µs, count limits 4 and 8. Every event delivered, at least 20 count seals, ingress event, granted vector and count seal occurrences equal to what the pins show, 18 host counters advanced by what the pins show and by their occurrences, one release per vector
seals           Byte seals (300-byte events against 1 KiB seal at the fourth member), a timeout seal after 59 ticks, a count limit of one, and a timeout register lowered in mid-traffic that seals an open vector at once
atomic          6 atomic flows (one on two destinations) and 4 parallel flows for 80 µs, with the worker delay changed every 2 µs between 100 and 1300 ns, and a hot atomic flow of count limit 2 that seals about once per release round trip. At least 5 seals must reach the lock table within 8 cycles of a release of the same flow
releases        Watchdog set to 60 ticks, one release in ten dropped, one duplicated and one late by 15 µs. Outstanding records all return to zero, unmatched releases and watchdog retirements are counted
stall           Releases held back for 45 µs while 25 vectors of destination 5 seal at 4 M events/s: it sends exactly 16 vectors (its credit) and shows 16 outstanding, destination 12 is not held up, everything drains after the releases
crc             3 isolated bad CRCs on link 3 are counted without a link drop, then 15 in a row drop the link once, it retrains and carries traffic
lost_clock      The forwarded clock of link 6 stops for 10 µs in mid-traffic, the link drops once and retrains after the clock returns, and no event of the other links is lost
egress_down     ``tx_ready`` of egress link 2 low for 20 µs with atomic vectors, each flow also on a healthy link, queued and parked behind releases delayed by 3 µs. Flushes signalled, every event for the other links delivered, the link comes back
reset_rx        Reset of ingress link 5 alone through the ``RESET`` register in mid-traffic: the other links stay up, link 5 retrains and counts one drop. The event frame on the pins in the first ``rx_clk`` cycle after the reset ends is never taken
reset_tx        Reset of the left transmit side alone: the right side stays up, links 0 and 1 come back, every event for the right side delivered. A burst of 64 single-member vectors of link 0 keeps heads waiting in the first core cycle after the reset ends. While the link trains they are dropped and counted as queued vectors flushed, no grant with a record goes to the link before it is up, and no destination of link 0 keeps a record after the drain
reset_sram      Reset of SRAM PHY A alone with releases flowing: bank B stays ready, bank A calibrates again, every event of bank A that no slice committed is signalled as a not-ready drop. Events sent as the reset ends are dropped and counted, and the first SRAM request after it is to the calibration word ``0x7FFFF``
reset_core      Core reset in mid-traffic at half load with every release held back, then a QSPI write selected in the first core cycle after the reset ends and read back, registers and counters at their reset values, no SRAM word corrupted, the design comes up again and carries traffic. The releases held across the reset are sent while new vectors are outstanding and must all be counted unmatched
host_context    Context words written and read back through ``CONTEXT_FLOW``, ``CONTEXT_DATA`` and ``CONTEXT_COMMAND`` in both banks, each access seen exactly once at the SRAM pins with the written word and check bits, ``CONTEXT_STATUS``, the done interrupt, a reserved flow that reads zero with no SRAM access, a refused command 0, events coalesced under the written contexts, and a write requested while bank A calibrates after a PHY reset, busy until the bank is back and then written once. While that write is held, ``CONTEXT_FLOW`` (a flow of bank B) and ``CONTEXT_DATA`` are written and read back and a read command is refused. The held write keeps its own flow and word, the new flow sees no SRAM request, and the next write and read commands, with no register written in between, take the new flow and word
drift           Offsets of ±200 ppm with a drift of 150 ppm over 10 to 31 µs periods on every link, beside the skew of up to ±400 ps per pair and clock insertion delay of the shared start, 60 µs of traffic without link drops or CRC errors
=============== ========================================================================================================

The scenarios below cover the rows of the design review. They are in the
``ci`` suite too.

==================== ===================================================================================================
Scenario             Stimulus and checks
==================== ===================================================================================================
credit_burst         8 full vectors of destination 0 wait with a credit limit of 0, the limit is raised to 8, and a count seal of destination 1 follows 1 µs later. Every vector of link 0 leaves within one full frame (1.15 µs) of its grant, and the destination 1 vector within 0.85 µs plus one full frame for itself and one for each older destination 0 vector that left while it waited
readout_contention   5 rounds of 4 full vectors of one slice, one per egress link. Slice 0 commits the first 31 members of each before the four last members are sent together, so the vectors seal within a frame time with at most three events ahead of a last member. Each vector is granted from that slice and leaves within 2 µs of its last member, and in every round a pop waits 19 cycles or more for its first read-out beat
release_lost         The release of an atomic vector is dropped with the watchdog at 120 ticks. One record stays outstanding, the retirement falls in the reference model's watchdog window, the next vector of the flow leaves no earlier than the watchdog time less 1.3 µs and no later than the specification's retirement bound (16,450 cycles) more, exactly one watchdog retirement, no unmatched release and no release for a flow without a lock
release_duplicate    The release of atomic vector 1 comes twice and that of vector 2 after 5 µs. Vector 3 leaves after the release of vector 2, 3 releases match and 1 does not. With releases then held, a credit limit of 2 lets exactly 2 vectors out
release_late         One release is held past the watchdog (60 ticks) and sent when its record serves a newer vector of the same flow and destination. It is counted unmatched, the newer vector keeps its record, and every other release matches
egress_down_atomic   Atomic flows on the destinations of link 2 and on healthy ones, link 2 failed right after a grant for 15 µs, then the run goes on past the watchdog (60 ticks). At least one granted vector is flushed, the watchdog retires nothing, and every flow delivers after the link is back
egress_down_parked   Atomic vector 1 holds the lock on link 0 for 12 µs while vector 2 (link 2) and vector 3 (link 0) park. Link 2 fails before the release. Vector 2 is flushed when it gets the lock, and vector 3 leaves before link 2 comes back
seal_release_offsets Two hot atomic flows of count limit 1 whose next event follows each release by a varied time, until seals and releases of one flow have reached the lock table at every offset from -8 to +8 cycles
back_to_back_key     100 frame times in which all 8 links send an event of the same key, count limits 3 and 5, with the four keys drawn again until no slice holds all four. At least 20 commits of one key in neighbouring cycles, 5 of them right after a count seal
timeouts             A slow flow beside hot flows of its timeout class (120 ticks) times out, a register lowered to 30 ticks seals an older vector at once, one raised to 300 ticks keeps a vector open, and lowering it back seals that vector
capacity             256 flows on all 16 destinations, 8 events per key, so 4,096 vectors hold 32,768 handles. No resource drop, then a timeout of 3,600 ticks seals every vector in opening order. All 4,096 timeout seals are checked against the sealing rate and bound, and all vectors are delivered
capacity_atomic      The same with 64 atomic flows, at most two in an A set, and 31 events per key, 1,024 vectors holding 31,744 handles
capacity_mix         The same with 1,024 vectors of 5 members and 3,072 of 9, which hold 32,768 handles in 11,264 rows of four handles against the 10,240 of the four slices. No event may be dropped as chunk full (``70+8s+1``) or for another slice resource, every vector is sealed by timeout within the bound, and every vector is checked and delivered
capacity_mix_spread  The same with 4,096 vectors of 1 to 15 members, 273 of each size and one more of 8, which hold 32,768 handles in 9,830 rows
stalled_destination  The workers of destination 5 hold every release and its cap is 8 slots and 64 handles per slice. It sends its 16 credits, drops only at its caps, every other destination delivers everything, and it drains when the releases come
egress_overload      Two thirds of the events at full load go to the destinations of link 0, every cap at 16 slots and 128 handles per slice. Link 0 runs at 0.9 Gb/s or more, only its destinations drop events and only at their caps
reset_planted        One planted transfer per port during a reset of ingress link 5, the left transmit side, SRAM PHY A and the core. Each port's reset assertion reports it exactly once
reset_tx_last_word   A 32-member vector of destination 1 is sent 30 times, and the left transmit side is reset through the host port each time at another point from 80 ns before to 36 ns after the end of its CRC word. A frame cut at the pins must be counted as a flushed granted vector and leave no outstanding record, a frame that arrived whole must not be counted as flushed, and the resets must cover at least six core cycles around the last word and leave both cut and whole frames
lookup_set_full      Nine keys of slice 2 share one set in each lookup table, found by search with ``slice_of`` and the set functions. The first eight fill the four ways of both sets, the ninth is dropped with drop code 3 and counted once on counter ``70+8s+2`` (lookup buckets full). After the eight vectors seal, the ninth key opens a vector and every other event is delivered
==================== ===================================================================================================

Some rows of the design review name a scenario by another name. The row of
``drift_skew`` is covered by ``drift``, whose links keep the per-pair skew and
insertion delay drawn for the shared start.

The scenarios below check the outcome of an egress link fault at the end of a
frame (links chapter, Flush at link down and Transmit reset) and bit 7 of
``INGRESS_STATUS`` (links chapter, Status and counters). They are in the
``ci`` suite too. In the first two, atomic flow F has a count limit of 1, every
timeout register is 0 and the workers answer each vector 2.5 µs after it
arrives. Each of 39 rounds sends V0 of F to destination 0, which leaves link 0
as a one-member frame of five words (160 ns), and V1 of F to a destination of
another link, which parks behind V0's lock.

==================== ===================================================================================================
Scenario             Stimulus and checks
==================== ===================================================================================================
frame_end_ready      V1 goes to destination 4. ``tx_ready[0]`` falls for 1.5 µs at a point from 124 ns before to 28 ns after the end of V0's CRC word at the pins, 4 ns later in each round. A V0 that the far end receives whole with a good CRC must advance ``COUNTER[48]`` (sent) by one and a cut V0 ``COUNTER[49]`` (discarded) by one, never both, with one granted vector flushed (``COUNTER[108]``) for a cut V0 and one drop of link 0 per round. V1 must not start to leave before the release of a whole V0 has been sent, ``COUNTER[105]`` (release unmatched) must not advance, no watchdog retirement may occur, and no event other than a cut V0 may be lost. The sweep must both cut V0 and leave it whole
frame_end_reset      The same rounds and checks with a reset of the left transmit side through ``RESET`` in place of the fall. Link 1 goes down with the reset, so V1 goes to destination 8. The host write takes about 1 µs, longer than V0 takes to leave, so a 32-member frame of a parallel flow on destination 1 goes first and V0 follows it back to back. The write is placed from that frame's header, and the offset is measured from the rise of ``rst_tx``. The resets must reach from 96 ns before the frame end to 16 ns after it, which covers the last word and the two ``tx_clk`` cycles of the output hold after E1
clock_seen_power_up  Board reset with ``rx_clk[3]`` held low from power-up, without the shared start. Three reads of ``INGRESS_STATUS[3]`` 20 µs after the reset must have bit 7 clear, and two reads of each other link bit 7 set
clock_seen_stop      Link 3 carries traffic, then ``rx_clk[3]`` stops for 16 µs, with no event sent on link 3 in the last 2 µs before the stop. Every link reads bit 7 set while up. A read of link 3 whose request comes 56 core cycles or less after the stop must read it set, and every read whose request comes 72 core cycles or more after the stop must read it clear, with at least three such reads. The running links read between them, and link 3 from 64 core cycles after the clock returns and again after it has retrained, must read it set. Every event is delivered
==================== ===================================================================================================

A read request follows the sixth rising edge of ``qspi_sclk`` of the read,
which samples the last address nibble, by a few core cycles. The testbench
takes that edge as the earliest time of the request and allows 5 core cycles
more for the latest, so the 8 cycles of margin on each side of the 64-cycle
window cover the status path and the toggle synchronizer.

The scenarios below load every outstanding record and the lock table. All of
them are in the ``ci`` suite.

========================== =========================================================================================
Scenario                   Stimulus and checks
========================== =========================================================================================
release_storm              Credit limit 128 on all 16 destinations, watchdog off and every release held. 2,048
                           single-event vectors of as many ordered flows (128 per destination) leave until the 16
                           ``OUTSTANDING`` registers add up to 2,048. All 2,048 releases are then queued at once, each
                           on ingress link ``dest mod 8``, so every link sends 256 back to back (0.67 per core cycle
                           together). Within 35 µs every release must match, ``COUNTER[104]`` must rise by exactly
                           2,048 and ``COUNTER[105]`` by 0 on the host port and on ``stat_increment``, and every
                           ``OUTSTANDING`` register must read 0, with no ingress FIFO drop, no watchdog retirement and
                           no request at the lock table. One more vector of every flow must then leave and be
                           released. With ``tests/cases/release_rate_fault.patch``, where the arbiter takes a release
                           at most every other cycle, it fails (seed 1): 1,836 of the 2,048 releases match within
                           100 µs and 212 are dropped at full ingress FIFOs
release_storm_atomic       The same with atomic flows, at most four in one A set. Every atomic vector that
                           left must have exactly one lock release taken by the lock table, so that no lock is held
                           at the end, and no release may find its flow without a lock
lock_set_eight             Eight atomic flows of A set 77, two in each slice, count limit 1, with the workers
                           answering after 2 µs, whose B sets are among four filled B sets. First 48 fill flows of
                           four other A sets and those B sets, chosen by ``hA`` and ``hB`` with a model of the place
                           rule and sealed 400 ns apart with their releases held to the end, must take every way of
                           their sets and the 16 stash entries (``stash_valid``) with no seal in a wait list. Then
                           one vector of each of the eight flows, so that four seals wait for a way of A set 77, then
                           two vectors of each flow back to back. Every vector must leave in seal order with one
                           matched release and one lock release, ``COUNTER[102]`` and the retry decisions at the lock
                           table must each rise by at least 4 in the first round, with no unmatched release, no
                           release for a flow without a lock and no record left
lock_starve                Five atomic flows of one A set, count limit 1. 48 fill flows of that A set, three other
                           A sets and four B sets, chosen as in ``lock_set_eight`` and with their releases held,
                           take every way of those sets and the 16 stash entries. The four fill flows whose locks
                           the place rule puts in table A ways of the A set are the holders, and each parks one
                           vector. The fifth flow's seal, whose B set is one of the full ones, must then be the only
                           one to join the wait list (``COUNTER[102]``) while all 16 stash entries are in use. The
                           holders' releases then go, the workers answer after 4 µs and each holder sends an event
                           every 2 µs for 30 µs, so a holder always has a newer vector sealed when it releases. The
                           fifth flow's vector must leave before the holders' last event, and at most 8 holder
                           vectors may leave between its event and its header. The 8 is ``4 + p + k`` of the lock
                           table chapter (Wait bound) with the four holders of table A ways, ``p = 4`` parked
                           vectors and ``k = 0``, unchanged from the single table because table B and the stash do
                           not enter the bound. The fill flows are released after the holders' last event, and
                           every vector must be delivered
lock_flow_zero_after_reset A core reset through ``RESET``, then as the first traffic atomic flows ``0x00000`` and
                           ``0x00201`` (lock table set 0) and ``0x00001`` and ``0x00200`` (set 1), one in each slice
                           so that the first seal of every slice is theirs, and four other atomic flows. In two rounds
                           of one vector per flow, the second after the releases of the first, every seal must get
                           its lock decision within 16 cycles and every vector must leave within 2 µs of its member.
                           In a third round two vectors of each flow are sent back to back, so the second parks and
                           takes the lock from the release of the first. Every vector must leave, with one matched
                           release, one seal, one decision and one lock release per vector, and no unmatched release,
                           release for a flow without a lock or lock table wait.
                           ``tests/cases/lock_table_clear_fault.patch`` clears every way to state 0, a way in use by
                           flow 0 with a list of tag 0 parked behind vector 0. On the RTL of commit b4a1058 the lock
                           table's unit testbench with the patch, run by hand, fails on seed 1 (at cycle 611 a new
                           lock goes to the stash where the reference has table A), and ``make lock-clear-test`` runs
                           this scenario on it: the lock table's own check stops it at the first seal after the reset,
                           with flow 0 found in all eight ways of tables A and B, before any check of the scenario is
                           reached
========================== =========================================================================================

Slice scenarios
~~~~~~~~~~~~~~~

The scenarios below load one slice at the limits of its command slot, where lock
decisions, grants, timeouts and events compete. Most of them use a release
storm, whose lock decisions are hand-overs. A hand-over never takes a slot from
a waiting timeout (pipeline chapter, slot positions), so the worst mix of
timeouts needs sealing lock decisions instead, which a seal stream gives. It defines 48 atomic flows of count limit 1 whose keys lie in slice 0,
on destinations 4 to 15, and sends several events of each, so that every flow
has one vector holding its lock and the others parked behind it. The workers
hold the releases of these flows and send them all at once in bursts 20 µs
apart. Each burst hands 48 locks to parked vectors of slice 0, one about every
two cycles for about 110 cycles, starting some 25 cycles after the releases
are queued at the partners. The bursts are that far apart because the arbiter
keeps one grant in flight per slice, so the 48 vectors of a burst take 8.6 to
11.3 µs to reach the pins, and up to 19.7 µs beside the full load of
``slice_stall_events``. Each scenario prints every burst with the number of
releases it sent and the time the previous burst took.

The seal stream sends events of new atomic flows of slice 0 in bank 1, count
limit 1, back to back on every link. Each one waits as an event and comes back
as a sealing lock decision. Their destinations (5 to 7, 9 to 11, 13 to 15) have
no credit while the stream runs, so their vectors take no grant of the slice,
and at most two of the flows share a lock table set, which holds two locks.
The flows are of bank 1 because a slice that leaves events waiting holds back
the later events of its bank for every slice. Rounds of keys are timed from
the path from send to opening that a calibration round measures, with a phase
of a few cycles swept over the rounds.

A timed-out vector is checked against its deadline, the first core cycle in
which its age in ticks reaches its register. It must be sealed no earlier than
the deadline and no more than 48 cycles (512 ns) after it, and its header must
not reach the pins before the deadline. The reference model checks the same
seals against its own sealing rate and bound.

All six are in the ``ci`` suite, which they lengthen by about 20 s.

======================== ===========================================================================================
Scenario                 Stimulus and checks
======================== ===========================================================================================
lock_path_storm          A release storm of 10 vectors per flow in nine bursts. The deadlines of 24 atomic vectors of
                         one timeout class in slice 0 fall in the second burst, and those of 32 atomic vectors spread
                         over the four classes in the fifth (all registers at 40 ticks). Eight more atomic flows of
                         slice 0 lose every release, so the watchdog (240 ticks) retires their records during the
                         storm. Light parallel traffic runs on every slice. Between two bursts vectors must be
                         granted and events accepted, no ingress FIFO may drop a message, every expiring vector must
                         leave sealed by timeout, every storm flow must send all its vectors, and at least 24 locks
                         must reach slice 0 within 64 cycles
chained_timeout_deadline 24 rounds, each opening eight keys of slice 0 in timeout class 2 (20 ticks) on the eight
                         links at once and a ninth key 1 to 5 ticks later, with no other traffic. When no round opens
                         its eight keys in one tick, up to 48 more rounds follow, sent one core cycle apart over the
                         48 cycles in which ticks and ingress frames repeat, until one does. Every vector is sealed
                         by timeout and held to its deadline as above. At least one round must open its eight keys
                         in one tick
timeout_two_ticks        A seal stream of 48 events per round. Six rounds of 16 keys of slice 0 on destinations 0 to
                         3 in timeout class 2 (30 ticks), two on each link, so that eight open in one tick and eight
                         in the next, with the stream from 60 cycles before the first deadline. Every vector is held
                         to its deadline as above and leaves within 1.94 µs of it plus the frames that went ahead of
                         it on its link. One round must reach the worst mix: eight openings in each tick and the
                         sixteen seals at one per four cycles, with a lock decision to slice 0 in at least a quarter
                         of the two-cycle slots from the first deadline to the last seal, the most that the slot
                         positions give sealing lock decisions while timeouts wait. When none of the six rounds
                         reaches it, the stream is drained, all 48 send offsets of the 48-cycle pattern of ticks
                         and frames are probed, and up to ten more rounds run on the middle of the longest run of
                         good offsets
count_seal_storm         A release storm of 7 vectors per flow, and one parallel flow of count limit 32 in slice 0
                         that sends 32 events back to back on ingress link 0, which the workers keep free of
                         releases. In each of six rounds the 32nd member reaches the slice at another point of a
                         burst. Every vector of the flow is sealed by count and leaves within 2 µs of its last
                         member, and at least one seal must follow 16 or more lock decisions to slice 0 within 40
                         cycles
slice_stall_events       A release storm of 6 vectors per flow, events at 0.9 of every link on 24 keys of slice 0
                         and 8 keys of other slices, and 64 vectors of slice 0 over the four timeout classes (30
                         ticks) that reach their deadlines in bursts 1 and 2. Slice 0 must leave events waiting
                         for 8 cycles or more at least once, seen as a bank's ``event_ready`` low for 8 cycles, because
                         the banks launch an event only on a ready that they captured and ``event_valid`` never
                         shows one waiting. Every event accepted into an ingress FIFO is traced by
                         a slice or dropped by a bank, the slice drop counters equal the traced drops, no more
                         events are lost than the ingress FIFOs counted, and the scoreboard sees no handle twice.
                         Each link's ``COUNTER`` 6i+4 must have counted exactly its own lost events, both in its
                         increments and in the register that the host reads. The reference model is then told of
                         those events as lost, and otherwise reports them as untraced
dest_cap_churn           Destination 5 in slice 1 with caps of 8 slots and 28 handles and 24 flows of count limit
                         4, then 16 slots and 40 handles and 24 flows of count limit 3, each for 60 µs at 0.8 of
                         every link, so that read-outs free slots and handles while new vectors of the destination
                         open. The open vectors are then completed by count. The counted cap drops equal the traced
                         ones, no record is left, and afterwards 16 vectors and 40 handles are taken without a drop
                         and one more of each is dropped exactly once
======================== ===========================================================================================

Latency corners
~~~~~~~~~~~~~~~

The specification (Sealing and Latency) lists the cases in which a vector whose
destination has credit and whose flow holds no lock misses 2 µs behind at most
one older frame of its link. The scenarios below reach one case each and check
the bound on its vectors, reading it as the specification does (count-sealed
vector from the last member's arrival, timed-out vector from its deadline). Each
asserts that its case was reached, so a scenario whose stimulus misses the case
fails, and prints the figures of every round. The timeout corners run ten rounds
of keys of slice 0 under a seal stream. The key on destination 0 has credit and
the others wait without it, so that it is the last sealed and has only the
frames of link 0 ahead. A full frame of slice 1 on link 0 is aimed so that it is
granted just before that seal, from what the rounds before showed (which key
sealed last, when, and the shortest time from the frame's last member to its
grant). ``corner_two_ticks`` and ``corner_timeout_spacing`` sweep that aim from
40 to 160 ns before the seal over four rounds, and the read-out corner aims 80
ns before it. The aim follows the grant and not the header, because the header
also carries the read-out wait that the case adds. A last member that is sent
while the seal stream still fills its ingress link leaves after the stream, so
the link's frame phase decides when it arrives. Slice test cases 21 to 25 of the
pipeline chapter are here too.

========================== =========================================================================================
Scenario                   Stimulus and checks
========================== =========================================================================================
corner_two_ticks           Sixteen keys, eight opened in each of two ticks. Reached when the vector of destination 0
                           is the last sealed at the worst mix behind the full frame alone. When none of the ten
                           rounds reaches it, the held vectors leave, 48 probes of 16 keys (count limit 2, sealed
                           after the probes) find the send cycles of the 48-cycle period that open eight keys in each
                           tick, and up to ten more rounds send on such a cycle. Each of those rounds measures how
                           much later than its probe the keys opened, and the next one moves to the nearest cycle
                           that is good after that drift
corner_timeout_readout     Eight keys in one tick (b = 8), and three full vectors of slice 1 on links 1 to 3 whose last
                           members are sent 40 ns before that of the frame of link 0, whose read-out then waits behind
                           theirs. The frame's last member is sent on ingress link 2 (behind the last member of
                           destination 4). A round in which the frame did not wait 30 cycles or more moves it to the
                           next ingress link, and after all eight behind one more member of its vector, and a link
                           that placed the frame is kept until it misses three rounds in a row. The aim is the same in
                           every round. When none of the first ten rounds reaches the case, up to 30 more follow on a
                           swept send offset as in ``corner_two_ticks``, with a new seal stream every ten. Reached
                           when the vector is the last sealed at the worst mix behind that frame, which waited 30
                           cycles or more from its grant to its first beat
corner_timeout_spacing     Eight keys in one tick, full frames of slice 2 on links 1 to 3 beside the one of link 0,
                           and behind each a single vector of slice 0, so that the four links take a vector of slice 0
                           together. The aim is swept, and every round that misses the placement moves the last
                           member of link 0's frame to the next ingress link as above. Up to 30 more rounds follow as
                           above. Reached when the vector is granted 8 cycles after a grant of its slice
slice_case_21              240 keys of slice 0, count limits 2 and 32, three events each on three links at once with up
                           to 40 ns between the links. Commits one, two and three slots after the opening event and
                           after the sealing one must all occur, and every key leaves as its limit gives
slice_case_22              120 rounds of a key opened behind another key of timeout class 2 (20 ticks), sealed by a
                           count of 2 by an event up to 60 ns later, and a third key behind it. A sealing event three
                           slots after the opening must occur, the middle keys leave sealed by count and the others
                           by timeout within 48 cycles of their deadlines
slice_case_23              The stimulus of ``corner_timeout_readout``, checked against the specification's 2.34 µs
slice_case_24              600 rounds with timeout class 1 at one tick: a key of count limit 2 opened, its second event,
                           the opening event of a second key of the class and an event of a count-one key sent 0 to
                           220 ns later, so that the list empties and reopens as the tick ends. Reached when a timeout
                           in stage 2 takes a list head that the apply of the cycle before opened (a slice trace
                           counter). The timeout seals are checked against 48 cycles
slice_case_25              192 rounds of eight keys of timeout class 2 (8 ticks) opened at once in slice 0, one of them
                           of count limit 2, whose second event arrives 0 to 400 ns after the timeout, while the
                           chain runs. Reached when that key is the list head and is sealed by its event in the slot
                           after a timeout of the chain sealed the key ahead, with keys behind it. The slice's void
                           timeout check stops the run on a fourth void timeout in a row, and the timeout seals are
                           checked against 48 cycles
corner_atomic_requests     Ten rounds of atomic vectors of slice 0 sealed in the frame time in which seven atomic
                           vectors of slices 1 to 3 seal, behind full frames of link 0 swept over 360 ns. Reached
                           when a vector waits 10 cycles or more from its seal to its decision at the lock table
                           (more than two requests ahead) behind a full frame
corner_atomic_storm        768 atomic flows, at most two in a lock table set, with their releases held and sent at
                           once on links 1 to 7, and five atomic vectors of slice 0 on link 0 during the storm behind
                           swept full frames. Reached as above, during the storm
corner_count_share         Full-rate traffic with 12 of 32 flows in slice 0 (count limit 16, on links 0 and 1) and
                           rounds of eight keys of slice 0 opened in each of 24 ticks, so that timeouts wait for about
                           7 µs. Reached when slice 0 takes more than 0.225 of the messages of that window, the
                           timeouts seal at 2.5 to 4.5 cycles each and events wait 8 cycles or more inside the window.
                           A round follows while none reached it, three at most, and the vectors of every window are
                           checked. Events lost may not exceed the ingress FIFO drops
corner_lock_set            Eight atomic flows of one A set hold their locks with their releases held, then send a
                           second vector each. No vector may be dropped with the lock table full
full_rate_timeouts         (``full`` suite) 96 flows at the full rate of partners at +50 ppm, then the 4,096 keys of
                           256 flows on all 16 destinations queued at the partners at once, as the first pass of
                           ``capacity``, timing out after 600 ticks. Every frame must carry a message and every
                           message be accepted from the keys' opening to 40 µs after the last deadline, with no FIFO
                           drop, and every vector of the run is checked against both bounds
========================== =========================================================================================

Planted faults
~~~~~~~~~~~~~~

Each check of the slice scenarios below was seen to fail on RTL with a fault
planted in the slice. The faults are kept in ``tests/cases`` as patches of
``rtl/aggregator_slice.v``, one fault a patch, and each has a make target that
copies the slice to a folder under ``build/tb``, applies the patch there,
builds the testbench on the copy and runs one scenario with seed 1
(``TB_SEED``). The target fails when the patch does not apply, when the build
fails or when the scenario's log lacks the message of the check.
``make slice-faults-test`` runs the five targets. The results below come from
it on commit 5a1094a, where it passed in 4 min 15 s.

===================== ================================== ========================================================= ===================================================
Target                Patch                              Fault                                                     Result
===================== ================================== ========================================================= ===================================================
``chain-tick-test``   ``slice_chain_tick_fault.patch``   A timeout chained behind one of its class is aged from    ``chained_timeout_deadline`` fails, 14 vectors
                                                         the tick of the slot ahead, the head being sealed,        sealed by timeout 8 to 56 cycles before their
                                                         instead of its own tick from the link                     deadlines
``event-loss-test``   ``slice_event_loss_fault.patch``   After 8 cycles of waiting, an event is popped from the    ``lock_path_storm`` fails, 2 events not delivered
                                                         slice's event FIFO in a cycle that takes a lock decision, and their flow's committed sequence numbers not
                                                         and lost                                                  one run
``release-loss-test`` ``slice_release_loss_fault.patch`` A read-out release of a destination frees no slot when    ``dest_cap_churn`` fails, after the drain 1 of 16
                                                         an opening of the same destination is counted in the      openings dropped at the slot cap
                                                         same cycle (its handles are freed)
``lock-wait-test``    ``slice_lock_wait_fault.patch``    The slice takes no command, lock decisions included,      ``lock_path_storm`` fails, slice 0 takes no event
                                                         while a lock request waits (in the RTL up to 12 may wait  and nothing is granted from burst 4 on (an event
                                                         for events and timeouts, and none for lock decisions)     waits 28,929 cycles), 945 events not delivered
``event-quiet-test``  ``slice_event_quiet_fault.patch``  The slice takes no event for 96 cycles after a lock       ``count_seal_storm`` fails, count-sealed vectors
                                                         decision arrives                                          leave up to 3.146 µs after their last members
===================== ================================== ========================================================= ===================================================

The five faults were first planted in an earlier slice, which took one
command per cycle, as three patches (``slice_faults_a.patch`` held the first
three faults, ``slice_faults_b.patch`` the lock wait and
``slice_faults_c.patch`` the quiet time), and none of their hunks applied to
the slice that takes one command per two-cycle slot. Each fault is now
planted on the line that does its job in this slice: the chained timeout's
tick, the pop of the event FIFO, the slot count of the release that waits a
cycle behind an increment, the room for commands and the event slot choice.
The three patches are gone, and ``tests/mutations/table.csv`` has no row for
any of these faults.

On the earlier slice the lost event failed ``slice_stall_events`` and the lock
wait backed the ingress up in ``lock_path_storm`` (11 messages dropped at full
ingress FIFOs). This slice gives events at least one slot in four (pipeline
chapter, section Commands), so an event waits 8 cycles only while the room for
events is closed, and the lost event was not seen in ``slice_stall_events``.
The whole ``ci`` suite on the patched slice (seed 1) failed only the listed
scenarios, ``lock_path_storm`` among them with the lost events above. Holding
lock decisions too, as the patch does, stops slice 0 for good in
``lock_path_storm``. The same limit on events and timeouts alone (``room_new``
compared with zero), which leaves lock decisions free, was run by hand on the
whole ``ci`` suite at seed 1. No unlisted scenario failed, and
``lock_path_storm`` only sealed its timed-out vectors later (170 cycles after
the deadline against 132), so no check of the suite catches that fault at seed
1. On the earlier slice the lost release showed only once light loads were
added to ``dest_cap_churn``, because at its caps a destination opens a vector
only after a read-out, never beside one.

The slice reads its two room limits from registers (pipeline chapter, section
Commands), and a simulation check stops whenever either register differs from
the count compare that it stands for. ``make room-flag-test`` plants the lock
room flag written from the count of its own cycle instead of the count after
it (``tests/cases/slice_room_flag_fault.patch``); the check stopped
``lock_path_storm`` at 1,254.709 µs, where the lock request queue held 13
entries and the flag still read room (seed 1, commit b4a1058). Without the
fault the whole ``ci`` suite runs with the check.

The arbiter of weighted dispatch has its planted faults in the table of the
flow chapter (section Planted faults), drawn by ``scripts/mutate.py draw``
among the lines that the change added or rewrote in ``rtl/dispatch_select.v``
and ``rtl/dispatch_arbiter.v`` since commit d1ac4e5, one pattern for each part
of the rule, and each checked by one ``ci`` scenario. ``make mutation-check``
runs them with the other rows. The results below come from ``python3
scripts/mutate.py check --row N`` on commit f661dcc (row 19 on commit
d4da3fb), which skips the runs without a fault. ``make mutation-check`` with
``MUTATION_JOBS=6`` and ``TB_JOBS=2`` on commit 3e4a3e9, which counts a row
as caught only on its check's own failure report, ran every check without a
fault, where each passed, and caught 11 of the 12 active rows in 8 min 18 s of
wall time. Row 17 ended at the arbiter's assertion in the bring-up, which the
script did not yet take as a report. With the assertion's stop taken as one
(commit 1e4528e), ``--row 17`` was caught in 111 s.

===== ============================== ====================== ============================= ==============================================
Row   Line                           Fault                  Check                         Result
===== ============================== ====================== ============================= ==============================================
13    ``else if (strict_class)``,    condition inverted     ``dispatch_register_churn``   caught in 269 s: 88 events never delivered and
      the class rank                                                                      vectors never dispatched
14    ``if (quantum_due)``, the      condition inverted     ``deficit_credit_loss``       caught in 265 s: the arbiter's range check
      deficit update                                                                      stops the run at a deficit of 9,181 words
15    ``slot_words <= ... + 6'd4``,  ``pop_count + 5``      ``weighted_short_frames``     caught in 233 s: the grant rule names another
      the charge                                                                          winner from the second weighted grant of link
                                                                                          3 on
16    ``reg [3:0] guard_due``        width plus one         ``atomic_behind_strict``      equivalent, an unread register bit, not run
17    the grant condition beside     first ``&&`` to ``||`` ``weighted_link_down_atomic`` caught in 214 s: the arbiter's check of a
      both holds                                                                          grant without a head stops the run during the
                                                                                          bring-up
18    the guard count's step, ``!=   ``== 6'd63``           ``atomic_behind_strict``      caught in 245 s
      6'd63``
19    ``up_changed``, the hold for a ``!=`` to ``==``       ``weighted_link_down_atomic`` caught in 142 s
      changed up state
===== ============================== ====================== ============================= ==============================================

Row 17 stops every scenario during the bring-up, where the arbiter's own
check finds a queue granted without a head, so row 19 was drawn for the hold
itself. The hold for a pending charge has no row. By the specification
(section Strict-priority vector) the charge lands before the link can take
again with the slices' timing, so the scenarios are not expected to reach that
hold, and whether they do was not measured.

``tests/cases/context_sequence_fault.patch`` plants a numbering fault in the
context pipeline, and ``make refmodel-fault`` applies it to a copy of ``rtl``
and expects ``smoke`` to fail with ``sequence`` errors of the reference model
(reference model chapter, Planted numbering fault). At seed 1 it fails with
495 of them.

Full-rate runs
~~~~~~~~~~~~~~

The ``full`` suite runs outside CI. Its five full-rate scenarios send on all
eight links at 7.8125 M frames/s each with the partners at +50 ppm, so the
offered rate is at least 62.5 M messages/s, events and releases together
(releases go first, events fill every other frame). Each run warms up for
20 µs (1 ms in ``full_rate_atomic``) and then measures a window of 10 ms,
which carries at least the 625,000 messages of a full-length run. The workers
answer after 300 ns, except for the atomic vectors of ``full_rate_atomic``.

================== ==================================================================================================
Scenario           Flows
================== ==================================================================================================
full_rate          96 flows of count limit 6 and timeout class 1 (10 µs), 48 per context bank, one in eight atomic,
                   the rest parallel and ordered, spread evenly over the 16 destinations (6 per destination, 24 per
                   egress link)
single_flow        one ordered flow of count limit 16 at the full rate of ingress link 0 to destination 6, the only
                   destination of egress link 1 in use, beside 72 parallel flows of count limit 8 at full rate on
                   links 1 to 7 to the destinations of egress links 0, 2 and 3
five_members       64 flows of count limit 5 and timeout class 2 (100 µs), classes and spread as in ``full_rate``
                   (4 per destination, 16 per egress link)
five_members_mixed 16 flows of count limit 2, one per destination, and 64 of count limit 8, timeout class 2, classes
                   as in ``full_rate``. The short flows take a fifth of the events, so half of the vectors have 2
                   members and half have 8
full_rate_atomic   4,096 flows of count limit 5 and timeout class 3 (1 ms), 2,048 per context bank, seven in eight
                   atomic, the rest parallel and ordered, spread evenly over the 16 destinations (256 per
                   destination, 1,024 per egress link). Atomic vectors are released after 205 µs, the others after
                   300 ns, and every credit limit is 255
================== ==================================================================================================

Each run reports the frame and message rates at the pins, the rates that the
ingress counters accepted, the vector rate at the egress pins, the share of
egress bits per link and the reference model's latency histograms,
uncontended and contended apart. It fails if the window carries fewer than
62.5 M messages/s, if a frame leaves a partner without a message, if the
design accepts a different number, if a FIFO drops a message or if an egress
link carries more than a third of the egress bits.

Every full-rate run also prints a line for the 2 µs bound of the
requirements, for example::

    2 us bound: 97749 of 98892 count-sealed and timed-out vectors with credit and no lock left within 2 us (98.84%), ...

It counts every count-sealed and timed-out vector whose destination had
credit and whose flow held no lock while it waited, including those behind two
or more older frames, which the reference model keeps out of its check
(specification, Latency on a contended link). The line gives the share that
left within 2 µs of its last member or deadline, the same share among the
contended vectors and the worst latency. It is a figure, not a check, and
fails a run only when no vector qualifies, because the figure is then missing.

``full_rate_atomic`` loads the lock table. About 9.1 M atomic vectors/s with
their releases 205 µs after the header keep some 1,880 flows active, which
the specification (Locks) defines as holding or waiting for a lock, while the
2,048 outstanding records keep a margin over their peak. The credit limits of
255 leave the record pool as the only bound on what is outstanding. The
testbench counts the active flows at the lock table's ports, from a new seal
(a seal sent again after a retry is not new) to the lock release of the
flow's last sealed vector, and the flows that hold a lock, from a decision
that gives it to the release. It prints the time average and the least
number of both over the window, and how many seals found their flow's lock
held or awaited and how many found it free. The run fails when 1,800 or more
flows hold a lock for no more than half of the window, when every outstanding
record is in use in some cycle of the window (a grant then waits for a
record, which the latency classes do not see), when a drop counter of an
ingress FIFO, a bank or a slice counts an event, and when more seals joined a
lock table wait list (``COUNTER[102]``, read through the host port before the
traffic and at the end) than 10 per 10^7 seals of the run, rounded up, the
specification's figure. The 2 µs bound behind at most one older frame is the
reference model's check, as everywhere. After the window the vectors left
open time out within 1 ms, and the drain ends after 255 µs without a vector
or at 20 ms.

The wait list and drop checks fail on the present design (Results). The
other three were each seen to fail once, with seed 1 on a local build of
commit a306320 whose target was 2,300 flows, whose record check fired at
1,000 records and which took every lock release as one without a seal. It
reported 2,300 or more active flows for only 30.7% of the window, every
record in use and the releases without a seal. The change is not kept.

The two five-member scenarios run at the egress budget of the specification
(Budgets), 10.4 M vectors/s with five members on average. They fail unless the
vectors whose headers fall in the window average 4.95 to 5.05 members. For
each egress link they follow the vectors that have been sealed and whose
header has not yet reached the pins, from the seal and header times that the
reference model holds, and print the time average, the peak and the count at
the end of every 1 ms window. A line is fitted to each link's ten window
averages, and the run fails when the line rises by one vector or more over
the 10 ms. A link that fell behind by 0.1% of its vectors would gain 26
vectors in that time. After the window the timeout of class 2 is lowered to
one tick, so that the vectors left open leave within the drain.

``single_member_spacing`` measures how closely an egress link sends
single-member vectors. It uses 64 parallel flows of count limit 1, 4 per
destination, with events at 0.45 of every ingress link, which offers each
egress link 7.0 M vectors/s against the 6.25 M that its wire carries
(160 ns per frame). After 10 µs it measures 100 µs. For each link it prints
the mean spacing of the headers at the pins (first to last, over the count
less one), the closest and the widest spacing, and the fewest sealed vectors
of the link that waited at any header. It fails when a header found no sealed
vector of its link waiting, because the spacing would then come from the
traffic and not from the design. The specification sets no bound on the
spacing of small vectors, so the spacing itself is a measurement and not a
check. Its only egress figure is the budget at five members per vector.

``make test-full`` runs every scenario of the suite as a process of its own,
``TB_JOBS`` at a time, and each brings the design up itself (about 15 s). It
prints a line as each scenario starts and ends, keeps each log in
``build/tb/full`` and, once all have ended, prints the logs in suite order and
fails if any scenario failed outside the known failures. With
``TB_JOBS=4`` a 10 ms scenario takes about 2 min of wall time and 260 MB of
memory.

The new checks were each seen to fail once, on a copy of the testbench of
commit ee339cb with one change in each of three scenarios. It was run with
``make test-full TB_JOBS=4`` and ``TB_BINARY`` set to the copy's build (seed
1), which then reported 3 of the 5 scenarios failed and ended with an error.
The copy is not kept.

=========================== ========================= =====================================================================
Change                      Scenario                  Result
=========================== ========================= =====================================================================
count limit 2 instead of 5  ``five_members``          fails. The backlog of links 0, 1 and 2 rose by 433, 281 and 498
                                                      vectors over the run, the vectors averaged 2.000 members, and
                                                      114,284 events were dropped at full slots and slot caps
events at 0.8 of every link ``five_members_mixed``    fails. The window carried 588,390 messages, below the full rate, and
                                                      as many of its 625,032 frames carried a message
events at 0.2 of every link ``single_member_spacing`` fails. On every link a header found no sealed vector waiting, and
                                                      the mean spacing was 313 to 332 ns
=========================== ========================= =====================================================================

Weighted dispatch scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scenarios of ``tb/scenario_weighted.cpp`` set the page 0x03 registers
through the QSPI host and then drive whole vectors. A feeder sends each vector
as a run of events of one flow whose count limit is the vector's length, so
every frame has the length that the scenario drew, and it keeps each
destination either at a backlog of vectors (saturating) or at one vector per
interval (paced). The flows use timeout class 3, so every vector is sealed by
its count.

In every scenario of both suites the reference model's grant rule names the
winner of every grant from the arbiter's ports and reports each grant that
differs (the reference model chapter). A grant that the rule leaves undecided,
because eligible heads of its link joined 2^15 ticks or more apart, fails the
scenario unless the scenario expects it and gives the reason. No scenario of
``make test`` on commit 9165eae has an undecided grant on seed 1 or, in
``make test-seeds``, on seeds 2 to 8, and none of ``make test-full`` on commit
b4a1058 has one (``runs/2026-12-24-room-flags``), so none expects one. The
weighted scenarios rely on it for the choice of each winner, for the charges
and for the holds. Beside it a watch of the arbiter's ports records each
grant with its class, taken from the register ports of cycle ``G - 5``, with the member count and tag of its pop and with
its frame at the pins. It times each vector from the cycle in which the vector
became the oldest eligible head of its destination: its head shown at the
slice outputs, its queue without a grant that awaits its pop, and its
destination below its credit limit while the link is up.

The scoreboard also times every pop. In every scenario of ``make test`` and
``make test-seeds`` on commit 9165eae, seeds 1 to 8, ``pop_valid`` came 7 or 8
cycles after its grant, so the arbiter captured it at ``G + 8`` or ``G + 9``
as the specification (section Weighted vector) gives, and a pop sooner than 7
cycles fails the scenario. ``make dispatch-test`` checks that each charge of
link 0 lands 2 to 5 cycles after the capture of its pop (2 to 5 on seeds 1 to
3), which puts it in the link's slot at ``G + 12``. A trace of
``weighted_short_frames`` (seed 1, testbench built with ``TB_TRACE=1``, 1,250
to 1,252 µs) shows one grant loop of link 3 behind a one-member frame:
``pop_valid`` at ``G + 8``, the charge at ``G + 12``, the last beat at the
slice's output at ``G + 13``, ``link_take`` at ``G + 17`` and the next grant
at ``G + 20``.

Each scenario computes its bounds from its own weights, guard and frame
lengths with the figures of the specification (section Weighted dispatch),
prints every term, and checks against the result. No bound is eased.

=============================== ===================================================================================
Bound                           As the scenarios compute it
=============================== ===================================================================================
strict vector, no older strict  behind at most one frame, 2 µs from its last member, or ``T0 + 2F`` (3.04 µs,
head                            3.13 µs for an atomic vector) when a weighted grant of its link was chosen after its
                                head was shown, which is a guard turn. Behind two frames, ``T0 + F`` for each frame
                                and the guard turn. The frames ahead are those of the link started, or granted from
                                a snapshot before its head was shown, that had not left the wire when it was shown
strict vector behind ``k``      ``T0 + F x (3 + k + floor(k / N))`` from its last member, with ``k`` the strict
older strict heads              grants of its link between its last member and its own grant
``Tw`` of a weighted vector     ``T0 + 2F + sum(Tv[j]) + N x (R + 1) x F`` from the cycle in which it became the
                                oldest eligible head, to its header at the pins. ``Tv[j]`` is
                                ``floor((36 w[j] - 1) / m) x max(t m, L) + F`` and ``R`` the sum of
                                ``ceil(36 w[j] / m)``, both over the link's other weighted destinations, ``m`` the
                                shortest frame of the run in words, and the last term is left out without strict
                                traffic
grant loop behind a 1-member    20 cycles while no read-out waits, ``L`` (76 cycles) in all
frame
guard                           at most ``N`` strict grants in a row while weighted heads saturate, and at most
                                ``N + 1`` ahead of a weighted vector counted from the cycle it became eligible,
                                because one grant may have been chosen before
=============================== ===================================================================================

The table gives each scenario with its result on seed 1. The ``ci`` results
come from ``make test`` on commit a6f0f6d, where the ``ci`` suite has 59
scenarios, 49 pass and 10 fail, each listed: the 9 of release 1.0 and
``strict_beside_weighted``. ``make test`` on commit 6f95a5b, before the last
change of ``deficit_credit_loss``, gave the same figures for the other six.
The seven ``ci`` scenarios take 32 s of wall time together. The ``full``
results come from runs of each scenario alone on commit 6f95a5b
(``build/tb/obj/Vevent_aggregator --seed 1 --known
tests/cases/known_failures.txt NAME``, two at a time), each 120 to 141 s.
``make test-full TB_JOBS=1`` on commit 479294a, whose scenarios differ from
6f95a5b in comments only, passed all 9 ``full`` scenarios in 21 min 4 s, the
three of this section with the same figures. After the merge of the main
branch, commit 78442ff with 62 ``ci`` scenarios, ``make test`` gave 52 passes
and the same 10 listed failures, with the same figures for the scenarios of
this section, in 3 min 54 s. No grant of any of these runs differed from the
grant rule. With the bounds that count a frame on the wire and a granted
frame ahead, commit 1fc25c5, ``make test`` gives 53 passes and the 9 listed
failures of release 1.0, and ``strict_beside_weighted`` passes.
``word_counter_lag`` came later, and its figures are from ``make test`` on
commit 5a1094a, where the ``ci`` suite has 63 scenarios, 54 pass and the 9
listed ones fail, in 3 min 25 s.

The seven ``ci`` scenarios were also run on seeds 2 and 3 (commit 85b9dd0),
where the list of known failures does not apply. ``strict_beside_weighted``
failed on both seeds for the cause listed on seed 1 (strict vectors up to
2.128 µs, weighted waits up to 0.115 µs above ``Tw``).
``weighted_short_frames`` failed on seed 2 on the release 1.0 bound of two
full vectors of oldest-first links 0 to 2 (2.009 and 2.014 µs behind one older
frame). ``weighted_link_down_atomic`` failed on seed 3, where ``tx_ready``
fell 36 ns into a frame header and the egress receiver read the cut header
with training words as a header with nonzero reserved bits, which the
scoreboard reported instead of counting a cut frame. Since commit 55ea78c the
parser takes such a header as cut, and the scenario passes on seed 3 with one
frame cut inside its header. On seed 5 no header is cut, and the scenario fails
on another cause. An atomic vector of link 0 (flow 0x08414, destination 1) left
2.834 µs after its last member. It was sealed 0.277 µs after the flow's vector
for destination 9, which link 2 flushed at its drop, and its header left 0.788
µs after ``link_up`` of link 2 fell at the arbiter. The reference model looks
for lock holders only among the vectors that left, so it does not class this
vector as a lock wait and holds it to the 2 µs bound. ``deficit_credit_loss``
failed on seed 2, where destination 8 ran short of vectors in its first frames
and left the pointer before the limit was written. Commit a6f0f6d writes the
limit eight frames into the visit with 16 vectors waiting, and the scenario
then passed on seeds 1 to 4. The other three passed on both seeds. The cause of the
``weighted_short_frames`` miss is traced under Results.

========================= ===== ========================================================== ==========================================================
Scenario                  Suite Stimulus and checks                                        Result
========================= ===== ========================================================== ==========================================================
weighted_share            full  Link 0 weighted at weights 1, 2, 4 and 8, every            passes in 120 s. 10,052 frames of 1 to 32 members (206,240
                                destination kept 12 vectors deep (6 in the second phase)   words) give shares of +0.23, -0.02, -0.09 and +0.02% from
                                with credit 16. At least 10,000 frames of 1 to 32 members  ``w / 15``, and 2,000 frames of 32 members +0.50, +0.50,
                                drawn per vector, after the first 100, then 2,000 frames   +0.13 and -0.25%. Counters 111 and 113 rose by 12,459
                                of 32 members once every drawn frame has left. In each     grants and 290,486 words, as the pins, ``class_increment``
                                phase every destination's share of the link's words is     and the grant rule show, and 110 and 112 by 0
                                within 5% of ``w / 15`` (a relative error), and counters
                                110 to 113 match the pins
strict_beside_weighted    ci    Link 1 with destination 4 strict and 5 to 7 at weights 1,  passes in 7.3 s on commit 9165eae. 54 strict vectors with
                                2 and 4, all frames of 32 members. Part 1 (200 µs): the    no older strict head, none behind a guard turn, 12 behind
                                weighted destinations saturate and destination 4 sends one at most one frame (longest 1.710 µs) and 42 behind two
                                vector per ``3.25F``, so that its arrivals step a quarter  (longest 2.376 µs against 3.044 µs). 351 behind 1 to 8
                                frame against the link's frames. Part 2 (420 µs):          older strict heads, longest 11.048 µs behind 8 against
                                destination 4 saturates too. Every strict vector is held   13.412 µs, nearest its bound 9.991 against 11.108 µs behind
                                from its last member to the strict bound for its frames    6. Part 2: the longest strict run is 16, with 22 runs of
                                ahead, or, behind ``k`` older strict heads, to             exactly 16, and the 22 weighted vectors stay within ``Tw``
                                ``T0 + F x (3 + k + floor(k / N))``. At most ``N`` strict  (137.943 against 138.980 µs for destination 5, 118.359
                                grants in a row, at least one run of exactly ``N``, and    against 119.396 and 79.191 against 80.228). Counters 114 to
                                every weighted vector within ``Tw`` with ``m`` of 36       117 match the pins. Seeds 2 to 8 pass too
                                words. Counters 114 to 117 match the pins                  (``make test-seeds``), with at most one frame ahead
                                                                                           1.521 to 1.813 µs and behind older heads up to 11.098
                                                                                           µs. A copy of the arbiter without the strict class rank
                                                                                           fails 37 of its 419 strict vectors. With one frame ahead
                                                                                           counted for every vector, as first written, 4 strict
                                                                                           vectors missed 2 µs at 2.059 to 2.113 µs on seed 1
atomic_behind_strict      ci    Destination 0 strict, kept 12 vectors deep, saturates link passes in 1.6 s. Vector 1 waited 20.268, 20.439 and 19.372
                                0. In each of three rounds vector 1 of a new atomic flow   µs behind 16, 17 and 16 strict grants against ``Tw`` of
                                (32 members) waits for weighted destination 1 while vector 59.582 µs, and vector 2 left 0.65 to 0.67 µs after the
                                2 parks for destination 8 on idle link 2. Vector 1 within  release of vector 1
                                ``Tw`` with the atomic ``T0``, behind at least one and at
                                most ``N + 1`` strict grants, and vector 2 after the
                                release of vector 1
weighted_short_frames     ci    Link 3 with destination 12 strict and 13 to 15 at weights  passes in 3.1 s. Link 3 alone: widest gap 20 cycles over
                                1, 2 and 4. One-member vectors from ingress links 6 and 7  281 grants. Beside full vectors: widest 28 cycles over 364
                                for 60 µs with link 3 alone, for 80 µs beside full vectors grants. 692 weighted vectors with longest waits of 10.145,
                                of links 0 to 2 from the same slices, then for 80 µs with  8.716 and 5.356 µs against ``Tw`` of 38.244, 32.569 and
                                32-member strict vectors between them. Behind a one-member 21.220 µs. Alternating phase: 25 strict and 304 weighted
                                frame the next grant of link 3 comes within 20 cycles with grants, 25 of them right behind a strict grant, and 1,123
                                link 3 alone and within ``L`` beside full vectors,         charges in the run
                                wherever a head of link 3 was eligible throughout.
                                Weighted vectors within ``Tw`` with ``m`` of 5 words and
                                no strict traffic. The alternating phase needs 10 strict
                                grants, 10 weighted grants and 5 weighted grants right
                                behind a 32-member strict grant
weighted_link_down_atomic ci    Link 2 with destination 8 strict and 9 to 11 at weights 1, passes in 2.6 s. ``link_up`` low at the arbiter for 15.5
                                2 and 4, 16 atomic flows of 8 to 15 members shared with    µs, 21 flush grants and no grant with a record. The
                                paced destinations 0 and 1, releases after 1 µs. Link 2    deficit of destination 9 went from 13 to -1 words, the
                                fails for 15 µs right after a weighted grant. Flush grants charge of the last weighted frame (14 words), and nothing
                                during the outage and none with a record while ``link_up`` else changed. 268 events of flushed or cut vectors, every
                                is low, the grant rule's pointer and guard count unchanged other event delivered, one lock release for every vector
                                and at most one deficit changed, by the charge of the last that held a lock
                                weighted grant. Every event delivered outside flushed or
                                cut vectors, and one lock release per vector that held the
                                lock
dispatch_register_churn   ci    Every link weighted with one strict destination and        passes in 5.2 s. 100 writes, 105 changes at the ports,
                                weights 3, 1 and 5, vectors of 1 or 2 members kept 6 deep  every offset from -10 to +6 reached, 17 writes of 0 read
                                on all 16 destinations. Writes of mode, guard, strict bit  back as 1. The grant rule checked 471 oldest-first, 1,975
                                and weight at random times, at least 100 and until the     weighted and 966 strict grants with 255 guard turns, and
                                ports have changed at every offset from -10 to +6 cycles   no vector was dropped, repeated or reordered
                                of a grant of the written link and four writes of 0 have
                                been read back as 1
deficit_credit_loss       ci    Link 2 with destination 8 at weight 255, kept 16 vectors   passes in 7.9 s. The limit went to 0 at a deficit of 8,856
                                deep, and 9 and 10 at weight 1, frames of 32 members. The  words, 26 grants went to destinations 9 and 10, and after
                                credit limit of destination 8 is written 0 eight frames    the limit came back destination 8 sent 255 frames (9,180
                                into its visit, with its deficit above 8,000 words, and    words) before the round moved on
                                back to 16 after 30 µs. It then sends at most ``255 x 36 +
                                35`` words before the round moves on
class_counters            ci    Every link oldest-first, the reset state, vectors of 1 to  passes in 2.0 s. 160 grants, 40 on each link, counters +1
                                12 members on all 16 destinations for 40 µs. Counters      at 40 and +3 at 418, 427, 439 and 460 words, +0 and +2 at
                                ``110 + 4j + 1`` and ``+ 3`` match the grants with a       0
                                record and their words at the pins, ``class_increment``
                                and the grant rule, and ``+ 0`` and ``+ 2`` stay at zero
word_counter_lag          ci    Every link weighted, destination ``4j`` strict and the     passes in 5.0 s. 222 reads in traffic, largest lag 36
                                others at weights 1, 2 and 4, three vectors queued on each words (counters 112 and 117), none above one frame. In the
                                destination, of 20 to 32 members on even and 1 to 32 on    arbiter at most 41 words of a link waited, all pulsed at
                                odd ones, for 400 µs. The eight word counters are read at  most 45 cycles after the last pop. Planted by hand on
                                rest, in turn with gaps of 0 to 400 ns during the traffic, commit 5a1094a, a copy of the arbiter with the word pulses
                                and at rest again. Each read, placed at the host port's    delayed by 36 cycles failed on the 78-cycle rule (81
                                read request, must equal the ``class_increment`` pulses up cycles) with reads lacking up to 45 words, and with a
                                to two cycles before the request and lack at most 72 words delay of 72 cycles on that rule and on 73 and 74 words
                                of the vectors of its link and class popped up to then     waiting in links 1 and 3, with reads lacking up to 63
                                (none at rest), and every counter must lack a word at some words
                                read. The words of each link popped and not yet pulsed
                                stay at or below 72, and the last one is pulsed within 78
                                cycles of the link's last pop. While some counter has not
                                been read lacking a word, up to eight rounds of 100 µs
                                more traffic follow, reading only those counters
full_rate_weighted        full  ``full_rate`` with every link weighted, destination ``4j`` passes in 141 s. 62.503 M messages/s accepted with no FIFO
                                strict and the others at weights 1, 2 and 4. The rates of  drop, 74,234 weighted and 24,758 strict grants. Strict
                                ``full_rate``, and the latency of count-sealed strict and  vectors: 15,890, mean 0.885 µs, longest 1.862 µs. Weighted
                                weighted vectors from their last member, reported apart    vectors: 47,880, mean 1.051 µs, longest 4.858 µs
single_flow_weighted      full  ``single_flow`` with the same settings, so that the single passes in 134 s. 62.503 M messages/s accepted with no FIFO drop, 9,755 vectors of the single flow, 61,996 weighted and 17,394 strict grants. Strict vectors: 8,267, mean 0.980 µs, longest 2.047 µs. Weighted vectors: 25,037, mean 1.152 µs, longest 4.996 µs
                                flow's destination 6 is weighted at weight 2
========================= ===== ========================================================== ==========================================================

The plan of these scenarios was changed in five places.

* The register churn measures each write at the arbiter's register ports,
  which change in the fourth core cycle after the host port takes the write
  (chapter Interface specification), and covers the ports' change from 10
  cycles before a grant of the written link to 6 after it. That is the plan's
  -14 to +2 cycles of the host port, and it holds the snapshot boundary
  between ``G - 5`` and ``G - 4``.
* The grant loop behind a short frame is 20 cycles and ``L`` is 76 cycles, as
  the specification now derives them for the arbiter as built, where the plan
  had 28 and 84.
* The charges are checked through the grant rule, which charges each weighted
  pop and no strict one and names every winner from the deficits that follow.
  The alternating phase of ``weighted_short_frames`` must give at least five
  weighted grants right behind a 32-member strict grant, the case of design
  review row W9.
* ``weighted_link_down_atomic`` compares the grant rule's pointer, deficits and
  guard count of link 2 when ``link_up`` falls at the arbiter and when it rises
  again. The rule's state follows the arbiter's own grants, so the comparison
  shows that no grant with a record reached the link while it was down and
  that only the pending charge landed. That the arbiter's own state did not
  change is shown by the grants after the recovery, which the rule names from
  its state.
* The check of the counters in oldest-first mode is a scenario of its own,
  ``class_counters``, rather than an end check of every scenario of the
  release 1.0 suites.

The reads of ``word_counter_lag`` never lacked more than one frame, and the
arbiter never held more than 41 words of a link. The interface chapter's bound
of 72 words is far above what the design reaches. The reads stayed within it
even with the word pulses delayed by 72 cycles (63 words at most), and only
the rule of 78 cycles and the words waiting in the arbiter caught the planted
delays, the one of 36 cycles by 3 cycles (81 against 78).

Every scenario fails when a port that it watches is missing. On commit
d40b9d3, whose arbiter had no dispatch ports yet, all seven ``ci`` scenarios
of this section stopped with that message. The planted faults below show the
checks catching faults in the arbiter of the change.

The message protocol model needs no change, because it already lets any
eligible head be granted, which includes every weighted and strict-priority
choice. The snapshot, charge and hold pipeline has its own model (chapter
Dispatch protocol, section Weighted pipeline model).


Running
-------

======================================= =========================================================================
Command                                 Action
======================================= =========================================================================
``make tb``                             builds ``build/tb/obj/Vevent_aggregator`` with Verilator
``make test``                           runs the ``ci`` suite with the known failures, and fails on any failure that they do not excuse
``make test-full``                      runs the ``full`` suite with the known failures, ``TB_JOBS`` scenarios at a time
``make test-seeds``                     runs the ``ci`` suite on seeds 1 to 8 (``TB_SEEDS``), ``TB_JOBS`` at a time, and fails on any seed with a failure that the known failures do not excuse or without its summary line
``make coverage``                       builds with ``--coverage-line``, runs the ``ci`` suite and checks the RTL line coverage
``make xcheck``                         runs the four-state check in Icarus
``make context-init-test``              runs the context initialization testbench, then its planted fault
``make read-collision-test``            builds the slice with a planted block RAM read during write and expects the check to stop it
``make chain-restart-test``             builds the slice with a timeout chain that follows its links whatever the timeout ahead found, and expects the void timeout check to stop ``slice_case_25``
``make chain-tick-test``                builds the slice with a chained timeout aged from the tick ahead, and expects ``chained_timeout_deadline`` to find seals before their deadlines
``make event-loss-test``                builds the slice with an event lost beside a lock decision, and expects ``lock_path_storm`` to find events not delivered
``make release-loss-test``              builds the slice with a slot release lost beside an opening, and expects ``dest_cap_churn`` to find the destination at its cap
``make lock-wait-test``                 builds the slice with no command while a lock request waits, and expects ``lock_path_storm`` to find a period without grants or events
``make event-quiet-test``               builds the slice with no event for 96 cycles after a lock decision, and expects ``count_seal_storm`` to find a count seal past 2 µs
``make slice-faults-test``              runs the five targets above
``make room-flag-test``                 builds the slice with the lock room flag written from the count of its own cycle, and expects the room flag check to stop ``lock_path_storm``
``make lock-clear-test``                builds the lock table with every cleared way in use by flow 0, and expects the table's check to stop ``lock_flow_zero_after_reset``
``make tb-netlist-smoke``               runs the smoke scenario on the RTL, then on the synthesized netlist, and matches their pins
======================================= =========================================================================

The targets are in ``mk/tb.mk``, which the top-level ``Makefile`` includes.
Building the testbench takes about five minutes, and the ``ci`` suite about
2 min 5 s after that. The netlist run uses the Yosys cell models (``LUT4``,
``TRELLIS_FF`` and the others of ``common_sim.vh``) with the models of
``sim/ecp5`` except ``BB``, ``IB``, ``OB`` and ``OFS1P3BX``. Synthesis leaves
the buffers of the ``inout`` ports as ``$_TBUF_`` cells, which nextpnr folds
into the I/O, so ``sim/ecp5/TBUF.v`` models that cell for the netlist run. The
SRAM data pads are instantiated BB cells, which synthesis turns into
``TRELLIS_IO``. The Yosys model of that cell compares ``T`` with z, which
Verilator rejects on a pad, so the run takes a copy of ``common_sim.vh``
without it and ``sim/ecp5/TRELLIS_IO.v`` instead.

``make test-seeds`` writes one log a seed to ``build/tb/seeds`` and prints the
unlisted failures of each. A listed scenario that passes on another seed is
printed but fails nothing, because the list holds the failures of seed 1.
The list has no entry per seed, so a miss that only other seeds reach stays
an unlisted failure of those seeds. The
target was seen to fail on a bad input: with ``TB_KNOWN`` set to an empty list
and ``TB_SEEDS_SUITE=timeout_two_ticks`` on seeds 1 and 2, both seeds were
reported with one unlisted failure and the target ended with an error.

The scenarios that disturb links set the watchdog to 120 ticks (20 µs) before
their first event, so that a release lost with a link costs little time. Atomic
flows are offered fewer than one vector per release round trip, because their
parked vectors would otherwise pile up without bound.

The runner takes scenario or suite names, ``--seed N`` (``TB_SEED`` in make),
``--list``, ``--verbose``, ``--no-fork``, ``--known FILE``, and for the netlist
run ``--netlist``, ``--pin-record FILE`` and ``--pin-reference FILE``. It prints each
scenario's progress and failures as it runs, then ``PASS`` or ``FAIL`` with the
wall time. A scenario fails when a check fails, when it crashes or when it
passes its wall-time limit. To see waveforms, build with ``TB_TRACE=1
TB_BUILD=build/tb/trace`` and run one scenario with ``--vcd FILE``, optionally
with ``--vcd-from`` and ``--vcd-until`` in microseconds.

For every vector behind at most one older frame that left more than 1.8 µs
after its reference, the scenario prints the times
of its stages: the commit of its last member at the slot stage, its seal, the
lock table's decision for an atomic vector, its grant, its first read-out beat
and its header at the pins, each from the reference time, followed by the
frames of its link that started in the meantime. ``--verbose`` also prints every
traced timeout seal with its cycle.

Netlist run
~~~~~~~~~~~

The synthesized netlist is flat and keeps only the ports, so the testbench
sees its pins alone. ``--netlist`` tells the runner so, and it then looks up no
internal signal, which also lets you try the netlist checks on the RTL build
in a minute. The netlist run needs the pins of an RTL run to stand in for the
reference model. ``make tb-netlist-smoke`` therefore first runs the smoke
scenario on the RTL build with ``--pin-record``, which writes every vector at
the egress pins (link, header time in picoseconds, header fields and handles)
and the run's failures to ``build/tb/smoke_rtl_pins.txt``. The netlist run then
gets ``--netlist --pin-reference`` with that file and ``--known`` with the known
failures. Its vectors must match the record line for line, and when they do,
each failure of the RTL run is reported again with ``RTL run:`` in front, so
that the netlist gets the same result as the RTL and the same known failure.
A record that is missing, incomplete, from other stimulus or holds a line that
is not understood fails the run.

Each check of the smoke scenario is treated as below.

================================= ======================================= ==============================================
Check                             RTL build                               Netlist build
================================= ======================================= ==============================================
egress frames                     format, CRC, link, members and order    the same
                                  within a link
delivery and count seals          every event delivered, 20 count seals   the same
occurrences                       ingress events, granted vectors and     replaced by the host counters against the pins
                                  count seals against the pins
host counters                     18 against the pins and                 18 against the pins
                                  ``stat_increment``
releases                          one per vector, no frame cut            the same
context words                     check bits, limits and the sequence     check bits, limits and the sequence from the
                                  from the traced commits                 delivered events
sequence runs                     from the slice traces                   from the vector headers, failing for a flow
                                                                          with more than one destination
reference model                   runs, ``--pin-record`` keeps the pins   replaced by the match with the RTL record,
                                  and the failures                        failing without a record
port reset assertions             run                                     replaced by the match with the RTL record,
                                                                          failing without a record
================================= ======================================= ==============================================

Note that the match replaces the reference model only because both builds
get the same stimulus from the same seed. It shows that the netlist behaves
as the RTL at the pins for this scenario, and the RTL result then stands for
both.

Checks in the RTL
~~~~~~~~~~~~~~~~~

Several units stop the simulation with ``$stop`` when a sender breaks its
credits. The checks of ``lock_buffer``, ``slice_event_fifo`` and the lock
decision buffer of the slice are armed by the first clock edge that samples
their reset. Verilator starts every register at a random value
(``--x-initial unique``), and a reset that is high from time zero is no edge,
so on some seeds (4 and 7) the first core clock edge at 10.67 ns met the random
FIFO counts before the reset reached them and stopped the bring-up. In the
device the configuration sets every flip-flop and the lock of the PLLs holds
the core reset before the first edge, so the state before the reset is not a
design state and the checks, not the design, were changed.

Known failures
~~~~~~~~~~~~~~

A scenario that fails against the RTL stays in its suite. If the fault cannot
be fixed in the testbench, the scenario is listed in
``tests/cases/known_failures.txt``, one scenario a line: its name, the kinds
of failure that it shows separated by commas, and a one-sentence reason.
Lines starting with ``#`` and blank lines are ignored. ``make test``,
``make test-full``, ``make test-seeds`` and ``make coverage`` pass the list to
the runner with ``--known``.

Every failure carries a kind, which is printed in brackets after its time, and
each scenario ends with its count of failures of each kind. A failure of the
reference model takes ``model.`` and the name of the model's check (for
example ``model.latency_bound``, ``model.overtaken`` or
``model.timeout_overdue``). The testbench's own checks have these kinds:

==================== ===========================================================================
Kind                 Failure
==================== ===========================================================================
``cannot_run``       a check could not run, for example for a signal that the design does not show
``case_not_reached`` the scenario did not reach the case that it was written for
``bring_up``         the design did not come up, or a host access did not complete
``bus``              an SRAM or QSPI bus left undriven or driven from both sides
``register``         a host register or context access gave a wrong value
``link``             a link or bank was up, down or ready against the scenario, or did not retrain
``reset``            a reset did not take effect or did not end as the specification states
``reset_assertion``  a port took a transfer during its reset, or its assertion did not check
``frame``            an egress frame with a bad header, CRC or destination
``handle``           a handle unknown, delivered twice, from a corrupted frame or in another vector
``link_order``       handles of one flow out of link order
``sequence``         a sequence number of a header, a slice commit or a flow context
``vector_limit``     a vector's class, size or count seal against its flow
``atomic_order``     an atomic vector ahead of the release of the one before
``release_source``   a release that no partner sent
``not_delivered``    events that never left, or left neither delivered nor dropped
``vector_missing``   a vector that the scenario expects did not leave
``seal_reason``      a vector sealed for another reason than the scenario expects
``seal_early``       a timeout seal before its deadline
``seal_overdue``     a timeout seal later after its deadline than the slice allows
``latency``          a vector later than the scenario's own bound
``progress``         no grant, no event taken or no commit for longer than the scenario allows
``drop``             messages or events dropped, or counted as dropped, against the scenario
``chunk_full_drop``  events dropped as chunk full
``capacity``         open vectors or held handles against what the fill sent
``counter``          a counter against the pins, ``stat_increment`` or the scenario
``records``          dispatch records or locks left outstanding
``credit``           a destination beyond its credit, cap or deficit
``lock``             a lock held, passed or freed against the scenario
``rate``             a rate, share or spacing below its figure
``dispatch``         grants, flushes and word counts of the dispatch arbiter
``grant_rule``       the arbiter's grants against the model of the grant rule
``pin_record``       a netlist run whose vectors differ from those of the RTL run
==================== ===========================================================================

A listed scenario is reported as ``FAIL (known)`` only when its checks ran and
every failure is of a kind that its line names. A failure of any other kind,
a failure without a kind, and a scenario that timed out, ended on a signal or
could not run fail the run as unlisted, so a new fault is caught in a listed
scenario too. A line may not name ``cannot_run``. The run ends with the lines
``N passed, M failed``, where ``M`` counts every failure, and ``known
failures: K listed, J unlisted``. The exit code is not zero when ``J`` is not
zero or a listed scenario passes, so that the list stays true. A list that
cannot be read, a line without kinds or reason, a kind that does not exist, a
second line for one scenario or a name that is not a scenario stops the run
with exit code 2 before any scenario runs. Remove a line as soon as its
scenario passes.

In the ``ci`` suite with seed 1 (commit af7226e) every one of the nine listed
scenarios fails with only the kinds of its line and is reported as
``FAIL (known)``. The suite was also run as ``make test`` runs it on the
testbench built with the slice of ``make event-loss-test`` and then of ``make
lock-wait-test``. In both ``lock_path_storm`` failed with kinds that its line
does not name, and the run ended with ``known failures: 8 listed, 1 unlisted``
and exit code 1:

.. code-block:: text

   FAIL lock_path_storm: checks failed (model.latency_bound 4, model.overtaken 5, model.timeout_overdue 9,
   model.untraced_event 2, not_delivered 1, sequence 2), which its known failure line does not name:
   model.untraced_event 2, not_delivered 1, sequence 2
   FAIL lock_path_storm: checks failed (model.missing_vector 6, model.timeout_overdue 14, not_delivered 1,
   progress 6, sequence 5, vector_missing 2), which its known failure line does not name:
   model.missing_vector 6, not_delivered 1, progress 6, sequence 5, vector_missing 2

Coverage
~~~~~~~~

``make coverage`` reports the figure even when a scenario fails, and fails
then too. It merges the coverage of every scenario with
``verilator_coverage`` and counts, with ``tb/coverage_check.py``, the lines of
``rtl/*.v`` and ``rtl/lib/*.v`` that ran at least once. It fails below 90% or
when no RTL file has coverage data. The primitive models and the testbench do
not count.

Four-state check
~~~~~~~~~~~~~~~~

``tb/icarus/xcheck_tb.v`` compiles the design with the ``sim/ecp5`` models in
``iverilog -g2012``, holds the board reset for 1 µs, runs the forwarded clocks
with idle data lanes and ``tx_ready`` high, and from 2 µs after the reset
samples every 10 ns for 4 µs. It fails if ``status``, ``host_irq_n``,
``tx_d0``, ``tx_d1``, ``tx_clk``, an SRAM control output (``ce_n``, ``we_n``,
``oe_n``, ``adv_n``, ``cen_n``) or the output enable of ``qspi_io`` is ever X
or Z, and also if the PLLs have not locked or ``tx_clk[0]`` has not run, so
that a design held in reset cannot pass.

Context initialization
~~~~~~~~~~~~~~~~~~~~~~

An initialization takes 3.5 ms of simulated time, far too long for the
top-level suite, so ``make context-init-test`` runs it in a unit testbench,
``sim/context/context_init_tb.v``, built with Verilator ``--binary --timing``.
The testbench holds the host port and both context controllers, wired as in
the top level, with a QSPI host at 12.5 MHz, the core clock at 93.75 MHz,
``sram_clk`` at 150 MHz and a model of the clock and reset unit, which holds
every request for 16 core cycles, holds every domain on a core request and
gives each bank its own PHY reset. Requests come from ``RESET`` or from the
testbench where a reset must fall within a few cycles of an event. The
testbench acts as flow steering and as every slice.
``sim/context/sram_model.v`` models each bank as a pipelined SRAM of 512K
words with random power-up contents. It takes its pins 100 ps after each
rising edge of the forwarded clock, because the ``ODDRX1F`` models change
their output half at that edge. Read data is valid 3.4 ns (bank A) or 4.2 ns
(bank B) after the edge that follows the read and random from 1.3 or 2.0 ns
after the next one, so the two banks calibrate to different taps.

============================================ ===========================================================================
Step                                         Checks
============================================ ===========================================================================
bring-up                                     both banks calibrate and ``STATUS`` shows them ready
command 3 with ``CONTEXT_DATA`` 0x1234ABCD   ``CONTEXT_STATUS`` 1, ``CONTEXT_PHY_STATUS`` bits 2 and 18 set, ``STATUS``
                                             shows no bank ready
during the fill                              six events are sent to each bank, ``CONTEXT_FLOW`` and ``CONTEXT_DATA``
                                             are written and read back, and a write command is refused
                                             (``CONTEXT_STATUS`` 3)
``CONTEXT_STATUS`` every 250 µs, then back   busy until both banks have ended the initialization, within 1 µs, and
to back from 3.15 ms                         then idle with the refusal kept (2)
SRAM pins                                    each bank writes the fill word to addresses 0x00000 to 0x7FFFE in
                                             consecutive ``sram_clk`` cycles, with no other write before its last
                                             one and no cycle in which both sides drive the bus. ``bank_ready`` and
                                             the initializing status bit of each controller change before its
                                             first fill write and after its last
right after                                  ``IRQ_STATUS`` 0x12, ``CONTEXT_COMMAND`` 1 alone reads the fill word of
                                             the flow written during the fill, command 2 then writes the data
                                             written during the fill, and the six events of each bank leave in
                                             order after the fill with sequence 0 to 5 in the fill word
whole banks                                  every word but the calibration word written exactly once by the fill,
                                             the calibration word not at all, and every word holds the fill word
                                             except those of the events (sequence 6) and of the host write
============================================ ===========================================================================

On commit d33491c it passes. Both banks were ready after 43.2 µs and filled
from 46.8 µs to 3,541.7 µs, 3.495 ms for 524,287 words. The build takes
about 18 s without the compiler cache and the run 13 to 16 s.

The check was seen to fail on a planted fault.
``tests/cases/context_fill_skip_fault.patch`` makes the fill step from address
0x2AAAA to 0x2AAAC. ``make context-init-planted``, which ``make
context-init-test`` also runs, builds the testbench with the patched
``rtl/sram_phy.v`` and passes only when the testbench fails. It reported that
the fill is not one word per cycle and that address 0x2AAAB was written 0
times and still holds its power-up word, in both banks.

Resets during an initialization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the fill above the same run writes the command three more times, each
with its own fill word and with the done interrupt enabled alone, and resets
the design during each fill (the context chapter, Initialization).

=========================================== ==========================================================================
Case                                        Checks
=========================================== ==========================================================================
core reset 4 core cycles after the          no fill write, both banks calibrate again, ``CONTEXT_STATUS`` 0,
acknowledge                                 ``CONTEXT_PHY_STATUS`` without an initialization, no done, and every word
                                            keeps its contents
core reset through ``RESET`` 1.749 ms       the fill writes stop, words written hold the new fill word once and every
after the acknowledge                       other word keeps its contents, status and interrupt as after no command
command again, PHY reset of bank B 4 core   bank B fills once from 0x00000 to 0x7FFFE
cycles after the acknowledge
PHY reset of bank A 1.749 ms after the      bank A calibrates again and starts a new fill at 0x00000, bank B's fill
acknowledge                                 goes on with no gap or restart, ``CONTEXT_STATUS`` busy,
                                            ``CONTEXT_PHY_STATUS`` and ``STATUS`` show bank A alone initializing,
                                            the done interrupt within 5 µs of the last fill write of both banks, and
                                            every word but the calibration word holds the fill word with its check
                                            bits
=========================================== ==========================================================================

On commit ffdf859 it passes. Both banks calibrate again within 39.1 µs of
the first core reset. The second core reset finds both fills at 0x4010A, and
the last write (0x4010C) reaches the pins 12.4 ns after the reset, so
262,413 words of each bank hold the new fill word and 261,874 keep their
earlier contents. The PHY reset cuts bank A's fill at 0x400D5, and bank A
starts again at 0x00000 39.2 µs after its reset, 104 ns after it has
calibrated. Bank B ends 1.75 ms before bank A, and the done interrupt
follows 0.122 µs after bank A's last fill write. Words 0x00000 to 0x400D5 of
bank A are written twice, every other word once. The whole run simulates
11 ms in 46 to 54 s, and ``make context-init-test`` builds and runs the two
planted faults beside it.

``tests/cases/context_replay_init_fault.patch`` makes the replay after a PHY
reset send the fill as a plain write. ``make context-reset-planted`` runs the
PHY reset cases on it and passes only when the testbench reports that bank A
did not start its fill again at address 0. The run also reports the fill word
in the calibration word of both banks and the done interrupt late, because
the early PHY reset of bank B replays its first fill write too. A copy whose
pipeline left the initialization flag out of the core reset, run once by
hand, failed the core reset case (``CONTEXT_PHY_STATUS`` shows an
initialization after the core reset).

The reset cases leave some gaps. A reset near the end of a fill is not run,
because each would take another 3.5 ms, so the window in which a fill word
has reached the pins but not yet been confirmed is not probed at the end.
The command written again after the core resets is the PHY reset case, so
its completion is checked only with a PHY reset inside it. The absence of a
done after the core resets is checked over 20 µs and then by the next case.
The 5 µs from the last fill write to the done interrupt is a limit of the
testbench.

The scenario ``host_context`` was likewise seen to fail on
``tests/cases/context_request_capture_fault.patch``, in which the request
register of the controller follows the host port while it holds a request.
The held write then wrote nothing to its own flow, and ``host_context``
reported 0 SRAM writes for it and the old word (seed 1). The patch was applied
to a copy of ``rtl`` as in Planted faults above.

Results
-------

The ``ci`` figures below are from seed 1, with ``build/tb/obj/Vevent_aggregator
--seed 1 --known tests/cases/known_failures.txt ci``, on the RTL of commit
f839db0, which is the RTL of the release run. Of the 41 ``ci`` scenarios 37
pass and 4 fail, each listed in ``tests/cases/known_failures.txt`` with its
cause. The table gives the failing scenarios and a few that passed for the
first time. No vector of either suite is overtaken, and every timeout seal
meets the ``14 + 4b`` bound except in the listed ``lock_path_storm``.

With the scenarios of commit 4836ac6 the ``ci`` suite has 51 scenarios, of
which 40 pass and 11 fail, each listed (``make test``, seed 1, on the RTL of
that commit, whose only change from f839db0 is the arming of the credit checks
above). The rows of ``timeout_two_ticks``, ``slice_stall_events`` and the
latency corners below are from that run, and the row of
``full_rate_timeouts`` from a run of that scenario alone on the same commit.

With the four-way lock table (commit 0d6ef7c, ``make test``, seed 1), 38 of
the 41 ``ci`` scenarios pass and the 3 that fail are those still listed.
``release_storm_atomic`` passes and has left the list. On commit ad7461c, which
adds ``lock_set_eight``, 39 of 42 pass with the same 3 listed failures. The
``full`` scenarios have not been run on either commit, nor has line coverage
been measured. On commit 2311e09, which sends every seal of a closed lock
table set through its wait list and adds ``lock_starve``, 44 of the 53 ``ci``
scenarios pass and the 9 that fail are those listed. On commit 45d38b7, whose
RTL is that of commit 7e57018 (tables A and B and the stash) and whose
testbench fills the B sets and the stash in ``lock_set_eight`` and
``lock_starve``, 55 of the 64 ``ci`` scenarios pass and the 9 that fail are
those listed (``make test``, seed 1). The lock table rows below that name
commit 45d38b7 come from that run.

======================== ============================================================================================
Scenario                 Outcome
======================== ============================================================================================
capacity_atomic          passes. The second vector of the fill leaves 1,981 ns after its last member behind one older frame (2,038 ns on 012f2fb), because an ingress message that finds its queue idle now skips the block RAM. On commit 45d38b7 with tables A and B and the stash it passes, and the worst of the 2 vectors that the reference model checks leaves 1,949 ns after its last member behind one older frame
lock_path_storm          fails (known). No deadlock: events are accepted and vectors granted between the bursts. On commit 60135c7, 17 timed-out atomic vectors are overtaken and 9 timeout seals are overdue because their lock decisions wait behind hand-overs in slice 0, and 4 parallel count-one vectors leave 2.10 to 2.34 µs after their last member, two behind no older frame (the worst mix of the slice's command budget)
timeout_two_ticks        fails (known). The worst mix is reached in 4 of 6 rounds. The sixteenth seal of a round comes 58 cycles after its deadline against the 48 that the check applies (the two-tick case of the specification), and every vector leaves within 1.047 µs of its deadline less the frames ahead
slice_stall_events       fails (known). Slice 0 leaves events waiting for up to 31 cycles (402 runs of 8 or more), and 6 count-sealed vectors leave 2.058 to 2.204 µs after their last member behind at most one older frame
corner_two_ticks         passes. Reached in 1 of 10 rounds: the vector of destination 0, sealed last 58 cycles after its deadline with b = 14, leaves 1.889 µs after it behind a full frame, and 1.953 µs is the worst of the ten
corner_timeout_readout   fails (known). Reached in 4 of 10 rounds: behind a frame that waited 0.363 µs in the read-out of slice 1, the eighth vector (b = 8) leaves 2.199 to 2.231 µs after its deadline, 7 rounds above 2 µs
slice_case_23            fails (known) on the reference model's 2 µs, at the same 2.231 µs, which is within the specification's 2.34 µs
corner_timeout_spacing   fails (known). Reached in 1 round and met at 1.911 µs, but 6 of the single vectors of slice 0 that set up the spacing leave 2.052 to 2.153 µs after their last member behind one older frame
slice_case_21            passes. Commits one, two and three slots apart: 58, 28 and 23 after an opening and 66, 34 and 14 after a seal with limit 2, and 63, 34 and 17 after an opening with limit 32
slice_case_22            passes. The middle key's sealing event came three slots after its opening in 18 of 120 rounds, and all 240 timeout seals were within 14 cycles of their deadlines
slice_case_24            passes (``make test``, seed 1, commit cd983b3). 12 timeouts met a list head that the last apply opened, and all 600 timeout seals were within 14 cycles of their deadlines. Seeds 2 to 8 reach the case 4 to 9 times (the two scenarios alone on each seed)
slice_case_25            passes (``make test``, seed 1, commit cd983b3). In 10 of 192 rounds an event sealed the list head in the slot after a chained timeout, 8 of them with keys behind it, the longest run of void timeouts was 3, and the latest of 1,600 timeout seals came 36 cycles after its deadline. Seeds 2 to 8 reach the case with keys behind in 3 to 6 rounds. On commit 0b452d8, without the restart, the slice stopped on its fourth void timeout in a row at 1,232.6 µs
corner_atomic_requests   fails (known). Not reached: the longest seal to decision at the lock table is 7 cycles (no request ahead), the worst latency behind a full frame 1.963 µs
corner_atomic_storm      fails (known). Not reached: 0.50 requests per cycle at the lock table in the storm, the longest seal to decision 8 cycles, the worst latency behind a full frame 1.705 µs
corner_count_share       passes with the slot order that gives events position 1 ahead of timeouts (``make test``, seed 1, commit c00f4e9). Slice 0 takes 0.357 of the messages while timeouts seal at one per 3.86 cycles, and the 7 count-sealed vectors of slice 0 behind at most one frame leave within 0.994 µs of their last member. With the slot order before, it failed at 0.380 of the messages, timeouts at one per 2.79 cycles and 2.405 to 3.148 µs
corner_lock_set          passes on commit 45d38b7 with tables A and B and the stash (``make test``, seed 1). All 8 flows of one A set hold their locks at once and no seal joins a wait list in either round. With the single table of four ways 4 of the 8 held at once and the other 4 seals joined the set's wait list (8 joins in two rounds on commit 60135c7, 9 on commit 2311e09). On commit 6996164 (``make test``, seed 1) the reference model holds 8 of its vectors to 2 µs, 1.139 µs at worst, where the rule of four busy flows per set held none
lock_starve              passes on commit 45d38b7 (``make test``, seed 1). 48 fill flows hold every way of A sets 488, 167, 38 and 278 and of B sets 458, 338, 202 and 419 and all 16 stash entries, and the seal of flow 58328 (A set 488, B set 458) is the only one to join the wait list. The waiting vector leaves 9.016 µs after its event, passed by 4 holder vectors against its bound of 8, while the holders seal until 31 µs. With ``tests/cases/lock_closed_park_fault.patch`` applied to a copy of the RTL it fails, passed by 64 vectors and leaving at 84.920 µs. On commit 2311e09 with the single table it passed at 9.080 µs, passed by 4 vectors. On commit 6996164 the reference model holds 24 vectors to 2 µs (8 before) and leaves the waiting vector out through its retry decision
lock_set_eight           passes on commit 45d38b7 (``make test``, seed 1). The 48 fill flows hold every way of their sets and the whole stash with no wait. In the first round 4 seals of A set 77 wait and 4 retries follow, and in all 16 seals wait, 18 retries pass and the lock table takes 90 seals for 72 vectors, 24 of them of the eight flows. With the closed-park fault applied it passes with 12 waits and 12 retries (84 seals), the figures of the previous rule on the single table. On commit 6996164 the reference model holds 32 of the 72 vectors to 2 µs (8 before), 1.005 µs at worst
full_rate_timeouts       passes. 62.510 M messages/s accepted over 210.4 µs with no FIFO or slice drop, the 4,096 keys opened in 68.0 µs and timed out with their deadlines over 68.1 µs. Behind at most one older frame 110 count seals (worst 1.388 µs) and 32 timeout seals (worst 0.833 µs), all other vectors of the run behind two or more
release_storm_atomic     passes on commit 45d38b7 with tables A and B and the stash (``make test``, seed 1), as on commit 0d6ef7c with the four-way table. All 2,048 atomic vectors hold their locks at once, no seal joins a wait list, and the 2,048 releases match in 33.2 µs (33.1 µs on 0d6ef7c)
capacity                 passes. All 4,096 timeout seals are within the bound
capacity_mix             fails (known) on commit 2244319 (``make test``, seed 1). The fill asks each slice for 2,816 rows against its 2,560, and 1,024 events, the ninth member of 1,024 vectors, are dropped as chunk full. All 4,096 vectors are sealed by timeout within the bound (30 cycles at worst) and leave with their other members, and the reference model passes
capacity_mix_spread      passes on commit 2244319 (``make test``, seed 1). The slices are asked 2,433 to 2,519 rows, 9,830 in all, with no drop, and the 4,096 timeout seals are within the bound. Seeds 2 to 8 pass too, with at most 2,526 rows in one slice
full_rate_atomic         passes on commit c84e02f (the scenario alone, seeds 1 and 2, 187 and 170 s). No seal of 102,322 joined a wait list at seed 1 and no event was dropped. On commit 6996164, before the free list fix of the dispatch records, it failed: 62.503 M messages/s accepted with no FIFO drop, atomic flows holding a lock averaged 1,885.0 over the window (1,800 or more for 84.4% of it), at most 2,031 of the 2,048 records were outstanding, none of 99,620 seals joined a wait list, but 90 atomic flows stopped after their first or second vector because the free list handed out live records, so their releases matched no record, 2,457 vectors never left and 18,260 events were dropped as slot full.
crc                      passes. Releases are reported to the model when their link takes them
release_storm            passes. 2,048 releases at the full ingress rate, all matched, no FIFO drop
frame_end_ready          fails (known) on commit 21a898b (seed 1). A fall from 124 to 84 ns before the frame end cuts V0 (11 rounds), but a fall 80 to 52 ns before it leaves V0 whole at the far end and counts it discarded (8 rounds), so its record is retired, V1 starts 0.704 to 0.768 µs after V0's header, before V0's release, and the 8 releases are counted unmatched. The reference model of that commit lets a link drop under a frame pass the lock on and reports none of this. With the RTL and reference model of commit c91105b it passes (the scenario alone, seed 1), with 11 rounds cut and 28 whole and counted sent
frame_end_reset          passes on commits 21a898b and c91105b (seed 1). The resets land from 126 ns before to 26 ns after the frame end. One up to 13 ns before it cuts V0 (29 rounds, 15 of them inside the header) and a later one leaves it whole and counted sent (10 rounds). With the output hold removed by hand in a copy of the RTL of commit 21a898b, so that ``rst_tx`` resets the outputs at once, the reset 12 ns before the frame end cuts V0 but it is counted sent, ``COUNTER[48]`` advances by 2 and ``COUNTER[49]`` by 0, and V1 waits for the watchdog
clock_seen_power_up      fails (known) on commit 21a898b (seed 1). ``INGRESS_STATUS[3]`` reads 0x100000C0 (state 1, bits 6 and 7 set). It passes on commit c91105b, where it reads 0x10000040
clock_seen_stop          fails (known) on commit 21a898b (seed 1). All 5 reads from 1.84 to 14.64 µs into the stop read 0x178CE8C0, bit 7 set, while the read 0.24 µs into it reads it set as required. It passes on commit c91105b, where those reads give 0x178CE840, link 3 reads bit 7 set from 1.16 µs after the clock returns and retrains in 597 µs
======================== ============================================================================================

The ``full`` figures come from ``make test-full TB_JOBS=4`` (seed 1) on the
testbench of commit ee339cb, whose RTL is that of commit ef0a0be and of the
release run. All five scenarios pass, and the whole target took 133 s of wall
time. Every window carried 625,028 or 625,032 messages in 10 ms, no FIFO
dropped a message and no vector was overtaken. Every event was delivered, and
no slice dropped one. The windows end at 11.220 ms of simulated time, so the
traffic runs through the first wrap of ``now_tick``, 2^16 ticks after it
first counted at 2.4 µs (11.187 ms), and the timeout seals and latencies
around the wrap are checked like all others.

================== ============ ==================== =============== ==================
Scenario           Accepted     Events and releases  Vectors at the  Events per vector
                                                     pins
================== ============ ==================== =============== ==================
full_rate          62.503 M/s   52.629 and 9.874 M/s 9.87 M/s        5.33
single_flow        62.503 M/s   54.584 and 7.918 M/s 7.92 M/s        6.89
five_members       62.503 M/s   52.086 and 10.417    10.42 M/s       5.000 in the window
                                M/s
five_members_mixed 62.503 M/s   52.088 and 10.415    10.42 M/s       5.001 in the window
                                M/s
================== ============ ==================== =============== ==================

The table below gives the latency figures of the reference model. The first
column counts the vectors behind at most one older frame that were held to
2 µs, and the second all vectors behind two or more, credit and lock waits
included. The third is the 2 µs line described above, over the count-sealed
and timed-out vectors with credit and no lock, contended ones included.

================== ================== ================== ====================================== ==================
Scenario           At most one frame  Two frames or more Within 2 µs, credit and no lock        Timeout seals
                   ahead, checked     ahead
================== ================== ================== ====================================== ==================
full_rate          21,647, max        77,327, max        97,749 of 98,892 (98.84%), contended   35,190, worst 26
                   1.309 µs           3.346 µs           76,102 of 77,245 (98.52%), worst       cycles after the
                                                         3.346 µs                               deadline
single_flow        25,296, max        54,082, max        77,429 of 79,378 (97.54%), contended   46,016, worst 26
                   1.201 µs           4.568 µs           52,133 of 54,082 (96.40%), worst
                                                         4.568 µs
five_members       15,143, max        89,159, max        102,473 of 103,120 (99.37%),           48, worst 33
                   1.268 µs           3.649 µs           contended 87,330 of 87,977 (99.26%),
                                                         worst 3.649 µs
five_members_mixed 14,080, max        90,105, max        97,730 of 100,419 (97.32%), contended   66, worst 41
                   1.377 µs           6.951 µs           83,650 of 86,339 (96.89%), worst
                                                         4.481 µs
================== ================== ================== ====================================== ==================

Every vector that missed 2 µs with credit and no lock waited behind two or
more older frames of its link, which the specification records as a
contradiction of the requirements (Latency on a contended link). The timeout
seals of the five-member scenarios are the vectors left open at the end,
which the lowered register seals together. In ``five_members_mixed`` the
vectors of the atomic flows of count limit 2 often wait for the lock of the
vector before (228 lock waits against 5 in ``full_rate``). The vectors that
waited for a lock or for credit, which the third column leaves out, give the
6.951 µs of the second.

The backlog of sealed vectors waiting for the pins stays flat on every link
of both five-member scenarios:

================== =============================== ========================= ==========================
Scenario           Window means, links 0 to 3      Peak in any window        Fitted rise over 10 ms
================== =============================== ========================= ==========================
five_members       1.50 to 1.76 vectors            9 on every link           -0.024 to +0.025 vectors
five_members_mixed 1.68 to 2.12 vectors            9 to 12                   -0.118 to +0.047 vectors
================== =============================== ========================= ==========================

``single_member_spacing`` measured the spacing of single-member vectors below.
At least 17 sealed vectors of each link waited at every header, so every link
was saturated.

=========== =========== ============ ============ ============
Egress link Vectors     Mean spacing Closest      Widest
=========== =========== ============ ============ ============
0           414         241.5 ns     192 ns       448 ns
1           417         239.2 ns     192 ns       448 ns
2           422         236.8 ns     192 ns       512 ns
3           425         235.6 ns     192 ns       384 ns
=========== =========== ============ ============ ============

The mean over the four links is 238.3 ns (22.3 core cycles) per vector,
against 160 ns of wire time, so a link carries at most about 4.2 M
single-member vectors/s, two thirds of its wire rate. On commit 012f2fb the
figure was about 337 ns. Frames start on 32 ns word boundaries, and no header
followed the one before closer than one idle word after its frame (192 ns).
The remaining gap was not traced stage by stage. A likely cause is that an
egress link holds ``take`` low from a grant to the last beat of its vector
(``rtl/egress_link.v``), so before its next grant each link waits for the
read-out of its previous vector, whose first beat comes 10 or 11 cycles after
the grant (specification, Sealing), and then for the registered ``take`` and
its next turn. At five members per vector a link needs one vector per 384 ns,
and the five-member scenarios show every link keeping up at that load.

Seeds 2 and 3 (``make test-full TB_JOBS=4 TB_SEED=2`` and ``3``, testbench of
commit ee339cb) pass all five scenarios too. Their 2 µs lines give 97.41 to
99.43%, the fitted backlog rises stay within -0.065 and +0.089 vectors, and
the single-member spacing is 240.1 and 239.2 ns.

Line coverage of the RTL by the ``ci`` suite (``make coverage``, seed 1) was
98.5%, 3,841 of 3,901 lines, on the RTL of commit f839db0. The four-state check (``make xcheck``) shows no
unknown control output after reset. Other seeds are not part of CI. During
development, seeds 2 and 3 showed latency misses in ``capacity_atomic`` and
``egress_overload`` that seed 1 does not show.

``make test-seeds`` on commit 4836ac6 fails. Seed 1 has no unlisted failure,
and seeds 2 to 8 have one to four each: ``capacity_atomic`` on seven seeds,
``corner_two_ticks`` on six (its vector leaves 2.017 to 2.081 µs after its
deadline behind a full frame, or the case is not reached), ``crc`` and
``reset_tx_last_word`` on two, and ``egress_down``, ``back_to_back_key``,
``chained_timeout_deadline`` and ``atomic`` on one.

In the run of commit 0e89a9f (``runs/2026-12-23-release-candidate``), with
the four-way lock table and the new slot order, seed 1 has no unlisted
failure, ``corner_two_ticks`` fails on seeds 2 to 6 (reached and missed on
seeds 2 and 5 at 2.039 and 2.028 µs, not reached on seeds 3, 4 and 6),
``corner_count_share`` does not reach its case on seeds 5 and 6,
``chained_timeout_deadline`` on seed 3 and ``back_to_back_key`` on seed 4
fail as below, and seeds 7 and 8 stopped in bring-up on the lock table's new
checks. With those checks armed after reset (commit 247ea7b), seed 8 has no
unlisted failure and seed 7 fails ``capacity_atomic`` with four count-sealed
vectors from 2.05 µs behind one older frame.

On the RTL of commit 2070952, with the testbench corrections below, seed 1
and seed 8 have no unlisted failure, and the other seeds keep the failures of
this table (``make test-seeds TB_JOBS=5``).

====== ============================================ ============================================
Seed   Unlisted failures before the corrections     Unlisted failures after them
====== ============================================ ============================================
2      corner_two_ticks                             corner_two_ticks
3      corner_two_ticks, chained_timeout_deadline   corner_two_ticks, chained_timeout_deadline
4      corner_two_ticks, back_to_back_key,          corner_two_ticks, back_to_back_key
       capacity_atomic
5      corner_two_ticks, egress_down                corner_two_ticks
6      corner_two_ticks, reset_tx_last_word         corner_two_ticks
7      reset_tx_last_word, capacity_atomic, drift   capacity_atomic, drift
8      crc                                          none
====== ============================================ ============================================

Four checks did not follow the specification and were corrected:

* ``capacity_atomic`` put three of its 64 random atomic flows into one lock
  table set on seeds 4 and 7, so the 16 vectors of one flow were dropped with
  the lock table full, which the specification gives for a set of two locks.
  It now picks at most two flows a set.
* ``crc`` expected ten bad frames in a row to drop link 3, but the link counts
  bad frames in fixed windows of 64 frames, so a window boundary can split
  ten into two parts of seven or less (seed 8). Fifteen in a row always put
  eight into one window.
* ``reset_tx_last_word`` aimed its first reset exactly 64 ns before the frame
  end, and the check asks for one at least that early. The reset lands a few
  nanoseconds after its aim, so the sweep now starts at -80 ns.
* The reference model took the record of a vector whose frame ended within
  1 µs of a link drop as retired at the frame's end, even when the partner
  released the vector, which it can only do for a frame received whole. On
  seed 5 of ``egress_down`` an atomic vector that waited 2.1 µs for its flow's
  lock was then checked against 2 µs. Such a record now lasts until its
  release.

The failures that remain have these causes:

* ``corner_two_ticks`` on seeds 2 and 5 reaches its case, and its vector
  leaves 2.039 µs (seed 2, in 5 of 10 rounds) and 2.028 µs (seed 5) after its
  deadline behind one full frame, sealed 58 cycles after it. This is the
  two-tick case that the specification lists as a known limit (2.15 µs). On
  seeds 3, 4 and 6 the stimulus never opens eight and eight keys with the
  vector of destination 0 sealed last behind the full frame, so the case is
  not reached (worst 1.985 µs).
* ``chained_timeout_deadline`` on seed 3 opens the eight keys of a round in one
  tick in none of its 24 rounds, so its case is not reached.
* ``back_to_back_key`` on seed 4 steers all four keys to slice 1, whose two
  event FIFOs then take turns, so one key commits at best every fourth cycle
  and only 10 commits are back to back. Keys steered to four slices reach 270
  to 347 on seeds 1 to 5, but the planted collision of ``make
  read-collision-test`` is then no longer caught, so the scenario was left
  unchanged.
* ``capacity_atomic`` on seed 7: the second vector of the fill (flow 71b78,
  slice 2) leaves 2.045 µs after its last member, right behind the full frame
  of a vector of slice 0 whose last member came 26 ns later and which was
  sealed 2 cycles later in the same tick. Heads of equal age go to the lower
  slice (dispatch protocol chapter, Oldest-first grant), so that frame starts
  0.893 µs after the reference. The specification's 2 µs figures do not count
  a frame ahead that started later than the vector's own path.
* ``drift`` on seed 7: the head of timeout class 0 in slice 3 (flow 19ec7) is
  sealed 38 cycles after its deadline, 26 after its turn, against 18. A VCD
  of the run shows that the head before it was sealed by an event while a
  timeout chain was in flight, and the timeouts behind it then followed the
  next links past the list head (slots 189, 1866, 2021) and were void for
  seven timeouts in a row, until one entered without a timeout of its class
  in stage 4 and took the list head register. This was a fault of the
  slice's timeout resolution. A chain now restarts from the list head
  register behind a timeout that found no slot (pipeline chapter, Timeout
  sealing), ``slice_case_25`` reproduces the case, and the slice stops on a
  fourth void timeout of a class in a row. ``drift`` passes on seed 7 in
  ``make test-seeds`` of commit b4a1058 (``runs/2026-12-24-room-flags``).

``slice_stall_events`` passes on seeds 2, 3 and 4, and
``corner_atomic_storm`` on seeds 2, 7 and 8.

On commit fc8fde1, whose RTL is that of commit 0e89a9f, four scenarios and
the bring-up were corrected so that their stimulus reaches its case on every
seed. ``make test-seeds TB_JOBS=4`` then leaves three unlisted failures, each
a miss of the design, and ``make test`` keeps 43 passes and the 9 listed
failures on seed 1. None of the corrections changes the stimulus of seed 1.
Seeds 1 to 8 pass 43, 44, 43, 44, 42, 43, 43 and 44 of the 52 scenarios.

====== ============================================ ============================================
Seed   Unlisted failures before the corrections     Unlisted failures after them
====== ============================================ ============================================
2      corner_two_ticks                             corner_two_ticks
3      corner_two_ticks, chained_timeout_deadline   none
4      corner_two_ticks, back_to_back_key           none
5      corner_two_ticks, corner_count_share         corner_two_ticks
6      corner_two_ticks, corner_count_share         none
7      capacity_atomic                              capacity_atomic
8      none                                         none
====== ============================================ ============================================

* ``back_to_back_key`` drew all four keys into slice 1 on seed 4. Four frames
  of eight events then offer one slice 32 events against its 24 command
  slots, so the keys' events mix in its FIFOs and only 9 commits were back to
  back. A key is now drawn again while its slice already holds three, and
  seed 4 gets 252. Seed 1 draws no key again, so ``make
  read-collision-test`` keeps its stimulus.
* ``chained_timeout_deadline``: eight openings fill one tick only when the
  first comes in the tick's first slot and the frames of the eight links
  keep the slice busy, and the random phases of seed 3 never gave that. The
  swept rounds that now follow reach it in the first round on seed 3. A
  local build that ran all 48 swept rounds reached it at 2 to 10 of the 48
  cycles on each of seeds 1 to 8.
* ``corner_count_share``: how long events wait depends on the random bursts
  of the traffic, and on seeds 5 and 6 they waited at most 5 cycles in the
  first window. Seeds 2, 5 and 6 now reach the case in their second round.
  The wait is taken inside the window, where before it was the longest of
  the whole run (9 cycles on seed 2, outside its window).
* ``corner_two_ticks``: the ten rounds keep the send pattern of one
  calibration round, and on seeds 3, 4 and 6 the link frames never let 16
  keys open in the 32 cycles from the start of a tick. The probes find 6, 9
  and 2 send cycles of 48 that do, and the case is reached after 6, 6 and 2
  more rounds, at 1.985, 1.964 and 1.879 µs. On seed 4 the keys opened two
  cycles later than their probe after the drain, and the rounds moved twice
  to a neighbouring send cycle.
* Bring-up waited for the status pins to show the PLLs locked, every link up
  and both banks ready. On seed 10 their random power-up state showed all of
  that at 0 µs, before a reset had reached them, so the scenarios started at
  once and ``bringup`` read ``STATUS`` as ``0x00010F00`` at 9.8 µs. The
  testbench now waits for the pins to leave their power-up state first, and
  seed 10 comes up at 1,199.6 µs and passes ``bringup``. A device starts its
  registers from their initial values, so this was a testbench fault. With
  that wait made to never end (a local change, not kept), ``bringup`` on
  seed 1 fails with ``the status pins never left their power-up state``.

The failures that remain are misses of the design:

* ``corner_two_ticks`` on seeds 2 and 5 reaches its case in 7 and 1 of its
  ten rounds, and the vector leaves 2.039 µs (in 5 rounds) and 2.028 µs after
  its deadline behind one full frame, sealed 58 cycles after it. This is the
  two-tick case that the specification lists as a known limit (2.15 µs). The
  known failures hold one line a scenario for all seeds, so the miss stays an
  unlisted failure of these two seeds.
* ``capacity_atomic`` on seed 7 has one vector above 2 µs of the two that
  the reference model holds to it. A VCD of the run (testbench of commit
  57abb65, same RTL) gives this sequence. The last member of vector 71b78
  (slice 2, destination 0) reaches the pins at 1,719.567 µs, while the fill
  keeps the ingress busy, and is committed and sealed 0.380 µs later (cycle
  161245). Its lock decision reaches slice 2 at 1,720.032 µs, which takes it
  at 1,720.075 µs and queues the vector for destination 0 at 1,720.149 µs in
  tick 10065. Vector 0a48c of slice 0 on the same destination, whose last
  member came 26 ns later, is sealed 2 cycles later, has its decision taken
  in the same cycle and is queued in the same cycle and tick. Link 0 is idle,
  and the arbiter gives the tie of equal ages to the lower slice (dispatch
  protocol chapter, Oldest-first grant). It grants 0a48c at 1,720.235 µs,
  whose full frame of 32 members (1.152 µs) starts at 1,720.460 µs, and 71b78
  follows at 1,721.612 µs, 2.045 µs after its last member. Without that frame
  its header would have left about 0.89 µs after its last member, as that of
  0a48c did. The specification's 2 µs figures do not count a frame ahead that
  started after the vector's own path. No other vector of the run misses
  2 µs on this commit.

On commit 5381fd3, whose RTL is that of commit 7eea2c5, the two failures of
other seeds that had not been traced were followed through the scoreboard's
stage print and a VCD of each run. Cycles are counted at the dispatch
arbiter's ports, where a full vector that finds its slice's read-out free has
its first beat 13 cycles after ``grant_take``.

* ``weighted_short_frames`` on seed 2 has two full vectors of link 2 (flow
  88271 of slice 0 and flow cb296 of slice 3) that leave 2.009 and 2.014 µs
  after their last member behind one older frame. In both cases the frame
  ahead is a full vector of destination 8 in slice 2 that joined its queue in
  the same tick as the vector (ticks 7700 and 7752) and wins the tie on its
  lower destination, two cycles before the first vector and two cycles after
  the second. That frame then meets two of the cases that the specification
  lists (Sealing). Slice 2 granted a full vector of destination 7 on link 1
  five cycles before link 2's turn, so the turn is held for 4 cycles, and the
  frame's read-out waits behind that vector's, 23 cycles from its grant to its
  first beat. Link 2 is idle meanwhile. The frame's header leaves 0.857 and
  0.862 µs after the vector's last member, and the vector follows 1.152 µs
  later. Without the hold and the read-out wait (14 cycles, 149 ns) the two
  vectors would leave at about 1.86 µs. The destinations have credit, the
  flows are parallel and the last members commit within 0.40 µs of the pins, so
  the stimulus keeps every precondition of the bound. The miss is the
  spacing case and the read-out case of the specification, not a fault, and
  stays an unlisted failure of seed 2, because the known failures hold seed 1.
* ``readout_contention`` on seed 10 had one vector at 2.007 µs behind no
  frame. Its last member was committed 1.121 µs after the pins, the vector was
  popped at 1.537 µs and its first read-out beat, 34 cycles after the pop and
  behind the three other vectors of its slice, came at 1.899 µs. The read-out
  wait is within the 0.58 µs that the specification counts (Latency). The
  commit wait is the excess. The scenario sent the 32 members of four vectors
  of slice 0 on all eight links at once, 62.5 M events/s into one slice
  against its 46.9 M commands/s, so on seeds 1 to 3 and 10 the last members
  committed 1.05 to 1.12 µs after the pins with about 30 events ahead, where
  the count-seal bound allows 15 while no other source waits (Sealing). The
  stimulus broke a precondition of the bound, and seeds 1 to 3 had passed at
  1.932 to 1.963 µs. From commit 834ad22 slice 0 commits the first 31 members
  of each vector before the four last members are sent together, and the 2 µs
  check is unchanged. On seeds 1 to 10 the last members commit within 12
  cycles of each other and 0.383 to 0.437 µs after the pins, a pop waits 32 to
  34 cycles for its first beat in every round, and the worst latency is 1.216
  to 1.299 µs. Both new checks were seen to fail on seed 1 with the commit
  wait cut to 1 µs and the read-out wait raised to 35 cycles, a local change
  that was not kept.

``make test`` on commit 834ad22 (seed 1) gives 53 passes and the 9 listed
failures, with ``readout_contention`` at 1.242 µs. ``make test-seeds
TB_JOBS=4`` on the same commit leaves the unlisted failures of commit a521ff0:
``corner_two_ticks`` on seeds 2 and 5, ``weighted_short_frames`` on seed 2 as
above, ``weighted_link_down_atomic`` on seeds 3 and 5 and ``capacity_atomic``
on seed 7. Seeds 1, 4, 6 and 8 have none.

Two more scenarios were then corrected so that they reach their case on every
seed, without a change to any check or to the stimulus of a seed that already
reached it:

* ``timeout_two_ticks`` missed the worst mix on seeds 3 and 5, whose rounds
  opened 5 to 8 keys in the first tick. Whether sixteen keys open eight in
  one tick and eight in the next depends on where the frames of the eight
  ingress links fall against the tick, a pattern that repeats every 48 core
  cycles, and the six phases of the rounds missed every good offset on those
  seeds. The probes of the 48 offsets that now follow found 9 good offsets on
  seed 3 and 1 on seed 5, and both seeds reach the worst mix in their seventh
  round. On seeds 1 to 8 the scenario fails only with the listed
  ``seal_overdue`` (10 to 14 seals, the latest 58 cycles after the deadline
  against 48), and every vector leaves within 0.993 to 1.015 µs of its
  deadline less the frames ahead. With one good offset on seed 5, a little
  more drift could leave the probes without one.
* ``word_counter_lag`` missed a lacking read of a strict destination's counter
  on seeds 5 (``COUNTER[124]``), 6 (112, 116 and 120) and 8 (116). A strict
  destination gets one vector in four on its link, so its counter has words
  pending in only about one core cycle in fifteen, and its 27 or 28 reads in
  400 µs can all miss them. The extra rounds of traffic took one round on
  seeds 5 and 8 and two on seed 6 (278, 334 and 280 reads in traffic). On
  seeds 1 to 8 the largest lag was 29 to 36 words against 72, no read lacked
  more than one frame, at most 41 words of a link waited in the arbiter, and
  every link's words were pulsed within 45 cycles of its last pop against 78.
  A run takes 7 to 16 s, and about 21 s if all eight rounds run.

Each new loop was seen to fail once with its condition forced, in builds that
were not kept: ``timeout_two_ticks`` on seed 3 then failed ``case_not_reached``
again, and ``word_counter_lag`` on seed 5 failed it for ``COUNTER[124]``.
``make test-seeds TB_JOBS=8`` on commit b5d0033 leaves seeds 1, 3, 5 and 6
clean. The unlisted failures left are ``weighted_short_frames`` on seed 2 and
``capacity_atomic`` on seed 7, as above, and listed scenarios that pass fail
seeds 2, 4, 7 and 8 (``corner_atomic_storm`` on 2, 7 and 8,
``slice_stall_events`` on 2 and 4).

The latency corners aim the frame of link 0 at its grant, not at its header,
because the header also carries the read-out wait that the case adds. A last
member that is sent while the seal stream still fills its ingress link leaves
after the stream, so a round that misses the placement moves the member to the
next ingress link, as the table of latency corners gives. At seed 1 the
read-out corner and ``slice_case_23`` reach their case in 7 rounds, behind a
frame that waited 0.363 µs, and leave 2.167 to 2.199 µs after the deadline.
The spacing corner reaches its case and meets it (1.783 µs at worst), while 8
of the single vectors that set it up leave 2.018 to 2.117 µs after their last
member (``make test``, commit b70ec04). The spacing corner counts a round only
when the vector is granted 8 cycles after a grant of its slice. Most rounds
give 10 cycles, which by the arbiter's turn order can also be a turn held by
the spacing, so the criterion may be narrower than the case that the
specification lists. The outcome on seeds 2 to 8 is in the run record of
``make test-seeds``.

``slice_stall_events`` checks that a message dropped at a full ingress FIFO
is counted exactly once in its link's ``COUNTER`` 6i+4 before the reference
model takes it as lost. The specification lets the design drop a message at a
full elastic FIFO and count it (Overload). At seed 1 no message is dropped.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

The last run, in ``make full`` on a clean checkout of commit f839db0,
passed in 509 s: 152 vectors and 624 events matched the RTL run at the pins
to the picosecond and 18 host counters were read and checked there. On commit
46bc5fa it passed in 775 s with the same counts. The run before that, on commit e0a7a8e (RTL of 012f2fb, netlist
flattened before mapping), passed in 1,402 s with 160 vectors. The first run
that gave a result is described below.

``make netlist-smoke`` was run on commit fccc39c, whose testbench is that of
commit 273fff6, with ``build/tb/netlist`` removed first and the netlist that
Yosys synthesized from the unchanged RTL of commit 54e69ad. It took 677 s and
ended with status 0, because ``smoke`` fails as the listed known failure:

========================== =========== ================================================
Stage                      Time        Result
========================== =========== ================================================
synthesis                  0 s         up to date (10.3 min when it ran)
RTL testbench build        0 s         up to date
RTL ``smoke`` run          27 s        pin record of 158 vectors and 12 failures
Verilator                  6.5 min     654 C++ files, 624 MB in ``build/tb/netlist``
C++ build                  56 s        six jobs, ``ccache`` hits from the build before
bring-up on the netlist    184 s       ready at 1,199.4 µs of simulated time
``smoke`` on the netlist   20.2 s      FAIL (known)
========================== =========== ================================================

The build before, without ``ccache`` hits, took 4.2 min for the C++ and gave
a binary of the same size (20.9 MB). An earlier run on commit 273fff6, with
the netlist model up to date, took 857 s, most of it a rebuild of the RTL
testbench with two jobs, and gave the same result.

On the netlist 624 events were sent and delivered in 158 vectors (78 sealed by
count, 80 by timeout), with a mean latency from the last member to the header
of 0.959 µs and a maximum of 1.836 µs. The 18 host counters advanced exactly
as the pins show, the context words and sequence runs of all eight flows were
right, and every one of the 158 vectors matched the RTL run to the picosecond.
The netlist run therefore reports the 12 failures of the RTL run, which are
timeout seals overdue by up to 22 cycles after their turn in the slice, the
fault given for ``smoke`` in ``tests/cases/known_failures.txt``.

The first run, with the target of commit 1c76541, had no pin record. It
reported the counters and contexts as right and failed because the reference
model cannot run on the netlist.

The new checks were each seen to fail once on a bad input:

============================================================== ======================================================
Bad input                                                      Result
============================================================== ======================================================
pin record with one handle changed                             ``vector 3 differs from the RTL run``, with both lines
pin record without its last line                               the record is reported incomplete
no pin record on ``--netlist``                                 reference model and port reset assertions cannot run
egress statistics bits of links 0 and 3, and 1 and 2, swapped  ``COUNTER[48]``, ``[51]``, ``[54]`` and ``[57]`` differ
                                                               from the pins by one in both builds, while the check
                                                               against ``stat_increment`` passes
============================================================== ======================================================

The bits were swapped in ``rtl/event_aggregator.v`` of a copy of the tree,
which is not kept. The pin records were given to the RTL build with
``--netlist``, which sees the pins only, as the netlist run does.
