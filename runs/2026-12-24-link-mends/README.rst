Run link-mends of 2026-12-24
============================

Cause and fix
-------------

This run was made to sign off four mends at full size: a frame whose CRC word
has started is counted sent when the link goes down (``egress_transmit``), the
SRAM ``dq`` enables come from a tristate register in each pin's I/O cell
(``sram_phy``), the dual-clock FIFO compares only the second synchronizer
stage with its read pointer (``async_fifo``), and ``INGRESS_STATUS`` bit 7 has
a count of its own (``ingress_control``). It also carries the dispatch records
fix of commit c84e02f and a floorplan change: LUT RAM is no longer held in the
logic regions. On the netlist of commit 21a898b seed 2 had stayed in the
static placer's strict legaliser for more than 35 minutes (as seeds 1 and 4
had for 72 minutes in the lock-room run); with LUT RAM free, every seed of
this run and of the run below placed in about 15 minutes. Every step of ``make
full`` ran on a clean clone of commit b70ec04, as separate make calls side by
side (``make model`` beside place and route).

Seeds 3 and 4 meet every clock with no hold violation (core 95.69 and 99.11
MHz), but the committed seed 2 misses the core clock at 89.42 MHz and seed 1
at 90.91 MHz. Seed 2's worst paths are the slot read-modify-write of slice 3
(``grant_take`` to the stage set enables, slack -0.516 ns in
``loop_paths.txt``), a path of the slice that none of the mends touched; the
lock checks keep 0.992 ns. The release is therefore not signed off. The
committed seed was not changed after the results. A first run of commit
88a42a9, with the compare of the second stage registered, routed seeds 1, 2
and 4 at 98.42, 95.56 and 95.42 MHz and seed 3 at 89.48 MHz; that register
added a cycle to every context access and egress frame and was removed
before this run.

``make budgets`` now checks every routed ``sram_clk`` output path. On seed 2
every enable reaches its pad 0.050 ns after the edge (write setup 1.483 ns,
hold 2.383 ns, turn-off 4.283 ns, turn-on 6.150 ns), address, control and
data 0.100 ns, and the read capture keeps 1.58 ns each side. The same check on
the routed design of commit 21a898b (with the new floorplan, seed 2, core
99.90 MHz) fails on the enables, which were fabric flip-flops::

   sram_budget: A      enable       36     0 fabric              1.862 to 4.792      -3.259   4.195  -0.459   7.962
   sram_budget: B      enable       36     0 fabric              2.200 to 4.714      -3.181   4.533  -0.381   8.300
   sram_budget: FAIL, 4 negative output margins

``make crossings`` bounds 34 crossings in 1,728 arcs with the Gray pointer
spread held to the shorter of the two periods and every first stage feeding
only its second stage. ``make sync-stages`` passes on 109 first-stage
registers. The bitstream of seed 2 packs (1,904,075 bytes), although its core
clock misses.

================= ======================================================= ==========
Step              Result                                                  Commit
================= ======================================================= ==========
``synth``         fits, 64,511 LUT4 equivalents, 208 of 208 DP16KD        b70ec04
``interfaces``    pass, 0 exceptions                                      b70ec04
``xcheck``        pass                                                    b70ec04
``sync-stages``   pass, 109 first-stage registers                         b70ec04
``netlist-smoke`` pass, 147 vectors match the RTL run                     b70ec04
``ooc``           lock table 106.21 MHz and slice 109.29 MHz miss 125     b70ec04
                  MHz, the six other units pass
``model``         62 of 63 as expected, ``protocol_two_atomic`` past 300  b70ec04
                  s beside place and route (63 of 63 on commit 88a42a9,
                  same model files)
``pnr-seeds``     seeds 3 and 4 meet every clock; committed seed 2 (89.42 b70ec04
                  MHz) and seed 1 (90.91 MHz) miss the core clock
``crossings``     pass, 34 crossings                                      b70ec04
``budgets``       pass, 0.17 ns ingress, 9.27 ns host, SRAM capture 1.58  b70ec04
                  ns, every SRAM output within its budget
