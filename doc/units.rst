Unit interfaces
===============

This chapter fixes the signals between the units of ``event_aggregator``. Field
positions and sizes are defined once in ``rtl/eva_defs.vh`` and the shared hash,
check and CRC functions in ``rtl/eva_functions.vh``. Every unit includes them
rather than restating the numbers.

All transfers in the core domain use a valid and ready handshake. A transfer
takes place in a cycle in which both are high. Data is held stable while valid
is high and ready is low. A strobe output (named ``*_strobe`` or collected into
``stat_increment``) is high for one cycle per counted occurrence. Buses that
carry one field per link, bank, slice or destination are flattened with index 0
in the least significant position.

Time base
---------

The ``time_base`` unit contains one free-running 16-bit tick counter in the
core domain. It advances once every 16 core cycles (170.7 ns). Each slice and
the arbiter get their own registered copy of the count, so that each copy can
be placed beside its receiver, and each receiver captures its copy once more
on entry. The slices' copies (``slice_tick``) are loaded from the next count,
so a slice works with the same tick in the same cycle as the arbiter's copy
(``dispatch_tick``) before its capture. The arbiter therefore sees the count
one cycle after the slices do. Its age ``now_tick - head_tick`` never goes
below zero, because a head tick reaches the arbiter at least two cycles after
the slice stamped it. The top level shows the tick that the slices work with
as ``now_tick``. Timeout and
watchdog registers are given in ticks. Ages are computed modulo 2^16 ticks
(11.2 ms) for vectors and modulo 2^24 ticks for outstanding records, which keep
a 24-bit stamp built from ``now_tick`` and an 8-bit extension in the arbiter.

Data formats
------------

The ingress frame, the egress words and frame, and the flow context word are
defined in the specification, section Frames and words.

Messages between units
~~~~~~~~~~~~~~~~~~~~~~

================ ======= ==========================================================
Message          Width   Layout (``rtl/eva_defs.vh``)
================ ======= ==========================================================
event            72      ``{flow[19:0], dest[3:0], bytes[15:0], handle[31:0]}``
release          56      ``{flow[19:0], dest[3:0], tag[31:0]}``
event+context    108     ``{event[71:0], context[35:0]}``, context as read, so its sequence field is the event's own number
================ ======= ==========================================================

Steering functions
~~~~~~~~~~~~~~~~~~

An event goes to slice ``slice_of(flow, dest)``, whatever its class. The slice
function XOR-folds the 24-bit key ``{dest, flow}`` with two fixed masks, chosen
so that neither slice bit nor their XOR equals the bank function. This keeps the
four slices evenly loaded within each bank.

Units
-----

ingress_link
~~~~~~~~~~~~

One per link, parameter ``LINK``. It contains the DELAYF and IDDRX1F of both
data pairs, the 4:16 gearbox and write side of the crossing FIFO in ``rx_clk``,
and everything else in the core clock.

============================== ===== ======== =====================================================
Port                           Dir   Clock    Use
============================== ===== ======== =====================================================
``clk``, ``rst``               in             core clock and reset
``rx_clk``, ``rst_rx``         in             forwarded clock and its domain reset
``rx_in_reset``                in    core     core view of ``rst_rx``, captured
``rx_d0``, ``rx_d1``           in    pad      data pairs from the pads
``rx_reset_request``           out   core     asks for an ``rx_clk`` domain reset (lost clock, retrain)
``enable``                     in    core     link enable register bit, captured
``event_valid[1:0]``           out   core     event for bank 0 and bank 1
``event_ready[1:0]``           in    core     one-cycle take pulse from steering, captured
``event_data[143:0]``          out   core     two 72-bit events, bank 0 low
``release_valid``              out   core
``release_ready``              in    core     one-cycle take pulse from steering, captured
``release_data[55:0]``         out   core
``up``                         out   core     aligned and trained, frames accepted, registered
``status[31:0]``               out   core     state and DELAYF taps, for the host, registered
``stat_increment[5:0]``        out   core     events, releases, CRC errors, format errors, FIFO drops, link drops
============================== ===== ======== =====================================================

Each elastic FIFO drops and counts a message that arrives when it is full. It
never stalls the receive path. Every output leaves a flip-flop and every core
input is captured before any logic. The links chapter, Registered boundaries,
counts the cycles that this adds.

