Verification
============

The top-level testbench runs the real ``event_aggregator`` in Verilator and
talks to it only through its pins, as the board would. Link partners drive the
ingress lanes bit by bit, far-end receivers sample the egress lanes, two SRAM
models answer the context PHYs and a QSPI host reaches the registers. A
scoreboard checks every vector that leaves, and the reference model (see the
chapter on the reference model) checks membership, order, locks, timeouts and
latency from the commit points that the slices trace. A short Icarus run checks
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
FIFO writes of each ingress link (``is_event``, ``is_release``), and the event
handshake of each slice (``event_valid``, ``event_ready``). Top-level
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
BB, IB, OB   buffers, ``BB`` drives its pad while ``T`` is low
``$_TBUF_``  Yosys tristate buffer, drives ``Y`` with ``A`` while ``E`` is high, for the netlist run
DP16KD       1,024 words of 18 bits, port widths 1 to 36 as Yosys maps them, with byte enables on the low address bits
============ =====================================================================================

``DP16KD`` is needed only to simulate the synthesized netlist, because Yosys
ships it as a black box. It was checked against memories of 512 × 36 with a
separate read port, 1,024 × 18 with byte enables, 2,048 × 9 and 4,096 × 4,
each synthesized by ``synth_ecp5`` and compared with the RTL memory over 600
random accesses in Icarus.

The delay of a ``DELAYF`` is applied by the link partner, because a
cycle-based model has no time between edges. At every edge of ``rx_clk`` the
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
holds it low.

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

From the trace outputs it also checks that the sequence numbers of each
(flow, destination) rise in trace order and that each flow's sequence numbers
form one run. At the end of a scenario it checks every defined flow's context
word in the SRAM model: good check bits, unchanged class and limits, and a
sequence advanced once per traced event. It fails when a word is left as an
undriven write stored it, or when a write and a read of the bus were in
conflict. Because an event in flight at a core reset can advance its flow's
sequence without reaching a slice, the scoreboard and the reference model
take every context again from the SRAM model when a core reset ends.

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

Scenarios
---------

All scenarios except those marked run from a shared start: the runner brings
the design up once (board reset, PLL lock, SRAM calibration, training of all
eight links), then forks one process per scenario from that state. A scenario
passes when neither the scoreboard, the end checks nor the reference model
report an error. Register reads go through the QSPI host.

