Clock and reset plan
====================

All clocks of the aggregator except the eight forwarded receive clocks come from
the 100 MHz reference on ``ref_clk`` through three PLLs. The ``clock_reset``
block holds the PLLs, the edge clock synchronizers and dividers of the two
transmit sides, and one reset per clock domain.

Clock domains
-------------

======================= ========= =========================== ==========================================
Clock                   Frequency Source                      Used by
======================= ========= =========================== ==========================================
``rx_clk[i]``           250 MHz   forwarded clock of link i   IDDRX1F capture, gearbox, FIFO write side
``core_clk``            93.75 MHz left PLL, CLKOS             everything else
``sram_clk``            150 MHz   SRAM PLL, CLKOP             SRAM PHY with its read capture, forwarded SRAM clocks
``tx_eclk[s]``          250 MHz   PLL of side s, ECLKSYNCB    ODDRX2F of transmit side s
``tx_clk[s]``           125 MHz   CLKDIVF of side s           egress framing of transmit side s
======================= ========= =========================== ==========================================

Side 0 is the left side (egress links 0 and 1 on bank 6), and side 1 the right
side (egress links 2 and 3 on bank 3).

PLLs
----

Every PLL divides the reference by 2 to a 50 MHz PFD and feeds back from CLKOP.

========= ========== =================== ========= ======== ===================================================================
PLL       Site       Reference           CLKFB_DIV VCO      Outputs (divider, frequency)
========= ========== =================== ========= ======== ===================================================================
left      EHXPLL_LL  W2, dedicated input 5         750 MHz  CLKOP 3, 250 MHz left edge clock. CLKOS 8, 93.75 MHz ``core_clk``
right     EHXPLL_LR  fabric route        5         750 MHz  CLKOP 3, 250 MHz right edge clock
SRAM      EHXPLL_UL  fabric route        3         750 MHz  CLKOP 5, 150 MHz ``sram_clk``
========= ========== =================== ========= ======== ===================================================================

Every output starts at zero phase (CPHASE one less than its divider, FPHASE 0).
The PLLs carry the loop
filter settings that ``ecppll`` writes (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8,
``MFG_ENABLE_FILTEROPAMP`` 1, ``MFG_GMCREF_SEL`` 2) as attributes, because
nextpnr leaves these fields at zero without them.

Three PLLs are needed because no PLL reaches the edge clocks of both lower banks
over dedicated routing. In nextpnr 0.11.1 the 85F has all four PLLs. The two
left PLLs (LL, UL) reach the bank 6 edge clocks and the two right PLLs (LR, UR)
reach the bank 3 edge clocks. nextpnr refuses every other pairing unless fabric
routing of edge clocks is allowed. ``sram_clk`` has a PLL of its own, which
shares its VCO with no transmit clock. EHXPLL_UR stays free.

Only the left PLL has its dedicated reference input on W2. In the routed
pinout check the left PLL takes ``ref_clk`` over that input, while the
references of the right and SRAM PLLs run through general routing. nextpnr
does not place ``ref_clk`` on a primary clock. Every PLL feeds back from CLKOP
over its dedicated feedback path.

Edge clocks and dividers
------------------------

Each transmit side has one ECLKSYNCB and one CLKDIVF with ``DIV`` "2.0". The
ECLKSYNCB drives ECLK0 of its bank (bank 6 for side 0, bank 3 for side 1), and
the CLKDIVF divides that edge clock to ``tx_clk``. ``ALIGNWD`` is held low.

Primary clocks
--------------

The design uses 12 of the 16 primary clocks: the eight ``rx_clk``,
``core_clk``, ``sram_clk`` and the two ``tx_clk``. The two ``tx_eclk`` use one
of the two edge clocks of banks 3 and 6. The pinout check promotes exactly
these 12 nets to primary clocks.

Resets
------

Each domain has its own active-high reset, asserted asynchronously and released
by two flip-flops in its own clock. Three causes put a domain in reset:

- ``reset_n`` low,
- any PLL out of lock,
- a reset request for that domain or ``core_reset_request``.

A request is a core-domain level or pulse. ``clock_reset`` captures it in a
flip-flop first, so it takes effect one cycle later. It holds its domain in
reset for at least 16 ``core_clk`` cycles, while it is high and for 15 cycles
after it falls.
The end of a board reset or of a PLL unlock is stretched in the same way.