flow_steering
~~~~~~~~~~~~~

============================== ===== ==========================================================
Port                           Dir   Use
============================== ===== ==========================================================
``event_valid[15:0]``          in    link ``i`` bank ``b`` at bit ``2i+b``, captured
``event_ready[15:0]``          out   one-cycle take pulse per head, registered
``event_data[1151:0]``         in    72 bits each, same indexing, captured
``release_valid[7:0]``         in    captured
``release_ready[7:0]``         out   one-cycle take pulse per head, registered
``release_data[447:0]``        in    captured
``bank_ready[1:0]``            in    context controller ``b`` accepts events
``out_valid[1:0]``             out   one event per bank and cycle to the context controllers, a push
``out_ready[1:0]``             in    permits a push two cycles later (links chapter, Registered outputs)
``out_data[143:0]``            out
``release_out_valid``          out   one release per cycle to the dispatch arbiter, a push
``release_out_ready``          in    permits a push two cycles later
``release_out_data[55:0]``     out
``stat_increment[1:0]``        out   events dropped because their bank was not ready
============================== ===== ==========================================================

Each bank output and the release output take one message per cycle by
round-robin over the links. The order in which a bank output takes events is the
arrival order of their flows. While ``bank_ready[b]`` is low, the events for
bank ``b`` at the head of every link FIFO are taken and dropped, so that the
other bank and the releases keep flowing.

context_controller
~~~~~~~~~~~~~~~~~~

One per bank, parameter ``BANK``. It holds the SRAM PHY, with the read capture
in the I/O cells, in ``sram_clk``. Its event input and output are registered at
both ends, with the grant handshake of the flow context controller chapter
(section Event interfaces). The host request, ``sram_in_reset`` and every
output to the host port are registered at both ends as well, and the host
request uses the acknowledge handshake of that chapter (section Host access).

============================== ====== ======== =====================================================
Port                           Dir    Clock    Use
============================== ====== ======== =====================================================
``clk``, ``rst``               in              core
``sram_clk``, ``rst_sram``     in              SRAM clock and PHY reset
``sram_in_reset``              in     core     core view of ``rst_sram``, captured
``in_valid``, ``in_ready``     in/out core     events from steering
``in_data[71:0]``              in     core
``out_valid``                  out    core     event with context to a slice
``out_slice[1:0]``             out    core     ``slice_of(flow, dest)``
``out_ready[3:0]``             in     core     grant of slice s at bit s
``out_data[107:0]``            out    core
``bank_ready``                 out    core     calibrated, not in reset, not initializing
``host_valid``                 in     core     host context access, held until acknowledged, captured
``host_acknowledge``           out    core     the request was taken, from a flip-flop
``host_command[1:0]``          in     core     1 read, 2 write, 3 initialize the whole bank, captured
``host_flow[19:0]``            in     core     captured
``host_data[31:0]``            in     core     check bits are generated by the controller, captured
``host_done``                  out    core     one pulse when the access has completed, from a flip-flop
``host_read_data[35:0]``       out    core     from flip-flops
``stat_increment[3:0]``        out    core     reserved flow, disabled class, check error, replayed write
``status[15:0]``               out    core     calibration and pipeline state, from flip-flops
``sram_clk_pad``               out    pad      the SRAM pins, names as the top level without the ``sram_a_`` prefix
``sram_addr[18:0]``            out    pad
``sram_dq[35:0]``              inout  pad
``sram_ce_n``, ``sram_we_n``,  out    pad
``sram_oe_n``, ``sram_adv_n``,
``sram_cen_n``
============================== ====== ======== =====================================================

An event whose flow is reserved, whose context check bits fail, or whose class
is disabled is dropped and counted, and its context is not written.

aggregator_slice
~~~~~~~~~~~~~~~~

Four, parameter ``SLICE``, which the event FIFOs compare with the slice
number sent with each event.