=============== ========================================================================================================
Scenario        Stimulus and checks
=============== ========================================================================================================
bringup         Core clock measured at 93.75 MHz, ``ID``, ``VERSION`` and ``STATUS`` registers, a register written and read back, idle words on every egress link, no undriven SRAM write or bus conflict
smoke           8 parallel and ordered flows on all links for 20 µs, count limits 4 and 8. Every event delivered, at least 20 count seals, ingress event, granted vector and count seal occurrences equal to what the pins show, 18 host counters advanced by what the pins show and by their occurrences, one release per vector
seals           Byte seals (300-byte events against 1 KiB seal at the fourth member), a timeout seal after 59 ticks, a count limit of one, and a timeout register lowered in mid-traffic that seals an open vector at once
atomic          6 atomic flows (one on two destinations) and 4 parallel flows, with the worker delay changed every 2 µs between 100 and 1300 ns, and a hot atomic flow of count limit 2 that seals about once per release round trip. At least 5 seals must reach the lock table within 8 cycles of a release of the same flow
releases        Watchdog set to 60 ticks, one release in ten dropped, one duplicated and one late by 15 µs. Outstanding records all return to zero, unmatched releases and watchdog retirements are counted
stall           Releases held back for 45 µs while 25 vectors of destination 5 seal at 4 M events/s: it sends exactly 16 vectors (its credit) and shows 16 outstanding, destination 12 is not held up, everything drains after the releases
crc             3 isolated bad CRCs on link 3 are counted without a link drop, then 10 in a row drop the link once, it retrains and carries traffic
lost_clock      The forwarded clock of link 6 stops for 10 µs in mid-traffic, the link drops once and retrains after the clock returns, and no event of the other links is lost
egress_down     ``tx_ready`` of egress link 2 low for 20 µs with atomic vectors, each flow also on a healthy link, queued and parked behind releases delayed by 3 µs. Flushes signalled, every event for the other links delivered, the link comes back
reset_rx        Reset of ingress link 5 alone through the ``RESET`` register in mid-traffic: the other links stay up, link 5 retrains and counts one drop. The event frame on the pins in the first ``rx_clk`` cycle after the reset ends is never taken
reset_tx        Reset of the left transmit side alone: the right side stays up, links 0 and 1 come back, every event for the right side delivered. A burst of 64 single-member vectors of link 0 keeps heads waiting in the first core cycle after the reset ends. While the link trains they are dropped and counted as queued vectors flushed, no grant with a record goes to the link before it is up, and no destination of link 0 keeps a record after the drain
reset_sram      Reset of SRAM PHY A alone with releases flowing: bank B stays ready, bank A calibrates again, every event of bank A that no slice committed is signalled as a not-ready drop. Events sent as the reset ends are dropped and counted, and the first SRAM request after it is to the calibration word ``0x7FFFF``
reset_core      Core reset in mid-traffic at half load with every release held back, then a QSPI write selected in the first core cycle after the reset ends and read back, registers and counters at their reset values, no SRAM word corrupted, the design comes up again and carries traffic. The releases held across the reset are sent while new vectors are outstanding and must all be counted unmatched
host_context    Context words written and read back through ``CONTEXT_FLOW``, ``CONTEXT_DATA`` and ``CONTEXT_COMMAND`` in both banks, each access seen exactly once at the SRAM pins with the written word and check bits, ``CONTEXT_STATUS``, the done interrupt, a reserved flow that reads zero with no SRAM access, a refused command 0, events coalesced under the written contexts, and a write requested while bank A calibrates after a PHY reset, busy until the bank is back and then written once
drift           Offsets of ±200 ppm with a drift of 150 ppm over 10 to 31 µs periods on every link, beside the skew of up to ±400 ps per pair and clock insertion delay of the shared start, 60 µs of traffic without link drops or CRC errors
=============== ========================================================================================================

The scenarios below cover the rows of the design review. They are in the
``ci`` suite too.