``test-full``     10 of 10 pass                                           b70ec04
``coverage``      pass, 98.8% (4,592 of 4,650 lines)                      b70ec04
``test-seeds``    seed 1 clean; unlisted failures on seeds 2, 3, 5 to 8   b70ec04
================= ======================================================= ==========

``make test-seeds`` leaves these unlisted failures: ``weighted_short_frames``
on seed 2, ``timeout_two_ticks`` not reaching its case on seeds 3 and 5,
``word_counter_lag`` not reaching its case on seeds 5, 6 and 8, and
``capacity_atomic`` on seed 7 (one vector at 2 µs and more). Listed scenarios
pass on some seeds (``corner_atomic_storm`` on 2, 7 and 8,
``slice_stall_events`` on 2 and 4), which the run counts as a failure of that
seed. The three latency corners reach their case on every seed.
``full_rate`` keeps 99.03% and ``single_flow`` 97.70% of their vectors within
2 µs, as in release 2.1.

Not run here: ``make pinout``, ``make mutation-check`` and the planted-fault
targets, which are run on their own; the CI suite ran in ``.ci/run``.

Results
-------

The figures below come from ``timing_summary.txt`` and ``ooc_summary.txt`` in this folder.

::

   seed2: FAIL
   seed1: FAIL
   seed3: PASS
   seed4: PASS
   committed seed FAILS, 2 of 3 other seeds pass
   timing_summary: 2 passed, 2 failed

Before and after (before is 2026-12-23-lock-room):

=============== ====== ======
Figure          Before After
=============== ====== ======
DP16KD          208    208
FF              48593  48637
Fmax core (MHz) 96.66  89.42
Fmax rx (MHz)   423.55 460.83
Fmax sram (MHz) 204.29 193.01
Fmax tx (MHz)   175.69 162.79
IO              177    177
LUT             70271  70299
global clocks   13     13
=============== ====== ======

Units
-----

Cells per unit instance after synthesis (``units.txt``, scripts/unit_table.py). Logic cells count LUT4, two per CCU2C and four per LUT RAM cell, and the estimate is logic cells / DP16KD from the requirements. OVER marks an instance more than a quarter above its estimate.

====================== =========== ======= ====== =========== ====
Instance               Logic cells LUT RAM DP16KD Estimate    Flag
====================== =========== ======= ====== =========== ====
aggregator[0].unit     6737        460     45     4800 / 22   OVER
aggregator[1].unit     6832        460     45     4800 / 22   OVER
aggregator[2].unit     6807        460     45     4800 / 22   OVER
aggregator[3].unit     6767        460     45     4800 / 22   OVER
clocks                 128         0       0      -
aggregator[0].settings 110         0       0      -
aggregator[1].settings 110         0       0      -
aggregator[2].settings 110         0       0      -
aggregator[3].settings 110         0       0      -
dispatch_settings      54          0       0      -
context_a              3101        432     0      2000 / 4    OVER
context_b              3087        432     0      2000 / 4    OVER
dispatch               5065        420     8      4500 / 16
egress[0].unit         662         168     0      1300 / 2
egress[1].unit         662         168     0      1300 / 2
egress[2].unit         662         168     0      1300 / 2
egress[3].unit         662         168     0      1300 / 2
steering               1242        0       0      3500 / 0
host                   3201        304     0      2500 / 2    OVER
ingress[0].unit        1161        16      1      1400 / 2
ingress[1].unit        1161        16      1      1400 / 2
ingress[2].unit        1161        16      1      1400 / 2
ingress[3].unit        1161        16      1      1400 / 2
ingress[4].unit        1156        16      1      1400 / 2
ingress[5].unit        1161        16      1      1400 / 2
ingress[6].unit        1161        16      1      1400 / 2
ingress[7].unit        1161        16      1      1400 / 2
locks                  9097        2616    12     -
time_base              22          0       0      -
(top level)            0           0       0      -
total                  64511       6844    208    50100 / 138
====================== =========== ======= ====== =========== ====

Seal-and-dispatch loop
----------------------

