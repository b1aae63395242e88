Interface specification
=======================

This chapter describes what you see at the pins and the registers of the
event vector aggregator, in enough detail to verify the design from it. The
frame formats and the functional rules are in the specification, and the pin
and bank plan gives the package pin of every port.

Ports
-----

=================================== ===== ========== ================ ===============================================
Port                                Dir   Standard   Clock            Use
=================================== ===== ========== ================ ===============================================
``ref_clk``                         in    LVDS       itself           100 MHz reference for the PLLs
``reset_n``                         in    LVCMOS33   asynchronous     board reset, low active
``rx_clk[7:0]``                     in    LVDS       itself           forwarded 250 MHz clock of ingress link ``i``
``rx_d0[7:0]``, ``rx_d1[7:0]``      in    LVDS       ``rx_clk[i]``    ingress lanes 0 and 1, 500 Mb/s each
``tx_clk[3:0]``                     out   LVDS       tx side          forwarded 250 MHz clock of egress link ``j``
``tx_d0[3:0]``, ``tx_d1[3:0]``      out   LVDS       ``tx_clk[j]``    egress lanes 0 and 1, 500 Mb/s each
``tx_ready[3:0]``                   in    LVCMOS25   asynchronous     far end of egress link ``j`` is ready
``sram_a_clk``, ``sram_b_clk``      out   LVCMOS33   150 MHz          SRAM clock
``sram_*_addr[18:0]``               out   LVCMOS33   SRAM clock       word address
``sram_*_dq[35:0]``                 inout LVCMOS33   SRAM clock       data
``sram_*_ce_n``                     out   LVCMOS33   SRAM clock       chip enable, low active
``sram_*_we_n``                     out   LVCMOS33   SRAM clock       write enable, low active
``sram_*_oe_n``                     out   LVCMOS33   SRAM clock       output enable, low active
``sram_*_adv_n``                    out   LVCMOS33   SRAM clock       advance or load, held low (every cycle loads)
``sram_*_cen_n``                    out   LVCMOS33   SRAM clock       clock enable, low active
``qspi_sclk``                       in    LVCMOS33   itself           host clock, up to 15 MHz
``qspi_cs_n``                       in    LVCMOS33   ``qspi_sclk``    host select, low active
``qspi_io[3:0]``                    inout LVCMOS33   ``qspi_sclk``    host data
``host_irq_n``                      out   LVCMOS33   core             interrupt, low active
``status[5:0]``                     out   LVCMOS33   core             status outputs, below
=================================== ===== ========== ================ ===============================================

Egress links 0 and 1 use the left transmit side and links 2 and 3 the right.
Destination ``d`` is served by egress link ``d / 4``.

====== ==================================================================
Status Meaning
====== ==================================================================
0      heartbeat, toggles every 2^25 core cycles (0.36 s)
1      every ingress link is up
2      every egress link is up
3      both context banks are ready
4      the PLLs are locked
5      traffic, high while any ingress or slice counter moved within the last 2^26 core cycles
====== ==================================================================

Host port
---------

The host port is a QSPI slave in mode 0. The host drives ``qspi_io`` on the
falling edge of ``qspi_sclk`` and the design samples it on the rising edge. A
transfer starts when ``qspi_cs_n`` falls and ends when it rises. All fields
travel four bits per clock, most significant nibble first.

======== ===================================================================================
Step     Clocks
======== ===================================================================================
command  2, ``0x02`` write or ``0x0B`` read
address  4, a 16-bit byte address, a multiple of four
dummy    4, reads only
data     8 per 32-bit word, repeated for a burst with the address advancing by four
======== ===================================================================================

On a read the design drives ``qspi_io`` from the last dummy clock on, and
changes it shortly after each rising edge, so the host samples each nibble on
the following rising edge. The design releases ``qspi_io`` when
``qspi_cs_n`` rises. A write takes effect when the last nibble of its word has
been sampled. The design oversamples the QSPI pins in the core clock, so
``qspi_sclk`` must stay below one sixth of the core clock (15.6 MHz).

