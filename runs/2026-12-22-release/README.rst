Release run
===========

Cause and fix
-------------

This is ``make full`` on a clean checkout of commit c12e63d, whose RTL is
that of commit f839db0, run with ``TB_JOBS=8 PNR_JOBS=4``. It was made for
release 1.0. The committed seed is 2, moved from 1 after the run of f839db0
in ``runs/2026-12-22-router1``, and the flow is the static placer with the
floorplan of the links, context controllers and host port, and router1.
nextpnr 0.11.1 ran with two threads per seed and no option that lets timing
fail or leaves a pin unconstrained. The four routed seeds gave the same
figures as that run, because nextpnr is deterministic for a given netlist and
command.

======================== ============================ ========= ==========
Step                     Result                       Time      Figure
======================== ============================ ========= ==========
``model``                31 runs as expected          \-        \-
``test-full``            2 of 2 pass                  \-        62.502 M/s
``coverage``             pass                         \-        98.5%
``xcheck``               pass                         \-        0 unknown
``interfaces``           pass                         \-        0 exceptions
``pnr-seeds``            committed seed 2 passes,     18 to 21  minutes
                         seeds 3 and 4 pass, seed 1             routing
                         misses the core clock
``crossings``            pass                         \-        34 crossings
``budgets``              pass                         \-        0.17 ns
``ooc``                  fails on the slice           \-        110.8 MHz
``netlist-smoke``        pass                         518 s     152 vectors
======================== ============================ ========= ==========

=========================== ========= ========= ========= ========= ========
Seed                        core_clk  sram_clk  rx (min)  tx (min)  router1
                            MHz       MHz       MHz       MHz       s
=========================== ========= ========= ========= ========= ========
2 (committed)               94.96     205.42    479.85    190.01    1,193
1                           93.53     201.53    486.38    184.47    1,233
3                           94.28     201.57    465.98    176.24    1,104
4                           94.79     188.68    496.28    188.18    1,164
=========================== ========= ========= ========= ========= ========

The targets are 93.75 MHz (core), 150 MHz (SRAM), 250 MHz (rx) and 125 MHz
(tx). nextpnr reported no hold violation on any seed. The bitstream of seed 2
packed (``ecppack --compress``, 1,771,231 bytes). ``make crossings`` on seed 2
bounded 34 crossings in 1,728 routed arcs. ``make budgets`` on seed 2 gave a
worst ingress margin of 0.17 ns after drift, a host port margin of 9.15 ns and
an SRAM read capture margin of 1.58 ns each side. Seed 1 misses the core
clock by 0.03 ns on the slice's per-destination count update (10.69 ns from
``handle_increment`` through the count address, the LUT RAM read and the
adder into the ``counts_update`` write data). On seed 2 the
seal-and-dispatch loop has a worst slack of 0.136 ns in the slot
read-modify-write (the same count update), 1.786 ns in the lock checks and
1.281 ns in the credit arbiter (``loop_paths.txt``). ``make
full`` ended with an error, because the slice misses its out-of-context
target of 125 MHz (110.8 MHz), and its own run record was therefore written
afterwards with ``make run-record``.

The slices (about 6,850 logic cells and 45 DP16KD against 4,800 and 22) are
above their estimate for the forwarding and the per-destination queue and cap
state that the estimate left out. The context controllers (about 3,090
against 2,000) are above theirs for the write buffer with replay and the
calibration of the I/O cell capture.

Results
-------

The figures below come from ``timing_summary.txt`` and ``ooc_summary.txt`` in this folder.

::

   seed2: PASS
   seed1: FAIL
   seed3: PASS
   seed4: PASS
   committed seed passes, 2 of 3 other seeds pass
   timing_summary: 3 passed, 1 failed

Before and after (before is 2026-12-22-router1):

=============== ====== ======
Figure          Before After
=============== ====== ======
DP16KD          -      204
FF              -      46098
Fmax core (MHz) -      94.96
Fmax rx (MHz)   -      479.85
Fmax sram (MHz) -      205.42
Fmax tx (MHz)   -      190.01
IO              -      177
LUT             -      60805
global clocks   -      13
=============== ====== ======

Units
-----

Cells per unit instance after synthesis (``units.txt``, scripts/unit_table.py). Logic cells count LUT4, two per CCU2C and four per LUT RAM cell, and the estimate is logic cells / DP16KD from the requirements. OVER marks an instance more than a quarter above its estimate.