================ ================= =========================== =====================================================
Reset            Clock             Requested by                Released
================ ================= =========================== =====================================================
``rst_core``     ``core_clk``      ``core_reset_request``      2 ``core_clk`` edges after the stretch ends
``rst_rx[i]``    ``rx_clk[i]``     ``rx_reset_request[i]``     2 ``rx_clk[i]`` edges after the stretch ends
``rst_tx[s]``    ``tx_clk[s]``     ``tx_reset_request[s]``     2 ``tx_clk[s]`` edges after the restart sequence below
``rst_sram[b]``  ``sram_clk``      ``sram_reset_request[b]``   2 ``sram_clk`` edges after the stretch ends
================ ================= =========================== =====================================================

``rst_core`` leaves its release flip-flop through a global buffer (DCCA) on
one of the free global networks, because it reaches about 26,000 flip-flops.
Its release is timed like any core path, from that flip-flop through the
global network to each asynchronous reset pin.

``rst_sram[b]`` also loads tap 0 into every DELAYF of bank b. The first SRAM
command after its release is timed in the flow context controller chapter,
section Reset behaviour.

An ``rx_clk[i]`` that has stopped holds ``rst_rx[i]`` asserted until the clock
returns, so a lost ingress clock keeps its link in reset without affecting any
other domain.

Core views
~~~~~~~~~~

``rx_in_reset[i]``, ``tx_in_reset[s]`` and ``sram_in_reset[b]`` show each domain
reset in the core domain. A view is asserted together with its domain reset and
released 2 ``core_clk`` edges after the domain reset is released. A core port
that faces a domain must accept no transfer while its view is high.

Each context controller captures ``sram_in_reset`` in a register of its own, so
its pipeline reacts to a PHY reset one core cycle later and can still accept a
request and send commands in that cycle. This is safe because the PHY takes no
command until it has calibrated again, and the request behind every such
command keeps its slot and is replayed (flow context controller chapter, Reset
behaviour).

``plls_locked`` is high while all three PLLs are locked. It falls at once when a
PLL loses lock and rises 2 ``core_clk`` edges after the last PLL locks.

Transmit restart
~~~~~~~~~~~~~~~~

A transmit side restarts so that the edge clock and the divided clock start
together at every ODDRX2F of the side. When its reset is requested, the CLKDIVF
reset and ``rst_tx`` are asserted together. After the stretched request ends
the sequence runs in the core clock:

========================== ================== ============= ==================================
Core cycles after the end  ECLKSYNCB ``STOP`` CLKDIVF RST   ``rst_tx``
========================== ================== ============= ==================================
0 to 4                     low                high          high
5 to 12                    high               high          high
13 to 20                   high               low           high
21 to 28                   low                low           high
29 and later               low                low           released by two ``tx_clk`` edges
========================== ================== ============= ==================================

The divider is released while the edge clock is stopped. ``tx_clk`` stops while
the CLKDIVF is in reset and runs again once the edge clock restarts.

Clock crossings
---------------

Every signal that leaves one clock domain for another is listed below. Each
crossing uses one of the synchronizers in the first table, and each
synchronizer is safe only under its own rule. The part of the rule that
verification checks in the routed design is the bound in the last column.
Periods are those of the clock domain table, so one period is 10.67 ns for
``core_clk``, 6.67 ns for ``sram_clk``, 8 ns for
``tx_clk`` and 4 ns for ``rx_clk``.

==================== ============================================================== ===========================================
Synchronizer         Rule                                                           Bound checked in the routed design
==================== ============================================================== ===========================================
Gray pointer FIFO    The pointer changes one bit per entry, at most once a source   per pointer, the spread of the net delays
                     period. A sample is the old or the new value only if the bits  (max minus min) is within the shorter of
                     of one change all reach the first stage before any bit of the  the source and destination periods, and
                     next, so their delays must lie within one source period of     every delay within two destination periods
                     each other. Within one destination period as well, a new
                     value is whole at most one reader edge after its first bit.
                     Two flip-flops follow.
LUT-RAM data         An entry is written at the source edge that advances the       RAM output to read register within two
                     pointer. The reader reads it no earlier than two destination   destination periods
                     edges after the pointer reaches the first stage, so the RAM
                     output must settle within two destination periods.
block RAM data       Written on one port, read on the other no earlier than two     the two ports run on the two clocks
                     destination edges after the pointer reaches the first stage.