Registers
---------

Registers are 32 bits wide. Unused bits read as zero and writes to them are
ignored. Access is read-only (RO), read and write (RW), write one to clear
(W1C), or write one to pulse (W1P).

========== ============================= ====== ================ ==============================================================
Address    Register                      Access Reset            Fields
========== ============================= ====== ================ ==============================================================
0x0000     ``ID``                        RO     0x45564131       design identifier
0x0004     ``VERSION``                   RO     0x00020000       major ``[31:16]``, minor ``[15:0]``
0x0008     ``INGRESS_ENABLE``            RW     0x000000FF       ``[i]`` accepts messages from ingress link ``i``
0x000C     ``STATUS``                    RO                      ``[7:0]`` ingress up, ``[11:8]`` egress up, ``[13:12]`` bank ready, ``[16]`` PLLs locked
0x0010     ``RESET``                     W1P                     ``[7:0]`` ingress link, ``[9:8]`` transmit side, ``[11:10]`` SRAM PHY, ``[16]`` core
0x0014     ``IRQ_STATUS``                W1C    0                ``[0]`` a link changed state, ``[1]`` a bank changed readiness, ``[2]`` watchdog retirement, ``[3]`` unmatched release, ``[4]`` context access done
0x0018     ``IRQ_ENABLE``                RW     0                one bit per ``IRQ_STATUS`` bit
0x0020+4c  ``TIMEOUT[c]``                RW     6, 59, 586, 5859 ``[15:0]`` timeout of class ``c`` in ticks of 16 core cycles, 0 disables
0x0030     ``WATCHDOG``                  RW     58594            ``[23:0]`` record age ``W`` in ticks at which the watchdog retires it, 0 disables. A live record is retired no earlier than ``W`` ticks and no later than ``W`` ticks plus 16,450 core cycles after the tick of its pop
0x0040+4d  ``CREDIT_LIMIT[d]``           RW     16               ``[7:0]`` credit limit of destination ``d`` in vectors
0x0080+4d  ``DEST_CAP[d]``               RW     see fields       ``[10:0]`` slots per slice (320), ``[29:16]`` handles per slice (2560)
0x00C0+4d  ``OUTSTANDING[d]``            RO                      ``[11:0]`` live records of destination ``d``
0x0100     ``CONTEXT_FLOW``              RW     0                ``[19:0]`` flow for a context access
0x0104     ``CONTEXT_DATA``              RW     0                ``[31:0]`` context word to write, check bits are generated
0x0108     ``CONTEXT_COMMAND``           W                       ``[1:0]`` 1 read, 2 write, 3 initialize both banks with ``CONTEXT_DATA``
0x010C     ``CONTEXT_STATUS``            RO     0                ``[0]`` busy, ``[1]`` the last command was refused
0x0110     ``CONTEXT_READ``              RO     0                ``[31:0]`` word returned by the last read
0x0114     ``CONTEXT_READ_CHECK``        RO     0                ``[3:0]`` its check bits
0x0118     ``CONTEXT_PHY_STATUS``        RO                      ``[15:0]`` bank 0 and ``[31:16]`` bank 1, calibration and pipeline state as in the context chapter
0x0200+4i  ``INGRESS_STATUS[i]``         RO                      link state and DELAYF taps of ingress link ``i``
0x0300+4d  ``DISPATCH_CLASS[d]``         RW     0x00000001       weight and strict-priority bit of destination ``d``, section Weighted dispatch
0x0340+4j  ``DISPATCH_MODE[j]``          RW     0x00001000       mode and guard of egress link ``j``, section Weighted dispatch
0x1000+4n  ``COUNTER[n]``                RO     0                statistics counter ``n``, below
========== ============================= ====== ================ ==============================================================