============================== ===== =========================================================
Port                           Dir   Use
============================== ===== =========================================================
``clk``, ``rst``               in
``slice_tick[15:0]``           in    time base copy, captured on entry as ``now_tick``
``event_valid[1:0]``           in    from context controller 0 and 1, one event in every valid cycle
``event_slice[3:0]``           in    slice of the event, 2 bits per bank, events of other slices are ignored
``event_ready[1:0]``           out   from a flip-flop, high while at least 5 of the bank's 8 FIFO entries are free
``event_data[215:0]``          in    108 bits each
``timeout_ticks[63:0]``        in    four timeout registers, 0 disables a class
``dest_slot_cap[175:0]``       in    11 bits per destination
``dest_handle_cap[223:0]``     in    14 bits per destination
``lock_valid``                 out   one-cycle pulse from a flip-flop, sealed atomic vector to the lock table
``lock_flow[19:0]``            out
``lock_slot[10:0]``            out
``lock_retry``                 out   1 for a seal sent again on a retry decision, which takes no credit
``lock_credit``                in    one-cycle pulse, one request credit returned, 4 credits after reset
``lock_done_valid``            in    one-cycle pulse, lock decision for a parked or new atomic vector
``lock_done_slot[10:0]``       in
``lock_done_retry``            in    1 asks for the seal of the slot again, 0 queues the vector
``lock_done_handover``         in    1 for a lock handed over by a release, 0 for the answer to a seal
``lock_done_credit``           out   one-cycle pulse from a flip-flop, one decision credit returned, 4 credits after reset
``head_valid[15:0]``           out   destination queue ``d`` has a vector
``head_tick[255:0]``           out   ``now_tick`` when that head was queued
``grant_valid``                in    pop the head of ``grant_dest``
``grant_dest[3:0]``            in
``grant_link[1:0]``            in
``grant_tag[31:0]``            in
``grant_flush``                in    1 frees the vector without read-out
``pop_valid``                  out   one pulse per grant, once ``head_*`` reflects the pop, 7 or 8 cycles after an idle grant
``pop_dest[3:0]``              out
``pop_flow[19:0]``             out
``pop_class[1:0]``             out
``pop_count[5:0]``             out
``pop_tag[31:0]``              out
``pop_flush``                  out
``readout_valid``              out   read-out beat to an egress link
``readout_link[1:0]``          out
``readout_first``              out   first beat of a frame
``readout_last``               out   last beat of a frame
``readout_words[1:0]``         out   1 or 2 valid 32-bit words, upper word first
``readout_data[63:0]``         out
``trace_*``                    out   commit points for the testbench, below
``stat_increment[7:0]``        out   slot full, chunk full, lookup full, slot cap, handle cap, count seal, byte seal, timeout seal
============================== ===== =========================================================

