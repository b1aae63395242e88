Run second-release of 2026-12-23
================================

Cause and fix
-------------

This run closes the second release at full size: weighted dispatch with a
strict-priority class in the arbiter (join-tick comparison in the grant
selection, class and visit ranks in the four-to-one stage, deficits and
weights in LUT RAM, the page 0x03 registers and counters 110 to 125), the
lock table rule that sends every seal of a closed set through its wait list,
and the slice's timeout chain restart. It ran the steps of ``make full`` as
separate make calls, side by side, on a clean clone: synthesis, interfaces,
xcheck, netlist smoke, model, ``make ooc`` and ``make pnr-seeds`` on commit
7eea2c5, then ``crossings`` and ``budgets`` on its routed seed 2, and
``test-full``, ``test-seeds`` and ``coverage`` on commit a521ff0 after a pull.
The commits between them change only testbench files, documents and the CI
step list, none of them an input of synthesis or place and route.

Every seed meets every clock with no hold violation. The committed seed 2
meets the core clock with 0.025 ns of slack (93.97 MHz, from 97.48), in the
slot read-modify-write of slice 3, eleven cells from the slot increment of
its history stage, while seeds 1, 3 and 4 give 98.64, 99.70 and 99.02 MHz.
The lock checks gained slack (0.832 ns, from 0.487) and the credit arbiter
lost some (2.080 ns, from 2.658), its worst path now from the winner's link
into the records' fetch stage. The dispatch arbiter takes 5,056 logic cells
against the second release's limit of 5,203 and keeps its 8 DP16KD. The
bitstream of seed 2 packed (``ecppack --compress``, 1,814,917 bytes).
``make crossings`` bounded 34 crossings in 1,728 arcs, and ``make budgets``
gave a worst ingress margin of 0.17 ns after drift, a host port margin of
8.88 ns and an SRAM read capture margin of 1.58 ns each side. The pin and I/O
lines of ``constraints/event_aggregator.lpf`` are unchanged since release 1.0
(``git diff ef0a0be 7eea2c5 -- constraints/`` is empty).

================= =================================================== ==========
Step              Result                                              Commit
================= =================================================== ==========
``interfaces``    pass, 0 exceptions                                  7eea2c5
``xcheck``        pass, no unknown control output                     7eea2c5
``netlist-smoke`` pass in 666 s, 147 vectors match the RTL run        7eea2c5
``ooc``           slice 109.29 MHz and lock table 120.16 MHz miss     7eea2c5
                  125 MHz, the six other units pass (arbiter 135.89)
``model``         49 runs as expected                                 7eea2c5
``pnr-seeds``     all four seeds meet every clock                     7eea2c5
``crossings``     pass, 34 crossings                                  7eea2c5
``budgets``       pass, 0.17 ns ingress margin                        7eea2c5
``test-full``     9 of 9 pass                                         a521ff0
``coverage``      pass, 98.7% (4,411 of 4,470 lines)                  a521ff0
``test-seeds``    seeds 1, 4, 6 and 8 clean; unlisted failures on     a521ff0
                  seeds 2, 3, 5 and 7 (below)
================= =================================================== ==========

The dispatch arbiter before and after the change (per-unit table of
``make synth``, and ``make ooc`` with the heap placer, seed 1):

=============================== ========================== =========
Figure                          Before (release candidate) After
=============================== ========================== =========
logic cells (limit 5,203)       5,061                      5,056
flip-flops                      3,765                      4,090
DP16KD                          8                          8
out of context (target 125 MHz) 154.4 MHz                  135.9 MHz
=============================== ========================== =========

Full rate at seed 1: ``full_rate`` and ``full_rate_weighted`` accepted
62.503 M messages/s for 10 ms, ``single_flow`` and ``single_flow_weighted``
62.503 M/s. In ``full_rate_weighted``, with destination ``4j``
strict-priority and the others at weights 1, 2 and 4, strict count-sealed
vectors left within 1.862 µs and weighted ones within 4.858 µs; in
``single_flow_weighted`` within 2.047 and 4.996 µs, which the scenarios
report and do not bound. ``weighted_share`` gave word shares within 0.23%
of the weights 1:2:4:8 over 10,052 mixed frames and within 0.50% over 2,000
full frames. Vectors behind at most one older frame left within 1.299 µs in
``full_rate`` and 1.174 µs in ``single_flow``, and 99.03% and 97.70% of all
count-sealed and timed-out vectors with credit and no lock left within 2 µs.
``five_members`` and ``five_members_mixed`` kept every egress backlog flat
(fitted rise -0.090 to +0.066 vectors over the run). Single-member vectors
left at 237.9 to 245.4 ns per vector per link against 160 ns of wire time.

The unlisted failures of ``test-seeds`` are misses that the README lists:
``corner_two_ticks`` on seeds 2 and 5 (the two-tick case),
``capacity_atomic`` on seed 7 (the equal-age grant), ``weighted_short_frames``
on seed 2 (two vectors of oldest-first links at 2.009 and 2.014 µs on the
release 1.0 check) and ``weighted_link_down_atomic`` on seeds 3 and 5 (a link
drop inside a frame header, which the testbench's frame parser takes for a
format error). ``corner_atomic_storm`` passed on seeds 2, 7 and 8 and
``slice_stall_events`` on seeds 2 and 4, where seed 1 lists them.