two-flop bit         A level, or a toggle whose levels each last longer than one    every delay within one destination period
                     destination period plus the delay spread. Two flip-flops.
reset                Asserted asynchronously on both stages, released through two   per synchronizer, spread between the two
                     flip-flops in the destination. A release that reaches both     stages within one destination period, every
                     stages in the same destination cycle can only be taken late.   delay within one source period
stretched reset      Asserted asynchronously. A late release is covered by the      every delay within 16 core periods
                     stretched board reset, as described below.
quasi-static         Changes only while nothing samples it, or is held for several  every delay within one source period
                     cycles of its source around the edge that uses it.
==================== ============================================================== ===========================================

The first flip-flop of every synchronizer (a Gray pointer's ``*_meta``
register, the first stage of a two-flop bit and of a reset synchronizer, and
``io_meta`` of the host port) can go metastable. It must drive nothing but the
data input of its second stage, on the same clock, so no flag, compare or
output may read it.

Note that nextpnr models no delay on the primary and edge clock networks, so
the bounds compare net delays from a source flip-flop output to a destination
flip-flop input, with nothing added for clock skew.

Data and status crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================== =========================== =========================== ===================================
Signal                                          From                        To                          Synchronizer
=============================================== =========================== =========================== ===================================
ingress word FIFO write pointer (4 bits)        ``rx_clk[i]``               ``core_clk``                Gray pointer FIFO
ingress word FIFO data (16 × 16 LUT RAM)        ``rx_clk[i]``               ``core_clk``                LUT-RAM data
ingress clock toggle ``alive_toggle``           ``rx_clk[i]``               ``core_clk``                two-flop bit
egress frame FIFO write pointer (6 bits)        ``core_clk``                ``tx_clk[s]``               Gray pointer FIFO
egress frame FIFO read pointer (6 bits)         ``tx_clk[s]``               ``core_clk``                Gray pointer FIFO
egress frame FIFO data (32 × 68 LUT RAM)        ``core_clk``                ``tx_clk[s]``               LUT-RAM data
egress ``up``, sent and flush toggles           ``tx_clk[s]``               ``core_clk``                two-flop bit
far-end ready ``tx_ready[j]``                   pad                         ``tx_clk[s]``               two-flop bit
context command FIFO write pointers (5 bits)    ``core_clk``                ``sram_clk``                Gray pointer FIFO
context command FIFO read pointers (5 bits)     ``sram_clk``                ``core_clk``                Gray pointer FIFO
context command data (19 and 56 bits, LUT RAM)  ``core_clk``                ``sram_clk``                LUT-RAM data
context response FIFO write pointer (5 bits)    ``sram_clk``                ``core_clk``                Gray pointer FIFO
context response FIFO read pointer (5 bits)     ``core_clk``                ``sram_clk``                Gray pointer FIFO
context response data (43 bits, LUT RAM)        ``sram_clk``                ``core_clk``                LUT-RAM data
PHY ``restart``                                 ``sram_clk``                ``core_clk``                two-flop bit
core ``restart_acknowledge``                    ``core_clk``                ``sram_clk``                two-flop bit
PHY ``calibrated``                              ``sram_clk``                ``core_clk``                two-flop bit
calibration status (failed, tap, edge, latency) ``sram_clk``                ``core_clk``                two-flop bit each, quasi-static bus
``qspi_sclk``, ``qspi_cs_n``                    pad                         ``core_clk``                two-flop bit
``qspi_io`` (4 bits)                            pad                         ``core_clk``                three flip-flops, quasi-static bus
=============================================== =========================== =========================== ===================================

The read side of every Gray pointer FIFO compares the second synchronizer
stage with its read pointer, so a word is read no earlier than two destination
edges after its pointer reaches the first stage, as the LUT-RAM data rule
asks.

The sent and flush toggles change at least four ``tx_clk`` cycles (32 ns)
apart, as the links chapter derives, so every level lasts three core periods.
The ingress clock toggle changes once per word (16 ns). The core only watches
it for a change, so a level it misses costs nothing.

The calibration status is a multi-bit bus that the core uses only while
``calibrated`` is seen high. The PHY sets tap, edge and latency at least 2
``sram_clk`` cycles before it sets ``calibrated`` and changes none of them while
``calibrated`` is high. The core only shows them in ``status``, which the host
reads over the QSPI port long after they have settled. Every bit has therefore passed its own two
flip-flops when the core sees ``calibrated``. Each bit is checked as a two-flop
bit.

