Run room-flags of 2026-12-24
============================

Cause and fix
-------------

This run was made to sign off the four mends of run link-mends with a fix of
the two paths that made the committed seed and seed 1 of that run miss the
core clock. On commit b70ec04 seed 2 missed at 89.42 MHz on the slot
read-modify-write of slice 3: a register of the read-out job count fed the
compare ``job_count <= 10``, the command select and the enable of the stage 0
registers (11.18 ns in ten cells, 9.35 ns of it routing). Seed 1 missed at
90.91 MHz in the lock table, where the late ``done_send`` push of stage 5 ran
through the count adder of a done queue (11.00 ns). Commit b4a1058 reads the
two room limits of the slice from registers written with the compare for the
count after each cycle (``job_room``, ``lock_room``; a simulation check stops
whenever either differs from its compare, and ``make room-flag-test`` shows
it stopping a planted fault), and ``dispatch_fifo`` forms its count for push
and for no push from the pop alone, so the push only selects one. No
behaviour changes: the CI suite, the full-rate runs and ``make test-seeds``
give the same results as on commit b70ec04. No flow option, floorplan or seed
changed. Every step of ``make full`` ran on a clean clone of commit b4a1058,
as separate make calls side by side (``make model`` beside place and route).

All four seeds meet every clock with no hold violation: the committed seed 2
reaches 98.94 MHz on the core clock, seeds 1, 3 and 4 reach 94.17, 98.43 and
97.36 MHz. On seed 2 the slot read-modify-write keeps 0.712 ns, the lock
checks 0.560 ns (the done queue count, now behind one selecting LUT) and the
credit arbiter 2.826 ns (``loop_paths.txt``). Seed 1 has the least margin,
0.05 ns, on the slot count update of slice 3 (``history_slot_increment`` to
``history_slot``, 10.62 ns), a path that this change did not touch. Out of
context the slice reaches 112.87 MHz (109.29 before) and the lock table
107.02 MHz (106.21), both still short of 125 MHz.

On seed 2 ``make budgets`` passes with every SRAM output checked (enables
0.050 ns to the pad, write setup 1.483 ns, turn-off 4.283 ns; address,
control and data 0.100 ns), read capture 1.58 ns each side, ingress 0.17 ns
after drift and host port 8.89 ns. ``make crossings`` bounds 34 crossings in
1,728 arcs, ``make sync-stages`` passes on 109 first-stage registers, and the
bitstream of seed 2 packs (1,905,282 bytes). The pins are those of release
1.0 (``git diff ef0a0be b4a1058 -- constraints/`` is empty).

================= ======================================================= ==========
Step              Result                                                  Commit
================= ======================================================= ==========
``synth``         fits, 64,448 LUT4 equivalents, 208 of 208 DP16KD        b4a1058
``interfaces``    pass, 0 exceptions                                      b4a1058
``xcheck``        pass                                                    b4a1058
``sync-stages``   pass, 109 first-stage registers                         b4a1058
``netlist-smoke`` pass, 147 vectors match the RTL run                     b4a1058
``ooc``           lock table 107.02 MHz and slice 112.87 MHz miss 125     b4a1058
                  MHz, the six other units pass
``model``         63 of 63 as expected                                    b4a1058
``pnr-seeds``     all four seeds meet every clock, no hold violation;     b4a1058
                  core 98.94 MHz on the committed seed 2
``crossings``     pass, 34 crossings                                      b4a1058
``budgets``       pass, 0.17 ns ingress, 8.89 ns host, SRAM capture 1.58  b4a1058
                  ns, every SRAM output within its budget
``test-full``     10 of 10 pass                                           b4a1058
``coverage``      pass, 98.8% (4,603 of 4,661 lines)                      b4a1058
``test-seeds``    seed 1 clean; unlisted failures on seeds 2, 3, 5 to 8   b4a1058
================= ======================================================= ==========

``make test-seeds`` leaves the same unlisted failures as on commit b70ec04:
``weighted_short_frames`` on seed 2, ``timeout_two_ticks`` not reaching its
case on seeds 3 and 5, ``word_counter_lag`` not reaching its case on seeds 5,
6 and 8, and ``capacity_atomic`` on seed 7; listed scenarios pass on some
seeds (``corner_atomic_storm`` on 2, 7 and 8, ``slice_stall_events`` on 2 and
4), which the run counts as a failure of that seed.

Run apart from ``make full``: the CI suite (``.ci/run`` on a clean clone of
commit 32cbb08, which differs from b4a1058 in documents, a patch and a make
target only: 18 steps passed in 777 s), ``make room-flag-test``, and later
``make crossings-selftest`` on the routed seed 2 of this run, which passed:
the check failed on each planted case (a pointer arc of 40 ns, one of 6 ns
with a spread of 5.478 ns against 4.00 ns, a line that does not parse, a
renamed synchronizer). ``make crossings`` found 224 first stages, none
driving more than its second stage. Not run here: ``make pinout`` and the other planted-fault targets.

Results
-------

The figures below come from ``timing_summary.txt`` and ``ooc_summary.txt`` in this folder.

::

   seed2: PASS
   seed1: PASS
   seed3: PASS
   seed4: PASS
   committed seed passes, 3 of 3 other seeds pass
   timing_summary: 4 passed, 0 failed

Before and after (before is 2026-12-24-link-mends):