After the run, the reference model learned to take a header cut by a link
drop as a cut frame and a flushed vector as a lock holder (commits 55ea78c
and b0f4655), and ``readout_contention`` got a stimulus within the slice's
command rate (commit 834ad22). ``make test-seeds`` on commit 4062995 then
gives seeds 1, 3, 4, 6 and 8 with no unlisted failure, and
``corner_two_ticks`` on seeds 2 and 5, ``weighted_short_frames`` on seed 2
and ``capacity_atomic`` on seed 7 as the only unlisted failures. These
commits change only the testbench, the reference model and documents. On
commit 1fce9eb the planted-fault targets outside ``make full`` each caught
their fault: ``read-collision-test`` (column B/C check of slice 3),
``chain-restart-test`` (four void timeouts of class 2 in a row),
``refmodel-fault`` and ``refmodel-grant-fault`` (``smoke`` fails).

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

Before and after (before is 2026-12-23-release-candidate):

=============== ====== ======
Figure          Before After
=============== ====== ======
DP16KD          207    207
FF              46894  47627
Fmax core (MHz) 97.48  93.97
Fmax rx (MHz)   420.34 447.83
Fmax sram (MHz) 183.65 196.54
Fmax tx (MHz)   173.46 179.66
IO              177    177
LUT             62774  63359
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
aggregator[3].unit     6741        460     45     4800 / 22   OVER
clocks                 128         0       0      -
aggregator[0].settings 110         0       0      -
aggregator[1].settings 110         0       0      -
aggregator[2].settings 110         0       0      -
aggregator[3].settings 110         0       0      -
dispatch_settings      54          0       0      -
context_a              3091        432     0      2000 / 4    OVER
context_b              3086        432     0      2000 / 4    OVER
dispatch               5056        420     8      4500 / 16
egress[0].unit         652         168     0      1300 / 2
egress[1].unit         652         168     0      1300 / 2
egress[2].unit         652         168     0      1300 / 2
egress[3].unit         652         168     0      1300 / 2
steering               1242        0       0      3500 / 0
host                   2814        48      1      2500 / 2
ingress[0].unit        1158        16      1      1400 / 2
ingress[1].unit        1158        16      1      1400 / 2
ingress[2].unit        1158        16      1      1400 / 2
ingress[3].unit        1158        16      1      1400 / 2
ingress[4].unit        1167        16      1      1400 / 2
ingress[5].unit        1158        16      1      1400 / 2
ingress[6].unit        1158        16      1      1400 / 2
ingress[7].unit        1158        16      1      1400 / 2
locks                  3776        640     10     -
time_base              22          0       0      -
(top level)            0           0       0      -
total                  58707       4612    207    50100 / 138
====================== =========== ======= ====== =========== ====

Seal-and-dispatch loop
----------------------

Worst routed paths that end in each unit of the loop (``loop_paths.txt``, scripts/loop_paths.py)::

   Register-to-register paths on the core clock (93.75 MHz, 10.667 ns), from build/pnr/seed2/event_aggregator.sdf.
   Delays are the maximum values of the SDF and include the setup time, and no clock skew is modelled.
   
   slot read-modify-write: worst slack 0.025 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        0.025    10.642     11  aggregator[3].unit       aggregator[3].unit.slot_5_TRELLIS_FF_Q_3/DI
                                                         from aggregator[3].unit.history_slot_increment[1]_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_2
        0.221    10.446     11  aggregator[3].unit       aggregator[3].unit.action_TRELLIS_FF_DI_1/DI
                                                         from aggregator[3].unit.history_slot_increment[1]_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_2
        0.422    10.245     10  aggregator[3].unit       aggregator[3].unit.location_5_TRELLIS_FF_Q_11/DI
                                                         from aggregator[3].unit.history_slot_increment[1]_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_2
   
   lock checks: worst slack 0.832 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        0.832     9.835      9  locks                    locks.links.0.3/ADB4
                                                         from locks.s3_set_match_TRELLIS_FF_Q_1
        0.896     9.771      9  locks                    locks.links.0.0/ADB4
                                                         from locks.s3_set_match_TRELLIS_FF_Q_1
        0.945     9.722      9  locks                    locks.links.0.4/ADB4
                                                         from locks.s3_set_match_TRELLIS_FF_Q_1
   
   credit arbiter: worst slack 2.080 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        2.080     8.587     10  dispatch                 dispatch.records.fetch_stage_LUT4_D_B_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_3_C_LUT4_Z_1_C_LUT4_C_1_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q/CE
                                                         from dispatch.select.winner_link_TRELLIS_FF_Q_1
        2.083     8.584     10  dispatch                 dispatch.records.fetch_stage_LUT4_D_B_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_3_C_LUT4_Z_1_C_LUT4_C_1_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_2_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q/CE
                                                         from dispatch.select.winner_link_TRELLIS_FF_Q_1
        2.216     8.451     10  dispatch                 dispatch.records.fetch_stage_LUT4_D_B_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_3_C_LUT4_Z_1_C_LUT4_C_1_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q/CE
                                                         from dispatch.select.winner_link_TRELLIS_FF_Q_1
   

Testbench seeds
---------------

The CI suite on each seed (``make test-seeds``, logs ``seed_N.log``):

==== ====== ====== ==========================================
Seed Passed Failed Unlisted failures
==== ====== ====== ==========================================
1    53     9      none
2    53     9      corner_two_ticks weighted_short_frames
3    52     10     weighted_link_down_atomic
4    54     8      none
5    51     11     corner_two_ticks weighted_link_down_atomic
6    53     9      none
7    53     9      capacity_atomic
8    54     8      none
==== ====== ====== ==========================================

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
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 109.29 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 109.29 MHz against 125.00 MHz
- ooc_summary.txt: lock_table: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 120.16 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 120.16 MHz against 125.00 MHz
- seed 2 of make test-seeds: unlisted failures corner_two_ticks, weighted_short_frames.
- seed 3 of make test-seeds: unlisted failures weighted_link_down_atomic.
- seed 5 of make test-seeds: unlisted failures corner_two_ticks, weighted_link_down_atomic.
- seed 7 of make test-seeds: unlisted failures capacity_atomic.