A context command written while ``CONTEXT_STATUS[0]`` is set, or a command of
zero, is refused and sets ``CONTEXT_STATUS[1]``. A read or write goes to the
bank of ``CONTEXT_FLOW``. Initialization writes every word of both banks except
the calibration words, which takes about 3.5 ms, and both banks drop events
meanwhile. A reset pulse of the core also resets the host port and every
register above. The transfer that writes it completes first.

The counters are 32 bits and wrap, and a core reset clears them. The design
raises a read request in the core cycle after the one in which it samples the
last address clock of a read, and for each further word of a burst in the
cycle after it samples the second clock of the word before. A read returns the
count of every occurrence signalled on ``stat_increment`` (or
``class_increment`` for counters 110 to 125) at least two core cycles before
the cycle of its read request, and of none signalled later. Occurrences that
are still pending in the fabric at that moment are included, so a counter
never reads behind its occurrences. Counters 110 to 125 are those of section
Weighted dispatch. Addresses from 0x11F8 (``COUNTER[126]``) to 0x1FFC read as
zero.

========== ================================================================================================
Counter    Occurrence
========== ================================================================================================
6i+0       ingress link ``i`` event accepted into its FIFO
6i+1       ingress link ``i`` release accepted into its FIFO
6i+2       ingress link ``i`` frame with a bad CRC
6i+3       ingress link ``i`` frame with a bad sync byte or type
6i+4       ingress link ``i`` message dropped at a full FIFO
6i+5       ingress link ``i`` went down
48+3j+0    egress link ``j`` vector sent completely
48+3j+1    egress link ``j`` vector discarded at link down
48+3j+2    egress link ``j`` went down
60+5b+0    bank ``b`` event dropped because the bank was not ready
60+5b+1    bank ``b`` event of a reserved flow
60+5b+2    bank ``b`` event of a disabled flow
60+5b+3    bank ``b`` event whose context failed its check
60+5b+4    bank ``b`` context write replayed after calibration
70+8s+0    slice ``s`` event dropped, no free slot
70+8s+1    slice ``s`` event dropped, no free member storage
70+8s+2    slice ``s`` event dropped, lookup buckets full
70+8s+3    slice ``s`` event dropped, destination slot cap
70+8s+4    slice ``s`` event dropped, destination handle cap
70+8s+5    slice ``s`` vector sealed by count
70+8s+6    slice ``s`` vector sealed by bytes
70+8s+7    slice ``s`` vector sealed by timeout
102        atomic seal joined a lock table wait list
103        release for a flow holding no lock
104        release matched
105        release unmatched
106        record retired by the watchdog
107        queued vector flushed at a down destination
108        granted vector flushed at a down link
109        vector granted
========== ================================================================================================

Counter updates
~~~~~~~~~~~~~~~

Each counter keeps an 8-bit low count in flip-flops and its 32-bit value in
LUT RAM. The low count steps once per occurrence and is never cleared. A
sweep visits the counters in turn, one per core cycle, and adds to the stored
value the distance that the low count has moved since the stored value was
written, so the low 8 bits of a stored value equal the low count at its last
visit. A counter read takes the sweep's slot for one cycle and computes the
value in the same way, which is why it includes the pending occurrences.

An update is exact while the low count moves by fewer than 256 steps between
the sample behind the stored value and its own sample. An occurrence is one
core cycle with its ``stat_increment`` bit high, so no counter is incremented
more than once per core cycle. The frame counters of the ingress links (``6i``
to ``6i+4``) are bounded lower, at one in 8 core cycles, because each frame
takes eight 16-bit words. The other counters are taken at one per core cycle,
and every counter is sized for that rate.

================================================= ===================================
Quantity                                          Value
================================================= ===================================
sweep                                             126 counters, one per core cycle
counter reads, closest                            12 core cycles apart
longest time between two visits of one counter    137 core cycles
update pipeline, stored word read to written      4 core cycles
occurrences between the two samples of an update  141 at most
low count states                                  256
================================================= ===================================