=============== ====== ======
Figure          Before After
=============== ====== ======
DP16KD          208    208
FF              48637  48645
Fmax core (MHz) 89.42  98.94
Fmax rx (MHz)   460.83 450.05
Fmax sram (MHz) 193.01 189.72
Fmax tx (MHz)   162.79 180.41
IO              177    177
LUT             70299  70256
global clocks   13     13
=============== ====== ======

Units
-----

Cells per unit instance after synthesis (``units.txt``, scripts/unit_table.py). Logic cells count LUT4, two per CCU2C and four per LUT RAM cell, and the estimate is logic cells / DP16KD from the requirements. OVER marks an instance more than a quarter above its estimate.

====================== =========== ======= ====== =========== ====
Instance               Logic cells LUT RAM DP16KD Estimate    Flag
====================== =========== ======= ====== =========== ====
aggregator[0].unit     6805        460     45     4800 / 22   OVER
aggregator[1].unit     6773        460     45     4800 / 22   OVER
aggregator[2].unit     6730        460     45     4800 / 22   OVER
aggregator[3].unit     6767        460     45     4800 / 22   OVER
clocks                 128         0       0      -
aggregator[0].settings 110         0       0      -
aggregator[1].settings 110         0       0      -
aggregator[2].settings 110         0       0      -
aggregator[3].settings 110         0       0      -
dispatch_settings      54          0       0      -
context_a              3101        432     0      2000 / 4    OVER
context_b              3087        432     0      2000 / 4    OVER
dispatch               5043        420     8      4500 / 16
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
locks                  9124        2616    12     -
time_base              22          0       0      -
(top level)            0           0       0      -
total                  64448       6844    208    50100 / 138
====================== =========== ======= ====== =========== ====

Seal-and-dispatch loop
----------------------

Worst routed paths that end in each unit of the loop (``loop_paths.txt``, scripts/loop_paths.py)::

   Register-to-register paths on the core clock (93.75 MHz, 10.667 ns), from build/pnr/seed2/event_aggregator.sdf.
   Delays are the maximum values of the SDF and include the setup time, and no clock skew is modelled.
   
   slot read-modify-write: worst slack 0.712 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        0.712     9.955     11  aggregator[3].unit       aggregator[3].unit.head_tick_TRELLIS_FF_Q_227/M
                                                         from aggregator[3].unit.grant_slot_4_TRELLIS_FF_Q_9
        0.999     9.668     10  aggregator[1].unit       aggregator[1].unit.head_tick_TRELLIS_FF_Q_124/CE
                                                         from aggregator[1].unit.stage_valid[4]_TRELLIS_FF_DI
        1.021     9.646     11  aggregator[3].unit       aggregator[3].unit.chain_apply_3_LUT4_D_C_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q/CE
                                                         from aggregator[3].unit.action_TRELLIS_FF_DI_1
   
   lock checks: worst slack 0.560 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        0.560    10.107     12  locks                    locks.done_queue[3].decisions.count_next_LUT4_Z_1_D_TRELLIS_FF_Q_CE_TRELLIS_FF_CE/CE
                                                         from locks.history_entry_we[1]_TRELLIS_FF_Q
        0.561    10.106     12  locks                    locks.done_queue[3].decisions.count_next_LUT4_Z_3_C_CCU2C_S0_B1_TRELLIS_FF_Q/CE
                                                         from locks.history_entry_we[1]_TRELLIS_FF_Q
        0.578    10.089     12  locks                    locks.done_queue[3].decisions.count_next_LUT4_Z_1_D_LUT4_C_Z_TRELLIS_FF_Q/CE
                                                         from locks.history_entry_we[1]_TRELLIS_FF_Q
   
   credit arbiter: worst slack 2.826 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        2.826     7.841      9  dispatch                 dispatch.records.incoming_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q/DI
                                                         from dispatch.records.incoming_tag_TRELLIS_FF_Q_20
        2.978     7.689      9  dispatch                 dispatch.select.level_four[3]_LUT4_C_Z_CCU2C_S1_A1_CCU2C_B1_S1_TRELLIS_FF_Q/DI
                                                         from dispatch.select.level_four[3]_LUT4_C_Z_CCU2C_S1_B1_CCU2C_B1_S1_LUT4_D_1_Z_LUT4_D_Z_LUT4_Z_1_B_LUT4_C_Z_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_C_Z_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_1_Z_TRELLIS_FF_CE_Q_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
        2.978     7.689      9  dispatch                 dispatch.select.level_four[3]_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q/DI
                                                         from dispatch.select.level_four[3]_LUT4_C_Z_CCU2C_S1_B1_CCU2C_B1_S1_LUT4_D_1_Z_LUT4_D_Z_LUT4_Z_1_B_LUT4_C_Z_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_C_Z_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_1_Z_TRELLIS_FF_CE_Q_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
   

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

- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- ooc_summary.txt: aggregator_slice: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 112.87 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 112.87 MHz against 125.00 MHz
- ooc_summary.txt: lock_table: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 107.02 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 107.02 MHz against 125.00 MHz
- seed 2 of make test-seeds: unlisted failures weighted_short_frames.
- seed 3 of make test-seeds: unlisted failures timeout_two_ticks.
- seed 5 of make test-seeds: unlisted failures timeout_two_ticks, word_counter_lag.
- seed 6 of make test-seeds: unlisted failures word_counter_lag.
- seed 7 of make test-seeds: unlisted failures capacity_atomic.
- seed 8 of make test-seeds: unlisted failures word_counter_lag.