Worst routed paths that end in each unit of the loop (``loop_paths.txt``, scripts/loop_paths.py)::

   Register-to-register paths on the core clock (93.75 MHz, 10.667 ns), from build/pnr/seed2/event_aggregator.sdf.
   Delays are the maximum values of the SDF and include the setup time, and no clock skew is modelled.
   
   slot read-modify-write: worst slack -0.516 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
       -0.516    11.183     10  aggregator[3].unit       aggregator[3].unit.stage_set_0[0]_TRELLIS_FF_Q/CE
                                                         from aggregator[3].unit.grant_take_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_C_TRELLIS_FF_Q
       -0.440    11.107     10  aggregator[3].unit       aggregator[3].unit.stage_set_1[0]_TRELLIS_FF_Q_5/CE
                                                         from aggregator[3].unit.grant_take_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_C_TRELLIS_FF_Q
       -0.320    10.987     11  aggregator[3].unit       aggregator[3].unit.stage_kind[0]_TRELLIS_FF_Q/DI
                                                         from aggregator[3].unit.grant_take_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_C_TRELLIS_FF_Q
   
   lock checks: worst slack 0.992 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        0.992     9.675     10  locks                    locks.way_block[7].entries.0.0/ADB12
                                                         from locks.seal_retry_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
        1.030     9.637     10  locks                    locks.way_block[4].entries.0.0/ADB6
                                                         from locks.seal_retry_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
        1.076     9.591     16  locks                    locks.s3_read_head_TRELLIS_FF_Q_12/DI
                                                         from locks.history_place[1]_TRELLIS_FF_Q_4
   
   credit arbiter: worst slack 2.486 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        2.486     8.181     18  dispatch                 dispatch.records.list_count_next_CCU2C_S1_B0_TRELLIS_FF_Q_2/DI
                                                         from dispatch.records.s4_match_TRELLIS_FF_Q
        2.521     8.146     17  dispatch                 dispatch.records.list_count_next_CCU2C_S1_B1_TRELLIS_FF_Q_2/DI
                                                         from dispatch.records.s4_match_TRELLIS_FF_Q
        2.534     8.133     10  dispatch                 dispatch.records.request_free_LUT4_Z_C_TRELLIS_FF_Q/DI
                                                         from dispatch.records.popped[0].pops.pop_LUT4_Z_B_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
   

Testbench seeds
---------------

The CI suite on each seed (``make test-seeds``, logs ``seed_N.log``):

==== ====== ====== ==================================
Seed Passed Failed Unlisted failures
==== ====== ====== ==================================
1    60     9      none
2    61     8      weighted_short_frames
3    60     9      timeout_two_ticks
4    61     8      none
5    59     10     timeout_two_ticks word_counter_lag
6    59     10     word_counter_lag
7    60     9      capacity_atomic
8    60     9      word_counter_lag
==== ====== ====== ==================================

.. image:: placement.png
   :alt: placement of the committed seed, coloured by unit

Failed or unchecked
-------------------

- timing_summary.txt: seed2: FAIL
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: FAIL: nextpnr ended with status 1
- timing_summary.txt: FAIL: log: ERROR: Max frequency for clock                '$glbnet$core_clk': 89.42 MHz (FAIL at 93.76 MHz)
- timing_summary.txt: FAIL: clock core_clk reaches 89.42 MHz against 93.75 MHz
- timing_summary.txt: seed1: FAIL
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: FAIL: nextpnr ended with status 1
- timing_summary.txt: FAIL: log: ERROR: Max frequency for clock                '$glbnet$core_clk': 90.91 MHz (FAIL at 93.76 MHz)
- timing_summary.txt: FAIL: clock core_clk reaches 90.91 MHz against 93.75 MHz
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: committed seed FAILS, 2 of 3 other seeds pass
- ooc_summary.txt: aggregator_slice: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 109.29 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 109.29 MHz against 125.00 MHz
- ooc_summary.txt: lock_table: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 106.21 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 106.21 MHz against 125.00 MHz
- seed 2 of make test-seeds: unlisted failures weighted_short_frames.
- seed 3 of make test-seeds: unlisted failures timeout_two_ticks.
- seed 5 of make test-seeds: unlisted failures timeout_two_ticks, word_counter_lag.
- seed 6 of make test-seeds: unlisted failures word_counter_lag.
- seed 7 of make test-seeds: unlisted failures capacity_atomic.
- seed 8 of make test-seeds: unlisted failures word_counter_lag.