A counter read needs six ``qspi_sclk`` rising edges after the one before it,
and the design sees at most one rising edge in two core cycles, so reads are
at least 12 core cycles apart at any ``qspi_sclk`` frequency. At most 11 of
them fall between two visits of one counter, which are then 126 + 11 core
cycles apart. An update can find the stored value of the visit before last
when the last visit is still in the pipeline, which adds the 4 cycles. Below
the 15.6 MHz limit of ``qspi_sclk`` reads are at least 36 core cycles apart,
and the worst case is 133 occurrences. The 141 occurrences exceed the 128
states of the 7-bit low count of release 1.0, whose sweep of 110 counters gave
at most 124, and this is why the low count has 8 bits.

A reset does not clear the stored values. Until the first sweep after a reset
has written every counter, an update takes the stored value as zero and writes
the low count alone, which is exact because no counter can have had more than
141 occurrences by then.

``make statistics-test`` increments every counter in every core cycle, reads
counters 12 core cycles apart and checks each value against a reference count,
also across the 32-bit wrap and from the first cycles after a reset on. It runs
the counters once with 8-bit low counts, which must pass, and once more with
the parameter ``COUNT_BITS`` set to 7, which must lose occurrences. The target
fails if the second run passes. The results of commit ab34935 are below.

============================== ========== ============== ==================
Counters                       Low count  Reads (wrong)  Result
============================== ========== ============== ==================
126                            8 bits     1,852 (0)      pass
126                            7 bits     1,852 (1,819)  fail, as required
126                            6 bits     1,852 (1,840)  fail
110 (release 1.0)              7 bits     1,820 (0)      pass
============================== ========== ============== ==================

The last two rows were run by hand with ``iverilog -P`` on the same testbench.
Note that a wrong update is never repaired by a later one, so once a counter
has lost occurrences every later read of it is wrong too.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

======================================================= =============================================================================================
Requests                                                Outcome
======================================================= =============================================================================================
two events of one key in neighbouring cycles            the second is a hit on the vector the first opened or appended to, unless the first sealed it, in which case the second opens a new vector
event and timeout seal of one key in one cycle          the timeout seal is taken first and the event opens a new vector
seal and release of one atomic flow in one cycle        the release is taken first, so the lock is freed or handed on and the seal then takes it or parks behind the new holder
seal and release of one atomic flow a few cycles apart  in-flight entries are forwarded, so the result is that of the order in which the lock table takes them, and a parked vector never waits behind a free lock
seals of atomic flows whose lock table set is full      the seals wait in the set's wait list in the order in which the lock table takes them, every later seal of the set waits behind them, and each leaves the list in that order when a way frees or its flow holds the lock
host context write and event of one flow                the controller takes them in its acceptance order. An event taken before the write sees the old word, and the write then replaces the whole word, sequence included. An event taken after it sees the written word
``CONTEXT_FLOW`` or ``CONTEXT_DATA`` during an access   the register takes the new value at once and reads it back, and the next command uses it. The access in progress keeps the flow, data, command and bank of its own command, because each controller captures them 2 core cycles after the command's write takes effect, and the next register write takes effect at least 28 core cycles later (14 ``qspi_sclk`` rising edges). An initialization likewise writes the fill word of its command for the whole 3.5 ms. A command written during the access is refused
release and watchdog retirement of one record           whichever the arbiter takes first frees the record, returns the credit and passes the lock on. The other finds no live record. A release that comes second is counted as unmatched
two copies of one release                               the first matches, the second is counted as unmatched
link going down while a vector is granted to it         the record is allocated, the frame is discarded at the link, and the record is retired at once, returning the credit and passing an atomic lock on exactly once
credit limit written below the live records             no grant goes to the destination until its live records fall below the new limit
timeout register written in mid-traffic                 every open vector of the class is compared with the new value from the third cycle on, and those already past it are sealed in opening order at up to one per two cycles, within the bound of the specification, Sealing
counter read while it increments                        the host port captures each occurrence a cycle after its unit signals it, so the value includes every occurrence signalled at least two cycles before the cycle of the read request and none signalled in or after the cycle before it
======================================================= =============================================================================================