==================== ===================================================================================================
Scenario             Stimulus and checks
==================== ===================================================================================================
credit_burst         8 full vectors of destination 0 wait with a credit limit of 0, the limit is raised to 8, and a count seal of destination 1 follows 1 µs later. Every vector of link 0 leaves within one full frame (1.15 µs) of its grant, and the destination 1 vector within 0.85 µs plus one full frame for itself and one for each older destination 0 vector that left while it waited
readout_contention   5 rounds of 4 full vectors of one slice, one per egress link, sealed within a few cycles. Each is granted from that slice and leaves within 2 µs of its last member
release_lost         The release of an atomic vector is dropped with the watchdog at 120 ticks. One record stays outstanding, the retirement falls in the reference model's watchdog window, the next vector of the flow leaves no earlier than the watchdog time less 1.3 µs and no later than the specification's retirement bound (16,450 cycles) more, exactly one watchdog retirement, no unmatched release and no release for a flow without a lock
release_duplicate    The release of atomic vector 1 comes twice and that of vector 2 after 5 µs. Vector 3 leaves after the release of vector 2, 3 releases match and 1 does not. With releases then held, a credit limit of 2 lets exactly 2 vectors out
release_late         One release is held past the watchdog (60 ticks) and sent when its record serves a newer vector of the same flow and destination. It is counted unmatched, the newer vector keeps its record, and every other release matches
egress_down_atomic   Atomic flows on the destinations of link 2 and on healthy ones, link 2 failed right after a grant for 15 µs, then the run goes on past the watchdog (60 ticks). At least one granted vector is flushed, the watchdog retires nothing, and every flow delivers after the link is back
egress_down_parked   Atomic vector 1 holds the lock on link 0 for 12 µs while vector 2 (link 2) and vector 3 (link 0) park. Link 2 fails before the release. Vector 2 is flushed when it gets the lock, and vector 3 leaves before link 2 comes back
seal_release_offsets Two hot atomic flows of count limit 1 whose next event follows each release by a varied time, until seals and releases of one flow have reached the lock table at every offset from -8 to +8 cycles
back_to_back_key     100 frame times in which all 8 links send an event of the same key, count limits 3 and 5. At least 20 commits of one key in neighbouring cycles, 5 of them right after a count seal
timeouts             A slow flow beside hot flows of its timeout class (120 ticks) times out, a register lowered to 30 ticks seals an older vector at once, one raised to 300 ticks keeps a vector open, and lowering it back seals that vector
capacity             256 flows on all 16 destinations, 8 events per key, so 4,096 vectors hold 32,768 handles. No resource drop, then a timeout of 3,600 ticks seals every vector in opening order. All 4,096 timeout seals are checked against the sealing rate and bound, and all vectors are delivered
capacity_atomic      The same with 64 atomic flows and 31 events per key, 1,024 vectors holding 31,744 handles
stalled_destination  The workers of destination 5 hold every release and its cap is 8 slots and 64 handles per slice. It sends its 16 credits, drops only at its caps, every other destination delivers everything, and it drains when the releases come
egress_overload      Two thirds of the events at full load go to the destinations of link 0, every cap at 16 slots and 128 handles per slice. Link 0 runs at 0.9 Gb/s or more, only its destinations drop events and only at their caps
reset_planted        One planted transfer per port during a reset of ingress link 5, the left transmit side, SRAM PHY A and the core. Each port's reset assertion reports it exactly once
reset_tx_last_word   A 32-member vector of destination 1 is sent 26 times, and the left transmit side is reset through the host port each time at another point from 64 ns before to 36 ns after the end of its CRC word. A frame cut at the pins must be counted as a flushed granted vector and leave no outstanding record, a frame that arrived whole must not be counted as flushed, and the resets must cover at least six core cycles around the last word and leave both cut and whole frames
lookup_set_full      Nine keys of slice 2 share one set in each lookup table, found by search with ``slice_of`` and the set functions. The first eight fill the four ways of both sets, the ninth is dropped with drop code 3 and counted once on counter ``70+8s+2`` (lookup buckets full). After the eight vectors seal, the ninth key opens a vector and every other event is delivered
==================== ===================================================================================================

Some rows of the design review name a scenario by another name. The row of
``drift_skew`` is covered by ``drift``, whose links keep the per-pair skew and
insertion delay drawn for the shared start.

The scenarios below load every outstanding record and the lock table. All
three are in the ``ci`` suite.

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
release_storm_atomic       The same with atomic flows, at most four in one lock table set. Every atomic vector that
                           left must have exactly one lock release taken by the lock table, so that no lock is held
                           at the end, and no release may find its flow without a lock
lock_flow_zero_after_reset A core reset through ``RESET``, then as the first traffic atomic flows ``0x00000`` and
                           ``0x00201`` (lock table set 0) and ``0x00001`` and ``0x00200`` (set 1), one in each slice
                           so that the first seal of every slice is theirs, and four other atomic flows. In two rounds
                           of one vector per flow, the second after the releases of the first, every seal must get
                           its lock decision within 16 cycles and every vector must leave within 2 µs of its member.
                           In a third round two vectors of each flow are sent back to back, so the second parks and
                           takes the lock from the release of the first. Every vector must leave, with one matched
                           release, one seal, one decision and one lock release per vector, and no unmatched release,
                           release for a flow without a lock or lock table full drop. With
                           ``tests/cases/lock_table_clear_fault.patch``, which clears every way to state 0, a list
                           of tag 0 parked behind vector 0, ``make lock-test`` fails at once (seed 1). The
                           patch was redrawn for the seven-stage lock table, and this scenario has not yet been
                           run with it
========================== =========================================================================================