====================== =========== ======= ====== =========== ====
Instance               Logic cells LUT RAM DP16KD Estimate    Flag
====================== =========== ======= ====== =========== ====
aggregator[0].unit     6864        460     45     4800 / 22   OVER
aggregator[1].unit     6812        460     45     4800 / 22   OVER
aggregator[2].unit     6869        460     45     4800 / 22   OVER
aggregator[3].unit     6849        460     45     4800 / 22   OVER
clocks                 128         0       0      -
aggregator[0].settings 110         0       0      -
aggregator[1].settings 110         0       0      -
aggregator[2].settings 110         0       0      -
aggregator[3].settings 110         0       0      -
dispatch_settings      33          0       0      -
context_a              3091        432     0      2000 / 4    OVER
context_b              3086        432     0      2000 / 4    OVER
dispatch               4730        364     8      4500 / 16
egress[0].unit         657         168     0      1300 / 2
egress[1].unit         657         168     0      1300 / 2
egress[2].unit         657         168     0      1300 / 2
egress[3].unit         657         168     0      1300 / 2
steering               1242        0       0      3500 / 0
host                   2327        36      1      2500 / 2
ingress[0].unit        1146        16      1      1400 / 2
ingress[1].unit        1146        16      1      1400 / 2
ingress[2].unit        1146        16      1      1400 / 2
ingress[3].unit        1146        16      1      1400 / 2
ingress[4].unit        1145        16      1      1400 / 2
ingress[5].unit        1146        16      1      1400 / 2
ingress[6].unit        1146        16      1      1400 / 2
ingress[7].unit        1146        16      1      1400 / 2
locks                  2139        256     7      -
time_base              22          0       0      -
(top level)            0           0       0      -
total                  56427       4160    204    50100 / 138
====================== =========== ======= ====== =========== ====

Seal-and-dispatch loop
----------------------

Worst routed paths that end in each unit of the loop (``loop_paths.txt``, scripts/loop_paths.py)::

   Register-to-register paths on the core clock (93.75 MHz, 10.667 ns), from build/pnr/seed2/event_aggregator.sdf.
   Delays are the maximum values of the SDF and include the setup time, and no clock skew is modelled.
   
   slot read-modify-write: worst slack 0.136 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        0.136    10.531     13  aggregator[2].unit       aggregator[2].unit.counts_check.0.1$DPRAM_COMB3/WD
                                                         from aggregator[2].unit.handle_increment_TRELLIS_FF_DI
        0.184    10.483     19  aggregator[2].unit       aggregator[2].unit.counts_update.0.3$DPRAM_COMB1/WD
                                                         from aggregator[2].unit.handle_increment_TRELLIS_FF_DI
        0.191    10.476     14  aggregator[2].unit       aggregator[2].unit.counts_check.0.2$DPRAM_COMB0/WD
                                                         from aggregator[2].unit.handle_increment_TRELLIS_FF_DI
   
   lock checks: worst slack 1.786 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        1.786     8.881      9  locks                    locks.way0.0.0/ADB11
                                                         from locks.done_queue[3].decisions.count_next_CCU2C_S1_1_B0_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1
        1.803     8.864      9  locks                    locks.way1.0.0/ADB11
                                                         from locks.done_queue[3].decisions.count_next_CCU2C_S1_1_B0_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1
        2.450     8.217     12  locks                    locks.done_queue[0].decisions.count_next_CCU2C_S0_A0_LUT4_Z_D_TRELLIS_FF_Q/DI
                                                         from locks.r_held_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
   
   credit arbiter: worst slack 1.281 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        1.281     9.386      9  dispatch                 dispatch.records.request_load_TRELLIS_FF_DI/DI
                                                         from dispatch.records.issue_record_LUT4_Z_5_D_LUT4_Z_A_TRELLIS_FF_Q
        1.410     9.257      9  dispatch                 dispatch.records.release_take_LUT4_Z_C_TRELLIS_FF_Q/CE
                                                         from dispatch.records.issue_record_LUT4_Z_5_D_LUT4_Z_A_TRELLIS_FF_Q
        1.559     9.108      9  dispatch                 dispatch.records.popped[0].pops.memory.0.9_DO_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_2_C_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q/CE
                                                         from dispatch.records.issue_record_LUT4_Z_5_D_LUT4_Z_A_TRELLIS_FF_Q
   

.. image:: placement.png
   :alt: placement of the committed seed, coloured by unit

Failed or unchecked
-------------------

- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: seed1: FAIL
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: FAIL: nextpnr ended with status 1
- timing_summary.txt: FAIL: log: ERROR: Max frequency for clock                '$glbnet$core_clk': 93.53 MHz (FAIL at 93.76 MHz)
- timing_summary.txt: FAIL: clock core_clk reaches 93.53 MHz against 93.75 MHz
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- ooc_summary.txt: aggregator_slice: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 110.78 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 110.78 MHz against 125.00 MHz
- Seed 1 misses the core clock (93.53 MHz against 93.75 MHz).
- The slice misses its out-of-context target (110.8 MHz against 125 MHz).
- The 250 MHz transmit edge clock drives only the ODDRX2F cells, which
  nextpnr does not time.
- The durations of the steps other than routing and the netlist smoke test
  were not taken.