Weighted dispatch
-----------------

The second release adds weighted dispatch with a strict-priority class (the
chapter Dispatch protocol, section Weighted dispatch). Its registers and
counters are described here and are not part of release 1.0, whose page
0x03 and counters above 109 read as zero. The second release reports
``VERSION`` 0x00020000.

Registers
~~~~~~~~~

========== ============================= ====== ============ ===========================================================================
Address    Register                      Access Reset        Fields
========== ============================= ====== ============ ===========================================================================
0x0300+4d  ``DISPATCH_CLASS[d]``         RW     0x00000001   ``[7:0]`` weight of destination ``d``, ``[8]`` strict-priority
0x0340+4j  ``DISPATCH_MODE[j]``          RW     0x00001000   ``[0]`` link ``j`` in weighted mode (0 oldest-first), ``[13:8]`` guard ``N``
========== ============================= ====== ============ ===========================================================================

A weight or a guard of 0 is stored as 1, so it reads back as 1 and acts as 1.
A weight of 0 would never send, and a guard of 0 would let weighted heads go
before strict-priority ones. The strict bit and the weight take effect only
while the link of the destination is in weighted mode. The other words of page
0x03 (0x0350 to 0x03FC) read as zero and ignore writes. Page 0x03 is copied
into the core like page 0x00. The copy next to the arbiter keeps the modes,
guards and strict bits and changes them in the fourth core cycle after the
host port takes the write, which is the cycle in which a write of
``CREDIT_LIMIT`` changes the arbiter's credit limit. It keeps no weights. A
weight write leaves it as a one-cycle strobe with the destination and the
weight, in that same cycle, and the arbiter writes its weight table from it
(chapter Dispatch protocol, section Weighted selection). The host port keeps
its own copy of every field for the read-back.

The registers are checked by the two tests below, both of which pass on
commit ab34935, where ``make test`` (seed 1) gives 43 passes and the 9
failures listed as known, unchanged. Each was seen to fail once on a planted
fault. With the weight write port, ``make host-registers-test`` passes on
commit 13e0852 and measures the strobe at 3 core cycles, as the credit limit,
and ``make test`` (seed 1) gives 49 passes and the 10 failures listed as
known, with the same output as on commit f661dcc but for the run times.

============================ ================================================================== ================================================================
Test                         Checks                                                             Planted fault
============================ ================================================================== ================================================================
``make host-registers-test`` Icarus testbench driving the host port's QSPI pins, with the       a copy that takes page 0x03 writes on the page 0x00 strobe,
                             arbiter's copy behind it and a model of the weight table fed by    planted by the target on every run, gives 8 wrong values
                             the weight write strobe. Reset values of the copy, a page 0x03
                             write reaching the copy or the strobe in as many cycles as a
                             ``CREDIT_LIMIT`` write (both measured at 3 core cycles after the
                             write strobe), a weight or guard of 0 arriving as 1, and words of
                             one number on pages 0x00 and 0x03 kept apart
``host_context`` scenario    Every register of the page read after reset, written with its      a copy built by hand without the replacement of a weight of 0
                             unused bits set and read back, a weight of 0 at destinations 3     and without the decode of address bits 11 to 9 fails on
                             and 4 and a guard of 0 at links 1 and 2 read as 1, two unused      destinations 3 and 4 and on 0x1200, 0x1218, 0x1400 and 0x1800,
                             words of the page written and read as zero, and the reset values   which read 1
                             put back before any traffic. Counters 110 to 125 read as zero
                             before any grant, and seven addresses from 0x11F8 to 0x1FFC read
                             as zero after the traffic, among them 0x1200 and 0x1218, which
                             would alias counters 0 and 6 with a 7-bit counter decode
============================ ================================================================== ================================================================

Counters
~~~~~~~~