``qspi_io`` is sampled at the synchronized rising edge of ``qspi_sclk``, when the
host holds it steady. Its sampling window and that of ``qspi_cs_n`` are derived
in the interface timing budgets, section Host port. The check bounds each pad to
first flip-flop delay by one core period.

Reset crossings
~~~~~~~~~~~~~~~

================================================= =========================== =========================== ==================
Signal                                            From                        To                          Synchronizer
================================================= =========================== =========================== ==================
``reset_n`` and PLL ``LOCK`` to the synchronizers asynchronous                ``core_clk``                reset
``reset_n`` and PLL ``LOCK`` to the stretch       asynchronous                ``core_clk``                stretched reset
domain hold ``rx_hold[i]``                        ``core_clk``                ``rx_clk[i]``               reset
domain hold ``sequence_hold`` of side s           ``core_clk``                ``tx_clk[s]``               reset
domain hold ``sram_hold[b]``                      ``core_clk``                ``sram_clk``                reset
context FIFO reset ``fifo_reset``                 ``core_clk``                ``sram_clk``                reset
view of ``rst_rx[i]``                             ``rx_clk[i]``               ``core_clk``                two-flop bit
view of ``rst_tx[s]``                             ``tx_clk[s]``               ``core_clk``                two-flop bit
view of ``rst_sram[b]``                           ``sram_clk``                ``core_clk``                two-flop bit
================================================= =========================== =========================== ==================

The board reset and the PLL locks reach ``locked_sync`` and ``base_sync``,
which release through two flip-flops and are checked as reset synchronizers.
They also reset the stretch counters and the domain holds directly. A register
that leaves this reset in an unlucky cycle either keeps its reset value or
counts one cycle from it, and the stretched board reset holds every domain for
16 core cycles whatever that register does. Its release therefore needs no
synchronizer, only to arrive within those 16 core cycles (170.7 ns), which is
the bound checked for every flip-flop of ``clock_reset`` on this reset. The
board reset has no source clock, so for ``locked_sync`` and ``base_sync`` only
the spread between the stages is bounded.

A domain hold also resets the core view of its domain, so the view rises in the
same core cycle as the domain reset, and no core port accepts a transfer while
its domain is in reset.

Quasi-static controls
~~~~~~~~~~~~~~~~~~~~~

=============================================== =========================== =========================== ===========================================
Signal                                          From                        To                          Why it is safe
=============================================== =========================== =========================== ===========================================
DELAYF ``LOADN`` and ``MOVE`` of each pair      ``core_clk``                DELAYF (no clock)           held 2 core cycles, then 2 idle, and
                                                                                                        training ignores the next two frames
ECLKSYNCB ``STOP``, CLKDIVF ``RST``             ``core_clk``                edge clock of side s        each step of the restart held 8 core cycles
DELAYF ``LOADN`` and ``MOVE`` of each SRAM pin  ``sram_clk``                DELAYF (no clock)           a pulse every other cycle at most, and
                                                                                                        8 cycles before the next command
=============================================== =========================== =========================== ===========================================

``DIRECTION`` of every DELAYF is tied low and does not cross. The check bounds each control delay by one period of its source
clock, so that every control arrives in the cycle in which it was set.

SRAM read capture
~~~~~~~~~~~~~~~~~

The read data of each SRAM bank is captured inside the I/O cell of each data
pin by an IDDRX1F on ``sram_clk``, behind the pin's DELAYF. The capture is
therefore no crossing. What the routed design must show is that every data pin
has its I/O cell in DDR input mode on ``sram_clk`` and that the pad to I/O cell
delays of a bank differ by at most 0.1 ns, the figure that the SRAM timing
budget leaves for them (flow context controller chapter). The check prints
this per bank after the crossings.

The serial inputs of the links (``rx_d0``, ``rx_d1``) are captured inside the
IOLOGIC by their own forwarded clock, and their timing is in the interface
timing budgets. They are not crossings either.

Checking the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make crossings`` runs ``scripts/crossing_check.py`` on the routed full-size
run of the committed seed (``build/pnr/seed<seed>/routed.json`` and the SDF
file beside it). It routes the seeds first as ``make pnr-seeds`` does when
their inputs have changed (give ``OTHER_SEEDS=`` to route the committed seed
alone). The script traces the clock pin of every flip-flop, block
RAM and IOLOGIC back through the clock buffers to its PLL output, divider or
pad, and then follows every sampled input backward through the logic to its
sources. Every path whose source lies in another domain, or is a pad, a PLL
lock, or feeds an asynchronous control, is a crossing arc. Its delay is the sum
of the routed net delays and the cell delays on the path, at the slow corner.