Slice scenarios
~~~~~~~~~~~~~~~

The scenarios below load one slice at the limits of its command slot, where lock
decisions, grants, timeouts and events compete. Most of them use a release
storm. It defines 48 atomic flows of count limit 1 whose keys lie in slice 0,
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
                         links at once and a ninth key 1 to 5 ticks later, with no other traffic. Every vector is
                         sealed by timeout and held to its deadline as above. At least one round must open its eight
                         keys in one tick
timeout_two_ticks        A release storm of 6 vectors per flow. Three rounds of 16 keys of slice 0 on destinations 0
                         to 3 in timeout class 2 (30 ticks), eight opened in one tick and eight in the next, whose
                         first deadlines fall 20 to 50 cycles after a burst. Every vector is held to its deadline as
                         above and leaves within 1.94 µs of it plus the frames that went ahead of it on its link. In
                         one round at least half of the two-cycle slots from the first deadline to the last seal
                         must carry a lock decision to slice 0
count_seal_storm         A release storm of 7 vectors per flow, and one parallel flow of count limit 32 in slice 0
                         that sends 32 events back to back on ingress link 0, which the workers keep free of
                         releases. In each of six rounds the 32nd member reaches the slice at another point of a
                         burst. Every vector of the flow is sealed by count and leaves within 2 µs of its last
                         member, and at least one seal must follow 16 or more lock decisions to slice 0 within 40
                         cycles
slice_stall_events       A release storm of 6 vectors per flow, events at 0.9 of every link on 24 keys of slice 0
                         and 8 keys of other slices, and 64 vectors of slice 0 over the four timeout classes (30
                         ticks) that reach their deadlines in bursts 1 and 2. Slice 0 must leave an event waiting
                         for 8 cycles or more at least once. Every event accepted into an ingress FIFO is traced by
                         a slice or dropped by a bank, the slice drop counters equal the traced drops, no more
                         events are lost than the ingress FIFOs counted, and the scoreboard sees no handle twice
dest_cap_churn           Destination 5 in slice 1 with caps of 8 slots and 28 handles and 24 flows of count limit
                         4, then 16 slots and 40 handles and 24 flows of count limit 3, each for 60 µs at 0.8 of
                         every link, so that read-outs free slots and handles while new vectors of the destination
                         open. The open vectors are then completed by count. The counted cap drops equal the traced
                         ones, no record is left, and afterwards 16 vectors and 40 handles are taken without a drop
                         and one more of each is dropped exactly once
======================== ===========================================================================================

Planted faults
~~~~~~~~~~~~~~

Each check of the slice scenarios was seen to fail on RTL with a fault planted
in the slice. The faults are kept as patches of ``rtl/aggregator_slice.v`` in
``tests/cases``. To repeat a run, copy ``rtl`` to a folder under ``build``,
apply a patch there with ``patch -p1``, build with ``make tb
TB_BUILD=build/plant TB_RTL="<the copied rtl/*.v and rtl/lib/*.v>"`` and run
the scenario with ``build/plant/obj/Vevent_aggregator --seed 1``. The results
below are from seed 1.

======================== ======================================================== ==================================================
Patch                    Fault                                                    Result
======================== ======================================================== ==================================================
``slice_faults_a.patch`` In the cycle after a timeout is applied, the new head of ``chained_timeout_deadline`` fails, 13 of 216
                         its class is compared with the tick of the head just     vectors sealed before their deadlines
                         sealed
``slice_faults_a.patch`` After 8 cycles of waiting, an event is acknowledged in   ``slice_stall_events`` fails, 5,687 events
                         a cycle that takes a lock decision, and lost             accepted and 5,684 traced, 3 lost uncounted
``slice_faults_a.patch`` A read-out release of a destination is lost when an      ``dest_cap_churn`` fails, after the drain 5 of
                         opening of the same destination is counted in the same   16 openings dropped at the slot cap
                         cycle
``slice_faults_b.patch`` The slice admits no command while a lock request waits   ``lock_path_storm`` fails, 11 messages dropped at
                         (up to 9 may wait in the RTL)                            full ingress FIFOs