========== ================================================================================================
Counter    Occurrence
========== ================================================================================================
110+4j+0   egress link ``j`` strict grant (weighted mode, strict bit of the destination set)
110+4j+1   egress link ``j`` any other grant with a record
110+4j+2   egress link ``j`` word read out for a vector of a strict grant
110+4j+3   egress link ``j`` word read out for a vector of any other grant with a record
========== ================================================================================================

A strict grant is one of the chapter Dispatch protocol, section Weighted
dispatch, taken with the mode and strict bit of the grant's snapshot. Counter
+1 takes the weighted grants and every grant in oldest-first mode, whatever
the strict bits, so a link in oldest-first mode counts every grant and word on
+1 and +3 and none on +0 and +2. The two grant counters of a link add up to
its share of counter 109. Flush grants count on neither.

A vector of ``n`` members counts ``n + 4`` words, its header, handles and CRC
word, and they are counted from its pop, not from its read-out. Every pop with
``pop_flush`` low gives the link of its destination ``pop_count + 4`` words on
the class of the link's last grant with a record, so a vector that is later
discarded at a link that went down is counted too. Each link has one 6-bit
count of the words left of its frame, and its words are counted one per core
cycle. The count is loaded in the link's slot, one cycle in four, once the
frame before is counted down to its last word. With no frame before it, the
first word of a vector pulses ``class_increment`` in the fifth to eighth core
cycle after its ``pop_valid`` reaches the arbiter, and the last word ``n + 3``
cycles later. A link has at most one frame waiting behind the one being
counted, because the words of a frame must be loaded before the next pop of
its link, which the arbiter checks in simulation. A word counter of a link
therefore lacks at most 72 words (two frames of 36 words) of the vectors of
its link and class whose ``pop_valid`` reached the arbiter up to the last
cycle whose occurrences a read includes, which is two cycles before the read
request as for every counter (section Registers, ahead of the counter table).
The words of a link, of both classes together, lag their pops by as much at
most. Every word of a link has pulsed ``class_increment`` within 78 core
cycles of the link's last ``pop_valid``: up to 36 cycles for the frame being
counted, up to 4 to the link's slot, 2 to the first word of the last frame and
36 for its words. Addresses from 0x11F8 (``COUNTER[126]``) to 0x1FFC read as
zero.

The sweep of 126 counters and its 8-bit low counts are derived in section
Counter updates. The arbiter's ``class_increment`` drives counters 110 to
125. ``make statistics-test`` increments and reads all 126 counters, and
``make dispatch-test`` checks the 16 pulse counts of ``class_increment``
against the testbench's own counts of grants and words.

Requests that meet
~~~~~~~~~~~~~~~~~~

======================================================= ======================================================================================================================================================================================================
Requests                                                Outcome
======================================================= ======================================================================================================================================================================================================
dispatch register written with a grant in flight        the grant completes with the values of its snapshot, and every snapshot from the fourth core cycle after the host port takes the write uses the new value. No vector is dropped, repeated or reordered
link changed between oldest-first and weighted mode     the pointer, deficits and guard count are kept and used again when the link is next in weighted mode. A weighted grant in flight is still charged at its pop
weight written                                          the destination's present deficit is kept, and the new weight applies from the next quantum that it gains
strict bit written for the destination at the pointer   its deficit is kept, and it gives up a deficit above zero at the next weighted grant to another destination, as any destination that the pointer leaves
guard ``N`` written at or below the present guard count the next snapshot of the link is a guard turn
link down while the pop of a weighted grant is pending  the pop is charged as usual, the only change of the link's pointer, deficits and guard count while it is down, the frame is discarded and its record retired as in release 1.0, and the flush grants that follow change no deficit
quantum of a grant and charge of a pop in one cycle     the quantum is added first and the charge in the next cycle without a grant. A turn of the charged link that meets the pending charge gives no grant
per-class counter read while words are waiting          the value includes the grants and the words counted so far, and lacks at most 72 words of the vectors of its link and class popped up to the last cycle that the read includes
======================================================= ======================================================================================================================================================================================================