A LUT RAM has no write-clock-to-output delay in nextpnr's model, so the read
path of a LUT-RAM crossing starts at the RAM output with the slowest delay of
its read LUT.

The script keeps the table of crossings above, each with the Yosys cell names
of its sources and first-stage flip-flops after flattening (for example
``egress[*].unit.frames.wr_gray_meta_TRELLIS_FF_Q*``). The sources are named by
unit only, because Yosys often names a flip-flop after a net that it drives,
while a first stage keeps the name of its own register. The second stage of a
reset synchronizer is found as the flip-flop that takes the first stage's
output and shares its reset net. For each crossing the script prints every
synchronizer with its number of arcs, shortest and longest delay, spread and
bound. It fails when a crossing or one of its patterns matches no cell, when
an arc found in the routed design belongs to no crossing of the table, when a
flip-flop named as a synchronizer (``*_meta``, ``*.stage``, ``*_stages``,
``*_sync``) is neither the first stage of a listed crossing nor behind one,
when a first stage drives anything but the data pin of its second stage,
when a line of the SDF file does not parse, and when a bound is exceeded.
A stage whose data comes from a stage on another clock is the first stage of
a crossing of its own. ``make crossings-selftest`` shows that it fails on an
SDF file with one pointer net delay raised to 40 ns or to 6 ns (a spread
above the 4 ns of ``rx_clk``), on a netlist in which one synchronizer has been
renamed, and on an SDF line that does not parse. On the routed committed seed
of commit b4a1058 (``runs/2026-12-24-room-flags``) ``make crossings`` applied
the first-stage rule to 224 first stages and passed, and ``make
crossings-selftest`` failed each planted case, the 6 ns one with a spread of
5.478 ns.

``make sync-stages`` applies the first-stage rule to the synthesized netlist
(``build/synth/event_aggregator.json``) in a few seconds, with the same
synchronizer names, and CI runs it after synthesis. It prints every
first-stage register with its bit count, or the bits that drive more than
their second stage with some of their loads. ``make flow-test`` shows that it
fails on a small netlist whose first stage also feeds a LUT, on one whose
second stage runs on another clock and on one without synchronizers, and that
the Gray pointer bound fails on a 5 ns spread from ``rx_clk`` and a 7 ns spread
into ``sram_clk``.

Known issues
~~~~~~~~~~~~

* The script and its patterns were developed on a scratch build, placed and
  routed with the real pins and clocks, that held every unit with a crossing
  (links, context controllers, host port and ``clock_reset``) and stand-ins
  for the core-only units. The first-stage rule has been seen to fail only on
  the small netlists of ``make flow-test``, not on a routed design.
* In that build the SRAM read data, then captured in the fabric on a capture
  clock, reached its capture registers with a spread of 1.25 ns in bank A and
  0.98 ns in bank B. The capture has since moved into the I/O cells, and the
  routed pinout check gives every data pin the same pad to I/O cell delay
  (``make budgets``). Every other bound held, the widest Gray pointer spread
  being 0.64 ns, within the 4 ns of the tightest Gray bound.

Primitives
----------

``clock_reset`` instantiates only these primitives, so behavioural models of
them can replace them in simulation:

- EHXPLLL with parameters ``CLKI_DIV``, ``CLKFB_DIV``, ``FEEDBK_PATH``
  ("CLKOP"), ``CLKOP_ENABLE``, ``CLKOS_ENABLE``, the dividers, CPHASE and FPHASE
  of CLKOP and CLKOS, and ``DPHASE_SOURCE`` ("DISABLED"). Its inputs ``CLKI``
  and ``CLKFB`` are used, the other inputs are tied low, and the outputs
  ``CLKOP``, ``CLKOS`` and ``LOCK`` are used.
- ECLKSYNCB with ``ECLKI``, ``STOP`` and ``ECLKO``.
- CLKDIVF with ``DIV`` "2.0" and ``GSR`` "DISABLED", and ``CLKI``, ``RST``,
  ``ALIGNWD`` and ``CDIVX``.