``slice_faults_c.patch`` The slice takes no event for 96 cycles after a lock      ``count_seal_storm`` fails, count-sealed vectors
                         decision                                                 leave up to 5.74 µs after their last members
======================== ======================================================== ==================================================

The three faults of ``slice_faults_a.patch`` act on different scenarios. The
lost release showed only once light loads were added to ``dest_cap_churn``,
because at its caps a destination opens a vector only after a read-out, never
beside one. Note that no planted fault brought the lock path of this RTL to a
lasting deadlock. With at most 3 lock requests waiting ``lock_path_storm``
passed its own checks, and with none it backed the ingress up for a while.
The RTL's slice takes a lock decision ahead of every other command in every
cycle, so its lock requests do not pile up the way they do in a slice that
takes one command per two cycles. The fault of ``slice_faults_c.patch`` also
fails ``lock_path_storm``, because starved events overflow the ingress FIFOs.

Full-rate runs
~~~~~~~~~~~~~~

The ``full`` suite runs outside CI.

``full_rate`` sends on all eight links at 7.8125 M frames/s each with the
partners at +50 ppm, so the offered rate is at least 62.5 M messages/s, events
and releases together (releases go first, events fill every other frame). It
uses 96 flows of count limit 6 (48 per context bank, one in eight atomic, the
rest parallel and ordered) spread evenly over the 16 destinations, 6 per
destination and 24 per egress link, so each egress link carries a quarter of
the egress traffic. The run reports the frame and message rates at the pins,
the rates the ingress counters accepted, the vector rate at the egress pins,
the share of egress bits per link and the reference model's latency
histograms, uncontended and contended apart. It fails if fewer than 62.5 M
messages/s leave the partners, if the design accepts a different number, if a
FIFO drops a message or if an egress link carries more than a third of the
egress bits.

``single_flow`` sends one ordered flow of count limit 16 at the full rate of
ingress link 0 to destination 6, the only destination of egress link 1 in use,
beside 72 flows at full rate on links 1 to 7 to the destinations of egress
links 0, 2 and 3.

Planned scenarios for weighted dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scenarios below are planned for the second release and have not been
written or run. The runner does not know their names yet. In each of them the
reference model keeps the pointer, deficits and guard count of every link in
weighted mode and names the winner of every grant from its snapshot (the
chapter Dispatch protocol, section Weighted dispatch), and it reports every
grant that differs as an error. Its other checks are those of release 1.0.