A read-out sends ``{H0, H1}`` (two words), ``{H2, 32'h0}`` (one word), then the
handles two per beat, the last beat holding one or two. Beats of one frame are
consecutive on the slice's read-out bus and need no ready, because a link takes
a vector only when its frame FIFO has room for a full frame.

A slice takes at most one command per two core cycles. The registered
interfaces of the slice pipeline chapter (Interfaces) give every unit-to-unit
path of the slice a flip-flop at both ends. Events use ``event_ready`` as
above. Lock requests and lock decisions use four credits each way, returned by
one-cycle pulses, and the receiving end buffers four items per slice. The
slice's lock ports are wired straight to the lock table's credit ports, and
``lock_done_handover`` comes from the lock table.

The arbiter issues at most one grant to a slice per cycle and never grants a
queue again before its ``pop_valid``. A slice pulses ``pop_valid`` before the
first read-out beat of the granted vector, so that the record exists before
the egress link can report the vector flushed.

Trace outputs, which have no effect on the logic and are removed by synthesis:

============================== ===================================================================
Port                           Meaning
============================== ===================================================================
``trace_event_valid``          an event took effect at the slot stage this cycle
``trace_event_handle[31:0]``   its handle
``trace_event_sequence[15:0]`` its flow sequence number, from its context
``trace_event_drop[2:0]``      0 accepted, else 1 slot full, 2 chunk full, 3 lookup full, 4 slot cap, 5 handle cap
``trace_timeout_valid``        a slot was sealed by timeout at the slot stage this cycle
``trace_timeout_flow[19:0]``
``trace_timeout_dest[3:0]``
============================== ===================================================================

An event and a timeout seal of the same key traced in one cycle are ordered
timeout first. The opening tick of a vector is ``now_tick`` in the cycle in
which its opening event is traced, and ``now_tick`` starts from zero when the
core reset ends.

lock_table
~~~~~~~~~~

============================== ===== =========================================================
Port                           Dir   Use
============================== ===== =========================================================
``seal_valid[3:0]``            in    one-cycle pulse, an atomic seal from slice ``s``, one per credit
``seal_flow[79:0]``            in    ``seal_flow[20s +: 20]``
``seal_slot[43:0]``            in    ``seal_slot[11s +: 11]``
``seal_retry[3:0]``            in    1 for a seal sent again on a retry decision, which takes no credit
``seal_credit[3:0]``           out   one-cycle pulse, the seal left the buffer of slice ``s``
``release_valid``              in    one-cycle pulse, the lock of a flow is given up (matched release, retirement or flush)
``release_flow[19:0]``         in
``release_credit``             out   one-cycle pulse, the release left the buffer
``done_valid[3:0]``            out   one-cycle pulse, a decision for slice ``s``, one per credit
``done_slot[43:0]``            out   ``done_slot[11s +: 11]``
``done_retry[3:0]``            out   1 asks slice ``s`` to send the seal of the slot again
``done_handover[3:0]``         out   1 for a lock handed over by a release, 0 for the answer to a seal
``done_credit[3:0]``           in    one-cycle pulse, slice ``s`` took a decision
``stat_increment[1:0]``        out   atomic seal joined a wait list, release for a flow without a lock
============================== ===== =========================================================

Every sender holds four credits after reset, the slices and the arbiter for
their requests and the lock table for the decisions of each slice. Each
interface is driven from flip-flops and captured into flip-flops at the other
end. A seal takes the lock if its flow holds none and gets ``done`` at once.
Otherwise it parks behind the flow's parked vectors in seal order. A release
hands the lock to the oldest parked vector, which gets ``done`` with
``done_handover`` set, or frees the entry. A seal that finds no free way in
its two sets and no free stash entry, or whose A set already has a wait list,
waits in the wait list of its A set, and its slice sends it again on a
decision with ``done_retry`` set when it reaches the head of the list. Seals, retries,
releases and the table's own wake requests pass through one pipeline, a
retry first, then a wake request, then a release, then the seals in turn.

dispatch_arbiter
~~~~~~~~~~~~~~~~

============================== ===== =========================================================
Port                           Dir   Use
============================== ===== =========================================================
``now_tick[15:0]``             in    the arbiter's copy of the time base, captured
``head_valid[63:0]``           in    slice ``s`` destination ``d`` at bit ``16s+d``
``head_tick[1023:0]``          in
``grant_valid[3:0]``           out   one per slice
``grant_dest[3:0]``            out   shared fields
``grant_link[1:0]``            out
``grant_tag[31:0]``            out
``grant_flush``                out
``pop_*``                      in    the slices' pop outputs, flattened
``readout_*``                  in    the slices' read-out buses, flattened
``link_readout_*``             out   per egress link, the beats of the slice reading out for it
``link_up[3:0]``               in    captured
``link_take[3:0]``             in    link can take its next vector, captured
``link_grant[3:0]``            out   one pulse per vector granted to the link
``link_flush_valid[3:0]``      in    a granted vector was flushed from the link, captured
``link_flush_tag[127:0]``      in    captured
``release_valid``              in    releases from steering, a push
``release_ready``              out   permits a push two cycles later
``release_data[55:0]``         in
``lock_release_valid``         out   one pulse per lock release to the lock table, against a credit
``lock_release_credit``        in    one pulse per lock release the lock table took, four credits after reset
``lock_release_flow[19:0]``    out
``credit_limit[127:0]``        in    8 bits per destination, captured
``watchdog_ticks[23:0]``       in    captured
``outstanding[191:0]``         out   live records per destination, 12 bits each
``stat_increment[5:0]``        out   release matched, release unmatched (also a flushed tag that names no live record), watchdog retired, queued vector flushed, granted vector flushed, vector granted
``dispatch_weighted[3:0]``     in    link ``j`` in weighted mode, captured
``dispatch_guard[23:0]``       in    guard ``N`` of link ``j`` at ``[6j +: 6]``, never 0, captured
``dispatch_strict[15:0]``      in    destination ``d`` strict-priority, captured
``dispatch_weight_write``      in    write of the weight table, captured and written three cycles later
``dispatch_weight_dest[3:0]``  in    destination of the weight write, captured
``dispatch_weight_value[7:0]`` in    weight written, never 0, captured
``class_increment[15:0]``      out   one pulse per occurrence, bit ``4j + k`` counts counter ``110 + 4j + k``
============================== ===== =========================================================

The arbiter grants, for each link, the oldest eligible head among its four
destinations and the four slices. Age is ``now_tick - head_tick`` modulo 2^16.
Ties go to the lower destination, then the lower slice. A head is eligible when
its link takes a vector and the destination has credit. While a link is down,
every head of its destinations is granted with ``grant_flush`` set, whatever
the credit.

egress_link
~~~~~~~~~~~

One per link, parameter ``LINK``.

============================== ===== ======== =====================================================
Port                           Dir   Clock    Use
============================== ===== ======== =====================================================
``clk``, ``rst``               in             core
``tx_clk``, ``tx_eclk``        in             125 MHz and 250 MHz of its side
``rst_tx``                     in             tx domain reset
``tx_in_reset``                in    core     core view of ``rst_tx``
``readout_valid``, ``_first``, in    core     beats from the arbiter's read-out switch, captured
``_last``, ``_words[1:0]``,
``_data[63:0]``
``grant``                      in    core     a vector was granted to this link, captured
``take``                       out   core     the link can take its next vector, registered
``link_up``                    out   core     registered
``flush_valid``                out   core     tag of a granted vector flushed at link down
``flush_tag[31:0]``            out   core
``tx_ready``                   in    pad      far-end ready
``tx_clk_pad``, ``tx_d0``,     out   pad      ODDRX2F outputs
``tx_d1``
``stat_increment[2:0]``        out   core     vectors sent, vectors flushed, link drops
============================== ===== ======== =====================================================

``take`` is high when the link is up, no granted vector has yet to deliver its
last beat, and the frame FIFO holds fewer than ``LEAD_BEATS`` (12) beats, all
as of the cycle before, because ``take`` leaves a flip-flop. The
link goes down when ``tx_ready`` has been low for two tx cycles after
synchronization, or when its tx domain is in reset. It comes up after
``tx_ready`` has been high for 64 tx cycles.

host_port
~~~~~~~~~

The QSPI slave, the registers and the statistics counters. Its register map is
in the interface specification. Every counter occurrence arrives on
``stat_increment_in[125:0]`` in the order of the table below, each bit at most
once per cycle. The top level joins the units' ``stat_increment`` buses at bits
0 to 109 and the arbiter's ``class_increment[15:0]`` at bits 110 to 125.

========== ================================================================
Index      Counter
========== ================================================================
0 to 47    ingress link ``i`` at ``6i``: events, releases, CRC errors, format errors, FIFO drops, link drops
48 to 59   egress link ``j`` at ``48+3j``: vectors sent, vectors flushed, link drops
60 to 69   bank ``b`` at ``60+5b``: bank not ready drops, reserved flow drops, disabled class drops, check error drops, replayed writes
70 to 101  slice ``s`` at ``70+8s``: slot full, chunk full, lookup full, slot cap, handle cap, count seals, byte seals, timeout seals
102, 103   atomic seal joined a lock table wait list, release for a flow without a lock
104 to 109 releases matched, releases unmatched, watchdog retirements, queued vectors flushed, granted vectors flushed, vectors granted
110 to 125 egress link ``j`` at ``110+4j``: strict grants, other grants, words of strict grants, words of other grants
========== ================================================================

================================ ===== ==========================================================
Port                             Dir   Use
================================ ===== ==========================================================
``qspi_sclk``, ``qspi_cs_n``     in    pads, oversampled in the core clock
``qspi_io_in[3:0]``              in    pad inputs
``qspi_io_out[3:0]``             out   pad outputs
``qspi_io_oe[3:0]``              out   pad output enables
``host_irq_n``                   out   pad
``status_pins[5:0]``             out   pads
``ingress_enable[7:0]``          out   per link
``config_write``                 out   from a flip-flop, one cycle for each register write of page 0x00
``config_address[5:0]``          out   word address of that write
``config_data[29:0]``            out   written data, with a weight or guard of 0 written to page 0x03 replaced by 1
``dispatch_write``               out   from a flip-flop, one cycle for each write of ``DISPATCH_CLASS`` or ``DISPATCH_MODE``
``core_reset_request``           out   pulse
``rx_reset_request[7:0]``        out   pulse
``tx_reset_request[1:0]``        out   pulse
``sram_reset_request[1:0]``      out   pulse
``context_valid[1:0]``           out   host context access, per bank, held until acknowledged
``context_acknowledge_in[1:0]``  in    captured
``context_command[1:0]``         out   shared by both banks
``context_flow[19:0]``           out
``context_data[31:0]``           out
``context_done_in[1:0]``         in    captured
``context_read_data_in[71:0]``   in    36 bits per bank, captured
``context_status_in[31:0]``      in    16 bits per bank, captured
``ingress_up_in[7:0]``           in    captured
``ingress_status_in[255:0]``     in    32 bits per link, captured
``egress_up_in[3:0]``            in    captured
``bank_ready_in[1:0]``           in    captured
``plls_locked_in``               in    captured
``outstanding_in[191:0]``        in    captured
``stat_increment_in[125:0]``     in    captured
================================ ===== ==========================================================

Every output of the host port leaves a flip-flop, and every input is
captured before any logic. A counter occurrence is therefore counted one cycle
after its unit raised it, and a register read returns status one cycle older,
which the five-cycle read delay inside the dummy clocks absorbs. The
configuration reaches the slices and the arbiter through their copies below,
and each context controller captures the host request in its own request
register.

config_copy
~~~~~~~~~~~

Each slice and the arbiter keep their own copy of the configuration registers
that they read, next to them on the die, because these registers are static
in normal operation and carried as wide buses from the host port they were
the largest bundle of wires between units. The host port sends every register
write of page 0x00 on ``config_write``, ``config_address`` and
``config_data``, and every write of ``DISPATCH_CLASS`` or ``DISPATCH_MODE`` on
``dispatch_write`` with the same address and data buses. Each copy captures the
write and decodes it like the host port's own register file, with the same
reset values (``rtl/eva_defs.vh``). A copy therefore takes a written value
three cycles after the host port, on either page, and the register read
returns the host port's value. The host port has already replaced a weight or
guard of 0 by 1, so the copy stores the data as it comes. The weights are kept
in the arbiter's own table instead, and the copy passes each weight write on
as a strobe with its destination and value, in the cycle in which a kept
field would change. The parameters select
the fields that a copy keeps: timeouts and caps for a slice, credit limits, the
watchdog time and the dispatch classes for the arbiter.

============================== ===== ==========================================================
Port                           Dir   Use
============================== ===== ==========================================================
``clk``, ``rst``               in
``write``                      in    ``config_write`` of the host port
``address[5:0]``               in    ``config_address``
``data[29:0]``                 in    ``config_data``
``dispatch_write``             in    ``dispatch_write`` of the host port, unused unless ``DISPATCH``
``timeout_ticks[63:0]``        out   from flip-flops, zero unless ``TIMEOUTS``
``watchdog_ticks[23:0]``       out   from flip-flops, zero unless ``WATCHDOG``
``credit_limit[127:0]``        out   from flip-flops, zero unless ``CREDITS``
``dest_slot_cap[175:0]``       out   from flip-flops, zero unless ``CAPS``
``dest_handle_cap[223:0]``     out   from flip-flops, zero unless ``CAPS``
``dispatch_weighted[3:0]``     out   from flip-flops, link ``j`` in weighted mode, zero unless ``DISPATCH``
``dispatch_guard[23:0]``       out   from flip-flops, guard ``N`` of link ``j`` at ``[6j +: 6]``, zero unless ``DISPATCH``
``dispatch_strict[15:0]``      out   from flip-flops, destination ``d`` strict-priority, zero unless ``DISPATCH``
``dispatch_weight_write``      out   from a flip-flop, one cycle for each write of ``DISPATCH_CLASS``, low unless ``DISPATCH``
``dispatch_weight_dest[3:0]``  out   from flip-flops, the destination of the weight write
``dispatch_weight_value[7:0]`` out   from flip-flops, the weight written, 1 to 255
============================== ===== ==========================================================