============================= ===== ====================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Scenario                      Suite Stimulus and checks
============================= ===== ====================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
weighted_share                full  Link 0 in weighted mode with destinations 0 to 3 at weights 1, 2, 4 and 8, every destination saturating with credit 16. First 10,000 frames of 1 to 32 members drawn per vector, then 2,000 frames of 32 members. In each phase every destination's share of the link's words is within 5% of ``w / 15`` (a relative error), the per-class grant and word counters of link 0 match the pins, and no grant differs from the model
strict_beside_weighted        ci    Link 1 with destination 4 strict-priority and 5 to 7 weighted at weights 1, 2 and 4, the weighted ones saturating. With destination 4 at a third of the link, each of its vectors with no older strict-priority head is checked against 2 µs, or 3.03 µs when a guard turn was due at its turn (3.12 µs for an atomic vector). With destination 4 saturating too, at most ``N`` strict grants come between two weighted grants, and each weighted vector is checked against the specification's ``Tw`` for the weights, ``N`` and frame lengths of the run, with every frame counted at ``max(t (n + 4), L)``. Its wait is measured from the cycle in which the model sees it become the oldest eligible head of its destination, not from its seal
atomic_behind_strict          ci    Destination 0 strict-priority saturates link 0. Vector 1 of an atomic flow waits for weighted destination 1 while vector 2 of the flow parks for destination 8 on idle link 2. Vector 1 leaves within ``Tw`` (with ``L`` as in ``strict_beside_weighted``) of the cycle in which it becomes the oldest eligible head of destination 1, vector 2 only after the release of vector 1, and the model checks order and exclusivity
weighted_short_frames         ci    Link 3 with destination 12 strict-priority and 13 to 15 weighted at weights 1, 2 and 4. First the weighted destinations send 1-member frames only, with link 3 alone and then with full vectors of the same slices read out to links 0 to 2. Behind every 1-member frame the next grant of link 3 comes within 28 cycles while no read-out waits and within ``L`` (84 cycles) in all, and each weighted vector meets ``Tw`` as in ``strict_beside_weighted``. Then 32-member strict grants alternate with 1-member weighted grants. Every charge equals ``pop_count + 4`` of its own weighted grant, no strict pop is charged, and no grant differs from the model
weighted_link_down_atomic     ci    Link 2 in weighted mode with atomic vectors queued for its destinations and parked behind them, and flows of the same locks on other links. Link 2 fails for 15 µs. The flush grants follow the oldest-first rule with no overtaken vector, the pointer, deficits and guard count of link 2 do not change during the outage except for at most one charge, that of the last weighted grant before the link went down, made at its pop, each lock is passed on exactly once, and after the link is back every grant matches the model
dispatch_register_churn       ci    Weighted traffic on all links while the mode, strict bits, weights and guards are written at random times, among them at every offset from -14 to +2 cycles around a grant of the written link, which includes the snapshot boundary at -10 and -11. Every grant matches the model with the snapshot rule of the writes, no vector is dropped, repeated or reordered, and a written 0 reads back as 1
deficit_credit_loss           ci    Destination 8 at weight 255 holds the pointer of link 2 with a deficit above 8,000 words when its credit limit is written 0, while destinations 9 and 10 send. It gives up the deficit at the next grant to another destination. When its limit is restored it sends at most ``255 x 36 + 35`` words before the round moves on
``ci`` and ``full`` unchanged both  The release 1.0 suites with every link in oldest-first mode, the reset state. The same scenarios pass and fail as on release 1.0, counters 110+4j+1 and +3 of every link match the grants with a record and their words at the pins, and counters +0 and +2 stay at zero
full_rate_weighted            full  ``full_rate`` with every link in weighted mode, destination ``4j`` strict-priority and the others at weights 1, 2 and 4. The rates of ``full_rate`` are met, no grant differs from the model, and strict-priority and weighted latencies are reported apart
single_flow_weighted          full  ``single_flow`` with the same settings. The single flow's destination 6 is weighted
============================= ===== ====================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

``make statistics-test`` is to run with the 126 counters of the second release
and 8-bit low counts, and to fail with 7-bit low counts. The message protocol
model needs no change, because it already lets any eligible head be granted,
which includes every weighted and strict-priority choice. It does not check
the weights or the guard, which the scenarios above do. The snapshot, charge
and hold pipeline has its own model (chapter Dispatch protocol, section
Weighted pipeline model).

Running
-------

======================================= =========================================================================
Command                                 Action
======================================= =========================================================================
``make tb``                             builds ``build/tb/obj/Vevent_aggregator`` with Verilator
``make test``                           runs the ``ci`` suite with the known failures
``make test-full``                      runs the ``full`` suite with the known failures
``make coverage``                       builds with ``--coverage-line``, runs the ``ci`` suite and checks the RTL line coverage
``make xcheck``                         runs the four-state check in Icarus
``make tb-netlist-smoke``               runs the smoke scenario on the RTL, then on the synthesized netlist, and matches their pins
======================================= =========================================================================

The targets are in ``mk/tb.mk``, which the top-level ``Makefile`` includes.
Building the testbench takes about five minutes, and the ``ci`` suite about
2 min 5 s after that. The netlist run uses the Yosys cell models (``LUT4``,
``TRELLIS_FF``, ``TRELLIS_IO`` and the others of ``common_sim.vh``) with the
models of ``sim/ecp5`` except ``BB``, ``IB`` and ``OB``. Synthesis leaves the
buffers of the ``inout`` ports as ``$_TBUF_`` cells, which nextpnr folds into
the I/O, so ``sim/ecp5/TBUF.v`` models that cell for the netlist run.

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

Known failures
~~~~~~~~~~~~~~

A scenario that fails against the RTL stays in its suite. If the fault cannot
be fixed in the testbench, the scenario is listed in
``tests/cases/known_failures.txt`` with a one-sentence reason, one scenario a
line, its name first. Lines starting with ``#`` and blank lines are ignored.
``make test``, ``make test-full`` and ``make coverage`` pass the list to the
runner with ``--known``.

A listed scenario that fails is reported as ``FAIL (known)``. The run ends
with the lines ``N passed, M failed``, where ``M`` counts every failure, and
``known failures: K listed, J unlisted``. The exit code is not zero when an
unlisted scenario fails or a listed scenario passes, so that the list stays
true. A list that cannot be read, a line without a reason, a second line for
one scenario or a name that is not a scenario stops the run with exit code 2
before any scenario runs. Remove a line as soon as its scenario passes.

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

Results
-------

The figures below are from seed 1, with ``build/tb/obj/Vevent_aggregator
--seed 1 --known tests/cases/known_failures.txt ci`` and ``full``, on the RTL
of commit f839db0, which is the RTL of the release run. Of the 41 ``ci``
scenarios 37 pass and 4 fail, each listed in ``tests/cases/known_failures.txt``
with its cause. The table gives the failing scenarios and a few that passed
for the first time. Both ``full`` scenarios pass. No vector of either suite is
overtaken, and every timeout seal meets the ``14 + 4b`` bound except in the
listed ``lock_path_storm``.

======================== ============================================================================================
Scenario                 Outcome
======================== ============================================================================================
capacity_atomic          passes. The second vector of the fill leaves 1,981 ns after its last member behind one older frame (2,038 ns on 012f2fb), because an ingress message that finds its queue idle now skips the block RAM
lock_path_storm          fails (known). No deadlock: events are accepted and vectors granted between the bursts. Lock decisions of timed-out atomic vectors wait behind hand-overs and timeouts in slice 0, so 20 timeout seals are late, 20 vectors are overtaken by the model's rule, which assumes a 16-cycle lock path, and one vector misses the 2 µs bound
timeout_two_ticks        fails (known). Its stimulus no longer gives a lock decision in half of the slots of the two-cycle slot slice, so the worst mix is not reached
slice_stall_events       fails (known). Slice 0 never leaves events waiting for eight cycles, so the stall is not reached
release_storm_atomic     fails (known). The lock table holds at most 1,024 locks, so 1,024 of the 2,048 atomic vectors are dropped at seal
capacity                 passes. All 4,096 timeout seals are within the bound
crc                      passes. Releases are reported to the model when their link takes them
release_storm            passes. 2,048 releases at the full ingress rate, all matched, no FIFO drop
======================== ============================================================================================

============================================ =================== ===================
Figure                                       ``full_rate``       ``single_flow``
============================================ =================== ===================
messages accepted                            62.502 M/s          62.500 M/s
events and releases accepted                 52.640 and 9.863    54.563 and 7.937
                                             M/s                 M/s
behind at most one older frame, checked      936, max 1.199 µs   829, max 1.141 µs
behind two or more older frames              3,256, max 2.664 µs 1,740, max 3.980 µs
overtaken (errors)                           0                   0
timeout seals checked                        1,503, worst 22     1,504, worst 22
                                             cycles after        cycles after
                                             deadline            deadline
============================================ =================== ===================

Line coverage of the RTL by the ``ci`` suite (``make coverage``, seed 1) was
98.5%, 3,841 of 3,901 lines, on the RTL of commit f839db0. The four-state check (``make xcheck``) shows no
unknown control output after reset. Other seeds are not part of CI. During
development, seeds 2 and 3 showed latency misses in ``capacity_atomic`` and
``egress_overload`` that seed 1 does not show.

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
